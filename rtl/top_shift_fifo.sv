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
  logic [WIDTH-1:0]      entry [DEPTH];

  assign popped     = out_valid && out_ready;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(popped);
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
  // last valid entry. Both outcomes are formed from the registered count, and
  // the late ready only picks one of them.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load_held;
    logic             load_popped;
    logic [WIDTH-1:0] data_popped;

    assign load_held = push && (count == COUNT_BITS'(i));

    if (i < DEPTH - 1) begin : g_inner
      logic shift_in;

      assign shift_in    = COUNT_BITS'(i + 1) < count;
      assign load_popped = (push && (count == COUNT_BITS'(i + 1))) || shift_in;
      assign data_popped = (push && (count == COUNT_BITS'(i + 1))) ? push_data : entry[i+1];
    end else begin : g_tail
      assign load_popped = push && (count == COUNT_BITS'(i + 1));
      assign data_popped = push_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (popped ? load_popped : load_held) begin
        entry[i] <= popped ? data_popped : push_data;
      end
    end
  end

  fifo_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && count == COUNT_BITS'(DEPTH) && !popped));

endmodule
