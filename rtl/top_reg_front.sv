// Register port front end in the reg_clk domain.
module top_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,          // port, asynchronous, used as data
  input  logic        rst_n,              // core reset port, asynchronous, used as data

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
  // Both resets enter this domain as data, each through two flops that no
  // reset clears, and act here synchronously: reg_rst_n clears the front
  // end, and rst_n keeps reg_ack from rising while the core is in reset. No
  // flop of the front end changes between clock edges, so the hold
  // registers, which no reset clears, never see an enable fall mid-cycle.
  logic port_running;
  logic core_running;

  gre_sync2 u_port_reset_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (port_running)
  );

  gre_sync2 u_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  // COMPLETION SYNCHRONISER
  logic done_sync;

  gre_sync2 u_done_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_done),
    .q     (done_sync)
  );

  // HANDSHAKE
  // A new request is taken only after the core has dropped its completion,
  // and the hold registers load only then. Nothing is taken during this
  // domain's reset, so the hold registers stay put under a request that the
  // core may still see.
  logic front_running;
  logic acknowledge;                      // reg_ack ahead of the reset gate
  logic accept;
  logic complete;
  logic release_ack;

  always_ff @(posedge reg_clk) begin
    front_running <= port_running;
  end

  assign accept      = port_running && front_running && reg_req && !request && !acknowledge && !done_sync;
  assign complete    = request && done_sync && !acknowledge && core_running;
  assign release_ack = acknowledge && !reg_req;

  always_ff @(posedge reg_clk) begin
    if (!port_running) begin
      request     <= 1'b0;
      acknowledge <= 1'b0;
    end else if (accept || complete || release_ack) begin
      request     <= accept || (request && !release_ack);
      acknowledge <= complete;
    end
  end

  // The front end sees reg_rst_n two cycles late, so the port gates reg_ack
  // itself: a completion in those cycles never shows while reg_rst_n is low,
  // and is cleared before the front end leaves reset.
  assign reg_ack = acknowledge && reg_rst_n;

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_wr    <= reg_wr;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // READ DATA
  // The core register is stable while its completion is high.
  always_ff @(posedge reg_clk) begin
    if (!port_running) begin
      reg_rdata <= '0;
    end else if (complete && !hold_wr) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
