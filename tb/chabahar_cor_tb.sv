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
  localparam logic [12:0] A_THRESH = 13'h020;
  localparam logic [12:0] A_COUNT = 13'h100;
  localparam logic [12:0] A_BUFFER = 13'h1000;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] ALIGN = 32'h2;
  localparam logic [31:0] IRQ_EN = 32'h4;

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
    end
    slot = (ring_head - LEAD + RING) % RING;
    for (int r = 0; r < 4; r++) begin
      x_re[8*r +: 8] = ring_re[r][slot];
      x_im[8*r +: 8] = ring_im[r][slot];
      x_valid[r] = (rnd() % 100) < valid_pct[r];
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
        end
      endcase
      y_valid[c] = (rnd() % 100) < valid_pct[4 + c];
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

  task automatic axi_reset_assert();
    axi_rst_n = 0;
    model.axi_reset(core_live ? now_index() : -1);
  endtask

  task automatic axi_reset_release();
    late();
    axi_rst_n = 1;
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
    note($sformatf("result %0d: integration %0d..%0d (N = %0d), irq %0d cycles after the end, %0d reads in %0d axi_clk cycles",
                   seq_value, rec.start, rec.stop, rec.dumps, irq_rise_at - rec.stop, addr.size(), cycles));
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
      if (irq === 1'b1) model.flip_seen(now_index());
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
  endtask

  // Each reset alone in traffic
  task automatic run_resets();
    cor_integration rec;
    logic [12:0] addr[$];
    int at, cycles;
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
    int read_edge, write_edge, at;
    bit read_first;
    logic [12:0] read_only[$] = '{13'h000, 13'h014, 13'h100, 13'h1FC, 13'h1000, 13'h1FFC};
    logic [12:0] unlisted[$] = '{13'h018, 13'h01C, 13'h040, 13'h080, 13'h0FC, 13'h200, 13'h800, 13'hFFC};
    stim_correlated();
    bring_up();

    // reset values and widths
    reg_expect(A_CTRL, 0);
    reg_expect(A_DUMPS, 0);
    reg_expect(A_STATUS, 0);
    reg_expect(A_RELEASE, 0);
    reg_expect(A_SEQ, 0);
    for (int s = 0; s < 8; s++) reg_expect(A_THRESH + 4 * s, 0);
    reg_write(A_CTRL, 32'hFFFF_FFF8);
    reg_expect(A_CTRL, 0);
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

    case (test_name)
      "workload": run_workload();
      "dr1": run_dr1(0);
      "dr1_strobe": run_dr1(1);
      "dr2": run_dr2();
      "dr3": run_dr3();
      "dr4": run_dr4();
      "dr4_offset": run_dr4_offset();
      "dr5": run_dr5();
      "resets": run_resets();
      "gaps": run_gaps();
      "thresh": run_thresh();
      "regs": run_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
