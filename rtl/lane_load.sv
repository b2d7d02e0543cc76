// Bin loading: bank write and the statistics that classify the bin.
module lane_load
  import gre_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 chirp_valid,
  input  logic [31:0]          chirp_data,
  input  logic                 chirp_corrupt,
  input  logic                 chirp_last,
  input  logic                 chirp_long,
  input  logic [10:0]          chirp_tag,
  output logic                 write_valid,
  output logic [7:0]           write_addr,
  output logic [31:0]          write_data,
  output logic                 loading,
  output logic [8:0]           clean_count,
  output logic [5:0]           longest_gap,
  output logic [8:0]           pairs [ORDER_MAX+1],
  output logic                 bin_long,
  output logic [10:0]          bin_tag,
  output logic [255:0]         clean_mask
);

  logic [8:0]   count;
  logic         fresh;
  logic         clean;
  logic [7:0]   history;                 // clean flags of the last eight chirps
  logic [5:0]   run;
  logic [5:0]   run_next;
  logic [255:0] mask_shift;

  assign fresh   = (count == 9'd0);
  assign clean   = !chirp_corrupt;
  assign loading = !fresh;

  // BANK WRITE
  assign write_valid = chirp_valid;
  assign write_addr  = count[7:0];
  assign write_data  = chirp_data;

  // CHIRP COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (chirp_valid) begin
      count <= chirp_last ? 9'd0 : count + 9'd1;
    end
  end

  // STATISTICS
  // The run length saturates just above the longest repairable gap.
  always_comb begin
    if (clean) begin
      run_next = '0;
    end else if (fresh) begin
      run_next = 6'd1;
    end else if (run == 6'd33) begin
      run_next = run;
    end else begin
      run_next = run + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chirp_valid) begin
      run        <= run_next;
      mask_shift <= {clean, mask_shift[255:1]};
      if (fresh) begin
        bin_long    <= chirp_long;
        bin_tag     <= chirp_tag;
        history     <= {7'd0, clean};
        clean_count <= 9'(clean);
        longest_gap <= run_next;
        pairs[0]    <= 9'(clean);
        for (int k = 1; k <= ORDER_MAX; k++) begin
          pairs[k] <= '0;
        end
      end else begin
        history     <= {history[6:0], clean};
        clean_count <= clean_count + 9'(clean);
        if (run_next > longest_gap) begin
          longest_gap <= run_next;
        end
        pairs[0] <= pairs[0] + 9'(clean);
        for (int k = 1; k <= ORDER_MAX; k++) begin
          pairs[k] <= pairs[k] + 9'(clean && history[k-1]);
        end
      end
    end
  end

  // MASK BY CHIRP
  // A short bin ends up in the upper half of the shift register.
  assign clean_mask = bin_long ? mask_shift : {128'd0, mask_shift[255:128]};

endmodule
