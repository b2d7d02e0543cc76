`timescale 1ns/1ps

module gre_top_tb;

  // REGISTER MAP

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_SHAPE         = 12'h004;
  localparam logic [11:0] ADDR_FRAME_BINS    = 12'h008;
  localparam logic [11:0] ADDR_ORDER         = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_BIST_CTRL     = 12'h014;
  localparam logic [11:0] ADDR_BIST_RESULT   = 12'h018;
  localparam logic [11:0] ADDR_ERRORS        = 12'h01C;
  localparam logic [11:0] ADDR_BINS_REPAIRED = 12'h020;
  localparam logic [11:0] ADDR_BINS_FLAGGED  = 12'h024;
  localparam logic [11:0] ADDR_TILES_IN      = 12'h028;
  localparam logic [11:0] ADDR_CLAMPS        = 12'h02C;
  localparam int          REGISTER_COUNT     = 12;

  localparam logic [31:0] ID_VALUE = 32'h4752_4501;

  // BENCH LIMITS

  localparam realtime REG_PERIOD       = 20.0;
  localparam realtime RESET_LENGTH     = 200.0;
  // Inputs change this long after the edge that launches them. Verilator runs a delayed assignment inside an
  // automatic task as a blocking delay, so a driver that changes several inputs at once waits for the skew once and
  // then assigns them all.
  localparam realtime DRIVE_SKEW       = 0.5;
  localparam int      LIBRARY_SIZE     = 2048;
  localparam int      CASE_BEATS       = 16384;
  localparam int      CASE_BINS        = 256;
  localparam int      SCRIPT_SIZE      = 256;
  localparam int      TILE_LIMIT       = 4096;
  localparam int      MARCH_CYCLES     = 13 * 10 * 256;   // March C- is 10 accesses a word, one SRAM at a time
  localparam int      REGISTER_TIMEOUT = 2000;            // reg_clk cycles
  localparam int      ACK_LIMIT        = 10;              // reg_clk cycles from request, or release, to reg_ack
  localparam int      ACK_IN_RESET_EDGES = 2;             // reg_clk edges after rst_n falls at which reg_ack may rise
  localparam int      CORE_RELEASE_EDGES = 2;             // clk edges from rst_n rising to the core's release
  localparam int      ERROR_PRINTS     = 40;
  localparam int      FILL_TRIALS      = 9;
  localparam int      FILL_LEAD        = -15;       // release of a tile's last beat, from the slow bin leaving

  localparam int STREAM_MAIN   = 0;
  localparam int STREAM_SOURCE = 1;
  localparam int STREAM_SINK   = 2;

  localparam int BIN_CLEAN      = 0;
  localparam int BIN_UNDER_HALF = 1;
  localparam int BIN_LONG_GAP   = 2;
  localparam int BIN_ZERO       = 3;
  localparam int BIN_ALTERNATE  = 4;
  localparam int BIN_SCATTERED  = 5;

  localparam logic [1:0] FRAMING_NORMAL  = 2'd0;
  localparam logic [1:0] FRAMING_EARLY   = 2'd1;
  localparam logic [1:0] FRAMING_MISSING = 2'd2;

  // CLOCKS AND PORTS

  real  clk_period;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  logic        s_axis_tvalid;
  wire         s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;

  wire         m_axis_tvalid;
  logic        m_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [12:0] m_axis_tuser;
  wire         m_axis_tlast;

  logic        reg_req;
  wire         reg_ack;
  logic        reg_wr;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire  [31:0] reg_rdata;

  gre_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.142;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock starts off the core clock's phase and drifts through it.
  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // BENCH STATE

  string  test_name;
  string  cases_dir;
  int     seed;
  int     errors = 0;
  bit     finished = 1'b0;
  bit     checks_on = 1'b0;   // set in the declaration so that a random start cannot raise it
  longint cycle;
  longint watchdog_cycles;
  logic [31:0] random_state [3];

  function automatic void report_error(string what);
    if (finished)
      return;
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %s at %0.3f ns (cycle %0d): %s", test_name, $realtime, cycle, what);
    else if (errors == ERROR_PRINTS + 1)
      $display("ERROR %s: further errors not printed", test_name);
  endfunction

  function automatic void note(string what);
    if (!finished)
      $display("NOTE %s at %0.3f ns: %s", test_name, $realtime, what);
  endfunction

  function automatic logic [31:0] random32(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random32(stream) % limit);
  endfunction

  // BIN LIBRARY

  logic [31:0]  library_input  [LIBRARY_SIZE][256];
  logic [31:0]  library_output [LIBRARY_SIZE][256];
  logic [255:0] library_mask   [LIBRARY_SIZE];
  int           library_chirps [LIBRARY_SIZE];
  bit           library_repaired [LIBRARY_SIZE];
  bit           library_flagged  [LIBRARY_SIZE];
  bit           library_clamped  [LIBRARY_SIZE];
  int           library_order    [LIBRARY_SIZE];   // order limit the outcome was computed for, -1 if it needs none
  int           library_index    [LIBRARY_SIZE];   // model's egress index when replayed in its own case, else -1
  int           library_twin     [LIBRARY_SIZE];   // the same bin computed for another order limit, else -1
  int           library_count;

  function automatic int new_entry(int chirps);
    int entry;
    if (library_count >= LIBRARY_SIZE) begin
      report_error("bench: bin library full");
      return LIBRARY_SIZE - 1;
    end
    entry = library_count;
    library_count++;
    library_chirps[entry] = chirps;
    library_mask[entry] = '0;
    library_repaired[entry] = 1'b0;
    library_flagged[entry] = 1'b0;
    library_clamped[entry] = 1'b0;
    library_order[entry] = -1;
    library_index[entry] = -1;
    library_twin[entry] = -1;
    return entry;
  endfunction

  // Outcomes of these bins follow from the classification rules alone (unchanged, and flagged unless clean).
  function automatic int make_bin(int chirps, int kind);
    int entry;
    int count;
    int start;
    int length;
    entry = new_entry(chirps);
    for (int c = 0; c < chirps; c++)
      library_input[entry][c] = random32(STREAM_MAIN);

    case (kind)
      BIN_UNDER_HALF: begin
        count = 0;
        while (count < chirps / 2 + 1) begin
          start = random_below(STREAM_MAIN, chirps);
          if (!library_mask[entry][start]) begin
            library_mask[entry][start] = 1'b1;
            count++;
          end
        end
      end
      BIN_LONG_GAP: begin
        length = 33 + random_below(STREAM_MAIN, 8);
        start = random_below(STREAM_MAIN, chirps - length + 1);
        for (int c = start; c < start + length; c++)
          library_mask[entry][c] = 1'b1;
        for (int k = 0; k < 4; k++)
          library_mask[entry][random_below(STREAM_MAIN, chirps)] = 1'b1;
      end
      BIN_ZERO: begin
        for (int c = 0; c < chirps; c++)
          if (c < 100 || c > 107)
            library_input[entry][c] = '0;
        for (int c = 100; c <= 107; c++)
          library_mask[entry][c] = 1'b1;
      end
      BIN_ALTERNATE: begin
        start = random_below(STREAM_MAIN, 2);
        for (int c = start; c < chirps; c += 2)
          library_mask[entry][c] = 1'b1;
      end
      BIN_SCATTERED: begin
        count = 1 + random_below(STREAM_MAIN, 24);
        for (int k = 0; k < count; k++)
          library_mask[entry][random_below(STREAM_MAIN, chirps)] = 1'b1;
        library_order[entry] = 0;
      end
      default: ;
    endcase

    for (int c = 0; c < chirps; c++)
      library_output[entry][c] = library_input[entry][c];
    library_flagged[entry] = kind != BIN_CLEAN;
    return entry;
  endfunction

  // VECTOR FILES

  logic [31:0] case_meta [8];
  logic [15:0] case_tile_records [SCRIPT_SIZE];
  logic [19:0] case_bin_records [CASE_BINS];
  logic [67:0] case_ingress [CASE_BEATS];
  logic [79:0] case_egress [CASE_BEATS];
  logic [35:0] lane_input [CASE_BEATS];
  logic [63:0] lane_output [CASE_BEATS];

  typedef struct packed {
    logic            shape;        // 1 = 4 bins x 256 chirps
    logic [1:0]      framing;
    logic [8:0]      early_beat;   // beat index (0..511) that carries an early tlast
    logic [7:0][10:0] bin_entry;       // library entries
  } tile_t;

  tile_t       script_tile [SCRIPT_SIZE];
  logic [15:0] script_record [SCRIPT_SIZE];   // register writes before the tile, as in the case's tiles file
  int          script_count;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_top_case(input string name, output int first, output int count);
    string base;
    int tiles;
    int dealt;
    int order;
    int egress_pointer;
    int dealt_pointer;
    base = {cases_dir, "/top/", name};
    first = script_count;
    count = 0;
    if (!file_exists({base, "_meta.hex"}) || !file_exists({base, "_tiles.hex"}) || !file_exists({base, "_bins.hex"})
        || !file_exists({base, "_in.hex"}) || !file_exists({base, "_out.hex"})) begin
      report_error($sformatf("vector files of top case %s missing", base));
      return;
    end
    $readmemh({base, "_meta.hex"}, case_meta);
    $readmemh({base, "_tiles.hex"}, case_tile_records);
    $readmemh({base, "_bins.hex"}, case_bin_records);
    $readmemh({base, "_in.hex"}, case_ingress);
    $readmemh({base, "_out.hex"}, case_egress);
    tiles = int'(case_meta[0]);
    dealt = int'(case_meta[3]);
    order = int'(case_meta[4]);
    if (order > 8)
      order = 8;
    if (tiles * 512 != int'(case_meta[1]) || tiles > SCRIPT_SIZE || dealt > CASE_BINS
        || int'(case_meta[2]) > CASE_BEATS || int'(case_meta[1]) > CASE_BEATS) begin
      report_error($sformatf("top case %s: sizes in its meta file do not fit the bench", name));
      return;
    end

    egress_pointer = 0;
    dealt_pointer = 0;
    for (int t = 0; t < tiles; t++) begin
      tile_t tile;
      int bin_count;
      int chirps;
      tile = '0;
      tile.shape = case_tile_records[t][13];
      bin_count = tile.shape ? 4 : 8;
      chirps = tile.shape ? 256 : 128;
      for (int b = 0; b < bin_count; b++) begin
        int entry;
        logic [19:0] record;
        entry = new_entry(chirps);
        for (int c = 0; c < chirps; c++) begin
          logic [67:0] word;
          word = case_ingress[t * 512 + c * (bin_count / 2) + b / 2];
          library_input[entry][c] = word[32 * (b % 2) +: 32];
          library_mask[entry][c] = word[64 + b % 2];
        end
        for (int k = 0; k < chirps / 2; k++) begin
          logic [79:0] beat;
          beat = case_egress[egress_pointer];
          egress_pointer++;
          library_output[entry][2 * k] = beat[31:0];
          library_output[entry][2 * k + 1] = beat[63:32];
          if (beat[77] != (k == chirps / 2 - 1))
            report_error($sformatf("top case %s: egress file tlast out of step at beat %0d", name, egress_pointer - 1));
        end
        record = case_bin_records[dealt_pointer];
        dealt_pointer++;
        library_repaired[entry] = record[10];
        library_flagged[entry] = record[11];
        library_clamped[entry] = record[13];
        library_index[entry] = int'(record[9:0]);
        library_order[entry] = library_mask[entry] == '0 ? -1 : order;
        tile.bin_entry[b] = entry[10:0];
      end
      script_tile[script_count] = tile;
      script_record[script_count] = case_tile_records[t];
      script_count++;
      count++;
    end
    if (egress_pointer != int'(case_meta[2]) || dealt_pointer != dealt)
      report_error($sformatf("top case %s: %0d egress beats and %0d bin_count read, meta file says %0d and %0d",
                             name, egress_pointer, dealt_pointer, case_meta[2], dealt));
  endtask

  task automatic read_lane_case(input string name, output int first, output int count);
    string base;
    int bin_count;
    int order;
    int input_pointer;
    int output_pointer;
    base = {cases_dir, "/lane/", name};
    first = library_count;
    count = 0;
    if (!file_exists({base, "_meta.hex"}) || !file_exists({base, "_bins.hex"}) || !file_exists({base, "_in.hex"})
        || !file_exists({base, "_out.hex"})) begin
      report_error($sformatf("vector files of lane case %s missing", base));
      return;
    end
    $readmemh({base, "_meta.hex"}, case_meta);
    $readmemh({base, "_bins.hex"}, case_bin_records);
    $readmemh({base, "_in.hex"}, lane_input);
    $readmemh({base, "_out.hex"}, lane_output);
    bin_count = int'(case_meta[0]);
    order = int'(case_meta[1]);
    if (order > 8)
      order = 8;
    if (bin_count > CASE_BINS || int'(case_meta[2]) > CASE_BEATS || int'(case_meta[3]) > CASE_BEATS) begin
      report_error($sformatf("lane case %s: sizes in its meta file do not fit the bench", name));
      return;
    end

    input_pointer = 0;
    output_pointer = 0;
    for (int j = 0; j < bin_count; j++) begin
      int entry;
      int chirps;
      logic [19:0] record;
      record = case_bin_records[j];
      chirps = record[11] ? 256 : 128;
      entry = new_entry(chirps);
      for (int c = 0; c < chirps; c++) begin
        library_input[entry][c] = lane_input[input_pointer][31:0];
        library_mask[entry][c] = lane_input[input_pointer][32];
        input_pointer++;
      end
      for (int k = 0; k < chirps / 2; k++) begin
        library_output[entry][2 * k] = lane_output[output_pointer][31:0];
        library_output[entry][2 * k + 1] = lane_output[output_pointer][63:32];
        output_pointer++;
      end
      library_repaired[entry] = record[12];
      library_flagged[entry] = record[13];
      library_clamped[entry] = record[14];
      library_order[entry] = library_mask[entry] == '0 ? -1 : order;
      count++;
    end
    if (input_pointer != int'(case_meta[2]) || output_pointer != int'(case_meta[3]))
      report_error($sformatf("lane case %s: %0d chirps and %0d beats read, meta file says %0d and %0d",
                             name, input_pointer, output_pointer, case_meta[2], case_meta[3]));
  endtask

  // Cases are read by one loader process, for the same reason as register accesses
  bit    loader_busy = 1'b0;
  bit    loader_lane;
  string loader_name;
  int    loader_first;
  int    loader_count;

  task automatic load_case(input bit lane, input string name, output int first, output int count);
    loader_lane = lane;
    loader_name = name;
    loader_busy = 1'b1;
    wait (!loader_busy);
    first = loader_first;
    count = loader_count;
  endtask

  task automatic load_top_case(input string name, output int first, output int count);
    load_case(1'b0, name, first, count);
  endtask

  task automatic load_lane_case(input string name, output int first, output int count);
    load_case(1'b1, name, first, count);
  endtask

  initial begin
    forever begin
      wait (loader_busy);
      if (loader_lane)
        read_lane_case(loader_name, loader_first, loader_count);
      else
        read_top_case(loader_name, loader_first, loader_count);
      loader_busy = 1'b0;
    end
  end

  // REGISTER AND STREAM MODEL

  logic       model_shape;
  logic [9:0] model_frame_bins;
  logic [3:0] model_order;
  bit         model_restart;
  int         model_bin_counter;
  int         model_repaired;
  int         model_flagged;
  int         model_clamps;
  int         model_tiles;
  bit         compare_model_index;

  typedef struct packed {
    logic [10:0] entry;
    logic [9:0]  index;
    logic        first;
    logic        order_zero;   // ORDER was 0: every bin with a corrupted chirp leaves unchanged and flagged
    logic [10:0] entry_new;    // entry and order_zero for the value of an ORDER write in flight
    logic        order_zero_new;
    logic [1:0]  lane;
    logic        tile_last;
    logic [31:0] tile;
  } expected_t;

  expected_t expected_queue [$];
  tile_t     tile_queue [$];
  int        tile_serial;
  longint    tile_done_cycle [TILE_LIMIT];
  longint    bin_leave_cycle [int];
  int        bins_checked;
  longint    beats_checked;
  int        register_accesses;

  function automatic void model_reset();
    model_shape = 1'b0;
    model_frame_bins = 10'd256;
    model_order = 4'd8;
    model_restart = 1'b0;
    model_bin_counter = 0;
    model_repaired = 0;
    model_flagged = 0;
    model_clamps = 0;
    model_tiles = 0;
  endfunction

  function automatic int effective_order(logic [3:0] order);
    return order > 8 ? 8 : int'(order);
  endfunction

  // ORDER WRITE IN TRAFFIC

  // Between the request and reg_ack of an ORDER write, a bin that has not begun to leave may use the old or the
  // new value. The outcome for the new value is the unchanged, flagged bin if the new value is 0, and otherwise
  // the model's result for the bin itself or for its twin, the same bin computed for the new value.
  bit         order_pending;
  logic [3:0] order_new;
  bit         order_lane_new [4];   // a bin of the lane has left with the new value
  int         order_either_bins;    // bins that could leave either way and whose two outcomes differ
  int         order_old_bins;
  int         order_new_bins;

  function automatic bit order_judged(int entry, logic [3:0] order);
    return order == 0 || library_order[entry] < 0 || library_order[entry] == effective_order(order);
  endfunction

  function automatic expected_t order_either(expected_t item);
    int entry;
    entry = int'(item.entry);
    if (!order_judged(entry, order_new) && library_twin[entry] >= 0)
      entry = library_twin[entry];
    if (!order_judged(entry, order_new))
      report_error($sformatf("bench: bin computed for order %0d cannot be judged across a write of ORDER %0d",
                             library_order[entry], order_new));
    item.entry_new = entry[10:0];
    item.order_zero_new = order_new == 0 && library_mask[entry] != '0;
    return item;
  endfunction

  // Links the bins of two cases that hold the same inputs for different order limits.
  function automatic void link_twins(int first, int other, int count);
    for (int j = 0; j < count; j++) begin
      if (library_chirps[first + j] != library_chirps[other + j] || library_input[first + j] != library_input[other + j]
          || library_mask[first + j] != library_mask[other + j])
        report_error($sformatf("bench: bin %0d of two twin cases differs in its input", j));
      library_twin[first + j] = other + j;
      library_twin[other + j] = first + j;
    end
  endfunction

  // The tile's shape and bin indices are taken at its first beat, as the specification samples them.
  function automatic void tile_started(tile_t tile);
    int bin_count;
    int frame;
    expected_t item;
    bin_count = tile.shape ? 4 : 8;
    frame = model_frame_bins == 0 ? 1024 : int'(model_frame_bins);
    if (tile.shape != model_shape)
      report_error($sformatf("bench: tile %0d sent as shape %0d while SHAPE is %0d", tile_serial, tile.shape, model_shape));
    if (model_restart) begin
      model_bin_counter = 0;
      model_restart = 1'b0;
    end
    for (int b = 0; b < bin_count; b++) begin
      int entry;
      entry = int'(tile.bin_entry[b]);
      if (!order_judged(entry, model_order) && library_twin[entry] >= 0)
        entry = library_twin[entry];
      if (library_chirps[entry] != (tile.shape ? 256 : 128))
        report_error($sformatf("bench: bin of %0d chirps in a tile of shape %0d", library_chirps[entry], tile.shape));
      if (model_order != 0 && library_order[entry] >= 0 && library_order[entry] != effective_order(model_order))
        report_error($sformatf("bench: bin computed for order %0d sent with ORDER %0d", library_order[entry], model_order));
      item = '0;
      item.entry = entry[10:0];
      item.index = 10'((model_bin_counter + b) % frame);
      item.first = item.index == 0;
      item.order_zero = model_order == 0 && library_mask[entry] != '0;
      item.entry_new = item.entry;
      item.order_zero_new = item.order_zero;
      item.lane = 2'(b % 4);
      if (order_pending)
        item = order_either(item);
      item.tile_last = b == bin_count - 1;
      item.tile = tile_serial;
      if (compare_model_index && library_index[entry] >= 0 && library_index[entry] != int'(item.index))
        report_error($sformatf("bench and model disagree on bin index: bench %0d, model %0d", item.index, library_index[entry]));
      expected_queue.push_back(item);
    end
    model_bin_counter = (model_bin_counter + bin_count) % frame;
    if (tile_serial < TILE_LIMIT)
      tile_done_cycle[tile_serial] = -1;
    tile_serial++;
  endfunction

  // INGRESS DRIVER

  int     source_gap_percent;
  int     source_pause_beat;
  bit     source_paused;
  longint source_release_cycle;
  bit     source_active;
  bit     source_keep_offer;    // a core reset leaves the beat on offer, as the source keeps it
  bit     source_kept;
  tile_t  source_kept_tile;
  int     source_kept_beat;
  longint beats_sent;
  longint tile_accept_cycle [TILE_LIMIT];

  task automatic send_tile(input tile_t tile);
    int pairs;
    int serial;
    pairs = tile.shape ? 2 : 4;
    serial = tile_serial;
    for (int beat = 0; beat < 512; beat++) begin
      int chirp;
      int low;
      int high;
      logic last;
      chirp = beat / pairs;
      low = int'(tile.bin_entry[2 * (beat % pairs)]);
      high = int'(tile.bin_entry[2 * (beat % pairs) + 1]);
      case (tile.framing)
        FRAMING_EARLY: last = beat == 511 || beat == int'(tile.early_beat);
        FRAMING_MISSING: last = 1'b0;
        default: last = beat == 511;
      endcase

      // pause on request
      if (beat == source_pause_beat) begin
        s_axis_tvalid <= #(DRIVE_SKEW) 1'b0;
        source_paused = 1'b1;
        while (source_pause_beat == beat || cycle < source_release_cycle) begin
          @(posedge clk);
          if (!rst_n) begin
            source_paused = 1'b0;
            s_axis_tvalid <= #(DRIVE_SKEW) 1'b0;
            return;
          end
        end
        source_paused = 1'b0;
      end

      // random gaps
      while (source_gap_percent > 0 && random_below(STREAM_SOURCE, 100) < source_gap_percent) begin
        s_axis_tvalid <= #(DRIVE_SKEW) 1'b0;
        @(posedge clk);
        if (!rst_n) begin
          s_axis_tvalid <= #(DRIVE_SKEW) 1'b0;
          return;
        end
      end

      #(DRIVE_SKEW);
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= {library_input[high][chirp], library_input[low][chirp]};
      s_axis_tuser <= {library_mask[high][chirp], library_mask[low][chirp]};
      s_axis_tlast <= last;
      do begin
        @(posedge clk);
        if (!rst_n && source_keep_offer) begin
          source_kept_tile = tile;
          source_kept_beat = beat;
          source_kept = 1'b1;
          return;
        end
        if (!rst_n) begin
          s_axis_tvalid <= #(DRIVE_SKEW) 1'b0;
          return;
        end
      end while (!s_axis_tready);

      beats_sent++;
      if (beat == 0)
        tile_started(tile);
      if (beat == 511) begin
        model_tiles++;
        if (serial < TILE_LIMIT)
          tile_accept_cycle[serial] = cycle;
      end
    end
    #(DRIVE_SKEW);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    source_active = 1'b0;
    source_paused = 1'b0;
    forever begin
      @(posedge clk);
      if (rst_n && tile_queue.size() > 0) begin
        tile_t tile;
        tile = tile_queue.pop_front();
        source_active = 1'b1;
        send_tile(tile);
        source_active = 1'b0;
      end
    end
  end

  // EGRESS SINK AND SCOREBOARD

  int          sink_ready_percent;
  bit          sink_stop;
  bit          held_valid;
  logic [63:0] held_data;
  logic [12:0] held_user;
  logic        held_last;
  int          beat_in_bin;
  logic [12:0] bin_first_user;
  int          bin_mismatches;
  int          bin_new_mismatches;   // against the outcome with the value of an ORDER write in flight
  int          bin_user_changes;
  string       bin_first_mismatch;

  function automatic int bin_in_tile(expected_t item);
    int position;
    position = 0;
    foreach (expected_queue[i])
      if (expected_queue[i].tile == item.tile && expected_queue[i] != item)
        position++;
    return (library_chirps[item.entry] == 256 ? 4 : 8) - 1 - position;
  endfunction

  initial begin
    m_axis_tready = 1'b0;
    forever begin
      @(posedge clk);
      m_axis_tready <= #(DRIVE_SKEW) !sink_stop && (sink_ready_percent >= 100 || random_below(STREAM_SINK, 100) < sink_ready_percent);
    end
  end

  function automatic void expected_beat(input expected_t item, input int entry, input bit zero, output logic [63:0] data,
                                        output logic [12:0] user, output logic repaired, output logic flagged);
    if (zero) begin
      data = {library_input[entry][2 * beat_in_bin + 1], library_input[entry][2 * beat_in_bin]};
      repaired = 1'b0;
      flagged = 1'b1;
    end else begin
      data = {library_output[entry][2 * beat_in_bin + 1], library_output[entry][2 * beat_in_bin]};
      repaired = library_repaired[entry];
      flagged = library_flagged[entry];
    end
    user = {item.first, flagged, repaired, item.index};
  endfunction

  function automatic void check_egress_beat(logic [63:0] data, logic [12:0] user, logic last);
    expected_t item;
    int entry;
    int chirps;
    bit either;
    bit took_new;
    logic [63:0] want_data;
    logic [12:0] want_user;
    logic        want_last;
    logic        repaired;
    logic        flagged;
    logic [63:0] new_data;
    logic [12:0] new_user;
    logic        new_repaired;
    logic        new_flagged;
    if (expected_queue.size() == 0) begin
      report_error($sformatf("egress beat with no bin outstanding: tdata %h tuser %h tlast %b", data, user, last));
      return;
    end
    item = expected_queue[0];
    entry = int'(item.entry);
    chirps = library_chirps[entry];
    either = item.entry_new != item.entry || item.order_zero_new != item.order_zero;
    want_last = beat_in_bin == chirps / 2 - 1;
    expected_beat(item, entry, item.order_zero, want_data, want_user, repaired, flagged);
    expected_beat(item, int'(item.entry_new), item.order_zero_new, new_data, new_user, new_repaired, new_flagged);

    if (data !== want_data || user !== want_user || last !== want_last) begin
      if (bin_mismatches == 0)
        bin_first_mismatch = $sformatf("beat %0d expected tdata %h tuser %h tlast %b, got tdata %h tuser %h tlast %b",
                                       beat_in_bin, want_data, want_user, want_last, data, user, last);
      bin_mismatches++;
    end
    if (either && (data !== new_data || user !== new_user || last !== want_last))
      bin_new_mismatches++;
    if (beat_in_bin == 0)
      bin_first_user = user;
    else if (user[12:10] !== bin_first_user[12:10] || user[9:0] !== bin_first_user[9:0])
      bin_user_changes++;
    beats_checked++;
    beat_in_bin++;

    if (want_last) begin
      took_new = either && bin_mismatches > 0 && bin_new_mismatches == 0;
      if (bin_mismatches > 0 && !took_new)
        report_error($sformatf("tile %0d bin %0d index %0d (%0d chirps, expected repaired %b flagged %b%s): %0d of %0d beats differ, first at %s",
                               item.tile, bin_in_tile(item), item.index, chirps, repaired, flagged,
                               either ? $sformatf(", or with the new ORDER repaired %b flagged %b", new_repaired, new_flagged) : "",
                               bin_mismatches, chirps / 2, bin_first_mismatch));
      if (bin_user_changes > 0)
        report_error($sformatf("tile %0d index %0d: tuser changed within the bin on %0d beats", item.tile, item.index, bin_user_changes));

      if (either && (bin_mismatches > 0 || bin_new_mismatches > 0))
        order_either_bins++;

      // A lane keeps the new value once it holds it, so none of its later bins may use the old one
      if (took_new) begin
        order_lane_new[item.lane] = 1'b1;
        order_new_bins++;
      end else if (either && bin_mismatches == 0 && bin_new_mismatches > 0) begin
        if (order_lane_new[item.lane])
          report_error($sformatf("tile %0d index %0d: lane %0d used the ORDER value from before the write after an earlier bin of the lane used the new one",
                                 item.tile, item.index, item.lane));
        order_old_bins++;
      end
      if (took_new) begin
        repaired = new_repaired;
        flagged = new_flagged;
      end

      bin_mismatches = 0;
      bin_new_mismatches = 0;
      bin_user_changes = 0;
      void'(expected_queue.pop_front());
      beat_in_bin = 0;
      bin_leave_cycle[bins_checked] = cycle;
      bins_checked++;
      if (repaired)
        model_repaired++;
      if (flagged)
        model_flagged++;
      if (took_new ? library_clamped[item.entry_new] && !item.order_zero_new : library_clamped[entry] && !item.order_zero)
        model_clamps++;
      if (item.tile_last && item.tile < TILE_LIMIT)
        tile_done_cycle[item.tile] = cycle;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checks_on && rst_n) begin
      if (held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last))
        report_error($sformatf("egress beat changed while stalled: held tdata %h tuser %h tlast %b, now tvalid %b tdata %h tuser %h tlast %b",
                               held_data, held_user, held_last, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast));
      if (m_axis_tvalid && m_axis_tready)
        check_egress_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_user <= m_axis_tuser;
      held_last <= m_axis_tlast;
    end else begin
      held_valid <= 1'b0;
    end
  end

  // INGRESS READY OBSERVER

  logic   ready_seen;
  longint ready_fall_cycle;      // first edge with tready low after ready_watch_from
  longint ready_watch_from;
  longint offer_seen_cycle;      // first edge with tvalid high after ready_watch_from
  longint accept_seen_cycle;     // first edge with a transfer after ready_watch_from
  longint ready_low_start;
  longint ready_low_longest;

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      if (!s_axis_tready && ready_seen && cycle >= ready_watch_from && ready_fall_cycle < 0)
        ready_fall_cycle <= cycle;
      if (s_axis_tvalid && cycle >= ready_watch_from && offer_seen_cycle < 0)
        offer_seen_cycle <= cycle;
      if (s_axis_tvalid && s_axis_tready && cycle >= ready_watch_from && accept_seen_cycle < 0)
        accept_seen_cycle <= cycle;
      if (!s_axis_tready && ready_seen && ready_low_start < 0)
        ready_low_start <= cycle;
      if (s_axis_tready && ready_low_start >= 0) begin
        if (cycle - ready_low_start > ready_low_longest)
          ready_low_longest <= cycle - ready_low_start;
        ready_low_start <= -1;
      end
      ready_seen <= s_axis_tready ? 1'b1 : ready_seen;
    end else begin
      ready_low_start <= -1;
    end
  end

  // RESET BEHAVIOUR AT THE PORTS

  always @(posedge clk) begin
    if (checks_on && !rst_n) begin
      if (s_axis_tready)
        report_error("s_axis_tready high while rst_n is asserted");
      if (m_axis_tvalid)
        report_error("m_axis_tvalid high while rst_n is asserted");
    end
  end

  always @(negedge rst_n) begin
    expected_queue.delete();
    beat_in_bin = 0;
    bin_mismatches = 0;
    bin_new_mismatches = 0;
    bin_user_changes = 0;
    model_reset();
    #1;
    if (checks_on && !rst_n && (s_axis_tready || m_axis_tvalid))
      report_error($sformatf("1 ns after rst_n fell: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
  end

  always @(negedge reg_rst_n) begin
    #1;
    if (checks_on && !reg_rst_n && reg_ack)
      report_error("reg_ack high 1 ns after reg_rst_n fell");
  end

  always @(posedge reg_clk) begin
    if (checks_on && !reg_rst_n && reg_ack)
      report_error("reg_ack high while reg_rst_n is asserted");
  end

  // An access that the core performed just before rst_n may still be acknowledged at the first two reg_clk edges
  // of the reset. Any other acknowledge waits for the core's release, and a request raised during the reset cannot
  // have reached the core before it.
  realtime core_reset_fall;
  realtime request_rise;
  realtime request_fall;
  realtime ack_rise;
  realtime ack_fall;
  int      reg_edges_in_core_reset;
  int      clk_edges_after_core_reset;
  int      ack_rises;                   // for the present request
  bit      ack_data_seen;
  logic [31:0] ack_data;

  initial begin
    core_reset_fall = 0.0;
    request_rise = 0.0;
    request_fall = 0.0;
    ack_rise = 0.0;
    ack_fall = 0.0;
    reg_edges_in_core_reset = 0;
    clk_edges_after_core_reset = 0;
    ack_rises = 0;
    ack_data_seen = 1'b0;
  end

  always @(negedge rst_n) begin
    core_reset_fall = $realtime;
    reg_edges_in_core_reset = 0;
  end

  always @(posedge rst_n)
    clk_edges_after_core_reset = 0;

  always @(posedge reg_clk)
    if (!rst_n)
      reg_edges_in_core_reset++;

  always @(posedge clk)
    if (rst_n && clk_edges_after_core_reset < CORE_RELEASE_EDGES)
      clk_edges_after_core_reset++;

  always @(posedge reg_req) begin
    request_rise = $realtime;
    ack_rises = 0;
  end

  always @(negedge reg_req)
    request_fall = $realtime;

  always @(posedge reg_ack) begin
    ack_rise = $realtime;
    ack_rises++;
    ack_data_seen = 1'b0;
    if (checks_on) begin
      if (!reg_req)
        report_error("reg_ack rose with no request");
      if (ack_rises > 1)
        report_error($sformatf("reg_ack rose %0d times for one request", ack_rises));
      if (!rst_n && reg_edges_in_core_reset > ACK_IN_RESET_EDGES)
        report_error($sformatf("reg_ack rose at the reg_clk edge %0d after rst_n fell, with rst_n still asserted",
                               reg_edges_in_core_reset));
      if (!rst_n && request_rise > core_reset_fall)
        report_error("reg_ack rose while rst_n is asserted, for a request raised during the reset");
      if (rst_n && clk_edges_after_core_reset < (test_mode ? 0 : CORE_RELEASE_EDGES))
        report_error($sformatf("reg_ack rose %0d clk edges after rst_n rose, before the core's release",
                               clk_edges_after_core_reset));
      if (!reg_rst_n)
        report_error("reg_ack rose while reg_rst_n is asserted");
    end
  end

  // The handshake completes as usual through a core reset, so reg_ack falls only after reg_req, even then.
  always @(negedge reg_ack) begin
    ack_fall = $realtime;
    if (checks_on && reg_req && reg_rst_n)
      report_error("reg_ack fell while reg_req is still high");
  end

  always @(negedge reg_clk) begin
    if (checks_on && reg_ack && !reg_wr) begin
      if (ack_data_seen && reg_rdata !== ack_data)
        report_error($sformatf("reg_rdata changed from %h to %h while reg_ack is high", ack_data, reg_rdata));
      ack_data = reg_rdata;
      ack_data_seen = 1'b1;
    end
  end

  // REGISTER MASTER

  realtime request_time;
  realtime acknowledge_time;
  longint  request_cycle;

  // The master shares reg_rst_n, so it drops its request at once; the second clear catches a launch still in flight.
  task automatic withdraw_request();
    reg_req = 1'b0;
    #(DRIVE_SKEW);
    reg_req = 1'b0;
  endtask

  task automatic perform_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit acknowledged);
    int waited;
    acknowledged = 1'b0;
    read_data = '0;
    @(posedge reg_clk);
    while (!reg_rst_n)
      @(posedge reg_clk);
    #(DRIVE_SKEW);
    // a reg_rst_n that fell within the skew withdraws the request before it is raised
    if (!reg_rst_n)
      return;
    reg_wr <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : random32(STREAM_MAIN);
    reg_req <= 1'b1;
    request_time = $realtime;
    request_cycle = cycle;
    register_accesses++;

    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        withdraw_request();
        return;
      end
      if (reg_ack)
        break;
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        report_error($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
        reg_req <= #(DRIVE_SKEW) 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    acknowledged = 1'b1;
    acknowledge_time = $realtime;
    reg_req <= #(DRIVE_SKEW) 1'b0;

    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        withdraw_request();
        return;
      end
      if (!reg_ack)
        break;
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        report_error($sformatf("reg_ack stuck high after %s of address %h", write ? "write" : "read", address));
        return;
      end
    end
  endtask

  // Every access is handed to one master process. Verilator expands a task at each call, and a single copy of the
  // handshake keeps the bench quick to build.
  bit          master_busy = 1'b0;
  bit          master_write;
  logic [11:0] master_address;
  logic [31:0] master_data;
  logic [31:0] master_read_data;
  bit          master_acknowledged;

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit acknowledged);
    master_write = write;
    master_address = address;
    master_data = data;
    master_busy = 1'b1;
    wait (!master_busy);
    read_data = master_read_data;
    acknowledged = master_acknowledged;
  endtask

  initial begin
    forever begin
      wait (master_busy);
      perform_access(master_write, master_address, master_data, master_read_data, master_acknowledged);
      master_busy = 1'b0;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    register_access(1'b1, address, data, unused, acknowledged);
    if (!acknowledged) begin
      report_error($sformatf("write of %h to %h not acknowledged", data, address));
      return;
    end
    model_write(address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit acknowledged;
    register_access(1'b0, address, '0, data, acknowledged);
    if (!acknowledged)
      report_error($sformatf("read of %h not acknowledged", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want)
      report_error($sformatf("%s: read of %h gave %h, expected %h", what, address, data, want));
  endtask

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    case (address)
      ADDR_SHAPE: begin
        model_shape = data[0];
        model_restart = 1'b1;
      end
      ADDR_FRAME_BINS: begin
        model_frame_bins = data[9:0];
        model_restart = 1'b1;
      end
      ADDR_ORDER: model_order = data[3:0];
      ADDR_BINS_REPAIRED: model_repaired = 0;
      ADDR_BINS_FLAGGED: model_flagged = 0;
      ADDR_TILES_IN: model_tiles = 0;
      ADDR_CLAMPS: model_clamps = 0;
      default: ;
    endcase
  endfunction

  task automatic check_counters(input string what);
    reg_expect(ADDR_BINS_REPAIRED, model_repaired, {what, ", BINS_REPAIRED"});
    reg_expect(ADDR_BINS_FLAGGED, model_flagged, {what, ", BINS_FLAGGED"});
    reg_expect(ADDR_TILES_IN, model_tiles, {what, ", TILES_IN"});
    reg_expect(ADDR_CLAMPS, model_clamps, {what, ", CLAMPS"});
  endtask

  task automatic read_all(output logic [31:0] values [REGISTER_COUNT]);
    for (int i = 0; i < REGISTER_COUNT; i++)
      reg_read(12'(4 * i), values[i]);
  endtask

  // RESETS AND WAITS

  task automatic pulse_resets(input bit core, input bit register);
    if (core)
      rst_n = 1'b0;
    if (register)
      reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    if (core)
      rst_n = 1'b1;
    if (register)
      reg_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_drained(input int timeout);
    longint start;
    start = cycle;
    while (tile_queue.size() > 0 || source_active || expected_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        report_error($sformatf("%0d bin_count still outstanding after %0d cycles (%0d tiles queued, source active %b)",
                               expected_queue.size(), timeout, tile_queue.size(), source_active));
        finish_bench();
      end
    end
    wait_cycles(16);
  endtask

  task automatic wait_source_idle();
    while (tile_queue.size() > 0 || source_active)
      @(posedge clk);
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    $display("SUMMARY %s: %0d bins and %0d egress beats checked, %0d tiles sent, %0d register accesses, %0d errors",
             test_name, bins_checked, beats_checked, tile_serial, register_accesses, errors);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
        report_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        finish_bench();
      end
    end
  end

  // TILE BUILDERS

  function automatic tile_t tile_of(logic shape, int entries [8]);
    tile_t tile;
    tile = '0;
    tile.shape = shape;
    for (int b = 0; b < 8; b++)
      tile.bin_entry[b] = entries[b][10:0];
    return tile;
  endfunction

  function automatic tile_t generated_tile(logic shape, int kinds [8]);
    int entries [8];
    for (int b = 0; b < 8; b++)
      entries[b] = b < (shape ? 4 : 8) ? make_bin(shape ? 256 : 128, kinds[b]) : 0;
    return tile_of(shape, entries);
  endfunction

  // A tile of bins that need no model: clean, under half clean, a long gap, zero energy, alternating mask.
  function automatic tile_t rule_tile(logic shape);
    int kinds [8];
    for (int b = 0; b < 8; b++)
      kinds[b] = random_below(STREAM_MAIN, 5);
    return generated_tile(shape, kinds);
  endfunction

  // Bins whose outcome survives any rotation of their chirps (clean, under half clean, zero energy, alternating
  // mask), so that the tile can restart at any of its beats.
  function automatic tile_t rotatable_tile();
    int kinds [8];
    int choice [4];
    choice = '{BIN_CLEAN, BIN_UNDER_HALF, BIN_ZERO, BIN_ALTERNATE};
    for (int b = 0; b < 8; b++)
      kinds[b] = choice[random_below(STREAM_MAIN, 4)];
    return generated_tile(1'b0, kinds);
  endfunction

  // The 8 x 128 tile whose beat i is beat (first + i) mod 512 of a rotatable tile. Its bin b holds the chirps of
  // one bin of that tile, turned by (first + b / 2) / 4.
  function automatic tile_t restarted_tile(tile_t tile, int first);
    tile_t restarted;
    restarted = '0;
    for (int b = 0; b < 8; b++) begin
      int entry;
      int source;
      int turn;
      entry = new_entry(128);
      source = int'(tile.bin_entry[2 * ((first + b / 2) % 4) + b % 2]);
      turn = (first + b / 2) / 4;
      for (int n = 0; n < 128; n++) begin
        library_input[entry][n] = library_input[source][(n + turn) % 128];
        library_mask[entry][n] = library_mask[source][(n + turn) % 128];
        library_output[entry][n] = library_input[entry][n];
      end
      library_flagged[entry] = library_flagged[source];
      restarted.bin_entry[b] = entry[10:0];
    end

    // The beat that carried the old tile's tlast keeps it, as an early tlast
    if (first == 511) begin
      restarted.framing = FRAMING_EARLY;
      restarted.early_beat = 9'd0;
    end
    return restarted;
  endfunction

  function automatic tile_t clean_tile(logic shape);
    int kinds [8];
    for (int b = 0; b < 8; b++)
      kinds[b] = BIN_CLEAN;
    return generated_tile(shape, kinds);
  endfunction

  // Draws bins of one length from a library range, filling the rest of the tile with generated bins.
  function automatic tile_t mixed_tile(logic shape, int first, int count);
    int entries [8];
    int bin_count;
    int chirps;
    bin_count = shape ? 4 : 8;
    chirps = shape ? 256 : 128;
    for (int b = 0; b < 8; b++) begin
      entries[b] = 0;
      if (b < bin_count) begin
        int pick;
        pick = -1;
        for (int attempt = 0; attempt < 8 && pick < 0 && count > 0; attempt++) begin
          int candidate;
          candidate = first + random_below(STREAM_MAIN, count);
          if (library_chirps[candidate] == chirps)
            pick = candidate;
        end
        entries[b] = pick >= 0 ? pick : make_bin(chirps, random_below(STREAM_MAIN, 5));
      end
    end
    return tile_of(shape, entries);
  endfunction

  // A worst repairable bin on one lane and clean bins elsewhere. The lane's second clean bin waits in its other
  // bank until the slow one has left, so only that lane holds up the dealer.
  function automatic tile_t slow_lane_tile(int lane, int first, int count);
    int entries [8];
    for (int b = 0; b < 8; b++)
      entries[b] = b == lane ? first + random_below(STREAM_MAIN, count) : make_bin(128, BIN_CLEAN);
    return tile_of(1'b0, entries);
  endfunction

  // Tiles are built by one process, for the same reason as register accesses
  localparam int TILE_RULE  = 0;
  localparam int TILE_MIXED = 1;
  localparam int TILE_SLOW  = 2;
  localparam int TILE_CLEAN = 3;
  localparam int TILE_ROTATABLE = 4;

  bit    builder_busy = 1'b0;
  int    builder_kind;
  logic  builder_shape;
  int    builder_first;
  int    builder_count;
  int    builder_lane;
  tile_t builder_tile;

  task automatic build_tile(input int kind, input logic shape, input int first, input int count, output tile_t tile);
    builder_kind = kind;
    builder_shape = shape;
    builder_first = first;
    builder_count = count;
    builder_busy = 1'b1;
    wait (!builder_busy);
    tile = builder_tile;
  endtask

  initial begin
    forever begin
      wait (builder_busy);
      case (builder_kind)
        TILE_MIXED: builder_tile = mixed_tile(builder_shape, builder_first, builder_count);
        TILE_SLOW: builder_tile = slow_lane_tile(builder_lane, builder_first, builder_count);
        TILE_CLEAN: builder_tile = clean_tile(builder_shape);
        TILE_ROTATABLE: builder_tile = rotatable_tile();
        default: builder_tile = rule_tile(builder_shape);
      endcase
      builder_busy = 1'b0;
    end
  end

  task automatic queue_rule_tile(input logic shape);
    tile_t tile;
    build_tile(TILE_RULE, shape, 0, 0, tile);
    tile_queue.push_back(tile);
  endtask

  task automatic queue_mixed_tile(input logic shape, input int first, input int count);
    tile_t tile;
    build_tile(TILE_MIXED, shape, first, count, tile);
    tile_queue.push_back(tile);
  endtask

  task automatic queue_slow_lane_tile(input int lane, input int first, input int count);
    tile_t tile;
    builder_lane = lane;
    build_tile(TILE_SLOW, 1'b0, first, count, tile);
    tile_queue.push_back(tile);
  endtask

  task automatic set_shape(input logic shape);
    wait_source_idle();
    reg_write(ADDR_SHAPE, {31'b0, shape});
  endtask

  // Replays a top case as the model ran it from reset, register writes included.
  task automatic replay(input int first, input int count);
    wait_source_idle();
    reg_write(ADDR_FRAME_BINS, 32'd256);
    if (model_shape != 1'b0)
      reg_write(ADDR_SHAPE, 32'd0);
    for (int t = first; t < first + count; t++) begin
      logic [15:0] record;
      record = script_record[t];
      if (record[10] || record[12])
        wait_source_idle();
      if (record[10])
        reg_write(ADDR_FRAME_BINS, {22'b0, record[9:0]});
      if (record[12])
        reg_write(ADDR_SHAPE, {31'b0, record[11]});
      tile_queue.push_back(script_tile[t]);
    end
  endtask

  function automatic int tile_figure(int first, int count);
    longint span;
    if (count < 4 || tile_done_cycle[first + 2] < 0 || tile_done_cycle[first + count - 1] < 0) begin
      report_error("tile_cycles: too few tiles completed");
      return 0;
    end
    span = tile_done_cycle[first + count - 1] - tile_done_cycle[first + 2];
    return int'((span + (count - 3) / 2) / (count - 3));
  endfunction

  // RUN: WORKLOAD AND RATE

  // Input always valid and output always ready, so the figure is the block's own tile period.
  task automatic run_rate(input string name);
    int first;
    int count;
    int serial;
    int figure;
    load_top_case(name, first, count);
    if (count == 0)
      return;
    compare_model_index = 1'b1;
    serial = tile_serial;
    replay(first, count);
    wait_drained(count * 6000 + 20000);
    figure = tile_figure(serial, count);
    $display("FIGURE tile_cycles %0d", figure);
    if (figure > 3072)
      report_error($sformatf("tile_cycles %0d above the specification's 3072", figure));
    reg_expect(ADDR_BINS_REPAIRED, case_meta[5], "model's repaired count");
    reg_expect(ADDR_BINS_FLAGGED, case_meta[6], "model's flagged count");
    reg_expect(ADDR_CLAMPS, case_meta[7], "model's clamp count");
    check_counters(name);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the last tile");
  endtask

  // RUN: IDLE

  task automatic run_idle();
    wait_cycles(14000);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS idle");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    check_counters("idle");
  endtask

  // RUN: ONE LANE

  // Each tile holds one bin to repair, placed last so that the clean bins ahead of it leave first.
  task automatic run_one_lane();
    int first;
    int count;
    int used;
    load_lane_case("long", first, count);
    if (count == 0)
      return;
    set_shape(1'b1);
    used = 0;
    for (int j = first; j < first + count && used < 5; j++) begin
      int entries [8];
      if (library_chirps[j] != 256 || !library_repaired[j])
        continue;
      for (int b = 0; b < 8; b++)
        entries[b] = b < 3 ? make_bin(256, BIN_CLEAN) : 0;
      entries[3] = j;
      tile_queue.push_back(tile_of(1'b1, entries));
      wait_drained(30000);
      used++;
    end
    if (used < 3)
      report_error("one_lane: too few repaired 256-chirp bin_count in the lane vectors");
    check_counters("one_lane");
  endtask

  // RUN: SHAPES, FRAME SIZES AND ORDER

  task automatic frame_segment(input logic shape, input logic [9:0] frame, input int tiles);
    wait_source_idle();
    reg_write(ADDR_FRAME_BINS, {22'b0, frame});
    if (model_shape != shape)
      reg_write(ADDR_SHAPE, {31'b0, shape});
    for (int t = 0; t < tiles; t++)
      queue_rule_tile(shape);
  endtask

  task automatic order_segment(input logic [3:0] order, input int first, input int count, input int tiles);
    wait_drained(60000);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS before an ORDER write");
    reg_write(ADDR_ORDER, {28'b0, order});
    reg_expect(ADDR_ORDER, {28'b0, order}, "ORDER");
    for (int t = 0; t < tiles; t++) begin
      logic shape;
      shape = t % 3 == 2;
      if (shape != model_shape)
        set_shape(shape);
      queue_mixed_tile(shape, first, count);
    end
    wait_drained(tiles * 12000 + 20000);
  endtask

  task automatic run_shapes();
    int first;
    int count;
    int lane_first;
    int lane_count;
    int order_first;
    int order_count;

    // model cases with shape and frame-size writes
    sink_ready_percent = 85;
    load_top_case("reshape", first, count);
    compare_model_index = 1'b1;
    replay(first, count);
    wait_drained(count * 12000 + 20000);
    check_counters("reshape");
    load_top_case("long", first, count);
    replay(first, count);
    wait_drained(count * 12000 + 20000);
    compare_model_index = 1'b0;

    // frame sizes that wrap inside a tile
    sink_ready_percent = 70;
    frame_segment(1'b0, 10'd1, 2);
    frame_segment(1'b0, 10'd3, 3);
    frame_segment(1'b1, 10'd6, 4);
    frame_segment(1'b0, 10'd100, 14);
    frame_segment(1'b1, 10'd0, 2);
    frame_segment(1'b0, 10'd0, 3);
    wait_drained(200000);

    // predictor order limit
    load_lane_case("random", lane_first, lane_count);
    order_segment(4'd0, lane_first, lane_count, 4);
    load_lane_case("order1", order_first, order_count);
    order_segment(4'd1, order_first, order_count, 2);
    load_lane_case("order3", order_first, order_count);
    order_segment(4'd3, order_first, order_count, 2);
    order_segment(4'd15, lane_first, lane_count, 3);
    order_segment(4'd8, lane_first, lane_count, 2);
    check_counters("shapes");
  endtask

  // RUN: ORDER WRITES IN TRAFFIC

  // Three tiles go in, and the source waits at the first beat of a fourth while the lanes work on the first ones.
  // ORDER is then written with bins in the lanes and in the dealer. A bin that has begun to leave when the request
  // rises was started with the old value. The fourth tile is released either as the request rises or as reg_ack
  // rises, and each tile whose first beat is taken after reg_ack has risen must use the new value throughout.
  task automatic order_trial(input logic [3:0] order, input logic shape, input int first, input int count,
                             input bit release_at_request, input int sink_percent);
    logic [31:0] status;
    logic [3:0] order_before;
    int serial;
    int either_before;
    int old_before;
    int new_before;
    wait_drained(60000);
    sink_ready_percent = sink_percent;
    if (shape != model_shape)
      set_shape(shape);
    for (int lane = 0; lane < 4; lane++)
      order_lane_new[lane] = 1'b0;
    order_before = model_order;
    either_before = order_either_bins;
    old_before = order_old_bins;
    new_before = order_new_bins;

    serial = tile_serial;
    for (int t = 0; t < 3; t++)
      queue_mixed_tile(shape, first, count);
    while (tile_serial < serial + 3)
      @(posedge clk);
    source_pause_beat = 0;
    queue_mixed_tile(shape, first, count);
    while (!source_paused)
      @(posedge clk);
    wait_cycles(random_below(STREAM_MAIN, 1200));

    reg_read(ADDR_STATUS, status);
    if (status[4:1] == 4'b0 || !status[0])
      report_error($sformatf("ORDER %0d to %0d: STATUS %h before the write, expected busy lanes and a tile in a buffer",
                             order_before, order, status));
    fork
      reg_write(ADDR_ORDER, {28'b0, order});
      begin
        @(posedge reg_req);
        order_new = order;
        order_pending = 1'b1;
        foreach (expected_queue[i])
          if (i > 0 || beat_in_bin == 0)
            expected_queue[i] = order_either(expected_queue[i]);
        if (release_at_request)
          source_pause_beat = -1;
        @(posedge reg_ack);
        order_pending = 1'b0;
        model_order = order;
        source_pause_beat = -1;
      end
    join
    reg_expect(ADDR_ORDER, {28'b0, order}, "ORDER read back after a write in traffic");
    queue_mixed_tile(shape, first, count);
    wait_drained(40000);
    check_counters($sformatf("ORDER %0d to %0d in traffic", order_before, order));
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the tiles of an ORDER write");
    note($sformatf("ORDER %0d to %0d written with %0d bins in flight that could tell the values apart: %0d left with the old value and %0d with the new one",
                   order_before, order, order_either_bins - either_before, order_old_bins - old_before,
                   order_new_bins - new_before));
    if (effective_order(order) != effective_order(order_before) && order_either_bins == either_before)
      report_error($sformatf("ORDER %0d to %0d: no bin in flight could tell the two values apart", order_before, order));
  endtask

  task automatic run_order_change();
    int model_first;
    int model_count;
    int order3_first;
    int order3_count;
    int order1_first;
    int order1_count;
    int change3_first;
    int change3_count;
    int change8_first;
    int change8_count;
    int junk;
    model_first = library_count;
    load_lane_case("random", junk, model_count);
    load_lane_case("worst", junk, model_count);
    model_count = library_count - model_first;
    load_lane_case("order3", order3_first, order3_count);
    load_lane_case("order1", order1_first, order1_count);
    load_lane_case("change3", change3_first, change3_count);
    load_lane_case("change8", change8_first, change8_count);
    if (change3_count != change8_count || change3_count == 0)
      report_error("bench: the twin cases for an ORDER change hold different numbers of bins");
    else
      link_twins(change3_first, change8_first, change3_count);

    order_trial(4'd3, 1'b0, change8_first, change8_count, 1'b0, 100);
    order_trial(4'd0, 1'b0, change3_first, change3_count, 1'b1, 60);
    order_trial(4'd8, 1'b1, change8_first, change8_count, 1'b0, 40);
    order_trial(4'd0, 1'b0, model_first, model_count, 1'b1, 80);
    order_trial(4'd1, 1'b0, order1_first, order1_count, 1'b0, 100);
    order_trial(4'd0, 1'b0, order1_first, order1_count, 1'b1, 70);
    order_trial(4'd3, 1'b0, order3_first, order3_count, 1'b0, 50);
    order_trial(4'd8, 1'b0, change3_first, change3_count, 1'b1, 90);
    order_trial(4'd15, 1'b0, model_first, model_count, 1'b0, 60);
    if (order_old_bins == 0 || order_new_bins == 0)
      note("every bin in flight took the same value of ORDER");
  endtask

  // RUN: STRESS

  // A lane input FIFO that fills in the cycle before its lane takes the next bin is popped from the entry that
  // the last push wrote. The lane holds a slow bin and a waiting one, and the next tile's last beat is released so
  // that the FIFO fills in each cycle around the one in which the lane takes the waiting bin. The first trial
  // finds that cycle from the time the slow bin leaves, and the dealer reaches the lane 128 cycles a bin later.
  task automatic fifo_fill_sweep(input int lane, input int first);
    longint finish;
    finish = -1;
    for (int trial = -1; trial < FILL_TRIALS; trial++) begin
      int bin;
      int serial;
      tile_t tile;
      serial = tile_serial;
      bin = bins_checked + lane;
      queue_slow_lane_tile(lane, first, 1);
      wait_source_idle();
      if (trial >= 0) begin
        source_pause_beat = 511;
        source_release_cycle = tile_accept_cycle[serial] + finish + FILL_LEAD - 128 * lane + trial - FILL_TRIALS / 2;
      end
      build_tile(TILE_CLEAN, 1'b0, 0, 0, tile);
      tile_queue.push_back(tile);
      if (trial >= 0) begin
        while (!source_paused)
          @(posedge clk);
        source_pause_beat = -1;
      end
      wait_drained(20000);
      if (trial < 0)
        finish = bin_leave_cycle[bin] - tile_accept_cycle[serial];
    end
  endtask

  string stress_cases [9] = '{"outcome", "lags", "zero", "clamp", "edges", "saturation", "random", "long", "worst"};

  task automatic run_stress();
    int first;
    int count;
    int junk;
    int tiles;
    int slow_first;
    int limits_first;
    logic [31:0] data;
    logic [1:0] errors_seen;
    first = library_count;
    foreach (stress_cases[i])
      load_lane_case(stress_cases[i], junk, count);
    count = library_count - first;
    errors_seen = 2'b00;
    tiles = 0;
    for (int segment = 0; segment < 6; segment++) begin
      logic shape;
      sink_ready_percent = 30 + random_below(STREAM_MAIN, 70);
      source_gap_percent = random_below(STREAM_MAIN, 40);
      shape = random_below(STREAM_MAIN, 3) == 0;
      wait_source_idle();
      if (random_below(STREAM_MAIN, 2) == 0)
        reg_write(ADDR_FRAME_BINS, {22'b0, 10'(1 + random_below(STREAM_MAIN, 64))});
      if (shape != model_shape)
        reg_write(ADDR_SHAPE, {31'b0, shape});
      for (int t = 0; t < 3; t++) begin
        tile_t tile;
        build_tile(TILE_MIXED, shape, first, count, tile);
        if (random_below(STREAM_MAIN, 6) == 0) begin
          tile.framing = FRAMING_EARLY;
          tile.early_beat = 9'(random_below(STREAM_MAIN, 511));
          errors_seen[0] = 1'b1;
        end else if (random_below(STREAM_MAIN, 6) == 0) begin
          tile.framing = FRAMING_MISSING;
          errors_seen[1] = 1'b1;
        end
        tile_queue.push_back(tile);
        tiles++;
      end
    end

    // signal levels and arithmetic limits
    wait_source_idle();
    sink_ready_percent = 100;
    source_gap_percent = 0;
    if (model_shape)
      reg_write(ADDR_SHAPE, 32'h0);
    load_lane_case("limits", limits_first, count);
    load_lane_case("levels", junk, count);
    for (int t = 0; t < 3; t++) begin
      queue_mixed_tile(1'b0, limits_first, library_count - limits_first);
      tiles++;
    end
    wait_drained(tiles * 15000 + 20000);

    // input FIFO of two lanes, each seed taking its own pair
    load_lane_case("worst", slow_first, junk);
    fifo_fill_sweep(2 * (seed % 2), slow_first);
    fifo_fill_sweep(2 * (seed % 2) + 1, slow_first);
    check_counters("stress");
    reg_expect(ADDR_ERRORS, {30'b0, errors_seen}, "ERRORS after stress");
    reg_write(ADDR_ERRORS, 32'h3);
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after W1C");
    reg_read(ADDR_STATUS, data);
    if (data != 0)
      report_error($sformatf("STATUS %h after stress", data));
  endtask

  // RUN: REGISTERS

  task automatic snapshot_compare(input logic [31:0] old_values [REGISTER_COUNT], input int skip, input string what);
    logic [31:0] new_values [REGISTER_COUNT];
    read_all(new_values);
    for (int i = 0; i < REGISTER_COUNT; i++)
      if (i != skip && new_values[i] !== old_values[i])
        report_error($sformatf("%s: register %h changed from %h to %h", what, 4 * i, old_values[i], new_values[i]));
  endtask

  // Clears a counter around its increments; the core's cycle is only known to lie between request and acknowledge.
  task automatic clear_sweep(input logic [11:0] address, input int lead);
    longint window_start;
    longint window_end;
    int low;
    int high;
    logic [31:0] data;
    int serial;
    serial = tile_serial;
    queue_rule_tile(1'b0);
    queue_rule_tile(1'b0);
    wait_cycles(lead);
    reg_write(address, 32'h0);
    window_start = request_cycle;
    window_end = cycle;
    wait_drained(40000);
    reg_read(ADDR_TILES_IN, data);
    low = 0;
    high = 0;
    for (int t = serial; t < serial + 2; t++) begin
      if (tile_accept_cycle[t] > window_end + 4)
        low++;
      if (tile_accept_cycle[t] >= window_start - 4)
        high++;
    end
    if (int'(data) < low || int'(data) > high)
      report_error($sformatf("TILES_IN cleared during traffic reads %0d, expected %0d..%0d", data, low, high));
    model_tiles = int'(data);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] old_values [REGISTER_COUNT];
    int first;
    int count;
    int junk;
    logic [11:0] unlisted [10] = '{12'h030, 12'h034, 12'h0FC, 12'h100, 12'h7FC, 12'h800, 12'hFFC, 12'h001, 12'h006, 12'h02F};

    // values after reset
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_SHAPE, 32'h0, "SHAPE reset value");
    reg_expect(ADDR_FRAME_BINS, 32'd256, "FRAME_BINS reset value");
    reg_expect(ADDR_ORDER, 32'd8, "ORDER reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_BIST_CTRL, 32'h0, "BIST_CTRL reset value");
    reg_expect(ADDR_BIST_RESULT, 32'h0, "BIST_RESULT reset value");
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS reset value");
    check_counters("reset values");

    // field widths and read-only registers
    reg_write(ADDR_SHAPE, 32'hFFFF_FFFE);
    reg_expect(ADDR_SHAPE, 32'h0, "SHAPE written with bit 0 clear");
    reg_write(ADDR_SHAPE, 32'hFFFF_FFFF);
    reg_expect(ADDR_SHAPE, 32'h1, "SHAPE field width");
    reg_write(ADDR_FRAME_BINS, 32'hFFFF_FFFF);
    reg_expect(ADDR_FRAME_BINS, 32'h3FF, "FRAME_BINS field width");
    reg_write(ADDR_FRAME_BINS, 32'hFFFF_FC00);
    reg_expect(ADDR_FRAME_BINS, 32'h0, "FRAME_BINS written with 0");
    reg_write(ADDR_ORDER, 32'hFFFF_FFFF);
    reg_expect(ADDR_ORDER, 32'hF, "ORDER field width");
    reg_write(ADDR_SHAPE, 32'h0);
    reg_write(ADDR_FRAME_BINS, 32'd256);
    reg_write(ADDR_ORDER, 32'd8);
    read_all(old_values);
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_BIST_RESULT, 32'hFFFF_FFFF);
    reg_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    snapshot_compare(old_values, -1, "write to a read-only register");

    // unlisted addresses
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 32'h0, "unlisted address");
      reg_write(unlisted[i], 32'hFFFF_FFFF);
    end
    snapshot_compare(old_values, -1, "writes to unlisted addresses");

    // outcome counters
    first = library_count;
    load_lane_case("outcome", junk, count);
    load_lane_case("clamp", junk, count);
    count = library_count - first;
    for (int t = 0; t < 3; t++)
      queue_mixed_tile(1'b0, first, count);
    set_shape(1'b1);
    queue_mixed_tile(1'b1, first, count);
    wait_drained(80000);
    check_counters("after four tiles");
    if (model_repaired == 0 || model_flagged == 0 || model_clamps == 0)
      report_error("registers: tiles gave no repaired, flagged or clamped bin");
    reg_write(ADDR_BINS_REPAIRED, 32'h1234_5678);
    reg_expect(ADDR_BINS_FLAGGED, model_flagged, "BINS_FLAGGED after clearing BINS_REPAIRED");
    check_counters("BINS_REPAIRED cleared");
    reg_write(ADDR_BINS_FLAGGED, 32'h0);
    reg_write(ADDR_CLAMPS, 32'hFFFF_FFFF);
    check_counters("BINS_FLAGGED and CLAMPS cleared");
    reg_write(ADDR_TILES_IN, 32'h1);
    check_counters("TILES_IN cleared");

    // tlast errors and W1C
    set_shape(1'b0);
    begin
      tile_t tile;
      build_tile(TILE_RULE, 1'b0, 0, 0, tile);
      tile.framing = FRAMING_EARLY;
      tile.early_beat = 9'd99;
      tile_queue.push_back(tile);
      wait_drained(20000);
      reg_expect(ADDR_ERRORS, 32'h1, "ERRORS after an early tlast");
      build_tile(TILE_RULE, 1'b0, 0, 0, tile);
      tile.framing = FRAMING_MISSING;
      tile_queue.push_back(tile);
      wait_drained(20000);
      reg_expect(ADDR_ERRORS, 32'h3, "ERRORS after a missing tlast");
      build_tile(TILE_RULE, 1'b0, 0, 0, tile);
      tile.framing = FRAMING_EARLY;
      tile.early_beat = 9'd510;
      tile_queue.push_back(tile);
      wait_drained(20000);
      reg_write(ADDR_ERRORS, 32'h0);
      reg_expect(ADDR_ERRORS, 32'h3, "ERRORS after writing 0");
      reg_write(ADDR_ERRORS, 32'h1);
      reg_expect(ADDR_ERRORS, 32'h2, "ERRORS after clearing bit 0");
      reg_write(ADDR_ERRORS, 32'hFFFF_FFFE);
      reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after clearing bit 1");
      queue_rule_tile(1'b0);
      wait_drained(20000);
      reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after a good tile");
    end
    check_counters("after framing errors");

    // status while filling and while the egress is held
    source_pause_beat = 100;
    queue_rule_tile(1'b0);
    while (!source_paused)
      @(posedge clk);
    wait_cycles(300);
    reg_read(ADDR_STATUS, data);
    if (!data[0])
      report_error($sformatf("STATUS %h with a tile partly filled, expected bit 0", data));
    sink_stop = 1'b1;
    source_pause_beat = -1;
    wait_source_idle();
    wait_cycles(3000);
    reg_read(ADDR_STATUS, data);
    if (!data[6] || data[4:1] == 0)
      report_error($sformatf("STATUS %h with the egress held, expected bit 6 and a busy lane", data));
    sink_stop = 1'b0;
    wait_drained(20000);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the tile left");

    // counter cleared during traffic
    for (int lead = 0; lead < 1100; lead += 157)
      clear_sweep(ADDR_TILES_IN, lead);
    check_counters("after clear sweep");
  endtask

  // RUN: MBIST

  // STATUS is judged only when the next BIST_CTRL read shows that MBIST was still running after it.
  task automatic wait_bist_end(output logic [31:0] result, output longint busy_cycles);
    logic [31:0] data;
    logic [31:0] status;
    bit status_pending;
    longint start;
    longint last_busy;
    logic [3:0] lanes_seen;
    start = cycle;
    last_busy = cycle;
    lanes_seen = 4'b0;
    status_pending = 1'b0;
    status = '0;
    forever begin
      reg_read(ADDR_BIST_CTRL, data);
      if (!data[0])
        break;
      last_busy = cycle;
      if (status_pending) begin
        if (!status[5])
          report_error($sformatf("STATUS %h while BIST_CTRL reads 1, expected bit 5", status));
        if ($countones(status[4:1]) > 1)
          report_error($sformatf("STATUS %h: more than one lane busy during MBIST", status));
        if (status[0])
          report_error($sformatf("STATUS %h: ingress busy during MBIST", status));
        lanes_seen = lanes_seen | status[4:1];
      end
      reg_read(ADDR_STATUS, status);
      status_pending = 1'b1;
      if (cycle - start > 200000) begin
        report_error("MBIST still running after 200000 cycles");
        break;
      end
    end
    busy_cycles = last_busy - start;
    if (busy_cycles > 5000 && lanes_seen != 4'hF)
      report_error($sformatf("lanes seen busy during MBIST %b, expected all four one at a time", lanes_seen));
    reg_read(ADDR_BIST_RESULT, result);
  endtask

  task automatic bist_idle_start(input string what);
    logic [31:0] result;
    longint busy_cycles;
    ready_low_longest = 0;
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_end(result, busy_cycles);
    if (result !== 32'h0001_0000)
      report_error($sformatf("%s: BIST_RESULT %h, expected done with no failing SRAM", what, result));
    reg_expect(ADDR_ERRORS, 32'h0, {what, ", ERRORS"});
    reg_expect(ADDR_STATUS, 32'h0, {what, ", STATUS after MBIST"});
    if (busy_cycles < MARCH_CYCLES - 2000 || ready_low_longest < MARCH_CYCLES)
      report_error($sformatf("%s: MBIST ran about %0d cycles with tready low for %0d, at least %0d needed for 13 SRAMs",
                             what, busy_cycles, ready_low_longest, MARCH_CYCLES));
    else
      note($sformatf("%s: tready low for %0d cycles", what, ready_low_longest));
  endtask

  task automatic expect_refused(input string what);
    logic [31:0] data;
    reg_read(ADDR_BIST_RESULT, data);
    if (!data[17])
      report_error($sformatf("%s: BIST_RESULT %h, expected the refused bit", what, data));
    if (data[16])
      report_error($sformatf("%s: BIST_RESULT %h, done still set after a refused start", what, data));
    reg_read(ADDR_ERRORS, data);
    if (!data[2])
      report_error($sformatf("%s: ERRORS %h, expected bit 2", what, data));
    reg_expect(ADDR_BIST_CTRL, 32'h0, {what, ", BIST_CTRL"});
    reg_write(ADDR_ERRORS, 32'h4);
    reg_expect(ADDR_ERRORS, 32'h0, {what, ", ERRORS after W1C"});
  endtask

  // Launches a start and releases one held beat a given number of cycles later. The relation is the first edge
  // that sees the beat offered less the first edge that sees tready low: negative means the beat went in first.
  task automatic start_against_beat(input int offset, output longint relation, output logic [31:0] result);
    longint busy_cycles;
    @(posedge reg_clk);
    ready_watch_from = cycle;
    ready_fall_cycle = -1;
    offer_seen_cycle = -1;
    accept_seen_cycle = -1;
    source_release_cycle = cycle + offset;
    source_pause_beat = -1;
    reg_write(ADDR_BIST_CTRL, 32'h1);
    while (source_paused || accept_seen_cycle < 0)
      @(posedge clk);
    relation = ready_fall_cycle < 0 ? -1000 : offer_seen_cycle - ready_fall_cycle;
    wait_bist_end(result, busy_cycles);
    note($sformatf("start launched at cycle %0d: tready low from %0d, beat offered from %0d and taken at %0d, BIST_RESULT %h",
                   ready_watch_from, ready_fall_cycle, offer_seen_cycle, accept_seen_cycle, result));
  endtask

  task automatic run_mbist();
    logic [31:0] result;
    longint relation;
    int first;
    int count;
    int covered [int];
    int latency;

    // accepted on an idle block
    bist_idle_start("MBIST on an idle block");
    queue_rule_tile(1'b0);
    queue_rule_tile(1'b0);
    wait_drained(30000);
    check_counters("traffic after MBIST");

    // refused with a tile partly filled
    source_pause_beat = 100;
    queue_rule_tile(1'b0);
    while (!source_paused)
      @(posedge clk);
    wait_cycles(20);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_cycles(40);
    expect_refused("start with a tile partly filled");
    source_pause_beat = -1;
    wait_drained(30000);

    // refused with busy lanes
    load_lane_case("worst", first, count);
    sink_stop = 1'b1;
    queue_mixed_tile(1'b0, first, count);
    wait_source_idle();
    wait_cycles(600);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_cycles(40);
    expect_refused("start with busy lanes");
    sink_stop = 1'b0;
    wait_drained(30000);

    // starts around the last beat of a tile: always refused, the tile still leaves
    latency = 11;
    for (int trial = 0; trial < 40; trial++) begin
      int target;
      target = -3 + trial % 7;
      if (covered.exists(target) && trial >= 7)
        continue;
      source_pause_beat = 511;
      queue_rule_tile(1'b0);
      while (!source_paused)
        @(posedge clk);
      wait_cycles(20);
      start_against_beat(target - 1 + latency, relation, result);
      if (ready_fall_cycle >= 0)
        latency = int'(ready_fall_cycle - ready_watch_from);
      covered[int'(relation)] = 1;
      if (result[17:16] !== 2'b10)
        report_error($sformatf("start with beat 512 offered %0d cycles from the tready drop: BIST_RESULT %h, expected refused",
                               relation, result));
      reg_write(ADDR_ERRORS, 32'h4);
      wait_drained(30000);
    end
    for (int d = -3; d <= 3; d++)
      if (!covered.exists(d))
        report_error($sformatf("beat 512 never offered %0d cycles from the tready drop", d));
    check_counters("after starts around beat 512");

    // starts around the first beat on an idle block: refused once the beat is in, else accepted
    covered.delete();
    for (int trial = 0; trial < 16; trial++) begin
      int target;
      target = -2 + trial % 4;
      if (covered.exists(target))
        continue;
      source_pause_beat = 0;
      reg_write(ADDR_FRAME_BINS, 32'd256);
      queue_rule_tile(1'b0);
      while (!source_paused)
        @(posedge clk);
      wait_cycles(20);
      ready_low_longest = 0;
      start_against_beat(target - 1 + latency, relation, result);
      if (ready_fall_cycle >= 0)
        latency = int'(ready_fall_cycle - ready_watch_from);
      covered[int'(relation)] = 1;
      if (relation == -1000)
        report_error("start against the first beat: tready never fell");
      if (relation < 0 && relation != -1000 && result[17:16] !== 2'b10)
        report_error($sformatf("first beat offered %0d cycles before tready fell, BIST_RESULT %h: start not refused", -relation, result));
      if (relation >= 0 && result !== 32'h0001_0000)
        report_error($sformatf("beat held by the start on an idle block, BIST_RESULT %h: expected a passing MBIST", result));
      if (relation >= 0 && ready_low_longest < MARCH_CYCLES)
        report_error($sformatf("MBIST kept tready low only %0d cycles", ready_low_longest));
      reg_write(ADDR_ERRORS, 32'h4);
      wait_drained(30000);
    end
    for (int d = -2; d <= 1; d++)
      if (!covered.exists(d))
        report_error($sformatf("first beat never offered %0d cycles from the tready drop", d));
    check_counters("after starts around the first beat");
  endtask

  // RUN: RESETS IN TRAFFIC

  int traffic_first;
  int traffic_count;

  task automatic traffic_reset(input bit core, input bit register, input string what);
    logic [31:0] data;
    bit acknowledged;
    int first;
    int count;
    logic [9:0] frame_before;
    first = traffic_first;
    count = traffic_count;
    for (int t = 0; t < 4; t++)
      queue_mixed_tile(1'b0, first, count);
    wait_cycles(300 + random_below(STREAM_MAIN, 2500));
    frame_before = model_frame_bins;

    // a register access in flight as the reset starts
    fork
      begin
        logic [31:0] read_data;
        register_access(1'b0, ADDR_TILES_IN, '0, read_data, acknowledged);
      end
      begin
        #(40.0 + random_below(STREAM_MAIN, 120) + 0.37);
        note($sformatf("%s in mid-traffic, %0d bins outstanding", what, expected_queue.size()));
        if (core) begin
          tile_t tile;
          build_tile(TILE_MIXED, 1'b0, first, count, tile);
          tile_queue.push_front(tile);
        end
        pulse_resets(core, register);
      end
    join

    // access and beat in the first cycle after release
    reg_read(ADDR_FRAME_BINS, data);
    if (core && data !== 32'd256)
      report_error($sformatf("%s: FRAME_BINS %h after the core reset, expected its reset value", what, data));
    if (!core && data !== {22'b0, frame_before})
      report_error($sformatf("%s: FRAME_BINS %h after a register reset alone, expected %h", what, data, frame_before));
    wait_drained(80000);
    check_counters(what);
    reg_expect(ADDR_STATUS, 32'h0, {what, ", STATUS"});
    if (core)
      reg_write(ADDR_FRAME_BINS, 32'd40);
  endtask

  // RUN: RESETS WITH BEATS ON OFFER

  // The egress is held in the middle of a bin until the block is full, so that a beat waits on m_axis and another
  // on s_axis, and the reset then falls between clock edges. The sink turns ready during a core reset and must not
  // see a beat. After the reset a register access starts in the first reg_clk cycle, and the source keeps its beat
  // on offer, which a core reset makes the first beat of a tile.
  task automatic offered_reset(input bit core, input bit register, input string what);
    longint start;
    longint beats_before;
    int stalled;
    int latency;
    bit early_tlast;
    logic [31:0] data;
    logic [9:0] frame_before;
    wait_drained(80000);
    sink_ready_percent = 100;
    source_gap_percent = 0;
    frame_before = model_frame_bins;
    beats_before = beats_checked;
    for (int t = 0; t < 6; t++) begin
      tile_t tile;
      build_tile(TILE_ROTATABLE, 1'b0, 0, 0, tile);
      tile_queue.push_back(tile);
    end

    // both streams stalled with a beat on offer
    while (beats_checked == beats_before)
      @(posedge clk);
    wait_cycles(random_below(STREAM_MAIN, 100));
    sink_stop = 1'b1;
    stalled = 0;
    start = cycle;
    while (stalled < 16 && cycle - start < 40000) begin
      @(posedge clk);
      stalled = m_axis_tvalid && !m_axis_tready && s_axis_tvalid && !s_axis_tready ? stalled + 1 : 0;
    end
    if (stalled < 16)
      report_error($sformatf("%s: the streams did not stall with a beat on offer on each", what));
    note($sformatf("%s: beat on m_axis with tuser %h, %0d bins outstanding", what, m_axis_tuser, expected_queue.size()));

    source_keep_offer = core;
    source_kept = 1'b0;
    early_tlast = 1'b0;
    #(1.0 + random_below(STREAM_MAIN, 400) / 100.0);
    fork
      pulse_resets(core, register);
      if (core) begin
        wait_cycles(2);
        sink_stop = 1'b0;
        if (!source_kept) begin
          report_error($sformatf("%s: no beat on offer on s_axis at the reset", what));
        end else begin
          early_tlast = source_kept_beat == 511;
          tile_queue.push_front(restarted_tile(source_kept_tile, source_kept_beat));
        end
      end
    join

    // first register access and ingress beat after the release
    fork
      begin
        reg_read(ADDR_FRAME_BINS, data);
        if (data !== (core ? 32'd256 : {22'b0, frame_before}))
          report_error($sformatf("%s: FRAME_BINS %h in the first access after the reset, expected %h", what, data,
                                 core ? 32'd256 : {22'b0, frame_before}));
      end
      if (core) begin
        latency = 0;
        while (!s_axis_tready && latency < 40) begin
          @(posedge clk);
          latency++;
        end
        if (latency > 5)
          report_error($sformatf("%s: s_axis_tready rose %0d cycles after rst_n, expected at most 5", what, latency));
      end
    join
    if (!core) begin
      if (!m_axis_tvalid)
        report_error($sformatf("%s: the beat on m_axis was withdrawn", what));
      sink_stop = 1'b0;
    end
    source_keep_offer = 1'b0;

    wait_drained(80000);
    check_counters(what);
    reg_expect(ADDR_ERRORS, {31'b0, early_tlast}, {what, ", ERRORS"});
    if (early_tlast)
      reg_write(ADDR_ERRORS, 32'h1);
    reg_expect(ADDR_STATUS, 32'h0, {what, ", STATUS"});
    if (core)
      reg_write(ADDR_FRAME_BINS, 32'd40);
  endtask

  // Cycles from the end of a core reset to s_axis_tready, with the reset released 1 ns after a clk edge
  task automatic release_latency(input bit mode, output int latency);
    test_mode = mode;
    wait_cycles(4);
    #(1.0);
    pulse_resets(1'b1, 1'b0);
    latency = 0;
    while (!s_axis_tready && latency < 40) begin
      @(posedge clk);
      latency++;
    end
    wait_cycles(4);
    test_mode = 1'b0;
  endtask

  task automatic run_resets();
    int first;
    int count;
    int latency [2];
    logic [31:0] data;
    load_lane_case("random", traffic_first, traffic_count);
    reg_write(ADDR_FRAME_BINS, 32'd40);
    sink_ready_percent = 70;
    source_gap_percent = 10;
    for (int round = 0; round < 2; round++) begin
      traffic_reset(1'b1, 1'b0, "rst_n alone");
      traffic_reset(1'b0, 1'b1, "reg_rst_n alone");
      traffic_reset(1'b1, 1'b1, "both resets");
    end
    offered_reset(1'b1, 1'b0, "rst_n with beats on offer");
    offered_reset(1'b0, 1'b1, "reg_rst_n with beats on offer");
    offered_reset(1'b1, 1'b1, "both resets with beats on offer");

    // In test mode the synchronised reset follows its pin, so the two release flops drop out
    wait_drained(20000);
    release_latency(1'b0, latency[0]);
    release_latency(1'b1, latency[1]);
    note($sformatf("s_axis_tready rose %0d cycles after rst_n in functional mode, %0d in test mode", latency[0], latency[1]));
    if (latency[0] - latency[1] != 2)
      report_error($sformatf("s_axis_tready rose %0d cycles after rst_n in functional mode and %0d in test mode, expected 2 fewer",
                             latency[0], latency[1]));
    queue_mixed_tile(1'b0, traffic_first, traffic_count);
    wait_drained(20000);
    check_counters("after the test-mode resets");
    reg_expect(ADDR_ID, ID_VALUE, "ID after resets");
  endtask

  // RUN: RESETS IN EVERY CYCLE OF A REGISTER ACCESS

  int handshake_cycles;

  task automatic measure_handshake();
    logic [31:0] data;
    longint start;
    @(posedge clk);
    start = cycle;
    reg_read(ADDR_ID, data);
    handshake_cycles = int'(cycle - start);
    note($sformatf("a register access takes %0d core cycles from request to the end of acknowledge", handshake_cycles));
  endtask

  // reg_rst_n falls 0.2 ns ahead of a core edge, one trial for each core cycle of the access.
  task automatic register_reset_sweep(input bit write);
    logic [31:0] old_values [REGISTER_COUNT];
    logic [31:0] new_values [REGISTER_COUNT];
    logic [31:0] value;
    logic [11:0] target;
    int target_slot;
    target = write ? ADDR_FRAME_BINS : ADDR_BINS_FLAGGED;
    target_slot = int'(target) / 4;
    for (int offset = 0; offset < handshake_cycles + 6; offset++) begin
      bit acknowledged;
      logic [31:0] read_data;
      read_all(old_values);
      value = {22'b0, 10'(old_values[target_slot][9:0] + 10'd37)};
      fork
        register_access(write, target, value, read_data, acknowledged);
        begin
          @(posedge reg_req);
          repeat (offset)
            @(posedge clk);
          @(posedge clk);
          #(clk_period - 0.2);
          pulse_resets(1'b0, 1'b1);
        end
      join
      read_all(new_values);
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        if (i == target_slot && write) begin
          if (new_values[i] !== old_values[i] && new_values[i] !== value)
            report_error($sformatf("reg_rst_n %0d cycles into a write: FRAME_BINS %h, expected old %h or written %h",
                                   offset, new_values[i], old_values[i], value));
          if (acknowledged && new_values[i] !== value)
            report_error($sformatf("reg_rst_n %0d cycles into a write: acknowledged write lost, FRAME_BINS %h", offset, new_values[i]));
        end else if (new_values[i] !== old_values[i]) begin
          report_error($sformatf("reg_rst_n %0d cycles into a %s of %h: register %h changed from %h to %h",
                                 offset, write ? "write" : "read", target, 4 * i, old_values[i], new_values[i]));
        end
      end
      if (!write && acknowledged && read_data !== old_values[target_slot])
        report_error($sformatf("reg_rst_n %0d cycles into a read: acknowledged with %h, expected %h", offset, read_data, old_values[target_slot]));
      model_frame_bins = new_values[ADDR_FRAME_BINS / 4][9:0];
    end
  endtask

  // rst_n for the minimum length from each core cycle of the access; the request stays up until acknowledged. An
  // access acknowledged before the core's release was performed before the reset.
  task automatic core_reset_sweep(input bit write);
    logic [31:0] data;
    for (int offset = 0; offset < handshake_cycles + 6; offset++) begin
      bit acknowledged;
      bit performed_before;
      logic [31:0] read_data;
      realtime reset_time;
      reg_write(ADDR_FRAME_BINS, 32'd77);
      fork
        register_access(write, ADDR_FRAME_BINS, 32'd333, read_data, acknowledged);
        begin
          @(posedge reg_req);
          repeat (offset)
            @(posedge clk);
          @(posedge clk);
          #(clk_period - 0.2);
          reset_time = $realtime;
          pulse_resets(1'b1, 1'b0);
        end
      join
      if (!acknowledged)
        report_error($sformatf("rst_n %0d cycles into a %s: request never acknowledged", offset, write ? "write" : "read"));
      performed_before = acknowledged && ack_rise < reset_time + RESET_LENGTH;
      reg_read(ADDR_FRAME_BINS, data);
      if (write) begin
        if (performed_before && data !== 32'd256)
          report_error($sformatf("rst_n %0d cycles into a write acknowledged before the core's release: FRAME_BINS %h, expected the reset value (write repeated?)",
                                 offset, data));
        if (data !== 32'd256 && data !== 32'd333)
          report_error($sformatf("rst_n %0d cycles into a write: FRAME_BINS %h", offset, data));
      end else begin
        if (performed_before && read_data !== 32'd77)
          report_error($sformatf("rst_n %0d cycles into a read acknowledged before the core's release: data %h, expected 077",
                                 offset, read_data));
        if (read_data !== 32'd77 && read_data !== 32'd256)
          report_error($sformatf("rst_n %0d cycles into a read: data %h, expected 077 or the reset value", offset, read_data));
        if (data !== 32'd256)
          report_error($sformatf("rst_n %0d cycles into a read: FRAME_BINS %h after the reset", offset, data));
      end
      model_frame_bins = data[9:0];
    end
  endtask

  task automatic run_reset_sweep();
    int first;
    int count;
    tile_t tile;

    // counters and sticky bits away from their reset values
    load_lane_case("outcome", first, count);
    queue_mixed_tile(1'b0, first, count);
    build_tile(TILE_MIXED, 1'b0, first, count, tile);
    tile.framing = FRAMING_EARLY;
    tile.early_beat = 9'd200;
    tile_queue.push_back(tile);
    wait_drained(40000);
    reg_write(ADDR_FRAME_BINS, 32'd90);
    reg_write(ADDR_ORDER, 32'd6);
    reg_write(ADDR_SHAPE, 32'd1);

    measure_handshake();
    register_reset_sweep(1'b1);
    register_reset_sweep(1'b0);
    core_reset_sweep(1'b1);
    core_reset_sweep(1'b0);
    run_read_reset();

    reg_write(ADDR_FRAME_BINS, 32'd256);
    queue_rule_tile(1'b0);
    wait_drained(20000);
    check_counters("after the sweeps");
  endtask

  // RUN: CORE RESET IN EVERY CYCLE OF A READ

  // ORDER holds a value that differs from its reset value in every bit of its field, so a torn word cannot pass
  // for either. rst_n falls at a set reg_clk cycle and phase from the edge that launches a read of it, from the
  // cycle before the request to two cycles after reg_ack has risen.
  localparam logic [31:0] ORDER_RESET       = 32'd8;
  localparam logic [31:0] ORDER_WRITTEN     = 32'd7;
  localparam int          READ_RESET_PHASES = 8;

  int read_before_acknowledged_before;
  int read_before_acknowledged_in_reset;
  int read_before_acknowledged_after;
  int read_after;

  task automatic read_reset_trial(input int offset, input realtime phase);
    bit acknowledged;
    logic [31:0] read_data;
    logic [31:0] data;
    realtime launch;
    realtime fall;
    realtime reset_end;
    realtime deadline;
    string trial;
    reg_write(ADDR_ORDER, ORDER_WRITTEN);

    // the master raises reg_req just after the next reg_clk edge
    @(posedge reg_clk);
    #(1.0);
    launch = $realtime - 1.0 + REG_PERIOD;
    fall = launch + offset * REG_PERIOD + phase;
    reset_end = fall + RESET_LENGTH;
    trial = $sformatf("rst_n %0.2f ns from the reg_clk edge that launches a read of ORDER", fall - launch);
    fork
      register_access(1'b0, ADDR_ORDER, '0, read_data, acknowledged);
      begin
        #(fall - $realtime);
        pulse_resets(1'b1, 1'b0);
      end
    join
    if (request_rise <= launch || request_rise >= launch + REG_PERIOD / 2.0)
      report_error($sformatf("bench: %s, request raised %0.3f ns from that edge", trial, request_rise - launch));
    if (!acknowledged || ack_rises == 0) begin
      report_error($sformatf("%s: no reg_ack rose for the read", trial));
      return;
    end

    // handshake bounds
    deadline = (ack_rise > fall ? reset_end : request_rise) + ACK_LIMIT * REG_PERIOD;
    if (ack_rise > deadline)
      report_error($sformatf("%s: reg_ack rose at %0.3f ns, after %0.3f ns", trial, ack_rise, deadline));
    if (ack_fall < request_fall || ack_fall > request_fall + ACK_LIMIT * REG_PERIOD)
      report_error($sformatf("%s: reg_req fell at %0.3f ns and reg_ack at %0.3f ns", trial, request_fall, ack_fall));

    // outcome
    if (read_data !== ORDER_WRITTEN && read_data !== ORDER_RESET) begin
      report_error($sformatf("%s: read returned %h, neither the value written (%h) nor the reset value (%h)", trial,
                             read_data, ORDER_WRITTEN, ORDER_RESET));
    end else if (ack_rise < reset_end) begin
      if (read_data !== ORDER_WRITTEN)
        report_error($sformatf("%s: acknowledged at %0.3f ns, before the reset ended, with %h, expected the word read before it (%h)",
                               trial, ack_rise, read_data, ORDER_WRITTEN));
      else if (ack_rise < fall)
        read_before_acknowledged_before++;
      else
        read_before_acknowledged_in_reset++;
    end else if (read_data === ORDER_WRITTEN) begin
      if (request_rise > fall)
        report_error($sformatf("%s: a request raised during the reset returned the value from before it", trial));
      read_before_acknowledged_after++;
    end else begin
      read_after++;
    end

    reg_read(ADDR_ORDER, data);
    if (data !== ORDER_RESET)
      report_error($sformatf("%s: ORDER %h after the reset, expected %h", trial, data, ORDER_RESET));
  endtask

  task automatic run_read_reset();
    logic [31:0] data;
    realtime launch;
    int latency;
    int trials;
    read_before_acknowledged_before = 0;
    read_before_acknowledged_in_reset = 0;
    read_before_acknowledged_after = 0;
    read_after = 0;

    // reg_clk edges from the launch of a read to reg_ack
    reg_write(ADDR_ORDER, ORDER_WRITTEN);
    @(posedge reg_clk);
    #(1.0);
    launch = $realtime - 1.0 + REG_PERIOD;
    reg_read(ADDR_ORDER, data);
    latency = int'((ack_rise - launch) / REG_PERIOD);
    note($sformatf("a read of ORDER is acknowledged %0.3f ns after its launch edge, at edge %0d", ack_rise - launch, latency));

    trials = 0;
    for (int offset = -1; offset <= latency + 2; offset++)
      for (int p = 0; p < READ_RESET_PHASES; p++) begin
        read_reset_trial(offset, 1.5 + p * (REG_PERIOD - 2.0) / READ_RESET_PHASES);
        trials++;
      end

    note($sformatf("%0d reads under rst_n: %0d performed and acknowledged before the reset, %0d performed before it and acknowledged during it, %0d performed before it and acknowledged after it, %0d performed after it",
                   trials, read_before_acknowledged_before, read_before_acknowledged_in_reset,
                   read_before_acknowledged_after, read_after));
    if (read_after == 0 || read_before_acknowledged_before == 0
        || read_before_acknowledged_in_reset + read_before_acknowledged_after == 0)
      report_error("read_reset: the sweep did not reach every outcome, so it missed the core's access");
    reg_expect(ADDR_ID, ID_VALUE, "ID after the reads under rst_n");
  endtask

  // MAIN

  initial begin
    string run;
    errors = 0;
    finished = 1'b0;
    checks_on = 1'b0;
    cycle = 0;
    watchdog_cycles = 0;
    library_count = 0;
    script_count = 0;
    tile_serial = 0;
    bins_checked = 0;
    beats_checked = 0;
    beats_sent = 0;
    register_accesses = 0;
    compare_model_index = 1'b0;
    source_gap_percent = 0;
    source_pause_beat = -1;
    source_release_cycle = 0;
    sink_ready_percent = 100;
    sink_stop = 1'b0;
    held_valid = 1'b0;
    beat_in_bin = 0;
    bin_first_user = '0;
    bin_mismatches = 0;
    bin_new_mismatches = 0;
    bin_user_changes = 0;
    order_pending = 1'b0;
    order_new = 4'd8;
    order_either_bins = 0;
    order_old_bins = 0;
    order_new_bins = 0;
    source_keep_offer = 1'b0;
    source_kept = 1'b0;
    source_kept_beat = 0;
    ready_seen = 1'b0;
    ready_fall_cycle = -1;
    ready_watch_from = 0;
    offer_seen_cycle = -1;
    accept_seen_cycle = -1;
    ready_low_start = -1;
    ready_low_longest = 0;
    handshake_cycles = 40;
    model_reset();
    for (int t = 0; t < TILE_LIMIT; t++) begin
      tile_done_cycle[t] = -1;
      tile_accept_cycle[t] = -1;
    end

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    if (!$value$plusargs("test=%s", run))
      run = "workload";
    test_name = run;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    random_state[STREAM_MAIN] = 32'h1234_5678 ^ seed;
    random_state[STREAM_SOURCE] = 32'h9E37_79B9 ^ (seed * 7);
    random_state[STREAM_SINK] = 32'h85EB_CA6B ^ (seed * 13);
    for (int s = 0; s < 3; s++)
      void'(random32(s));

    // About twice each run's length, so that a hung run ends early
    case (run)
      "idle", "one_lane": watchdog_cycles = 40000;
      "workload", "rate": watchdog_cycles = 70000;
      "reset_sweep", "registers": watchdog_cycles = 120000;
      "resets": watchdog_cycles = 150000;
      "stress": watchdog_cycles = 250000;
      "shapes": watchdog_cycles = 220000;
      "order_change": watchdog_cycles = 180000;
      "mbist": watchdog_cycles = 560000;
      default: watchdog_cycles = 100000;
    endcase

    // Both resets fall just after time 0, so that the asynchronous resets act on whatever state the flops start in.
    // A flop whose reset synchroniser starts low sees no falling reset and keeps its random value until the first
    // edge of its clock, so the ports are judged only after the first edge of both clocks.
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      @(posedge clk);
      @(posedge reg_clk);
    join
    #(DRIVE_SKEW);
    checks_on = 1'b1;
    #(RESET_LENGTH - 0.1 - $realtime);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    case (run)
      "workload": run_rate("workload");
      "rate": run_rate("rate");
      "idle": run_idle();
      "one_lane": run_one_lane();
      "shapes": run_shapes();
      "stress": run_stress();
      "registers": run_registers();
      "mbist": run_mbist();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "read_reset": run_read_reset();
      "order_change": run_order_change();
      default: report_error($sformatf("unknown test %s", run));
    endcase

    wait_cycles(20);
    if (expected_queue.size() != 0)
      report_error($sformatf("%0d bin_count never left", expected_queue.size()));
    finish_bench();
  end

endmodule
