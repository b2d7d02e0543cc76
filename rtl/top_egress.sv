// Egress collector that takes whole bins from the lanes in dealing order and drives the east stream.
module top_egress #(
  parameter int DEPTH = 4                 // output FIFO at the east edge
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       beat_valid,
  input  logic [3:0][63:0] beat_data,
  input  logic [3:0]       beat_last,
  input  logic [3:0][12:0] beat_user,
  output logic [3:0]       beat_pop,

  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [63:0]      m_axis_tdata,
  output logic [12:0]      m_axis_tuser,
  output logic             m_axis_tlast,

  output logic             bin_repaired,     // one pulse per bin sent
  output logic             bin_flagged,
  output logic             busy
);

  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  // COLLECTOR
  // The lane pointer follows the dealer's round robin, one whole bin at a time.
  logic [1:0]             lane;
  logic [CREDIT_BITS-1:0] credit;
  logic                   take;
  logic                   returned;
  logic                   collect_valid;
  logic [77:0]            collect_beat;

  assign take = beat_valid[lane] && (credit != '0);

  for (genvar i = 0; i < 4; i++) begin : g_pop
    assign beat_pop[i] = take && (lane == 2'(i));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
    end else if (take && beat_last[lane]) begin
      lane <= lane + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(DEPTH);
    end else if (take != returned) begin
      credit <= take ? credit - CREDIT_BITS'(1) : credit + CREDIT_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else if (take || collect_valid) begin
      collect_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      collect_beat <= {beat_last[lane], beat_user[lane], beat_data[lane]};
    end
  end

  // SPINE STAGE
  logic        forward_valid;
  logic [77:0] forward_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (collect_valid || forward_valid) begin
      forward_valid <= collect_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (collect_valid) begin
      forward_beat <= collect_beat;
    end
  end

  // EAST EDGE FIFO
  logic sent;

  top_shift_fifo #(
    .WIDTH (78),
    .DEPTH (DEPTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (forward_valid),
    .push_data (forward_beat),
    .out_valid (m_axis_tvalid),
    .out_data  ({m_axis_tlast, m_axis_tuser, m_axis_tdata}),
    .out_ready (m_axis_tready),
    .popped    (sent)
  );

  // CREDIT RETURN
  // Registered at the east edge and again on the way back.
  logic       sent_q;
  logic [1:0] sent_bin_q;
  logic [1:0] returned_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q       <= 1'b0;
      sent_bin_q   <= '0;
      returned     <= 1'b0;
      returned_bin <= '0;
    end else if (sent || sent_q || returned) begin
      sent_q       <= sent;
      sent_bin_q   <= {2{sent && m_axis_tlast}} & {m_axis_tuser[11], m_axis_tuser[10]};
      returned     <= sent_q;
      returned_bin <= sent_bin_q;
    end
  end

  assign bin_repaired = returned_bin[0];
  assign bin_flagged  = returned_bin[1];
  assign busy         = (|beat_valid) || collect_valid || forward_valid || m_axis_tvalid;

endmodule
