// Levinson-Durbin recursion with the reflection clamp, on one CMAC and the divider.
module lane_levinson
  import gre_lane_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [3:0]                 lag_limit,
  input  logic signed [15:0]         a_re [ORDER_MAX+1],
  input  logic signed [15:0]         a_im [ORDER_MAX+1],
  output logic                       div_request,
  output div_args_t                  div_args,
  input  logic                       div_grant,
  input  logic                       div_done,
  input  logic [QUO_BITS-1:0]        div_quotient0,
  input  logic [QUO_BITS-1:0]        div_quotient1,
  output cmac_issue_t                cmac_issue,
  input  logic                       acc_valid,
  input  logic [3:0]                 acc_tag,
  input  logic signed [ACC_BITS-1:0] acc_re,
  input  logic signed [ACC_BITS-1:0] acc_im,
  output logic signed [15:0]         h_re [ORDER_MAX+1],
  output logic signed [15:0]         h_im [ORDER_MAX+1],
  output logic [3:0]                 order,
  output logic                       clamped,
  output logic                       done
);

  localparam logic [3:0] TAG_SQUARE     = 4'd13;
  localparam logic [3:0] TAG_ERROR_HIGH = 4'd14;
  localparam logic [3:0] TAG_ERROR_LOW  = 4'd15;

  function automatic logic signed [15:0] saturate(input logic signed [ACC_BITS-1:0] value);
    if (value > 40'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -40'sd32768) begin
      saturate = -16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    SUM_ISSUE,
    SUM_WAIT,
    RANGE,
    DIVIDE_ASK,
    DIVIDE_WAIT,
    SQUARE_ISSUE,
    CLAMP_ASK,
    CLAMP_WAIT,
    UPDATE_ISSUE,
    UPDATE_WAIT,
    NEXT
  } state_t;

  state_t                     state;
  logic [3:0]                 m;
  logic [3:0]                 step;
  logic [3:0]                 received;
  logic [3:0]                 update_count;
  logic signed [29:0]         error;
  logic signed [ACC_BITS-1:0] residual_re;     // acc of the recursion
  logic signed [ACC_BITS-1:0] residual_im;
  logic [ACC_BITS-1:0]        magnitude_re;
  logic [ACC_BITS-1:0]        magnitude_im;
  logic signed [15:0]         kappa_re;
  logic signed [15:0]         kappa_im;
  logic signed [29:0]         error_high;
  logic signed [ACC_BITS-1:0] error_low;
  logic                       clamp;

  assign magnitude_re = residual_re[ACC_BITS-1] ? -residual_re : residual_re;
  assign magnitude_im = residual_im[ACC_BITS-1] ? -residual_im : residual_im;

  // ISSUE ORDER
  // Update products go out in pairs (i, m-i), so each coefficient is read
  // before the result that overwrites it returns.
  logic [3:0] sum_index;
  logic [3:0] update_index;

  assign sum_index    = step + 4'd1;
  assign update_index = step[0] ? m - 4'd1 - (step >> 1) : 4'd1 + (step >> 1);
  assign update_count = m - 4'd1 + (clamp ? 4'd0 : 4'd2);

  // Error update split: residual = high * 2^14 + low, low unsigned
  logic signed [15:0] residual_high_re;
  logic signed [15:0] residual_high_im;
  logic signed [15:0] residual_low_re;
  logic signed [15:0] residual_low_im;

  assign residual_high_re = 16'(residual_re >>> 14);
  assign residual_high_im = 16'(residual_im >>> 14);
  assign residual_low_re  = {2'b00, residual_re[13:0]};
  assign residual_low_im  = {2'b00, residual_im[13:0]};

  always_comb begin
    cmac_issue = '0;
    case (state)
      SUM_ISSUE: begin
        cmac_issue.valid  = 1'b1;
        cmac_issue.first  = (step == 4'd0);
        cmac_issue.sub_re = 1'b1;
        cmac_issue.tag    = {1'b0, (sum_index == m - 4'd1) ? TAG_LAST : TAG_TAP};
        cmac_issue.x[0]   = h_re[sum_index];
        cmac_issue.x[1]   = h_im[sum_index];
        cmac_issue.x[2]   = h_re[sum_index];
        cmac_issue.x[3]   = h_im[sum_index];
        cmac_issue.y[0]   = a_re[m - sum_index];
        cmac_issue.y[1]   = a_im[m - sum_index];
        cmac_issue.y[2]   = a_im[m - sum_index];
        cmac_issue.y[3]   = a_re[m - sum_index];
      end
      SQUARE_ISSUE: begin
        cmac_issue.valid  = 1'b1;
        cmac_issue.first  = 1'b1;
        cmac_issue.sub_im = 1'b1;
        cmac_issue.tag    = TAG_SQUARE;
        cmac_issue.x[0]   = kappa_re;
        cmac_issue.x[1]   = kappa_im;
        cmac_issue.y[0]   = kappa_re;
        cmac_issue.y[1]   = kappa_im;
      end
      UPDATE_ISSUE: begin
        cmac_issue.valid  = 1'b1;
        cmac_issue.first  = 1'b1;
        cmac_issue.sub_im = 1'b1;
        cmac_issue.x[0]   = kappa_re;
        cmac_issue.x[1]   = kappa_im;
        cmac_issue.x[2]   = kappa_im;
        cmac_issue.x[3]   = kappa_re;
        if (step < m - 4'd1) begin
          cmac_issue.tag  = update_index;
          cmac_issue.y[0] = h_re[m - update_index];
          cmac_issue.y[1] = h_im[m - update_index];
          cmac_issue.y[2] = h_re[m - update_index];
          cmac_issue.y[3] = h_im[m - update_index];
        end else if (step == m - 4'd1) begin
          cmac_issue.tag  = TAG_ERROR_HIGH;
          cmac_issue.y[0] = residual_high_re;
          cmac_issue.y[1] = residual_high_im;
        end else begin
          cmac_issue.tag  = TAG_ERROR_LOW;
          cmac_issue.y[0] = residual_low_re;
          cmac_issue.y[1] = residual_low_im;
        end
      end
      default: begin
      end
    endcase
  end

  // DIVISIONS
  // Clamp divisor D = max(|re|, |im|) + ((min + 1) >> 1)
  logic [ACC_BITS-1:0] larger;
  logic [ACC_BITS-1:0] smaller;
  logic [DEN_BITS-1:0] clamp_divisor;

  assign larger        = (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
  assign smaller       = (magnitude_re > magnitude_im) ? magnitude_im : magnitude_re;
  assign clamp_divisor = DEN_BITS'(larger + ((smaller + 40'd1) >> 1));

  assign div_request = (state == DIVIDE_ASK) || (state == CLAMP_ASK);

  always_comb begin
    div_args      = '0;
    div_args.bits = 4'd14;
    if (state == CLAMP_ASK) begin
      div_args.num0 = (NUM_BITS'(magnitude_re) << 14) - (NUM_BITS'(magnitude_re) << 4);
      div_args.num1 = (NUM_BITS'(magnitude_im) << 14) - (NUM_BITS'(magnitude_im) << 4);
      div_args.den  = clamp_divisor;
    end else begin
      div_args.num0 = NUM_BITS'(magnitude_re) << 14;
      div_args.num1 = NUM_BITS'(magnitude_im) << 14;
      div_args.den  = DEN_BITS'(error);
    end
  end

  logic signed [15:0] quotient_re;
  logic signed [15:0] quotient_im;

  assign quotient_re = residual_re[ACC_BITS-1] ? -16'(div_quotient0) : 16'(div_quotient0);
  assign quotient_im = residual_im[ACC_BITS-1] ? -16'(div_quotient1) : 16'(div_quotient1);

  // SEQUENCE
  logic overflow;
  logic square_result;
  logic square_too_large;
  logic update_result;

  assign square_result    = acc_valid && (acc_tag == TAG_SQUARE);
  assign square_too_large = square_result && (acc_re >= 40'sd268435456);
  assign update_result    = acc_valid && (acc_tag != TAG_SQUARE);

  // Error power is positive here, so an unsigned compare is exact
  assign overflow = (magnitude_re >= ACC_BITS'(error)) || (magnitude_im >= ACC_BITS'(error));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      done    <= 1'b0;
      order   <= '0;
      clamped <= 1'b0;
      m       <= '0;
      step    <= '0;
      clamp   <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            order   <= '0;
            clamped <= 1'b0;
            m       <= 4'd1;
            if (a_re[0] == 16'sd0 || lag_limit == 4'd0) begin
              done <= 1'b1;
            end else begin
              state <= CHECK;
            end
          end
        end
        CHECK: begin
          step  <= '0;
          clamp <= 1'b0;
          if (error <= 30'sd0) begin
            state <= IDLE;
            done  <= 1'b1;
          end else if (m == 4'd1) begin
            state <= RANGE;
          end else begin
            state <= SUM_ISSUE;
          end
        end
        SUM_ISSUE: begin
          step <= step + 4'd1;
          if (sum_index == m - 4'd1) begin
            state <= SUM_WAIT;
          end
        end
        SUM_WAIT: begin
          if (acc_valid && acc_tag[2:0] == TAG_LAST) begin
            state <= RANGE;
          end
        end
        RANGE: begin
          state <= overflow ? CLAMP_ASK : DIVIDE_ASK;
        end
        DIVIDE_ASK: begin
          if (div_grant) begin
            state <= DIVIDE_WAIT;
          end
        end
        DIVIDE_WAIT: begin
          if (div_done) begin
            state <= SQUARE_ISSUE;
          end
        end
        // The update goes out behind the magnitude check and is dropped
        // if the check fails; its results return after the check's.
        SQUARE_ISSUE: begin
          step  <= '0;
          state <= UPDATE_ISSUE;
        end
        CLAMP_ASK: begin
          clamp <= 1'b1;
          if (div_grant) begin
            state <= CLAMP_WAIT;
          end
        end
        CLAMP_WAIT: begin
          step <= '0;
          if (div_done) begin
            state <= (m == 4'd1) ? NEXT : UPDATE_ISSUE;
          end
        end
        UPDATE_ISSUE: begin
          step <= step + 4'd1;
          if (square_too_large) begin
            state <= CLAMP_ASK;
          end else if (step + 4'd1 == update_count) begin
            state <= UPDATE_WAIT;
          end
        end
        UPDATE_WAIT: begin
          if (square_too_large) begin
            state <= CLAMP_ASK;
          end else if (received == update_count) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          order <= m;
          if (clamp) begin
            clamped <= 1'b1;
            state   <= IDLE;
            done    <= 1'b1;
          end else if (m == lag_limit) begin
            state <= IDLE;
            done  <= 1'b1;
          end else begin
            m     <= m + 4'd1;
            state <= CHECK;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      error <= 30'(a_re[0]) <<< 12;
      for (int i = 0; i <= ORDER_MAX; i++) begin
        h_re[i] <= '0;
        h_im[i] <= '0;
      end
    end

    if (state == CHECK && m == 4'd1) begin
      residual_re <= ACC_BITS'(a_re[1]) <<< 12;
      residual_im <= ACC_BITS'(a_im[1]) <<< 12;
    end
    if (state == SUM_WAIT && acc_valid) begin
      residual_re <= (ACC_BITS'(a_re[m]) <<< 12) - acc_re;
      residual_im <= (ACC_BITS'(a_im[m]) <<< 12) - acc_im;
    end

    if ((state == DIVIDE_WAIT || state == CLAMP_WAIT) && div_done) begin
      kappa_re <= quotient_re;
      kappa_im <= quotient_im;
    end

    if (state == UPDATE_ISSUE || state == UPDATE_WAIT) begin
      if (state == UPDATE_ISSUE && step == 4'd0) begin
        received <= '0;
      end else if (update_result) begin
        received <= received + 4'd1;
      end
    end else begin
      received <= '0;
    end

    if ((state == UPDATE_ISSUE || state == UPDATE_WAIT) && update_result && !square_too_large) begin
      if (acc_tag == TAG_ERROR_HIGH) begin
        error_high <= 30'(acc_re);
      end else if (acc_tag == TAG_ERROR_LOW) begin
        error_low <= acc_re;
      end else begin
        h_re[acc_tag] <= saturate(ACC_BITS'(h_re[acc_tag]) - (acc_re >>> 14));
        h_im[acc_tag] <= saturate(ACC_BITS'(h_im[acc_tag]) - (acc_im >>> 14));
      end
    end

    if (state == NEXT) begin
      h_re[m] <= kappa_re >>> 2;
      h_im[m] <= kappa_im >>> 2;
      if (!clamp) begin
        error <= error - error_high - 30'(error_low >>> 14);
      end
    end
  end

endmodule
