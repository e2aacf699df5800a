module sqa_regs #(
  parameter int EQ_TAPS = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_reset_n_clk,
  input  logic                   request_toggle,
  input  logic                   request_write,
  input  logic [9:0]             request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   acknowledge_toggle,
  output logic [31:0]            response_data,
  output logic                   response_error,
  output logic                   core_ready,
  input  logic                   step,
  input  logic                   decode_valid_out,
  input  logic                   decoding,
  output logic                   eq_adapt,
  output logic [1:0]             eq_mu,
  output logic                   level_adapt,
  output logic [1:0]             level_mu,
  output logic                   edge_enable,
  output logic                   edge_hist_enable,
  output logic                   amp_hist_enable,
  output logic                   tap_write,
  output logic [3:0]             tap_write_index,
  output logic [11:0]            tap_write_value,
  input  logic [12*EQ_TAPS-1:0]  tap_values,
  output logic                   level_write,
  output logic [3:0]             level_write_index,
  output logic [11:0]            level_write_value,
  input  logic [12*16-1:0]       levels,
  output logic                   stats_clear,
  output logic                   edge_hist_clear,
  output logic                   amp_hist_clear,
  output logic                   edge_hist_dump,
  output logic                   amp_hist_dump,
  output logic                   err_start,
  output logic                   err_stop,
  input  logic                   edge_clearing,
  input  logic                   amp_clearing,
  input  logic                   edge_dumping,
  input  logic                   amp_dumping,
  input  logic [31:0]            edge_dropped,
  input  logic [31:0]            amp_dropped,
  input  logic [32*14-1:0]       edge_count,
  input  logic [32*14-1:0]       edge_sum,
  input  logic [31:0]            mark8_sum,
  input  logic [31:0]            mark8_count,
  input  logic [31:0]            space8_sum,
  input  logic [31:0]            space8_count,
  input  logic [31:0]            edge_missed,
  input  logic [31:0]            edge_long,
  input  logic [32*8-1:0]        error_class,
  input  logic [31:0]            error_bits,
  input  logic [31:0]            error_total,
  input  logic [31:0]            error_lock,
  input  logic                   err_armed,
  input  logic                   err_locked,
  input  logic                   err_overflow,
  input  logic                   err_lock_failure
);

  logic        handshake_reset_n;
  logic        request_sync;
  logic        new_request;
  logic        executing;
  logic        access_write;
  logic [9:0]  access_address;
  logic [11:0] access_data;

  logic [5:0]  group;
  logic [3:0]  offset;
  logic        mapped;
  logic        responding;
  logic        answering;
  logic        read_error;
  logic [31:0] local_value;
  logic [31:0] tuning_value;
  logic [31:0] edge_value;
  logic [31:0] error_value;
  logic [31:0] local_part;
  logic [31:0] tuning_part;
  logic [31:0] edge_part;
  logic [31:0] error_part;

  localparam int TAP_BASE = 10;
  localparam int LEVEL_BASE = TAP_BASE + EQ_TAPS;
  localparam int EDGE_COUNT_BASE = LEVEL_BASE + 16;
  localparam int EDGE_SUM_BASE = EDGE_COUNT_BASE + 14;
  localparam int EDGE_MISC_BASE = EDGE_SUM_BASE + 14;
  localparam int ERROR_CLASS_BASE = EDGE_MISC_BASE + 6;
  localparam int ERROR_MISC_BASE = ERROR_CLASS_BASE + 8;
  localparam int READ_SOURCES = ERROR_MISC_BASE + 3;

  logic [31:0]             read_source [READ_SOURCES];
  logic [READ_SOURCES-1:0] source_select;
  logic [READ_SOURCES-1:0] read_select;
  logic        write_enable;
  logic        command_write;

  logic [8:0]  control;
  logic        snapshot;
  logic [31:0] cycle_count;
  logic [31:0] step_count;
  logic [30:0] detected_pairs;
  logic [31:0] snap_bits;
  logic [31:0] snap_cycles;
  logic [31:0] snap_steps;

  // request from the bridge
  // Either reset returns the toggles to 0, so a reset of one domain alone
  // leaves no half transfer behind.
  assign handshake_reset_n = rst_n && apb_reset_n_clk;

  sqa_sync u_request_sync (
    .clk      (clk),
    .reset_n  (handshake_reset_n),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  assign new_request = request_sync != acknowledge_toggle && !executing && !responding && !answering;

  // A request executes in the cycle after its capture and is answered two
  // cycles later, so that the read mux has a registered one-hot select and a
  // register stage for each unit's part.
  always_ff @(posedge clk or negedge handshake_reset_n) begin
    if (!handshake_reset_n) begin
      executing <= 1'b0;
      responding <= 1'b0;
      answering <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      executing <= new_request;
      responding <= executing;
      answering <= responding;
      if (answering) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else if (new_request) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data[11:0];
    end
  end

  // read sources
  assign group = access_address[9:4];
  assign offset = access_address[3:0];

  assign read_source[0] = 32'h53510100;
  assign read_source[1] = 32'(EQ_TAPS);
  assign read_source[2] = {23'd0, err_lock_failure, err_overflow, err_locked, err_armed, amp_dumping, edge_dumping, amp_clearing, edge_clearing, decoding};
  assign read_source[3] = {23'd0, control};
  assign read_source[4] = '0;
  assign read_source[5] = snap_bits;
  assign read_source[6] = snap_cycles;
  assign read_source[7] = snap_steps;
  assign read_source[8] = edge_dropped;
  assign read_source[9] = amp_dropped;

  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_tap_source
    assign read_source[TAP_BASE + i] = {{20{tap_values[12*i + 11]}}, tap_values[12*i +: 12]};
  end

  for (genvar i = 0; i < 16; i++) begin : g_level_source
    assign read_source[LEVEL_BASE + i] = {{20{levels[12*i + 11]}}, levels[12*i +: 12]};
  end

  for (genvar i = 0; i < 14; i++) begin : g_edge_source
    assign read_source[EDGE_COUNT_BASE + i] = edge_count[32*i +: 32];
    assign read_source[EDGE_SUM_BASE + i] = edge_sum[32*i +: 32];
  end

  assign read_source[EDGE_MISC_BASE + 0] = mark8_sum;
  assign read_source[EDGE_MISC_BASE + 1] = mark8_count;
  assign read_source[EDGE_MISC_BASE + 2] = space8_sum;
  assign read_source[EDGE_MISC_BASE + 3] = space8_count;
  assign read_source[EDGE_MISC_BASE + 4] = edge_missed;
  assign read_source[EDGE_MISC_BASE + 5] = edge_long;

  for (genvar i = 0; i < 8; i++) begin : g_error_source
    assign read_source[ERROR_CLASS_BASE + i] = error_class[32*i +: 32];
  end

  assign read_source[ERROR_MISC_BASE + 0] = error_bits;
  assign read_source[ERROR_MISC_BASE + 1] = error_total;
  assign read_source[ERROR_MISC_BASE + 2] = error_lock;

  // address decode
  always_comb begin
    source_select = '0;
    mapped = 1'b0;
    case (group)
      6'h00: begin
        mapped = offset < 4'd10;
        if (mapped) begin
          source_select[offset] = 1'b1;
        end
      end
      6'h04: begin
        mapped = offset < 4'(EQ_TAPS);
        if (mapped) begin
          source_select[TAP_BASE + int'(offset)] = 1'b1;
        end
      end
      6'h05: begin
        mapped = 1'b1;
        source_select[LEVEL_BASE + int'(offset)] = 1'b1;
      end
      6'h08: begin
        mapped = offset < 4'd14;
        if (mapped) begin
          source_select[EDGE_COUNT_BASE + int'(offset)] = 1'b1;
        end
      end
      6'h09: begin
        mapped = offset < 4'd14;
        if (mapped) begin
          source_select[EDGE_SUM_BASE + int'(offset)] = 1'b1;
        end
      end
      6'h0A: begin
        mapped = offset < 4'd6;
        if (mapped) begin
          source_select[EDGE_MISC_BASE + int'(offset)] = 1'b1;
        end
      end
      6'h0C: begin
        mapped = offset < 4'd11;
        if (mapped) begin
          source_select[ERROR_CLASS_BASE + int'(offset)] = 1'b1;
        end
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // read select
  // Until the core is ready every access is answered with an error and has
  // no effect, which also covers a request left over from a short reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
      read_error <= 1'b0;
    end else if (executing) begin
      read_select <= (core_ready && mapped) ? source_select : '0;
      read_error <= !core_ready || !mapped;
    end
  end

  // read mux
  // Each bit is the reduction OR of its selected sources, which synthesis
  // maps as a balanced tree. The sources of each unit are gathered into a
  // register of their own first, so that no path crosses the die twice.
  for (genvar b = 0; b < 32; b++) begin : g_read_bit
    logic [READ_SOURCES-1:0] column;

    for (genvar i = 0; i < READ_SOURCES; i++) begin : g_source
      assign column[i] = read_source[i][b] && read_select[i];
    end

    assign local_value[b] = |column[TAP_BASE-1:0];
    assign tuning_value[b] = |column[EDGE_COUNT_BASE-1:TAP_BASE];
    assign edge_value[b] = |column[ERROR_CLASS_BASE-1:EDGE_COUNT_BASE];
    assign error_value[b] = |column[READ_SOURCES-1:ERROR_CLASS_BASE];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_part <= '0;
      tuning_part <= '0;
      edge_part <= '0;
      error_part <= '0;
    end else if (responding) begin
      local_part <= local_value;
      tuning_part <= tuning_value;
      edge_part <= edge_value;
      error_part <= error_value;
    end
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
      response_error <= 1'b0;
    end else if (answering) begin
      response_error <= read_error;
      response_data <= local_part | tuning_part | edge_part | error_part;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (!edge_clearing && !amp_clearing) begin
      core_ready <= 1'b1;
    end
  end

  // writes
  assign write_enable = executing && access_write && core_ready;
  assign command_write = write_enable && group == 6'h00 && offset == 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 9'h1C9;
    end else if (write_enable && group == 6'h00 && offset == 4'd3) begin
      control <= access_data[8:0];
    end
  end

  assign eq_adapt = control[0];
  assign eq_mu = control[2:1];
  assign level_adapt = control[3];
  assign level_mu = control[5:4];
  assign edge_enable = control[6];
  assign edge_hist_enable = control[7];
  assign amp_hist_enable = control[8];

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_clear <= 1'b0;
      edge_hist_clear <= 1'b0;
      amp_hist_clear <= 1'b0;
      edge_hist_dump <= 1'b0;
      amp_hist_dump <= 1'b0;
      err_start <= 1'b0;
      err_stop <= 1'b0;
      snapshot <= 1'b0;
    end else begin
      stats_clear <= command_write && access_data[0];
      edge_hist_clear <= command_write && access_data[1];
      amp_hist_clear <= command_write && access_data[2];
      edge_hist_dump <= command_write && access_data[3];
      amp_hist_dump <= command_write && access_data[4];
      err_start <= command_write && access_data[5];
      err_stop <= command_write && access_data[6];
      snapshot <= command_write && access_data[7];
    end
  end

  // tap and level writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
      tap_write_index <= '0;
      tap_write_value <= '0;
      level_write <= 1'b0;
      level_write_index <= '0;
      level_write_value <= '0;
    end else begin
      tap_write <= write_enable && group == 6'h04 && offset < 4'(EQ_TAPS);
      level_write <= write_enable && group == 6'h05;
      if (write_enable) begin
        tap_write_index <= offset;
        tap_write_value <= access_data;
        level_write_index <= offset;
        level_write_value <= access_data;
      end
    end
  end

  // cycle, step and bit counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      step_count <= '0;
      detected_pairs <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (step) begin
        step_count <= step_count + 32'd1;
      end
      if (step && decode_valid_out) begin
        detected_pairs <= detected_pairs + 31'd1;
      end
    end
  end

  // snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_bits <= '0;
      snap_cycles <= '0;
      snap_steps <= '0;
    end else if (snapshot) begin
      snap_bits <= {detected_pairs, 1'b0};
      snap_cycles <= cycle_count;
      snap_steps <= step_count;
    end
  end

endmodule
