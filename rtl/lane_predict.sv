// One prediction recurrence (forward or backward) with its write-back and blend.
module lane_predict
  import gre_lane_pkg::*;
#(
  parameter bit DESCENDING = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic                       bin_long,
  input  logic signed [15:0]         h_re [ORDER_MAX+1],
  input  logic signed [15:0]         h_im [ORDER_MAX+1],
  input  logic                       gap_valid,
  input  logic [7:0]                 gap_first,
  input  logic [7:0]                 gap_last,
  input  logic [14:0]                gap_reciprocal,
  input  logic                       gap_at_start,
  input  logic                       gap_at_end,
  input  logic                       gaps_finished,
  output logic                       gap_pop,
  input  logic signed [9:0]          other_claim,
  input  logic signed [9:0]          other_front,
  output logic signed [9:0]          claim,
  output logic signed [9:0]          front,
  output logic                       cmac_want,
  input  logic                       cmac_grant,
  output logic                       cmac_hold,
  output cmac_issue_t                cmac_issue,
  input  logic                       acc_valid,
  input  logic [3:0]                 acc_tag,
  input  logic signed [ACC_BITS-1:0] acc_re,
  input  logic signed [ACC_BITS-1:0] acc_im,
  output bank_request_t              bank_request,
  input  logic                       bank_grant,
  input  logic [31:0]                bank_data
);

  localparam logic [1:0] KIND_SOLO   = 2'd0;
  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;

  // The limits are compared on the unrounded value, so the rounding adder
  // only spans the bits that reach the result.
  function automatic logic [15:0] round_saturate(input logic signed [ACC_BITS-1:0] value, input int shift);
    logic [ACC_BITS-1:0]        rounded;
    logic signed [ACC_BITS-1:0] upper;
    logic signed [ACC_BITS-1:0] lower;
    rounded = ACC_BITS'(value) + (ACC_BITS'(1) << (shift - 1));
    upper   = $signed((ACC_BITS'(32768) << shift) - (ACC_BITS'(1) << (shift - 1)));
    lower   = $signed(-(ACC_BITS'(32768) << shift) - (ACC_BITS'(1) << (shift - 1)));
    if (value >= upper) begin
      round_saturate = 16'h7fff;
    end else if (value < lower) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[shift +: 16];
    end
  endfunction

  logic signed [9:0] bin_end;            // one past the last chirp in walking order
  logic signed [9:0] position;
  logic              active;
  logic signed [9:0] gap_near;
  logic signed [9:0] gap_far;
  logic signed [9:0] lead_in;
  logic              gap_here;
  logic              before_gap;
  logic              skip_gap;
  logic              solo_gap;

  assign bin_end  = DESCENDING ? -10'sd1 : (bin_long ? 10'sd256 : 10'sd128);
  assign gap_near = DESCENDING ? 10'(gap_last) : 10'(gap_first);
  assign gap_far  = DESCENDING ? 10'(gap_first) : 10'(gap_last);
  assign lead_in  = DESCENDING ? gap_near + 10'sd8 : gap_near - 10'sd8;
  assign gap_here   = gap_valid && (position == gap_near || (DESCENDING ? position < gap_near : position > gap_near));
  assign before_gap = gap_valid && !gap_here;
  assign skip_gap   = DESCENDING ? gap_at_end : gap_at_start;
  assign solo_gap   = DESCENDING ? gap_at_start : gap_at_end;

  // BURST STATE
  logic              in_burst;
  logic [2:0]        tap;
  logic [2:0]        burst_position;

  // RECORDS OF ISSUED CHIRPS
  logic [7:0]  record_position [2];
  logic [1:0]  record_kind [2];
  logic [15:0] record_weight [2];
  logic [31:0] record_value [2];
  logic [1:0]  record_ready;
  logic        record_head;
  logic [1:0]  record_count;

  // WRITE-BACK STATE
  typedef enum logic [2:0] {
    WB_IDLE,
    WB_READ,
    WB_LAND,
    WB_CAPTURE,
    WB_BLEND,
    WB_WRITE
  } wb_state_t;

  wb_state_t   wb_state;
  logic [7:0]  wb_position;
  logic [15:0] wb_weight;
  logic [31:0] wb_value;
  logic [31:0] wb_other;

  // Blend results wait here for their write, so the next chirp can start
  logic        blend_pending;
  logic        blend_ready;
  logic [7:0]  blend_position;
  logic [31:0] blend_result;

  // DECISION AT THE CURRENT CHIRP
  logic walking;
  logic do_jump;
  logic do_read;
  logic do_skip;
  logic want_burst;
  logic do_burst;
  logic do_blend;
  logic do_finish;
  logic second;
  logic [1:0] kind;
  logic claim_now;
  logic blend_wanted;
  logic [31:0] blend_other;
  logic done;
  logic signed [9:0] claimed;
  logic signed [9:0] claimed_next;
  logic wb_access;
  logic [7:0] gap_offset;
  logic [7:0] gap_step;
  logic [15:0] weight_product;       // below 2^15 for every interior gap

  assign walking   = active && (position != bin_end) && !in_burst;
  assign do_finish = walking && !gap_valid && gaps_finished;
  assign do_jump   = walking && before_gap && (DESCENDING ? position > lead_in : position < lead_in);
  assign do_read   = walking && before_gap && !do_jump && !wb_access && bank_grant;
  assign do_skip   = walking && gap_here && skip_gap;

  assign second = DESCENDING ? (other_claim >= position) : (other_claim <= position);

  always_comb begin
    if (solo_gap) begin
      kind = KIND_SOLO;
    end else if (second) begin
      kind = KIND_SECOND;
    end else begin
      kind = KIND_FIRST;
    end
  end

  assign want_burst = walking && gap_here && !skip_gap && (record_count != 2'd2);
  // A blend can go out straight from the read data, or later from its copy
  assign blend_wanted = (wb_state == WB_BLEND || wb_state == WB_CAPTURE) && !blend_pending;
  assign blend_other  = (wb_state == WB_CAPTURE) ? bank_data : wb_other;
  assign do_blend     = !in_burst && blend_wanted && cmac_grant;
  assign do_burst     = want_burst && cmac_grant && !blend_wanted;
  assign cmac_want    = !in_burst && (want_burst || blend_wanted);
  assign cmac_hold  = in_burst;
  assign claim_now  = do_burst && !solo_gap;
  assign gap_pop    = (do_burst || do_skip) && (position == gap_far);

  assign gap_offset     = DESCENDING ? 8'(gap_last - 8'(position)) : 8'(8'(position) - gap_first);
  assign gap_step       = DESCENDING ? gap_last - gap_first - gap_offset + 8'd1 : gap_offset + 8'd1;
  assign weight_product = 16'(21'(gap_step) * 21'(gap_reciprocal));
  assign claimed_next   = claim_now ? position : claimed;

  // The forward recurrence shows its claim of this cycle, so it wins a tie.
  assign claim = DESCENDING ? claimed : claimed_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      in_burst <= 1'b0;
      tap      <= '0;
    end else if (start || active) begin
      if (start) begin
        active   <= 1'b1;
        in_burst <= 1'b0;
        tap      <= '0;
      end else if (done) begin
        active <= 1'b0;
      end else if (in_burst) begin
        tap <= tap + 3'd1;
        if (tap == 3'd7) begin
          in_burst <= 1'b0;
        end
      end else if (do_burst) begin
        in_burst <= 1'b1;
        tap      <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= DESCENDING ? (bin_long ? 10'sd255 : 10'sd127) : 10'sd0;
      claimed  <= DESCENDING ? (bin_long ? 10'sd256 : 10'sd128) : -10'sd1;
    end else begin
      if (do_finish) begin
        position <= bin_end;
      end else if (do_jump) begin
        position <= lead_in;
      end else if (do_read || do_skip || do_burst) begin
        position <= DESCENDING ? position - 10'sd1 : position + 10'sd1;
      end
      if (claim_now) begin
        claimed <= position;
      end
    end
    if (do_burst) begin
      burst_position <= position[2:0];
    end
  end

  // TAPS
  // Tap i = 8 - tap uses the chirp i away, so the newest chirp goes last
  // and a predicted chirp reaches its first use five cycles after its last tap.
  logic [3:0]  coefficient;
  logic [2:0]  tap_slot;
  logic [31:0] tap_sample;
  logic [31:0] window [8];               // chirp n kept at index n mod 8

  assign coefficient = 4'd8 - 4'(tap);
  assign tap_slot    = DESCENDING ? burst_position - tap : burst_position + tap;
  assign tap_sample  = window[tap_slot];

  always_comb begin
    cmac_issue = '0;
    if (in_burst) begin
      cmac_issue.valid  = 1'b1;
      cmac_issue.first  = (tap == 3'd0);
      cmac_issue.sub_re = !DESCENDING;
      cmac_issue.sub_im = DESCENDING;
      cmac_issue.tag    = {DESCENDING, (tap == 3'd7) ? TAG_LAST : TAG_TAP};
      cmac_issue.x[0]   = h_re[coefficient];
      cmac_issue.x[1]   = h_im[coefficient];
      cmac_issue.x[2]   = h_re[coefficient];
      cmac_issue.x[3]   = h_im[coefficient];
      cmac_issue.y[0]   = tap_sample[15:0];
      cmac_issue.y[1]   = tap_sample[31:16];
      cmac_issue.y[2]   = tap_sample[31:16];
      cmac_issue.y[3]   = tap_sample[15:0];
    end else if (do_blend) begin
      cmac_issue.valid = 1'b1;
      cmac_issue.first = 1'b1;
      cmac_issue.tag   = {DESCENDING, TAG_BLEND};
      cmac_issue.x[0]  = DESCENDING ? blend_other[15:0] : wb_value[15:0];
      cmac_issue.x[1]  = DESCENDING ? wb_value[15:0] : blend_other[15:0];
      cmac_issue.x[2]  = DESCENDING ? blend_other[31:16] : wb_value[31:16];
      cmac_issue.x[3]  = DESCENDING ? wb_value[31:16] : blend_other[31:16];
      cmac_issue.y[0]  = 16'h8000 - wb_weight;
      cmac_issue.y[1]  = wb_weight;
      cmac_issue.y[2]  = 16'h8000 - wb_weight;
      cmac_issue.y[3]  = wb_weight;
    end
  end

  // RESULTS
  logic        result_valid;
  logic        blend_valid;
  logic [31:0] result_value;
  logic [31:0] blend_value;
  logic        result_index;

  // Tags are only unique while the recurrences own the CMACs
  assign result_valid = active && acc_valid && acc_tag == {DESCENDING, TAG_LAST};
  assign blend_valid  = blend_pending && acc_valid && acc_tag == {DESCENDING, TAG_BLEND};
  assign result_value = {round_saturate(acc_im, 12), round_saturate(acc_re, 12)};
  assign blend_value  = {round_saturate(acc_im, 15), round_saturate(acc_re, 15)};
  assign result_index = record_ready[record_head] ? !record_head : record_head;

  // WINDOW WRITES
  logic [1:0] land_valid;
  logic [2:0] land_slot [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= '0;
    end else if (do_read || land_valid != 2'd0) begin
      land_valid <= {land_valid[0], do_read};
    end
  end

  always_ff @(posedge clk) begin
    if (do_read || land_valid[0]) begin
      land_slot[0] <= position[2:0];
      land_slot[1] <= land_slot[0];
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_window
    always_ff @(posedge clk) begin
      if (start) begin
        window[s] <= '0;
      end else if (land_valid[1] && land_slot[1] == 3'(s)) begin
        window[s] <= bank_data;
      end else if (result_valid && record_position[result_index][2:0] == 3'(s)) begin
        window[s] <= result_value;
      end else if (do_skip && position[2:0] == 3'(s)) begin
        window[s] <= '0;
      end
    end
  end

  // RECORD QUEUE
  logic record_take;
  logic record_tail;

  assign record_tail = record_head ^ record_count[0];
  assign record_take = (wb_state == WB_IDLE) && (record_count != 2'd0) && record_ready[record_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_head  <= 1'b0;
      record_count <= '0;
      record_ready <= '0;
    end else if (start || do_burst || record_take || result_valid) begin
      if (start) begin
        record_head  <= 1'b0;
        record_count <= '0;
        record_ready <= '0;
      end else begin
        record_head  <= record_head ^ record_take;
        record_count <= record_count + 2'(do_burst) - 2'(record_take);
        for (int e = 0; e < 2; e++) begin
          if (do_burst && record_tail == 1'(e)) begin
            record_ready[e] <= 1'b0;
          end else if (result_valid && result_index == 1'(e)) begin
            record_ready[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_burst) begin
      record_position[record_tail] <= position[7:0];
      record_kind[record_tail]     <= kind;
      record_weight[record_tail]   <= weight_product;
    end
    if (result_valid) begin
      record_value[result_index] <= result_value;
    end
  end

  // WRITE-BACK
  logic              other_done;
  logic signed [9:0] wb_signed;

  assign wb_signed  = {2'b00, wb_position};
  assign other_done = DESCENDING ? (other_front > wb_signed) : (other_front < wb_signed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_state <= WB_IDLE;
    end else begin
      case (wb_state)
        WB_IDLE: begin
          if (record_take) begin
            wb_state <= (record_kind[record_head] == KIND_SECOND) ? WB_READ : WB_WRITE;
          end
        end
        WB_READ: begin
          if (bank_grant && !blend_ready && other_done) begin
            wb_state <= WB_LAND;
          end
        end
        WB_LAND: begin
          wb_state <= WB_CAPTURE;
        end
        WB_CAPTURE: begin
          wb_state <= do_blend ? WB_IDLE : WB_BLEND;
        end
        WB_BLEND: begin
          if (do_blend) begin
            wb_state <= WB_IDLE;
          end
        end
        WB_WRITE: begin
          if (bank_grant && !blend_ready) begin
            wb_state <= WB_IDLE;
          end
        end
        default: begin
          wb_state <= WB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      wb_position <= record_position[record_head];
      wb_weight   <= record_weight[record_head];
      wb_value    <= record_value[record_head];
    end
    if (wb_state == WB_CAPTURE) begin
      wb_other <= bank_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_pending <= 1'b0;
      blend_ready   <= 1'b0;
    end else if (start || do_blend || blend_valid || blend_ready) begin
      if (start) begin
        blend_pending <= 1'b0;
        blend_ready   <= 1'b0;
      end else if (do_blend) begin
        blend_pending <= 1'b1;
      end else if (blend_valid) begin
        blend_ready <= 1'b1;
      end else if (bank_grant) begin
        blend_pending <= 1'b0;
        blend_ready   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_blend) begin
      blend_position <= wb_position;
    end
    if (blend_valid) begin
      blend_result <= blend_value;
    end
  end

  // BANK PORT
  // Blend writes go first, then write-back, then clean reads.
  assign wb_access = blend_ready || (wb_state == WB_READ && other_done) || (wb_state == WB_WRITE);

  always_comb begin
    bank_request = '0;
    if (blend_ready) begin
      bank_request.valid = 1'b1;
      bank_request.write = 1'b1;
      bank_request.addr  = blend_position;
      bank_request.data  = blend_result;
    end else if (wb_access) begin
      bank_request.valid = 1'b1;
      bank_request.write = (wb_state == WB_WRITE);
      bank_request.addr  = wb_position;
      bank_request.data  = wb_value;
    end else if (walking && before_gap && !do_jump) begin
      bank_request.valid = 1'b1;
      bank_request.addr  = position[7:0];
    end
  end

  // PROGRESS
  always_comb begin
    if (blend_pending) begin
      front = 10'(blend_position);
    end else if (wb_state != WB_IDLE) begin
      front = 10'(wb_position);
    end else if (record_count != 2'd0) begin
      front = 10'(record_position[record_head]);
    end else begin
      front = position;
    end
  end

  assign done = active && (position == bin_end) && !in_burst && (record_count == 2'd0) && (wb_state == WB_IDLE) && !blend_pending;

endmodule
