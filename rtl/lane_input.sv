// Chirp input registers behind their own clock gate, with the ungated handshake flops.
module lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_corrupt,
  input  logic        in_last,
  input  logic        in_long,
  input  logic [10:0] in_tag,
  input  logic        take,
  output logic        chirp_valid,
  output logic [31:0] chirp_data,
  output logic        chirp_corrupt,
  output logic        chirp_last,
  output logic        chirp_long,
  output logic [10:0] chirp_tag,
  output logic        bin_waiting
);

  // INPUT GATE
  // The capture registers are clocked only in cycles with in_valid at the
  // pin, so the first chirp into an idle lane is taken at the right edge.
  logic input_clk;

  gre_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    chirp_data    <= in_data;
    chirp_corrupt <= in_corrupt;
    chirp_last    <= in_last;
    chirp_long    <= in_long;
    chirp_tag     <= in_tag;
  end

  // UNGATED HANDSHAKE
  logic accept;
  logic waiting_next;

  assign accept       = in_valid && in_ready;
  assign waiting_next = bin_waiting ? !take : (accept && in_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_valid <= 1'b0;
      bin_waiting <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      chirp_valid <= accept;
      bin_waiting <= waiting_next;
      in_ready    <= !waiting_next;
    end
  end

endmodule
