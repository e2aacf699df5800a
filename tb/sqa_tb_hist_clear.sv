`timescale 1ns/1ps

module sqa_tb_hist_clear
  import sqa_tb_pkg::*;
();

  localparam logic [11:0] HIST_DROPPED_EDGE = 12'h020;
  localparam logic [11:0] HIST_DROPPED_AMP = 12'h024;

  // a clear pass is 512 cycles, all of them steps while fe_valid is held high
  localparam int CLEAR_CYCLES = 512;

  // updates offered to each unit before every step of the case
  logic [63:0] offers[0:65535];

  function automatic longint offered(int unit, int first, int last);
    logic [63:0] from;
    logic [63:0] to;
    from = offers[first];
    to = offers[last];
    return unit ? longint'(to[31:0]) - longint'(from[31:0]) : longint'(to[63:32]) - longint'(from[63:32]);
  endfunction

  // The clear was written in traffic together with a snapshot, so it took
  // effect in step S = SNAP_STEPS. The update of step S counts nowhere, those
  // of the next 512 steps are dropped and the later ones are in the bins.
  task automatic clear_total(int unit, int step, string where);
    logic [31:0] bin_values[512];
    logic [31:0] dropped;
    longint total;
    longint dropped_expected;
    longint bins_expected;
    bit ok;
    int clear_step;
    $readmemh({sqa_tb.folder, "/offers.hex"}, offers);
    clear_step = int'(sqa_tb.snapshots[$][2]);
    sqa_tb.u_results.next_dump(unit, 20000, bin_values, ok);
    sqa_tb.u_apb.read(unit ? HIST_DROPPED_AMP : HIST_DROPPED_EDGE, dropped);
    total = 0;
    foreach (bin_values[i])
      total += longint'(bin_values[i]);
    dropped_expected = offered(unit, clear_step + 1, clear_step + 1 + CLEAR_CYCLES);
    bins_expected = offered(unit, clear_step + 1 + CLEAR_CYCLES, step);
    $display("%s: %s histogram cleared in step %0d, %0d updates dropped and %0d in the bins, expected %0d and %0d",
             where, choose(unit, "amplitude", "edge"), clear_step, dropped, total, dropped_expected, bins_expected);
    check(ok && longint'(dropped) == dropped_expected && total == bins_expected,
          $sformatf("%s: %s histogram after a clear in step %0d: %0d dropped and %0d in the bins, expected %0d and %0d",
                    where, choose(unit, "amplitude", "edge"), clear_step, dropped, total, dropped_expected,
                    bins_expected));
  endtask

  // Traffic runs into rst_n and on through it. The pair driven at the edge
  // that ends the reset is pair 0 of the case, so the model's step 0 is the
  // first cycle out of reset, and the case runs to its end without a gap.
  task automatic reset_in_traffic(int phase_ps, int release_ps);
    bit restarted;
    sqa_tb.load_case("reset_traffic");
    sqa_tb.u_results.clear();
    sqa_tb.u_results.set_ready(1, 0);
    sqa_tb.u_ecc.restart();
    sqa_tb.u_samples.restart();
    sqa_tb.u_samples.limit = sqa_tb.step_count;
    while (sqa_tb.u_samples.steps < 2400)
      @(posedge sqa_tb.clk);
    sqa_tb.u_apb.write(12'h010, 32'h18);
    while (sqa_tb.u_samples.steps < 2500)
      @(posedge sqa_tb.clk);
    $display("rst_n in traffic at step %0d, %0d ps after a clk edge, fe_valid held high", sqa_tb.u_samples.steps,
             phase_ps);
    // the reset withdraws the dump in progress two edges later, whatever res_ready is then
    sqa_tb.u_results.active = 0;
    sqa_tb.core_reset_assert(phase_ps);
    repeat (6)
      @(posedge sqa_tb.clk);
    sqa_tb.u_results.abort();
    sqa_tb.core_reset_release(release_ps);
    sqa_tb.u_results.active = 1;

    // the domain leaves reset at the second edge after the release, and the
    // pair driven at that edge is sampled at the third
    @(posedge sqa_tb.clk);
    #(1.0);
    sqa_tb.u_samples.restart();
    sqa_tb.u_samples.steps = -1;
    sqa_tb.u_samples.limit = sqa_tb.step_count;
    sqa_tb.samples_continue = 1;
    sqa_tb.run_pass(restarted);
    sqa_tb.samples_continue = 0;
  endtask

endmodule
