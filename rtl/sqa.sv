module sqa #(
  parameter int EQ_TAPS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [15:0]  fe_sample,
  input  logic         fe_valid,
  input  logic [135:0] cap_in,
  output logic [135:0] cap_out,
  output logic [31:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,
  input  logic [31:0]  ecc_data,
  input  logic         ecc_valid,
  output logic         ecc_ready,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic core_reset_n_pclk;
  logic apb_reset_n_clk;

  // detector
  logic                  step;
  logic [15:0]           sample_pair;
  logic [15:0]           y_pair;
  logic [3:0]            error_sign;
  logic [16*23-1:0]      x_history;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16*15-1:0]      y_history;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]            tentative_bits;
  logic [12*EQ_TAPS-1:0] tap_values;
  logic [9*26-1:0]       branch_metrics;
  logic [15:0]           decisions;
  logic [3:0]            best_state;
  logic [12*16-1:0]      levels;
  logic [8*16-1:0]       levels_int;

  // decode output
  logic       decode_valid_out;
  logic [1:0] decode_bits;
  logic [7:0] decode_y0;
  logic [7:0] decode_y1;
  logic [3:0] decode_level0;
  logic [3:0] decode_level1;
  logic [7:0] decode_address;
  logic       decoding;

  // statistics
  logic [32*14-1:0] edge_count;
  logic [32*14-1:0] edge_sum;
  logic [31:0]      mark8_sum;
  logic [31:0]      mark8_count;
  logic [31:0]      space8_sum;
  logic [31:0]      space8_count;
  logic [31:0]      edge_missed;
  logic [31:0]      edge_long;
  logic             edge_event_valid;
  logic [8:0]       edge_event_address;
  logic [32*8-1:0]  error_class;
  logic [31:0]      error_bits;
  logic [31:0]      error_total;
  logic [31:0]      error_lock;
  logic             err_armed;
  logic             err_locked;
  logic             err_overflow;
  logic             err_lock_failure;

  // histograms and results
  logic        edge_hist_valid;
  logic        amp_hist_valid;
  logic [8:0]  amp_hist_address;
  logic        edge_dump_valid;
  logic [31:0] edge_dump_data;
  logic        edge_dump_ready;
  logic        amp_dump_valid;
  logic [31:0] amp_dump_data;
  logic        amp_dump_ready;
  logic        edge_clearing;
  logic        amp_clearing;
  logic        edge_dumping;
  logic        amp_dumping;
  logic [31:0] edge_dropped;
  logic [31:0] amp_dropped;

  // registers
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;
  logic        core_ready;
  logic        eq_adapt;
  logic [1:0]  eq_mu;
  logic        level_adapt;
  logic [1:0]  level_mu;
  logic        edge_enable;
  logic        edge_hist_enable;
  logic        amp_hist_enable;
  logic        tap_write;
  logic [3:0]  tap_write_index;
  logic [11:0] tap_write_value;
  logic        level_write;
  logic [3:0]  level_write_index;
  logic [11:0] level_write_value;
  logic        stats_clear;
  logic        edge_hist_clear;
  logic        amp_hist_clear;
  logic        edge_hist_dump;
  logic        amp_hist_dump;
  logic        err_start;
  logic        err_stop;

  // the scan stitch drives these after placement
  assign scan_out = '0;

  // reset synchronizers
  sqa_reset_sync u_reset_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  sqa_reset_sync u_reset_apb (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  sqa_reset_sync u_reset_core_pclk (
    .clk         (pclk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n_pclk)
  );

  sqa_reset_sync u_reset_apb_clk (
    .clk         (clk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n_clk)
  );

  // capture pass-through
  sqa_capture u_capture (
    .clk     (clk),
    .cap_in  (cap_in),
    .cap_out (cap_out)
  );

  // equalizer and detector
  sqa_equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .fe_sample       (fe_sample),
    .fe_valid        (fe_valid),
    .step            (step),
    .sample_pair     (sample_pair),
    .y_pair          (y_pair),
    .eq_adapt        (eq_adapt),
    .eq_mu           (eq_mu),
    .error_sign      (error_sign),
    .x_history       (x_history),
    .tap_write       (tap_write),
    .tap_write_index (tap_write_index),
    .tap_write_value (tap_write_value),
    .tap_values      (tap_values)
  );

  sqa_tentative u_tentative (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .step           (step),
    .test_mode      (test_mode),
    .sample_pair    (sample_pair),
    .y_pair         (y_pair),
    .decisions      (decisions),
    .best_state     (best_state),
    .x_history      (x_history),
    .y_history      (y_history),
    .tentative_bits (tentative_bits),
    .error_sign     (error_sign)
  );

  sqa_bmu u_bmu (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .step           (step),
    .test_mode      (test_mode),
    .y_pair         (y_pair),
    .levels_int     (levels_int),
    .branch_metrics (branch_metrics)
  );

  sqa_acs u_acs (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .step           (step),
    .test_mode      (test_mode),
    .branch_metrics (branch_metrics),
    .decisions      (decisions),
    .best_state     (best_state)
  );

  sqa_levels u_levels (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .step              (step),
    .test_mode         (test_mode),
    .decode_valid_out  (decode_valid_out),
    .decode_level0     (decode_level0),
    .decode_level1     (decode_level1),
    .decode_y0         (decode_y0),
    .decode_y1         (decode_y1),
    .level_adapt       (level_adapt),
    .level_mu          (level_mu),
    .level_write       (level_write),
    .level_write_index (level_write_index),
    .level_write_value (level_write_value),
    .levels            (levels),
    .levels_int        (levels_int)
  );

  sqa_traceback u_traceback (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .step             (step),
    .test_mode        (test_mode),
    .decisions        (decisions),
    .y_delayed        (y_history[16 +: 16]),
    .best_state       (best_state),
    .decode_valid_out (decode_valid_out),
    .decode_bits      (decode_bits),
    .decode_y0        (decode_y0),
    .decode_y1        (decode_y1),
    .decode_level0    (decode_level0),
    .decode_level1    (decode_level1),
    .decode_address   (decode_address),
    .decoding         (decoding)
  );

  // statistics
  sqa_edge #(
    .EQ_TAPS (EQ_TAPS)
  ) u_edge (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .step           (step),
    .test_mode      (test_mode),
    .tentative_bits (tentative_bits),
    .x_history      (x_history),
    .edge_enable    (edge_enable),
    .stats_clear    (stats_clear),
    .edge_count     (edge_count),
    .edge_sum       (edge_sum),
    .mark8_sum      (mark8_sum),
    .mark8_count    (mark8_count),
    .space8_sum     (space8_sum),
    .space8_count   (space8_count),
    .edge_missed    (edge_missed),
    .edge_long      (edge_long),
    .event_valid    (edge_event_valid),
    .event_address  (edge_event_address)
  );

  sqa_errors u_errors (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .step             (step),
    .test_mode        (test_mode),
    .decode_valid_out (decode_valid_out),
    .decode_bits      (decode_bits),
    .decode_address   (decode_address),
    .ecc_data         (ecc_data),
    .ecc_valid        (ecc_valid),
    .ecc_ready        (ecc_ready),
    .err_start        (err_start),
    .err_stop         (err_stop),
    .error_class      (error_class),
    .error_bits       (error_bits),
    .error_total      (error_total),
    .error_lock       (error_lock),
    .armed            (err_armed),
    .locked           (err_locked),
    .overflow         (err_overflow),
    .lock_failure     (err_lock_failure)
  );

  // histogram events
  // The amplitude bin of y is (y + 128) >> 3, which is y with its sign bit
  // inverted, shifted right by 3.
  assign edge_hist_valid = edge_event_valid && edge_hist_enable;
  assign amp_hist_valid = step && decode_valid_out && amp_hist_enable;
  assign amp_hist_address = {decode_level0, !decode_y0[7], decode_y0[6:3]};

  sqa_histogram u_hist_edge (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .event_valid   (edge_hist_valid),
    .event_address (edge_event_address),
    .clear_request (edge_hist_clear),
    .dump_request  (edge_hist_dump),
    .dump_valid    (edge_dump_valid),
    .dump_data     (edge_dump_data),
    .dump_ready    (edge_dump_ready),
    .clearing      (edge_clearing),
    .dumping       (edge_dumping),
    .dropped       (edge_dropped)
  );

  sqa_histogram u_hist_amp (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .event_valid   (amp_hist_valid),
    .event_address (amp_hist_address),
    .clear_request (amp_hist_clear),
    .dump_request  (amp_hist_dump),
    .dump_valid    (amp_dump_valid),
    .dump_data     (amp_dump_data),
    .dump_ready    (amp_dump_ready),
    .clearing      (amp_clearing),
    .dumping       (amp_dumping),
    .dropped       (amp_dropped)
  );

  sqa_results u_results (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .edge_valid   (edge_dump_valid),
    .edge_data    (edge_dump_data),
    .edge_ready   (edge_dump_ready),
    .amp_valid    (amp_dump_valid),
    .amp_data     (amp_dump_data),
    .amp_ready    (amp_dump_ready),
    .edge_dumping (edge_dumping),
    .amp_dumping  (amp_dumping),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready)
  );

  // registers
  sqa_apb u_apb (
    .pclk               (pclk),
    .presetn_sync       (apb_reset_n),
    .core_reset_n_pclk  (core_reset_n_pclk),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .core_ready         (core_ready)
  );

  sqa_regs #(
    .EQ_TAPS (EQ_TAPS)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .apb_reset_n_clk    (apb_reset_n_clk),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .core_ready         (core_ready),
    .step               (step),
    .decode_valid_out   (decode_valid_out),
    .decoding           (decoding),
    .eq_adapt           (eq_adapt),
    .eq_mu              (eq_mu),
    .level_adapt        (level_adapt),
    .level_mu           (level_mu),
    .edge_enable        (edge_enable),
    .edge_hist_enable   (edge_hist_enable),
    .amp_hist_enable    (amp_hist_enable),
    .tap_write          (tap_write),
    .tap_write_index    (tap_write_index),
    .tap_write_value    (tap_write_value),
    .tap_values         (tap_values),
    .level_write        (level_write),
    .level_write_index  (level_write_index),
    .level_write_value  (level_write_value),
    .levels             (levels),
    .stats_clear        (stats_clear),
    .edge_hist_clear    (edge_hist_clear),
    .amp_hist_clear     (amp_hist_clear),
    .edge_hist_dump     (edge_hist_dump),
    .amp_hist_dump      (amp_hist_dump),
    .err_start          (err_start),
    .err_stop           (err_stop),
    .edge_clearing      (edge_clearing),
    .amp_clearing       (amp_clearing),
    .edge_dumping       (edge_dumping),
    .amp_dumping        (amp_dumping),
    .edge_dropped       (edge_dropped),
    .amp_dropped        (amp_dropped),
    .edge_count         (edge_count),
    .edge_sum           (edge_sum),
    .mark8_sum          (mark8_sum),
    .mark8_count        (mark8_count),
    .space8_sum         (space8_sum),
    .space8_count       (space8_count),
    .edge_missed        (edge_missed),
    .edge_long          (edge_long),
    .error_class        (error_class),
    .error_bits         (error_bits),
    .error_total        (error_total),
    .error_lock         (error_lock),
    .err_armed          (err_armed),
    .err_locked         (err_locked),
    .err_overflow       (err_overflow),
    .err_lock_failure   (err_lock_failure)
  );

endmodule
