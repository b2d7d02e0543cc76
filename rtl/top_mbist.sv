// MBIST control that tests the five top SRAMs and then each lane in turn.
module top_mbist (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request,
  output logic             hold,                // stops ingress and dealer
  output logic             running,
  output logic [12:0]      fail,
  output logic             done,
  output logic             refused,
  output logic             refused_event,

  input  logic             ingress_busy,
  input  logic             dealer_idle,
  input  logic [3:0]       port_empty,
  input  logic [3:0]       lane_busy,

  output logic [3:0]       lane_start,
  input  logic [3:0]       lane_done,
  input  logic [3:0]       lane_fail,

  output logic [4:0]       bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [7:0]       bist_addr,
  output logic [63:0]      bist_din,
  input  logic [3:0][63:0] buffer_dout,
  input  logic [15:0]      mask_dout
);

  // Cycles from the hold until the idle check, longer than every path that
  // can still carry a beat or a chirp when the hold arrives.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    CHECK,
    TOP_RUN,
    TOP_END,
    LANE_RUN,
    LANE_END
  } state_t;

  state_t     state;
  logic [3:0] settle;
  logic [1:0] lane;
  logic       engine_start;
  logic       engine_busy;
  logic       engine_done;
  logic [4:0] engine_fail;
  logic       quiet;

  // IDLE CONDITIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else if (state == SETTLE) begin
      quiet <= !ingress_busy && dealer_idle && (&port_empty) && (lane_busy == 4'd0);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      settle        <= '0;
      lane          <= '0;
      hold          <= 1'b0;
      running       <= 1'b0;
      engine_start  <= 1'b0;
      lane_start    <= '0;
      fail          <= '0;
      done          <= 1'b0;
      refused       <= 1'b0;
      refused_event <= 1'b0;
    end else begin
      refused_event <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            state   <= SETTLE;
            settle  <= SETTLE_CYCLES;
            hold    <= 1'b1;
            running <= 1'b1;
            fail    <= '0;
            done    <= 1'b0;
            refused <= 1'b0;
          end
        end
        SETTLE: begin
          if (settle == 4'd0) begin
            state <= CHECK;
          end else begin
            settle <= settle - 4'd1;
          end
        end
        CHECK: begin
          if (quiet) begin
            state        <= TOP_RUN;
            engine_start <= 1'b1;
          end else begin
            state         <= IDLE;
            hold          <= 1'b0;
            running       <= 1'b0;
            refused       <= 1'b1;
            refused_event <= 1'b1;
          end
        end
        TOP_RUN: begin
          if (engine_done) begin
            state        <= TOP_END;
            engine_start <= 1'b0;
            fail[4:0]    <= engine_fail;
          end
        end
        TOP_END: begin
          if (!engine_done && !engine_busy) begin
            state      <= LANE_RUN;
            lane       <= '0;
            lane_start <= 4'b0001;
          end
        end
        LANE_RUN: begin
          if (lane_done[lane]) begin
            state            <= LANE_END;
            lane_start       <= '0;
            fail[5 + 2*lane] <= lane_fail[lane];
            fail[6 + 2*lane] <= lane_fail[lane];
          end
        end
        LANE_END: begin
          if (!lane_done[lane]) begin
            if (lane == 2'd3) begin
              state   <= IDLE;
              hold    <= 1'b0;
              running <= 1'b0;
              done    <= 1'b1;
            end else begin
              state      <= LANE_RUN;
              lane       <= lane + 2'd1;
              lane_start <= 4'b0001 << (lane + 2'd1);
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TOP ENGINE
  // The 256x16 mask SRAM answers in the low bits, its bit 0 stands for the rest.
  logic [319:0] engine_dout;

  assign engine_dout = {{48{mask_dout[0]}}, mask_dout, buffer_dout};

  gre_march_engine #(
    .NUM_MEMS  (5),
    .DATA_BITS (64)
  ) u_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (engine_start),
    .busy      (engine_busy),
    .done      (engine_done),
    .fail      (engine_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout (engine_dout)
  );

endmodule
