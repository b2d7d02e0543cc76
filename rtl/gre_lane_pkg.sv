// Shared sizes and bundle types of the repair lane.
package gre_lane_pkg;

  localparam int CMACS = 2;                  // complex MACs per lane, 1 to 3

  localparam int SAMPLE_BITS = 16;
  localparam int ACC_BITS    = 40;
  localparam int ORDER_MAX   = 8;
  localparam int NUM_BITS    = 51;           // divider numerator
  localparam int DEN_BITS    = 37;           // divider denominator
  localparam int QUO_BITS    = 15;           // divider quotient

  // CMAC tags
  localparam logic [2:0] TAG_TAP   = 3'd0;
  localparam logic [2:0] TAG_LAST  = 3'd1;
  localparam logic [2:0] TAG_BLEND = 3'd2;

  // One issue slot of a CMAC: multiplier i forms x[i] * y[i], then
  // re = m0 -/+ m1 and im = m2 -/+ m3 are accumulated (cleared by first).
  typedef struct packed {
    logic                        valid;
    logic                        first;
    logic                        sub_re;
    logic                        sub_im;
    logic [3:0]                  tag;
    logic [3:0][SAMPLE_BITS-1:0] x;
    logic [3:0][SAMPLE_BITS-1:0] y;
  } cmac_issue_t;

  // Divider operands: quotient = floor(num / den) with quotient < 2^bits
  typedef struct packed {
    logic [NUM_BITS-1:0] num0;
    logic [NUM_BITS-1:0] num1;
    logic [DEN_BITS-1:0] den;
    logic [3:0]          bits;
  } div_args_t;

  // One request to the processing bank
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
  } bank_request_t;

endpackage
