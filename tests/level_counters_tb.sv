// Level counters' clock gates and snapshot: +test=NAME picks the run, +seed=N the stimulus

module level_counters_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAMS = 8;
  localparam int COUNTERS = 64;
  localparam int BITS = 25;
  localparam int SEGMENT = 9;
  localparam int SEGMENTS = 3;
  localparam int TOP_WIDTH = BITS - SEGMENT * (SEGMENTS - 1);
  localparam int RING = 8;
  localparam int RESET_CYCLES = 16;
  localparam int WATCHDOG = 40000;
  localparam int LONG_WATCHDOG = 1700000;

  // run selection
  string test_name;
  int unsigned seed;
  int unsigned rng_state;
  real period_ns;

  // design ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [39:0]   codes = '0;
  logic          count_clear = 1'b0;
  logic          count_snap = 1'b0;
  logic [1599:0] counts;

  level_counters dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .codes       (codes),
    .count_clear (count_clear),
    .count_snap  (count_snap),
    .counts      (counts)
  );

  // ---------------------------------------------------------------------
  // Clock and reporting

  initial begin
    real high_ns, low_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  int errors = 0;
  int pulse_errors = 0;
  int count_errors = 0;
  int edges = 0;

  // Only the first 20 failures are shown, and past them those that the
  // caller marks shown, so that a late kind of failure still shows.
  function automatic void fail(string text, bit shown = 0);
    errors++;
    if (errors <= 20 || shown) $display("FAIL level_counters %s (edge %0d): %s", test_name, edges, text);
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // ---------------------------------------------------------------------
  // Counters of the interface specification, "Registers": counter
  // i = 8 * stream + 4 * part + code, part 0 the real component. Each
  // stream's five bits of codes are {valid, real code, imaginary code}.

  function automatic string counter_name(int i);
    return $sformatf("stream %0d %s code %0d", i / 8, (i / 4) % 2 != 0 ? "im" : "re", i % 4);
  endfunction

  function automatic logic [63:0] hits_of(logic [39:0] word);
    logic [63:0] hits;
    for (int i = 0; i < COUNTERS; i++) begin
      logic [4:0] sample = word[5 * (i / 8) +: 5];
      logic [1:0] code = (i / 4) % 2 != 0 ? sample[1:0] : sample[3:2];
      hits[i] = sample[4] && code == 2'(i % 4);
    end
    return hits;
  endfunction

  function automatic int width_of(int j);
    return j < SEGMENTS - 1 ? SEGMENT : TOP_WIDTH;
  endfunction

  // ---------------------------------------------------------------------
  // Stimulus, one sample a falling edge. Sample n is captured at the n-th
  // rising edge after the first drive.

  logic [39:0] codes_seen[RING];
  logic [63:0] hits_seen[RING];
  bit          clear_seen[RING];
  bit          snap_seen[RING];
  bit          reset_seen[RING];
  bit          scan_seen[RING];
  int          driven = 0;

  // each counter's count through the last sample driven, for steering
  int plan[COUNTERS];

  initial foreach (plan[i]) plan[i] = 0;

  task automatic put(logic [39:0] word, bit clear = 0, bit snap = 0, bit reset = 0, bit scan = 0);
    int slot;
    logic [63:0] hits;
    @(negedge clk);
    check_counts();

    // samples stay invalid in reset, as the sample pipeline's reset holds them
    if (reset)
      for (int s = 0; s < STREAMS; s++) word[5 * s + 4] = 1'b0;
    hits = hits_of(word);
    codes = word;
    count_clear = clear;
    count_snap = snap;
    rst_n = !reset;
    scan_en = scan;

    slot = driven % RING;
    codes_seen[slot] = word;
    hits_seen[slot] = hits;
    clear_seen[slot] = clear;
    snap_seen[slot] = snap;
    reset_seen[slot] = reset;
    scan_seen[slot] = scan;
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset) plan[i] = 0;
      else if (clear) plan[i] = int'(hits[i]);
      else plan[i] += int'(hits[i]);
    end
    driven++;
  endtask

  function automatic logic [39:0] random_word(int valid_pct);
    logic [39:0] word;
    for (int s = 0; s < STREAMS; s++) begin
      int unsigned draw = rnd();
      word[5 * s +: 5] = {(draw >> 8) % 100 < valid_pct, draw[3:0]};
    end
    return word;
  endfunction

  // each stream's steady sample counts one real and one imaginary code
  function automatic logic [4:0] steady(int s);
    return {1'b1, 2'(s), 2'(s + 1)};
  endfunction

  function automatic int steady_counter(int s);
    return 8 * s + s % 4;
  endfunction

  task automatic idle(int cycles, int valid_pct = 0);
    repeat (cycles) put(random_word(valid_pct));
  endtask

  // The sample is drawn before the strobes, so that every simulator draws
  // the same stimulus.
  task automatic put_random(int valid_pct, int clear_per_mille, int snap_per_mille, bit reset = 0, bit scan = 0);
    logic [39:0] word;
    bit clear, snap;
    word = random_word(valid_pct);
    clear = rnd() % 1000 < clear_per_mille;
    snap = rnd() % 1000 < snap_per_mille;
    put(word, clear, snap, reset, scan);
  endtask

  task automatic reset_for(int cycles, bit scan = 0);
    repeat (cycles) put_random(100, 125, 125, 1, scan);
  endtask

  task automatic random_samples(int cycles, int valid_pct, int snap_per_mille = 0, int clear_per_mille = 0);
    repeat (cycles) put_random(valid_pct, clear_per_mille, snap_per_mille);
  endtask

  // Every stream steady from a clear, stream s from its sample s * stagger
  // on, so that the streams reach a boundary on successive samples
  task automatic staggered(int cycles, int stagger, int snap_first, int snap_last, int clear_at = -1,
                           int valid_pct = 100);
    for (int t = 0; t < cycles; t++) begin
      logic [39:0] word;
      for (int s = 0; s < STREAMS; s++) begin
        bit valid = t >= s * stagger && rnd() % 100 < valid_pct;
        word[5 * s +: 5] = valid ? steady(s) : 5'b0_00_00;
      end
      put(word, t == 0 || t == clear_at, t >= snap_first && t <= snap_last);
    end
  endtask

  // until the snapshot under way is in the bank and has been compared
  task automatic settle();
    idle(5);
  endtask

  task automatic start();
    reset_for(RESET_CYCLES + 4);
    idle(4);
  endtask

  // ---------------------------------------------------------------------
  // Reference counts, snapshot bank and pulses due

  // C(n), each counter's count of valid samples since the last restart
  // through sample n, as the counters hold it after edge n + 1
  int count_ref[RING][COUNTERS];
  bit count_known[RING][COUNTERS];

  // the bank since its last load, and as it stood before that load
  logic [1599:0] bank_expected = '0;
  logic [1599:0] bank_mask = '0;
  int            bank_sample = -1;
  logic [1599:0] prior_expected = '0;
  logic [1599:0] prior_mask = '0;
  logic [1599:0] counts_last;
  int            last_reset = -1000;

  // figures of the run
  int pulses_counted = 0;
  int pulses_due = 0;
  int gate_cycles = 0;
  int gate_cycles_open = 0;
  int snap_pulses_counted = 0;
  int snap_pulses_due = 0;
  int carries[SEGMENTS];
  int restarts = 0;
  int reset_edges = 0;
  int scan_edges = 0;
  int snapshots = 0;
  int snapshots_whole = 0;
  int largest_snapped = 0;
  int compare_cycles = 0;
  int words_moved = 0;
  int mixed_words = 0;

  initial begin
    foreach (count_known[n, i]) count_known[n][i] = 0;
    foreach (carries[j]) carries[j] = 0;
  end

  // gate slots in gate_activity, by segment and counter, or by stream
  int count_slot[SEGMENTS][COUNTERS];
  int snap_slot[STREAMS];
  int count_slots[$];
  int snap_slots[$];
  int paths_read = 0;
  bit by_number = 1;

  initial begin
    foreach (count_slot[j, i]) count_slot[j][i] = -1;
    foreach (snap_slot[s]) snap_slot[s] = -1;
  end

  // Gates report when their latch first moves, so new ones are looked up
  // as they come. Flattened names may lose the numbers, and the counter
  // gates are then checked as a total a cycle.
  function automatic void read_paths();
    while (paths_read < gate_activity::paths.size()) begin
      string path = gate_activity::paths[paths_read];
      if (gate_activity::has(path, "u_count_gate")) begin
        int j = gate_activity::number_after(path, "g_segment");
        int i = gate_activity::number_after(path, "g_count");
        count_slots.push_back(paths_read);
        if (j < 0 || j >= SEGMENTS || i < 0 || i >= COUNTERS || count_slot[j][i] >= 0) begin
          if (by_number)
            $display("level_counters %s: gate names give no segment and counter numbers (%s), pulses checked as totals",
                     test_name, path);
          by_number = 0;
        end else begin
          count_slot[j][i] = paths_read;
        end
      end else if (gate_activity::has(path, "g_snap") && gate_activity::has(path, "u_gate")) begin
        int s = gate_activity::number_after(path, "g_snap");
        snap_slots.push_back(paths_read);
        if (s >= 0 && s < STREAMS && snap_slot[s] < 0) snap_slot[s] = paths_read;
      end
      paths_read++;
    end
  endfunction

  function automatic bit open_at(int slot);
    return slot >= 0 && gate_activity::open_now[slot];
  endfunction

  function automatic int ring(int n);
    return n % RING;
  endfunction

  function automatic void set_bank(int i, int value, bit known);
    bank_expected[BITS * i +: BITS] = BITS'(value);
    bank_mask[BITS * i +: BITS] = {BITS{known}};
  endfunction

  function automatic void edge_update(int e);
    // Sample n reaches the counters at this edge, with its restart and
    // snapshot unless a reset at its own edge cut them.
    int n = e - 1;
    bit reset = reset_seen[ring(e)];
    bit scan = scan_seen[ring(e)];
    bit restart = n >= 0 && clear_seen[ring(n)] && last_reset < n;
    bit snap = n >= 0 && snap_seen[ring(n)] && last_reset < n;
    int due_total = 0;
    int open_total = 0;
    bit totals_known = 1;

    if (paths_read < gate_activity::paths.size()) read_paths();
    reset_edges += reset;
    scan_edges += scan;
    restarts += restart;
    snapshots += snap;

    // counter gates: segment j counts a hit when every segment below it
    // holds all ones, as the counter stood before this edge
    for (int j = 0; j < SEGMENTS; j++) begin
      int below_full = (1 << (SEGMENT * j)) - 1;
      for (int i = 0; i < COUNTERS; i++) begin
        bit counted = 0;
        bit known = 1;
        bit due;
        if (n >= 0 && !restart && hits_seen[ring(n)][i]) begin
          if (j == 0) begin
            counted = 1;
          end else if (n < 1 || !count_known[ring(n - 1)][i]) begin
            known = 0;
          end else begin
            counted = (count_ref[ring(n - 1)][i] & below_full) == below_full;
          end
        end
        due = reset || scan || restart || counted;
        known |= due;
        carries[j] += counted;
        if (!known) totals_known = 0;
        if (by_number) begin
          bit open = open_at(count_slot[j][i]);
          if (!known) begin
            gate_cycles_open++;
            continue;
          end
          gate_cycles++;
          pulses_counted += open;
          pulses_due += due;
          if (open != due) begin
            pulse_errors++;
            fail($sformatf("%s segment %0d clock %s, sample %0d%s%s%s", counter_name(i), j,
                           open ? "pulsed with no cause" : "did not pulse", n,
                           reset ? " (reset)" : "", scan ? " (scan_en)" : "",
                           restart ? " (restart)" : counted ? " (count)" : ""));
          end
        end else begin
          due_total += due;
        end
      end
    end

    // snapshot gates and bank
    for (int s = 0; s < STREAMS; s++) begin
      bit open = open_at(snap_slot[s]);
      bit due = snap || scan;
      snap_pulses_counted += open;
      snap_pulses_due += due;
      if (open != due) begin
        pulse_errors++;
        fail($sformatf("stream %0d snapshot clock %s, sample %0d%s", s,
                       open ? "pulsed with no cause" : "did not pulse", n, scan ? " (scan_en)" : ""));
      end
    end
    if (snap || scan) begin
      // the bank takes all 25 bits as the edge before left them
      int held = e - 2;
      bit cleared = e >= 1 && reset_seen[ring(e - 1)];
      prior_expected = bank_expected;
      prior_mask = bank_mask;
      for (int i = 0; i < COUNTERS; i++) begin
        bit known = cleared || (held >= 0 && count_known[ring(held)][i]);
        int value = cleared ? 0 : count_ref[ring(held)][i];
        set_bank(i, value, known);
        if (known && snap && value > largest_snapped) largest_snapped = value;
      end
      bank_sample = snap ? n : -1;
    end

    if (!by_number) begin
      foreach (count_slots[k]) open_total += open_at(count_slots[k]);
      if (totals_known) begin
        gate_cycles += SEGMENTS * COUNTERS;
        pulses_counted += open_total;
        pulses_due += due_total;
        if (open_total != due_total) begin
          pulse_errors++;
          fail($sformatf("%0d counter clock pulses, not %0d", open_total, due_total));
        end
      end else begin
        gate_cycles_open += SEGMENTS * COUNTERS;
      end
    end

    if (scan) begin
      int open_count = 0;
      foreach (count_slots[k]) open_count += open_at(count_slots[k]);
      if (open_count != SEGMENTS * COUNTERS)
        fail($sformatf("%0d of %0d counter clock gates open with scan_en high", open_count, SEGMENTS * COUNTERS));
    end

    // Counts through sample e - 1, now that this edge's reset is known: a
    // reset at the edge that would count a sample leaves it at zero.
    if (e >= 1) begin
      for (int i = 0; i < COUNTERS; i++) begin
        int hit = int'(hits_seen[ring(n)][i]);
        if (reset) begin
          count_ref[ring(n)][i] = 0;
          count_known[ring(n)][i] = 1;
        end else if (restart) begin
          count_ref[ring(n)][i] = hit;
          count_known[ring(n)][i] = 1;
        end else if (n >= 1) begin
          count_ref[ring(n)][i] = count_ref[ring(n - 1)][i] + hit;
          count_known[ring(n)][i] = count_known[ring(n - 1)][i];
        end else begin
          count_known[ring(n)][i] = 0;
        end
      end
    end

    // A pulse that neither a count, a restart nor a reset calls for steps
    // the segment in a way that the specification leaves open, so the
    // counts stay unknown until a restart. A restart clocks every segment
    // anyway, and the counts it loads are known.
    if (scan && !reset && !restart && e >= 1)
      for (int i = 0; i < COUNTERS; i++) count_known[ring(e - 1)][i] = 0;

    if (reset) last_reset = e;
  endfunction

  int last_driven = 0;

  always @(posedge clk) begin
    if (driven > 0) begin
      edges++;
      if (driven != last_driven + 1) fail($sformatf("bench: %0d samples driven in one cycle", driven - last_driven));
      last_driven = driven;
      edge_update(driven - 1);
    end
  end

  function automatic string bank_source();
    return bank_sample >= 0 ? $sformatf("snapshot at sample %0d", bank_sample) : "load with scan_en high";
  endfunction

  // The snapshot bank, before the next sample, wherever the reference
  // knows it. A COUNT word reads the last snapshot or, until that lands,
  // the one before, and it moves from one to the other at a single edge.
  function automatic void check_counts();
    int shown = 0;
    bit landed;

    if (bank_mask == '0) begin
      counts_last = counts;
      return;
    end
    compare_cycles++;
    landed = ((counts ^ bank_expected) & bank_mask) === '0;
    if (landed && counts === counts_last) return;

    // whole words
    for (int i = 0; i < COUNTERS; i++) begin
      logic [BITS-1:0] word = counts[BITS * i +: BITS];
      logic [BITS-1:0] last = counts_last[BITS * i +: BITS];
      logic [BITS-1:0] loaded = bank_expected[BITS * i +: BITS];
      logic [BITS-1:0] prior = prior_expected[BITS * i +: BITS];
      bit loaded_known = bank_mask[BITS * i];
      bit prior_known = prior_mask[BITS * i];
      if (loaded_known && word === loaded) begin
        words_moved += word !== last;
      end else if (loaded_known && prior_known && !(word === prior && word === last)) begin
        mixed_words++;
        fail($sformatf("COUNT of %s reads %0d, neither the %s whole (%0d) nor the load before it (%0d); it read %0d an edge before",
                       counter_name(i), word, bank_source(), loaded, prior, last), mixed_words <= 4);
      end
    end
    counts_last = counts;
    if (landed) return;

    // by segment
    count_errors++;
    for (int i = 0; i < COUNTERS && shown < 4; i++) begin
      logic [BITS-1:0] word = counts[BITS * i +: BITS];
      logic [BITS-1:0] expected = bank_expected[BITS * i +: BITS];
      logic [BITS-1:0] mask = bank_mask[BITS * i +: BITS];
      if (((word ^ expected) & mask) === '0) continue;
      for (int j = 0; j < SEGMENTS; j++) begin
        logic [BITS-1:0] field = ((BITS'(1) << width_of(j)) - 1) << (SEGMENT * j);
        if (((word ^ expected) & mask & field) === '0) continue;
        shown++;
        fail($sformatf("COUNT of %s segment %0d: %0d, not %0d (%s)", counter_name(i), j,
                       (word & field) >> (SEGMENT * j), (expected & field) >> (SEGMENT * j), bank_source()));
      end
    end
  endfunction

  // the snapshot under way, once landed, must hold known counts throughout
  task automatic snap_whole();
    put(random_word(0), 0, 1);
    settle();
    if (bank_mask !== '1) fail("bench: a snapshot holds counts that the reference does not know");
    else snapshots_whole++;
  endtask

  // ---------------------------------------------------------------------
  // Runs

  // Random samples, with windows ended by a restart, a snapshot or both
  // as an integration boundary gives them, and stray ones in between.
  task automatic run_random();
    start();
    put(random_word(70), 1);
    for (int window = 0; window < 14; window++) begin
      int length, ending;
      length = window == 6 ? 4000 : 1 + rnd() % 900;
      ending = rnd() % 4;
      random_samples(length - 1, 70, 2, window == 6 ? 0 : 1);
      put(random_word(70), ending != 1, ending != 2);
    end
    settle();
    snap_whole();
  endtask

  // rare samples, and long stretches with none, where no counter clock runs
  task automatic run_sparse();
    start();
    put(random_word(3), 1);
    for (int window = 0; window < 6; window++) begin
      random_samples(1000 + rnd() % 2000, window == 3 ? 0 : 3);
      put(random_word(3), 1, 1);
    end
    idle(2000);
    snap_whole();
    for (int s = 0; s < STREAMS; s++) begin
      logic [39:0] word = '0;
      word[5 * s +: 5] = steady(s);
      put(word);
      idle(100);
    end
    snap_whole();
  endtask

  // Restarts and snapshots on the same sample and a few samples apart
  task automatic run_lag();
    start();
    put(random_word(100), 1);
    random_samples(600, 100);
    for (int offset = -5; offset <= 5; offset++) begin
      for (int t = -5; t <= 5; t++) put(random_word(100), t == 0, t == offset);
      random_samples(30 + rnd() % 30, 100);
    end

    // a snapshot every cycle, then a restart every cycle as well
    for (int t = 0; t < 12; t++) put(random_word(100), 0, 1);
    for (int t = 0; t < 12; t++) put(random_word(100), 1, 1);
    for (int t = 0; t < 12; t++) put(random_word(100), t % 2 == 0, t % 2 == 1);
    for (int t = 0; t < 12; t++) put(random_word(100), t % 3 == 0, t % 3 != 0);
    random_samples(300, 100);
    snap_whole();

    // bursts of restarts with no valid sample, then counts from zero
    for (int t = 0; t < 8; t++) put(random_word(0), 1, t > 3);
    random_samples(200, 100, 20, 10);
    snap_whole();
  endtask

  // Counts across 511 to 512, each stream one sample after the last, with
  // snapshots all over the crossing and a restart at each offset from it
  task automatic run_carry_9_bits();
    start();
    for (int offset = -3; offset <= 11; offset++)
      staggered(511 + 20, 1, 505, 525, 511 + offset);
    settle();

    // three carries in a row, then with gaps in the samples
    for (int k = 1; k <= 3; k++) staggered(512 * k + 20, 2, 512 * k - 4, 512 * k + 18);
    staggered(1400, 1, 1000, 1399, -1, 60);
    put(random_word(0), 0, 1);
    settle();
    for (int s = 0; s < STREAMS; s++)
      if (plan[steady_counter(s)] < 512) fail($sformatf("bench: stream %0d counted only %0d", s, plan[steady_counter(s)]));
    snap_whole();
  endtask

  // Counts across 262,143 to 262,144, then a reset with all three segments
  // of those counters non-zero, and a snapshot of the counts since the
  // reset. A second crossing restarts while the streams cross.
  // Every counter past 2^18 in one integration: each stream sends each
  // pair of codes in turn for 2^18 + 8 samples, so that the last segment of
  // all 64 counters counts, each snapshotted when its phase ends
  task automatic every_counter_into_segment_2();
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 262144 + 8; t++) begin
        logic [39:0] word;
        for (int s = 0; s < STREAMS; s++) word[5 * s +: 5] = {1'b1, 2'(s + k), 2'(s + 1 + k)};
        put(word, k == 0 && t == 0, t == 262144 + 7);
      end
    end
    idle(4);
    put(random_word(0), 0, 1);
    settle();
    for (int i = 0; i < COUNTERS; i++)
      if (plan[i] < 262144)
        fail($sformatf("bench: %s counted only %0d", counter_name(i), plan[i]));
    snap_whole();
  endtask

  task automatic run_carry_18_bits();
    start();
    every_counter_into_segment_2();
    staggered(262144 + 700, 1, 262136, 262160);
    snap_whole();
    for (int s = 0; s < STREAMS; s++)
      if (plan[steady_counter(s)] < 262144 + 512)
        fail($sformatf("bench: stream %0d counted only %0d", s, plan[steady_counter(s)]));
    reset_for(RESET_CYCLES);
    idle(10, 100);
    snap_whole();
    staggered(262144 + 20, 1, 262138, 262158, 262147);
    snap_whole();
  endtask

  // resets in mid-count, each followed by a snapshot without a restart
  task automatic run_reset();
    start();
    put(random_word(90), 1);
    random_samples(3000, 90);
    snap_whole();

    // a snapshot a cycle before the reset, which lands at the reset's first edge
    put(random_word(90), 0, 1);
    reset_for(RESET_CYCLES);
    random_samples(200, 90);
    snap_whole();

    // a restart in flight at the reset
    random_samples(700, 90);
    put(random_word(90), 1);
    put(random_word(90));
    reset_for(RESET_CYCLES + 5);
    random_samples(300, 90);
    snap_whole();

    // nothing after the reset, and a reset right after a restart
    random_samples(1200, 90);
    reset_for(40);
    snap_whole();
    put(random_word(90), 1);
    random_samples(600, 90);
    put(random_word(90), 1, 1);
    reset_for(RESET_CYCLES);
    put(random_word(90), 0, 1);
    settle();
    random_samples(500, 90);
    snap_whole();
  endtask

  // scan_en opens every gate while high. The extra pulses spoil the
  // counts, so each burst is followed by a restart before the snapshot
  // that is checked.
  task automatic scan_burst(int cycles, int valid_pct);
    repeat (cycles) put_random(valid_pct, 62, 125, 0, 1);
  endtask

  task automatic run_scan();
    start();
    put(random_word(80), 1);
    random_samples(700, 80);
    snap_whole();

    // a single cycle, then a burst, each with a snapshot before the restart
    scan_burst(1, 80);
    random_samples(100, 80);
    put(random_word(80), 0, 1);
    random_samples(100, 80);
    put(random_word(80), 1);
    random_samples(300, 80);
    snap_whole();
    scan_burst(30, 80);
    random_samples(50, 80);
    put(random_word(80), 1);
    random_samples(600, 80);
    snap_whole();

    // right after a restart, and in a reset
    put(random_word(80), 1);
    scan_burst(2, 80);
    random_samples(100, 80);
    put(random_word(80), 1);
    random_samples(100, 80);
    reset_for(4);
    reset_for(8, 1);
    reset_for(6);
    random_samples(200, 80);
    snap_whole();
    if (scan_edges < 40) fail($sformatf("bench: scan_en high in %0d cycles only", scan_edges));
  endtask

  // ---------------------------------------------------------------------
  // Run and verdict

  task automatic finish_run();
    settle();
    if (count_slots.size() != SEGMENTS * COUNTERS)
      fail($sformatf("%0d counter clock gates reported, not %0d", count_slots.size(), SEGMENTS * COUNTERS));
    if (snap_slots.size() != STREAMS)
      fail($sformatf("%0d snapshot clock gates reported, not %0d", snap_slots.size(), STREAMS));
    if (pulses_counted != pulses_due)
      fail($sformatf("%0d counter clock pulses counted, %0d due", pulses_counted, pulses_due));
    if (snapshots_whole == 0) fail("no snapshot was checked whole");
    if (words_moved == 0) fail("no COUNT word was seen to move");
    $display("level_counters %s: %0d restarts, %0d counts carried into segment 1 and %0d into segment 2; %0d cycles in reset, %0d with scan_en high; %0d counter gate cycles left open by scan_en",
             test_name, restarts, carries[1], carries[2], reset_edges, scan_edges, gate_cycles_open);
    if (errors == 0) begin
      $display("PASS level_counters %s: %0d counter clock pulses counted, %0d due, over %0d cycles and %0d gate cycles; %0d snapshot clock pulses, %0d due; %0d snapshots (%0d checked whole), counts compared in %0d cycles, largest %0d; %0d COUNT words moved, each whole at one edge",
               test_name, pulses_counted, pulses_due, edges, gate_cycles, snap_pulses_counted, snap_pulses_due,
               snapshots, snapshots_whole, compare_cycles, largest_snapped, words_moved);
      $display("BENCH PASS");
    end else begin
      $display("FAIL level_counters %s: %0d checks failed (%0d clock pulses, %0d cycles of counts, %0d COUNT words mixing two loads); %0d counter clock pulses counted, %0d due, over %0d cycles",
               test_name, errors, pulse_errors, count_errors, mixed_words, pulses_counted, pulses_due, edges);
      $display("BENCH FAIL");
      $error("level_counters %s: %0d checks failed", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    string name;
    int limit;
    limit = WATCHDOG;
    if ($value$plusargs("test=%s", name) && name == "carry_18_bits") limit = LONG_WATCHDOG;
    repeat (limit) @(posedge clk);
    fail($sformatf("watchdog: still running after %0d cycles", limit));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = seed * 32'h9E3779B9 + 32'h1234567;
    if (rng_state == 0) rng_state = 1;

    case (test_name)
      "random": run_random();
      "sparse": run_sparse();
      "lag": run_lag();
      "carry_9_bits": run_carry_9_bits();
      "carry_18_bits": run_carry_18_bits();
      "reset": run_reset();
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
