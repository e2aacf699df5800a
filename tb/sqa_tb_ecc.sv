`timescale 1ns/1ps

module sqa_tb_ecc
  import sqa_tb_pkg::*;
(
  input  logic        clk,
  input  int          steps,
  input  logic        fe_valid,
  output logic [31:0] ecc_data,
  output logic        ecc_valid,
  input  logic        ecc_ready
);

  // a record holds the offer step in [47:32] and the word in [31:0]; the list
  // ends with FFFFFFFF in [63:32]. Bits [63:48] give how many steps after its
  // offer the model takes the word, which is more than 0 when the word waits
  // for its detected bits or for a lock.
  logic [63:0] records[0:4095];
  int words = 0;
  int next_word = 0;
  int taken = 0;
  bit running = 0;
  longint step_now;

  initial begin
    ecc_data = 0;
    ecc_valid = 0;
  end

  task automatic load(string folder);
    $readmemh({folder, "/ecc.hex"}, records);
    words = 0;
    while (words < 4096 && records[words][63:32] != 32'hFFFFFFFF)
      words++;
    check(words < 4096, {folder, "/ecc.hex has no terminator"});
  endtask

  task automatic restart();
    next_word = 0;
    taken = 0;
    running = 1;
  endtask

  // the sender is reset with the block, so a held word is withdrawn
  task automatic halt();
    running = 0;
    ecc_valid <= 0;
  endtask

  function automatic longint offer_step(int i);
    return longint'(records[i][47:32]);
  endfunction

  function automatic longint due_step(int i);
    return longint'(records[i][47:32]) + longint'(records[i][63:48]);
  endfunction

  // word i is offered from the cycle after the edge that sampled pair o_i
  // and held until it is taken
  always @(posedge clk) begin
    step_now = longint'(steps) + longint'(fe_valid) - 1;
    if (ecc_valid && ecc_ready) begin
      taken++;
      next_word++;
    end
    if (running && !(ecc_valid && !ecc_ready)) begin
      if (next_word < words && step_now >= offer_step(next_word)) begin
        ecc_valid <= 1;
        ecc_data <= records[next_word][31:0];
      end else begin
        ecc_valid <= 0;
        ecc_data <= $urandom;
      end
    end
  end

  // every word that the model takes before step n has been taken
  function automatic bit caught_up(int n);
    return next_word >= words || due_step(next_word) >= longint'(n);
  endfunction

endmodule
