// March C- memory test engine, one memory at a time with solid backgrounds.
module gre_march_engine #(
  parameter int NUM_MEMS  = 2,
  parameter int DATA_BITS = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  output logic                          busy,
  output logic                          done,
  output logic [NUM_MEMS-1:0]           fail,
  output logic [NUM_MEMS-1:0]           bist_en,
  output logic                          bist_men,
  output logic                          bist_wen,
  output logic                          bist_ren,
  output logic [7:0]                    bist_addr,
  output logic [DATA_BITS-1:0]          bist_din,
  input  logic [NUM_MEMS*DATA_BITS-1:0] bist_dout
);

  localparam int MEM_BITS = (NUM_MEMS > 1) ? $clog2(NUM_MEMS) : 1;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE,
    GAP,
    FINISHED
  } state_t;

  state_t              state;
  logic [MEM_BITS-1:0] memory;
  logic [2:0]          element;
  logic                second_op;
  logic [7:0]          count;

  // MARCH C- ELEMENTS
  // 0: w0 up, 1: r0 w1 up, 2: r1 w0 up, 3: r0 w1 down, 4: r1 w0 down, 5: r0
  logic two_ops;
  logic op_read;
  logic op_value;
  logic descending;
  logic last_op;

  assign two_ops    = (element != 3'd0) && (element != 3'd5);
  assign op_read    = (element == 3'd5) || (two_ops && !second_op);
  assign op_value   = (element == 3'd2 || element == 3'd4) ? !second_op : second_op;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_op    = (element == 3'd5) && (count == 8'hff);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      memory    <= '0;
      element   <= '0;
      second_op <= 1'b0;
      count     <= '0;
      bist_en   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state   <= ENTER;
            memory  <= '0;
            bist_en <= NUM_MEMS'(1);
          end
        end
        ENTER: begin
          state     <= MARCH;
          element   <= '0;
          second_op <= 1'b0;
          count     <= '0;
        end
        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            count     <= count + 8'd1;
            if (count == 8'hff) begin
              element <= element + 3'd1;
            end
            if (last_op) begin
              state <= LEAVE;
            end
          end
        end
        LEAVE: begin
          state   <= GAP;
          bist_en <= '0;
        end
        GAP: begin
          if (32'(memory) == NUM_MEMS - 1) begin
            state <= FINISHED;
          end else begin
            state   <= ENTER;
            memory  <= memory + MEM_BITS'(1);
            bist_en <= NUM_MEMS'(1) << (memory + MEM_BITS'(1));
          end
        end
        FINISHED: begin
          if (!start) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE) && (state != FINISHED);
  assign done = (state == FINISHED);

  // MEMORY PORT
  logic marching;

  assign marching  = (state == MARCH);
  assign bist_men  = marching;
  assign bist_ren  = marching && op_read;
  assign bist_wen  = marching && !op_read;
  assign bist_addr = descending ? ~count : count;
  assign bist_din  = {DATA_BITS{op_value}};

  // READ CHECK
  // Read data is captured one cycle after the read and compared in the next.
  logic                 read_pending;
  logic                 compare_pending;
  logic                 expect_pending;
  logic                 expect_value;
  logic [DATA_BITS-1:0] captured [NUM_MEMS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      compare_pending <= 1'b0;
    end else if (read_pending || compare_pending || bist_ren) begin
      read_pending    <= bist_ren;
      compare_pending <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_ren) begin
      expect_pending <= op_value;
    end
    if (read_pending) begin
      expect_value <= expect_pending;
    end
  end

  for (genvar i = 0; i < NUM_MEMS; i++) begin : g_capture
    always_ff @(posedge clk) begin
      if (read_pending && 32'(memory) == i) begin
        captured[i] <= bist_dout[i*DATA_BITS +: DATA_BITS];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[i] <= 1'b0;
      end else if (state == IDLE && start) begin
        fail[i] <= 1'b0;
      end else if (compare_pending && 32'(memory) == i && captured[i] != {DATA_BITS{expect_value}}) begin
        fail[i] <= 1'b1;
      end
    end
  end

endmodule
