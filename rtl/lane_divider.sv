// Serial restoring divider, two numerators over one denominator, one quotient bit per cycle.
module lane_divider
  import gre_lane_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  div_args_t           args,
  output logic                busy,
  output logic                done,
  output logic [QUO_BITS-1:0] quotient0,
  output logic [QUO_BITS-1:0] quotient1
);

  logic [QUO_BITS-1:0] numerator [2];
  logic [DEN_BITS:0]   remainder [2];
  logic [DEN_BITS:0]   denominator;
  logic [3:0]          bit_index;
  logic                loading;
  div_args_t           held;

  // CONTROL
  // Operands are held for one cycle before the first step, which keeps the
  // requesting units' muxes out of the starting shift.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      loading <= 1'b0;
    end else if (start || busy || done) begin
      done    <= busy && !loading && (bit_index == 4'd0);
      loading <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (!loading && bit_index == 4'd0) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held <= args;
    end
  end

  // DATAPATH
  // The remainder starts as num >> bits, which is below the denominator
  // whenever the quotient fits in the requested number of bits. The low
  // numerator bits are left-aligned at load and leave from the top, so no
  // bit select sits in front of the trial subtraction.
  logic [NUM_BITS-1:0] numerator_start [2];
  logic [NUM_BITS-1:0] args_num [2];
  logic [DEN_BITS+1:0] trial [2];
  logic [DEN_BITS:0]   shifted [2];

  assign args_num[0] = held.num0;
  assign args_num[1] = held.num1;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      numerator_start[i] = args_num[i] >> held.bits;
      shifted[i]         = {remainder[i][DEN_BITS-1:0], numerator[i][QUO_BITS-1]};
      trial[i]           = {1'b0, shifted[i]} - {1'b0, denominator};
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      bit_index   <= held.bits - 4'd1;
      denominator <= {1'b0, held.den};
      for (int i = 0; i < 2; i++) begin
        numerator[i] <= args_num[i][QUO_BITS-1:0] << (5'(QUO_BITS) - 5'(held.bits));
        remainder[i] <= numerator_start[i][DEN_BITS:0];
      end
      quotient0 <= '0;
      quotient1 <= '0;
    end else if (busy) begin
      bit_index <= bit_index - 4'd1;
      for (int i = 0; i < 2; i++) begin
        numerator[i] <= numerator[i] << 1;
        remainder[i] <= trial[i][DEN_BITS+1] ? shifted[i] : trial[i][DEN_BITS:0];
      end
      quotient0 <= {quotient0[QUO_BITS-2:0], !trial[0][DEN_BITS+1]};
      quotient1 <= {quotient1[QUO_BITS-2:0], !trial[1][DEN_BITS+1]};
    end
  end

endmodule
