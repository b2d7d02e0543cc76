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
  logic       fetching;

  assign fetching   = active && (position != (bin_long ? 9'd256 : 9'd128));
  assign mask_index = position[7:0];

  // FETCH
  // Only clean chirps are read and queued, each with its position.
  logic [1:0] line_valid;
  logic [7:0] line_position [2];
  logic [2:0] fifo_count;
  logic       room;
  logic       read;
  logic       advance;

  assign room    = (3'(fifo_count) + 3'(line_valid[0]) + 3'(line_valid[1])) < 3'd4;
  assign read    = fetching && room && mask_clean && bank_grant;
  assign advance = fetching && (!mask_clean || read);

  always_comb begin
    bank_request       = '0;
    bank_request.valid = fetching && room && mask_clean;
    bank_request.addr  = position[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      position   <= '0;
      line_valid <= '0;
    end else if (start || active) begin
      if (start) begin
        active   <= 1'b1;
        position <= '0;
      end else if (done) begin
        active <= 1'b0;
      end else if (advance) begin
        position <= position + 9'd1;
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
  // cycle of a chirp takes the lag-0 product of the next chirp.
  logic [8:0] candidates;
  logic [8:0] remaining;
  logic [8:0] remaining_reg;
  logic       started;
  logic [8:0] left;
  logic [3:0] pick [CMACS];
  logic       pick_valid [CMACS];
  logic       self_done;
  logic       spare_used [CMACS];
  logic       spare_any;
  logic       spare_issued;
  logic [31:0] next_sample;

  assign next_sample = fifo[fifo_head + 2'd1][31:0];

  // LAG CANDIDATES
  // Distances and in-range flags of the window are registered for the chirp
  // that heads the queue in the next cycle, so the pick starts from flops.
  logic [7:0] next_position;
  logic [7:0] popped_position;
  logic [7:0] hold_distance [ORDER_MAX];
  logic [7:0] popped_distance [ORDER_MAX];
  logic [7:0] window_near;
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
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      window_near <= '0;
    end else if (active) begin
      for (int j = 0; j < ORDER_MAX; j++) begin
        if (pop) begin
          window_near[j]     <= ((j == 0) ? 1'b1 : window_valid[j-1]) && (popped_distance[j] <= 8'(lag_limit));
          window_distance[j] <= popped_distance[j][3:0];
        end else begin
          window_near[j]     <= window_valid[j] && (hold_distance[j] <= 8'(lag_limit));
          window_distance[j] <= hold_distance[j][3:0];
        end
      end
    end
  end

  always_comb begin
    candidates[0] = !self_done;
    for (int j = 0; j < ORDER_MAX; j++) begin
      candidates[j+1] = window_near[j];
    end
    remaining = started ? remaining_reg : candidates;
    left      = remaining;
    for (int j = 0; j < CMACS; j++) begin
      pick[j]       = '0;
      pick_valid[j] = 1'b0;
      for (int k = ORDER_MAX; k >= 0; k--) begin
        if (left[k]) begin
          pick[j]       = 4'(k);
          pick_valid[j] = 1'b1;
        end
      end
      if (pick_valid[j]) begin
        left[pick[j]] = 1'b0;
      end
    end
    // Two lag-0 products in one cycle would meet at one accumulator
    spare_any = 1'b0;
    for (int j = 0; j < CMACS; j++) begin
      if (pick_valid[j] && pick[j] == 4'd0) begin
        spare_any = 1'b1;
      end
    end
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

  always_ff @(posedge clk) begin
    if (start) begin
      self_done <= 1'b0;
    end else if (pop) begin
      self_done <= spare_issued;
    end
  end

  assign pop = head_valid && (left == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (head_valid || start) begin
      started <= !start && head_valid && !pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      remaining_reg <= left;
    end
  end

  for (genvar j = 0; j < CMACS; j++) begin : g_issue
    logic [31:0] partner;
    logic [2:0]  entry;
    logic [3:0]  lag;
    cmac_issue_t issue_next;

    assign entry   = 3'(pick[j] - 4'd1);
    assign partner = (pick[j] == 4'd0) ? head_sample : window[entry];
    assign lag     = (pick[j] == 4'd0) ? 4'd0 : window_distance[entry];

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

  // Each lag takes its products one cycle after they leave the CMACs
  for (genvar k = 0; k <= ORDER_MAX; k++) begin : g_lag
    logic               hit;
    logic signed [32:0] add_re;
    logic signed [32:0] add_im;
    logic               term_valid;
    logic signed [32:0] term_re;
    logic signed [32:0] term_im;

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

    always_ff @(posedge clk) begin
      if (start) begin
        term_valid <= 1'b0;
      end else if (active && (hit || term_valid)) begin
        term_valid <= hit;
      end
      if (hit && active) begin
        term_re <= add_re;
        term_im <= add_im;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        r_re[k] <= '0;
        r_im[k] <= '0;
      end else if (term_valid && active) begin
        r_re[k] <= r_re[k] + ACC_BITS'(term_re);
        r_im[k] <= r_im[k] + ACC_BITS'(term_im);
      end
    end
  end

endmodule
