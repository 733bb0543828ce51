// Self-checking testbench of chabahar_cor: +test=NAME picks the run, +seed=N the stimulus

module chabahar_cor_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cor_model_pkg::*;

  localparam int LAGS = cor_pkg::LAGS;
  localparam int READOUT = 16 * LAGS + 3;

  localparam logic [12:0] A_ID = 13'h000;
  localparam logic [12:0] A_CTRL = 13'h004;
  localparam logic [12:0] A_DUMPS = 13'h008;
  localparam logic [12:0] A_STATUS = 13'h00C;
  localparam logic [12:0] A_RELEASE = 13'h010;
  localparam logic [12:0] A_SEQ = 13'h014;
  localparam logic [12:0] A_DROPPED = 13'h018;
  localparam logic [12:0] A_THRESH = 13'h020;
  localparam logic [12:0] A_COUNT = 13'h100;
  localparam logic [12:0] A_BUFFER = 13'h1000;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] ALIGN = 32'h2;
  localparam logic [31:0] IRQ_EN = 32'h4;
  localparam logic [31:0] OVERRUN_IRQ_EN = 32'h8;

  localparam int READ_LOST = 1;
  localparam int READ_CORE_RESET = 2;

  // run selection
  string test_name;
  int unsigned seed;
  real period_ns;

  // clocks and edge count
  logic clk;
  logic axi_clk;
  int pcount;

  // design ports
  logic        rst_n;
  logic        axi_rst_n;
  logic [3:0]  x_valid;
  logic [31:0] x_re;
  logic [31:0] x_im;
  logic [3:0]  y_valid;
  logic [31:0] y_re;
  logic [31:0] y_im;
  logic        integ_strobe;
  logic [12:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [12:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  int protocol_errors;

  chabahar_cor dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .x_valid        (x_valid),
    .x_re           (x_re),
    .x_im           (x_im),
    .y_valid        (y_valid),
    .y_re           (y_re),
    .y_im           (y_im),
    .integ_strobe   (integ_strobe),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  axi_master master (
    .clk      (clk),
    .axi_clk  (axi_clk),
    .axi_rst_n(axi_rst_n),
    .rst_n    (rst_n),
    .cycle    (pcount),
    .awaddr   (s_axi_awaddr),
    .awvalid  (s_axi_awvalid),
    .awready  (s_axi_awready),
    .wdata    (s_axi_wdata),
    .wstrb    (s_axi_wstrb),
    .wvalid   (s_axi_wvalid),
    .wready   (s_axi_wready),
    .bresp    (s_axi_bresp),
    .bvalid   (s_axi_bvalid),
    .bready   (s_axi_bready),
    .araddr   (s_axi_araddr),
    .arvalid  (s_axi_arvalid),
    .arready  (s_axi_arready),
    .rdata    (s_axi_rdata),
    .rresp    (s_axi_rresp),
    .rvalid   (s_axi_rvalid),
    .rready   (s_axi_rready)
  );

  axi_checker protocol (
    .clk      (clk),
    .axi_clk  (axi_clk),
    .axi_rst_n(axi_rst_n),
    .rst_n    (rst_n),
    .awaddr   (s_axi_awaddr),
    .awvalid  (s_axi_awvalid),
    .awready  (s_axi_awready),
    .wdata    (s_axi_wdata),
    .wstrb    (s_axi_wstrb),
    .wvalid   (s_axi_wvalid),
    .wready   (s_axi_wready),
    .bresp    (s_axi_bresp),
    .bvalid   (s_axi_bvalid),
    .bready   (s_axi_bready),
    .araddr   (s_axi_araddr),
    .arvalid  (s_axi_arvalid),
    .arready  (s_axi_arready),
    .rdata    (s_axi_rdata),
    .rresp    (s_axi_rresp),
    .rvalid   (s_axi_rvalid),
    .rready   (s_axi_rready),
    .irq      (irq),
    .errors   (protocol_errors)
  );

  cor_model model;

  // ---------------------------------------------------------------------
  // Bookkeeping and reporting

  int bench_errors = 0;
  bit trace_axi = 0;
  bit core_live = 0;
  int core_base = 0;
  int irq_rises = 0;
  int irq_rise_at = 0;
  bit irq_before = 0;
  longint products = 0;
  longint product_cycles = 0;

  function automatic int now_index();
    return pcount - 1 - core_base;
  endfunction

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("%t FAIL %s (index %0d): %s", $realtime, test_name, core_live ? now_index() : -1, text);
  endfunction

  function automatic void note(string text);
    $display("%t %s (index %0d): %s", $realtime, test_name, core_live ? now_index() : -1, text);
  endfunction

  task automatic finish_run();
    int total;
    activity_report();
    total = bench_errors + model.errors + protocol_errors;
    $display("FIGURE cycles %0d", pcount);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench, %0d model and %0d protocol errors", bench_errors, model.errors, protocol_errors);
      $display("BENCH FAIL");
      $error("%s: %0d checks failed", test_name, total);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Clocks: axi_clk rises with every second rising edge of clk

  initial begin
    real high_ns, low_ns;
    clk = 0;
    axi_clk = 0;
    pcount = 0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      pcount = pcount + 1;
      clk = 1;
      axi_clk = pcount[0];
      #(high_ns);
      clk = 0;
    end
  end

  task automatic early();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic late();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // wait until the core has captured index 'target'
  task automatic wait_index(int target);
    while (!core_live || now_index() < target) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Stimulus: X generated a few cycles ahead so that Y can copy X at
  // negative lags as well

  localparam int RING = 64;
  localparam int LEAD = 4;

  int unsigned rng_state;
  int valid_pct[8];
  int odd_window_pct = 100;
  int window_base = 0;
  int sample_span = 0;
  int y_mode[4];
  int y_source[4];
  int y_lag[4];
  logic [7:0] ring_re[4][RING];
  logic [7:0] ring_im[4][RING];
  int ring_head = 0;
  int strobe_edges[$];
  int train_next = 0;
  int train_period = 0;
  int train_shift = 0;
  bit hold_on[8][2];
  logic [7:0] hold_value[8][2];

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // Below 100, odd_window_pct replaces every stream's valid_pct in every
  // second window, the windows that start at window_base + DUMP,
  // window_base + 3 * DUMP and so on.
  function automatic int stream_pct(int s, int at);
    if (odd_window_pct < 100 && at >= window_base && ((at - window_base) / DUMP) % 2 == 1)
      return odd_window_pct;
    return valid_pct[s];
  endfunction

  // uniform in -sample_span to sample_span
  function automatic logic [7:0] spanned();
    int width = 2 * sample_span + 1;
    return 8'(int'(rnd() % width) - sample_span);
  endfunction

  function automatic logic [7:0] negate(logic [7:0] value);
    return (value == 8'h80) ? 8'h7F : -value;
  endfunction

  function automatic void stim_random();
    foreach (valid_pct[s]) valid_pct[s] = 100;
    foreach (hold_on[s, part]) hold_on[s][part] = 0;
    foreach (y_mode[c]) begin
      y_mode[c] = 0;
      y_source[c] = c;
      y_lag[c] = 0;
    end
  endfunction

  // Y stream 'c' copies X stream 'r' at lag 'lag' (rotated by j when 'rotate')
  function automatic void stim_copy(int c, int r, int lag, bit rotate);
    y_mode[c] = rotate ? 2 : 1;
    y_source[c] = r;
    y_lag[c] = lag;
  endfunction

  // component 'part' (0 re, 1 im) of stream 's' held at 'value'
  function automatic void stim_hold(int s, int part, logic [7:0] value);
    hold_on[s][part] = 1;
    hold_value[s][part] = value;
  endfunction

  // a strobe edge seen at core index 'at'
  function automatic void strobe_at(int at);
    strobe_edges.push_back(at);
  endfunction

  always @(negedge clk) begin
    int captured, next, slot, tap;
    int unsigned word;
    bit strobe_next;
    cor_integration running;

    captured = pcount - 1 - core_base;
    next = pcount - core_base;
    if (core_live && captured >= 0) begin
      running = model.current;
      model.sample(captured, x_valid, x_re, x_im, y_valid, y_re, y_im, integ_strobe);
      if (model.last_boundary == captured) activity_boundary(captured, running);
    end

    // samples for the next edge
    ring_head = (ring_head + 1) % RING;
    for (int r = 0; r < 4; r++) begin
      word = rnd();
      ring_re[r][ring_head] = word[7:0];
      ring_im[r][ring_head] = word[15:8];
      if (sample_span > 0) begin
        ring_re[r][ring_head] = spanned();
        ring_im[r][ring_head] = spanned();
      end
    end
    slot = (ring_head - LEAD + RING) % RING;
    for (int r = 0; r < 4; r++) begin
      x_re[8*r +: 8] = ring_re[r][slot];
      x_im[8*r +: 8] = ring_im[r][slot];
      x_valid[r] = (rnd() % 100) < stream_pct(r, next);
    end
    for (int c = 0; c < 4; c++) begin
      word = rnd();
      tap = (slot - y_lag[c] + 2 * RING) % RING;
      case (y_mode[c])
        1: begin
          y_re[8*c +: 8] = ring_re[y_source[c]][tap];
          y_im[8*c +: 8] = ring_im[y_source[c]][tap];
        end
        2: begin
          y_re[8*c +: 8] = negate(ring_im[y_source[c]][tap]);
          y_im[8*c +: 8] = ring_re[y_source[c]][tap];
        end
        default: begin
          y_re[8*c +: 8] = word[7:0];
          y_im[8*c +: 8] = word[15:8];
          if (sample_span > 0) begin
            y_re[8*c +: 8] = spanned();
            y_im[8*c +: 8] = spanned();
          end
        end
      endcase
      y_valid[c] = (rnd() % 100) < stream_pct(4 + c, next);
    end

    // held components
    for (int i = 0; i < 4; i++) begin
      if (hold_on[i][0]) x_re[8*i +: 8] = hold_value[i][0];
      if (hold_on[i][1]) x_im[8*i +: 8] = hold_value[i][1];
      if (hold_on[4 + i][0]) y_re[8*i +: 8] = hold_value[4 + i][0];
      if (hold_on[4 + i][1]) y_im[8*i +: 8] = hold_value[4 + i][1];
    end

    // strobe: each edge is two samples high; a train names every
    // train_period-th boundary, once shifted by train_shift
    strobe_next = 0;
    if (core_live && next >= 0) begin
      if (train_period > 0 && next == train_next - STROBE + train_shift) begin
        strobe_edges.push_back(next);
        train_next += train_shift + train_period;
        train_shift = 0;
      end
      while (strobe_edges.size() > 0 && strobe_edges[0] + 2 <= next) void'(strobe_edges.pop_front());
      foreach (strobe_edges[i])
        if (next >= strobe_edges[i] && next < strobe_edges[i] + 2) strobe_next = 1;
    end
    integ_strobe = strobe_next;
  end

  // ---------------------------------------------------------------------
  // Resets. Both are asserted on a falling clock edge and released late
  // in an axi_clk cycle, so the next axi_clk cycle is the first after it.

  task automatic core_reset_assert();
    rst_n = 0;
    core_live = 0;
    strobe_edges.delete();
    train_period = 0;
    model.core_reset();
    activity_reset();
  endtask

  // With other_phase the pin rises early in an axi_clk cycle, which puts the
  // core's edge 0, and every boundary after it, on the other phase of axi_clk.
  task automatic core_reset_release(bit other_phase = 0);
    if (other_phase) early();
    else late();
    rst_n = 1;
    core_base = pcount + 3;
    core_live = 1;
  endtask

  // The slave's reset is held from the second axi_clk edge after the pin
  // falls up to the second edge after it rises. A placed reset is one that
  // the test puts near a boundary on purpose and checks itself.
  task automatic axi_reset_assert(input bit placed = 0);
    int from = now_index() + (axi_clk === 1'b1 ? 4 : 3);
    axi_rst_n = 0;
    model.axi_reset(core_live ? now_index() : -1, from, placed);
  endtask

  task automatic axi_reset_release(input bit at_once = 0);
    int to;
    if (!at_once) late();
    to = now_index() + (axi_clk === 1'b1 ? 4 : 3);
    axi_rst_n = 1;
    model.axi_reset_end(core_live ? to : -1);
  endtask

  // axi_rst_n alone on an idle bus, low for nine axi_clk edges. The pin
  // changes late in an axi_clk cycle, so the next edge is the first to see
  // it: arready falls at the third edge that sees it low and rises again at
  // the third that sees it high.
  task automatic axi_reset_idle();
    do late(); while (!model.quiet(now_index(), 8));
    if (s_axi_arready !== 1'b1) fail("arready low on the idle bus before the AXI reset");
    axi_reset_assert();
    for (int edges = 1; edges <= 8; edges++) begin
      late();
      if (s_axi_arready !== (edges < 3))
        fail($sformatf("arready %b at axi_clk edge %0d with axi_rst_n low", s_axi_arready, edges));
    end
    axi_reset_release();
    for (int edges = 1; edges <= 4; edges++) begin
      late();
      if (s_axi_arready !== (edges >= 3))
        fail($sformatf("arready %b at axi_clk edge %0d with axi_rst_n high", s_axi_arready, edges));
    end
  endtask

  // Power-up with both resets low for 'hold' axi_clk cycles
  task automatic power_up(bit core_first, int hold);
    repeat (hold) @(posedge axi_clk);
    if (core_first) begin
      core_reset_release();
      repeat (4) @(posedge axi_clk);
      axi_reset_release();
    end else begin
      axi_reset_release();
      repeat (4) @(posedge axi_clk);
      core_reset_release();
    end
  endtask

  // ---------------------------------------------------------------------
  // Register access through the model

  // Wait until a control write now lands clear of every boundary
  task automatic wait_quiet();
    if (!core_live) return;
    while (!model.quiet(now_index(), 16)) @(negedge clk);
  endtask

  task automatic do_reg_write(input logic [12:0] addr, input logic [31:0] data, input bit immediate = 0);
    logic [1:0] resp;
    int edge_at;
    bit ok;
    if (!immediate) wait_quiet();
    master.write(addr, data, resp, edge_at, ok);
    if (!ok) begin
      fail($sformatf("write of %h to %h lost", data, addr));
      return;
    end
    if (resp !== model.write_response(addr))
      fail($sformatf("write to %h answered %b, expected %b", addr, resp, model.write_response(addr)));
    model.write(core_live ? edge_at - core_base : -1, addr, data);
  endtask

  function automatic string describe(logic [12:0] addr);
    int a = {addr[12:2], 2'b00};
    if (a >= 'h1000) begin
      int w = (a - 'h1000) / 4;
      return $sformatf("BUFFER[%0d] tile (%0d,%0d) slot %0d %s", w, w / 256, (w / 64) % 4,
                       (w % 64) / 2, (w % 2) ? "im" : "re");
    end
    if (a >= 'h100 && a <= 'h1FC) begin
      int i = (a - 'h100) / 4;
      return $sformatf("COUNT[%0d] stream %0d %s code %0d", i, i / 8, (i % 8) >= 4 ? "im" : "re", i % 4);
    end
    return $sformatf("register %h", addr);
  endfunction

  int read_mismatches = 0;

  function automatic void check_read(logic [12:0] addr, logic [31:0] data, logic [1:0] resp,
                                     int edge_at, int flags);
    logic [31:0] expect_data, care;
    int at;
    if (flags & READ_LOST) return;
    if (flags & READ_CORE_RESET) return;
    if (resp !== 2'b00) fail($sformatf("read of %h answered %b", addr, resp));
    at = edge_at - core_base;
    model.read_expect(at, addr, expect_data, care);
    if ($isunknown(data & care)) begin
      read_mismatches++;
      if (read_mismatches <= 20) fail($sformatf("%s read unknown bits %h", describe(addr), data));
      else bench_errors++;
    end else if (((data ^ expect_data) & care) != 0) begin
      read_mismatches++;
      if (read_mismatches <= 20)
        fail($sformatf("%s read %h, expected %h (mask %h)", describe(addr), data, expect_data, care));
      else bench_errors++;
    end
    if ({addr[12:2], 2'b00} == A_STATUS && data[0] === 1'b1) model.flip_seen(at);
  endfunction

  task automatic do_reg_read(input logic [12:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int edge_at, flags;
    master.read(addr, data, resp, edge_at, flags);
    if (flags & READ_LOST) fail($sformatf("read of %h lost", addr));
    check_read(addr, data, resp, edge_at, flags);
  endtask

  task automatic do_read_words(input logic [12:0] addr[$], input bit full_rate_check, output int cycles);
    logic [31:0] data[$];
    logic [1:0] resp[$];
    int edge_at[$];
    int flags[$];
    int allowed;
    master.read_burst(addr, data, resp, edge_at, flags, cycles);
    foreach (addr[i]) begin
      if (flags[i] & READ_LOST) fail($sformatf("read of %h lost", addr[i]));
      check_read(addr[i], data[i], resp[i], edge_at[i], flags[i]);
    end
    // a register or COUNT read takes three cycles at the full rate, a
    // BUFFER read four
    allowed = 0;
    foreach (addr[i]) allowed += (addr[i] >= A_BUFFER) ? 4 : 3;
    if (full_rate_check && cycles > allowed)
      fail($sformatf("%0d reads took %0d axi_clk cycles, more than the %0d of the full rate", addr.size(), cycles, allowed));
  endtask

  // The finished result as software reads it after an interrupt: SEQ,
  // STATUS, optionally the counts, and 'words' buffer words spread over
  // every tile and lag slot
  task automatic do_read_result(input bit counts, input int words, output cor_integration rec);
    logic [31:0] seq_value, status;
    logic [12:0] addr[$];
    int cycles;
    bit care;
    do_reg_read(A_SEQ, seq_value);
    rec = model.kept_with_seq(seq_value);
    if (rec == null) begin
      fail($sformatf("SEQ %0d names no kept integration of the model", seq_value));
      return;
    end
    if (model.owner_at(0, now_index(), care) != rec)
      fail($sformatf("the model's finished buffer is not integration %0d", seq_value));
    do_reg_read(A_STATUS, status);
    if (counts) for (int i = 0; i < 64; i++) addr.push_back(A_COUNT + 4 * i);
    for (int i = 0; i < words; i++) begin
      int step = 1024 / words;
      addr.push_back(A_BUFFER + 4 * (i * step + i % step));
    end
    do_read_words(addr, 1, cycles);
    note($sformatf("result %0d: integration %0d..%0d (N = %0d), %s, %0d reads in %0d axi_clk cycles",
                   seq_value, rec.start, rec.stop, rec.dumps,
                   irq_rise_at > rec.stop ? $sformatf("irq %0d cycles after the end", irq_rise_at - rec.stop) : "no irq",
                   addr.size(), cycles));
  endtask

  task automatic wait_irq(input int limit, output int at);
    int start = pcount;
    while (irq !== 1'b1) begin
      late();
      if (pcount - start > limit) begin
        fail($sformatf("no interrupt within %0d cycles", limit));
        at = -1;
        return;
      end
    end
    at = now_index();
  endtask

  task automatic do_deliver(input bit counts, input int words, output cor_integration rec);
    int at;
    wait_irq(40000, at);
    if (at < 0) begin
      rec = null;
      return;
    end
    do_read_result(counts, words, rec);
    do_reg_write(A_RELEASE, 1);
  endtask

  // Register traffic runs in one process, like the master's transfers,
  // so that its code is not copied into every call
  localparam int BUS_WRITE = 0;
  localparam int BUS_READ = 1;
  localparam int BUS_WORDS = 2;
  localparam int BUS_RESULT = 3;
  localparam int BUS_DELIVER = 4;

  bit             bus_pending = 0;
  int             bus_op;
  logic [12:0]    bus_addr;
  logic [31:0]    bus_data;
  bit             bus_flag;
  int             bus_count;
  logic [12:0]    bus_list[$];
  int             bus_cycles;
  cor_integration bus_rec;

  initial forever begin
    wait (bus_pending);
    case (bus_op)
      BUS_WRITE: do_reg_write(bus_addr, bus_data, bus_flag);
      BUS_READ: do_reg_read(bus_addr, bus_data);
      BUS_WORDS: do_read_words(bus_list, bus_flag, bus_cycles);
      BUS_RESULT: do_read_result(bus_flag, bus_count, bus_rec);
      default: do_deliver(bus_flag, bus_count, bus_rec);
    endcase
    bus_pending = 0;
  end

  task automatic bus(int code);
    bus_op = code;
    bus_pending = 1;
    wait (!bus_pending);
  endtask

  task automatic reg_write(input logic [12:0] addr, input logic [31:0] data, input bit immediate = 0);
    bus_addr = addr;
    bus_data = data;
    bus_flag = immediate;
    bus(BUS_WRITE);
  endtask

  task automatic reg_read(input logic [12:0] addr, output logic [31:0] data);
    bus_addr = addr;
    bus(BUS_READ);
    data = bus_data;
  endtask

  task automatic reg_check(input logic [12:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic reg_expect(input logic [12:0] addr, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s read %h, the test expects %h", describe(addr), data, value));
  endtask

  task automatic write_thresholds(input int values[8]);
    for (int s = 0; s < 8; s++) reg_write(A_THRESH + 4 * s, values[s]);
  endtask

  // Burst of reads at the full rate, checked word by word
  task automatic read_words(input logic [12:0] addr[$], input bit full_rate_check, output int cycles);
    bus_list = addr;
    bus_flag = full_rate_check;
    bus(BUS_WORDS);
    cycles = bus_cycles;
  endtask

  task automatic read_result(input bit counts, input int words, output cor_integration rec);
    bus_flag = counts;
    bus_count = words;
    bus(BUS_RESULT);
    rec = bus_rec;
  endtask

  // Interrupt, result, release
  task automatic deliver(input bit counts, input int words, output cor_integration rec);
    bus_flag = counts;
    bus_count = words;
    bus(BUS_DELIVER);
    rec = bus_rec;
  endtask

  task automatic release_result();
    reg_write(A_RELEASE, 1);
  endtask

  // AXI trace for debugging
  always @(negedge clk)
    if (axi_clk === 1'b0 && trace_axi)
      $display("%t axi ar %b%b %h r %b%b %h aw %b%b w %b%b b %b%b %b irq %b", $realtime,
               s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata,
               s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready,
               s_axi_bresp, irq);

  // Interrupt checked against the model late in every axi_clk cycle
  always @(negedge clk) begin
    bit value, care;
    if (axi_clk === 1'b0 && core_live && model != null && now_index() >= 0 && rst_n === 1'b1) begin
      if (irq === 1'b1 && model.irq_shows_ready(now_index())) model.flip_seen(now_index());
      model.irq_expect(now_index(), value, care);
      if (care && irq !== value) fail($sformatf("irq %b, expected %b", irq, value));
      if (irq === 1'b1 && !irq_before) begin
        irq_rises++;
        irq_rise_at = now_index();
      end
      irq_before = (irq === 1'b1);
    end
  end

  // ---------------------------------------------------------------------
  // SRAM traffic, as the macro models count it
  //
  // A discarded window makes no SRAM write. A written one (the first window
  // of an integration, or one added to it) makes exactly one write to each
  // of the 2 * 4 * LAGS addresses of each macro of the active buffer and
  // none to the other buffer, all within its own readout. The active
  // buffer changes after a kept integration's last window, and is buffer 0
  // after a core reset. Offsets count in core indices from the boundary b
  // that starts the readout.

  localparam int WRITE_FIRST = 13;
  localparam int WRITE_LAST = 525;
  localparam int WRITES_PER_MACRO = 8 * LAGS;

  int readout_at[$];
  bit readout_written[$];
  bit readout_flip[$];
  int readout_last = -1000000;
  int active_buffer = 0;
  int written_now[4] = '{default: 0};
  int write_seen[4] = '{default: 0};
  int readouts_written = 0;
  int readouts_discarded = 0;
  int activity_faults = 0;
  bit macros_all = 0;
  bit activity_placed = 0;

`ifdef SHADOW_COUNT
  // Shadow clocks (the plan, "Power"): each lag's gate pulses in the cycle
  // of its tile row's dump and in the 16 x LAGS + 3 shift cycles of the
  // readout after it, row r one cycle after row r - 1, and in no other
  // cycle. In the bench's sample index the dump reaches row 0 6 cycles
  // after the boundary. Each cycle's pulses are checked against the rows
  // in a readout then, so that back-to-back readouts, whose windows
  // overlap by a few cycles, are counted right too. Only the bench built
  // with SHADOW_COUNT counts: its clock gate model reports to the count,
  // which makes the lag too large for the simulator to inline into its
  // tile and every run about twice as slow.
  localparam int ROWS = 4;
  localparam int ROW_GATES = 4 * LAGS;
  localparam int SHADOW_FIRST = 6;
  localparam int SHADOW_PULSES = READOUT + 1;
  localparam int SHADOW_LAST = SHADOW_FIRST + ROWS - 1 + READOUT;
  longint shadow_pulses = 0;
  longint pulse_seen = 0;
  longint pulses_expected = 0;
  longint pulses_counted = 0;
  bit shadow_seen = 0;

  // a readout leaves the queue WRITE_LAST cycles after its boundary
  initial if (SHADOW_LAST > WRITE_LAST) $fatal(1, "shadow clock window ends after the write window");

  // the gates open at a rising edge pass a pulse there
  always @(posedge clk) shadow_pulses += shadow_activity::open_gates;

  // pulses due at index at from the readouts under way
  function automatic int shadow_due(int at);
    int due = 0;
    foreach (readout_at[i])
      for (int r = 0; r < ROWS; r++)
        if (at >= readout_at[i] + SHADOW_FIRST + r && at < readout_at[i] + SHADOW_FIRST + r + SHADOW_PULSES)
          due += ROW_GATES;
    return due;
  endfunction
`endif

  function automatic void activity_fault(string text);
    activity_faults++;
    if (activity_faults <= 12) fail(text);
    else bench_errors++;
  endfunction

  // A boundary that is not inside a readout starts one. Its window is
  // written when the integration that ran through it goes on or is kept
  // there, and discarded when none ran or it was abandoned or dropped.
  function automatic void activity_boundary(int b, cor_integration running);
    bit written = 0;
    bit flip = 0;
    if (b <= readout_last + READOUT) return;
    readout_last = b;
    if (running != null) begin
      if (running.fate == KEPT) begin
        written = 1;
        flip = 1;
      end else if (running.fate == RUNNING) begin
        written = 1;
      end
    end
    readout_at.push_back(b);
    readout_written.push_back(written);
    readout_flip.push_back(flip);
  endfunction

  function automatic void activity_reset();
    readout_at.delete();
    readout_written.delete();
    readout_flip.delete();
    readout_last = -1000000;
    active_buffer = 0;
    foreach (written_now[m]) written_now[m] = 0;
  endfunction

  function automatic void activity_place();
    int placed = 0;
    activity_placed = 1;
    for (int m = 0; m < 4; m++) placed += (sram_activity::macros_placed[m] == 1);
    macros_all = (placed == 4);
    if (placed != 4) fail($sformatf("%0d of 4 SRAM macros count their accesses", placed));
  endfunction

  always @(negedge clk) begin
    int at;
    int write_delta[4];
    bit check;

    if (!activity_placed && pcount > 2) activity_place();

    for (int m = 0; m < 4; m++) begin
      write_delta[m] = 0;
      if (macros_all) begin
        write_delta[m] = sram_activity::macros[m].writes - write_seen[m];
        write_seen[m] = sram_activity::macros[m].writes;
      end
    end

    check = core_live && model != null && rst_n === 1'b1 && now_index() >= 0;
    at = now_index();

`ifdef SHADOW_COUNT
    // shadow clock pulses, cycle by cycle
    begin
      longint pulse_delta;
      pulse_delta = shadow_pulses - pulse_seen;
      pulse_seen = shadow_pulses;
      if (check) begin
        int due;
        due = shadow_due(at);
        pulses_expected += due;
        pulses_counted += pulse_delta;
        if (due > 0 && !shadow_seen) begin
          shadow_seen = 1;
          if (shadow_activity::gates_seen() != 16 * LAGS)
            activity_fault($sformatf("%0d of %0d lag shadow clock gates report to the count",
                                     shadow_activity::gates_seen(), 16 * LAGS));
        end
        if (pulse_delta != due)
          activity_fault($sformatf("%0d shadow clock pulses, not %0d (%0d rows of a readout)",
                                   pulse_delta, due, due / ROW_GATES));
      end
    end
`endif

    // writes only in a written readout's window, and all of them there
    if (check && macros_all) begin
      bit in_window;
      in_window = 0;
      if (readout_at.size() > 0 && at >= readout_at[0] + WRITE_FIRST && at <= readout_at[0] + WRITE_LAST) begin
        in_window = 1;
        foreach (written_now[m]) written_now[m] += write_delta[m];
      end else begin
        foreach (write_delta[m])
          if (write_delta[m] != 0)
            activity_fault($sformatf("%0d writes to SRAM macro %0d outside any readout", write_delta[m], m));
      end
      if (in_window && at == readout_at[0] + WRITE_LAST) begin
        for (int m = 0; m < 4; m++) begin
          int expected;
          string kind;
          expected = (readout_written[0] && m / 2 == active_buffer) ? WRITES_PER_MACRO : 0;
          kind = readout_written[0] ? "written" : "discarded";
          if (written_now[m] != expected)
            activity_fault($sformatf("the readout of the %s window that ends at %0d wrote SRAM macro %0d %0d times, not %0d",
                                     kind, readout_at[0], m, written_now[m], expected));
          written_now[m] = 0;
        end
        if (readout_written[0]) readouts_written++;
        else readouts_discarded++;
        if (readout_flip[0]) active_buffer ^= 1;
      end
    end

    // readouts that are over
    while (readout_at.size() > 0 && at > readout_at[0] + WRITE_LAST) begin
      void'(readout_at.pop_front());
      void'(readout_written.pop_front());
      void'(readout_flip.pop_front());
    end
  end

  function automatic void activity_report();
    int writes = 0;
    int reads = 0;
    if (!activity_placed || !macros_all) return;
    for (int m = 0; m < 4; m++) begin
      writes += sram_activity::macros[m].writes;
      reads += sram_activity::macros[m].reads;
    end
`ifdef SHADOW_COUNT
    if (!shadow_seen) fail("no readout came whose shadow clock pulses could be counted");
    note($sformatf("shadow clocks: %0d pulses counted, %0d due, from %0d lag gates",
                   pulses_counted, pulses_expected, shadow_activity::gates_seen()));
`endif
    note($sformatf("SRAM: %0d written readouts with %0d writes to each macro of the active buffer, %0d discarded with none; %0d writes and %0d reads in all",
                   readouts_written, WRITES_PER_MACRO, readouts_discarded, writes, reads));
  endfunction

  // ---------------------------------------------------------------------
  // Common set-up

  task automatic bring_up(bit core_first = 0);
    power_up(core_first, 20);
    wait_cycles(8);
    reg_expect(A_ID, 32'h434F0000 + LAGS);
  endtask

  function automatic void stim_correlated();
    stim_random();
    stim_copy(0, 0, 5, 0);
    stim_copy(1, 2, 10, 1);
    stim_copy(2, 3, -1, 0);
  endfunction

  function automatic int first_free_boundary(int margin);
    int b = model.next_boundary();
    if (b - now_index() < margin) b += DUMP;
    return b;
  endfunction

  // ---------------------------------------------------------------------
  // DROPPED and the overrun interrupt

  localparam int CLEAR_BEFORE = 0;
  localparam int CLEAR_MET = 1;
  localparam int CLEAR_AFTER = 2;

  function automatic int running_end();
    if (model.running_start() < 0) return -1;
    return model.running_start() + model.running_dumps() * DUMP;
  endfunction

  // past the running integration's end, clear of its boundary
  task automatic pass_end();
    int stop = running_end();
    if (stop < 0) fail("no integration runs");
    else wait_index(stop + GUARD + 16);
  endtask

  task automatic wait_ready(input int limit);
    logic [31:0] status;
    int start = now_index();
    do begin
      wait_cycles(100);
      reg_read(A_STATUS, status);
    end while (status[0] !== 1'b1 && now_index() < start + limit);
    if (status[0] !== 1'b1) fail($sformatf("READY not set within %0d cycles", limit));
  endtask

  // A write that moves irq: irq keeps its level in the cycle in which bvalid
  // rises and shows 'after' one axi_clk cycle later
  task automatic irq_write(input logic [12:0] addr, input logic [31:0] data, input bit after);
    fork
      reg_write(addr, data);
      begin
        logic level;
        do begin
          level = irq;
          late();
        end while (s_axi_bvalid !== 1'b1);
        if (irq !== level)
          fail($sformatf("irq went %b in the cycle in which the write of %h to %h answered", irq, data, addr));
        late();
        if (irq !== after)
          fail($sformatf("irq %b one axi_clk cycle after the write of %h to %h, expected %b", irq, data, addr, after));
      end
    join
  endtask

  // irq under each pair of enables, with READY and OVERRUN as they stand
  // and the other CTRL bits kept
  task automatic irq_matrix(input logic [31:0] ctrl, input bit ready, input bit overrun);
    logic [31:0] status;
    reg_read(A_STATUS, status);
    if (status[1:0] !== {overrun, ready})
      fail($sformatf("STATUS %h before the interrupt matrix, the test expects READY %b and OVERRUN %b",
                     status, ready, overrun));
    for (int i = 0; i < 4; i++) begin
      logic [31:0] enables;
      enables = (i[0] ? IRQ_EN : 0) | (i[1] ? OVERRUN_IRQ_EN : 0);
      irq_write(A_CTRL, ctrl | enables, (ready && i[0]) || (overrun && i[1]));
    end
  endtask

  // Reads of DROPPED back to back across the boundary b of the next drop,
  // started 'shift' axi_clk cycles later than the plain burst. A read's data
  // edge is the axi_clk edge that ends the cycle after its AR handshake; it
  // reads the old count when that edge is at or before core edge b + 1 and
  // the new one after it. last_old and first_new return the data edges of
  // the reads on either side of the change, counted from b.
  task automatic dropped_across(input logic [31:0] count, input int shift, output int last_old,
                                output int first_new);
    logic [12:0] addr[$];
    logic [31:0] data[$];
    logic [1:0] resp[$];
    int edge_at[$];
    int flags[$];
    int b, cycles;
    bit counted = 0;
    for (int i = 0; i < 32; i++) addr.push_back(A_DROPPED);
    b = running_end();
    last_old = -DUMP;
    first_new = DUMP;
    wait_index(b - 96 + 2 * shift);
    master.read_burst(addr, data, resp, edge_at, flags, cycles);
    foreach (addr[i]) begin
      int data_edge;
      logic [31:0] expected;
      check_read(addr[i], data[i], resp[i], edge_at[i], flags[i]);
      if (data[i] === count + 1) counted = 1;
      else if (data[i] !== count || counted)
        fail($sformatf("DROPPED read %h at the drop, after %0d of %0d reads; the count was %0d", data[i],
                       i, addr.size(), count));

      data_edge = edge_at[i] - core_base + 2 - b;
      expected = (data_edge <= 1) ? count : count + 1;
      if (flags[i] != 0) fail($sformatf("read %0d of DROPPED across the drop at %0d lost", i, b));
      else if (data[i] !== expected)
        fail($sformatf("DROPPED read %h with its data edge at b %s %0d for the drop at b = %0d, expected %h",
                       data[i], data_edge < 0 ? "-" : "+", data_edge < 0 ? -data_edge : data_edge, b,
                       expected));
      if (data_edge <= 1 && data_edge > last_old) last_old = data_edge;
      if (data_edge > 1 && data_edge < first_new) first_new = data_edge;
    end
    if (data[0] !== count || data[addr.size() - 1] !== count + 1)
      fail($sformatf("DROPPED reads across the drop went from %h to %h, not %0d to %0d", data[0],
                     data[addr.size() - 1], count, count + 1));
  endtask

  // One burst across each of three drops, each one axi_clk cycle later than
  // the one before, so that together they read DROPPED at every axi_clk edge
  // near its change. Returns the last data edge that read the old count.
  task automatic dropped_sweep(input logic [31:0] count, output int last_old);
    int old_edge, new_edge;
    int first_new = DUMP;
    last_old = -DUMP;
    for (int shift = 0; shift < 3; shift++) begin
      dropped_across(count + shift, shift, old_edge, new_edge);
      if (old_edge > last_old) last_old = old_edge;
      if (new_edge < first_new) first_new = new_edge;
    end
    note($sformatf("DROPPED read the old count up to data edge b + %0d and the new one from b + %0d",
                   last_old, first_new));
    if (first_new - last_old != 2)
      fail($sformatf("the reads of DROPPED left the axi_clk edges from b + %0d to b + %0d unread", last_old,
                     first_new));
  endtask

  // A STATUS W1C of OVERRUN that answers about 'offset' cycles from the
  // boundary of the next drop, with OVERRUN set and shown alone on irq.
  // A clear ahead of the drop leaves OVERRUN low for a cycle or more, which
  // irq shows; one after it leaves OVERRUN low. Where the two meet, OVERRUN
  // stays set and irq never falls. The drop counts in every case.
  task automatic clear_at_drop(input int offset, output int write_at, output int outcome);
    logic [31:0] count, status;
    logic [1:0] resp;
    int b, edge_at;
    bit ok;
    bit dipped = 0;
    b = running_end();
    wait_index(b + offset - 64);
    reg_read(A_DROPPED, count);
    reg_read(A_STATUS, status);
    if (status[1] !== 1'b1 || irq !== 1'b1) fail("OVERRUN and irq should be set before the clear");
    wait_index(b + offset);
    model.overrun_free(now_index());
    fork
      master.write(A_STATUS, 32'h2, resp, edge_at, ok);
      while (now_index() < b + GUARD + 8) begin
        late();
        if (irq !== 1'b1) dipped = 1;
      end
    join
    write_at = edge_at - core_base;
    if (!ok || resp !== OKAY) fail($sformatf("STATUS W1C at the drop answered %b", resp));
    reg_read(A_STATUS, status);
    model.overrun_seen(now_index(), status[1]);
    reg_expect(A_DROPPED, count + 1);
    if (status[1] !== 1'b1) outcome = CLEAR_AFTER;
    else if (dipped) outcome = CLEAR_BEFORE;
    else outcome = CLEAR_MET;
    if ((outcome == CLEAR_AFTER) != (irq !== 1'b1))
      fail($sformatf("irq %b with OVERRUN %b after the clear", irq, status[1]));
  endtask

  // W1C launched at a range of offsets from the drop; returns how many met it
  task automatic clear_sweep(output int met);
    int outcome, write_at;
    int last = CLEAR_BEFORE;
    int seen[3] = '{0, 0, 0};
    string names[3] = '{"before", "with", "after"};
    for (int offset = -10; offset <= -2; offset += 2) begin
      int b;
      if (!model.overrun) pass_end();
      b = running_end();
      clear_at_drop(offset, write_at, outcome);
      note($sformatf("OVERRUN cleared %s the drop at %0d, by the write at %0d", names[outcome], b, write_at));
      if (outcome < last)
        fail($sformatf("a clear at %0d acted %s the drop at %0d, after one that acted %s", write_at,
                       names[outcome], b, names[last]));
      last = outcome;
      seen[outcome]++;
    end
    if (seen[CLEAR_BEFORE] == 0 || seen[CLEAR_AFTER] == 0)
      fail("the clears did not straddle the drop");
    met = seen[CLEAR_MET];
  endtask

  // RELEASE that answers about 'offset' cycles from the boundary that decides
  // the running integration's fate, with READY set and OVERRUN clear. Either
  // fate is allowed; DROPPED, OVERRUN, READY and SEQ must all tell the same one.
  task automatic release_at_fate(input int offset, output int write_at, output bit kept);
    logic [31:0] seq, count, status, data;
    logic [1:0] resp;
    int b, edge_at, flags;
    bit ok;
    b = running_end();
    wait_index(b + offset - 64);
    reg_read(A_SEQ, seq);
    reg_read(A_DROPPED, count);
    reg_expect(A_STATUS, 32'h9);
    model.fate_free(b);
    wait_index(b + offset);
    master.write(A_RELEASE, 32'h1, resp, edge_at, ok);
    write_at = edge_at - core_base;
    if (!ok || resp !== OKAY) fail($sformatf("RELEASE at the boundary answered %b", resp));

    // the model learns the fate from these reads
    wait_index(b + GUARD + 16);
    master.read(A_DROPPED, data, resp, edge_at, flags);
    master.read(A_STATUS, status, resp, edge_at, flags);
    kept = (data === count);
    if (!kept && data !== count + 1)
      fail($sformatf("DROPPED went from %0d to %h at one boundary", count, data));
    if (status[1] !== !kept)
      fail($sformatf("OVERRUN %b, but DROPPED went from %0d to %0d", status[1], count, data));
    if (status[0] !== 1'b0) fail("READY still set after the release");
    model.fate_seen(write_at, kept);
    foreach (readout_at[i])
      if (readout_at[i] == b) begin
        readout_written[i] = kept;
        readout_flip[i] = kept;
      end

    // a kept result flips with the next SEQ, a dropped one leaves READY low
    if (kept) wait_ready(FLIP_LIMIT + FLIP_SLACK);
    wait_index(b + FLIP_LIMIT + FLIP_SLACK + 8);
    reg_expect(A_SEQ, seq + kept);
    reg_expect(A_DROPPED, count + !kept);
    reg_expect(A_STATUS, kept ? 32'h9 : 32'hA);
    if (!kept) reg_write(A_STATUS, 32'h2);
  endtask

  task automatic release_sweep();
    int write_at;
    int outcomes[2] = '{0, 0};
    bit kept;
    bit dropped_before = 0;
    for (int offset = -10; offset <= -2; offset += 2) begin
      int b;
      if (!model.ready) begin
        pass_end();
        wait_ready(FLIP_LIMIT + FLIP_SLACK);
      end
      b = running_end();
      release_at_fate(offset, write_at, kept);
      note($sformatf("RELEASE at %0d, at the end %0d: %s", write_at, b, kept ? "kept" : "dropped"));
      if (kept && dropped_before)
        fail($sformatf("the integration that ends at %0d was kept after an earlier release dropped one", b));
      dropped_before |= !kept;
      outcomes[kept]++;
    end
    if (outcomes[0] == 0 || outcomes[1] == 0) fail("the releases did not straddle the fate");
  endtask

  // ---------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    cor_integration rec;
    int thresholds[8] = '{20, 40, 60, 80, 20, 60, 80, 100};
    stim_correlated();
    bring_up();
    write_thresholds(thresholds);
    reg_write(A_DUMPS, 1);
    reg_write(A_CTRL, ENABLE | IRQ_EN);
    for (int pass = 0; pass < 3; pass++) begin
      deliver(1, 1024, rec);
      if (rec != null) begin
        products += rec.pairs;
        product_cycles += rec.stop - rec.start;
      end
    end
    reg_check(A_STATUS);
    if (rec != null) begin
      string fault = model.check_chain(rec);
      if (fault != "") fail(fault);
    end
    if (product_cycles > 0) $display("FIGURE products_per_cycle %0d", products / product_cycles);
    else fail("no integration delivered");
  endtask

  // DR-1: counts and buffer stay with SEQ while software holds the result
  task automatic run_dr1(bit with_strobe);
    cor_integration first, rec;
    logic [12:0] addr[$];
    int at, stop, cycles;
    int thresholds[8] = '{30, 30, 30, 30, 30, 30, 30, 30};
    stim_correlated();
    bring_up();
    write_thresholds(thresholds);
    reg_write(A_CTRL, ENABLE | IRQ_EN);
    // the first result is N = 1 and everything after it N = 16
    wait_index(DUMP + 100);
    reg_write(A_DUMPS, 15);
    wait_irq(40000, at);
    read_result(1, 0, first);
    if (first == null) return;

    // The N = 16 integration is dropped, so its samples are never compared;
    // idle streams make it fast to simulate, and its zero sums and counts
    // differ from the held result wherever they would leak into it.
    foreach (valid_pct[s]) valid_pct[s] = 0;

    if (with_strobe) begin
      // moves the phase and abandons the running integration; the second
      // edge comes while the first one's boundary is pending and is ignored
      strobe_at(now_index() + 1500);
      strobe_at(now_index() + 1510);
      wait_index(now_index() + 1600);
    end
    if (model.running_start() < 0) begin
      fail("no integration running after the first result");
      return;
    end
    stop = model.running_start() + model.running_dumps() * DUMP;
    note($sformatf("the next integration ends at %0d without a release", stop));

    // the gap between the end and where its flip would be
    for (int i = 0; i < 64; i++) addr.push_back(A_COUNT + 4 * i);
    wait_index(stop + 100);
    if (with_strobe) strobe_at(now_index() + 50);
    read_words(addr, 0, cycles);
    reg_check(A_SEQ);
    reg_check(A_STATUS);
    wait_index(stop + 300);
    read_words(addr, 0, cycles);
    wait_index(stop + FLIP_LIMIT + 100);
    read_result(1, with_strobe ? 256 : 1024, rec);
    if (rec != first) fail("the result changed without a release");
    if (model.count_fate(DROPPED) < 1) fail("the test expected a dropped integration");
    if (with_strobe && model.count_fate(ABANDONED) < 2) fail("the test expected two abandoned integrations");
    release_result();
    reg_check(A_STATUS);
  endtask

  // DR-2: a core reset alone, 600 cycles into a dump
  task automatic core_reset_in_dump(input int low_cycles, input bit other_phase = 0);
    int b = model.next_boundary();
    wait_index(b + 600);
    core_reset_assert();
    wait_cycles(low_cycles);
    core_reset_release(other_phase);
  endtask

  task automatic check_after_core_reset();
    reg_check(A_CTRL);
    reg_check(A_DUMPS);
    reg_check(A_THRESH + 4);
    reg_check(A_STATUS);
    reg_check(A_SEQ);
    reg_check(A_DROPPED);
  endtask

  task automatic run_dr2();
    cor_integration rec;
    int at;
    int thresholds[8] = '{0, 50, 0, 0, 0, 50, 0, 90};
    stim_correlated();
    bring_up();
    write_thresholds(thresholds);
    reg_write(A_CTRL, ENABLE | IRQ_EN);

    // plain
    core_reset_in_dump(20);
    check_after_core_reset();
    deliver(1, 1024, rec);
    if (rec != null && rec.start != DUMP) fail($sformatf("first result starts at %0d", rec.start));

    // strobe in the first cycle after the reset: the hold doesn't delay it
    core_reset_in_dump(20);
    strobe_at(0);
    deliver(1, 256, rec);
    if (rec != null && rec.start != STROBE) fail($sformatf("first result starts at %0d", rec.start));

    // strobe inside the hold, with edge 0 on the other axi_clk phase: the
    // boundary is STROBE after the edge, as on a chip that saw it running
    core_reset_in_dump(20, 1);
    strobe_at(7);
    deliver(1, 256, rec);
    if (rec != null && rec.start != 7 + STROBE) fail($sformatf("first result starts at %0d", rec.start));

    // enable written 3,000 cycles after the reset
    reg_write(A_CTRL, IRQ_EN);
    core_reset_in_dump(20);
    check_after_core_reset();
    wait_index(3000);
    reg_write(A_CTRL, ENABLE | IRQ_EN);
    deliver(1, 256, rec);
    if (rec != null && rec.start != 3 * DUMP) fail($sformatf("first result starts at %0d", rec.start));
  endtask

  // DR-3: both resets from power-up, each release order
  task automatic dr3_traffic(input int words);
    cor_integration rec;
    int at;
    int thresholds[8] = '{10, 20, 30, 40, 50, 60, 70, 80};
    write_thresholds(thresholds);
    reg_write(A_CTRL, ENABLE | IRQ_EN);
    wait_irq(40000, at);
    read_result(1, words, rec);
  endtask

  task automatic run_dr3();
    logic [31:0] data;
    stim_correlated();

    // power-up, core released first, a read in the first cycle after
    power_up(1, 20);
    reg_expect(A_ID, 32'h434F0000 + LAGS);
    check_after_core_reset();
    dr3_traffic(1024);

    // a read answered and held, irq high, then both resets for 20 cycles
    master.read_hold(A_SEQ);
    if (s_axi_rvalid !== 1'b1 || irq !== 1'b1) fail("rvalid and irq should be high before the resets");
    early();
    core_reset_assert();
    axi_reset_assert();
    master.release_hold();
    repeat (20) @(posedge axi_clk);
    axi_reset_release();
    fork
      begin
        // issued while the core is still in reset; must wait for it
        reg_expect(A_CTRL, 0);
      end
      begin
        repeat (4) @(posedge axi_clk);
        core_reset_release();
      end
    join
    check_after_core_reset();
    dr3_traffic(256);
  endtask

  // DR-4: strobes at every scheduled end change nothing
  task automatic run_dr4();
    cor_integration rec;
    int start;
    int thresholds[8] = '{40, 40, 40, 40, 40, 40, 40, 40};
    stim_correlated();
    bring_up();
    write_thresholds(thresholds);
    reg_write(A_DUMPS, 0);
    reg_write(A_CTRL, ENABLE | ALIGN | IRQ_EN);
    train_next = first_free_boundary(400) + 300;
    train_period = DUMP;

    deliver(0, 8, rec);
    deliver(0, 8, rec);
    deliver(1, 256, rec);
    deliver(0, 8, rec);

    // N = 4 from the next start, and the train follows it
    reg_write(A_DUMPS, 3);
    while (model.running_dumps() != 4) @(negedge clk);
    start = model.running_start();
    train_next = start + 4 * DUMP;
    train_period = 4 * DUMP;
    deliver(1, 256, rec);
    deliver(1, 256, rec);
    train_period = 0;

    reg_check(A_STATUS);
    if (model.count_fate(ABANDONED) != 0) fail("the test should abandon nothing");
    wait_cycles(FLIP_LIMIT + 50);
    if (irq_rises != model.count_fate(KEPT))
      fail($sformatf("%0d interrupts for %0d kept integrations", irq_rises, model.count_fate(KEPT)));
  endtask

  // DR-4: one strobe a cycle early, one a cycle late, one just after a readout
  task automatic run_dr4_offset();
    cor_integration rec;
    int start, discarded, stop;
    int thresholds[8] = '{40, 40, 40, 40, 40, 40, 40, 40};
    stim_correlated();
    bring_up();
    write_thresholds(thresholds);
    reg_write(A_CTRL, ENABLE | ALIGN | IRQ_EN);
    train_next = first_free_boundary(400) + 300;
    train_period = DUMP;
    deliver(0, 8, rec);
    deliver(0, 8, rec);

    // early
    discarded = model.discarded_windows;
    wait_index(train_next - STROBE - 300);
    train_shift = -1;
    deliver(0, 8, rec);
    deliver(1, 256, rec);
    if (model.count_fate(ABANDONED) != 1 || model.discarded_windows != discarded + 1)
      fail("the early strobe should abandon one integration and discard one window");
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h4);
    reg_check(A_STATUS);

    // late, at N = 4
    reg_write(A_DUMPS, 3);
    while (model.running_dumps() != 4) @(negedge clk);
    start = model.running_start();
    train_next = start + 4 * DUMP;
    train_period = 4 * DUMP;
    deliver(0, 8, rec);
    discarded = model.discarded_windows;
    wait_index(train_next - STROBE - 300);
    train_shift = 1;
    // the late strobe's boundary falls inside this result's last readout
    deliver(1, 256, rec);
    deliver(1, 256, rec);
    train_period = 0;
    if (model.count_fate(ABANDONED) != 2 || model.discarded_windows != discarded + 1)
      fail("the late strobe should abandon one integration and discard one window");
    reg_check(A_STATUS);

    // A strobe names the first boundary after the end's readout, so the next
    // readout starts while the last word of this result is still being added.
    stop = model.running_start() + model.running_dumps() * DUMP;
    strobe_at(stop + READOUT + 1 - STROBE);
    deliver(1, 256, rec);
    if (rec != null && rec.stop != stop) fail($sformatf("result ends at %0d, not %0d", rec.stop, stop));
    if (model.count_fate(ABANDONED) != 3) fail("the strobe after the readout should abandon one integration");

    // A strobe 100 cycles after a kept integration's end names a boundary
    // inside that end's readout: the kept result arrives whole, and only the
    // integration that started at the end is abandoned.
    stop = model.running_start() + model.running_dumps() * DUMP;
    wait_index(stop - 200);
    if (model.ready) fail("the result before should have been released");
    strobe_at(stop + 100);
    deliver(1, 1024, rec);
    if (rec == null || rec.stop != stop) fail($sformatf("the result that ends at %0d was not delivered", stop));
    if (model.count_fate(ABANDONED) != 4) fail("the strobe after the end should abandon one integration");
  endtask

  // DR-5: whole reads at the stated rate against N = 1 and N = 2
  task automatic run_dr5();
    cor_integration rec;
    int met_first, met_second;
    int thresholds[8] = '{25, 25, 25, 25, 25, 25, 25, 25};
    stim_correlated();
    bring_up();
    write_thresholds(thresholds);
    reg_write(A_DUMPS, 0);
    reg_write(A_CTRL, ENABLE | IRQ_EN);
    // one pass at N = 1, then one at N = 2; DUMPS moves while the N = 1
    // result is read, so the next kept integration is N = 2
    for (int pass = 0; pass < 2; pass++) begin
      int at;
      wait_irq(40000, at);
      if (pass == 0) reg_write(A_DUMPS, 1);
      read_result(1, 1024, rec);
      release_result();
      if (rec != null && rec.dumps != pass + 1) fail($sformatf("result of N = %0d", rec.dumps));
      reg_check(A_STATUS);
      reg_write(A_STATUS, 32'h2);
    end
    if (model.count_fate(DROPPED) == 0) fail("the test expected dropped integrations");

    // A STATUS W1C of OVERRUN and a RELEASE, each written over a range of
    // cycles around the boundary of a drop. The clears run on both axi_clk
    // phases of the core, since a clear can act in the cycle of the drop on
    // one of them only.
    foreach (valid_pct[s]) valid_pct[s] = 0;
    reg_write(A_DUMPS, 0);
    reg_write(A_CTRL, ENABLE | OVERRUN_IRQ_EN);
    wait_ready(4000);
    pass_end();
    clear_sweep(met_first);
    reg_write(A_CTRL, ENABLE);
    reg_write(A_STATUS, 32'h2);
    release_sweep();

    core_reset_in_dump(20, 1);
    reg_write(A_CTRL, ENABLE | OVERRUN_IRQ_EN);
    wait_ready(4000);
    pass_end();
    clear_sweep(met_second);
    if (met_first + met_second == 0) fail("no clear met a drop in its cycle on either phase");
  endtask

  // Each reset alone in traffic
  task automatic run_resets();
    cor_integration rec;
    logic [12:0] addr[$];
    logic [31:0] status, count;
    int at, cycles, stop;
    int thresholds[8] = '{35, 35, 35, 35, 35, 35, 35, 35};
    stim_correlated();
    bring_up();
    write_thresholds(thresholds);
    reg_write(A_DUMPS, 1);
    reg_write(A_CTRL, ENABLE | IRQ_EN);

    // core reset during a burst of reads
    wait_irq(40000, at);
    for (int w = 0; w < 400; w++) addr.push_back(A_BUFFER + 4 * w);
    fork
      read_words(addr, 0, cycles);
      begin
        repeat (300) @(posedge axi_clk);
        early();
        core_reset_assert();
        wait_cycles(20);
        core_reset_release();
      end
    join

    // Reads of SEQ back to back while rst_n falls, on each axi_clk phase:
    // the slave stops taking them, and each one that it took reads SEQ as
    // it was before the reset, since the core waits for the slave to be
    // quiet before it enters reset. None may be lost.
    for (int phase = 0; phase < 2; phase++) begin
      logic [31:0] seq_before;
      logic [31:0] data[$];
      logic [1:0] resp[$];
      int edge_at[$];
      int flags[$];
      int released;
      addr.delete();
      for (int w = 0; w < 16; w++) addr.push_back(A_SEQ);
      wait_irq(40000, at);
      reg_read(A_SEQ, seq_before);
      if (seq_before == 0) fail("SEQ should count a flip before this reset");
      fork
        master.read_burst(addr, data, resp, edge_at, flags, cycles);
        begin
          repeat (9) @(posedge axi_clk);
          if (phase == 0) early();
          else late();
          core_reset_assert();
          wait_cycles(20);
          core_reset_release(phase);
          released = core_base - 3;
        end
      join
      foreach (addr[i]) begin
        if (flags[i] & READ_LOST) fail($sformatf("read %0d of SEQ lost in a core reset", i));
        else if (edge_at[i] < released && data[i] !== seq_before)
          fail($sformatf("read %0d of SEQ, taken at edge %0d before the release at %0d, read %h, not %h",
                         i, edge_at[i], released, data[i], seq_before));
      end
      reg_check(A_SEQ);
    end

    // a read in the first cycle after a core reset
    wait_cycles(200);
    early();
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    reg_check(A_STATUS);
    reg_check(A_SEQ);
    reg_check(A_CTRL);

    // a write in the first cycle after a core reset
    wait_cycles(200);
    early();
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    reg_write(A_THRESH + 4 * 5, 32'h33, 1);
    reg_check(A_THRESH + 4 * 5);
    deliver(1, 256, rec);
    if (rec != null && rec.start != DUMP) fail($sformatf("first result starts at %0d", rec.start));

    // AXI reset during a burst of reads, with a result held
    wait_irq(40000, at);
    addr.delete();
    for (int w = 0; w < 400; w++) addr.push_back(A_BUFFER + 4 * w);
    wait_quiet();
    fork
      begin
        logic [31:0] data[$];
        logic [1:0] resp[$];
        int edge_at[$];
        int flags[$];
        master.read_burst(addr, data, resp, edge_at, flags, cycles);
        foreach (addr[i]) check_read(addr[i], data[i], resp[i], edge_at[i], flags[i]);
      end
      begin
        // ENABLE falls with the reset, so keep it clear of the boundaries
        repeat (60) @(posedge axi_clk);
        do early(); while (!model.quiet(now_index(), 4));
        axi_reset_assert();
        repeat (6) @(posedge axi_clk);
        axi_reset_release();
      end
    join
    reg_expect(A_CTRL, 0);
    reg_check(A_DUMPS);
    reg_check(A_THRESH);
    reg_check(A_STATUS);
    reg_check(A_SEQ);
    read_result(1, 256, rec);

    // AXI reset with a write response held, then a write in the first cycle after
    wait_quiet();
    master.write_hold(A_THRESH + 4 * 2, 32'h44);
    if (s_axi_bvalid !== 1'b1) fail("bvalid should be high before the reset");
    early();
    axi_reset_assert();
    master.release_hold();
    repeat (6) @(posedge axi_clk);
    axi_reset_release();
    reg_write(A_THRESH + 4 * 2, 32'h44, 1);
    reg_check(A_THRESH + 4 * 2);

    // back to work
    write_thresholds(thresholds);
    reg_write(A_DUMPS, 0);
    release_result();
    reg_write(A_CTRL, ENABLE | IRQ_EN);
    deliver(1, 256, rec);
    reg_check(A_STATUS);

    // rst_n alone with drops counted: DROPPED starts again from 0, and CTRL
    // keeps both interrupt enables
    foreach (valid_pct[s]) valid_pct[s] = 0;
    reg_write(A_STATUS, 32'h6);
    reg_write(A_CTRL, ENABLE | IRQ_EN | OVERRUN_IRQ_EN);
    wait_irq(4000, at);
    reg_read(A_DROPPED, count);
    pass_end();
    pass_end();
    reg_expect(A_DROPPED, count + 2);
    core_reset_in_dump(20);
    reg_expect(A_DROPPED, 0);
    reg_expect(A_STATUS, 32'h0);
    reg_expect(A_CTRL, ENABLE | IRQ_EN | OVERRUN_IRQ_EN);
    if (irq !== 1'b0) fail("irq high after the core reset");
    wait_irq(4000, at);
    pass_end();
    reg_expect(A_DROPPED, 1);
    reg_expect(A_STATUS, 32'hB);

    // axi_rst_n alone with OVERRUN set: OVERRUN and DROPPED stay, both
    // enables fall, and irq stays low until OVERRUN_IRQ_EN is written back
    wait_quiet();
    rec = model.current;
    axi_reset_idle();
    reg_expect(A_CTRL, 0);
    reg_expect(A_DROPPED, 1);
    reg_read(A_STATUS, status);
    if (status[1] !== 1'b1) fail("OVERRUN cleared by the AXI reset");
    repeat (32) begin
      late();
      if (irq !== 1'b0) fail("irq high after the AXI reset");
    end
    irq_write(A_CTRL, OVERRUN_IRQ_EN, 1);

    // the integration that ran through the reset ends abandoned
    if (rec == null) begin
      fail("no integration ran through the AXI reset");
    end else begin
      wait_index(rec.stop + GUARD + 16);
      if (rec.fate != ABANDONED)
        fail($sformatf("the model gave the integration %0d..%0d fate %s, not abandoned", rec.start,
                       rec.stop, rec.fate.name()));
      reg_expect(A_DROPPED, 1);
      reg_expect(A_STATUS, 32'h7);
    end

    // axi_rst_n alone inside the last window of an integration of N = 1,
    // with READY held. The next boundary is the scheduled end, and the
    // integration is abandoned there, neither kept nor dropped, because
    // its last samples were requantized at THRESH 0.
    if (model.running_start() >= 0) pass_end();
    irq_write(A_STATUS, 32'h6, 0);
    reg_read(A_DROPPED, count);
    reg_write(A_DUMPS, 0);
    reg_write(A_CTRL, ENABLE);
    while (model.running_start() < 0) @(negedge clk);
    rec = model.current;
    stop = running_end();
    wait_index(rec.start + GUARD + 16);
    reg_expect(A_STATUS, 32'h9);
    wait_quiet();
    if (model.next_boundary() != stop)
      fail($sformatf("the next boundary %0d is not the scheduled end %0d", model.next_boundary(), stop));
    axi_reset_idle();
    wait_index(stop + GUARD + 16);
    if (rec.fate != ABANDONED)
      fail($sformatf("the model gave the integration %0d..%0d fate %s, not abandoned", rec.start,
                     rec.stop, rec.fate.name()));
    reg_expect(A_DROPPED, count);
    reg_expect(A_STATUS, 32'h5);
    reg_expect(A_CTRL, 0);
  endtask

  // ---------------------------------------------------------------------
  // COUNT at the copy

  function automatic string from_b(int offset);
    return $sformatf("b %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // True when core edge 'at' is also an axi_clk edge
  function automatic bit axi_edge(int at);
    return (at + core_base) % 2 == 0;
  endfunction

  // A burst of COUNT reads across the end b of the running integration,
  // which is kept there, with its first AR handshake 'shift' axi_clk cycles
  // later than the plain burst. Each read must return the count of the
  // integration before when its data edge is at or before core edge b + 3,
  // and the count of the one that ends at b from b + 4 on, never a mix.
  // offsets returns each AR handshake's edge, counted from b.
  task automatic count_across(input int words[$], input int shift, output int offsets[$]);
    cor_integration older, newer;
    logic [12:0] addr[$];
    logic [31:0] data[$];
    logic [1:0] resp[$];
    int edge_at[$];
    int flags[$];
    int b, cycles;
    offsets.delete();
    older = model.kept_with_seq(model.seq);
    newer = model.current;
    if (older == null || newer == null) begin
      fail("no kept result and running integration to read COUNT across");
      return;
    end
    b = newer.stop;
    if (model.ready || newer.dumps != 1 || older.stop != newer.start)
      fail($sformatf("integration %0d..%0d does not follow the kept %0d..%0d with READY low", newer.start, b,
                     older.start, older.stop));
    foreach (words[i]) addr.push_back(A_COUNT + 4 * words[i]);

    wait_index(b - 8 + 2 * shift);
    master.read_burst(addr, data, resp, edge_at, flags, cycles);
    wait_index(b + 4);
    if (newer.fate != KEPT) fail($sformatf("the integration that ends at %0d was not kept", b));

    foreach (addr[i]) begin
      int handshake, data_edge;
      logic [31:0] old_count, new_count, expected;
      check_read(addr[i], data[i], resp[i], edge_at[i], flags[i]);
      if (flags[i] != 0) begin
        fail($sformatf("read %0d of COUNT across the copy at %0d lost", i, b));
        continue;
      end
      handshake = edge_at[i] - core_base - b;
      data_edge = handshake + 2;
      old_count = model.count_word(older, words[i]);
      new_count = model.count_word(newer, words[i]);
      expected = (data_edge <= 3) ? old_count : new_count;
      if (words[i] == 1 && (old_count ^ new_count) < 32'h200)
        fail($sformatf("COUNT[1] goes from %h to %h at %0d, the same above bit 8", old_count, new_count, b));
      if (data[i] !== expected)
        fail($sformatf("%s read %h with its AR handshake at %s (data edge %s) for the copy at b = %0d, expected %h (old %h, new %h)",
                       describe(addr[i]), data[i], from_b(handshake), from_b(data_edge), b, expected,
                       old_count, new_count));
      offsets.push_back(handshake);
    end
  endtask

  // The counts of two integrations in a row differ from bit 9 up: every
  // stream is valid in each sample of one window and in 30% of the next,
  // and stream 0 holds +3 in its real part and -3 in its imaginary part.
  // Each integration is kept, and COUNT[1] is read with its AR handshake at
  // every axi_clk edge from b - 4 to b + 8 around the ends. At first each
  // end b falls between two axi_clk edges. A strobe then moves the
  // boundaries to odd indices, which puts each end on an axi_clk edge, and
  // last a core reset with edge 0 on the other phase of axi_clk does the
  // same for ends at multiples of DUMP.
  task automatic run_count_copy();
    cor_integration rec;
    int thresholds[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int others[3][$] = '{'{9, 33, 63}, '{63, 9, 33}, '{33, 63, 9}};
    stim_random();
    stim_hold(0, 0, 8'sd90);
    stim_hold(0, 1, -8'sd90);
    odd_window_pct = 30;
    bring_up();
    write_thresholds(thresholds);
    reg_write(A_DUMPS, 0);
    reg_write(A_CTRL, ENABLE | IRQ_EN);

    for (int block = 0; block < 3; block++) begin
      int offsets[$];
      bit seen[int];
      int b = 0;
      int last_old = -DUMP;
      int first_new = DUMP;
      // The strobe names an odd index clear of the readout of the end
      // before it.
      if (block == 1) begin
        int named = running_end() + 601;
        strobe_at(named - STROBE);
        window_base = named;
        deliver(0, 16, rec);
      end
      if (block == 2) begin
        core_reset_in_dump(20, 1);
        window_base = 0;
      end
      deliver(0, 16, rec);

      // COUNT[1] at every edge, then other words
      for (int pass = 0; pass < 6; pass++) begin
        b = running_end();
        if (pass < 3) count_across('{1, 1, 1}, pass, offsets);
        else count_across(others[pass - 3], pass - 3, offsets);
        foreach (offsets[i]) begin
          if (pass < 3) seen[offsets[i]] = 1;
          if (offsets[i] + 2 <= 3 && offsets[i] + 2 > last_old) last_old = offsets[i] + 2;
          if (offsets[i] + 2 > 3 && offsets[i] + 2 < first_new) first_new = offsets[i] + 2;
        end
        deliver(0, 16, rec);
        if (rec != null && rec.stop != b) fail($sformatf("result ends at %0d, not %0d", rec.stop, b));
      end

      for (int offset = -4; offset <= 8; offset++)
        if (axi_edge(b + offset) && !seen.exists(offset))
          fail($sformatf("no read of COUNT[1] with its AR handshake at %s", from_b(offset)));
      note($sformatf("ends at %s indices: COUNT read the old counts up to data edge %s and the new ones from %s",
                     b % 2 ? "odd" : "even", from_b(last_old), from_b(first_new)));
    end
  endtask

  // ---------------------------------------------------------------------
  // AXI reset against the integration fate

  // The registers that an AXI reset clears, for integrations of N = 1 at
  // T = 40. The release and the clear change nothing when the cases before
  // went as expected.
  task automatic fate_setup();
    int thresholds[8] = '{40, 40, 40, 40, 40, 40, 40, 40};
    release_result();
    reg_write(A_STATUS, 32'h6);
    write_thresholds(thresholds);
    reg_write(A_DUMPS, 0);
    reg_write(A_CTRL, ENABLE);
  endtask

  // No integration runs, and the flip of the last one would have come
  task automatic wait_settled();
    while (model.running_start() >= 0) @(negedge clk);
    wait_index(model.last_boundary + FLIP_LIMIT + FLIP_SLACK);
  endtask

  // An integration that no AXI reset has held, once it has started
  task automatic wait_clean_start(output cor_integration rec);
    forever begin
      @(negedge clk);
      rec = model.current;
      if (rec != null)
        if (!rec.reset_hit) break;
    end
    wait_index(rec.start + GUARD + 16);
  endtask

  // axi_rst_n low for 20 cycles, placed so that the slave's reset is held
  // from core edge 'from'. The pin falls in the cycle before the axi_clk
  // edge from - 2.
  task automatic axi_reset_placed(input int from);
    wait_index(from - 3);
    if (now_index() != from - 3 || axi_clk !== 1'b0) begin
      fail($sformatf("an AXI reset cannot be held from core edge %0d (now at %0d)", from, now_index()));
      return;
    end
    axi_reset_assert(1);
    wait_cycles(20);
    axi_reset_release();
  endtask

  // Counts of a kept result at T = 40 with every component within -39..39
  function automatic void check_low_levels(cor_integration rec);
    for (int s = 0; s < 8; s++)
      for (int part = 0; part < 2; part++) begin
        int base = 8 * s + 4 * part;
        if (rec.counts[base + 1] + rec.counts[base + 3] != 0 || rec.counts[base] + rec.counts[base + 2] != DUMP)
          fail($sformatf("integration %0d..%0d counts %0d, %0d, %0d, %0d for stream %0d part %0d, not 1024 samples at T = 40",
                         rec.start, rec.stop, rec.counts[base], rec.counts[base + 1], rec.counts[base + 2],
                         rec.counts[base + 3], s, part));
      end
  endfunction

  // An AXI reset held from b + offset, for the integration that ends at b
  // with READY low. At b or before it is abandoned, after b it is decided
  // as usual (kept). The integration that starts at b is held too and is
  // abandoned at b + 1024.
  task automatic reset_near_end(input int offset, input int words);
    cor_integration rec, got;
    logic [31:0] seq, count, status;
    bit kept = offset > 0;
    int b;
    wait_settled();
    fate_setup();
    wait_clean_start(rec);
    b = rec.stop;
    reg_expect(A_STATUS, 32'h8);
    reg_read(A_SEQ, seq);
    reg_read(A_DROPPED, count);

    axi_reset_placed(b + offset);

    // STATUS is polled through the flip window, so that a flip is seen in time
    while (now_index() < b + FLIP_LIMIT) begin
      wait_cycles(100);
      reg_read(A_STATUS, status);
    end
    wait_index(b + FLIP_LIMIT + FLIP_SLACK + 8);
    note($sformatf("AXI reset held from %s: integration %0d..%0d %s", from_b(offset), rec.start, b,
                   rec.fate.name()));
    if (rec.fate != (kept ? KEPT : ABANDONED))
      fail($sformatf("the model gave the integration %0d..%0d fate %s", rec.start, b, rec.fate.name()));
    reg_expect(A_SEQ, seq + kept);
    reg_expect(A_DROPPED, count);
    reg_expect(A_STATUS, kept ? 32'h9 : 32'hC);
    reg_expect(A_CTRL, 0);
    if (!kept) return;

    read_result(1, words, got);
    if (got != rec) fail($sformatf("the result read is not integration %0d..%0d", rec.start, b));
    else check_low_levels(rec);
    release_result();
  endtask

  // An AXI reset held from s + offset, with offset 0 or -1, while ENABLE is
  // still high at s: the integration that starts at s is held at its own
  // start and is abandoned at its scheduled end.
  task automatic reset_at_start(input int offset);
    cor_integration rec;
    logic [31:0] seq, count;
    int s;
    wait_settled();
    fate_setup();
    reg_read(A_SEQ, seq);
    reg_read(A_DROPPED, count);
    s = model.next_boundary();

    axi_reset_placed(s + offset);
    wait_index(s + GUARD + 16);
    rec = model.current;
    if (rec == null) begin
      fail($sformatf("no integration started at %0d", s));
      return;
    end
    if (rec.start != s) fail($sformatf("the integration started at %0d, not %0d", rec.start, s));
    reg_expect(A_STATUS, 32'h8);

    wait_index(rec.stop + FLIP_LIMIT + FLIP_SLACK + 8);
    note($sformatf("AXI reset held from s %s %0d: integration %0d..%0d %s", offset < 0 ? "-" : "+",
                   offset < 0 ? -offset : offset, rec.start, rec.stop, rec.fate.name()));
    if (rec.fate != ABANDONED)
      fail($sformatf("the model gave the integration %0d..%0d fate %s", rec.start, rec.stop, rec.fate.name()));
    reg_expect(A_SEQ, seq);
    reg_expect(A_DROPPED, count);
    reg_expect(A_STATUS, 32'h4);
  endtask

  // Every component uniform in -39..39, so at T = 40 only +1 and -1 occur
  // and at THRESH 0 only +3 and -3. The first result flips and is released,
  // and the AXI reset comes in the last window of the next integration.
  task automatic run_axi_reset_fate();
    cor_integration first, rec;
    logic [31:0] status, data;
    int counts[4];
    stim_random();
    sample_span = 39;
    bring_up();
    fate_setup();

    // result 1024..2048, read and released at about 2600
    wait_index(2 * DUMP + 400);
    do reg_read(A_STATUS, status);
    while (status[0] !== 1'b1 && now_index() < 2 * DUMP + FLIP_LIMIT + FLIP_SLACK);
    read_result(0, 4, first);
    release_result();
    rec = model.current;
    if (first == null || first.start != DUMP || rec == null || rec.start != 2 * DUMP || now_index() >= 2681) begin
      fail("the first result was not released ahead of the AXI reset");
      return;
    end

    wait_index(2681);
    axi_reset_assert();
    wait_index(2719);
    axi_reset_release(1);

    // 2048..3072 is abandoned at its scheduled end, and COUNT keeps the first result
    wait_index(3 * DUMP + FLIP_LIMIT + FLIP_SLACK + 8);
    if (rec.fate != ABANDONED)
      fail($sformatf("the model gave the integration %0d..%0d fate %s", rec.start, rec.stop, rec.fate.name()));
    reg_expect(A_SEQ, 1);
    reg_expect(A_STATUS, 32'h4);
    reg_expect(A_DROPPED, 0);
    reg_expect(A_CTRL, 0);
    for (int code = 0; code < 4; code++) begin
      reg_read(A_COUNT + 4 * code, data);
      counts[code] = data;
    end
    note($sformatf("COUNT of stream 0, real part, codes 00 to 11: %0d, %0d, %0d, %0d", counts[0], counts[1],
                   counts[2], counts[3]));

    // the reset's second axi_clk edge at b - 1, b + 1 and across a start
    reset_near_end(-1, 0);
    reset_near_end(1, 1024);
    reset_at_start(-1);

    // at b and b + 2 and at a start, with core edge 0 on the other phase
    core_reset_in_dump(20, 1);
    reset_near_end(0, 0);
    reset_near_end(2, 256);
    reset_at_start(0);
    if (model.count_fate(DROPPED) != 0) fail("the test expected no dropped integration");
  endtask

  // Valid gaps at N = 1, then one integration of 128 dumps. In that one
  // X0 and Y0 are held and always valid, so that their counts run through
  // the middle counter segment; the other streams are idle, which keeps
  // the run short. The real parts stay at +1 and -1 and their counts end at
  // 2^17, with a carry into the segment's top bit. The imaginary parts
  // start there too, move to -3 and +3 after 0xC000 samples and come back
  // for the last 512, so that each of the four codes that they visit ends
  // past 16,384 (0xC200 and 0x13E00), with middle bits set.
  task automatic run_gaps();
    cor_integration rec;
    int at, start;
    int pct[8] = '{100, 50, 90, 10, 75, 30, 100, 0};
    int thresholds[8] = '{15, 45, 75, 105, 15, 45, 75, 105};
    stim_correlated();
    foreach (pct[s]) valid_pct[s] = pct[s];
    watchdog_cycles = 200000;
    bring_up();
    write_thresholds(thresholds);
    reg_write(A_CTRL, ENABLE | IRQ_EN);
    wait_irq(40000, at);

    // the next start takes 128 dumps of held samples
    reg_write(A_DUMPS, 127);
    foreach (valid_pct[s]) valid_pct[s] = (s == 0 || s == 4) ? 100 : 0;
    stim_hold(0, 0, 8'sd5);
    stim_hold(0, 1, 8'sd5);
    stim_hold(4, 0, -8'sd5);
    stim_hold(4, 1, -8'sd5);
    // the N = 1 result with its gaps, every tile's words
    read_result(1, 1024, rec);
    release_result();

    while (model.running_dumps() != 128) @(negedge clk);
    start = model.running_start();
    wait_index(start + 'hC000 - LEAD);
    stim_hold(0, 1, -8'sd100);
    stim_hold(4, 1, 8'sd100);
    wait_index(start + 128 * DUMP - 512 - LEAD);
    stim_hold(0, 1, 8'sd5);
    stim_hold(4, 1, -8'sd5);

    wait_irq(140000, at);
    read_result(1, 64, rec);
    release_result();
    if (rec != null && rec.dumps != 128) fail($sformatf("result of N = %0d", rec.dumps));
  endtask

  // Threshold extremes
  task automatic run_thresh();
    cor_integration rec;
    int settings[3][8] = '{'{0, 0, 0, 0, 0, 0, 0, 0},
                           '{255, 255, 255, 255, 255, 255, 255, 255},
                           '{0, 1, 127, 128, 200, 64, 255, 3}};
    stim_correlated();
    bring_up();
    for (int i = 0; i < 3; i++) begin
      int at;
      // The running integration ends while the last result is still held,
      // so it is dropped and the next result is the first one at the new
      // thresholds.
      reg_write(A_CTRL, IRQ_EN);
      wait_index(model.next_boundary() + GUARD + 8);
      write_thresholds(settings[i]);
      if (i > 0) release_result();
      reg_write(A_CTRL, ENABLE | IRQ_EN);
      wait_irq(40000, at);
      read_result(1, 256, rec);
      if (rec == null) continue;
      for (int s = 0; s < 8; s++)
        for (int part = 0; part < 2; part++) begin
          int base = 8 * s + 4 * part;
          if (settings[i][s] == 0 && rec.counts[base + 0] + rec.counts[base + 2] != 0)
            fail($sformatf("stream %0d has level 1 at T = 0", s));
          if (settings[i][s] >= 128 && rec.counts[base + 1] + rec.counts[base + 3] != 0)
            fail($sformatf("stream %0d has level 3 at T = %0d", s, settings[i][s]));
        end
    end
  endtask

  // Register map
  task automatic run_regs();
    cor_integration rec;
    logic [31:0] data, previous;
    logic [1:0] resp;
    int read_edge, write_edge, at, old_edge, other_old_edge;
    bit read_first;
    logic [12:0] read_only[$] = '{13'h000, 13'h014, 13'h018, 13'h100, 13'h1FC, 13'h1000, 13'h1FFC};
    logic [12:0] unlisted[$] = '{13'h01C, 13'h040, 13'h080, 13'h0FC, 13'h200, 13'h800, 13'hFFC};
    stim_correlated();
    bring_up();

    // reset values and widths
    reg_expect(A_CTRL, 0);
    reg_expect(A_DUMPS, 0);
    reg_expect(A_STATUS, 0);
    reg_expect(A_RELEASE, 0);
    reg_expect(A_SEQ, 0);
    reg_expect(A_DROPPED, 0);
    for (int s = 0; s < 8; s++) reg_expect(A_THRESH + 4 * s, 0);
    reg_write(A_CTRL, 32'hFFFF_FFF8);
    reg_expect(A_CTRL, OVERRUN_IRQ_EN);
    reg_write(A_DUMPS, 32'hFFFF_FFFF);
    reg_expect(A_DUMPS, 32'h3FFF);
    reg_write(A_DUMPS, 0);
    for (int s = 0; s < 8; s++) reg_write(A_THRESH + 4 * s, 32'hFFFF_FF00 | (8'h11 * (s + 1)));
    for (int s = 0; s < 8; s++) reg_check(A_THRESH + 4 * s);

    // byte strobes are ignored
    master.write_strobes = 4'h0;
    reg_write(A_THRESH + 4 * 7, 32'h5C);
    master.write_strobes = 4'hF;
    reg_expect(A_THRESH + 4 * 7, 32'h5C);

    // bits [1:0] of the address are ignored
    reg_expect(A_ID | 13'h3, 32'h434F0000 + LAGS);
    reg_write(A_CTRL | 13'h2, IRQ_EN);
    reg_expect(A_CTRL | 13'h1, IRQ_EN);

    // read-only and unlisted space
    foreach (read_only[i]) begin
      reg_read(read_only[i], previous);
      reg_write(read_only[i], 32'h5A5A_A5A5);
      reg_expect(read_only[i], previous);
    end
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 0);
    end

    // a result at N = 2 with irq masked, then unmasked; the next one is
    // dropped for OVERRUN
    reg_write(A_DUMPS, 1);
    reg_write(A_CTRL, ENABLE);
    do begin
      wait_cycles(100);
      reg_read(A_STATUS, data);
    end while (data[0] !== 1'b1 && now_index() < 8000);
    wait_cycles(100);
    if (irq !== 1'b0) fail("irq high with IRQ_EN low");
    reg_write(A_CTRL, ENABLE | IRQ_EN);
    wait_irq(100, at);
    read_result(0, 64, rec);
    if (rec == null) return;
    wait_index(rec.stop + 2 * DUMP + GUARD + 16);
    reg_expect(A_STATUS, 32'hB);
    reg_expect(A_DROPPED, 1);
    foreach (read_only[i]) begin
      reg_read(read_only[i], previous);
      reg_write(read_only[i], 32'hFFFF_FFFF);
      reg_expect(read_only[i], previous);
    end

    // W1C: writing 0, READY or BUSY changes nothing; 1 clears a sticky bit
    reg_write(A_STATUS, 32'h0);
    reg_expect(A_STATUS, 32'hB);
    reg_write(A_STATUS, 32'h9);
    reg_expect(A_STATUS, 32'hB);
    reg_write(A_STATUS, 32'h2);
    reg_expect(A_STATUS, 32'h9);
    reg_expect(A_DROPPED, 1);

    // ENABLE low in the first window abandons the integration at the next boundary
    while (model.running_start() < 0 || now_index() < model.running_start() + 200 ||
           now_index() > model.running_start() + 600) @(negedge clk);
    reg_write(A_CTRL, IRQ_EN);
    wait_index(model.next_boundary() + GUARD + 8);
    if (model.count_fate(ABANDONED) != 1) fail("the test expected one abandoned integration");
    reg_expect(A_STATUS, 32'h5);
    reg_write(A_STATUS, 32'h4);
    reg_expect(A_STATUS, 32'h1);

    // RELEASE
    reg_write(A_RELEASE, 32'hFFFF_FFFE);
    reg_expect(A_STATUS, 32'h1);
    reg_expect(A_RELEASE, 0);
    release_result();
    reg_expect(A_STATUS, 32'h0);
    wait_cycles(16);
    if (irq !== 1'b0) fail("irq high after RELEASE");
    reg_expect(A_SEQ, 1);

    // read and write in the same idle cycle: the read goes first
    master.read_and_write(A_CTRL, A_CTRL, IRQ_EN | ALIGN, data, resp, read_edge, write_edge, read_first);
    if (!read_first) fail("the write was accepted before the read");
    if (data !== IRQ_EN) fail($sformatf("read beside the write returned %h", data));
    if (resp !== 2'b00) fail($sformatf("write beside the read answered %b", resp));
    model.write(write_edge - core_base, A_CTRL, IRQ_EN | ALIGN);
    reg_expect(A_CTRL, IRQ_EN | ALIGN);

    // DROPPED counts each drop, with OVERRUN set before or not, and irq
    // follows each source under each pair of enables
    foreach (valid_pct[s]) valid_pct[s] = 0;
    reg_write(A_DUMPS, 0);
    reg_write(A_CTRL, ENABLE | IRQ_EN);
    wait_irq(4000, at);
    reg_expect(A_SEQ, 2);
    irq_matrix(ENABLE, 1, 0);
    pass_end();
    reg_expect(A_DROPPED, 2);
    irq_matrix(ENABLE, 1, 1);
    pass_end();
    reg_expect(A_DROPPED, 3);
    reg_expect(A_STATUS, 32'hB);

    // W1C of OVERRUN with its interrupt on leaves DROPPED, and the next
    // drops set OVERRUN again
    reg_write(A_CTRL, ENABLE | OVERRUN_IRQ_EN);
    irq_write(A_STATUS, 32'h2, 0);
    reg_expect(A_DROPPED, 3);
    dropped_sweep(3, old_edge);
    reg_expect(A_STATUS, 32'hB);
    if (irq !== 1'b1) fail("irq low with OVERRUN and OVERRUN_IRQ_EN set");

    // RELEASE leaves OVERRUN alone on irq, and the W1C then clears both
    irq_write(A_RELEASE, 32'h1, 1);
    irq_matrix(ENABLE, 0, 1);
    irq_write(A_STATUS, 32'h2, 0);
    irq_matrix(ENABLE, 0, 0);
    reg_expect(A_DROPPED, 6);
    wait_irq(2000, at);
    reg_expect(A_SEQ, 3);
    reg_expect(A_DROPPED, 6);

    // DROPPED at its change with the core's edge 0 on the other axi_clk
    // phase, where the data edges fall on the other parity of core edges
    core_reset_in_dump(20, 1);
    wait_irq(4000, at);
    reg_expect(A_SEQ, 1);
    reg_expect(A_DROPPED, 0);
    dropped_sweep(0, other_old_edge);
    if (other_old_edge == old_edge)
      fail($sformatf("both sweeps read DROPPED last at data edge b + %0d, on one phase", old_edge));
    reg_expect(A_DROPPED, 3);
    reg_expect(A_STATUS, 32'hB);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "dr1": run_dr1(0);
      "dr1_strobe": run_dr1(1);
      "dr2": run_dr2();
      "dr3": run_dr3();
      "dr4": run_dr4();
      "dr4_offset": run_dr4_offset();
      "dr5": run_dr5();
      "resets": run_resets();
      "count_copy": run_count_copy();
      "axi_reset_fate": run_axi_reset_fate();
      "gaps": run_gaps();
      "thresh": run_thresh();
      "regs": run_regs();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Both resets asserted together on a quiet bus, and the stimulus back to
  // its defaults, so that the next test starts from its own bring-up
  task automatic restart();
    wait_quiet();
    axi_reset_assert();
    core_reset_assert();
    stim_random();
    odd_window_pct = 100;
    window_base = 0;
    sample_span = 0;
  endtask

  // ---------------------------------------------------------------------
  // Main

  int watchdog_cycles = 120000;

  cor_chain chain;
  int chain_faults;

  initial begin
    wait (pcount >= watchdog_cycles);
    fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
    finish_run();
  end

  initial begin
    rst_n = 0;
    axi_rst_n = 0;
    x_valid = 0;
    x_re = 0;
    x_im = 0;
    y_valid = 0;
    y_re = 0;
    y_im = 0;
    integ_strobe = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    foreach (ring_re[r, i]) begin
      ring_re[r][i] = 0;
      ring_im[r][i] = 0;
    end
    stim_random();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = seed * 32'h9E3779B9 + 32'h1234567;
    if (rng_state == 0) rng_state = 1;
    model = new(LAGS);
    model.verbose = $test$plusargs("trace");
    trace_axi = $test$plusargs("axitrace");

    chain = new(LAGS);
    chain_faults = chain.self_check(seed);
    if (chain_faults != 0) fail($sformatf("chain byte order self-check: %0d faults", chain_faults));

    // A comma-separated list runs its tests one after the other, each from
    // both resets, so that related tests share one run of the bench.
    begin
      string part = "";
      int runs = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          if (runs > 0) restart();
          run_test(part);
          runs++;
          part = "";
        end else begin
          part = {part, test_name[i]};
        end
      end
    end
    finish_run();
  end
endmodule
