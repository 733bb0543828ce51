// Clock gates of the lags' high sum bits in cor_tile: +test=NAME picks the run, +seed=N the stimulus

module tile_gates_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LAGS = cor_pkg::LAGS;
  localparam int READOUT = cor_pkg::READOUT;
  localparam int DUMP = cor_pkg::DUMP;
  localparam int BYTES = 4 * LAGS;
  localparam int GATES = 2 * LAGS;
  localparam int RING = 64;
  localparam int FLUSH = LAGS + 8;
  localparam int WATCHDOG = 30000;

  // X of +3 + 3j, valid. Held there, it gives every lag the same step.
  localparam logic [4:0] STEADY_X = 5'b1_01_01;
  localparam logic [4:0] NO_SAMPLE = 5'b0_00_00;

  // run selection
  string test_name;
  int unsigned seed;
  int unsigned rng_state;
  real period_ns;

  // design ports
  logic       clk = 1'b0;
  logic [4:0] x_in = NO_SAMPLE;
  logic [4:0] x_out;
  logic [4:0] y_in = NO_SAMPLE;
  logic [4:0] y_out;
  logic [1:0] ctl_in = 2'b00;
  logic [1:0] ctl_out;
  logic [7:0] chain_in = 8'h00;
  logic [7:0] chain_out;
  logic       scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;

  cor_tile dut (
    .clk       (clk),
    .x_in      (x_in),
    .x_out     (x_out),
    .y_in      (y_in),
    .y_out     (y_out),
    .ctl_in    (ctl_in),
    .ctl_out   (ctl_out),
    .chain_in  (chain_in),
    .chain_out (chain_out),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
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
  int edges = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("FAIL tile_gates %s (edge %0d): %s", test_name, edges, text);
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // ---------------------------------------------------------------------
  // Arithmetic of the interface specification, "Correlation"

  function automatic int level(logic [1:0] code);
    case (code)
      2'b01: return 3;
      2'b00: return 1;
      2'b10: return -1;
      default: return -3;
    endcase
  endfunction

  // x * conj(y), 0 unless both samples are valid
  function automatic void product(logic [4:0] x, logic [4:0] y, output int re, output int im);
    int xr, xi, yr, yi;
    re = 0;
    im = 0;
    if (x[4] && y[4]) begin
      xr = level(x[3:2]);
      xi = level(x[1:0]);
      yr = level(y[3:2]);
      yi = level(y[1:0]);
      re = xr * yr + xi * yi;
      im = xi * yr - xr * yi;
    end
  endfunction

  function automatic int wrap16(int value);
    int low = value & 'hFFFF;
    return low >= 'h8000 ? low - 'h10000 : low;
  endfunction

  function automatic int wrap15(int value);
    int low = value & 'h7FFF;
    return low >= 'h4000 ? low - 'h8000 : low;
  endfunction

  // Carry or borrow out of bits [5:1] of the 16-bit sum, the low bits that
  // the plan's power section clocks every cycle.
  localparam int LOW_BITS = 5;
  localparam int LOW_TOP = (1 << LOW_BITS) - 1;

  function automatic bit carries(int sum, int product_part);
    int low = (sum >>> 1) & LOW_TOP;
    int next = low + product_part / 2;
    return next > LOW_TOP || next < 0;
  endfunction

  // ---------------------------------------------------------------------
  // Stimulus, one sample a falling edge. Sample n is captured at the n-th
  // rising edge after the first drive, and its control and Y act on the
  // lags two edges later, when each lag k pairs it with X sample n - k.

  logic [4:0] x_seen[RING];
  logic [4:0] y_seen[RING];
  logic [7:0] chain_seen[RING];
  bit         dump_seen[RING];
  bit         shift_seen[RING];
  bit         scan_seen[RING];
  int         driven = 0;
  int         shift_left = 0;

  // lag 0's sums in halves once the samples in flight land, for steering
  int plan_re = 0;
  int plan_im = 0;

  // samples whose products must not move any high gate
  int quiet_first = -1;
  int quiet_last = -2;

  task automatic put(logic [4:0] x, logic [4:0] y, bit dump = 0, bit scan = 0);
    int slot;
    int re, im;
    @(negedge clk);
    check_outputs();
    slot = driven % RING;
    x_in = x;
    y_in = y;
    ctl_in = {shift_left > 0, dump};
    scan_en = scan;
    chain_in = 8'(rnd());
    x_seen[slot] = x;
    y_seen[slot] = y;
    dump_seen[slot] = dump;
    shift_seen[slot] = shift_left > 0;
    scan_seen[slot] = scan;
    chain_seen[slot] = chain_in;
    if (shift_left > 0) shift_left--;
    else if (dump) shift_left = READOUT;
    product(x, y, re, im);
    plan_re = wrap15((dump ? 0 : plan_re) + re / 2);
    plan_im = wrap15((dump ? 0 : plan_im) + im / 2);
    driven++;
  endtask

  task automatic idle(int cycles, logic [4:0] x = STEADY_X);
    repeat (cycles) put(x, NO_SAMPLE);
  endtask

  // until the readout under way has left the tile and been checked
  task automatic finish_readout(logic [4:0] x = STEADY_X);
    while (shift_left > 0) put(x, NO_SAMPLE);
    idle(4, x);
  endtask

  task automatic flush();
    idle(FLUSH);
    put(STEADY_X, NO_SAMPLE, 1);
  endtask

  function automatic logic [4:0] random_sample(int valid_pct);
    int unsigned word = rnd();
    return {(word % 100) < valid_pct, word[11:8]};
  endfunction

  // X drawn before Y, so that every simulator draws the same samples
  task automatic put_random(int x_pct, int y_pct, bit dump = 0, bit scan = 0);
    logic [4:0] x = random_sample(x_pct);
    logic [4:0] y = random_sample(y_pct);
    put(x, y, dump, scan);
  endtask

  // Y that gives lag 0 the step (re, im) in halves with X at x, or invalid
  function automatic logic [4:0] y_for(logic [4:0] x, int re, int im);
    int step_re, step_im;
    for (int code = 0; code < 16; code++) begin
      product(x, {1'b1, 4'(code)}, step_re, step_im);
      if (step_re == 2 * re && step_im == 2 * im) return {1'b1, 4'(code)};
    end
    fail($sformatf("bench: no Y gives the step (%0d, %0d)", re, im));
    return NO_SAMPLE;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // Lag 0's sums to (re, im) in halves, by the step that comes nearest each
  // cycle. With steady X every lag follows lag 0; with free X the other
  // lags take whatever the chosen X samples give them.
  task automatic steer(int re, int im, bit free_x = 0);
    int cycles = 0;
    while (wrap15(re - plan_re) != 0 || wrap15(im - plan_im) != 0) begin
      int best = 1 << 30;
      logic [4:0] best_x = STEADY_X;
      logic [4:0] best_y = NO_SAMPLE;
      int to_re = wrap15(re - plan_re);
      int to_im = wrap15(im - plan_im);
      for (int x_code = 0; x_code < 16; x_code++) begin
        logic [4:0] x = free_x ? {1'b1, 4'(x_code)} : STEADY_X;
        for (int y_code = 0; y_code < 16; y_code++) begin
          int step_re, step_im, distance;
          product(x, {1'b1, 4'(y_code)}, step_re, step_im);
          distance = magnitude(to_re - step_re / 2) + magnitude(to_im - step_im / 2);
          if (distance < best) begin
            best = distance;
            best_x = x;
            best_y = {1'b1, 4'(y_code)};
          end
        end
        if (!free_x) break;
      end
      put(best_x, best_y);
      if (++cycles > 5000) begin
        fail($sformatf("bench: lag 0 not steered to (%0d, %0d)", re, im));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Reference sums, shadow bytes and pulses due

  int  sum_re[LAGS];
  int  sum_im[LAGS];
  bit  sum_known[LAGS];

  logic [7:0] shadow[BYTES];
  bit         shadow_known[BYTES];
  bit         shadow_checked[BYTES];
  int         shadow_load[BYTES];

  int loads = 0;
  int load_bytes[$];
  bit load_whole[$];
  int bytes_checked = 0;

  // figures of the run
  int pulses_counted = 0;
  int pulses_due = 0;
  int gates_checked = 0;
  int carry_steps = 0;
  int borrow_steps = 0;
  int dump_edges = 0;
  int dumps_over_carry = 0;
  int dumps_over_borrow = 0;
  int dumps_plain = 0;
  int dumps_in_readout = 0;
  int plus_at_top = 0;
  int minus_at_0 = 0;
  int plus_at_0 = 0;
  int minus_at_top = 0;
  int wraps = 0;
  int scan_edges = 0;
  int quiet_edges = 0;
  int quiet_pulses = 0;
  int quiet_due = 0;

  // gate slots in gate_activity, by lag and part, found at the first dump
  int gate_slot[LAGS][2];
  int part_slots[2][$];
  bit gates_found = 0;
  bit by_lag = 0;

  initial foreach (sum_known[k]) sum_known[k] = 0;
  initial foreach (shadow_known[i]) begin
    shadow_known[i] = 0;
    shadow_checked[i] = 0;
    shadow_load[i] = -1;
  end

  function automatic void find_gates();
    string keys[2] = '{"u_high_re_gate", "u_high_im_gate"};
    int seen[LAGS][2];
    gates_found = 1;
    by_lag = 1;
    foreach (gate_slot[k, part]) begin
      gate_slot[k][part] = -1;
      seen[k][part] = 0;
    end
    for (int part = 0; part < 2; part++) begin
      part_slots[part].delete();
      foreach (gate_activity::paths[slot])
        if (gate_activity::has(gate_activity::paths[slot], keys[part])) part_slots[part].push_back(slot);
      if (part_slots[part].size() != LAGS) begin
        fail($sformatf("%0d gates report as %s, not %0d", part_slots[part].size(), keys[part], LAGS));
        by_lag = 0;
      end
      for (int i = 0; i < part_slots[part].size(); i++) begin
        int k = gate_activity::number_after(gate_activity::paths[part_slots[part][i]], "g_lag");
        if (k < 0 || k >= LAGS || seen[k][part] != 0) by_lag = 0;
        else begin
          seen[k][part] = 1;
          gate_slot[k][part] = part_slots[part][i];
        end
      end
    end
    // Flattened names may lose the lag number, and the count then holds
    // each cycle's total a part instead.
    if (!by_lag) $display("tile_gates %s: gate names give no lag numbers, pulses checked as totals", test_name);
  endfunction

  function automatic void edge_update(int now);
    int at = now - 2;
    int c = at % RING;
    bit dump = dump_seen[c];
    bit shift = shift_seen[c];
    bit scan = scan_seen[now % RING];
    logic [7:0] entering = chain_seen[now % RING];
    int base[LAGS][2];
    int step[LAGS][2];
    bit known[LAGS];
    bit checked[LAGS];
    bit cause[LAGS][2];
    bit due[LAGS][2];
    bit counted_all = 1;
    bit quiet = at >= quiet_first && at <= quiet_last;
    int due_total[2] = '{0, 0};
    int open_total[2] = '{0, 0};

    // steps and pulses due
    for (int k = 0; k < LAGS; k++) begin
      logic [4:0] x = x_seen[(at - k + RING) % RING];
      logic [4:0] y = y_seen[c];
      bit step_known = at - k >= 0 && !$isunknown(x) && !$isunknown(y);
      int re, im;
      product(x, y, re, im);
      step[k][0] = re;
      step[k][1] = im;
      base[k][0] = dump ? 0 : sum_re[k];
      base[k][1] = dump ? 0 : sum_im[k];
      known[k] = step_known && (dump || sum_known[k]);
      for (int part = 0; part < 2; part++) begin
        bit carry = known[k] && carries(base[k][part], step[k][part]);
        cause[k][part] = dump || carry;
        due[k][part] = scan || cause[k][part];
        if (known[k] && !dump) begin
          int low = (base[k][part] >>> 1) & LOW_TOP;
          if (carry && step[k][part] > 0) carry_steps++;
          if (carry && step[k][part] < 0) borrow_steps++;
          if (step[k][part] == 18 && low == LOW_TOP) plus_at_top++;
          if (step[k][part] == -18 && low == 0) minus_at_0++;
          if (step[k][part] == 18 && low == 0) plus_at_0++;
          if (step[k][part] == -18 && low == LOW_TOP) minus_at_top++;
          if (base[k][part] + step[k][part] != wrap16(base[k][part] + step[k][part])) wraps++;
        end
        if (dump && known[k] && sum_known[k]) begin
          int low = (sum_re[k] >>> 1) & LOW_TOP;
          if (part == 1) low = (sum_im[k] >>> 1) & LOW_TOP;
          if (low + step[k][part] / 2 > LOW_TOP) dumps_over_carry++;
          else if (low + step[k][part] / 2 < 0) dumps_over_borrow++;
          else dumps_plain++;
        end
      end
      checked[k] = scan || dump || known[k];
      if (!checked[k]) counted_all = 0;
    end

    // pulses, gate by gate or as totals
    if (counted_all || by_lag) begin
      if (!gates_found) find_gates();
      for (int part = 0; part < 2; part++)
        for (int i = 0; i < part_slots[part].size(); i++) open_total[part] += gate_activity::open_now[part_slots[part][i]];
      for (int k = 0; k < LAGS; k++) begin
        if (!checked[k]) continue;
        for (int part = 0; part < 2; part++) begin
          due_total[part] += due[k][part];
          if (by_lag) begin
            bit open = gate_activity::open_now[gate_slot[k][part]];
            pulses_counted += open;
            pulses_due += due[k][part];
            gates_checked++;
            if (open != due[k][part])
              fail($sformatf("lag %0d %s high clock %s, sample %0d%s, sum %0d, product %0d",
                             k, part != 0 ? "im" : "re", open ? "pulsed with no cause" : "did not pulse",
                             at, dump ? " (dump)" : scan ? " (scan_en)" : "",
                             part != 0 ? base[k][1] : base[k][0], step[k][part]));
          end
        end
      end
      if (!by_lag) begin
        pulses_counted += open_total[0] + open_total[1];
        pulses_due += due_total[0] + due_total[1];
        gates_checked += GATES;
        for (int part = 0; part < 2; part++)
          if (open_total[part] != due_total[part])
            fail($sformatf("%0d %s high clock pulses, not %0d, sample %0d", open_total[part],
                           part != 0 ? "im" : "re", due_total[part], at));
      end
      if (scan) begin
        scan_edges++;
        if (open_total[0] + open_total[1] != GATES)
          fail($sformatf("%0d of %0d high gates open with scan_en high", open_total[0] + open_total[1], GATES));
      end
      if (quiet) begin
        quiet_edges++;
        quiet_pulses += open_total[0] + open_total[1];
        quiet_due += due_total[0] + due_total[1];
      end
    end
    if (dump) begin
      dump_edges++;
      if (shift) dumps_in_readout++;
    end

    // Shadow bytes. With scan_en high and neither dump nor shift the gate
    // lets the sums in too, which no specification covers, so those bytes
    // stay unchecked.
    if (shift) begin
      for (int i = 0; i < BYTES - 1; i++) begin
        shadow[i] = shadow[i + 1];
        shadow_known[i] = shadow_known[i + 1];
        shadow_checked[i] = shadow_checked[i + 1];
        shadow_load[i] = shadow_load[i + 1];
      end
      shadow[BYTES - 1] = entering;
      shadow_known[BYTES - 1] = 1;
      shadow_checked[BYTES - 1] = 0;
      shadow_load[BYTES - 1] = -1;
    end else if (dump || scan) begin
      bit whole = 1;
      foreach (sum_known[k]) whole &= sum_known[k];
      for (int k = 0; k < LAGS; k++) begin
        logic [15:0] re = 16'(sum_re[k]);
        logic [15:0] im = 16'(sum_im[k]);
        shadow[4 * k] = re[15:8];
        shadow[4 * k + 1] = re[7:0];
        shadow[4 * k + 2] = im[15:8];
        shadow[4 * k + 3] = im[7:0];
        for (int i = 4 * k; i < 4 * k + 4; i++) begin
          shadow_known[i] = sum_known[k] && dump;
          shadow_checked[i] = 0;
          shadow_load[i] = dump ? loads : -1;
        end
      end
      if (dump) begin
        loads++;
        load_bytes.push_back(0);
        load_whole.push_back(whole);
      end
    end

    // Sums. A pulse that neither a dump nor a carry calls for steps the
    // high bits in a way that the specification leaves open, so that lag's
    // sums stay unknown until its next dump.
    for (int k = 0; k < LAGS; k++) begin
      sum_re[k] = wrap16(base[k][0] + step[k][0]);
      sum_im[k] = wrap16(base[k][1] + step[k][1]);
      sum_known[k] = known[k] && !(scan && !(cause[k][0] && cause[k][1]));
    end
  endfunction

  int last_driven = 0;

  always @(posedge clk) begin
    if (driven > 0) begin
      edges++;
      if (driven != last_driven + 1) fail($sformatf("bench: %0d samples driven in one cycle", driven - last_driven));
      last_driven = driven;
      if (driven - 1 >= 2) edge_update(driven - 1);
    end
  end

  // Chain and pass-through outputs, before the next sample. The shadow
  // byte at the chain's head is checked once for each place it takes.
  function automatic void check_outputs();
    int last;
    if (driven == 0) return;
    last = (driven - 1) % RING;
    if (x_out !== x_seen[last] || y_out !== y_seen[last] || ctl_out !== {shift_seen[last], dump_seen[last]})
      fail($sformatf("pass-through registers hold x %b y %b ctl %b, not x %b y %b ctl %b", x_out, y_out, ctl_out,
                     x_seen[last], y_seen[last], {shift_seen[last], dump_seen[last]}));
    if (!shadow_known[0]) return;
    if (chain_out !== shadow[0])
      fail($sformatf("chain_out %h, not %h (%s)", chain_out, shadow[0],
                     shadow_load[0] >= 0 ? $sformatf("byte %0d of dump %0d", load_bytes[shadow_load[0]], shadow_load[0])
                     : "a byte from chain_in"));
    if (!shadow_checked[0]) begin
      shadow_checked[0] = 1;
      bytes_checked++;
      if (shadow_load[0] >= 0) load_bytes[shadow_load[0]]++;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Runs

  // Random samples and dumps at every boundary of 1,024 cycles, with some
  // boundaries moved as a strobe moves them, inside readouts too.
  task automatic run_random(int valid_pct, int windows, int moved_pct);
    flush();
    for (int window = 0; window < windows; window++) begin
      int unsigned length = DUMP;
      if (rnd() % 100 < moved_pct) length = 1 + rnd() % (DUMP - 1);
      repeat (length - 1) put_random(valid_pct, valid_pct);
      put_random(valid_pct, valid_pct, 1);
    end
    finish_readout(NO_SAMPLE);
  endtask

  // Y copies X at lag 5, then X turned by j at lag 20, so that those lags'
  // sums climb and fall through every high bit.
  task automatic run_correlated();
    flush();
    for (int window = 0; window < 4; window++) begin
      for (int i = 0; i < DUMP; i++) begin
        logic [4:0] x = random_sample(95);
        logic [4:0] y;
        logic [4:0] source;
        if (window < 2) begin
          source = driven >= 5 ? x_seen[(driven - 5) % RING] : NO_SAMPLE;
          y = source;
        end else begin
          source = driven >= 20 ? x_seen[(driven - 20) % RING] : NO_SAMPLE;
          y = {source[4], ~source[1], source[0], source[3:2]};
        end
        put(x, y, i == DUMP - 1);
      end
    end
    finish_readout(NO_SAMPLE);
  endtask

  // A dump after the old sum (old_re, old_im) with the step (re, im) in its
  // own cycle, all in halves, then its readout
  task automatic dump_after(int old_re, int old_im, int re, int im);
    steer(old_re, old_im);
    put(STEADY_X, y_for(STEADY_X, re, im), 1);
    finish_readout();
  endtask

  task automatic run_dump_cases();
    flush();
    finish_readout();

    // the step would carry out of the old low bits, would borrow, neither
    dump_after(30, 0, 9, 0);
    dump_after(96, 0, -9, 0);
    dump_after(21, 0, 3, 0);
    dump_after(0, 30, 0, 9);
    dump_after(0, 96, 0, -9);
    dump_after(0, 21, 0, 3);

    // the restarted sum below zero, and the old sums below zero
    dump_after(15, 15, -9, 0);
    dump_after(-33, -48, 0, -9);
    dump_after(-48, -33, 6, 3);

    // a dump inside a readout restarts the sums and leaves the chain alone
    steer(99, -99);
    put(STEADY_X, NO_SAMPLE, 1);
    steer(45, 30);
    idle(200);
    put(STEADY_X, y_for(STEADY_X, 9, 0), 1);
    steer(-60, 75);
    finish_readout();
    put(STEADY_X, y_for(STEADY_X, 0, -9), 1);

    // and one in the next cycle, and one right after its readout
    put(STEADY_X, y_for(STEADY_X, 6, -3), 1);
    steer(-12, 3);
    while (shift_left > 0) put(STEADY_X, NO_SAMPLE);
    put(STEADY_X, y_for(STEADY_X, -3, -6), 1);
    finish_readout();

    if (dumps_over_carry == 0 || dumps_over_borrow == 0 || dumps_plain == 0 || dumps_in_readout == 0)
      fail("bench: a dump case was never reached");
  endtask

  // Every value of the low bits, above and below zero, takes a step of +9
  // and one of -9 in each part.
  task automatic run_low_sweep();
    flush();
    finish_readout();
    for (int part = 0; part < 2; part++) begin
      for (int sign = 1; sign >= -1; sign -= 2) begin
        for (int low = 0; low <= LOW_TOP; low++) begin
          for (int below = 0; below < 2; below++) begin
            int target = low + (LOW_TOP + 1) * (low % 3) - 3 * (LOW_TOP + 1) * below;
            if (part == 0) steer(target, plan_im);
            else steer(plan_re, target);
            put(STEADY_X, y_for(STEADY_X, part == 0 ? 9 * sign : 0, part == 1 ? 9 * sign : 0));
          end
        end
        put(STEADY_X, NO_SAMPLE, 1);
        finish_readout();
      end
    end
    if (plus_at_top == 0 || minus_at_0 == 0 || plus_at_0 == 0 || minus_at_top == 0)
      fail("bench: a step of 9 at a low value of 0 or all ones was never reached");
  endtask

  // The sums across the limits of 15 bits both ways: all lags to +16383
  // and -16383, then lag 0 alone to -16384 and +16383. Both windows are
  // longer than DUMP, which the top never makes but the tile allows.
  task automatic run_wrap();
    flush();
    finish_readout();
    steer(16383, -16383);
    repeat (3) put(STEADY_X, y_for(STEADY_X, 9, 0));
    repeat (3) put(STEADY_X, y_for(STEADY_X, 0, -9));
    repeat (3) put(STEADY_X, y_for(STEADY_X, -9, 0));
    repeat (3) put(STEADY_X, y_for(STEADY_X, 0, 9));
    put(STEADY_X, NO_SAMPLE, 1);
    finish_readout();

    steer(-16384, 16383, 1);
    put({1'b1, 4'b11_11}, {1'b1, 4'b01_01});
    put({1'b1, 4'b11_11}, {1'b1, 4'b11_11});
    steer(-16384, 16383, 1);
    put({1'b1, 4'b01_01}, {1'b1, 4'b01_11});
    put({1'b1, 4'b01_01}, {1'b1, 4'b11_01});
    put(STEADY_X, NO_SAMPLE, 1);
    finish_readout();
    if (wraps < 4) fail($sformatf("bench: the sums wrapped %0d times, not at least 4", wraps));
  endtask

  // no valid pair and no dump for 3,000 cycles, and no high clock
  task automatic run_idle();
    flush();
    finish_readout();
    steer(300, -153);
    put(STEADY_X, y_for(STEADY_X, 3, 6), 1);
    quiet_first = driven;
    quiet_last = driven + 2999;
    repeat (1000) put(STEADY_X, random_sample(0));
    repeat (1000) put_random(0, 0);
    repeat (1000) put_random(0, 100);
    put_random(0, 100, 1);
    finish_readout(NO_SAMPLE);
    if (quiet_edges != quiet_last - quiet_first + 1)
      fail($sformatf("bench: %0d quiet cycles counted, not %0d", quiet_edges, quiet_last - quiet_first + 1));
    if (quiet_pulses != 0 || quiet_due != 0)
      fail($sformatf("%0d high clock pulses in the cycles without valid pairs, %0d due", quiet_pulses, quiet_due));
  endtask

  // scan_en opens every gate while high. Each burst ends on a dump, which
  // restarts the sums that the extra pulses spoiled, so the next readout
  // checks them again.
  task automatic scan_burst(int cycles, int valid_pct);
    for (int i = 0; i < cycles; i++)
      put_random(valid_pct, valid_pct, i == cycles - 2, 1);
  endtask

  task automatic run_scan();
    flush();
    finish_readout();
    repeat (300) put_random(80, 80);

    scan_burst(40, 80);
    repeat (600) put_random(80, 80);
    put_random(80, 80, 1);
    repeat (150) put_random(80, 80);

    // a single cycle inside a readout, and a burst inside the same one
    put_random(80, 80, 1);
    put_random(80, 80, 0, 1);
    repeat (100) put_random(80, 80);
    scan_burst(20, 80);
    finish_readout(random_sample(0));

    repeat (400) put_random(80, 80);
    put_random(80, 80, 1);
    finish_readout(NO_SAMPLE);
    if (scan_edges < 60) fail($sformatf("bench: scan_en high in %0d cycles only", scan_edges));
  endtask

  // ---------------------------------------------------------------------
  // Run and verdict

  task automatic finish_run();
    int whole = 0;
    int known = 0;
    foreach (load_bytes[i]) begin
      known += load_whole[i];
      if (load_whole[i] && load_bytes[i] == BYTES) whole++;
    end
    if (!gates_found) fail("no high clock gate ever reported");
    if (known == 0) fail("no dump was read out");
    if (whole != known) fail($sformatf("%0d of %0d dumps of known sums read out whole", whole, known));
    if (pulses_counted != pulses_due)
      fail($sformatf("%0d high clock pulses counted, %0d due", pulses_counted, pulses_due));
    $display("tile_gates %s: %0d carries and %0d borrows out of the low bits, %0d wraps; +9 at low %0d %0d, -9 at low 0 %0d, +9 at low 0 %0d, -9 at low %0d %0d",
             test_name, carry_steps, borrow_steps, wraps, LOW_TOP, plus_at_top, minus_at_0, plus_at_0, LOW_TOP, minus_at_top);
    $display("tile_gates %s: %0d dump cycles (%0d inside a readout), old low bits and step carrying %0d, borrowing %0d, neither %0d; %0d cycles with scan_en high; %0d cycles without a valid pair, %0d pulses",
             test_name, dump_edges, dumps_in_readout, dumps_over_carry, dumps_over_borrow, dumps_plain, scan_edges,
             quiet_edges, quiet_pulses);
    if (errors == 0) begin
      $display("PASS tile_gates %s: %0d high clock pulses counted, %0d due, over %0d cycles and %0d gate cycles; %0d of %0d dumps of known sums read out whole, %0d chain bytes checked",
               test_name, pulses_counted, pulses_due, edges, gates_checked, whole, known, bytes_checked);
      $display("BENCH PASS");
    end else begin
      $display("FAIL tile_gates %s: %0d checks failed; %0d high clock pulses counted, %0d due, over %0d cycles",
               test_name, errors, pulses_counted, pulses_due, edges);
      $display("BENCH FAIL");
      $error("tile_gates %s: %0d checks failed", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = seed * 32'h9E3779B9 + 32'h1234567;
    if (rng_state == 0) rng_state = 1;

    case (test_name)
      "random": run_random(90, 6, 30);
      "random_sparse": run_random(30, 10, 70);
      "correlated": run_correlated();
      "dump_cases": run_dump_cases();
      "low_sweep": run_low_sweep();
      "wrap": run_wrap();
      "idle": run_idle();
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
