// Masked autocorrelation to lag 8 over a window of the last eight clean chirps.
module lane_autocorr
  import gre_lane_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic                       bin_long,
  input  logic [3:0]                 lag_limit,
  output logic [7:0]                 mask_index,
  input  logic                       mask_clean,
  output bank_request_t              bank_request,
  input  logic                       bank_grant,
  input  logic [31:0]                bank_data,
  output cmac_issue_t                cmac_issue [CMACS],
  input  logic                       sum_valid [CMACS],
  input  logic [3:0]                 sum_tag [CMACS],
  input  logic signed [32:0]         sum_re [CMACS],
  input  logic signed [32:0]         sum_im [CMACS],
  output logic signed [ACC_BITS-1:0] r_re [ORDER_MAX+1],
  output logic signed [ACC_BITS-1:0] r_im [ORDER_MAX+1],
  output logic                       done
);

  logic       active;
  logic [8:0] position;
  logic [7:0] position_ahead;  // position + 1 while active, else 0
  logic       position_clean;
  logic       fetching;

  assign fetching   = active && (position != (bin_long ? 9'd256 : 9'd128));
  assign mask_index = position_ahead;

  // FETCH
  // Only clean chirps are read and queued, each with its position. The mask
  // is looked up one chirp ahead and registered, which keeps the lookup out
  // of the bank request.
  logic [1:0] line_valid;
  logic [7:0] line_position [2];
  logic [2:0] fifo_count;
  logic       room;
  logic       read;
  logic       advance;

  assign room    = (3'(fifo_count) + 3'(line_valid[0]) + 3'(line_valid[1])) < 3'd4;
  assign read    = fetching && room && position_clean && bank_grant;
  assign advance = fetching && (!position_clean || read);

  always_comb begin
    bank_request       = '0;
    bank_request.valid = fetching && room && position_clean;
    bank_request.addr  = position[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      position       <= '0;
      position_ahead <= '0;
      position_clean <= 1'b0;
      line_valid     <= '0;
    end else if (start || active) begin
      if (start) begin
        active         <= 1'b1;
        position       <= '0;
        position_ahead <= 8'd1;
        position_clean <= mask_clean;
      end else if (done) begin
        active         <= 1'b0;
        position_ahead <= '0;
      end else if (advance) begin
        position       <= position + 9'd1;
        position_ahead <= position_ahead + 8'd1;
        position_clean <= mask_clean;
      end
      line_valid <= {line_valid[0], read};
    end
  end

  always_ff @(posedge clk) begin
    if (read || line_valid[0]) begin
      line_position[0] <= position[7:0];
      line_position[1] <= line_position[0];
    end
  end

  // CHIRP QUEUE
  logic [39:0] fifo [4];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic        push;
  logic        pop;
  logic [31:0] head_sample;
  logic [7:0]  head_position;
  logic        head_valid;

  assign push          = line_valid[1];
  assign head_valid    = (fifo_count != 3'd0);
  assign head_sample   = fifo[fifo_head][31:0];
  assign head_position = fifo[fifo_head][39:32];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_tail] <= {line_position[1], bank_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else if (start || push || pop) begin
      if (start) begin
        fifo_head  <= '0;
        fifo_tail  <= '0;
        fifo_count <= '0;
      end else begin
        fifo_head  <= fifo_head + 2'(pop);
        fifo_tail  <= fifo_tail + 2'(push);
        fifo_count <= fifo_count + 3'(push) - 3'(pop);
      end
    end
  end

  // WINDOW
  // The last eight clean chirps with their positions; entry j pairs with
  // the current chirp at lag n - p[j] when that is within the lag limit.
  logic [31:0] window [ORDER_MAX];
  logic [7:0]  window_position [ORDER_MAX];
  logic [7:0]  window_valid;

  always_ff @(posedge clk) begin
    if (start) begin
      window_valid <= '0;
    end else if (pop) begin
      window_valid <= {window_valid[6:0], 1'b1};
    end
    if (pop) begin
      window[0]          <= head_sample;
      window_position[0] <= head_position;
      for (int i = 1; i < ORDER_MAX; i++) begin
        window[i]          <= window[i-1];
        window_position[i] <= window_position[i-1];
      end
    end
  end

  // PRODUCT ISSUE
  // Candidate 0 is lag 0; candidate j + 1 is window entry j. They are
  // handed out lowest first, one per CMAC. A CMAC left over in the last
  // cycle of a chirp takes the lag-0 product of the next chirp. The set
  // still to hand out is registered as it will stand in the next cycle, so
  // the picks start from flops.
  logic [8:0] remaining;
  logic [8:0] remaining_next;
  logic [8:0] candidates_next;
  logic       started;
  logic       started_next;
  logic [8:0] left;
  logic [8:0] pick [CMACS];  // one-hot
  logic       pick_valid [CMACS];
  logic       self_done;
  logic       self_done_next;
  logic       spare_used [CMACS];
  logic       spare_any;
  logic       spare_issued;
  logic [31:0] next_sample;

  assign next_sample = fifo[fifo_head + 2'd1][31:0];

  // LAG CANDIDATES
  // Distances and in-range flags of the window are formed for the chirp
  // that heads the queue in the next cycle.
  logic [7:0] next_position;
  logic [7:0] popped_position;
  logic [7:0] hold_distance [ORDER_MAX];
  logic [7:0] popped_distance [ORDER_MAX];
  logic [7:0] window_near_next;
  logic [3:0] window_distance [ORDER_MAX];

  assign next_position   = (fifo_count != 3'd0) ? head_position : line_position[1];
  assign popped_position = (fifo_count > 3'd1) ? fifo[fifo_head + 2'd1][39:32] : line_position[1];

  always_comb begin
    for (int j = 0; j < ORDER_MAX; j++) begin
      hold_distance[j] = next_position - window_position[j];
      if (j == 0) begin
        popped_distance[j] = popped_position - head_position;
      end else begin
        popped_distance[j] = popped_position - window_position[j-1];
      end
      if (start) begin
        window_near_next[j] = 1'b0;
      end else if (pop) begin
        window_near_next[j] = ((j == 0) ? 1'b1 : window_valid[j-1]) && (popped_distance[j] <= 8'(lag_limit));
      end else begin
        window_near_next[j] = window_valid[j] && (hold_distance[j] <= 8'(lag_limit));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!start && active) begin
      for (int j = 0; j < ORDER_MAX; j++) begin
        if (pop) begin
          window_distance[j] <= popped_distance[j][3:0];
        end else begin
          window_distance[j] <= hold_distance[j][3:0];
        end
      end
    end
  end

  always_comb begin
    left = remaining;
    for (int j = 0; j < CMACS; j++) begin
      pick[j] = '0;
      for (int k = ORDER_MAX; k >= 0; k--) begin
        if (left[k]) begin
          pick[j] = 9'(1) << k;
        end
      end
      pick_valid[j] = (left != '0);
      left          = left & ~pick[j];
    end
    // Two lag-0 products in one cycle would meet at one accumulator
    spare_any = remaining[0];
    for (int j = 0; j < CMACS; j++) begin
      spare_used[j] = !pick_valid[j] && !spare_any && head_valid && (left == '0) && (fifo_count > 3'd1);
      if (spare_used[j]) begin
        spare_any = 1'b1;
      end
    end
    spare_issued = 1'b0;
    for (int j = 0; j < CMACS; j++) begin
      spare_issued = spare_issued || spare_used[j];
    end
  end

  assign pop = head_valid && (left == '0);

  assign self_done_next  = start ? 1'b0 : (pop ? spare_issued : self_done);
  assign started_next    = (head_valid || start) ? (!start && head_valid && !pop) : started;
  assign candidates_next = {window_near_next, !self_done_next};
  assign remaining_next  = started_next ? (head_valid ? left : remaining) : candidates_next;

  always_ff @(posedge clk) begin
    if (start || active) begin
      self_done <= self_done_next;
      remaining <= remaining_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (head_valid || start) begin
      started <= started_next;
    end
  end

  for (genvar j = 0; j < CMACS; j++) begin : g_issue
    logic [31:0] partner;
    logic [3:0]  lag;
    cmac_issue_t issue_next;

    always_comb begin
      partner = head_sample & {32{pick[j][0]}};
      lag     = '0;
      for (int k = 0; k < ORDER_MAX; k++) begin
        partner = partner | (window[k] & {32{pick[j][k+1]}});
        lag     = lag | (window_distance[k] & {4{pick[j][k+1]}});
      end
    end

    always_comb begin
      issue_next = '0;
      if (spare_used[j]) begin
        issue_next.valid  = 1'b1;
        issue_next.first  = 1'b1;
        issue_next.sub_im = 1'b1;
        issue_next.x[0]   = next_sample[15:0];
        issue_next.x[1]   = next_sample[31:16];
        issue_next.x[2]   = next_sample[31:16];
        issue_next.x[3]   = next_sample[15:0];
        issue_next.y[0]   = next_sample[15:0];
        issue_next.y[1]   = next_sample[31:16];
        issue_next.y[2]   = next_sample[15:0];
        issue_next.y[3]   = next_sample[31:16];
      end else if (head_valid && pick_valid[j]) begin
        issue_next.valid  = 1'b1;
        issue_next.first  = 1'b1;
        issue_next.sub_im = 1'b1;
        issue_next.tag    = lag;
        issue_next.x[0]   = head_sample[15:0];
        issue_next.x[1]   = head_sample[31:16];
        issue_next.x[2]   = head_sample[31:16];
        issue_next.x[3]   = head_sample[15:0];
        issue_next.y[0]   = partner[15:0];
        issue_next.y[1]   = partner[31:16];
        issue_next.y[2]   = partner[15:0];
        issue_next.y[3]   = partner[31:16];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cmac_issue[j] <= '0;
      end else if (issue_next.valid || cmac_issue[j].valid) begin
        cmac_issue[j] <= issue_next;
      end
    end
  end

  // LAG ACCUMULATORS
  logic [2:0] idle_age;
  logic       issuing;

  assign issuing = head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_age <= '0;
    end else if (active || start) begin
      if (start || issuing) begin
        idle_age <= '0;
      end else if (idle_age != 3'd6) begin
        idle_age <= idle_age + 3'd1;
      end
    end
  end

  assign done = active && !fetching && (line_valid == '0) && !head_valid && (idle_age == 3'd6) && !start;

  // Each accumulator is split at bit 20. The low half adds a registered
  // product, and its carry reaches the high half one cycle later, which
  // leaves the sum complete one cycle after the last product. The product
  // register loads zero after the last product, so the carry is added alone.
  localparam int LOW_BITS = 20;

  // The real part of lag k is cleared k + 1 cycles after the start and the
  // imaginary part one cycle later, from a chain of registers, to spread the
  // clear over small nets. A product of lag k needs the chirp at position
  // k, which is read one cycle after the start at the earliest and reaches
  // the lag at least k + 8 cycles after the start.
  logic [ORDER_MAX+1:0] clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= '0;
    end else if (start || clear != '0) begin
      clear <= {clear[ORDER_MAX:0], start};
    end
  end

  for (genvar k = 0; k <= ORDER_MAX; k++) begin : g_lag
    logic                                hit;
    logic signed [32:0]                  add_re;
    logic signed [32:0]                  add_im;
    logic                                term_valid;
    logic signed [32:0]                  term_re;
    logic signed [32:0]                  term_im;
    logic                                carry_re;
    logic                                carry_im;
    logic [LOW_BITS:0]                   low_sum_re;
    logic [LOW_BITS:0]                   low_sum_im;
    logic [LOW_BITS-1:0]                 low_re;
    logic [LOW_BITS-1:0]                 low_im;
    logic [ACC_BITS-LOW_BITS-1:0]        high_re;
    logic [ACC_BITS-LOW_BITS-1:0]        high_im;

    always_comb begin
      hit    = 1'b0;
      add_re = '0;
      add_im = '0;
      for (int j = 0; j < CMACS; j++) begin
        if (sum_valid[j] && sum_tag[j] == 4'(k)) begin
          hit    = 1'b1;
          add_re = add_re | sum_re[j];
          add_im = add_im | sum_im[j];
        end
      end
    end

    // Idle between bins, so it needs no clear at the start
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        term_valid <= 1'b0;
      end else if (active && (hit || term_valid)) begin
        term_valid <= hit;
      end
    end

    // The sum is zero without a hit
    always_ff @(posedge clk) begin
      if (active && (hit || term_valid)) begin
        term_re <= add_re;
        term_im <= add_im;
      end
    end

    assign low_sum_re = {1'b0, low_re} + {1'b0, term_re[LOW_BITS-1:0]};
    assign low_sum_im = {1'b0, low_im} + {1'b0, term_im[LOW_BITS-1:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        carry_re <= 1'b0;
      end else if (clear[k]) begin
        carry_re <= 1'b0;
      end else if (term_valid || carry_re) begin
        carry_re <= low_sum_re[LOW_BITS];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        carry_im <= 1'b0;
      end else if (clear[k+1]) begin
        carry_im <= 1'b0;
      end else if (term_valid || carry_im) begin
        carry_im <= low_sum_im[LOW_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (clear[k]) begin
        low_re  <= '0;
        high_re <= '0;
      end else if (term_valid || carry_re) begin
        low_re  <= low_sum_re[LOW_BITS-1:0];
        high_re <= high_re + (ACC_BITS-LOW_BITS)'($signed(term_re[32:LOW_BITS])) + (ACC_BITS-LOW_BITS)'(carry_re);
      end
    end

    always_ff @(posedge clk) begin
      if (clear[k+1]) begin
        low_im  <= '0;
        high_im <= '0;
      end else if (term_valid || carry_im) begin
        low_im  <= low_sum_im[LOW_BITS-1:0];
        high_im <= high_im + (ACC_BITS-LOW_BITS)'($signed(term_im[32:LOW_BITS])) + (ACC_BITS-LOW_BITS)'(carry_im);
      end
    end

    assign r_re[k] = {high_re, low_re};
    assign r_im[k] = {high_im, low_im};
  end

endmodule
