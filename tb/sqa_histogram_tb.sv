`timescale 1ns/1ps

module sqa_histogram_tb;

  localparam real CLK_PERIOD_NS = 8.695;

  logic        clk;
  logic        rst_n;
  logic        event_valid;
  logic [8:0]  event_address;
  logic        clear_request;
  logic        dump_request;
  logic        dump_valid;
  logic [31:0] dump_data;
  logic        dump_ready;
  logic        clearing;
  logic        dumping;
  logic [31:0] dropped;

  sqa_histogram dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .event_valid   (event_valid),
    .event_address (event_address),
    .clear_request (clear_request),
    .dump_request  (dump_request),
    .dump_valid    (dump_valid),
    .dump_data     (dump_data),
    .dump_ready    (dump_ready),
    .clearing      (clearing),
    .dumping       (dumping),
    .dropped       (dropped)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0.3f ns %s", $realtime, message);
    end
  endtask

  initial begin
    clk = 0;
    forever begin
      #(CLK_PERIOD_NS / 2);
      clk = ~clk;
    end
  end

  initial begin
    #(200000.0);
    check(0, "watchdog");
    $finish;
  end

  // expected bins, kept as the bench offers updates
  longint expected [512];

  // A bin reaches the top of its range only after 2^32 updates, so the
  // bench writes it into the kit's SRAM model instead.
  task automatic load(int address, logic [31:0] value);
    dut.u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = value;
    expected[address] = value;
  endtask

  // one update in each listed cycle, none in a cycle given as -1
  task automatic offer(int addresses[]);
    foreach (addresses[i]) begin
      event_valid <= addresses[i] >= 0;
      event_address <= addresses[i] >= 0 ? 9'(addresses[i]) : 9'd0;
      if (addresses[i] >= 0 && expected[addresses[i]] < 64'hFFFFFFFF)
        expected[addresses[i]]++;
      @(posedge clk);
    end
    event_valid <= 0;
  endtask

  task automatic dump_and_compare(string when);
    logic [31:0] words[$];
    int waited;
    int wrong;
    dump_request <= 1;
    @(posedge clk);
    dump_request <= 0;
    waited = 0;
    while (words.size() < 512 && waited < 5000) begin
      dump_ready <= 1'($urandom_range(1));
      @(posedge clk);
      if (dump_valid && dump_ready)
        words.push_back(dump_data);
      waited++;
    end
    dump_ready <= 1;
    while (dumping && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(words.size() == 512, $sformatf("%s: %0d bins dumped", when, words.size()));
    wrong = 0;
    foreach (words[i])
      if (longint'(words[i]) != expected[i]) begin
        wrong++;
        if (wrong <= 8)
          $display("%s: bin %0d reads 0x%08h, expected 0x%08h", when, i, words[i], expected[i]);
      end
    check(wrong == 0, $sformatf("%s: %0d bins differ", when, wrong));
    check(dropped == 0, $sformatf("%s: %0d updates dropped", when, dropped));
  endtask

  initial begin
    rst_n = 1;
    event_valid = 0;
    event_address = 0;
    clear_request = 0;
    dump_request = 0;
    dump_ready = 1;
    foreach (expected[i])
      expected[i] = 0;
    repeat (2)
      @(posedge clk);
    #(1.0);
    rst_n = 0;
    repeat (3)
      @(posedge clk);
    #(1.0);
    rst_n = 1;
    while (clearing)
      @(posedge clk);
    repeat (4)
      @(posedge clk);

    // bins three, two and one short of the top, and one at the top
    load(37, 32'hFFFFFFFD);
    load(38, 32'hFFFFFFFE);
    load(39, 32'hFFFFFFFF);
    load(300, 32'hFFFFFFFC);

    // consecutive updates of one bin run through the in-flight values
    offer('{37, 37, 37, 37, 37});
    // alternating bins, and a bin that saturates in flight while others pass
    offer('{38, 39, 38, 39, 38, 39, 40, 40, 40});
    offer('{300, -1, 300, -1, -1, 300, 300, 300, 300, 37});
    repeat (8)
      @(posedge clk);
    dump_and_compare("after saturating updates");
    check(expected[37] == 64'hFFFFFFFF && expected[300] == 64'hFFFFFFFF && expected[40] == 3,
          "the bench's own expectation is not at the top");

    // the next updates of saturated bins leave them there, and a clear
    // brings them back to 0
    offer('{37, 38, 39, 300});
    repeat (8)
      @(posedge clk);
    dump_and_compare("after updates of saturated bins");
    clear_request <= 1;
    @(posedge clk);
    clear_request <= 0;
    foreach (expected[i])
      expected[i] = 0;
    @(posedge clk);
    while (clearing)
      @(posedge clk);
    offer('{37, 37});
    repeat (8)
      @(posedge clk);
    dump_and_compare("after a clear");

    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
