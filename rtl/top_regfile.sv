// Register file in the core clock domain, with the core half of the register handshake.
module top_regfile (
  input  logic        clk,
  input  logic        rst_n,              // core reset port, asynchronous, used as data
  input  logic        reg_rst_n,          // register port reset, asynchronous, used as data

  input  logic        request,            // level from the front end
  input  logic        hold_wr,
  input  logic [11:0] hold_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hold_wdata,         // no register is wider than ten bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done,
  output logic [31:0] rdata,

  output logic        cfg_shape,
  output logic [9:0]  cfg_frame_bins,
  output logic        cfg_restart,
  output logic [3:0]  cfg_order,
  output logic        bist_request,

  input  logic        ingress_busy,
  input  logic [3:0]  lane_busy,
  input  logic        bist_running,
  input  logic        egress_busy,
  input  logic [12:0] bist_fail,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic        bist_refused_event,

  input  logic        tile_accepted,
  input  logic        error_early,
  input  logic        error_missing,
  input  logic        bin_repaired,
  input  logic        bin_flagged,
  input  logic [3:0]  lane_clamped
);

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_SHAPE         = 12'h004;
  localparam logic [11:0] ADDR_FRAME_BINS    = 12'h008;
  localparam logic [11:0] ADDR_ORDER         = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_BIST_CTRL     = 12'h014;
  localparam logic [11:0] ADDR_BIST_RESULT   = 12'h018;
  localparam logic [11:0] ADDR_ERRORS        = 12'h01C;
  localparam logic [11:0] ADDR_BINS_REPAIRED = 12'h020;
  localparam logic [11:0] ADDR_BINS_FLAGGED  = 12'h024;
  localparam logic [11:0] ADDR_TILES_IN      = 12'h028;
  localparam logic [11:0] ADDR_CLAMPS        = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4752_4501;

  // RESETS
  // Both resets enter the register file as data, each through two flops
  // that no reset clears. The core reset clears every register here
  // synchronously, in the same cycles in which it holds off accesses, so
  // the read data register, which no reset clears, never samples a register
  // while an asynchronous clear changes it. The register port reset clears
  // the core half of the handshake alone.
  logic port_running;
  logic core_running;

  gre_sync2 u_port_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (port_running)
  );

  gre_sync2 u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  // CORE HALF OF THE HANDSHAKE
  // Never reset by the core reset.
  logic request_sync;
  logic access;

  gre_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign access = request_sync && port_running && !done && core_running;

  always_ff @(posedge clk) begin
    if (!port_running) begin
      done <= 1'b0;
    end else if (access || (done && !request_sync)) begin
      done <= access;
    end
  end

  // DECODE
  logic write;
  logic write_shape;
  logic write_frame;
  logic write_order;
  logic write_bist;
  logic write_errors;
  logic clear_repaired;
  logic clear_flagged;
  logic clear_tiles;
  logic clear_clamps;

  assign write          = access && hold_wr;
  assign write_shape    = write && (hold_addr == ADDR_SHAPE);
  assign write_frame    = write && (hold_addr == ADDR_FRAME_BINS);
  assign write_order    = write && (hold_addr == ADDR_ORDER);
  assign write_bist     = write && (hold_addr == ADDR_BIST_CTRL);
  assign write_errors   = write && (hold_addr == ADDR_ERRORS);
  assign clear_repaired = write && (hold_addr == ADDR_BINS_REPAIRED);
  assign clear_flagged  = write && (hold_addr == ADDR_BINS_FLAGGED);
  assign clear_tiles    = write && (hold_addr == ADDR_TILES_IN);
  assign clear_clamps   = write && (hold_addr == ADDR_CLAMPS);

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!core_running) begin
      cfg_shape <= 1'b0;
    end else if (write_shape) begin
      cfg_shape <= hold_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_running) begin
      cfg_frame_bins <= 10'd256;
    end else if (write_frame) begin
      cfg_frame_bins <= hold_wdata[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_running) begin
      cfg_order <= 4'd8;
    end else if (write_order) begin
      cfg_order <= hold_wdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_running) begin
      cfg_restart  <= 1'b0;
      bist_request <= 1'b0;
    end else if (write || cfg_restart || bist_request) begin
      cfg_restart  <= write_shape || write_frame;
      bist_request <= write_bist && hold_wdata[0];
    end
  end

  // STICKY ERRORS
  // A bit set in the cycle of its clearing write stays set.
  logic [2:0] errors;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign error_set   = {bist_refused_event, error_missing, error_early};
  assign error_clear = write_errors ? hold_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!core_running) begin
      errors <= '0;
    end else if (error_set != 3'b000 || write_errors) begin
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  // COUNTERS
  // A clearing write in the cycle of an increment leaves the increment.
  logic [31:0] bins_repaired;
  logic [31:0] bins_flagged;
  logic [31:0] tiles_in;
  logic [31:0] clamps;
  logic [2:0]  clamp_count;

  assign clamp_count = 3'(lane_clamped[0]) + 3'(lane_clamped[1]) + 3'(lane_clamped[2]) + 3'(lane_clamped[3]);

  top_counter u_bins_repaired (
    .clk       (clk),
    .reset     (!core_running),
    .clear     (clear_repaired),
    .increment (3'(bin_repaired)),
    .value     (bins_repaired)
  );

  top_counter u_bins_flagged (
    .clk       (clk),
    .reset     (!core_running),
    .clear     (clear_flagged),
    .increment (3'(bin_flagged)),
    .value     (bins_flagged)
  );

  top_counter u_tiles_in (
    .clk       (clk),
    .reset     (!core_running),
    .clear     (clear_tiles),
    .increment (3'(tile_accepted)),
    .value     (tiles_in)
  );

  top_counter u_clamps (
    .clk       (clk),
    .reset     (!core_running),
    .clear     (clear_clamps),
    .increment (clamp_count),
    .value     (clamps)
  );

  // STATUS
  logic [6:0] status;

  always_ff @(posedge clk) begin
    if (!core_running) begin
      status <= '0;
    end else if (status != {egress_busy, bist_running, lane_busy, ingress_busy}) begin
      status <= {egress_busy, bist_running, lane_busy, ingress_busy};
    end
  end

  // MBIST VIEW
  // The MBIST controller's flags, copied every cycle, so that a read samples
  // only registers of this file.
  logic        bist_running_seen;
  logic        bist_refused_seen;
  logic        bist_done_seen;
  logic [12:0] bist_fail_seen;

  always_ff @(posedge clk) begin
    if (!core_running) begin
      bist_running_seen <= 1'b0;
      bist_refused_seen <= 1'b0;
      bist_done_seen    <= 1'b0;
      bist_fail_seen    <= '0;
    end else begin
      bist_running_seen <= bist_running;
      bist_refused_seen <= bist_refused;
      bist_done_seen    <= bist_done;
      bist_fail_seen    <= bist_fail;
    end
  end

  // READ DATA
  // Loaded only by a read access, never reset.
  logic [31:0] read_value;

  always_comb begin
    case (hold_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_SHAPE:         read_value = {31'd0, cfg_shape};
      ADDR_FRAME_BINS:    read_value = {22'd0, cfg_frame_bins};
      ADDR_ORDER:         read_value = {28'd0, cfg_order};
      ADDR_STATUS:        read_value = {25'd0, status};
      ADDR_BIST_CTRL:     read_value = {31'd0, bist_running_seen};
      ADDR_BIST_RESULT:   read_value = {14'd0, bist_refused_seen, bist_done_seen, 3'd0, bist_fail_seen};
      ADDR_ERRORS:        read_value = {29'd0, errors};
      ADDR_BINS_REPAIRED: read_value = bins_repaired;
      ADDR_BINS_FLAGGED:  read_value = bins_flagged;
      ADDR_TILES_IN:      read_value = tiles_in;
      ADDR_CLAMPS:        read_value = clamps;
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !hold_wr) begin
      rdata <= read_value;
    end
  end

endmodule
