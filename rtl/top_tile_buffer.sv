// One tile buffer of two 256x64 SRAMs with its read capture registers.
module top_tile_buffer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            write,
  input  logic            write_sram,
  input  logic [7:0]      write_addr,
  input  logic [63:0]     write_data,

  input  logic            read,
  input  logic            read_sram,
  input  logic [7:0]      read_addr,
  output logic [1:0][63:0] read_data,      // captured one cycle after the SRAM output

  input  logic [1:0]      bist_en,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [7:0]      bist_addr,
  input  logic [63:0]     bist_din,
  output logic [1:0][63:0] bist_dout       // raw SRAM outputs for the engine's own capture
);

  // Ingress and dealer never use the same buffer at once.
  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic        en_read;
    logic        en_write;
    logic [7:0]  addr;
    logic [63:0] rdata;
    logic        read_done;

    assign en_read  = read && (read_sram == 1'(s));
    assign en_write = write && (write_sram == 1'(s));
    assign addr     = write ? write_addr : read_addr;

    gre_sram_256x64 u_sram (
      .clk       (clk),
      .en_read   (en_read),
      .en_write  (en_write),
      .addr      (addr),
      .wdata     (write_data),
      .rdata     (rdata),
      .bist_en   (bist_en[s]),
      .bist_men  (bist_men && bist_en[s]),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    // CAPTURE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else if (en_read || read_done) begin
        read_done <= en_read;
      end
    end

    always_ff @(posedge clk) begin
      if (read_done) begin
        read_data[s] <= rdata;
      end
    end

    assign bist_dout[s] = rdata;

    single_user : assert property (@(posedge clk) disable iff (!rst_n) !(read && write));
  end

endmodule
