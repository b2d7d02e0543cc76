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

  localparam logic [3:0] TAG_ROOT       = 4'd12;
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

  typedef enum logic [4:0] {
    IDLE,
    CHECK,
    SUM_ISSUE,
    SUM_WAIT,
    MAGNITUDE,
    RANGE,
    DIVIDE_ASK,
    DIVIDE_WAIT,
    SQUARE_ISSUE,
    CLAMP_SHIFT,
    CLAMP_NORM,
    CLAMP_LOW,
    CLAMP_HIGH,
    ROOT_WAIT,
    ROOT_STEP,
    ROOT_DONE,
    CLAMP_ASK,
    CLAMP_WAIT,
    UPDATE_ISSUE,
    UPDATE_WAIT,
    NEXT
  } state_t;

  state_t                     state;
  logic [3:0]                 m;
  logic [ORDER_MAX:0]         m_one_hot;
  logic [3:0]                 step;
  logic [3:0]                 received;
  logic [3:0]                 update_count;
  logic signed [29:0]         error;
  logic signed [ACC_BITS-1:0] captured_re;     // CMAC sum of the order
  logic signed [ACC_BITS-1:0] captured_im;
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
  logic [14:0]                norm_re;         // clamp magnitudes normalised, at most 2^14
  logic [14:0]                norm_im;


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
    ISSUE_ERROR_LOW,
    ISSUE_ROOT
  } issue_kind_t;

  issue_kind_t issue_kind;
  issue_kind_t select_kind;
  logic        select_first;
  logic [3:0]  select_tag;
  logic [ORDER_MAX:0] select_coefficient;  // one-hot
  logic [ORDER_MAX:0] select_lag;          // one-hot

  always_comb begin
    issue_kind = ISSUE_NONE;
    if (state == SUM_ISSUE) begin
      issue_kind = ISSUE_SUM;
    end else if (state == SQUARE_ISSUE) begin
      issue_kind = ISSUE_SQUARE;
    end else if (state == CLAMP_LOW) begin
      issue_kind = ISSUE_ROOT;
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
      select_coefficient <= (ORDER_MAX+1)'(1) << sum_index;
      select_lag         <= (ORDER_MAX+1)'(1) << ((state == SUM_ISSUE) ? m - sum_index : m - update_index);
      if (state == SUM_ISSUE) begin
        select_tag <= {1'b0, (sum_index == m - 4'd1) ? TAG_LAST : TAG_TAP};
      end
    end
  end

  // Operand multiplexers
  logic signed [15:0] coefficient_re;
  logic signed [15:0] coefficient_im;
  logic signed [15:0] lag_a_re;
  logic signed [15:0] lag_a_im;
  logic signed [15:0] lag_h_re;
  logic signed [15:0] lag_h_im;

  always_comb begin
    coefficient_re = '0;
    coefficient_im = '0;
    lag_a_re       = '0;
    lag_a_im       = '0;
    lag_h_re       = '0;
    lag_h_im       = '0;
    for (int k = 0; k <= ORDER_MAX; k++) begin
      coefficient_re = coefficient_re | (h_re[k] & {16{select_coefficient[k]}});
      coefficient_im = coefficient_im | (h_im[k] & {16{select_coefficient[k]}});
      lag_a_re       = lag_a_re | (a_re[k] & {16{select_lag[k]}});
      lag_a_im       = lag_a_im | (a_im[k] & {16{select_lag[k]}});
      lag_h_re       = lag_h_re | (h_re[k] & {16{select_lag[k]}});
      lag_h_im       = lag_h_im | (h_im[k] & {16{select_lag[k]}});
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
        issue_next.x[0]   = coefficient_re;
        issue_next.x[1]   = coefficient_im;
        issue_next.x[2]   = coefficient_re;
        issue_next.x[3]   = coefficient_im;
        issue_next.y[0]   = lag_a_re;
        issue_next.y[1]   = lag_a_im;
        issue_next.y[2]   = lag_a_im;
        issue_next.y[3]   = lag_a_re;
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
      ISSUE_ROOT: begin
        issue_next.valid  = 1'b1;
        issue_next.first  = 1'b1;
        issue_next.sub_im = 1'b1;
        issue_next.tag    = TAG_ROOT;
        issue_next.x[0]   = 16'(norm_re);
        issue_next.x[1]   = 16'(norm_im);
        issue_next.y[0]   = 16'(norm_re);
        issue_next.y[1]   = 16'(norm_im);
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
          issue_next.y[0] = lag_h_re;
          issue_next.y[1] = lag_h_im;
          issue_next.y[2] = lag_h_re;
          issue_next.y[3] = lag_h_im;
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
  // The residual and its negation are formed side by side from the captured
  // sum, so the magnitude is a select and the stage has one carry chain.
  logic signed [ACC_BITS-1:0] lag_shifted_re;
  logic signed [ACC_BITS-1:0] lag_shifted_im;
  logic signed [ACC_BITS-1:0] positive_re;
  logic signed [ACC_BITS-1:0] positive_im;
  logic signed [ACC_BITS-1:0] negative_re;
  logic signed [ACC_BITS-1:0] negative_im;

  assign lag_shifted_re = ACC_BITS'(lag_re) <<< 12;
  assign lag_shifted_im = ACC_BITS'(lag_im) <<< 12;
  assign positive_re    = lag_shifted_re - captured_re;
  assign positive_im    = lag_shifted_im - captured_im;
  assign negative_re    = captured_re - lag_shifted_re;
  assign negative_im    = captured_im - lag_shifted_im;

  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      residual_re  <= positive_re;
      residual_im  <= positive_im;
      magnitude_re <= positive_re[ACC_BITS-1] ? negative_re : positive_re;
      magnitude_im <= positive_im[ACC_BITS-1] ? negative_im : positive_im;
    end
  end

  // CLAMP DIVISOR
  // The magnitudes are brought to 14 bits by the leading one of their OR:
  // shifted right by bits - 14 and rounded up, or shifted left. The CMAC
  // squares them, a serial root gives the rounded-up root of the sum, and
  // the root is shifted back after a right shift. The numerator is the
  // magnitude times 2^14 - 16 after a right shift, and the normalised
  // magnitude times it otherwise.
  localparam int SPLIT = 26;

  logic [ACC_BITS-1:0] magnitude_or;
  logic [5:0]          leading_bits;    // bit length of magnitude_or
  logic                shift_right;
  logic [5:0]          right_amount;
  logic [3:0]          left_amount;
  logic [ACC_BITS-1:0] shifted_re;
  logic [ACC_BITS-1:0] shifted_im;
  logic                sticky_re;
  logic                sticky_im;
  logic [ACC_BITS-1:0] low_mask;
  logic [ACC_BITS-1:0] base_re;
  logic [ACC_BITS-1:0] base_im;

  assign magnitude_or = magnitude_re | magnitude_im;

  always_comb begin
    leading_bits = '0;
    for (int i = 0; i < ACC_BITS; i++) begin
      if (magnitude_or[i]) begin
        leading_bits = 6'(i + 1);
      end
    end
  end

  assign low_mask   = ~({ACC_BITS{1'b1}} << right_amount);
  assign shifted_re = magnitude_re >> right_amount;
  assign shifted_im = magnitude_im >> right_amount;
  assign sticky_re  = |(magnitude_re & low_mask);
  assign sticky_im  = |(magnitude_im & low_mask);
  assign base_re    = shift_right ? magnitude_re : ACC_BITS'(norm_re);
  assign base_im    = shift_right ? magnitude_im : ACC_BITS'(norm_im);

  always_ff @(posedge clk) begin
    if (state == CLAMP_SHIFT) begin
      shift_right  <= (leading_bits > 6'd14);
      right_amount <= (leading_bits > 6'd14) ? leading_bits - 6'd14 : 6'd0;
      left_amount  <= (leading_bits > 6'd14) ? 4'd0 : 4'(6'd14 - leading_bits);
    end
    if (state == CLAMP_NORM) begin
      if (shift_right) begin
        norm_re <= 15'(shifted_re) + 15'(sticky_re);
        norm_im <= 15'(shifted_im) + 15'(sticky_im);
      end else begin
        norm_re <= 15'(magnitude_re[13:0] << left_amount);
        norm_im <= 15'(magnitude_im[13:0] << left_amount);
      end
    end
  end

  // Serial root: two bits of the square a cycle, remainder kept
  logic [29:0] root_square;
  logic [14:0] root_value;
  logic [17:0] root_rest;
  logic [17:0] rest_shifted;
  logic [17:0] root_trial;
  logic        root_fits;
  logic [3:0]  root_steps;

  assign rest_shifted = {root_rest[15:0], root_square[29:28]};
  assign root_trial   = {1'b0, root_value, 2'b01};
  assign root_fits    = (rest_shifted >= root_trial);

  always_ff @(posedge clk) begin
    if (state == ROOT_WAIT) begin
      root_square <= acc_re[29:0];
      root_value  <= '0;
      root_rest   <= '0;
      root_steps  <= 4'd14;
    end
    if (state == ROOT_STEP) begin
      root_square <= root_square << 2;
      root_value  <= {root_value[13:0], root_fits};
      root_rest   <= root_fits ? rest_shifted - root_trial : rest_shifted;
      root_steps  <= root_steps - 4'd1;
    end
  end

  logic [DEN_BITS-1:0] clamp_divisor;
  logic [NUM_BITS-1:0] clamp_numerator_re;
  logic [NUM_BITS-1:0] clamp_numerator_im;
  logic [NUM_BITS-1:0] scaled_high_re;
  logic [NUM_BITS-1:0] scaled_high_im;
  logic [NUM_BITS-1:0] scaled_low_re;
  logic [NUM_BITS-1:0] scaled_low_im;
  logic                borrow_re;
  logic                borrow_im;

  assign scaled_high_re = NUM_BITS'(base_re) << 14;
  assign scaled_high_im = NUM_BITS'(base_im) << 14;
  assign scaled_low_re  = NUM_BITS'(base_re) << 4;
  assign scaled_low_im  = NUM_BITS'(base_im) << 4;

  // The numerator takes two cycles, the low halves first, to keep the wide
  // carry chains short.
  always_ff @(posedge clk) begin
    if (state == CLAMP_LOW) begin
      {borrow_re, clamp_numerator_re[SPLIT-1:0]} <= {1'b0, scaled_high_re[SPLIT-1:0]} - {1'b0, scaled_low_re[SPLIT-1:0]};
      {borrow_im, clamp_numerator_im[SPLIT-1:0]} <= {1'b0, scaled_high_im[SPLIT-1:0]} - {1'b0, scaled_low_im[SPLIT-1:0]};
    end
    if (state == CLAMP_HIGH) begin
      clamp_numerator_re[NUM_BITS-1:SPLIT] <= scaled_high_re[NUM_BITS-1:SPLIT] - scaled_low_re[NUM_BITS-1:SPLIT] -
                                             (NUM_BITS-SPLIT)'(borrow_re);
      clamp_numerator_im[NUM_BITS-1:SPLIT] <= scaled_high_im[NUM_BITS-1:SPLIT] - scaled_low_im[NUM_BITS-1:SPLIT] -
                                             (NUM_BITS-SPLIT)'(borrow_im);
    end
    if (state == ROOT_DONE) begin
      clamp_divisor <= DEN_BITS'({22'd0, root_value + 15'(root_rest != 18'd0)} << right_amount);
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
      m_one_hot <= '0;
      step    <= '0;
      clamp   <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            order   <= '0;
            clamped <= 1'b0;
            m         <= 4'd1;
            m_one_hot <= (ORDER_MAX+1)'(2);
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
          state <= overflow ? CLAMP_SHIFT : DIVIDE_ASK;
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
        CLAMP_SHIFT: begin
          clamp <= 1'b1;
          state <= CLAMP_NORM;
        end
        CLAMP_NORM: begin
          state <= CLAMP_LOW;
        end
        CLAMP_LOW: begin
          state <= CLAMP_HIGH;
        end
        CLAMP_HIGH: begin
          state <= ROOT_WAIT;
        end
        ROOT_WAIT: begin
          if (acc_valid && acc_tag == TAG_ROOT) begin
            state <= ROOT_STEP;
          end
        end
        ROOT_STEP: begin
          if (root_steps == 4'd0) begin
            state <= ROOT_DONE;
          end
        end
        ROOT_DONE: begin
          state <= CLAMP_ASK;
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
            state <= CLAMP_SHIFT;
          end else if (step + 4'd1 == update_count) begin
            state <= UPDATE_WAIT;
          end
        end
        UPDATE_WAIT: begin
          if (square_too_large) begin
            state <= CLAMP_SHIFT;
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
            m         <= m + 4'd1;
            m_one_hot <= m_one_hot << 1;
            state     <= CHECK;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  logic clear_coefficients;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_coefficients <= 1'b0;
    end else if (start || clear_coefficients) begin
      clear_coefficients <= (state == IDLE) && start;
    end
  end

  // Coefficient corrections are subtracted and then saturated and written,
  // one stage each after they return
  logic                       correction_valid;
  logic                       correction_next;
  logic [3:0]                 correction_tag;
  logic signed [26:0]         correction_re;
  logic signed [26:0]         correction_im;
  logic signed [15:0]         correction_h_re;   // coefficient read with the result
  logic signed [15:0]         correction_h_im;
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
      correction_tag  <= acc_tag;
      correction_re   <= 27'(acc_re >>> 14);
      correction_im   <= 27'(acc_im >>> 14);
      correction_h_re <= h_re[acc_tag];
      correction_h_im <= h_im[acc_tag];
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
      difference_re  <= 28'(correction_h_re) - 28'(correction_re);
      difference_im  <= 28'(correction_h_im) - 28'(correction_im);
    end
  end

  always_ff @(posedge clk) begin
    // The error is loaded in every idle cycle and read only after a start.
    // The coefficients are cleared one cycle after the start, from a
    // register, to keep the start decode off their wide clear.
    if (state == IDLE) begin
      error <= 30'(a_re[0]) <<< 12;
    end
    if (clear_coefficients) begin
      for (int i = 0; i <= ORDER_MAX; i++) begin
        h_re[i] <= '0;
        h_im[i] <= '0;
      end
    end

    if (state == CHECK && m == 4'd1) begin
      captured_re <= '0;
      captured_im <= '0;
    end
    if (state == CHECK) begin
      lag_re <= a_re[m];
      lag_im <= a_im[m];
    end
    if (state == SUM_WAIT && acc_valid) begin
      captured_re <= acc_re;
      captured_im <= acc_im;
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
      for (int k = 0; k <= ORDER_MAX; k++) begin
        if (m_one_hot[k]) begin
          h_re[k] <= kappa_re >>> 2;
          h_im[k] <= kappa_im >>> 2;
        end
      end
      if (!clamp) begin
        error <= error - error_high - 30'(error_low >>> 14);
      end
    end
  end

endmodule
