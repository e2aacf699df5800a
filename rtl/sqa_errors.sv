module sqa_errors (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           step,
  input  logic           test_mode,
  input  logic           decode_valid_out,
  input  logic [1:0]     decode_bits,
  input  logic [7:0]     decode_address,
  input  logic [31:0]    ecc_data,
  input  logic           ecc_valid,
  output logic           ecc_ready,
  input  logic           err_start,
  input  logic           err_stop,
  output logic [32*8-1:0] error_class,
  output logic [31:0]    error_bits,
  output logic [31:0]    error_total,
  output logic [31:0]    error_lock,
  output logic           armed,
  output logic           locked,
  output logic           overflow,
  output logic           lock_failure
);

  logic        forward_valid;
  logic [1:0]  forward_bits;
  logic [12:0] pair_count;
  logic [9:0]  current_word;
  logic [9:0]  words_written;
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [15:0] buffer_data;

  logic        fetch_request;
  logic [8:0]  fetch_address;
  logic [5:0]  fetch_tag;
  logic        eligible;
  logic        lock_snapshot;
  logic        lock_request;
  logic        lock_busy;
  logic        lock_done;
  logic        lock_found;
  logic [5:0]  lock_errors;
  logic [9:0]  lock_word_index;
  logic [3:0]  lock_offset;
  logic [31:0] lock_bits;
  logic [15:0] lock_tail;
  logic        lock_cancel;
  logic        lock_failed;
  logic [5:0]  lock_best;

  logic        read_candidate;
  logic        read_prefetch;
  logic        memory_enable;
  logic [8:0]  memory_address;
  logic [15:0] memory_read_data;
  logic [15:0] read_data;
  logic        first_candidate;
  logic        first_prefetch;
  logic [5:0]  first_tag;
  logic        second_candidate;
  logic        second_prefetch;
  logic [5:0]  second_tag;

  logic        accept;
  logic [31:0] corrected_word;
  logic        accepted;
  logic        accepted_counted;
  logic        accepted_first;
  logic        accepted_late;
  logic        accepted_lost;
  logic [9:0]  accept_word;
  logic        process_word;
  logic        word_overflow;
  logic        word_compare;
  logic        lock_late;
  logic        lock_overflow;
  logic        lock_compare;

  logic [3:0]  offset;
  logic [1:0]  word_last;
  logic [9:0]  head_word;
  logic [15:0] queue [4];
  logic [2:0]  queue_count;
  logic [9:0]  prefetch_word;
  logic [9:0]  prefetch_age;
  logic [2:0]  in_flight;
  logic [2:0]  reserved;
  logic        prefetch_request;
  logic        late_flag;
  logic        lost_flag;
  logic        late_now;
  logic        lost_needed;
  logic        words_ready;
  logic [47:0] queue_window;
  logic [31:0] queue_bits;
  logic [2:0]  popped_count;
  logic [15:0] popped [4];

  logic        compare_start;
  logic [31:0] compare_detected;
  logic        compare_active;
  logic        compare_finishing;
  logic        armed_next;
  logic        overflow_next;
  logic        failure_next;
  logic        ready_next;

  function automatic logic in_range(input logic [9:0] value, input logic [9:0] low, input logic [9:0] high);
    return value >= low && value <= high;
  endfunction

  sqa_reversal u_reversal (
    .clk              (clk),
    .rst_n            (rst_n),
    .step             (step),
    .test_mode        (test_mode),
    .decode_valid_out (decode_valid_out),
    .decode_bits      (decode_bits),
    .decode_address   (decode_address),
    .forward_valid    (forward_valid),
    .forward_bits     (forward_bits),
    .pair_count       (pair_count),
    .current_word     (current_word),
    .buffer_write     (buffer_write),
    .buffer_address   (buffer_address),
    .buffer_data      (buffer_data)
  );

  assign words_written = pair_count[12:3];

  sqa_sync_search u_sync_search (
    .clk             (clk),
    .rst_n           (rst_n),
    .step            (step),
    .test_mode       (test_mode),
    .forward_valid   (forward_valid),
    .forward_bits    (forward_bits),
    .pair_count      (pair_count),
    .buffer_write    (buffer_write),
    .fetch_request   (fetch_request),
    .fetch_address   (fetch_address),
    .fetch_tag       (fetch_tag),
    .fetch_grant     (read_candidate),
    .return_valid    (second_candidate),
    .return_tag      (second_tag),
    .return_data     (read_data),
    .eligible        (eligible),
    .lock_snapshot   (lock_snapshot),
    .lock_request    (lock_request),
    .lock_cancel     (lock_cancel),
    .lock_word       (corrected_word),
    .accept_word     (accept_word),
    .lock_busy       (lock_busy),
    .lock_done       (lock_done),
    .lock_found      (lock_found),
    .lock_errors     (lock_errors),
    .lock_word_index (lock_word_index),
    .lock_offset     (lock_offset),
    .lock_late       (lock_late),
    .lock_bits       (lock_bits),
    .lock_tail       (lock_tail),
    .lock_failed     (lock_failed),
    .lock_best       (lock_best)
  );

  // a start or a stop drops a lock in progress with its held word
  assign lock_cancel = err_start || err_stop;

  // buffer port, writes first
  assign read_candidate = !buffer_write && fetch_request;
  assign read_prefetch = !buffer_write && !fetch_request && prefetch_request;
  assign memory_enable = buffer_write || read_candidate || read_prefetch;

  always_comb begin
    if (buffer_write) begin
      memory_address = buffer_address;
    end else if (read_candidate) begin
      memory_address = fetch_address;
    end else begin
      memory_address = prefetch_word[8:0];
    end
  end

  sqa_sram_sp_512x16 u_buffer (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (buffer_write),
    .address    (memory_address),
    .write_data (buffer_data),
    .read_data  (memory_read_data)
  );

  // Read data is registered straight from the macro in the cycle after the
  // read and used one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 16'd0;
      first_candidate <= 1'b0;
      first_prefetch <= 1'b0;
      first_tag <= 6'd0;
      second_candidate <= 1'b0;
      second_prefetch <= 1'b0;
      second_tag <= 6'd0;
    end else begin
      read_data <= memory_read_data;
      first_candidate <= read_candidate;
      first_prefetch <= read_prefetch && !err_start;
      first_tag <= fetch_tag;
      second_candidate <= first_candidate;
      second_prefetch <= first_prefetch && !err_start;
      second_tag <= first_tag;
    end
  end

  // corrected word handshake
  assign accept = ecc_valid && ecc_ready;

  // The word and its context are taken in every cycle that could accept, so
  // that ecc_valid, which arrives late in the cycle, only sets accepted.
  assign lock_snapshot = ecc_ready && !accepted && !lock_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_word <= 32'd0;
      accepted <= 1'b0;
      accepted_counted <= 1'b0;
      accepted_first <= 1'b0;
      accepted_late <= 1'b0;
      accepted_lost <= 1'b0;
      accept_word <= 10'd0;
    end else begin
      accepted <= accept && !err_start;
      if (lock_snapshot) begin
        corrected_word <= ecc_data;
        accepted_counted <= armed && !err_stop && !overflow && !lock_failure;
        accepted_first <= !locked;
        accepted_late <= late_now;
        accepted_lost <= lost_needed;
        accept_word <= current_word;
      end
    end
  end

  assign process_word = accepted && accepted_counted && !err_start;
  assign lock_request = process_word && accepted_first;
  assign word_overflow = process_word && !accepted_first && (accepted_late || accepted_lost);
  assign word_compare = process_word && !accepted_first && !accepted_late && !accepted_lost;

  // first word against the locked sync
  assign lock_overflow = lock_done && lock_found && !err_start && lock_late;
  assign lock_compare = lock_done && lock_found && !err_start && !lock_late;

  // detected words ahead of the next corrected word
  assign word_last = offset != 4'd0 ? 2'd2 : 2'd1;
  assign prefetch_age = words_written - prefetch_word;
  assign in_flight = {2'd0, first_prefetch} + {2'd0, second_prefetch};
  assign reserved = queue_count + in_flight;
  assign prefetch_request = locked && armed && !overflow && !lost_flag && reserved < 3'd4 && in_range(prefetch_age, 10'd1, 10'd512);
  assign words_ready = queue_count > {1'b0, word_last};
  assign late_now = late_flag || in_range(current_word - head_word - {8'd0, word_last}, 10'd513, 10'd1015);
  assign lost_needed = lost_flag && reserved <= {1'b0, word_last};

  assign queue_window = {queue[2], queue[1], queue[0]};
  assign queue_bits = 32'(queue_window >> offset);

  always_comb begin
    popped_count = queue_count;
    for (int i = 0; i < 4; i++) begin
      popped[i] = queue[i];
    end
    if (word_compare) begin
      popped_count = queue_count - 3'd2;
      popped[0] = queue[2];
      popped[1] = queue[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 4'd0;
      head_word <= 10'd0;
      queue_count <= 3'd0;
      prefetch_word <= 10'd0;
      late_flag <= 1'b0;
      lost_flag <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        queue[i] <= 16'd0;
      end
    end else if (err_start) begin
      queue_count <= 3'd0;
      late_flag <= 1'b0;
      lost_flag <= 1'b0;
    end else if (lock_done && lock_found) begin
      offset <= lock_offset;
      head_word <= lock_word_index + 10'd2;
      queue[0] <= lock_tail;
      queue_count <= lock_offset != 4'd0 ? 3'd1 : 3'd0;
      prefetch_word <= lock_word_index + (lock_offset != 4'd0 ? 10'd3 : 10'd2);
      late_flag <= 1'b0;
      lost_flag <= 1'b0;
    end else begin
      if (word_compare) begin
        head_word <= head_word + 10'd2;
      end
      if (read_prefetch) begin
        prefetch_word <= prefetch_word + 10'd1;
      end
      for (int i = 0; i < 4; i++) begin
        queue[i] <= popped[i];
      end
      queue_count <= popped_count;
      if (second_prefetch) begin
        queue[popped_count[1:0]] <= read_data;
        queue_count <= popped_count + 3'd1;
      end
      // until the accepted word is processed the head still points at it
      if (locked && !accepted && late_now) begin
        late_flag <= 1'b1;
      end
      if (locked && in_range(prefetch_age, 10'd513, 10'd1015)) begin
        lost_flag <= 1'b1;
      end
    end
  end

  // comparison
  assign compare_start = (lock_compare || word_compare) && !err_start;
  assign compare_detected = lock_done ? lock_bits : queue_bits;

  sqa_error_count u_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (err_start),
    .start       (compare_start),
    .corrected   (corrected_word),
    .detected    (compare_detected),
    .active      (compare_active),
    .finishing   (compare_finishing),
    .error_class (error_class),
    .error_bits  (error_bits),
    .error_total (error_total)
  );

  // status
  assign armed_next = !err_stop && (err_start || armed);
  assign overflow_next = !err_start && (overflow || word_overflow || lock_overflow);
  assign failure_next = !err_start && (lock_failure || lock_failed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      overflow <= 1'b0;
      lock_failure <= 1'b0;
      locked <= 1'b0;
      error_lock <= 32'd0;
    end else begin
      armed <= armed_next;
      overflow <= overflow_next;
      lock_failure <= failure_next;
      if (err_start) begin
        locked <= 1'b0;
        error_lock <= 32'd0;
      end else if (lock_done && lock_found) begin
        locked <= 1'b1;
        error_lock <= {26'd0, lock_errors};
      end else if (lock_failed) begin
        error_lock <= {26'd0, lock_best};
      end
    end
  end

  // ecc_ready is a flop, so it moves only after a clock edge
  always_comb begin
    if (!armed_next || overflow_next || failure_next) begin
      ready_next = 1'b1;
    end else if (err_start) begin
      ready_next = eligible;
    end else if (accept || accepted || lock_busy || compare_start || (compare_active && !compare_finishing)) begin
      ready_next = 1'b0;
    end else if (!locked) begin
      ready_next = eligible;
    end else begin
      ready_next = words_ready || late_now || lost_needed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_ready <= 1'b0;
    end else begin
      ecc_ready <= ready_next;
    end
  end

endmodule
