// Self-checking testbench of one repair lane against the model's vectors.
module gre_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BINS   = 256;
  localparam int MAX_CHIRPS = 16384;
  localparam int MAX_BEATS  = 8192;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 40000;        // cycles without progress
  localparam int BIST_LIMIT  = 40000;
  localparam int BUSY_GRACE  = 2;            // registered sts_busy may follow the first chirp late
  localparam int IDLE_LIMIT  = 32;           // last beat to sts_busy low
  localparam realtime RESET_MIN_NS = 200.0;  // the specification's minimum reset length
  localparam int RELEASE_EDGES = 2;          // stages of the lane's reset synchroniser
  localparam int LOAD_BINS   = 40;           // bins of the top's workload in the load run
  localparam int TOP_BEATS   = 8192;
  localparam real GAP_ERROR_MAX_DB = -20.0;  // repaired chirps against a case's true signal

  // CLOCK AND RESET
  real period_ns = 7.142;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  bit armed = 0;                             // checks start once reset has acted
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        in_corrupt = 1'b0;
  logic        in_last = 1'b0;
  logic        in_long = 1'b0;
  logic [10:0] in_tag = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_repaired;
  logic        out_flagged;
  logic [10:0] out_tag;
  logic [3:0]  cfg_order_max = 4'd8;
  logic        sts_busy;
  logic        sts_clamped;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  gre_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_corrupt   (in_corrupt),
    .in_last      (in_last),
    .in_long      (in_long),
    .in_tag       (in_tag),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_repaired (out_repaired),
    .out_flagged  (out_flagged),
    .out_tag      (out_tag),
    .cfg_order_max(cfg_order_max),
    .sts_busy     (sts_busy),
    .sts_clamped  (sts_clamped),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // ERROR REPORTING
  int errors = 0;
  bit verbose = $test$plusargs("verbose");
  string test_name = "corners";
  string case_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
  endfunction

  function automatic string sample_text(logic [31:0] word);
    return $sformatf("(%0d,%0d)", $signed(word[15:0]), $signed(word[31:16]));
  endfunction

  // CASE DATA
  logic [31:0] meta_mem [0:7];
  logic [18:0] bin_mem [0:MAX_BINS-1];
  logic [32:0] chirp_mem [0:MAX_CHIRPS-1];
  logic [63:0] beat_mem [0:MAX_BEATS-1];

  int case_bins;
  int case_chirps;
  int case_beats;
  int bin_first_chirp [MAX_BINS];
  int bin_length [MAX_BINS];
  int bin_first_beat [MAX_BINS];
  int beat_bin [MAX_BEATS];
  int clamps_before [MAX_BINS+1];            // expected pulses of bins 0..b-1

  // A case may also hold the signal before corruption, one sample a chirp, to judge the repair itself
  logic [31:0] truth_mem [0:MAX_CHIRPS-1];
  bit case_has_truth = 0;
  longint gap_error [MAX_BINS];
  longint gap_signal [MAX_BINS];
  int gap_chirps [MAX_BINS];

  // A gap over 32 chirps flags the bin unchanged, so these bins need no model. The gaps run past the 33 at which
  // the lane's gap counter stops.
  task automatic make_long_gaps();
    int chirp;
    chirp = 0;
    for (int b = 0; b < 4; b++) begin
      int length;
      int gap;
      int start;
      length = b == 3 ? 256 : 128;
      gap = 34 + 8 * b;
      start = $urandom_range(length - gap);
      for (int n = 0; n < length; n++)
        chirp_mem[chirp + n] = {n >= start && n < start + gap, 32'($urandom)};
      for (int k = 0; k < length / 2; k++)
        beat_mem[chirp / 2 + k] = {chirp_mem[chirp + 2 * k + 1][31:0], chirp_mem[chirp + 2 * k][31:0]};
      bin_mem[b] = {4'd0, 1'b0, 1'b1, 1'b0, length == 256, 11'(b + 1)};
      chirp += length;
    end
    meta_mem[0] = 4;
    meta_mem[1] = 8;
    meta_mem[2] = chirp;
    meta_mem[3] = chirp / 2;
  endtask

  // The load run takes the first bins of the top's full-load workload in the order in which they are dealt. Tile t
  // holds chirp n of its bin b in ingress beat 512 t + 4 n + b / 2, half b % 2, and bin 8 t + b leaves in the 64
  // egress beats from 64 (8 t + b) on.
  logic [31:0] top_meta_mem [0:7];
  logic [15:0] top_tile_mem [0:TOP_BEATS/512-1];
  logic [19:0] top_bin_mem [0:TOP_BEATS/64-1];
  logic [66:0] top_in_mem [0:TOP_BEATS-1];
  logic [77:0] top_out_mem [0:TOP_BEATS-1];

  task automatic make_load();
    int file;

    file = $fopen("tests/cases/top/workload_out.hex", "r");
    if (file == 0) begin
      fail("cannot read the vectors of the top's workload case");
      finish_bench();
    end
    $fclose(file);
    $readmemh("tests/cases/top/workload_meta.hex", top_meta_mem);
    $readmemh("tests/cases/top/workload_tiles.hex", top_tile_mem);
    $readmemh("tests/cases/top/workload_bins.hex", top_bin_mem);
    $readmemh("tests/cases/top/workload_in.hex", top_in_mem);
    $readmemh("tests/cases/top/workload_out.hex", top_out_mem);
    if (top_meta_mem[3] < LOAD_BINS || top_meta_mem[0] * 8 != top_meta_mem[3])
      fail("the top's workload case does not hold enough 8 x 128 tiles");
    meta_mem[0] = LOAD_BINS;
    meta_mem[1] = top_meta_mem[4];
    meta_mem[2] = LOAD_BINS * 128;
    meta_mem[3] = LOAD_BINS * 64;

    // The bounds come from memory, which keeps Verilator from unrolling these loops into the model.
    for (int b = 0; b < int'(meta_mem[0]); b++) begin
      logic [19:0] record;

      record = top_bin_mem[b];
      if (top_tile_mem[b / 8][13] !== 1'b0 || record[9:0] !== 10'(b))
        fail($sformatf("bin %0d of the top's workload case is not bin %0d of an 8 x 128 tile", b, b % 8));
      bin_mem[b] = {record[19:16], record[13], record[11], record[10], 1'b0, record[12], record[9:0]};
    end

    for (int c = 0; c < int'(meta_mem[2]); c++) begin
      int slot;
      logic [66:0] word;

      slot = (c / 128) % 8;
      word = top_in_mem[512 * (c / 1024) + 4 * (c % 128) + slot / 2];
      chirp_mem[c] = {word[64 + slot % 2], word[32 * (slot % 2) +: 32]};
    end

    for (int k = 0; k < int'(meta_mem[3]); k++) begin
      if (top_out_mem[k][77] !== (k % 64 == 63) || top_out_mem[k][73:64] !== 10'(k / 64))
        fail($sformatf("egress beat %0d of the top's workload case is not beat %0d of bin %0d", k, k % 64, k / 64));
      beat_mem[k] = top_out_mem[k][63:0];
    end
  endtask

  task automatic load_case(string name);
    int chirp;
    int beat;
    int file;

    case_name = name;
    case_has_truth = 0;
    if (name == "long_gaps") begin
      make_long_gaps();
    end else if (name == "load") begin
      make_load();
    end else begin
      file = $fopen({"tests/cases/lane/", name, "_out.hex"}, "r");
      if (file == 0) begin
        fail({"cannot read the vectors of case ", name});
        finish_bench();
      end
      $fclose(file);
      $readmemh({"tests/cases/lane/", name, "_meta.hex"}, meta_mem);
      $readmemh({"tests/cases/lane/", name, "_bins.hex"}, bin_mem);
      $readmemh({"tests/cases/lane/", name, "_in.hex"}, chirp_mem);
      $readmemh({"tests/cases/lane/", name, "_out.hex"}, beat_mem);
      file = $fopen({"tests/cases/lane/", name, "_true.hex"}, "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh({"tests/cases/lane/", name, "_true.hex"}, truth_mem);
        case_has_truth = 1;
      end
    end
    case_bins = int'(meta_mem[0]);
    case_chirps = int'(meta_mem[2]);
    case_beats = int'(meta_mem[3]);

    chirp = 0;
    beat = 0;
    clamps_before[0] = 0;
    for (int b = 0; b < case_bins; b++) begin
      bin_first_chirp[b] = chirp;
      bin_length[b] = bin_mem[b][11] ? 256 : 128;
      bin_first_beat[b] = beat;
      for (int k = 0; k < bin_length[b] / 2; k++)
        beat_bin[beat + k] = b;
      chirp += bin_length[b];
      beat += bin_length[b] / 2;
      clamps_before[b+1] = clamps_before[b] + int'(bin_mem[b][14]);
      gap_error[b] = 0;
      gap_signal[b] = 0;
      gap_chirps[b] = 0;
    end
    if (chirp != case_chirps || beat != case_beats)
      fail("vector files disagree with their metadata");
  endtask

  // HANDSHAKE CONTROL
  // The bench drives and samples at the falling edge only. Lane outputs are
  // flop outputs, so a value read there is the one the next rising edge sees.
  bit abort = 0;                             // stops the driver for a reset
  int gap_percent = 0;                       // chance of an idle input cycle
  bit junk_fields = 0;                       // random in_long and in_tag after the first chirp
  int ready_mode = 0;                        // 0 always, 1 random, 2 hold each last beat
  int ready_percent = 100;
  int hold_last_cycles = 40;

  longint in_last_cycle [MAX_BINS];
  longint out_last_cycle [MAX_BINS];
  int bins_started = 0;
  int bins_done = 0;
  int beats_seen = 0;
  longint pending_since = 0;
  longint last_progress = 0;

  task automatic idle_inputs();
    in_valid = 1'b0;
    in_data = $urandom;
    in_corrupt = $urandom_range(1);
    in_last = $urandom_range(1);
    in_long = $urandom_range(1);
    in_tag = 11'($urandom);
  endtask

  task automatic drive_bin(int b);
    int first;
    logic [32:0] word;

    first = bin_first_chirp[b];
    for (int c = 0; c < bin_length[b] && !abort; c++) begin
      while (gap_percent > 0 && !abort && $urandom_range(99) < gap_percent) begin
        idle_inputs();
        @(negedge clk);
      end
      if (abort)
        break;

      word = chirp_mem[first + c];
      in_valid = 1'b1;
      in_data = word[31:0];
      in_corrupt = word[32];
      in_last = (c == bin_length[b] - 1);
      if (c == 0 || !junk_fields) begin
        in_long = bin_mem[b][11];
        in_tag = bin_mem[b][10:0];
      end else begin
        in_long = $urandom_range(1);
        in_tag = 11'($urandom);
      end

      while (!in_ready && !abort)
        @(negedge clk);
      if (abort)
        break;
      if (c == 0) begin
        if (bins_started == bins_done)
          pending_since = cycle + 1;
        bins_started++;
        last_progress = cycle;
      end
      if (c == bin_length[b] - 1) begin
        in_last_cycle[b] = cycle + 1;
        if (verbose)
          $display("%s bin %0d: last chirp in at cycle %0d", case_name, b, cycle + 1);
      end
      @(negedge clk);
    end
    idle_inputs();
  endtask

  task automatic drive_bins(int first, int count);
    for (int b = first; b < first + count && !abort; b++)
      drive_bin(b);
  endtask

  // OUTPUT CHECK
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  logic        held_repaired;
  logic        held_flagged;
  logic [10:0] held_tag;
  int hold_count = 0;
  int beats_expected = 0;                    // beats of the bins handed to the driver

  always @(negedge clk) begin
    // back-pressure for the coming edge
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = ($urandom_range(99) < ready_percent);
      default: begin
        if (out_valid && out_last && hold_count < hold_last_cycles) begin
          out_ready = 1'b0;
          hold_count++;
        end else begin
          out_ready = 1'b1;
        end
      end
    endcase

    // a beat offered and not taken must stay unchanged
    if (armed && held_valid) begin
      if (!out_valid)
        fail("out_valid fell before the beat was taken");
      else if (out_data !== held_data || out_last !== held_last || out_repaired !== held_repaired
               || out_flagged !== held_flagged || out_tag !== held_tag)
        fail("output beat changed under back-pressure");
    end

    if (armed && out_valid && beats_seen >= beats_expected)
      fail($sformatf("out_valid with no beat expected (data %h last %b)", out_data, out_last));
    else if (armed && out_valid && out_ready)
      check_beat();

    held_valid = armed && out_valid && !out_ready;
    held_data = out_data;
    held_last = out_last;
    held_repaired = out_repaired;
    held_flagged = out_flagged;
    held_tag = out_tag;
  end

  task automatic check_beat();
    int b;
    int k;
    logic [63:0] expected;
    bit last;

    b = beat_bin[beats_seen];
    k = beats_seen - bin_first_beat[b];
    expected = beat_mem[beats_seen];
    last = (k == bin_length[b] / 2 - 1);

    if ($isunknown({out_data, out_last, out_repaired, out_flagged, out_tag}))
      fail($sformatf("bin %0d beat %0d: unknown bits on the output", b, k));
    for (int half = 0; half < 2; half++)
      if (out_data[32*half +: 32] !== expected[32*half +: 32])
        fail($sformatf("bin %0d chirp %0d: expected %s got %s", b, 2 * k + half,
                       sample_text(expected[32*half +: 32]), sample_text(out_data[32*half +: 32])));
    if (out_last !== last)
      fail($sformatf("bin %0d beat %0d: out_last %b expected %b", b, k, out_last, last));
    if (out_repaired !== bin_mem[b][12] || out_flagged !== bin_mem[b][13])
      fail($sformatf("bin %0d beat %0d: repaired/flagged %b%b expected %b%b", b, k, out_repaired, out_flagged,
                     bin_mem[b][12], bin_mem[b][13]));
    if (out_tag !== bin_mem[b][10:0])
      fail($sformatf("bin %0d beat %0d: tag %h expected %h", b, k, out_tag, bin_mem[b][10:0]));
    if (case_has_truth)
      add_gap_error(b, 2 * k, out_data);

    beats_seen++;
    last_progress = cycle;
    if (last) begin
      out_last_cycle[b] = cycle + 1;
      if (verbose)
        $display("%s bin %0d: last beat out at cycle %0d, %0d cycles after its last chirp", case_name, b,
                 cycle + 1, cycle + 1 - in_last_cycle[b]);
      bins_done++;
      hold_count = 0;
      if (clamp_pulses < clamps_before[b+1])
        fail($sformatf("bin %0d: %0d sts_clamped pulses by its last beat, expected at least %0d", b,
                       clamp_pulses, clamps_before[b+1]));
      if (case_has_truth)
        judge_gap_error(b);
    end
  endtask

  // REPAIR AGAINST THE TRUE SIGNAL
  task automatic add_gap_error(int b, int chirp, logic [63:0] data);
    int first;
    longint difference;
    longint level;

    first = bin_first_chirp[b];
    for (int half = 0; half < 2; half++) begin
      if (chirp_mem[first + chirp + half][32]) begin
        for (int part = 0; part < 2; part++) begin
          level = longint'($signed(truth_mem[first + chirp + half][16*part +: 16]));
          difference = longint'($signed(data[32*half + 16*part +: 16])) - level;
          gap_error[b] += difference * difference;
          gap_signal[b] += level * level;
        end
        gap_chirps[b]++;
      end
    end
  endtask

  task automatic judge_gap_error(int b);
    real ratio_db;

    if (gap_chirps[b] == 0 || gap_signal[b] == 0)
      return;
    ratio_db = 10.0 * $log10(real'(gap_error[b] > 0 ? gap_error[b] : 1) / real'(gap_signal[b]));
    $display("%s bin %0d: error over %0d repaired chirps %0.1f dB against the true signal", case_name, b,
             gap_chirps[b], ratio_db);
    if (ratio_db > GAP_ERROR_MAX_DB)
      fail($sformatf("bin %0d: repair error %0.1f dB against the true signal, above %0.1f dB", b, ratio_db,
                     GAP_ERROR_MAX_DB));
  endtask

  // STATUS CHECK
  int clamp_pulses = 0;                      // since the case began
  logic clamped_before = 1'b0;
  bit bist_running = 0;
  longint bist_since = 0;

  always @(negedge clk) begin
    if (armed) begin
      if (sts_clamped) begin
        clamp_pulses++;
        if (clamp_pulses > clamps_before[bins_started])
          fail($sformatf("sts_clamped pulse with %0d bins loaded and %0d clamped among them", bins_started,
                         clamps_before[bins_started]));
      end
      if (sts_clamped && clamped_before)
        fail("sts_clamped wider than one cycle");
      clamped_before = sts_clamped;

      if (bins_started > bins_done && cycle >= pending_since + BUSY_GRACE && !sts_busy)
        fail($sformatf("sts_busy low with %0d bins pending", bins_started - bins_done));
      if (bist_running && cycle >= bist_since + BUSY_GRACE && !bist_done && !sts_busy)
        fail("sts_busy low during MBIST");
      if (!bist_running && (bist_done || bist_fail))
        fail("bist_done or bist_fail without a start");
      if ($isunknown({in_ready, out_valid, sts_busy, sts_clamped, bist_done, bist_fail}))
        fail("unknown control output");
    end
  end

  // IN_READY EDGES
  // Zittau-GRE ports and registers, section Lane protocol: in_ready falls at the edge that takes in_last and rises
  // again at the edge after the previous bin's last beat is taken, or at the second edge after in_last if the lane
  // holds no other bin; it never falls within a bin. An edge that is both (a last beat taken at or just after
  // in_last) obeys the later of the two. Judged from the first edge after a reset at which in_ready is high, and not
  // while MBIST is requested or reported, which is outside the sentence. The lane's outputs are taken at the falling
  // edge, as the rest of the bench does; the bench's own inputs are stable from the falling edge on, so they are
  // read at the rising edge itself, after every falling-edge driver has run.
  logic   ready_at_edge;
  logic   valid_at_edge;
  logic   last_at_edge;
  bit     ready_known = 0;
  longint ready_edge = 0;                    // rising edges counted here
  longint waiting_since = -1;                // edge that took in_last of the bin waiting to start, -1 if none
  longint last_beat_edge = -1;               // edge that took the newest last beat
  int     bins_in = 0;                       // in_last taken since the check was armed
  int     bins_out = 0;                      // last beats taken since then
  int     rises_after_beat = 0;              // rises judged, due at the edge after the bin ahead's last beat
  int     rises_after_last = 0;              // due at the second edge after in_last

  always @(negedge clk) begin
    ready_at_edge = in_ready;
    valid_at_edge = out_valid;
    last_at_edge = out_last;
  end

  always @(posedge clk) begin
    longint rise;
    logic expected;

    ready_edge++;
    if (!rst_n || !armed || bist_running || bist_start || bist_done) begin
      ready_known = 0;
      waiting_since = -1;
      last_beat_edge = -1;
      bins_in = 0;
      bins_out = 0;
    end else begin
      if (ready_at_edge === 1'b1)
        ready_known = 1;
      if (ready_known) begin
        expected = 1'b1;
        rise = -1;
        if (waiting_since >= 0) begin
          expected = 1'b0;
          if (bins_out == bins_in - 1) begin
            rise = (last_beat_edge + 1 > waiting_since + 2) ? last_beat_edge + 1 : waiting_since + 2;
            expected = (ready_edge > rise);
          end
        end
        if (ready_at_edge !== expected)
          fail({$sformatf("in_ready %b at rising edge %0d, expected %b ", ready_at_edge, ready_edge, expected),
                $sformatf("(in_last of the waiting bin at edge %0d, last beat of the bin ahead at edge %0d, ",
                          waiting_since, last_beat_edge),
                $sformatf("rise due at edge %0d)", rise)});
        if (ready_at_edge === 1'b1 && waiting_since >= 0) begin
          if (last_beat_edge + 1 > waiting_since + 2)
            rises_after_beat++;
          else
            rises_after_last++;
          waiting_since = -1;
        end
        if (valid_at_edge === 1'b1 && out_ready && last_at_edge === 1'b1) begin
          bins_out++;
          last_beat_edge = ready_edge;
        end
        if (in_valid && ready_at_edge === 1'b1 && in_last) begin
          bins_in++;
          waiting_since = ready_edge;
        end
      end
    end
  end

  // CASE RUNNER
  task automatic wait_idle();
    longint start;

    start = cycle;
    while (sts_busy || out_valid) begin
      @(negedge clk);
      if (cycle - start > IDLE_LIMIT) begin
        fail("lane still busy after its last beat");
        return;
      end
    end
  endtask

  task automatic wait_beats(int target);
    last_progress = cycle;
    while (beats_seen < target) begin
      @(negedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles, %0d of %0d beats seen", STALL_LIMIT, beats_seen, target));
        finish_bench();
      end
    end
  endtask

  task automatic prepare_case(string name);
    load_case(name);
    cfg_order_max = 4'(meta_mem[1]);
    bins_started = 0;
    bins_done = 0;
    beats_seen = 0;
    beats_expected = 0;
    clamp_pulses = 0;
  endtask

  task automatic start_case(string name);
    wait_idle();
    prepare_case(name);
    repeat (2) @(negedge clk);
  endtask

  task automatic finish_case();
    @(negedge clk);
    wait_idle();
    repeat (4) @(negedge clk);
    if (clamp_pulses != clamps_before[case_bins])
      fail($sformatf("%0d sts_clamped pulses, expected %0d", clamp_pulses, clamps_before[case_bins]));
    $display("case %s: %0d bins, %0d beats checked, %0d errors so far", case_name, case_bins, beats_seen, errors);
  endtask

  task automatic run_case(string name);
    start_case(name);
    beats_expected = case_beats;
    fork
      drive_bins(0, case_bins);
    join_none
    wait_beats(case_beats);
    finish_case();
  endtask

  // Each bin goes into an idle lane after a random pause, so the wake-up
  // path of the root clock gate is hit at many alignments.
  task automatic run_case_isolated(string name, int max_pause, output longint longest);
    longint latency;

    start_case(name);
    longest = 0;
    for (int b = 0; b < case_bins; b++) begin
      wait_idle();
      repeat ($urandom_range(max_pause)) @(negedge clk);
      beats_expected = bin_first_beat[b] + bin_length[b] / 2;
      drive_bin(b);
      wait_beats(beats_expected);
      latency = out_last_cycle[b] - in_last_cycle[b];
      if (bin_length[b] == 128 && latency > longest)
        longest = latency;
    end
    finish_case();
  endtask

  // MBIST
  task automatic run_bist(int hold_cycles);
    longint start;

    bist_start = 1'b1;
    bist_running = 1;
    bist_since = cycle + 1;
    start = cycle;
    @(negedge clk);
    while (!bist_done) begin
      @(negedge clk);
      if (cycle - start > BIST_LIMIT) begin
        fail("bist_done did not rise");
        finish_bench();
      end
    end
    $display("MBIST done after %0d cycles, fail %b", cycle - start, bist_fail);
    if (bist_fail !== 1'b0)
      fail("MBIST reported a failure");

    repeat (hold_cycles) begin
      @(negedge clk);
      if (bist_done !== 1'b1 || bist_fail !== 1'b0)
        fail("bist_done or bist_fail changed while bist_start was held");
    end

    bist_start = 1'b0;
    start = cycle;
    @(negedge clk);
    while (bist_done || bist_fail) begin
      @(negedge clk);
      if (cycle - start > IDLE_LIMIT) begin
        fail("bist_done stayed high after bist_start fell");
        break;
      end
    end
    bist_running = 0;
  endtask

  // A request withdrawn before bist_done still runs to its end, with the
  // lane busy throughout and bist_done high for one cycle at the end.
  task automatic run_bist_withdrawn(int hold_cycles);
    longint start;

    case_name = "withdrawn MBIST";
    bist_start = 1'b1;
    bist_running = 1;
    bist_since = cycle + 1;
    start = cycle;
    repeat (hold_cycles) @(negedge clk);
    bist_start = 1'b0;
    $display("bist_start withdrawn at cycle %0d", cycle);

    while (!bist_done) begin
      @(negedge clk);
      if (cycle - start > BIST_LIMIT) begin
        fail("bist_done did not rise after a withdrawn start");
        finish_bench();
      end
    end
    $display("MBIST done after %0d cycles, fail %b", cycle - start, bist_fail);
    if (bist_fail !== 1'b0)
      fail("MBIST reported a failure");

    @(negedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail wider than one cycle after a withdrawn start");
    bist_running = 0;
  endtask

  // RESET
  // Assertion reaches every lane register at once, with no clock edge. The release passes the lane's own two-flop
  // synchroniser, so the registers leave reset at the third rising edge after rst_n, or at the first in test_mode.
  bit reset_held = 0;

  always @(negedge clk)
    if (reset_held && (in_ready || out_valid || sts_busy || sts_clamped || bist_done || bist_fail))
      fail("lane output active in reset");

  task automatic assert_reset();
    abort = 1;
    armed = 0;
    rst_n = 1'b0;
    #0.05;
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || sts_busy !== 1'b0 || sts_clamped !== 1'b0 || bist_done !== 1'b0
        || bist_fail !== 1'b0)
      fail("lane outputs not cleared by rst_n ahead of the next clock edge");
    reset_held = 1;
  endtask

  // From a random start the lane's synchroniser may hold its output low already. The simulator then sees no falling
  // reset and clears the registers at their clock edges only, the gated ones after the root gate has opened, so
  // the first reset of such a run is judged from the third rising edge on.
  bit random_start = $test$plusargs("random_start");

  task automatic assert_first_reset();
    if (!random_start) begin
      assert_reset();
      return;
    end
    abort = 1;
    armed = 0;
    rst_n = 1'b0;
    repeat (RELEASE_EDGES + 1) @(posedge clk);
    @(negedge clk);
    if (in_ready || out_valid || sts_busy || sts_clamped || bist_done || bist_fail)
      fail("lane outputs not cleared by rst_n from a random start");
    reset_held = 1;
  endtask

  // Ends on the falling edge after in_ready has risen, so a chirp left on the inputs is taken at the next edge.
  task automatic release_reset();
    int release_edge;

    release_edge = test_mode ? 1 : RELEASE_EDGES + 1;
    abort = 0;
    bist_running = 0;
    bins_started = 0;
    bins_done = 0;
    beats_seen = 0;
    beats_expected = 0;
    clamp_pulses = 0;
    held_valid = 1'b0;
    reset_held = 0;
    rst_n = 1'b1;
    armed = 1;
    for (int k = 1; k <= release_edge; k++) begin
      @(posedge clk);
      @(negedge clk);
      if (k < release_edge && (in_ready || out_valid || sts_busy || bist_done))
        fail($sformatf("lane active %0d rising edges after rst_n rose, ahead of its reset release", k));
      if (k == release_edge && in_ready !== 1'b1)
        fail($sformatf("in_ready low %0d rising edges after rst_n rose, test_mode %b", k, test_mode));
    end
  endtask

  task automatic reset_lane(int length);
    $display("rst_n asserted at cycle %0d for %0d cycles, %0d beats seen", cycle, length + 1, beats_seen);
    assert_reset();
    idle_inputs();
    @(negedge clk);
    repeat (length) begin
      bist_start = 1'b0;
      @(negedge clk);
    end
    release_reset();
    repeat (4) @(negedge clk);
    if (sts_busy || out_valid || bist_done)
      fail("lane not idle after reset");
  endtask

  function automatic bit near_rising_edge(real offset_ns);
    real phase;

    phase = offset_ns - period_ns * $floor(offset_ns / period_ns);
    return phase > period_ns / 2.0 - 0.3 && phase < period_ns / 2.0 + 0.3;
  endfunction

  // rst_n falls at a random point of a cycle, away from the rising edge, and rises exactly RESET_MIN_NS later.
  // test_mode changes only while rst_n is low. The first chirp of the next case is on the inputs from the middle of
  // the reset on, and must be taken in the first cycle with in_ready high.
  task automatic minimum_reset(bit bypass, string next_case);
    real offset;
    realtime fall;
    logic [32:0] word;

    @(negedge clk);
    do
      offset = $urandom_range(int'(period_ns * 1000.0) - 1) / 1000.0;
    while (near_rising_edge(offset) || near_rising_edge(offset + RESET_MIN_NS));
    #(offset);
    fall = $realtime;
    $display("rst_n asserted at cycle %0d, %0.3f ns after the falling edge, %0d beats seen, test_mode %b then %b",
             cycle, offset, beats_seen, test_mode, bypass);
    assert_reset();
    idle_inputs();
    bist_start = 1'b0;
    test_mode = bypass;
    repeat (2) @(negedge clk);

    prepare_case(next_case);
    word = chirp_mem[0];
    in_valid = 1'b1;
    in_data = word[31:0];
    in_corrupt = word[32];
    in_last = 1'b0;
    in_long = bin_mem[0][11];
    in_tag = bin_mem[0][10:0];
    #(RESET_MIN_NS - ($realtime - fall));
    release_reset();
  endtask

  // WATCHDOG
  longint watchdog_cycles = 2000000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail("watchdog expired");
    finish_bench();
  end

  task automatic finish_bench();
    $display("in_ready rises judged: %0d at the edge after the last beat of the bin ahead, %0d at the second edge %s",
             rises_after_beat, rises_after_last, "after in_last");
    $display("%0d errors in test %s", errors, test_name);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // TESTS
  string corner_cases [] = '{"outcome", "lags", "zero", "clamp", "tones", "edges", "saturation", "limits",
                             "levels", "order0", "order1", "order3", "order15", "long_gaps"};
  string reset_cases [] = '{"outcome", "edges", "clamp", "lags", "saturation", "order3", "limits"};

  initial begin
    int seed;
    longint longest;
    longint first_out;
    longint period;
    realtime power_on;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);

    // reset for the minimum length, then a quiet lane
    // rst_n starts high and falls, so that the asynchronous resets see an
    // edge even when the gated clocks do not run.
    idle_inputs();
    #(period_ns / 4.0);
    power_on = $realtime;
    assert_first_reset();
    #(RESET_MIN_NS - ($realtime - power_on));
    release_reset();
    repeat (20) @(negedge clk);
    if (sts_busy || out_valid || bist_done)
      fail("lane not idle after reset");

    case (test_name)
      "corners": begin
        foreach (corner_cases[i])
          run_case(corner_cases[i]);
      end

      "backpressure": begin
        gap_percent = 30;
        ready_mode = 1;
        ready_percent = 50;
        junk_fields = 1;
        foreach (corner_cases[i])
          run_case(corner_cases[i]);
        ready_mode = 2;
        gap_percent = 10;
        run_case("outcome");
      end

      "random": begin
        gap_percent = (seed % 2) ? 5 : 40;
        ready_mode = 1;
        ready_percent = (seed % 2) ? 90 : 30;
        junk_fields = 1;
        run_case("random");
        run_case("long");
      end

      "idle": begin
        ready_mode = 2;
        hold_last_cycles = 25;
        run_case_isolated("edges", 30, longest);
        ready_mode = 0;
        run_case_isolated("outcome", 5, longest);
      end

      "worst": begin
        // Bins go in one at a time, so the figure is the repair time of a bin
        // and holds no wait behind the bin ahead of it.
        ready_mode = 0;
        run_case_isolated("worst", 3, longest);
        $display("FIGURE bin128_cycles %0d", longest);

        // back to back, for the sustained bin period
        run_case("worst");
        first_out = out_last_cycle[1];
        period = (out_last_cycle[case_bins - 1] - first_out) / (case_bins - 2);
        $display("FIGURE bin128_period %0d", period);
      end

      "reset": begin
        gap_percent = 10;
        ready_mode = 1;
        ready_percent = 70;
        for (int round = 0; round < 4; round++) begin
          start_case("random");
          beats_expected = case_beats;
          fork
            drive_bins(0, case_bins);
          join_none
          repeat ($urandom_range(3000, 200)) @(negedge clk);
          reset_lane($urandom_range(6, 1));
          @(negedge clk);
        end
        run_case("edges");
      end

      // Resets of the minimum length from traffic or MBIST, released alternately through the synchroniser and
      // around it, each followed by a case whose first chirp waits through the release.
      "reset_length": begin
        ready_mode = 1;
        ready_percent = 70;
        for (int round = 0; round < 7; round++) begin
          if (round % 3 == 1) begin
            wait_idle();
            $display("bist_start raised at cycle %0d", cycle);
            bist_start = 1'b1;
            bist_running = 1;
            bist_since = cycle + 1;
          end else begin
            gap_percent = 10;
            start_case("random");
            beats_expected = case_beats;
            fork
              drive_bins(0, case_bins);
            join_none
          end
          repeat ($urandom_range(3000, 100)) @(negedge clk);

          gap_percent = 0;
          minimum_reset(round % 2, reset_cases[round]);
          beats_expected = case_beats;
          fork
            drive_bins(0, case_bins);
          join_none
          wait_beats(case_beats);
          finish_case();
        end
      end

      "load": begin
        run_case("load");
        period = (out_last_cycle[LOAD_BINS - 1] - out_last_cycle[3]) / (LOAD_BINS - 4);
        $display("load: %0d bins of the top's workload, one bin every %0d cycles", LOAD_BINS, period);
      end

      // a bin right after a reset that cut MBIST short
      "bist_reset": begin
        repeat (20) @(negedge clk);
        $display("bist_start raised at cycle %0d", cycle);
        bist_start = 1'b1;
        bist_running = 1;
        bist_since = cycle + 1;
        repeat (1500) @(negedge clk);
        reset_lane(3);
        run_case("outcome");
        run_bist(0);
      end

      "bist": begin
        repeat (50) @(negedge clk);
        run_bist(10);
        run_case("outcome");
        repeat (3) @(negedge clk);
        run_bist(0);
        run_case("edges");
        run_bist_withdrawn(700);
        run_case("outcome");
      end

      default:
        fail({"unknown test ", test_name});
    endcase

    finish_bench();
  end

endmodule
