// Ingress stream framing and the write path into the tile buffers.
module top_ingress (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [63:0]      s_axis_tdata,
  input  logic [1:0]       s_axis_tuser,
  input  logic             s_axis_tlast,

  input  logic             cfg_shape,
  input  logic [9:0]       cfg_frame_bins,
  input  logic             cfg_restart,       // SHAPE or FRAME_BINS written
  input  logic             hold,              // MBIST request pending or running
  input  logic [1:0]       buffer_free,       // dealer took the last bin of a buffer

  output logic             west_write,
  output logic             west_sram,
  output logic [7:0]       west_addr,
  output logic [63:0]      west_data,
  output logic             east_write,
  output logic             east_sram,
  output logic [7:0]       east_addr,
  output logic [63:0]      east_data,

  output logic             mask_write_next,   // mask port taken in the next cycle
  output logic             mask_write,
  output logic [6:0]       mask_addr,
  output logic [15:0]      mask_data,

  output logic [1:0]       tile_written,
  output logic [1:0]       tile_long,
  output logic [1:0][9:0]  tile_base,
  output logic [1:0][9:0]  tile_frame,

  output logic             busy,
  output logic             tile_accepted,
  output logic             error_early,
  output logic             error_missing
);

  // CONTROL INPUT STAGE
  // These come from the register file and the dealer in the spine centre.
  logic       shape_q;
  logic [9:0] frame_q;
  logic       restart_q;
  logic       hold_q;
  logic [1:0] free_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shape_q <= 1'b0;
      frame_q <= 10'd256;
    end else if (cfg_restart) begin
      shape_q <= cfg_shape;
      frame_q <= cfg_frame_bins;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
      hold_q    <= 1'b0;
      free_q    <= '0;
    end else begin
      restart_q <= cfg_restart;
      hold_q    <= hold;
      free_q    <= buffer_free;
    end
  end

  // TILE FRAMING
  logic       fill;                 // buffer being filled
  logic [8:0] beat;                 // beat within the tile
  logic [1:0] taken;                // buffer holds a partial or complete tile
  logic       accept;
  logic       first_beat;
  logic       final_beat;
  logic       fill_next;
  logic [8:0] beat_next;
  logic [1:0] taken_next;

  assign accept     = s_axis_tvalid && s_axis_tready;
  assign first_beat = accept && (beat == 9'd0);
  assign final_beat = accept && (beat == 9'd511);
  assign fill_next  = final_beat ? !fill : fill;
  assign beat_next  = accept ? beat + 9'd1 : beat;

  always_comb begin
    taken_next = taken & ~free_q;
    if (first_beat) begin
      taken_next[fill] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill  <= 1'b0;
      beat  <= '0;
    end else if (accept) begin
      fill  <= fill_next;
      beat  <= beat_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
    end else if (first_beat || free_q != 2'b00) begin
      taken <= taken_next;
    end
  end

  // Ready is registered, so it is computed from the state after this edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !hold_q && (beat_next != 9'd0 || !taken_next[fill_next]);
    end
  end

  assign busy = |taken;

  // TILE SHAPE AND BIN INDEX
  // The running bin counter steps once per bin of the tile, wrapping at the
  // frame size sampled with the tile.
  logic        restart_pending;
  logic [9:0]  next_bin;
  logic [3:0]  steps;
  logic [9:0]  step_frame;
  logic [9:0]  base;
  logic [10:0] step_limit;
  logic [10:0] next_bin_plus;

  assign base          = (restart_pending || restart_q) ? 10'd0 : next_bin;
  assign step_limit    = (step_frame == 10'd0) ? 11'd1024 : {1'b0, step_frame};
  assign next_bin_plus = {1'b0, next_bin} + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else if (first_beat || restart_q) begin
      restart_pending <= !first_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bin   <= '0;
      steps      <= '0;
      step_frame <= '0;
    end else if (first_beat) begin
      next_bin   <= base;
      steps      <= shape_q ? 4'd4 : 4'd8;
      step_frame <= frame_q;
    end else if (steps != 4'd0) begin
      next_bin   <= (next_bin_plus == step_limit) ? 10'd0 : next_bin_plus[9:0];
      steps      <= steps - 4'd1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_tile_info
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tile_long[b]  <= 1'b0;
        tile_base[b]  <= '0;
        tile_frame[b] <= '0;
      end else if (first_beat && fill == 1'(b)) begin
        tile_long[b]  <= shape_q;
        tile_base[b]  <= base;
        tile_frame[b] <= frame_q;
      end
    end
  end

  // EVENTS
  logic events_active;

  assign events_active = accept || tile_accepted || error_early || error_missing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_accepted <= 1'b0;
      error_early   <= 1'b0;
      error_missing <= 1'b0;
    end else if (events_active) begin
      tile_accepted <= final_beat;
      error_early   <= accept && s_axis_tlast && (beat != 9'd511);
      error_missing <= final_beat && !s_axis_tlast;
    end
  end

  // INPUT STAGE
  // The west buffer is written straight from this stage.
  logic        stage_valid;
  logic        stage_buffer;
  logic [8:0]  stage_beat;
  logic [63:0] stage_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (accept || stage_valid) begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_buffer <= fill;
      stage_beat   <= beat;
      stage_data   <= s_axis_tdata;
    end
  end

  assign west_write = stage_valid && !stage_buffer;
  assign west_sram  = stage_beat[8];
  assign west_addr  = stage_beat[7:0];
  assign west_data  = stage_data;

  // EAST STAGE
  // One more register on the way across the spine centre.
  logic       east_valid;
  logic [8:0] east_beat;
  logic       east_load;

  assign east_load = stage_valid && stage_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else if (east_load || east_valid) begin
      east_valid <= east_load;
    end
  end

  always_ff @(posedge clk) begin
    if (east_load) begin
      east_beat <= stage_beat;
      east_data <= stage_data;
    end
  end

  assign east_write = east_valid;
  assign east_sram  = east_beat[8];
  assign east_addr  = east_beat[7:0];

  // MASK WORDS
  // Eight beats fill one word, which is written in the cycle after the
  // stage holds the eighth beat. The dealer sees that cycle coming.
  logic [15:0] mask_word;
  logic        mask_complete;

  for (genvar slot = 0; slot < 8; slot++) begin : g_mask_slot
    always_ff @(posedge clk) begin
      if (accept && beat[2:0] == 3'(slot)) begin
        mask_word[2*slot +: 2] <= s_axis_tuser;
      end
    end
  end

  assign mask_complete   = stage_valid && (stage_beat[2:0] == 3'd7);
  assign mask_write_next = mask_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_write <= 1'b0;
    end else if (mask_complete || mask_write) begin
      mask_write <= mask_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_complete) begin
      mask_addr <= {stage_buffer, stage_beat[8:3]};
      mask_data <= mask_word;
    end
  end

  // TILE HANDOVER
  // Data and mask of the last beat are written by the end of the cycle in
  // which the dealer first sees the tile.
  logic tile_complete;

  assign tile_complete = stage_valid && (stage_beat == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_written <= '0;
    end else if (tile_complete || tile_written != 2'b00) begin
      tile_written[0] <= tile_complete && !stage_buffer;
      tile_written[1] <= tile_complete && stage_buffer;
    end
  end

endmodule
