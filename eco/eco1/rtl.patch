diff -ruN a/rtl/sqa_apb.sv b/rtl/sqa_apb.sv
--- a/rtl/sqa_apb.sv	2026-12-22 16:14:56.026064928 +0000
+++ b/rtl/sqa_apb.sv	2026-12-22 16:14:56.054144822 +0000
@@ -32,6 +32,8 @@
   logic cut_off;
   logic start;
   logic answered;
+  logic [1:0] settle_count;
+  logic captured_error;
 
   // either reset returns the handshake to 0
   assign handshake_reset_n = presetn_sync && core_reset_n_pclk;
@@ -102,10 +104,15 @@
 
   // completion
   // A reset of the core clears the ready flag and the toggles together, so a
-  // waiting transfer sees the flag fall and ends with an error.
+  // waiting transfer sees the flag fall and ends with an error. The answer is
+  // taken three pclk cycles before pready, because a core reset that reached
+  // the clk domain before it was taken may have cleared the response or undone
+  // a write, and needs up to three edges to clear the synchronized flag.
   always_ff @(posedge pclk or negedge presetn_sync) begin
     if (!presetn_sync) begin
       waiting <= 1'b0;
+      settle_count <= '0;
+      captured_error <= 1'b0;
       pready <= 1'b0;
       pslverr <= 1'b0;
       prdata <= '0;
@@ -117,13 +124,20 @@
       waiting <= 1'b1;
     end else if (waiting && !core_ready_sync) begin
       waiting <= 1'b0;
+      settle_count <= '0;
       pready <= 1'b1;
       pslverr <= 1'b1;
       prdata <= '0;
-    end else if (waiting && answered) begin
+    end else if (waiting && settle_count == 2'd3) begin
       waiting <= 1'b0;
+      settle_count <= '0;
       pready <= 1'b1;
-      pslverr <= response_error;
+      pslverr <= captured_error;
+    end else if (waiting && settle_count != 2'd0) begin
+      settle_count <= settle_count + 2'd1;
+    end else if (waiting && answered) begin
+      settle_count <= 2'd1;
+      captured_error <= response_error;
       prdata <= (request_write || response_error) ? 32'd0 : response_data;
     end else begin
       pready <= 1'b0;
diff -ruN a/rtl/sqa_errors.sv b/rtl/sqa_errors.sv
--- a/rtl/sqa_errors.sv	2026-12-23 04:44:24.711860011 +0000
+++ b/rtl/sqa_errors.sv	2026-12-23 04:59:50.078491683 +0000
@@ -32,21 +32,24 @@
 
   logic        fetch_request;
   logic [8:0]  fetch_address;
-  logic [5:0]  fetch_tag;
+  logic [6:0]  fetch_tag;
   logic        eligible;
   logic        lock_snapshot;
   logic        lock_request;
   logic        lock_busy;
+  logic        lock_provisional;
   logic        lock_done;
   logic        lock_found;
   logic [5:0]  lock_errors;
+  logic [5:0]  lock_second_errors;
   logic [9:0]  lock_word_index;
   logic [3:0]  lock_offset;
-  logic [31:0] lock_bits;
+  logic [63:0] lock_bits;
   logic [15:0] lock_tail;
   logic        lock_cancel;
   logic        lock_failed;
   logic [5:0]  lock_best;
+  logic [5:0]  lock_second_best;
 
   logic        read_candidate;
   logic        read_prefetch;
@@ -56,10 +59,10 @@
   logic [15:0] read_data;
   logic        first_candidate;
   logic        first_prefetch;
-  logic [5:0]  first_tag;
+  logic [6:0]  first_tag;
   logic        second_candidate;
   logic        second_prefetch;
-  logic [5:0]  second_tag;
+  logic [6:0]  second_tag;
 
   logic        accept;
   logic [31:0] corrected_word;
@@ -69,6 +72,8 @@
   logic        accepted_late;
   logic        accepted_lost;
   logic [9:0]  accept_word;
+  logic [31:0] second_word;
+  logic [9:0]  second_accept_word;
   logic        process_word;
   logic        word_overflow;
   logic        word_compare;
@@ -97,6 +102,12 @@
   logic [15:0] popped [4];
 
   logic        compare_start;
+  logic        second_pending;
+  logic        second_counting;
+  logic        lock_words_busy;
+  logic        second_compare;
+  logic [31:0] second_detected;
+  logic [31:0] compare_corrected;
   logic [31:0] compare_detected;
   logic        compare_active;
   logic        compare_finishing;
@@ -104,6 +115,9 @@
   logic        overflow_next;
   logic        failure_next;
   logic        ready_next;
+  logic        ready_first_next;
+  logic        ready_held;
+  logic        ready_first;
 
   function automatic logic in_range(input logic [9:0] value, input logic [9:0] low, input logic [9:0] high);
     return value >= low && value <= high;
@@ -150,20 +164,25 @@
     .lock_cancel     (lock_cancel),
     .lock_word       (corrected_word),
     .accept_word     (accept_word),
+    .second_word        (second_word),
+    .second_accept_word (second_accept_word),
     .lock_busy       (lock_busy),
+    .lock_provisional   (lock_provisional),
     .lock_done       (lock_done),
     .lock_found      (lock_found),
     .lock_errors     (lock_errors),
+    .lock_second_errors (lock_second_errors),
     .lock_word_index (lock_word_index),
     .lock_offset     (lock_offset),
     .lock_late       (lock_late),
     .lock_bits       (lock_bits),
     .lock_tail       (lock_tail),
     .lock_failed     (lock_failed),
-    .lock_best       (lock_best)
+    .lock_best       (lock_best),
+    .lock_second_best   (lock_second_best)
   );
 
-  // a start or a stop drops a lock in progress with its held word
+  // a start or a stop drops a lock in progress with its held words
   assign lock_cancel = err_start || err_stop;
 
   // buffer port, writes first
@@ -197,10 +216,10 @@
       read_data <= 16'd0;
       first_candidate <= 1'b0;
       first_prefetch <= 1'b0;
-      first_tag <= 6'd0;
+      first_tag <= 7'd0;
       second_candidate <= 1'b0;
       second_prefetch <= 1'b0;
-      second_tag <= 6'd0;
+      second_tag <= 7'd0;
     end else begin
       read_data <= memory_read_data;
       first_candidate <= read_candidate;
@@ -228,25 +247,37 @@
       accepted_late <= 1'b0;
       accepted_lost <= 1'b0;
       accept_word <= 10'd0;
+      second_word <= 32'd0;
+      second_accept_word <= 10'd0;
     end else begin
-      accepted <= accept && !err_start;
+      accepted <= (accept || (accepted && lock_words_busy)) && !err_start;
+      // A word that waits for the lock words keeps accepted high, so words
+      // accepted meanwhile after err_stop must not count it again.
       if (lock_snapshot) begin
-        corrected_word <= ecc_data;
         accepted_counted <= armed && !err_stop && !overflow && !lock_failure;
         accepted_first <= !locked;
         accepted_late <= late_now;
         accepted_lost <= lost_needed;
+      end else if (process_word) begin
+        accepted_counted <= 1'b0;
+      end
+      // the first word stays for the lock while the second is taken
+      if (lock_snapshot && lock_provisional) begin
+        second_word <= ecc_data;
+        second_accept_word <= current_word;
+      end else if (lock_snapshot) begin
+        corrected_word <= ecc_data;
         accept_word <= current_word;
       end
     end
   end
 
-  assign process_word = accepted && accepted_counted && !err_start;
+  assign process_word = accepted && accepted_counted && !err_start && !lock_words_busy;
   assign lock_request = process_word && accepted_first;
   assign word_overflow = process_word && !accepted_first && (accepted_late || accepted_lost);
   assign word_compare = process_word && !accepted_first && !accepted_late && !accepted_lost;
 
-  // first word against the locked sync
+  // both lock words against the locked sync
   assign lock_overflow = lock_done && lock_found && !err_start && lock_late;
   assign lock_compare = lock_done && lock_found && !err_start && !lock_late;
 
@@ -292,10 +323,10 @@
       lost_flag <= 1'b0;
     end else if (lock_done && lock_found) begin
       offset <= lock_offset;
-      head_word <= lock_word_index + 10'd2;
+      head_word <= lock_word_index + 10'd4;
       queue[0] <= lock_tail;
       queue_count <= lock_offset != 4'd0 ? 3'd1 : 3'd0;
-      prefetch_word <= lock_word_index + (lock_offset != 4'd0 ? 10'd3 : 10'd2);
+      prefetch_word <= lock_word_index + (lock_offset != 4'd0 ? 10'd5 : 10'd4);
       late_flag <= 1'b0;
       lost_flag <= 1'b0;
     end else begin
@@ -323,16 +354,52 @@
     end
   end
 
+  // The second lock word follows the first into the comparison as its last
+  // group is counted. Counting both takes longer than the 16 steps to the
+  // next corrected word, so that word can be accepted meanwhile and waits,
+  // which keeps a word offered 4,096 steps late in time.
+  assign second_compare = second_pending && compare_finishing;
+  assign lock_words_busy = second_pending || (second_counting && !compare_finishing);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      second_pending <= 1'b0;
+      second_counting <= 1'b0;
+      second_detected <= 32'd0;
+    end else if (err_start) begin
+      second_pending <= 1'b0;
+      second_counting <= 1'b0;
+    end else if (lock_compare) begin
+      second_pending <= 1'b1;
+      second_detected <= lock_bits[63:32];
+    end else if (second_compare) begin
+      second_pending <= 1'b0;
+      second_counting <= 1'b1;
+    end else if (compare_finishing) begin
+      second_counting <= 1'b0;
+    end
+  end
+
   // comparison
-  assign compare_start = (lock_compare || word_compare) && !err_start;
-  assign compare_detected = lock_done ? lock_bits : queue_bits;
+  assign compare_start = (lock_compare || word_compare || second_compare) && !err_start;
+  assign compare_corrected = second_compare ? second_word : corrected_word;
+
+  always_comb begin
+    if (lock_done) begin
+      compare_detected = lock_bits[31:0];
+    end else if (second_compare) begin
+      compare_detected = second_detected;
+    end else begin
+      compare_detected = queue_bits;
+    end
+  end
 
   sqa_error_count u_count (
     .clk         (clk),
     .rst_n       (rst_n),
     .clear       (err_start),
     .start       (compare_start),
-    .corrected   (corrected_word),
+    .corrected   (compare_corrected),
     .detected    (compare_detected),
     .active      (compare_active),
     .finishing   (compare_finishing),
@@ -362,23 +429,28 @@
         error_lock <= 32'd0;
       end else if (lock_done && lock_found) begin
         locked <= 1'b1;
-        error_lock <= {26'd0, lock_errors};
+        error_lock <= {18'd0, lock_second_errors, 2'd0, lock_errors};
       end else if (lock_failed) begin
-        error_lock <= {26'd0, lock_best};
+        error_lock <= {18'd0, lock_second_best, 2'd0, lock_best};
       end
     end
   end
 
-  // ecc_ready is a flop, so it moves only after a clock edge
+  // ecc_ready for the next cycle. For a first word it follows the store of
+  // its own cycle instead, since a candidate completed or replaced in a step
+  // decides that step's first word, so eligible is combined after the flops.
   always_comb begin
+    ready_first_next = 1'b0;
     if (!armed_next || overflow_next || failure_next) begin
       ready_next = 1'b1;
     end else if (err_start) begin
-      ready_next = eligible;
-    end else if (accept || accepted || lock_busy || compare_start || (compare_active && !compare_finishing)) begin
+      ready_next = 1'b0;
+      ready_first_next = 1'b1;
+    end else if (accept || accepted || lock_busy || ((compare_start || (compare_active && !compare_finishing)) && !lock_words_busy)) begin
       ready_next = 1'b0;
     end else if (!locked) begin
-      ready_next = eligible;
+      ready_next = lock_provisional;
+      ready_first_next = !lock_provisional;
     end else begin
       ready_next = words_ready || late_now || lost_needed;
     end
@@ -386,10 +458,14 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ecc_ready <= 1'b0;
+      ready_held <= 1'b0;
+      ready_first <= 1'b0;
     end else begin
-      ecc_ready <= ready_next;
+      ready_held <= ready_next;
+      ready_first <= ready_first_next;
     end
   end
 
+  assign ecc_ready = ready_held || (ready_first && eligible);
+
 endmodule
diff -ruN a/rtl/sqa_sync_search.sv b/rtl/sqa_sync_search.sv
--- a/rtl/sqa_sync_search.sv	2026-12-23 04:44:24.711860011 +0000
+++ b/rtl/sqa_sync_search.sv	2026-12-23 09:29:59.685782300 +0000
@@ -9,10 +9,10 @@
   input  logic        buffer_write,
   output logic        fetch_request,
   output logic [8:0]  fetch_address,
-  output logic [5:0]  fetch_tag,
+  output logic [6:0]  fetch_tag,
   input  logic        fetch_grant,
   input  logic        return_valid,
-  input  logic [5:0]  return_tag,
+  input  logic [6:0]  return_tag,
   input  logic [15:0] return_data,
   output logic        eligible,
   input  logic        lock_snapshot,
@@ -20,21 +20,28 @@
   input  logic        lock_cancel,
   input  logic [31:0] lock_word,
   input  logic [9:0]  accept_word,
+  input  logic [31:0] second_word,
+  input  logic [9:0]  second_accept_word,
   output logic        lock_busy,
+  output logic        lock_provisional,
   output logic        lock_done,
   output logic        lock_found,
   output logic [5:0]  lock_errors,
+  output logic [5:0]  lock_second_errors,
   output logic [9:0]  lock_word_index,
   output logic [3:0]  lock_offset,
   output logic        lock_late,
-  output logic [31:0] lock_bits,
+  output logic [63:0] lock_bits,
   output logic [15:0] lock_tail,
   output logic        lock_failed,
-  output logic [5:0]  lock_best
+  output logic [5:0]  lock_best,
+  output logic [5:0]  lock_second_best
 );
 
   localparam int SLOTS = 5;
+  localparam int HELD = 5;
   localparam logic [5:0] LOCK_LIMIT = 6'd1;
+  localparam logic [5:0] SECOND_LIMIT = 6'd5;
   localparam logic [10:0] LOCK_WAIT_LAST = 11'd2047;
 
   logic        step_clk;
@@ -46,40 +53,70 @@
   logic        next_nine;
   logic        sync_seen;
   logic        sync_bit;
+  logic        sync_at_first;
+  logic        sync_at_second;
   logic        sync_found;
   logic [13:0] sync_position;
-
-  logic [9:0]  words_done;
+  logic        sync_hold;
+  logic        sync_store;
+  logic [13:0] store_position;
+  logic [2:0]  held_count;
+  logic [13:0] held_position   [HELD];
+  logic        held_push;
+  logic        held_pop;
+  logic        held_shift;
+  logic [2:0]  held_kept;
+
+  logic [9:0]  words_next;
+  logic [9:0]  entry_age;
+  logic [2:0]  entry_needed;
   logic [2:0]  allocate_slot;
   logic        slot_valid      [SLOTS];
   logic [9:0]  slot_word       [SLOTS];
   logic [3:0]  slot_offset     [SLOTS];
   logic        slot_generation [SLOTS];
-  logic [1:0]  slot_issued     [SLOTS];
-  logic [1:0]  slot_returned   [SLOTS];
+  logic [2:0]  slot_issued     [SLOTS];
+  logic [2:0]  slot_returned   [SLOTS];
   logic        slot_stale      [SLOTS];
-  logic [31:0] slot_bits       [SLOTS];
+  logic [63:0] slot_bits       [SLOTS];
   logic [15:0] slot_tail       [SLOTS];
   logic        slot_chosen     [SLOTS];
   logic        slot_tried      [SLOTS];
   logic [5:0]  slot_errors     [SLOTS];
+  logic [5:0]  slot_second_errors [SLOTS];
+  logic        slot_written    [SLOTS];
+  logic        slot_filling    [SLOTS];
 
-  logic [9:0]  slot_age        [SLOTS];
   logic [9:0]  fetch_age       [SLOTS];
-  logic [1:0]  slot_needed     [SLOTS];
+  logic [2:0]  slot_needed     [SLOTS];
   logic        slot_complete   [SLOTS];
   logic        slot_eligible   [SLOTS];
+  logic [2:0]  allocate_next;
+  logic        stale_next      [SLOTS];
+  logic        written_next    [SLOTS];
+  logic        filling_next    [SLOTS];
+  logic        kept_next       [SLOTS];
+  logic        due_next        [SLOTS];
+  logic        others_kept_next;
+  logic        others_due_next;
+  logic        others_kept;
+  logic        others_due;
+  logic        oldest_kept;
+  logic        oldest_due;
+  logic [9:0]  next_age        [SLOTS];
   logic        slot_fetch      [SLOTS];
   logic        slot_replaced   [SLOTS];
   logic        slot_fresh      [SLOTS];
   logic [8:0]  slot_key        [SLOTS];
+  logic        slot_passed     [SLOTS];
+  logic [8:0]  second_key      [SLOTS];
 
   logic [2:0]  fetch_slot;
   logic [2:0]  return_slot;
-  logic [1:0]  return_word;
+  logic [2:0]  return_word;
   logic        return_match;
-  logic [47:0] return_placed;
-  logic [31:0] return_part;
+  logic [31:0] return_shifted;
+  logic [63:0] return_part;
   logic        lock_waiting;
   logic        lock_counted;
   logic        lock_selected;
@@ -92,11 +129,21 @@
   logic        lock_retrying;
   logic        retry_start;
   logic        fresh_any;
+  logic        retry_hold;
   logic [10:0] wait_steps;
   logic        wait_over;
+  logic        window_closing;
+  logic        window_shut;
+  logic        second_late;
+  logic        fresh_left;
   logic [2:0]  winner;
   logic [8:0]  winner_key;
   logic        winner_valid;
+  logic        second_taken;
+  logic        first_request;
+  logic [2:0]  second_winner;
+  logic [8:0]  second_winner_key;
+  logic [5:0]  second_fewest;
 
   function automatic logic in_range(input logic [9:0] value, input logic [9:0] low, input logic [9:0] high);
     return value >= low && value <= high;
@@ -125,14 +172,8 @@
     next_length = run_length;
     next_last = last_bit;
     next_nine = previous_nine;
-    sync_seen = 1'b0;
-    sync_bit = 1'b0;
     for (int i = 0; i < 2; i++) begin
       if (next_length != 4'd0 && forward_bits[i] != next_last) begin
-        if (next_length == 4'd9 && next_nine) begin
-          sync_seen = 1'b1;
-          sync_bit = i[0];
-        end
         next_nine = next_length == 4'd9;
         next_length = 4'd1;
       end else if (next_length == 4'd0) begin
@@ -156,24 +197,76 @@
     end
   end
 
+  // The second 9T run ends at bit 0 of the pair, or at bit 1 after a run of
+  // eight that bit 0 lengthens to nine.
+  assign sync_at_first = run_length == 4'd9 && previous_nine && forward_bits[0] != last_bit;
+  assign sync_at_second = run_length == 4'd8 && previous_nine && forward_bits[0] == last_bit && forward_bits[1] != forward_bits[0];
+  assign sync_seen = sync_at_first || sync_at_second;
+  assign sync_bit = sync_at_second;
+
   // The edge that ends the second 9T run is bit 18 of the sync.
   assign sync_found = step && forward_valid && sync_seen;
   assign sync_position = {pair_count, sync_bit} - 14'd18;
 
-  // A word counts as written in the step that writes it, so the first
-  // corrected word can be accepted with lateness 0.
-  assign words_done = pair_count[12:3] + {9'd0, buffer_write};
+  // A sync found while the lock is being decided waits and enters the store
+  // after the decision, so that a candidate chosen for a comparison keeps its
+  // bits and position until the comparison is decided: from the cycle in which
+  // a lock word is requested, while the comparison waits for the candidates'
+  // buffer reads, while the word is counted and its result selected, and while
+  // a retry finds candidates that were complete and not yet compared in the
+  // cycle before. Waiting syncs enter one a cycle, oldest first, once nothing
+  // holds them. The five newest are kept: an older one would have left the
+  // store of five by the time they had entered.
+  assign retry_hold = lock_retrying && fresh_left;
+  assign sync_hold = lock_request || lock_waiting || lock_count || lock_counted || lock_selected || retry_hold;
+  assign sync_store = (sync_found || held_count != 3'd0) && !sync_hold;
+  assign store_position = held_count != 3'd0 ? held_position[0] : sync_position;
+  assign held_push = sync_found && (sync_hold || held_count != 3'd0);
+  assign held_pop = sync_store && held_count != 3'd0;
+  assign held_shift = held_pop || (held_push && held_count == 3'(HELD));
+  assign held_kept = held_count - {2'd0, held_shift};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_count <= 3'd0;
+      for (int i = 0; i < HELD; i++) begin
+        held_position[i] <= 14'd0;
+      end
+    end else begin
+      for (int i = 0; i < HELD - 1; i++) begin
+        if (held_shift) begin
+          held_position[i] <= held_position[i + 1];
+        end
+      end
+      if (held_push) begin
+        held_position[held_kept] <= sync_position;
+      end
+      held_count <= held_kept + {2'd0, held_push};
+    end
+  end
+
+  // Words written by the next cycle. pair_count is clocked by the step gate,
+  // so in test_mode it counts pairs without a step.
+  assign words_next = pair_count[12:3] + {9'd0, forward_valid && (step || test_mode) && pair_count[2:0] == 3'd7};
+  assign entry_age = words_next - store_position[13:4];
+  assign entry_needed = store_position[3:0] != 4'd0 ? 3'd5 : 3'd4;
 
   // slot status
+  // A fetch is granted only in a cycle without a buffer write, so the fetch
+  // age is taken from pair_count alone, which keeps the write strobe off the
+  // path to the buffer's address. In a write cycle the fetch request and tag
+  // are unused: the read is not granted and its tag is not returned.
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
-      slot_age[s] = words_done - slot_word[s];
-      fetch_age[s] = slot_age[s] - {8'd0, slot_issued[s]};
-      slot_needed[s] = slot_offset[s] != 4'd0 ? 2'd3 : 2'd2;
+      fetch_age[s] = pair_count[12:3] - slot_word[s] - {7'd0, slot_issued[s]};
+      slot_needed[s] = slot_offset[s] != 4'd0 ? 3'd5 : 3'd4;
       slot_complete[s] = slot_stale[s] || slot_returned[s] == slot_needed[s];
-      slot_eligible[s] = slot_valid[s] && (slot_stale[s] || in_range(slot_age[s], {8'd0, slot_needed[s]}, 10'd1015));
       slot_fetch[s] = slot_valid[s] && !slot_stale[s] && slot_issued[s] != slot_needed[s] && in_range(fetch_age[s], 10'd1, 10'd512);
-      slot_replaced[s] = sync_found && allocate_slot == s[2:0];
+      slot_replaced[s] = sync_store && allocate_slot == s[2:0];
+      next_age[s] = words_next - slot_word[s];
+      // A word counts as written in the step that writes it, so the first
+      // corrected word can be accepted with lateness 0.
+      slot_eligible[s] = slot_valid[s] && (slot_stale[s] || slot_written[s] || (buffer_write && slot_filling[s]));
       slot_fresh[s] = slot_eligible[s] && !slot_tried[s] && !slot_replaced[s];
     end
   end
@@ -190,29 +283,53 @@
     end
   end
 
-  assign fetch_address = slot_word[fetch_slot][8:0] + {7'd0, slot_issued[fetch_slot]};
+  assign fetch_address = slot_word[fetch_slot][8:0] + {6'd0, slot_issued[fetch_slot]};
   assign fetch_tag = {slot_generation[fetch_slot], slot_issued[fetch_slot], fetch_slot};
 
   // returned word aligned to the sync
   assign return_slot = return_tag[2:0];
-  assign return_word = return_tag[4:3];
-  assign return_match = return_valid && slot_valid[return_slot] && slot_generation[return_slot] == return_tag[5];
+  assign return_word = return_tag[5:3];
+  assign return_match = return_valid && slot_valid[return_slot] && slot_generation[return_slot] == return_tag[6];
+  assign return_shifted = {return_data, 16'd0} >> slot_offset[return_slot];
 
   always_comb begin
     case (return_word)
-      2'd0: return_placed = {32'd0, return_data};
-      2'd1: return_placed = {16'd0, return_data, 16'd0};
-      default: return_placed = {return_data, 32'd0};
+      3'd0: return_part = {48'd0, return_shifted[31:16]};
+      3'd1: return_part = {32'd0, return_shifted};
+      3'd2: return_part = {16'd0, return_shifted, 16'd0};
+      3'd3: return_part = {return_shifted, 32'd0};
+      default: return_part = {return_shifted[15:0], 48'd0};
     endcase
   end
 
-  assign return_part = 32'(return_placed >> slot_offset[return_slot]);
-
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       allocate_slot <= 3'd0;
-    end else if (sync_found) begin
-      allocate_slot <= allocate_slot == 3'd4 ? 3'd0 : allocate_slot + 3'd1;
+    end else begin
+      allocate_slot <= allocate_next;
+    end
+  end
+
+  // each candidate's eligibility flags of the next cycle
+  always_comb begin
+    allocate_next = allocate_slot;
+    if (sync_store) begin
+      allocate_next = allocate_slot == 3'd4 ? 3'd0 : allocate_slot + 3'd1;
+    end
+    for (int s = 0; s < SLOTS; s++) begin
+      if (slot_replaced[s]) begin
+        stale_next[s] = 1'b0;
+        written_next[s] = in_range(entry_age, {7'd0, entry_needed}, 10'd1015);
+        filling_next[s] = entry_age == {7'd0, entry_needed} - 10'd1;
+      end else begin
+        // A candidate this old would fail the lateness limit anyway, and
+        // marking it keeps the modular word distances unambiguous.
+        stale_next[s] = slot_stale[s] || (slot_valid[s] && in_range(next_age[s], 10'd600, 10'd1015));
+        written_next[s] = in_range(next_age[s], {7'd0, slot_needed[s]}, 10'd1015);
+        filling_next[s] = next_age[s] == {7'd0, slot_needed[s]} - 10'd1;
+      end
+      kept_next[s] = (slot_valid[s] || slot_replaced[s]) && (stale_next[s] || written_next[s]);
+      due_next[s] = (slot_valid[s] || slot_replaced[s]) && filling_next[s];
     end
   end
 
@@ -224,59 +341,84 @@
         slot_word[s] <= 10'd0;
         slot_offset[s] <= 4'd0;
         slot_generation[s] <= 1'b0;
-        slot_issued[s] <= 2'd0;
-        slot_returned[s] <= 2'd0;
+        slot_issued[s] <= 3'd0;
+        slot_returned[s] <= 3'd0;
         slot_stale[s] <= 1'b0;
-        slot_bits[s] <= 32'd0;
+        slot_bits[s] <= 64'd0;
         slot_tail[s] <= 16'd0;
+        slot_written[s] <= 1'b0;
+        slot_filling[s] <= 1'b0;
       end
     end else begin
       for (int s = 0; s < SLOTS; s++) begin
+        slot_stale[s] <= stale_next[s];
+        slot_written[s] <= written_next[s];
+        slot_filling[s] <= filling_next[s];
         if (slot_replaced[s]) begin
           slot_valid[s] <= 1'b1;
-          slot_word[s] <= sync_position[13:4];
-          slot_offset[s] <= sync_position[3:0];
+          slot_word[s] <= store_position[13:4];
+          slot_offset[s] <= store_position[3:0];
           slot_generation[s] <= !slot_generation[s];
-          slot_issued[s] <= 2'd0;
-          slot_returned[s] <= 2'd0;
-          slot_stale[s] <= 1'b0;
-          slot_bits[s] <= 32'd0;
+          slot_issued[s] <= 3'd0;
+          slot_returned[s] <= 3'd0;
+          slot_bits[s] <= 64'd0;
         end else begin
           if (fetch_grant && fetch_slot == s[2:0]) begin
-            slot_issued[s] <= slot_issued[s] + 2'd1;
+            slot_issued[s] <= slot_issued[s] + 3'd1;
           end
           if (return_match && return_slot == s[2:0]) begin
-            slot_returned[s] <= slot_returned[s] + 2'd1;
+            slot_returned[s] <= slot_returned[s] + 3'd1;
             slot_bits[s] <= slot_bits[s] | return_part;
-            if (return_word == 2'd2) begin
+            if (return_word == 3'd4) begin
               slot_tail[s] <= return_data;
             end
           end
-          // A candidate this old would fail the lateness limit anyway, and
-          // marking it keeps the modular word distances unambiguous.
-          if (slot_valid[s] && in_range(slot_age[s], 10'd600, 10'd1015)) begin
-            slot_stale[s] <= 1'b1;
-          end
         end
       end
     end
   end
 
-  // any candidate ready for the first corrected word, and any not yet
-  // compared with a held one
+  // any candidate not yet compared with a held one
   always_comb begin
-    eligible = 1'b0;
     fresh_any = 1'b0;
     for (int s = 0; s < SLOTS; s++) begin
-      if (slot_eligible[s] && !slot_replaced[s]) begin
-        eligible = 1'b1;
-      end
       if (slot_fresh[s]) begin
         fresh_any = 1'b1;
       end
     end
   end
 
+  // Any candidate ready for the first corrected word. Its flags are gathered
+  // the cycle before, apart for the slot that the next sync takes, which is
+  // the only one that can be replaced in this cycle, so the cycle adds only
+  // its buffer write and the store's entry.
+  always_comb begin
+    others_kept_next = 1'b0;
+    others_due_next = 1'b0;
+    for (int s = 0; s < SLOTS; s++) begin
+      if (allocate_next != s[2:0]) begin
+        others_kept_next = others_kept_next || kept_next[s];
+        others_due_next = others_due_next || due_next[s];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      others_kept <= 1'b0;
+      others_due <= 1'b0;
+      oldest_kept <= 1'b0;
+      oldest_due <= 1'b0;
+    end else begin
+      others_kept <= others_kept_next;
+      others_due <= others_due_next;
+      oldest_kept <= kept_next[allocate_next];
+      oldest_due <= due_next[allocate_next];
+    end
+  end
+
+  assign eligible = others_kept || (buffer_write && others_due) || ((oldest_kept || (buffer_write && oldest_due)) && !sync_store);
+
   // candidates taken by the first word, then compared once complete
   always_comb begin
     lock_ready = 1'b1;
@@ -287,9 +429,28 @@
     end
   end
 
-  // held first word against later candidates
-  assign retry_start = lock_retrying && !wait_over && fresh_any;
-  assign lock_failed = lock_retrying && wait_over && !lock_cancel;
+  // Held words against later candidates. The window closes on the candidates
+  // completed in it: at its end every incomplete candidate, and every later
+  // sync, counts as tried, and so does every candidate when the second word
+  // comes after the window. No candidate becomes fresh after the window, so
+  // the failure reads fresh_any of the cycle before, which keeps the
+  // candidate status off the paths to ecc_ready and ERR_LOCK.
+  assign window_closing = step && !wait_over && wait_steps == LOCK_WAIT_LAST;
+  assign window_shut = (wait_over || window_closing) && (lock_busy || lock_provisional);
+  assign second_late = lock_snapshot && lock_provisional && wait_over;
+  assign retry_start = lock_retrying && fresh_any;
+  assign lock_failed = lock_retrying && wait_over && !fresh_left && !lock_cancel;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fresh_left <= 1'b0;
+    end else begin
+      fresh_left <= fresh_any;
+    end
+  end
+
+  // a word taken during a provisional lock is the second word
+  assign first_request = lock_request && !lock_provisional;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -297,16 +458,21 @@
       lock_counted <= 1'b0;
       lock_selected <= 1'b0;
       lock_retrying <= 1'b0;
+      lock_provisional <= 1'b0;
+      second_taken <= 1'b0;
       for (int s = 0; s < SLOTS; s++) begin
         slot_chosen[s] <= 1'b0;
         slot_tried[s] <= 1'b0;
         slot_errors[s] <= 6'd0;
+        slot_second_errors[s] <= 6'd0;
       end
     end else if (lock_cancel) begin
       lock_selected <= 1'b0;
       lock_waiting <= 1'b0;
       lock_counted <= 1'b0;
       lock_retrying <= 1'b0;
+      lock_provisional <= 1'b0;
+      second_taken <= 1'b0;
       for (int s = 0; s < SLOTS; s++) begin
         slot_chosen[s] <= 1'b0;
         slot_tried[s] <= 1'b0;
@@ -324,22 +490,31 @@
       end else if (retry_start || lock_failed) begin
         lock_retrying <= 1'b0;
       end
+      if (lock_selected && lock_found && !second_taken) begin
+        lock_provisional <= 1'b1;
+      end else if (lock_request) begin
+        lock_provisional <= 1'b0;
+      end
+      if (lock_request && lock_provisional) begin
+        second_taken <= 1'b1;
+      end
       for (int s = 0; s < SLOTS; s++) begin
         if (slot_replaced[s]) begin
           slot_chosen[s] <= 1'b0;
-          slot_tried[s] <= 1'b0;
+          slot_tried[s] <= window_shut;
         end else begin
-          if (lock_snapshot) begin
+          if (lock_snapshot && !lock_provisional) begin
             slot_chosen[s] <= slot_eligible[s];
           end else if (retry_start) begin
             slot_chosen[s] <= slot_fresh[s];
           end
-          if (lock_count && slot_chosen[s]) begin
+          if ((lock_count && slot_chosen[s]) || (window_shut && !slot_eligible[s]) || second_late) begin
             slot_tried[s] <= 1'b1;
           end
         end
         if (lock_count) begin
-          slot_errors[s] <= ones(slot_bits[s] ^ lock_word);
+          slot_errors[s] <= ones(slot_bits[s][31:0] ^ lock_word);
+          slot_second_errors[s] <= ones(slot_bits[s][63:32] ^ second_word);
         end
       end
     end
@@ -351,7 +526,7 @@
     if (!rst_n) begin
       wait_steps <= 11'd0;
       wait_over <= 1'b0;
-    end else if (lock_request) begin
+    end else if (first_request) begin
       wait_steps <= {10'd0, step};
       wait_over <= 1'b0;
     end else if (step && !wait_over) begin
@@ -362,7 +537,7 @@
 
   assign lock_count = (lock_request || lock_waiting) && lock_ready;
   assign lock_busy = lock_waiting || lock_counted || lock_selected || lock_retrying;
-  assign lock_done = lock_selected;
+  assign lock_done = lock_selected && (second_taken || !selected_found);
 
   // fewest errors, newest among equals
   always_comb begin
@@ -381,6 +556,32 @@
 
   assign winner_valid = winner_key != 9'h1ff;
 
+  // first passer of the first word whose second word is within its limit
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      slot_passed[s] = slot_chosen[s] && slot_errors[s] <= LOCK_LIMIT;
+      second_key[s] = slot_passed[s] && slot_second_errors[s] <= SECOND_LIMIT ? slot_key[s] : 9'h1ff;
+    end
+    second_winner = 3'd0;
+    second_winner_key = second_key[0];
+    for (int s = 1; s < SLOTS; s++) begin
+      if (second_key[s] < second_winner_key) begin
+        second_winner = s[2:0];
+        second_winner_key = second_key[s];
+      end
+    end
+  end
+
+  // fewest second-word bits over the passers
+  always_comb begin
+    second_fewest = 6'h3f;
+    for (int s = 0; s < SLOTS; s++) begin
+      if (slot_passed[s] && slot_second_errors[s] < second_fewest) begin
+        second_fewest = slot_second_errors[s];
+      end
+    end
+  end
+
   function automatic logic [2:0] recency(input logic [2:0] next_slot, input logic [2:0] slot);
     logic [3:0] distance;
     distance = {1'b0, next_slot} + 4'd9 - {1'b0, slot};
@@ -392,24 +593,29 @@
     return distance[2:0];
   endfunction
 
-  // Lateness of the first word against each candidate. A candidate that
-  // completes while the word is held gives a negative lateness, which wraps
-  // to 704..1023.
+  // Lateness of the two lock words against each candidate, the first word
+  // against the buffer word holding bit P+31 and the second against the one
+  // holding P+63. A candidate that completes while a word is held gives a
+  // negative lateness, which wraps to 704..1023.
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
-      slot_late[s] = slot_stale[s] || in_range(accept_word - slot_word[s] - {8'd0, slot_needed[s]} + 10'd1, 10'd513, 10'd703);
+      slot_late[s] = slot_stale[s] || in_range(accept_word - slot_word[s] - {7'd0, slot_needed[s]} + 10'd3, 10'd513, 10'd703) || in_range(second_accept_word - slot_word[s] - {7'd0, slot_needed[s]} + 10'd1, 10'd513, 10'd703);
     end
   end
 
-  // The choice is registered, and lost if a new sync takes its slot.
+  // The choice is registered. No sync enters the store meanwhile.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       selected_slot <= 3'd0;
       selected_found <= 1'b0;
       selected_late <= 1'b0;
+    end else if (second_taken) begin
+      selected_slot <= second_winner;
+      selected_found <= second_winner_key != 9'h1ff;
+      selected_late <= slot_late[second_winner];
     end else begin
       selected_slot <= winner;
-      selected_found <= winner_valid && winner_key[8:3] <= LOCK_LIMIT && !slot_replaced[winner];
+      selected_found <= winner_valid && winner_key[8:3] <= LOCK_LIMIT;
       selected_late <= slot_late[winner];
     end
   end
@@ -425,8 +631,20 @@
     end
   end
 
+  // fewest second-word bits over every passer compared
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_second_best <= 6'h3f;
+    end else if (lock_cancel) begin
+      lock_second_best <= 6'h3f;
+    end else if (lock_counted && second_taken && second_fewest < lock_second_best) begin
+      lock_second_best <= second_fewest;
+    end
+  end
+
   assign lock_found = selected_found;
   assign lock_errors = slot_errors[selected_slot];
+  assign lock_second_errors = slot_second_errors[selected_slot];
   assign lock_word_index = slot_word[selected_slot];
   assign lock_offset = slot_offset[selected_slot];
   assign lock_late = selected_late;
