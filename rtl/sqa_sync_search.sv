module sqa_sync_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        test_mode,
  input  logic        forward_valid,
  input  logic [1:0]  forward_bits,
  input  logic [12:0] pair_count,
  input  logic        buffer_write,
  output logic        fetch_request,
  output logic [8:0]  fetch_address,
  output logic [5:0]  fetch_tag,
  input  logic        fetch_grant,
  input  logic        return_valid,
  input  logic [5:0]  return_tag,
  input  logic [15:0] return_data,
  output logic        eligible,
  input  logic        lock_snapshot,
  input  logic        lock_request,
  input  logic        lock_cancel,
  input  logic [31:0] lock_word,
  input  logic [9:0]  accept_word,
  output logic        lock_busy,
  output logic        lock_done,
  output logic        lock_found,
  output logic [5:0]  lock_errors,
  output logic [9:0]  lock_word_index,
  output logic [3:0]  lock_offset,
  output logic        lock_late,
  output logic [31:0] lock_bits,
  output logic [15:0] lock_tail,
  output logic        lock_failed,
  output logic [5:0]  lock_best
);

  localparam int SLOTS = 5;
  localparam logic [5:0] LOCK_LIMIT = 6'd1;
  localparam logic [10:0] LOCK_WAIT_LAST = 11'd2047;

  logic        step_clk;
  logic [3:0]  run_length;
  logic        last_bit;
  logic        previous_nine;
  logic [3:0]  next_length;
  logic        next_last;
  logic        next_nine;
  logic        sync_seen;
  logic        sync_bit;
  logic        sync_found;
  logic [13:0] sync_position;

  logic [9:0]  words_done;
  logic [2:0]  allocate_slot;
  logic        slot_valid      [SLOTS];
  logic [9:0]  slot_word       [SLOTS];
  logic [3:0]  slot_offset     [SLOTS];
  logic        slot_generation [SLOTS];
  logic [1:0]  slot_issued     [SLOTS];
  logic [1:0]  slot_returned   [SLOTS];
  logic        slot_stale      [SLOTS];
  logic [31:0] slot_bits       [SLOTS];
  logic [15:0] slot_tail       [SLOTS];
  logic        slot_chosen     [SLOTS];
  logic        slot_tried      [SLOTS];
  logic [5:0]  slot_errors     [SLOTS];

  logic [9:0]  slot_age        [SLOTS];
  logic [9:0]  fetch_age       [SLOTS];
  logic [1:0]  slot_needed     [SLOTS];
  logic        slot_complete   [SLOTS];
  logic        slot_eligible   [SLOTS];
  logic        slot_fetch      [SLOTS];
  logic        slot_replaced   [SLOTS];
  logic        slot_fresh      [SLOTS];
  logic [8:0]  slot_key        [SLOTS];

  logic [2:0]  fetch_slot;
  logic [2:0]  return_slot;
  logic [1:0]  return_word;
  logic        return_match;
  logic [47:0] return_placed;
  logic [31:0] return_part;
  logic        lock_waiting;
  logic        lock_counted;
  logic        lock_selected;
  logic [2:0]  selected_slot;
  logic        selected_found;
  logic        selected_late;
  logic        slot_late       [SLOTS];
  logic        lock_ready;
  logic        lock_count;
  logic        lock_retrying;
  logic        retry_start;
  logic        fresh_any;
  logic [10:0] wait_steps;
  logic        wait_over;
  logic [2:0]  winner;
  logic [8:0]  winner_key;
  logic        winner_valid;

  function automatic logic in_range(input logic [9:0] value, input logic [9:0] low, input logic [9:0] high);
    return value >= low && value <= high;
  endfunction

  function automatic logic [5:0] ones(input logic [31:0] value);
    logic [5:0] count;
    count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      count = count + {5'd0, value[i]};
    end
    return count;
  endfunction

  sqa_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  // Run lengths over the two bits of the pair. The run that starts the
  // stream has no bit before it, so it starts as a long run and never
  // counts as the first half of a sync.
  always_comb begin
    next_length = run_length;
    next_last = last_bit;
    next_nine = previous_nine;
    sync_seen = 1'b0;
    sync_bit = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (next_length != 4'd0 && forward_bits[i] != next_last) begin
        if (next_length == 4'd9 && next_nine) begin
          sync_seen = 1'b1;
          sync_bit = i[0];
        end
        next_nine = next_length == 4'd9;
        next_length = 4'd1;
      end else if (next_length == 4'd0) begin
        next_length = 4'd10;
      end else if (next_length != 4'd10) begin
        next_length = next_length + 4'd1;
      end
      next_last = forward_bits[i];
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= 4'd0;
      last_bit <= 1'b0;
      previous_nine <= 1'b0;
    end else if (forward_valid) begin
      run_length <= next_length;
      last_bit <= next_last;
      previous_nine <= next_nine;
    end
  end

  // The edge that ends the second 9T run is bit 18 of the sync.
  assign sync_found = step && forward_valid && sync_seen;
  assign sync_position = {pair_count, sync_bit} - 14'd18;

  // A word counts as written in the step that writes it, so the first
  // corrected word can be accepted with lateness 0.
  assign words_done = pair_count[12:3] + {9'd0, buffer_write};

  // slot status
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_age[s] = words_done - slot_word[s];
      fetch_age[s] = slot_age[s] - {8'd0, slot_issued[s]};
      slot_needed[s] = slot_offset[s] != 4'd0 ? 2'd3 : 2'd2;
      slot_complete[s] = slot_stale[s] || slot_returned[s] == slot_needed[s];
      slot_eligible[s] = slot_valid[s] && (slot_stale[s] || in_range(slot_age[s], {8'd0, slot_needed[s]}, 10'd1015));
      slot_fetch[s] = slot_valid[s] && !slot_stale[s] && slot_issued[s] != slot_needed[s] && in_range(fetch_age[s], 10'd1, 10'd512);
      slot_replaced[s] = sync_found && allocate_slot == s[2:0];
      slot_fresh[s] = slot_eligible[s] && !slot_tried[s] && !slot_replaced[s];
    end
  end

  // candidate fetch, lowest slot first
  always_comb begin
    fetch_request = 1'b0;
    fetch_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_fetch[s]) begin
        fetch_request = 1'b1;
        fetch_slot = s[2:0];
      end
    end
  end

  assign fetch_address = slot_word[fetch_slot][8:0] + {7'd0, slot_issued[fetch_slot]};
  assign fetch_tag = {slot_generation[fetch_slot], slot_issued[fetch_slot], fetch_slot};

  // returned word aligned to the sync
  assign return_slot = return_tag[2:0];
  assign return_word = return_tag[4:3];
  assign return_match = return_valid && slot_valid[return_slot] && slot_generation[return_slot] == return_tag[5];

  always_comb begin
    case (return_word)
      2'd0: return_placed = {32'd0, return_data};
      2'd1: return_placed = {16'd0, return_data, 16'd0};
      default: return_placed = {return_data, 32'd0};
    endcase
  end

  assign return_part = 32'(return_placed >> slot_offset[return_slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_slot <= 3'd0;
    end else if (sync_found) begin
      allocate_slot <= allocate_slot == 3'd4 ? 3'd0 : allocate_slot + 3'd1;
    end
  end

  // candidate slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= 1'b0;
        slot_word[s] <= 10'd0;
        slot_offset[s] <= 4'd0;
        slot_generation[s] <= 1'b0;
        slot_issued[s] <= 2'd0;
        slot_returned[s] <= 2'd0;
        slot_stale[s] <= 1'b0;
        slot_bits[s] <= 32'd0;
        slot_tail[s] <= 16'd0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_replaced[s]) begin
          slot_valid[s] <= 1'b1;
          slot_word[s] <= sync_position[13:4];
          slot_offset[s] <= sync_position[3:0];
          slot_generation[s] <= !slot_generation[s];
          slot_issued[s] <= 2'd0;
          slot_returned[s] <= 2'd0;
          slot_stale[s] <= 1'b0;
          slot_bits[s] <= 32'd0;
        end else begin
          if (fetch_grant && fetch_slot == s[2:0]) begin
            slot_issued[s] <= slot_issued[s] + 2'd1;
          end
          if (return_match && return_slot == s[2:0]) begin
            slot_returned[s] <= slot_returned[s] + 2'd1;
            slot_bits[s] <= slot_bits[s] | return_part;
            if (return_word == 2'd2) begin
              slot_tail[s] <= return_data;
            end
          end
          // A candidate this old would fail the lateness limit anyway, and
          // marking it keeps the modular word distances unambiguous.
          if (slot_valid[s] && in_range(slot_age[s], 10'd600, 10'd1015)) begin
            slot_stale[s] <= 1'b1;
          end
        end
      end
    end
  end

  // any candidate ready for the first corrected word, and any not yet
  // compared with a held one
  always_comb begin
    eligible = 1'b0;
    fresh_any = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_eligible[s] && !slot_replaced[s]) begin
        eligible = 1'b1;
      end
      if (slot_fresh[s]) begin
        fresh_any = 1'b1;
      end
    end
  end

  // candidates taken by the first word, then compared once complete
  always_comb begin
    lock_ready = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_chosen[s] && !slot_complete[s]) begin
        lock_ready = 1'b0;
      end
    end
  end

  // held first word against later candidates
  assign retry_start = lock_retrying && !wait_over && fresh_any;
  assign lock_failed = lock_retrying && wait_over && !lock_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_waiting <= 1'b0;
      lock_counted <= 1'b0;
      lock_selected <= 1'b0;
      lock_retrying <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_chosen[s] <= 1'b0;
        slot_tried[s] <= 1'b0;
        slot_errors[s] <= 6'd0;
      end
    end else if (lock_cancel) begin
      lock_selected <= 1'b0;
      lock_waiting <= 1'b0;
      lock_counted <= 1'b0;
      lock_retrying <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_chosen[s] <= 1'b0;
        slot_tried[s] <= 1'b0;
      end
    end else begin
      lock_counted <= lock_count;
      lock_selected <= lock_counted;
      if (lock_count) begin
        lock_waiting <= 1'b0;
      end else if (lock_request || retry_start) begin
        lock_waiting <= 1'b1;
      end
      if (lock_done && !lock_found) begin
        lock_retrying <= 1'b1;
      end else if (retry_start || lock_failed) begin
        lock_retrying <= 1'b0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_replaced[s]) begin
          slot_chosen[s] <= 1'b0;
          slot_tried[s] <= 1'b0;
        end else begin
          if (lock_snapshot) begin
            slot_chosen[s] <= slot_eligible[s];
          end else if (retry_start) begin
            slot_chosen[s] <= slot_fresh[s];
          end
          if (lock_count && slot_chosen[s]) begin
            slot_tried[s] <= 1'b1;
          end
        end
        if (lock_count) begin
          slot_errors[s] <= ones(slot_bits[s] ^ lock_word);
        end
      end
    end
  end

  // Steps since the first word was taken. wait_over rises after the last step
  // of the wait, so a candidate written in that step is still compared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_steps <= 11'd0;
      wait_over <= 1'b0;
    end else if (lock_request) begin
      wait_steps <= {10'd0, step};
      wait_over <= 1'b0;
    end else if (step && !wait_over) begin
      wait_steps <= wait_steps + 11'd1;
      wait_over <= wait_steps == LOCK_WAIT_LAST;
    end
  end

  assign lock_count = (lock_request || lock_waiting) && lock_ready;
  assign lock_busy = lock_waiting || lock_counted || lock_selected || lock_retrying;
  assign lock_done = lock_selected;

  // fewest errors, newest among equals
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_key[s] = slot_chosen[s] ? {slot_errors[s], recency(allocate_slot, s[2:0])} : 9'h1ff;
    end
    winner = 3'd0;
    winner_key = slot_key[0];
    for (int s = 1; s < SLOTS; s++) begin
      if (slot_key[s] < winner_key) begin
        winner = s[2:0];
        winner_key = slot_key[s];
      end
    end
  end

  assign winner_valid = winner_key != 9'h1ff;

  function automatic logic [2:0] recency(input logic [2:0] next_slot, input logic [2:0] slot);
    logic [3:0] distance;
    distance = {1'b0, next_slot} + 4'd9 - {1'b0, slot};
    if (distance >= 4'd10) begin
      distance = distance - 4'd10;
    end else if (distance >= 4'd5) begin
      distance = distance - 4'd5;
    end
    return distance[2:0];
  endfunction

  // Lateness of the first word against each candidate. A candidate that
  // completes while the word is held gives a negative lateness, which wraps
  // to 704..1023.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_late[s] = slot_stale[s] || in_range(accept_word - slot_word[s] - {8'd0, slot_needed[s]} + 10'd1, 10'd513, 10'd703);
    end
  end

  // The choice is registered, and lost if a new sync takes its slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_slot <= 3'd0;
      selected_found <= 1'b0;
      selected_late <= 1'b0;
    end else begin
      selected_slot <= winner;
      selected_found <= winner_valid && winner_key[8:3] <= LOCK_LIMIT && !slot_replaced[winner];
      selected_late <= slot_late[winner];
    end
  end

  // fewest disagreeing bits over every candidate compared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_best <= 6'h3f;
    end else if (lock_cancel) begin
      lock_best <= 6'h3f;
    end else if (lock_counted && winner_valid && winner_key[8:3] < lock_best) begin
      lock_best <= winner_key[8:3];
    end
  end

  assign lock_found = selected_found;
  assign lock_errors = slot_errors[selected_slot];
  assign lock_word_index = slot_word[selected_slot];
  assign lock_offset = slot_offset[selected_slot];
  assign lock_late = selected_late;
  assign lock_bits = slot_bits[selected_slot];
  assign lock_tail = slot_tail[selected_slot];

endmodule
