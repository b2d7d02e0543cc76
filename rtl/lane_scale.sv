// Lag scaling by clean-pair reciprocals and block floating point.
module lane_scale
  import gre_lane_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start_reciprocal,
  input  logic                       start_scale,
  input  logic [8:0]                 pairs [ORDER_MAX+1],
  input  logic [3:0]                 lag_limit,
  output logic                       div_request,
  output div_args_t                  div_args,
  input  logic                       div_grant,
  input  logic                       div_done,
  input  logic [QUO_BITS-1:0]        div_quotient,
  input  logic signed [ACC_BITS-1:0] r_re [ORDER_MAX+1],
  input  logic signed [ACC_BITS-1:0] r_im [ORDER_MAX+1],
  output cmac_issue_t                cmac_issue,
  input  logic                       acc_valid,
  input  logic [3:0]                 acc_tag,
  input  logic signed [ACC_BITS-1:0] acc_re,
  input  logic signed [ACC_BITS-1:0] acc_im,
  output logic signed [15:0]         a_re [ORDER_MAX+1],
  output logic signed [15:0]         a_im [ORDER_MAX+1],
  output logic                       reciprocal_done,
  output logic                       done
);

  function automatic logic [5:0] bit_length(input logic [ACC_BITS-1:0] value);
    bit_length = '0;
    for (int i = 0; i < ACC_BITS; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  // Saturated value >>> shift. The shifted value leaves the 16-bit range
  // exactly when a bit of the value at or above 15 + shift differs from its
  // sign, so that test runs beside the shifter on a precomputed mask.
  function automatic logic signed [15:0] scale_lag(input logic signed [ACC_BITS-1:0] value,
                                                   input logic [5:0]                 shift,
                                                   input logic [ACC_BITS-1:0]        mask);
    logic signed [15:0] shifted;
    shifted = 16'(value >>> shift);
    if (|((value ^ {ACC_BITS{value[ACC_BITS-1]}}) & mask)) begin
      scale_lag = value[ACC_BITS-1] ? -16'sh8000 : 16'sh7fff;
    end else begin
      scale_lag = shifted;
    end
  endfunction

  // RECIPROCALS
  // d[k] = floor(2^(14 + t[k]) / P[k]) with t[k] = floor(log2 P[k]).
  typedef enum logic [1:0] {
    RECIPROCAL_IDLE,
    RECIPROCAL_ASK,
    RECIPROCAL_WAIT
  } reciprocal_state_t;

  reciprocal_state_t reciprocal_state;
  logic [3:0]        reciprocal_lag;
  logic [3:0]        log2_pairs [ORDER_MAX+1];
  logic [14:0]       reciprocal [ORDER_MAX+1];
  logic [8:0]        pair_count;
  logic [3:0]        pair_log2;

  // The pair count of the next lag is registered as the lag advances
  always_ff @(posedge clk) begin
    if (reciprocal_state == RECIPROCAL_IDLE && start_reciprocal) begin
      pair_count <= pairs[0];
    end else if (reciprocal_state == RECIPROCAL_WAIT && div_done && reciprocal_lag != lag_limit) begin
      pair_count <= pairs[reciprocal_lag + 4'd1];
    end
  end

  always_comb begin
    pair_log2 = '0;
    for (int i = 0; i < 9; i++) begin
      if (pair_count[i]) begin
        pair_log2 = 4'(i);
      end
    end
  end

  assign div_request = (reciprocal_state == RECIPROCAL_ASK);

  always_comb begin
    div_args      = '0;
    div_args.num0 = NUM_BITS'(1) << (5'd14 + 5'(pair_log2));
    div_args.den  = DEN_BITS'(pair_count);
    div_args.bits = 4'd15;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_state <= RECIPROCAL_IDLE;
      reciprocal_lag   <= '0;
      reciprocal_done  <= 1'b0;
    end else begin
      case (reciprocal_state)
        RECIPROCAL_IDLE: begin
          if (start_reciprocal) begin
            reciprocal_state <= RECIPROCAL_ASK;
            reciprocal_lag   <= '0;
            reciprocal_done  <= 1'b0;
          end
        end
        RECIPROCAL_ASK: begin
          if (div_grant) begin
            reciprocal_state <= RECIPROCAL_WAIT;
          end
        end
        RECIPROCAL_WAIT: begin
          if (div_done) begin
            if (reciprocal_lag == lag_limit) begin
              reciprocal_state <= RECIPROCAL_IDLE;
              reciprocal_done  <= 1'b1;
            end else begin
              reciprocal_state <= RECIPROCAL_ASK;
              reciprocal_lag   <= reciprocal_lag + 4'd1;
            end
          end
        end
        default: begin
          reciprocal_state <= RECIPROCAL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reciprocal_state == RECIPROCAL_WAIT && div_done) begin
      reciprocal[reciprocal_lag] <= div_quotient[14:0];
      log2_pairs[reciprocal_lag] <= pair_log2;
    end
  end

  // SCALING
  typedef enum logic [2:0] {
    SCALE_IDLE,
    SCALE_FIRST,
    SCALE_WAIT_FIRST,
    SCALE_EXPONENT,
    SCALE_REST,
    SCALE_WAIT_REST
  } scale_state_t;

  scale_state_t               scale_state;
  logic [3:0]                 issue_lag;
  logic [5:0]                 shift_r;
  logic [5:0]                 shift_w;
  logic [5:0]                 shift_rest;      // copy of shift_w for lags 1 and up
  logic [ACC_BITS-1:0]        saturate_mask;
  logic signed [ACC_BITS-1:0] first_w;
  logic [5:0]                 r0_length;
  logic [5:0]                 w0_length;

  assign r0_length = bit_length(r_re[0]);

  // Lag selection and shift by s take one stage each ahead of the CMAC
  logic                       select_valid;
  logic [3:0]                 select_lag;
  logic signed [ACC_BITS-1:0] select_re;
  logic signed [ACC_BITS-1:0] select_im;
  logic [14:0]                select_reciprocal;
  logic                       select_next;

  assign select_next = (scale_state == SCALE_FIRST || scale_state == SCALE_REST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (select_next || select_valid) begin
      select_valid <= select_next;
    end
  end

  // A one-hot copy of the issue lag drives the lag multiplexers
  logic [ORDER_MAX:0]         issue_one_hot;
  logic signed [ACC_BITS-1:0] chosen_re;
  logic signed [ACC_BITS-1:0] chosen_im;
  logic [14:0]                chosen_reciprocal;

  always_comb begin
    chosen_re         = '0;
    chosen_im         = '0;
    chosen_reciprocal = '0;
    for (int k = 0; k <= ORDER_MAX; k++) begin
      if (issue_one_hot[k]) begin
        chosen_re         = chosen_re | r_re[k];
        chosen_im         = chosen_im | r_im[k];
        chosen_reciprocal = chosen_reciprocal | reciprocal[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_next) begin
      select_lag        <= issue_lag;
      select_re         <= chosen_re;
      select_im         <= chosen_im;
      select_reciprocal <= chosen_reciprocal;
    end
  end

  cmac_issue_t issue_next;

  always_comb begin
    issue_next = '0;
    if (select_valid) begin
      issue_next.valid = 1'b1;
      issue_next.first = 1'b1;
      issue_next.tag   = select_lag;
      issue_next.x[0]  = 16'(select_re >>> shift_r);
      issue_next.x[2]  = 16'(select_im >>> shift_r);
      issue_next.y[0]  = {1'b0, select_reciprocal};
      issue_next.y[2]  = {1'b0, select_reciprocal};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmac_issue <= '0;
    end else if (issue_next.valid || cmac_issue.valid) begin
      cmac_issue <= issue_next;
    end
  end

  // Products are shifted by t in their own stage before e is applied
  logic                       w_valid;
  logic [3:0]                 w_tag;
  logic signed [ACC_BITS-1:0] w_re;
  logic signed [ACC_BITS-1:0] w_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (acc_valid || w_valid) begin
      w_valid <= acc_valid && (scale_state != SCALE_IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid && scale_state != SCALE_IDLE) begin
      w_tag <= acc_tag;
      w_re  <= acc_re >>> log2_pairs[acc_tag];
      w_im  <= acc_im >>> log2_pairs[acc_tag];
    end
  end

  assign w0_length = bit_length(w_re);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_state   <= SCALE_IDLE;
      issue_lag     <= '0;
      issue_one_hot <= '0;
      done          <= 1'b0;
    end else begin
      case (scale_state)
        SCALE_IDLE: begin
          if (start_scale) begin
            scale_state   <= SCALE_FIRST;
            issue_lag     <= '0;
            issue_one_hot <= (ORDER_MAX+1)'(1);
            done        <= 1'b0;
          end
        end
        SCALE_FIRST: begin
          scale_state <= SCALE_WAIT_FIRST;
        end
        SCALE_WAIT_FIRST: begin
          if (w_valid) begin
            scale_state <= SCALE_EXPONENT;
          end
        end
        SCALE_EXPONENT: begin
          if (lag_limit == 4'd0) begin
            scale_state <= SCALE_IDLE;
            done        <= 1'b1;
          end else begin
            scale_state   <= SCALE_REST;
            issue_lag     <= 4'd1;
            issue_one_hot <= (ORDER_MAX+1)'(2);
          end
        end
        SCALE_REST: begin
          if (issue_lag == lag_limit) begin
            scale_state <= SCALE_WAIT_REST;
          end else begin
            issue_lag     <= issue_lag + 4'd1;
            issue_one_hot <= issue_one_hot << 1;
          end
        end
        SCALE_WAIT_REST: begin
          if (scaled_valid && scaled_last) begin
            scale_state <= SCALE_IDLE;
            done        <= 1'b1;
          end
        end
        default: begin
          scale_state <= SCALE_IDLE;
        end
      endcase
    end
  end

  // Shift s of r and exponent e of w
  always_ff @(posedge clk) begin
    if (start_scale) begin
      shift_r <= (r0_length > 6'd15) ? r0_length - 6'd15 : 6'd0;
    end
    if (scale_state == SCALE_WAIT_FIRST && w_valid) begin
      first_w <= w_re;
      shift_w <= (w0_length > 6'd14) ? w0_length - 6'd14 : 6'd0;
    end
  end

  // Lags 1 and up return at least five cycles after the exponent stage,
  // so they take the shift and the saturation mask from registers loaded there.
  always_ff @(posedge clk) begin
    if (scale_state == SCALE_EXPONENT) begin
      shift_rest    <= shift_w;
      saturate_mask <= {ACC_BITS{1'b1}} << (6'd15 + shift_w);
    end
  end

  // Lags 1 and up are shifted and saturated in a stage of their own
  logic                     scaled_valid;
  logic [ORDER_MAX:0]       scaled_lag;        // one-hot
  logic                     scaled_last;
  logic signed [15:0]       scaled_re;
  logic signed [15:0]       scaled_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (w_valid || scaled_valid) begin
      scaled_valid <= w_valid && (scale_state == SCALE_REST || scale_state == SCALE_WAIT_REST);
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      scaled_lag  <= (ORDER_MAX+1)'(1) << w_tag;
      scaled_last <= (w_tag == lag_limit);
      scaled_re   <= scale_lag(w_re, shift_rest, saturate_mask);
      scaled_im   <= scale_lag(w_im, shift_rest, saturate_mask);
    end
  end

  // Scaled lags
  // Lag 0 needs no saturation: shift_w brings first_w below 2^14 in
  // magnitude, and a negative first_w is shifted by 26.
  always_ff @(posedge clk) begin
    if (scale_state == SCALE_EXPONENT) begin
      a_re[0] <= 16'(first_w >>> shift_w);
      a_im[0] <= '0;
    end
    for (int k = 1; k <= ORDER_MAX; k++) begin
      if (scaled_valid && scaled_lag[k]) begin
        a_re[k] <= scaled_re;
        a_im[k] <= scaled_im;
      end
    end
  end

endmodule
