// Shift-register FIFO whose head entry drives the consumer straight from flops.
module top_shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             popped
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] write_slot;
  logic [WIDTH-1:0]      entry [DEPTH];

  assign popped     = out_valid && out_ready;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(popped);
  assign write_slot = popped ? count - COUNT_BITS'(1) : count;
  assign out_data   = entry[0];

  // OCCUPANCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      out_valid <= 1'b0;
    end else if (push || popped) begin
      count     <= count_next;
      out_valid <= (count_next != '0);
    end
  end

  // ENTRIES
  // On a pop every entry takes its successor, and a push lands behind the
  // last valid entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_in;

    assign write_in = push && (write_slot == COUNT_BITS'(i));

    if (i < DEPTH - 1) begin : g_inner
      logic shift_in;

      assign shift_in = popped && (COUNT_BITS'(i + 1) < count);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry[i] <= '0;
        end else if (write_in) begin
          entry[i] <= push_data;
        end else if (shift_in) begin
          entry[i] <= entry[i+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry[i] <= '0;
        end else if (write_in) begin
          entry[i] <= push_data;
        end
      end
    end
  end

  fifo_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && count == COUNT_BITS'(DEPTH) && !popped));

endmodule
