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
    MAGNITUDE,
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
  logic signed [15:0]         lag_re;          // a[m]
  logic signed [15:0]         lag_im;
  logic signed [15:0]         kappa_re;
  logic signed [15:0]         kappa_im;
  logic signed [29:0]         error_high;
  logic signed [ACC_BITS-1:0] error_low;
  logic                       clamp;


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

  // Indices are registered first, then the operands are read
  typedef enum logic [2:0] {
    ISSUE_NONE,
    ISSUE_SUM,
    ISSUE_SQUARE,
    ISSUE_UPDATE,
    ISSUE_ERROR_HIGH,
    ISSUE_ERROR_LOW
  } issue_kind_t;

  issue_kind_t issue_kind;
  issue_kind_t select_kind;
  logic        select_first;
  logic [3:0]  select_tag;
  logic [3:0]  select_coefficient;
  logic [3:0]  select_lag;

  always_comb begin
    issue_kind = ISSUE_NONE;
    if (state == SUM_ISSUE) begin
      issue_kind = ISSUE_SUM;
    end else if (state == SQUARE_ISSUE) begin
      issue_kind = ISSUE_SQUARE;
    end else if (state == UPDATE_ISSUE) begin
      if (step < m - 4'd1) begin
        issue_kind = ISSUE_UPDATE;
      end else if (step == m - 4'd1) begin
        issue_kind = ISSUE_ERROR_HIGH;
      end else begin
        issue_kind = ISSUE_ERROR_LOW;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_kind <= ISSUE_NONE;
    end else if (issue_kind != ISSUE_NONE || select_kind != ISSUE_NONE) begin
      select_kind <= issue_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_kind != ISSUE_NONE) begin
      select_first       <= (step == 4'd0);
      select_tag         <= update_index;
      select_coefficient <= sum_index;
      select_lag         <= (state == SUM_ISSUE) ? m - sum_index : m - update_index;
      if (state == SUM_ISSUE) begin
        select_tag <= {1'b0, (sum_index == m - 4'd1) ? TAG_LAST : TAG_TAP};
      end
    end
  end

  cmac_issue_t issue_next;

  always_comb begin
    issue_next = '0;
    case (select_kind)
      ISSUE_SUM: begin
        issue_next.valid  = 1'b1;
        issue_next.first  = select_first;
        issue_next.sub_re = 1'b1;
        issue_next.tag    = select_tag;
        issue_next.x[0]   = h_re[select_coefficient];
        issue_next.x[1]   = h_im[select_coefficient];
        issue_next.x[2]   = h_re[select_coefficient];
        issue_next.x[3]   = h_im[select_coefficient];
        issue_next.y[0]   = a_re[select_lag];
        issue_next.y[1]   = a_im[select_lag];
        issue_next.y[2]   = a_im[select_lag];
        issue_next.y[3]   = a_re[select_lag];
      end
      ISSUE_SQUARE: begin
        issue_next.valid  = 1'b1;
        issue_next.first  = 1'b1;
        issue_next.sub_im = 1'b1;
        issue_next.tag    = TAG_SQUARE;
        issue_next.x[0]   = kappa_re;
        issue_next.x[1]   = kappa_im;
        issue_next.y[0]   = kappa_re;
        issue_next.y[1]   = kappa_im;
      end
      ISSUE_UPDATE, ISSUE_ERROR_HIGH, ISSUE_ERROR_LOW: begin
        issue_next.valid  = 1'b1;
        issue_next.first  = 1'b1;
        issue_next.sub_im = 1'b1;
        issue_next.x[0]   = kappa_re;
        issue_next.x[1]   = kappa_im;
        issue_next.x[2]   = kappa_im;
        issue_next.x[3]   = kappa_re;
        if (select_kind == ISSUE_UPDATE) begin
          issue_next.tag  = select_tag;
          issue_next.y[0] = h_re[select_lag];
          issue_next.y[1] = h_im[select_lag];
          issue_next.y[2] = h_re[select_lag];
          issue_next.y[3] = h_im[select_lag];
        end else if (select_kind == ISSUE_ERROR_HIGH) begin
          issue_next.tag  = TAG_ERROR_HIGH;
          issue_next.y[0] = residual_high_re;
          issue_next.y[1] = residual_high_im;
        end else begin
          issue_next.tag  = TAG_ERROR_LOW;
          issue_next.y[0] = residual_low_re;
          issue_next.y[1] = residual_low_im;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmac_issue <= '0;
    end else if (issue_next.valid || cmac_issue.valid) begin
      cmac_issue <= issue_next;
    end
  end

  // DIVISIONS
  // Clamp divisor D = max(|re|, |im|) + ((min + 1) >> 1)
  logic [ACC_BITS-1:0] larger;
  logic [ACC_BITS-1:0] smaller;
  logic [DEN_BITS-1:0] clamp_divisor;
  logic [NUM_BITS-1:0] clamp_numerator_re;
  logic [NUM_BITS-1:0] clamp_numerator_im;

  assign clamp_divisor = DEN_BITS'(larger + ((smaller + 40'd1) >> 1));

  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      magnitude_re <= residual_re[ACC_BITS-1] ? -residual_re : residual_re;
      magnitude_im <= residual_im[ACC_BITS-1] ? -residual_im : residual_im;
    end
    if (state == RANGE) begin
      larger             <= (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
      smaller            <= (magnitude_re > magnitude_im) ? magnitude_im : magnitude_re;
      clamp_numerator_re <= (NUM_BITS'(magnitude_re) << 14) - (NUM_BITS'(magnitude_re) << 4);
      clamp_numerator_im <= (NUM_BITS'(magnitude_im) << 14) - (NUM_BITS'(magnitude_im) << 4);
    end
  end

  assign div_request = (state == DIVIDE_ASK) || (state == CLAMP_ASK);

  always_comb begin
    div_args      = '0;
    div_args.bits = 4'd14;
    if (state == CLAMP_ASK) begin
      div_args.num0 = clamp_numerator_re;
      div_args.num1 = clamp_numerator_im;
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
            state <= MAGNITUDE;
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
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          state <= RANGE;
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
  // Coefficient corrections are subtracted and then saturated and written,
  // one stage each after they return
  logic                       correction_valid;
  logic                       correction_next;
  logic [3:0]                 correction_tag;
  logic signed [26:0]         correction_re;
  logic signed [26:0]         correction_im;
  logic                       difference_valid;
  logic [3:0]                 difference_tag;
  logic signed [27:0]         difference_re;
  logic signed [27:0]         difference_im;

  assign correction_next = (state == UPDATE_ISSUE || state == UPDATE_WAIT) && update_result && !square_too_large &&
                           acc_tag != TAG_ERROR_HIGH && acc_tag != TAG_ERROR_LOW;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
    end else if (correction_next || correction_valid) begin
      correction_valid <= correction_next;
    end
  end

  always_ff @(posedge clk) begin
    if (correction_next) begin
      correction_tag <= acc_tag;
      correction_re  <= 27'(acc_re >>> 14);
      correction_im  <= 27'(acc_im >>> 14);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else if (correction_valid || difference_valid) begin
      difference_valid <= correction_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (correction_valid) begin
      difference_tag <= correction_tag;
      difference_re  <= 28'(h_re[correction_tag]) - 28'(correction_re);
      difference_im  <= 28'(h_im[correction_tag]) - 28'(correction_im);
    end
  end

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
    if (state == CHECK) begin
      lag_re <= a_re[m];
      lag_im <= a_im[m];
    end
    if (state == SUM_WAIT && acc_valid) begin
      residual_re <= (ACC_BITS'(lag_re) <<< 12) - acc_re;
      residual_im <= (ACC_BITS'(lag_im) <<< 12) - acc_im;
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
      end
    end

    if (difference_valid) begin
      h_re[difference_tag] <= saturate(ACC_BITS'(difference_re));
      h_im[difference_tag] <= saturate(ACC_BITS'(difference_im));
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
