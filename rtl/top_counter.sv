// Event counter that a register write clears.
module top_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [31:0] value
);

  // An increment in the cycle of a clear is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= 32'(increment);
    end else if (increment != 3'd0) begin
      value <= value + 32'(increment);
    end
  end

endmodule
