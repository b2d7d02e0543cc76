// Two-entry register slice that cuts every combinational path through a stream port.
module top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stop,                // refuse new transfers
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // STATE
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             load;
  logic             spare_next;

  assign accept = in_valid && in_ready;
  assign load   = !out_valid || out_ready;

  always_comb begin
    spare_next = spare_valid;
    if (load) begin
      spare_next = 1'b0;
    end else if (accept) begin
      spare_next = 1'b1;
    end
  end

  // Ready is held low in reset and comes from a flop, so a sender never
  // sees a transfer taken before the slice can store it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= spare_valid || accept;
      end
      spare_valid <= spare_next;
      in_ready    <= !spare_next && !stop;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (load && spare_valid) begin
      out_data <= spare_data;
    end else if (load && accept) begin
      out_data <= in_data;
    end
    if (!load && accept) begin
      spare_data <= in_data;
    end
  end

endmodule
