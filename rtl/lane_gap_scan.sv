// Gap finder ahead of one predictor: walks the clean mask and queues each gap with its blend reciprocal.
module lane_gap_scan
  import gre_lane_pkg::*;
#(
  parameter bit DESCENDING = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                bin_long,
  output logic [7:0]          mask_index,
  input  logic                mask_clean,
  input  logic                pop,
  output logic                head_valid,
  output logic [7:0]          head_first,       // g0
  output logic [7:0]          head_last,        // g1
  output logic [14:0]         head_reciprocal,
  output logic                head_at_start,
  output logic                head_at_end,
  output logic                finished
);

  logic [7:0] final_position;
  logic [7:0] position;
  logic [7:0] run_start;
  logic       in_run;
  logic       complete;
  logic       active;
  logic       scanning;
  logic       corrupt;
  logic       at_final;
  logic       run_ends;
  logic       emit;
  logic [7:0] near_end;
  logic [7:0] far_end;

  assign final_position = bin_long ? 8'd255 : 8'd127;
  assign mask_index     = position;
  assign corrupt        = !mask_clean;
  assign at_final       = (position == (DESCENDING ? 8'd0 : final_position));

  // PENDING GAP
  logic [32:0] fifo [2];
  logic        fifo_head;
  logic        fifo_tail;
  logic [1:0]  fifo_count;
  logic [32:0] head_entry;
  logic        pending_valid;
  logic [7:0]  pending_first;
  logic [7:0]  pending_last;
  logic        pending_waiting;     // reciprocal on the divider
  logic [14:0] pending_reciprocal;
  logic        push;
  logic        fifo_full;
  logic [7:0]  emit_first;
  logic [7:0]  emit_last;
  logic        pending_interior_next;

  assign scanning = active && !complete && !pending_valid;
  assign run_ends = in_run && !corrupt;
  assign emit     = scanning && (run_ends || (corrupt && at_final));
  assign near_end = in_run ? run_start : position;
  assign far_end  = run_ends ? (DESCENDING ? position + 8'd1 : position - 8'd1) : position;

  // WALK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      complete <= 1'b0;
      in_run   <= 1'b0;
    end else if (start || scanning) begin
      if (start) begin
        active   <= 1'b1;
        complete <= 1'b0;
        in_run   <= 1'b0;
      end else begin
        complete <= at_final;
        in_run   <= corrupt && !at_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= DESCENDING ? final_position : 8'd0;
    end else if (scanning) begin
      position <= DESCENDING ? position - 8'd1 : position + 8'd1;
      if (corrupt && !in_run) begin
        run_start <= position;
      end
    end
  end

  // RECIPROCAL
  // rec = floor(2^15 / (Lg + 1)) on a serial divider of its own, one
  // quotient bit a cycle, only for gaps that touch neither end. The
  // dividend has a single one, so only the remainder is kept. The last
  // two results are kept, so bins of many short gaps of equal length do
  // not wait on the divider.
  logic [5:0]  emit_divisor;
  logic [5:0]  divisor;
  logic [5:0]  remainder;
  logic [6:0]  trial;
  logic [3:0]  quotient_bit;
  logic [14:0] quotient_next;
  logic        division_last;
  logic [5:0]  known_divisor [2];
  logic [14:0] known_reciprocal [2];
  logic [1:0]  known_valid;
  logic        known_replace;
  logic [1:0]  known_hit;

  assign emit_divisor  = 6'(emit_last - emit_first) + 6'd2;
  assign trial         = {remainder, 1'b0} - {1'b0, divisor};
  assign quotient_next = {pending_reciprocal[13:0], !trial[6]};
  assign division_last = pending_waiting && (quotient_bit == 4'd0);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      known_hit[i] = known_valid[i] && (known_divisor[i] == emit_divisor);
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      divisor      <= emit_divisor;
      remainder    <= 6'd1;
      quotient_bit <= 4'd14;
      if (known_hit[1]) begin
        pending_reciprocal <= known_reciprocal[1];
      end else begin
        pending_reciprocal <= known_reciprocal[0];
      end
    end else if (pending_waiting) begin
      quotient_bit       <= quotient_bit - 4'd1;
      remainder          <= trial[6] ? {remainder[4:0], 1'b0} : trial[5:0];
      pending_reciprocal <= quotient_next;
    end
    if (division_last) begin
      known_divisor[known_replace]    <= divisor;
      known_reciprocal[known_replace] <= quotient_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known_valid   <= '0;
      known_replace <= 1'b0;
    end else if (division_last) begin
      known_valid[known_replace] <= 1'b1;
      known_replace              <= !known_replace;
    end
  end

  assign fifo_full = (fifo_count == 2'd2);
  assign push      = pending_valid && !pending_waiting && !fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid   <= 1'b0;
      pending_waiting <= 1'b0;
    end else if (start || emit || pending_valid) begin
      if (start) begin
        pending_valid   <= 1'b0;
        pending_waiting <= 1'b0;
      end else if (emit) begin
        pending_valid   <= 1'b1;
        pending_waiting <= pending_interior_next && (known_hit == 2'b00);
      end else begin
        if (division_last) begin
          pending_waiting <= 1'b0;
        end
        if (push) begin
          pending_valid <= 1'b0;
        end
      end
    end
  end

  assign emit_first            = DESCENDING ? far_end : near_end;
  assign emit_last             = DESCENDING ? near_end : far_end;
  assign pending_interior_next = (emit_first != 8'd0) && (emit_last != final_position);

  always_ff @(posedge clk) begin
    if (emit) begin
      pending_first    <= emit_first;
      pending_last     <= emit_last;
    end
  end

  // GAP QUEUE

  assign head_valid = (fifo_count != 2'd0);
  assign head_entry = fifo[fifo_head];

  assign head_first      = head_entry[32:25];
  assign head_last       = head_entry[24:17];
  assign head_reciprocal = head_entry[16:2];
  assign head_at_start   = head_entry[1];
  assign head_at_end     = head_entry[0];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_tail] <= {pending_first, pending_last, pending_reciprocal,
                          pending_first == 8'd0, pending_last == final_position};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= 1'b0;
      fifo_tail  <= 1'b0;
      fifo_count <= '0;
    end else if (start || push || pop) begin
      if (start) begin
        fifo_head  <= 1'b0;
        fifo_tail  <= 1'b0;
        fifo_count <= '0;
      end else begin
        fifo_head  <= fifo_head ^ pop;
        fifo_tail  <= fifo_tail ^ push;
        fifo_count <= fifo_count + 2'(push) - 2'(pop);
      end
    end
  end

  assign finished = complete && !pending_valid && (fifo_count == 2'd0);

endmodule
