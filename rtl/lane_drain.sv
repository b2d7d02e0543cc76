// Drain of the processed bank into the output register, two chirps a beat.
module lane_drain
  import gre_lane_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              bin_long,
  input  logic              repaired,
  input  logic              flagged,
  input  logic [10:0]       tag,
  input  logic signed [9:0] forward_front,
  input  logic signed [9:0] backward_front,
  output logic [7:0]        mask_index,
  input  logic              mask_clean,
  output bank_request_t     bank_request,
  input  logic              bank_grant,
  input  logic [31:0]       bank_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [63:0]       out_data,
  output logic              out_last,
  output logic              out_repaired,
  output logic              out_flagged,
  output logic [10:0]       out_tag,
  output logic              active,
  output logic              finished
);

  logic [8:0] chirp;
  logic [2:0] credits;
  logic       chirp_final;
  logic       reading;
  logic       leave;
  logic signed [9:0] chirp_signed;

  assign mask_index = chirp[7:0];
  assign leave      = out_valid && out_ready;
  assign chirp_signed = {1'b0, chirp};

  // A corrupted chirp is final once both recurrences have passed it.
  assign chirp_final = !out_repaired || mask_clean ||
                       ((forward_front > chirp_signed) && (backward_front < chirp_signed));
  assign reading     = active && (chirp != (bin_long ? 9'd256 : 9'd128)) && chirp_final && (credits != 3'd0);

  always_comb begin
    bank_request       = '0;
    bank_request.valid = reading;
    bank_request.addr  = chirp[7:0];
  end

  // READ ISSUE
  // Credits cover the staging pair and the output register, so a read is
  // only issued when its data has a place to land.
  logic [1:0] land_valid;
  logic [1:0] land_odd;
  logic [1:0] land_last;
  logic       granted;

  assign granted = reading && bank_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      chirp      <= '0;
      credits    <= 3'd4;
      land_valid <= '0;
    end else if (start || active) begin
      if (start) begin
        active  <= 1'b1;
        chirp   <= '0;
        credits <= 3'd4;
      end else begin
        if (granted) begin
          chirp <= chirp + 9'd1;
        end
        credits <= credits - 3'(granted) + (leave ? 3'd2 : 3'd0);
        if (leave && out_last) begin
          active <= 1'b0;
        end
      end
      land_valid <= {land_valid[0], granted};
    end
  end

  always_ff @(posedge clk) begin
    if (granted || land_valid[0]) begin
      land_odd  <= {land_odd[0], chirp[0]};
      land_last <= {land_last[0], chirp == (bin_long ? 9'd255 : 9'd127)};
    end
  end

  // STAGING AND OUTPUT REGISTER
  logic [31:0] low;
  logic [31:0] high;
  logic        low_valid;
  logic        high_valid;
  logic        high_last;
  logic        out_free;
  logic        arrive_even;
  logic        arrive_odd;
  logic        bypass;
  logic        from_staging;

  assign out_free     = !out_valid || out_ready;
  assign arrive_even  = land_valid[1] && !land_odd[1];
  assign arrive_odd   = land_valid[1] && land_odd[1];
  assign from_staging = low_valid && high_valid && out_free;
  assign bypass       = arrive_odd && low_valid && !high_valid && out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid  <= 1'b0;
      high_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else if (start || land_valid[1] || low_valid || out_valid) begin
      if (start) begin
        low_valid  <= 1'b0;
        high_valid <= 1'b0;
      end else begin
        if (arrive_even) begin
          low_valid <= 1'b1;
        end else if (bypass || from_staging) begin
          low_valid <= 1'b0;
        end
        if (arrive_odd && !bypass) begin
          high_valid <= 1'b1;
        end else if (from_staging) begin
          high_valid <= 1'b0;
        end
      end
      if (bypass || from_staging) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_even) begin
      low <= bank_data;
    end
    if (arrive_odd && !bypass) begin
      high      <= bank_data;
      high_last <= land_last[1];
    end
    if (bypass) begin
      out_data <= {bank_data, low};
      out_last <= land_last[1];
    end else if (from_staging) begin
      out_data <= {high, low};
      out_last <= high_last;
    end
  end

  // BIN FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_repaired <= 1'b0;
      out_flagged  <= 1'b0;
      out_tag      <= '0;
    end else if (start) begin
      out_repaired <= repaired;
      out_flagged  <= flagged;
      out_tag      <= tag;
    end
  end

  assign finished = leave && out_last;

endmodule
