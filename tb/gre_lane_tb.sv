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

  task automatic load_case(string name);
    int chirp;
    int beat;
    int file;

    case_name = name;
    if (name == "long_gaps") begin
      make_long_gaps();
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
    end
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

  task automatic start_case(string name);
    wait_idle();
    load_case(name);
    cfg_order_max = 4'(meta_mem[1]);
    bins_started = 0;
    bins_done = 0;
    beats_seen = 0;
    beats_expected = 0;
    clamp_pulses = 0;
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

  // RESET IN TRAFFIC
  task automatic reset_lane(int length);
    $display("rst_n asserted at cycle %0d for %0d cycles, %0d beats seen", cycle, length + 1, beats_seen);
    abort = 1;
    armed = 0;
    rst_n = 1'b0;
    idle_inputs();
    @(negedge clk);
    repeat (length) begin
      if (in_ready || out_valid || bist_done || sts_clamped)
        fail("lane output active in reset");
      bist_start = 1'b0;
      @(negedge clk);
    end

    abort = 0;
    bist_running = 0;
    bins_started = 0;
    bins_done = 0;
    beats_seen = 0;
    beats_expected = 0;
    clamp_pulses = 0;
    held_valid = 1'b0;
    rst_n = 1'b1;
    armed = 1;
    repeat (4) @(negedge clk);
    if (sts_busy || out_valid || bist_done)
      fail("lane not idle after reset");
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
    $display("%0d errors in test %s", errors, test_name);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // TESTS
  string corner_cases [] = '{"outcome", "lags", "zero", "clamp", "edges", "saturation", "limits", "levels",
                             "order0", "order1", "order3", "order15", "long_gaps"};

  initial begin
    int seed;
    longint longest;
    longint first_out;
    longint period;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);

    // reset, then a quiet lane
    // rst_n starts high and falls, so that the asynchronous resets see an
    // edge even when the gated clocks do not run.
    idle_inputs();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    armed = 1;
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
