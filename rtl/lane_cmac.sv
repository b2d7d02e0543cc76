// Complex multiply-accumulate: operand, product, sum and accumulate stages.
module lane_cmac
  import gre_lane_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  cmac_issue_t                issue,
  output logic                       sum_valid,
  output logic [3:0]                 sum_tag,
  output logic signed [32:0]         sum_re,
  output logic signed [32:0]         sum_im,
  output logic                       acc_valid,
  output logic [3:0]                 acc_tag,
  output logic signed [ACC_BITS-1:0] acc_re,
  output logic signed [ACC_BITS-1:0] acc_im
);

  // STAGE VALIDS
  logic operand_valid;
  logic product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      acc_valid     <= 1'b0;
    end else if (issue.valid || operand_valid || product_valid || sum_valid || acc_valid) begin
      operand_valid <= issue.valid;
      product_valid <= operand_valid;
      sum_valid     <= product_valid;
      acc_valid     <= sum_valid;
    end
  end

  // OPERAND REGISTERS
  logic signed [SAMPLE_BITS-1:0] x [4];
  logic signed [SAMPLE_BITS-1:0] y [4];
  logic [3:0]                    operand_tag;
  logic                          operand_first;
  logic                          operand_sub_re;
  logic                          operand_sub_im;

  always_ff @(posedge clk) begin
    if (issue.valid) begin
      for (int i = 0; i < 4; i++) begin
        x[i] <= issue.x[i];
        y[i] <= issue.y[i];
      end
      operand_tag    <= issue.tag;
      operand_first  <= issue.first;
      operand_sub_re <= issue.sub_re;
      operand_sub_im <= issue.sub_im;
    end
  end

  // PRODUCT REGISTERS
  // Each multiplier keeps two partial products over the upper and lower
  // byte of y, and the sum stage adds them.
  logic signed [23:0] product_high [4];
  logic signed [24:0] product_low [4];
  logic [3:0]         product_tag;
  logic               product_first;
  logic               product_sub_re;
  logic               product_sub_im;
  logic               product_add_re;  // inverted twin of product_sub_re
  logic               product_add_im;

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      for (int i = 0; i < 4; i++) begin
        product_high[i] <= x[i] * $signed(y[i][15:8]);
        product_low[i]  <= x[i] * $signed({1'b0, y[i][7:0]});
      end
      product_tag    <= operand_tag;
      product_first  <= operand_first;
      product_sub_re <= operand_sub_re;
      product_sub_im <= operand_sub_im;
      product_add_re <= !operand_sub_re;
      product_add_im <= !operand_sub_im;
    end
  end

  // SUM REGISTERS
  // The four partial products are reduced carry-save to two words, so the
  // stage has a single carry chain. A subtracted pair enters inverted and
  // its two +1 corrections fill the free low bits of the carry words. The
  // subtract flag is held twice, inverted in one copy so that synthesis
  // keeps both, and each copy drives one of the two inverted words.
  logic        subtract [2];
  logic        subtract_low [2];
  logic [32:0] sum_part [2][4];
  logic [32:0] first_save [2];
  logic [32:0] first_carry [2];
  logic [32:0] sum_save [2];
  logic [32:0] sum_carry [2];
  logic        sum_first;

  assign subtract[0]     = product_sub_re;
  assign subtract[1]     = product_sub_im;
  assign subtract_low[0] = !product_add_re;
  assign subtract_low[1] = !product_add_im;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sum_part[i][0] = 33'(product_high[2*i]) << 8;
      sum_part[i][1] = 33'(product_low[2*i]);
      sum_part[i][2] = (33'(product_high[2*i+1]) << 8) ^ {33{subtract[i]}};
      sum_part[i][3] = 33'(product_low[2*i+1]) ^ {33{subtract_low[i]}};

      first_save[i]  = sum_part[i][0] ^ sum_part[i][1] ^ sum_part[i][2];
      first_carry[i] = {(sum_part[i][0][31:0] & sum_part[i][1][31:0]) |
                        (sum_part[i][0][31:0] & sum_part[i][2][31:0]) |
                        (sum_part[i][1][31:0] & sum_part[i][2][31:0]), subtract[i]};
      sum_save[i]    = first_save[i] ^ first_carry[i] ^ sum_part[i][3];
      sum_carry[i]   = {(first_save[i][31:0] & first_carry[i][31:0]) |
                        (first_save[i][31:0] & sum_part[i][3][31:0]) |
                        (first_carry[i][31:0] & sum_part[i][3][31:0]), subtract_low[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_re    <= sum_save[0] + sum_carry[0];
      sum_im    <= sum_save[1] + sum_carry[1];
      sum_tag   <= product_tag;
      sum_first <= product_first;
    end
  end

  // ACCUMULATORS
  // The first-term select sits behind the adders, off their carry chains.
  logic signed [ACC_BITS-1:0] acc_sum_re;
  logic signed [ACC_BITS-1:0] acc_sum_im;

  assign acc_sum_re = acc_re + ACC_BITS'(sum_re);
  assign acc_sum_im = acc_im + ACC_BITS'(sum_im);

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      acc_re  <= sum_first ? ACC_BITS'(sum_re) : acc_sum_re;
      acc_im  <= sum_first ? ACC_BITS'(sum_im) : acc_sum_im;
      acc_tag <= sum_tag;
    end
  end

endmodule
