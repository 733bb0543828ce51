// Clock gate of one SRAM macro: +test=NAME picks the run, +seed=N the stimulus

module sram_gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 256;
  localparam int POOL = 8;
  localparam int WATCHDOG = 20000;

  // run selection
  string test_name;
  int unsigned seed;
  int unsigned rng_state;
  real period_ns;

  // macro ports
  logic        clk = 1'b0;
  logic        test_enable = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = 8'h00;
  logic [63:0] wdata = 64'h0;
  logic [63:0] rdata;

  // The macro model counts its accesses only under an instance named u_sram_N.
  sram_256x64 u_sram_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata)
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
    if (errors <= 20) $display("FAIL sram_gate %s (edge %0d): %s", test_name, edges, text);
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // ---------------------------------------------------------------------
  // Reference memory and the macro clock pulses due at every rising edge

  logic [63:0] memory[WORDS];
  bit          written[WORDS];
  logic [63:0] expected;
  bit          expected_known = 0;

  int pulses_counted = 0;
  int pulses_due = 0;
  int ce_edges = 0;
  int test_edges = 0;
  int writes = 0;
  int reads = 0;
  int accesses_checked = 0;
  int holds_checked = 0;
  bit fresh = 0;
  int driven = 0;
  int gate = -1;

  initial foreach (written[i]) written[i] = 0;

  // the wrapper's gate, once it has reported
  function automatic void find_gate();
    for (int slot = 0; slot < gate_activity::paths.size(); slot++) begin
      string path = gate_activity::paths[slot];
      if (gate_activity::has(path, "u_sram") && gate_activity::has(path, "u_gate")) begin
        if (gate >= 0 && gate != slot) fail($sformatf("a second macro clock gate reports, %s", path));
        gate = slot;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (driven > 0) begin
      bit open;
      bit due;
      edges++;
      if (gate < 0) find_gate();
      open = gate >= 0 && gate_activity::open_now[gate];
      due = ce || test_enable;
      pulses_counted += open;
      pulses_due += due;
      if (ce) ce_edges++;
      else if (test_enable) test_edges++;
      if (open != due)
        fail($sformatf("macro clock %s with ce %b, test_enable %b", open ? "pulsed" : "did not pulse", ce, test_enable));

      // read data, the word before this edge's write
      fresh = ce;
      if (ce) begin
        expected = memory[addr];
        expected_known = written[addr];
        if (we) begin
          memory[addr] = wdata;
          written[addr] = 1;
          writes++;
        end else begin
          reads++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus, one access a falling edge

  bit [7:0] pool[POOL];

  task automatic put(bit enable, bit write, logic [7:0] address, bit test = 0);
    @(negedge clk);
    if (expected_known) begin
      if (rdata !== expected) fail($sformatf("read data %h, not %h%s", rdata, expected, fresh ? "" : " (held)"));
      else if (fresh) accesses_checked++;
      else holds_checked++;
    end
    ce = enable;
    we = write;
    addr = address;
    wdata = {rnd(), rnd()};
    test_enable = test;
    driven++;
  endtask

  // addresses from a small pool half the time, so that reads find writes
  function automatic logic [7:0] some_address();
    int unsigned pick = rnd();
    if (pick % 2 == 0) return pool[(pick >> 8) % POOL];
    return 8'(pick >> 16);
  endfunction

  task automatic random_accesses(int cycles, int ce_pct, int we_pct, int test_pct = 0);
    repeat (cycles) begin
      bit enable = rnd() % 100 < ce_pct;
      bit write = rnd() % 100 < we_pct;
      bit test = rnd() % 100 < test_pct;
      put(enable, write, some_address(), test);
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs

  task automatic run_random();
    random_accesses(3000, 50, 50);
  endtask

  // rare accesses, and a long stretch with none at all
  task automatic run_sparse();
    random_accesses(1500, 5, 50);
    repeat (1000) put(0, rnd() % 2 == 1, 8'(rnd()));
    random_accesses(1500, 5, 50);
  endtask

  // an access every cycle: every address written, then read back, then
  // each word read, written and read again in consecutive cycles
  task automatic run_dense();
    for (int i = 0; i < WORDS; i++) put(1, 1, 8'(i));
    for (int i = 0; i < WORDS; i++) put(1, 0, 8'(WORDS - 1 - i));
    for (int i = 0; i < 200; i++) begin
      logic [7:0] address = some_address();
      put(1, 0, address);
      put(1, 1, address);
      put(1, 0, address);
    end
    random_accesses(1000, 100, 50);
  endtask

  // test_enable opens the gate in every cycle that it is high
  task automatic run_test_enable();
    random_accesses(500, 30, 50);
    random_accesses(1, 30, 50, 100);
    random_accesses(500, 30, 50);
    random_accesses(50, 30, 50, 100);
    random_accesses(500, 0, 50, 100);
    random_accesses(500, 30, 50, 50);
  endtask

  // ---------------------------------------------------------------------
  // Run and verdict

  task automatic finish_run();
    put(0, 0, 8'h00);
    if (gate < 0) fail("the macro's clock gate never reported");
    if (pulses_counted != pulses_due)
      fail($sformatf("%0d macro clock pulses counted, %0d due", pulses_counted, pulses_due));
    if (sram_activity::macros_placed[0] != 1 || sram_activity::macros[0] == null)
      fail("the macro model does not count its accesses");
    else if (sram_activity::macros[0].writes != writes || sram_activity::macros[0].reads != reads)
      fail($sformatf("the macro took %0d writes and %0d reads, not %0d and %0d",
                     sram_activity::macros[0].writes, sram_activity::macros[0].reads, writes, reads));
    if (errors == 0) begin
      $display("PASS sram_gate %s: %0d macro clock pulses counted, %0d due (%0d cycles with ce, %0d with test_enable alone) over %0d cycles; %0d writes, %0d reads, read data checked after %0d accesses and in %0d cycles without one",
               test_name, pulses_counted, pulses_due, ce_edges, test_edges, edges, writes, reads, accesses_checked, holds_checked);
      $display("BENCH PASS");
    end else begin
      $display("FAIL sram_gate %s: %0d checks failed; %0d macro clock pulses counted, %0d due, over %0d cycles",
               test_name, errors, pulses_counted, pulses_due, edges);
      $display("BENCH FAIL");
      $error("sram_gate %s: %0d checks failed", test_name, errors);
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
    foreach (pool[i]) pool[i] = 8'(rnd());

    case (test_name)
      "random": run_random();
      "sparse": run_sparse();
      "dense": run_dense();
      "test_enable": run_test_enable();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
