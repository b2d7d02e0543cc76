// Event counter that a register write clears.
module top_counter (
  input  logic        clk,
  input  logic        reset,              // synchronous, to zero
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [31:0] value
);

  // CARRY SELECT
  // The increment arrives late, so the upper bits are stepped ahead from the
  // count alone and the low sum's carry only picks them.
  logic [3:0]  low_sum;
  logic [28:0] high_stepped;
  logic [31:0] value_next;

  assign low_sum      = {1'b0, value[2:0]} + {1'b0, increment};
  assign high_stepped = value[31:3] + 29'd1;
  assign value_next   = {low_sum[3] ? high_stepped : value[31:3], low_sum[2:0]};

  // An increment in the cycle of a clear is kept.
  always_ff @(posedge clk) begin
    if (reset) begin
      value <= '0;
    end else if (clear) begin
      value <= 32'(increment);
    end else if (increment != 3'd0) begin
      value <= value_next;
    end
  end

endmodule
