// Dealer that reads the draining tile by range bin and hands bins to the lanes in turn.
module top_dealer #(
  parameter int CREDITS = 5              // entries of each lane's input FIFO
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hold,

  input  logic [1:0]          tile_written,
  input  logic [1:0]          tile_long,
  input  logic [1:0][9:0]     tile_base,
  input  logic [1:0][9:0]     tile_frame,
  output logic [1:0]          buffer_free,

  output logic                west_read,
  output logic                east_read,
  output logic                read_sram,
  output logic [7:0]          read_addr,
  input  logic [1:0][63:0]    west_data,
  input  logic [1:0][63:0]    east_data,

  input  logic                mask_write_next,
  output logic                mask_read,
  output logic [6:0]          mask_addr,
  input  logic [15:0]         mask_data,

  output logic [3:0]          push,
  output logic [31:0]         push_data,
  output logic                push_corrupt,
  output logic                push_last,
  output logic                push_first,
  output logic [10:0]         push_tag,
  output logic                push_long,
  input  logic [3:0]          taken,            // chirp left a lane's FIFO, one cycle late

  output logic                idle
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // TILE STATE
  logic       active;
  logic       drain;                   // buffer being dealt
  logic [1:0] full;
  logic       long_bins;               // 4 bins of 256 chirps
  logic [9:0] frame;
  logic [9:0] index;                   // range-bin index of the current bin
  logic [2:0] bin;
  logic [7:0] chirp;
  logic [1:0] lane;

  logic       start;
  logic       issue;
  logic       chirp_last;
  logic       bin_last;
  logic       need_mask;
  logic       credit_ok;
  logic [8:0] word;
  logic [10:0] index_plus;
  logic [10:0] frame_limit;
  logic [CREDIT_BITS-1:0] credit [4];

  assign start       = !active && full[drain] && !hold;
  assign chirp_last  = long_bins ? (chirp == 8'd255) : (chirp == 8'd127);
  assign bin_last    = long_bins ? (bin == 3'd3) : (bin == 3'd7);
  assign word        = long_bins ? {chirp, bin[1]} : {chirp[6:0], bin[2:1]};
  assign need_mask   = long_bins ? (chirp[1:0] == 2'd0) : !chirp[0];
  assign credit_ok   = (credit[lane] != '0) || taken[lane];
  assign issue       = active && !hold && credit_ok && !(need_mask && mask_write_next);
  assign index_plus  = {1'b0, index} + 11'd1;
  assign frame_limit = (frame == 10'd0) ? 11'd1024 : {1'b0, frame};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
    end else if (tile_written != 2'b00 || (issue && chirp_last && bin_last)) begin
      full <= (full | tile_written) & ~((issue && chirp_last && bin_last) ? (2'b01 << drain) : 2'b00);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      drain     <= 1'b0;
      long_bins <= 1'b0;
      frame     <= '0;
      index     <= '0;
      bin       <= '0;
      chirp     <= '0;
      lane      <= '0;
    end else if (start) begin
      active    <= 1'b1;
      long_bins <= tile_long[drain];
      frame     <= tile_frame[drain];
      index     <= tile_base[drain];
      bin       <= '0;
      chirp     <= '0;
    end else if (issue) begin
      chirp <= chirp + 8'd1;
      if (chirp_last) begin
        chirp <= '0;
        lane  <= lane + 2'd1;
        index <= (index_plus == frame_limit) ? 10'd0 : index_plus[9:0];
        bin   <= bin + 3'd1;
        if (bin_last) begin
          active <= 1'b0;
          drain  <= !drain;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_free <= '0;
    end else if (issue || buffer_free != 2'b00) begin
      buffer_free <= (issue && chirp_last && bin_last) ? (2'b01 << drain) : 2'b00;
    end
  end

  // LANE CREDITS
  for (genvar i = 0; i < 4; i++) begin : g_credit
    logic spend;

    assign spend = issue && (lane == 2'(i));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[i] <= CREDIT_BITS'(CREDITS);
      end else if (spend != taken[i]) begin
        credit[i] <= spend ? credit[i] - CREDIT_BITS'(1) : credit[i] + CREDIT_BITS'(1);
      end
    end
  end

  // READ REQUEST
  logic       request_valid;
  logic       request_buffer;
  logic       request_mask;
  logic [6:0] request_mask_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_mask  <= 1'b0;
    end else if (issue || request_valid) begin
      request_valid <= issue;
      request_mask  <= issue && need_mask;
    end
  end

  // Per-chirp tags, carried along while the SRAMs answer
  typedef struct packed {
    logic       buffer;
    logic       sram;
    logic       half;
    logic [2:0] slot;                  // beat within the mask word
    logic [1:0] lane;
    logic       first;
    logic       last;
  } chirp_tag_t;

  chirp_tag_t request_tag;

  always_ff @(posedge clk) begin
    if (issue) begin
      read_sram         <= word[8];
      read_addr         <= word[7:0];
      request_buffer    <= drain;
      request_mask_addr <= {drain, word[8:3]};
      request_tag.buffer <= drain;
      request_tag.sram   <= word[8];
      request_tag.half   <= bin[0];
      request_tag.slot   <= word[2:0];
      request_tag.lane   <= lane;
      request_tag.first  <= (chirp == 8'd0);
      request_tag.last   <= chirp_last;
    end
  end

  assign west_read = request_valid && !request_buffer;
  assign east_read = request_valid && request_buffer;
  assign mask_read = request_mask;
  assign mask_addr = request_mask_addr;

  // SRAM OUTPUT AND CAPTURE CYCLES
  logic       output_valid;
  logic       select_valid;
  chirp_tag_t output_tag;
  chirp_tag_t select_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      select_valid <= 1'b0;
    end else if (request_valid || output_valid || select_valid) begin
      output_valid <= request_valid;
      select_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      output_tag <= request_tag;
    end
    if (output_valid) begin
      select_tag <= output_tag;
    end
  end

  // SELECT AND PUSH
  logic [1:0][63:0] buffer_data;
  logic [63:0]      word_data;

  assign buffer_data  = select_tag.buffer ? east_data : west_data;
  assign word_data    = buffer_data[select_tag.sram];
  assign push_data    = select_tag.half ? word_data[63:32] : word_data[31:0];
  assign push_corrupt = mask_data[{select_tag.slot, select_tag.half}];
  assign push_last    = select_tag.last;
  assign push_first   = select_tag.first;

  // The bin registers change only after the bin's last chirp, so they still
  // describe a first chirp when it reaches its lane three cycles after issue.
  assign push_tag     = {index == 10'd0, index};
  assign push_long    = long_bins;

  for (genvar i = 0; i < 4; i++) begin : g_push
    assign push[i] = select_valid && (select_tag.lane == 2'(i));
  end

  assign idle = !active && (full == 2'b00) && !request_valid && !output_valid && !select_valid;

endmodule
