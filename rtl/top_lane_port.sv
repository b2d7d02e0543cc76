// Registers at the pins of one lane, on both of its streams and its status.
module top_lane_port #(
  parameter int DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_corrupt,
  input  logic        push_last,
  input  logic        push_first,
  input  logic [10:0] push_tag,
  input  logic        push_long,
  output logic        taken,                // a chirp entered the lane last cycle
  output logic        empty,

  output logic        lane_in_valid,
  input  logic        lane_in_ready,
  output logic [31:0] lane_in_data,
  output logic        lane_in_corrupt,
  output logic        lane_in_last,
  output logic        lane_in_long,
  output logic [10:0] lane_in_tag,

  input  logic        lane_out_valid,
  output logic        lane_out_ready,
  input  logic [63:0] lane_out_data,
  input  logic        lane_out_last,
  input  logic        lane_out_repaired,
  input  logic        lane_out_flagged,
  input  logic [10:0] lane_out_tag,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic [12:0] beat_user,
  input  logic        beat_pop,

  input  logic [3:0]  order,
  input  logic        bist_start,
  output logic [3:0]  lane_cfg_order,
  output logic        lane_bist_start,
  input  logic        lane_sts_busy,
  input  logic        lane_sts_clamped,
  input  logic        lane_bist_done,
  input  logic        lane_bist_fail,
  output logic        busy,
  output logic        clamped,
  output logic        bist_done,
  output logic        bist_fail
);

  // CHIRPS INTO THE LANE
  logic chirp_popped;

  top_shift_fifo #(
    .WIDTH (34),
    .DEPTH (DEPTH)
  ) u_chirps (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data ({push_last, push_corrupt, push_data}),
    .out_valid (lane_in_valid),
    .out_data  ({lane_in_last, lane_in_corrupt, lane_in_data}),
    .out_ready (lane_in_ready),
    .popped    (chirp_popped)
  );

  assign empty = !lane_in_valid;

  // Tag and length are sampled by the lane with the first chirp only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_in_tag  <= '0;
      lane_in_long <= 1'b0;
    end else if (push && push_first) begin
      lane_in_tag  <= push_tag;
      lane_in_long <= push_long;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (chirp_popped || taken) begin
      taken <= chirp_popped;
    end
  end

  // BEATS OUT OF THE LANE
  // Two entries written straight from the pins. The first beat of a bin is
  // taken only into an empty FIFO, so that one bin register serves all
  // entries.
  logic [64:0] beat_entry [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        expect_first;
  logic        expect_first_next;
  logic        beat_push;

  assign beat_push         = lane_out_valid && lane_out_ready;
  assign count_next        = count + 2'(beat_push) - 2'(beat_pop);
  assign expect_first_next = beat_push ? lane_out_last : expect_first;

  always_ff @(posedge clk) begin
    if (beat_push && !write_slot) begin
      beat_entry[0] <= {lane_out_last, lane_out_data};
    end
    if (beat_push && write_slot) begin
      beat_entry[1] <= {lane_out_last, lane_out_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_user <= '0;
    end else if (beat_push && expect_first) begin
      beat_user <= {lane_out_tag[10], lane_out_flagged, lane_out_repaired, lane_out_tag[9:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
      count        <= '0;
      expect_first <= 1'b1;
    end else if (beat_push || beat_pop) begin
      write_slot   <= write_slot ^ beat_push;
      read_slot    <= read_slot ^ beat_pop;
      count        <= count_next;
      expect_first <= expect_first_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_out_ready <= 1'b0;
    end else begin
      lane_out_ready <= expect_first_next ? (count_next == 2'd0) : (count_next != 2'd2);
    end
  end

  assign beat_valid = (count != 2'd0);
  assign beat_data  = beat_entry[read_slot][63:0];
  assign beat_last  = beat_entry[read_slot][64];

  // CONFIGURATION AND MBIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_cfg_order <= 4'd8;
    end else if (lane_cfg_order != order) begin
      lane_cfg_order <= order;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bist_start <= 1'b0;
    end else if (lane_bist_start != bist_start) begin
      lane_bist_start <= bist_start;
    end
  end

  // STATUS
  logic [3:0] status;

  assign status = {lane_sts_busy, lane_sts_clamped, lane_bist_done, lane_bist_fail};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {busy, clamped, bist_done, bist_fail} <= '0;
    end else if (status != {busy, clamped, bist_done, bist_fail}) begin
      {busy, clamped, bist_done, bist_fail} <= status;
    end
  end

  beat_pop_valid : assert property (@(posedge clk) disable iff (!rst_n) !(beat_pop && !beat_valid));

endmodule
