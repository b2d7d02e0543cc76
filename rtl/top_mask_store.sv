// Corruption mask store of both tile buffers in one 256x16 SRAM.
module top_mask_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [15:0] write_data,

  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [15:0] read_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_din,
  output logic [15:0] bist_dout
);

  logic [7:0]  addr;
  logic [15:0] rdata;
  logic        read_done;

  // Words 0 to 63 hold buffer 0, words 64 to 127 buffer 1
  assign addr = {1'b0, write ? write_addr : read_addr};

  gre_sram_256x16 u_sram (
    .clk       (clk),
    .en_read   (read),
    .en_write  (write),
    .addr      (addr),
    .wdata     (write_data),
    .rdata     (rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men && bist_en),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else if (read || read_done) begin
      read_done <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= rdata;
    end
  end

  assign bist_dout = rdata;

  // The dealer yields the port to a mask write.
  write_first : assert property (@(posedge clk) disable iff (!rst_n) !(read && write));

endmodule
