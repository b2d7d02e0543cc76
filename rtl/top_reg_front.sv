// Register port front end in the reg_clk domain.
module top_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,          // port, asynchronous
  input  logic        rst_n,              // core reset port, asynchronous
  input  logic        test_mode,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_wr,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request,            // level into the core
  output logic        hold_wr,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_done,          // level from the core
  input  logic [31:0] core_rdata
);

  // RESETS
  logic rst_reg_n;
  logic core_running;

  gre_reset_sync u_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_reg_n)
  );

  // Core reset seen here, so that reg_ack stays low while the core is reset
  gre_reset_sync u_core_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_running)
  );

  // COMPLETION SYNCHRONISER
  logic done_sync;

  gre_sync2 u_done_sync (
    .clk   (reg_clk),
    .rst_n (rst_reg_n),
    .d     (core_done),
    .q     (done_sync)
  );

  // HANDSHAKE
  // A new request is taken only after the core has dropped its completion,
  // and the hold registers load only then. Nothing is taken during this
  // domain's reset, so the hold registers stay put under a request that the
  // core may still see.
  logic front_running;
  logic accept;
  logic complete;
  logic release_ack;

  always_ff @(posedge reg_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      front_running <= 1'b0;
    end else if (!front_running) begin
      front_running <= 1'b1;
    end
  end

  assign accept      = front_running && reg_req && !request && !reg_ack && !done_sync;
  assign complete    = request && done_sync && !reg_ack && core_running;
  assign release_ack = reg_ack && !reg_req;

  always_ff @(posedge reg_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (accept || complete || release_ack) begin
      request <= accept || (request && !release_ack);
      reg_ack <= complete;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_wr    <= reg_wr;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // READ DATA
  // The core register is stable while its completion is high.
  always_ff @(posedge reg_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_rdata <= '0;
    end else if (complete && !hold_wr) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
