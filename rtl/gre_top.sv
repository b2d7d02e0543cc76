// Top level of the gap reconstruction engine: tile buffers, dealer, four lanes, egress and registers.
module gre_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reg_rst_n,            // also sampled as data by the core half of the handshake
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,              // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [12:0] m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_wr,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  assign scan_out = '0;

  // CORE RESET
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;                         // assertions sample it too
  /* verilator lint_on SYNCASYNCNET */

  gre_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // REGISTER PORT
  logic        reg_request;
  logic        hold_wr;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  top_reg_front u_reg_front (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .rst_n      (rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .request    (reg_request),
    .hold_wr    (hold_wr),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  // REGISTER FILE
  logic        cfg_shape;
  logic [9:0]  cfg_frame_bins;
  logic        cfg_restart;
  logic [3:0]  cfg_order;
  logic        bist_request;
  logic        ingress_busy;
  logic [3:0]  lane_busy;
  logic        bist_running;
  logic        egress_busy;
  logic [12:0] bist_fail;
  logic        bist_done;
  logic        bist_refused;
  logic        bist_refused_event;
  logic        tile_accepted;
  logic        error_early;
  logic        error_missing;
  logic        bin_repaired;
  logic        bin_flagged;
  logic [3:0]  lane_clamped;

  top_regfile u_regfile (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_rst_n          (reg_rst_n),
    .request            (reg_request),
    .hold_wr            (hold_wr),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .done               (core_done),
    .rdata              (core_rdata),
    .cfg_shape          (cfg_shape),
    .cfg_frame_bins     (cfg_frame_bins),
    .cfg_restart        (cfg_restart),
    .cfg_order          (cfg_order),
    .bist_request       (bist_request),
    .ingress_busy       (ingress_busy),
    .lane_busy          (lane_busy),
    .bist_running       (bist_running),
    .egress_busy        (egress_busy),
    .bist_fail          (bist_fail),
    .bist_done          (bist_done),
    .bist_refused       (bist_refused),
    .bist_refused_event (bist_refused_event),
    .tile_accepted      (tile_accepted),
    .error_early        (error_early),
    .error_missing      (error_missing),
    .bin_repaired       (bin_repaired),
    .bin_flagged        (bin_flagged),
    .lane_clamped       (lane_clamped)
  );

  // INGRESS
  logic            bist_hold;
  logic [1:0]      buffer_free;
  logic            west_write;
  logic            west_write_sram;
  logic [7:0]      west_write_addr;
  logic [63:0]     west_write_data;
  logic            east_write;
  logic            east_write_sram;
  logic [7:0]      east_write_addr;
  logic [63:0]     east_write_data;
  logic            mask_write_next;
  logic            mask_write;
  logic [6:0]      mask_write_addr;
  logic [15:0]     mask_write_data;
  logic [1:0]      tile_written;
  logic [1:0]      tile_long;
  logic [1:0][9:0] tile_base;
  logic [1:0][9:0] tile_frame;

  // INGRESS PORT SLICE
  // The stream's valid arrives late in the cycle, so it meets only this
  // slice's enables before the framing logic.
  logic        ingress_valid;
  logic        ingress_ready;
  logic [63:0] ingress_data;
  logic [1:0]  ingress_user;
  logic        ingress_last;

  top_skid #(
    .WIDTH (67)
  ) u_ingress_slice (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .stop      (bist_hold),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tlast, s_axis_tuser, s_axis_tdata}),
    .out_valid (ingress_valid),
    .out_ready (ingress_ready),
    .out_data  ({ingress_last, ingress_user, ingress_data})
  );

  // A beat held in the slice counts as ingress traffic for STATUS and for
  // the MBIST start check.
  logic framing_busy;

  assign ingress_busy = framing_busy || ingress_valid;

  top_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_axis_tvalid   (ingress_valid),
    .s_axis_tready   (ingress_ready),
    .s_axis_tdata    (ingress_data),
    .s_axis_tuser    (ingress_user),
    .s_axis_tlast    (ingress_last),
    .cfg_shape       (cfg_shape),
    .cfg_frame_bins  (cfg_frame_bins),
    .cfg_restart     (cfg_restart),
    .hold            (bist_hold),
    .buffer_free     (buffer_free),
    .west_write      (west_write),
    .west_sram       (west_write_sram),
    .west_addr       (west_write_addr),
    .west_data       (west_write_data),
    .east_write      (east_write),
    .east_sram       (east_write_sram),
    .east_addr       (east_write_addr),
    .east_data       (east_write_data),
    .mask_write_next (mask_write_next),
    .mask_write      (mask_write),
    .mask_addr       (mask_write_addr),
    .mask_data       (mask_write_data),
    .tile_written    (tile_written),
    .tile_long       (tile_long),
    .tile_base       (tile_base),
    .tile_frame      (tile_frame),
    .busy            (framing_busy),
    .tile_accepted   (tile_accepted),
    .error_early     (error_early),
    .error_missing   (error_missing)
  );

  // TILE BUFFERS AND MASK STORE
  logic             west_read;
  logic             east_read;
  logic             read_sram;
  logic [7:0]       read_addr;
  logic [1:0][63:0] west_read_data;
  logic [1:0][63:0] east_read_data;
  logic             mask_read;
  logic [6:0]       mask_read_addr;
  logic [15:0]      mask_read_data;
  logic [4:0]       bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [7:0]       bist_addr;
  logic [63:0]      bist_din;
  logic [3:0][63:0] buffer_bist_dout;
  logic [15:0]      mask_bist_dout;

  top_tile_buffer u_buffer0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .write      (west_write),
    .write_sram (west_write_sram),
    .write_addr (west_write_addr),
    .write_data (west_write_data),
    .read       (west_read),
    .read_sram  (read_sram),
    .read_addr  (read_addr),
    .read_data  (west_read_data),
    .bist_en    (bist_en[1:0]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_dout  (buffer_bist_dout[1:0])
  );

  top_tile_buffer u_buffer1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .write      (east_write),
    .write_sram (east_write_sram),
    .write_addr (east_write_addr),
    .write_data (east_write_data),
    .read       (east_read),
    .read_sram  (read_sram),
    .read_addr  (read_addr),
    .read_data  (east_read_data),
    .bist_en    (bist_en[3:2]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_dout  (buffer_bist_dout[3:2])
  );

  top_mask_store u_mask (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .write      (mask_write),
    .write_addr (mask_write_addr),
    .write_data (mask_write_data),
    .read       (mask_read),
    .read_addr  (mask_read_addr),
    .read_data  (mask_read_data),
    .bist_en    (bist_en[4]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din[15:0]),
    .bist_dout  (mask_bist_dout)
  );

  // DEALER
  logic [3:0]  push;
  logic [31:0] push_data;
  logic        push_corrupt;
  logic        push_last;
  logic        push_first;
  logic [10:0] push_tag;
  logic        push_long;
  logic [3:0]  taken;
  logic        dealer_idle;

  top_dealer u_dealer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (bist_hold),
    .tile_written    (tile_written),
    .tile_long       (tile_long),
    .tile_base       (tile_base),
    .tile_frame      (tile_frame),
    .buffer_free     (buffer_free),
    .west_read       (west_read),
    .east_read       (east_read),
    .read_sram       (read_sram),
    .read_addr       (read_addr),
    .west_data       (west_read_data),
    .east_data       (east_read_data),
    .mask_write_next (mask_write_next),
    .mask_read       (mask_read),
    .mask_addr       (mask_read_addr),
    .mask_data       (mask_read_data),
    .push            (push),
    .push_data       (push_data),
    .push_corrupt    (push_corrupt),
    .push_last       (push_last),
    .push_first      (push_first),
    .push_tag        (push_tag),
    .push_long       (push_long),
    .taken           (taken),
    .idle            (dealer_idle)
  );

  // LANE PORTS AND LANES
  logic [3:0]        port_empty;
  logic [3:0]        lane_in_valid;
  logic [3:0]        lane_in_ready;
  logic [3:0][31:0]  lane_in_data;
  logic [3:0]        lane_in_corrupt;
  logic [3:0]        lane_in_last;
  logic [3:0]        lane_in_long;
  logic [3:0][10:0]  lane_in_tag;
  logic [3:0]        lane_out_valid;
  logic [3:0]        lane_out_ready;
  logic [3:0][63:0]  lane_out_data;
  logic [3:0]        lane_out_last;
  logic [3:0]        lane_out_repaired;
  logic [3:0]        lane_out_flagged;
  logic [3:0][10:0]  lane_out_tag;
  logic [3:0][3:0]   lane_cfg_order;
  logic [3:0]        lane_sts_busy;
  logic [3:0]        lane_sts_clamped;
  logic [3:0]        lane_bist_start;
  logic [3:0]        lane_bist_done;
  logic [3:0]        lane_bist_fail;
  logic [3:0]        beat_valid;
  logic [3:0][63:0]  beat_data;
  logic [3:0]        beat_last;
  logic [3:0][12:0]  beat_user;
  logic [3:0]        beat_pop;
  logic [3:0]        bist_lane_start;
  logic [3:0]        bist_lane_done;
  logic [3:0]        bist_lane_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0]   lane_scan_out;         // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */

  top_lane_port u_port0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .push              (push[0]),
    .push_data         (push_data),
    .push_corrupt      (push_corrupt),
    .push_last         (push_last),
    .push_first        (push_first),
    .push_tag          (push_tag),
    .push_long         (push_long),
    .taken             (taken[0]),
    .empty             (port_empty[0]),
    .lane_in_valid     (lane_in_valid[0]),
    .lane_in_ready     (lane_in_ready[0]),
    .lane_in_data      (lane_in_data[0]),
    .lane_in_corrupt   (lane_in_corrupt[0]),
    .lane_in_last      (lane_in_last[0]),
    .lane_in_long      (lane_in_long[0]),
    .lane_in_tag       (lane_in_tag[0]),
    .lane_out_valid    (lane_out_valid[0]),
    .lane_out_ready    (lane_out_ready[0]),
    .lane_out_data     (lane_out_data[0]),
    .lane_out_last     (lane_out_last[0]),
    .lane_out_repaired (lane_out_repaired[0]),
    .lane_out_flagged  (lane_out_flagged[0]),
    .lane_out_tag      (lane_out_tag[0]),
    .beat_valid        (beat_valid[0]),
    .beat_data         (beat_data[0]),
    .beat_last         (beat_last[0]),
    .beat_user         (beat_user[0]),
    .beat_pop          (beat_pop[0]),
    .order             (cfg_order),
    .bist_start        (bist_lane_start[0]),
    .lane_cfg_order    (lane_cfg_order[0]),
    .lane_bist_start   (lane_bist_start[0]),
    .lane_sts_busy     (lane_sts_busy[0]),
    .lane_sts_clamped  (lane_sts_clamped[0]),
    .lane_bist_done    (lane_bist_done[0]),
    .lane_bist_fail    (lane_bist_fail[0]),
    .busy              (lane_busy[0]),
    .clamped           (lane_clamped[0]),
    .bist_done         (bist_lane_done[0]),
    .bist_fail         (bist_lane_fail[0])
  );

  gre_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[0]),
    .in_valid      (lane_in_valid[0]),
    .in_ready      (lane_in_ready[0]),
    .in_data       (lane_in_data[0]),
    .in_corrupt    (lane_in_corrupt[0]),
    .in_last       (lane_in_last[0]),
    .in_long       (lane_in_long[0]),
    .in_tag        (lane_in_tag[0]),
    .out_valid     (lane_out_valid[0]),
    .out_ready     (lane_out_ready[0]),
    .out_data      (lane_out_data[0]),
    .out_last      (lane_out_last[0]),
    .out_repaired  (lane_out_repaired[0]),
    .out_flagged   (lane_out_flagged[0]),
    .out_tag       (lane_out_tag[0]),
    .cfg_order_max (lane_cfg_order[0]),
    .sts_busy      (lane_sts_busy[0]),
    .sts_clamped   (lane_sts_clamped[0]),
    .bist_start    (lane_bist_start[0]),
    .bist_done     (lane_bist_done[0]),
    .bist_fail     (lane_bist_fail[0])
  );

  top_lane_port u_port1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .push              (push[1]),
    .push_data         (push_data),
    .push_corrupt      (push_corrupt),
    .push_last         (push_last),
    .push_first        (push_first),
    .push_tag          (push_tag),
    .push_long         (push_long),
    .taken             (taken[1]),
    .empty             (port_empty[1]),
    .lane_in_valid     (lane_in_valid[1]),
    .lane_in_ready     (lane_in_ready[1]),
    .lane_in_data      (lane_in_data[1]),
    .lane_in_corrupt   (lane_in_corrupt[1]),
    .lane_in_last      (lane_in_last[1]),
    .lane_in_long      (lane_in_long[1]),
    .lane_in_tag       (lane_in_tag[1]),
    .lane_out_valid    (lane_out_valid[1]),
    .lane_out_ready    (lane_out_ready[1]),
    .lane_out_data     (lane_out_data[1]),
    .lane_out_last     (lane_out_last[1]),
    .lane_out_repaired (lane_out_repaired[1]),
    .lane_out_flagged  (lane_out_flagged[1]),
    .lane_out_tag      (lane_out_tag[1]),
    .beat_valid        (beat_valid[1]),
    .beat_data         (beat_data[1]),
    .beat_last         (beat_last[1]),
    .beat_user         (beat_user[1]),
    .beat_pop          (beat_pop[1]),
    .order             (cfg_order),
    .bist_start        (bist_lane_start[1]),
    .lane_cfg_order    (lane_cfg_order[1]),
    .lane_bist_start   (lane_bist_start[1]),
    .lane_sts_busy     (lane_sts_busy[1]),
    .lane_sts_clamped  (lane_sts_clamped[1]),
    .lane_bist_done    (lane_bist_done[1]),
    .lane_bist_fail    (lane_bist_fail[1]),
    .busy              (lane_busy[1]),
    .clamped           (lane_clamped[1]),
    .bist_done         (bist_lane_done[1]),
    .bist_fail         (bist_lane_fail[1])
  );

  gre_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[1]),
    .in_valid      (lane_in_valid[1]),
    .in_ready      (lane_in_ready[1]),
    .in_data       (lane_in_data[1]),
    .in_corrupt    (lane_in_corrupt[1]),
    .in_last       (lane_in_last[1]),
    .in_long       (lane_in_long[1]),
    .in_tag        (lane_in_tag[1]),
    .out_valid     (lane_out_valid[1]),
    .out_ready     (lane_out_ready[1]),
    .out_data      (lane_out_data[1]),
    .out_last      (lane_out_last[1]),
    .out_repaired  (lane_out_repaired[1]),
    .out_flagged   (lane_out_flagged[1]),
    .out_tag       (lane_out_tag[1]),
    .cfg_order_max (lane_cfg_order[1]),
    .sts_busy      (lane_sts_busy[1]),
    .sts_clamped   (lane_sts_clamped[1]),
    .bist_start    (lane_bist_start[1]),
    .bist_done     (lane_bist_done[1]),
    .bist_fail     (lane_bist_fail[1])
  );

  top_lane_port u_port2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .push              (push[2]),
    .push_data         (push_data),
    .push_corrupt      (push_corrupt),
    .push_last         (push_last),
    .push_first        (push_first),
    .push_tag          (push_tag),
    .push_long         (push_long),
    .taken             (taken[2]),
    .empty             (port_empty[2]),
    .lane_in_valid     (lane_in_valid[2]),
    .lane_in_ready     (lane_in_ready[2]),
    .lane_in_data      (lane_in_data[2]),
    .lane_in_corrupt   (lane_in_corrupt[2]),
    .lane_in_last      (lane_in_last[2]),
    .lane_in_long      (lane_in_long[2]),
    .lane_in_tag       (lane_in_tag[2]),
    .lane_out_valid    (lane_out_valid[2]),
    .lane_out_ready    (lane_out_ready[2]),
    .lane_out_data     (lane_out_data[2]),
    .lane_out_last     (lane_out_last[2]),
    .lane_out_repaired (lane_out_repaired[2]),
    .lane_out_flagged  (lane_out_flagged[2]),
    .lane_out_tag      (lane_out_tag[2]),
    .beat_valid        (beat_valid[2]),
    .beat_data         (beat_data[2]),
    .beat_last         (beat_last[2]),
    .beat_user         (beat_user[2]),
    .beat_pop          (beat_pop[2]),
    .order             (cfg_order),
    .bist_start        (bist_lane_start[2]),
    .lane_cfg_order    (lane_cfg_order[2]),
    .lane_bist_start   (lane_bist_start[2]),
    .lane_sts_busy     (lane_sts_busy[2]),
    .lane_sts_clamped  (lane_sts_clamped[2]),
    .lane_bist_done    (lane_bist_done[2]),
    .lane_bist_fail    (lane_bist_fail[2]),
    .busy              (lane_busy[2]),
    .clamped           (lane_clamped[2]),
    .bist_done         (bist_lane_done[2]),
    .bist_fail         (bist_lane_fail[2])
  );

  gre_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[2]),
    .in_valid      (lane_in_valid[2]),
    .in_ready      (lane_in_ready[2]),
    .in_data       (lane_in_data[2]),
    .in_corrupt    (lane_in_corrupt[2]),
    .in_last       (lane_in_last[2]),
    .in_long       (lane_in_long[2]),
    .in_tag        (lane_in_tag[2]),
    .out_valid     (lane_out_valid[2]),
    .out_ready     (lane_out_ready[2]),
    .out_data      (lane_out_data[2]),
    .out_last      (lane_out_last[2]),
    .out_repaired  (lane_out_repaired[2]),
    .out_flagged   (lane_out_flagged[2]),
    .out_tag       (lane_out_tag[2]),
    .cfg_order_max (lane_cfg_order[2]),
    .sts_busy      (lane_sts_busy[2]),
    .sts_clamped   (lane_sts_clamped[2]),
    .bist_start    (lane_bist_start[2]),
    .bist_done     (lane_bist_done[2]),
    .bist_fail     (lane_bist_fail[2])
  );

  top_lane_port u_port3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .push              (push[3]),
    .push_data         (push_data),
    .push_corrupt      (push_corrupt),
    .push_last         (push_last),
    .push_first        (push_first),
    .push_tag          (push_tag),
    .push_long         (push_long),
    .taken             (taken[3]),
    .empty             (port_empty[3]),
    .lane_in_valid     (lane_in_valid[3]),
    .lane_in_ready     (lane_in_ready[3]),
    .lane_in_data      (lane_in_data[3]),
    .lane_in_corrupt   (lane_in_corrupt[3]),
    .lane_in_last      (lane_in_last[3]),
    .lane_in_long      (lane_in_long[3]),
    .lane_in_tag       (lane_in_tag[3]),
    .lane_out_valid    (lane_out_valid[3]),
    .lane_out_ready    (lane_out_ready[3]),
    .lane_out_data     (lane_out_data[3]),
    .lane_out_last     (lane_out_last[3]),
    .lane_out_repaired (lane_out_repaired[3]),
    .lane_out_flagged  (lane_out_flagged[3]),
    .lane_out_tag      (lane_out_tag[3]),
    .beat_valid        (beat_valid[3]),
    .beat_data         (beat_data[3]),
    .beat_last         (beat_last[3]),
    .beat_user         (beat_user[3]),
    .beat_pop          (beat_pop[3]),
    .order             (cfg_order),
    .bist_start        (bist_lane_start[3]),
    .lane_cfg_order    (lane_cfg_order[3]),
    .lane_bist_start   (lane_bist_start[3]),
    .lane_sts_busy     (lane_sts_busy[3]),
    .lane_sts_clamped  (lane_sts_clamped[3]),
    .lane_bist_done    (lane_bist_done[3]),
    .lane_bist_fail    (lane_bist_fail[3]),
    .busy              (lane_busy[3]),
    .clamped           (lane_clamped[3]),
    .bist_done         (bist_lane_done[3]),
    .bist_fail         (bist_lane_fail[3])
  );

  gre_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (lane_scan_out[3]),
    .in_valid      (lane_in_valid[3]),
    .in_ready      (lane_in_ready[3]),
    .in_data       (lane_in_data[3]),
    .in_corrupt    (lane_in_corrupt[3]),
    .in_last       (lane_in_last[3]),
    .in_long       (lane_in_long[3]),
    .in_tag        (lane_in_tag[3]),
    .out_valid     (lane_out_valid[3]),
    .out_ready     (lane_out_ready[3]),
    .out_data      (lane_out_data[3]),
    .out_last      (lane_out_last[3]),
    .out_repaired  (lane_out_repaired[3]),
    .out_flagged   (lane_out_flagged[3]),
    .out_tag       (lane_out_tag[3]),
    .cfg_order_max (lane_cfg_order[3]),
    .sts_busy      (lane_sts_busy[3]),
    .sts_clamped   (lane_sts_clamped[3]),
    .bist_start    (lane_bist_start[3]),
    .bist_done     (lane_bist_done[3]),
    .bist_fail     (lane_bist_fail[3])
  );

  // EGRESS
  top_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_pop      (beat_pop),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .bin_repaired  (bin_repaired),
    .bin_flagged   (bin_flagged),
    .busy          (egress_busy)
  );

  // MBIST
  top_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       (bist_request),
    .hold          (bist_hold),
    .running       (bist_running),
    .fail          (bist_fail),
    .done          (bist_done),
    .refused       (bist_refused),
    .refused_event (bist_refused_event),
    .ingress_busy  (ingress_busy),
    .dealer_idle   (dealer_idle),
    .port_empty    (port_empty),
    .lane_busy     (lane_busy),
    .lane_start    (bist_lane_start),
    .lane_done     (bist_lane_done),
    .lane_fail     (bist_lane_fail),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .buffer_dout   (buffer_bist_dout),
    .mask_dout     (mask_bist_dout)
  );

endmodule
