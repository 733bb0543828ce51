// Level counts of the whole top past 2^18 samples in one integration, read from COUNT

module level_counts_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DUMP = 1024;
  localparam int GUARD = 48;
  localparam int FLIP_LIMIT = 600;
  localparam int COUNTERS = 64;
  localparam int GROUPS = 16;
  localparam int PAST = 1 << 18;

  // Each stream component has to give all four codes more than 2^18
  // samples, so the integration takes 4 x 2^18 samples and one window more.
  localparam int DUMPS = 4 * PAST / DUMP + 1;
  localparam int LENGTH = DUMPS * DUMP;
  localparam int WATCHDOG = LENGTH + 20000;

  localparam logic [12:0] A_CTRL = 13'h004;
  localparam logic [12:0] A_DUMPS = 13'h008;
  localparam logic [12:0] A_STATUS = 13'h00C;
  localparam logic [12:0] A_SEQ = 13'h014;
  localparam logic [12:0] A_THRESH = 13'h020;
  localparam logic [12:0] A_COUNT = 13'h100;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] IRQ_EN = 32'h4;

  // clocks and edge count
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int pcount = 0;
  real period_ns;

  // design ports
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [3:0]  x_valid = '0;
  logic [31:0] x_re = '0;
  logic [31:0] x_im = '0;
  logic [3:0]  y_valid = '0;
  logic [31:0] y_re = '0;
  logic [31:0] y_im = '0;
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
  logic [7:0]  scan_out;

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
    .integ_strobe   (1'b0),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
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

  // ---------------------------------------------------------------------
  // Clocks: axi_clk rises with every second rising edge of clk

  initial begin
    real high_ns, low_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      pcount = pcount + 1;
      clk = 1'b1;
      axi_clk = pcount[0];
      #(high_ns);
      clk = 1'b0;
    end
  end

  task automatic late();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  // ---------------------------------------------------------------------
  // Reporting

  bit core_live = 0;
  int core_base = 0;
  int errors = 0;

  function automatic int now_index();
    return pcount - 1 - core_base;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("%t FAIL level_counts (index %0d): %s", $realtime, core_live ? now_index() : -1, text);
  endfunction

  function automatic string counter_name(int i);
    return $sformatf("COUNT[%0d] stream %0d %s code %0d", i, i / 8, (i % 8) >= 4 ? "im" : "re", i % 4);
  endfunction

  // ---------------------------------------------------------------------
  // Stimulus
  //
  // Group g = 2 * stream + part sends its four codes in turn through the
  // integration, code (g + k) % 4 in phase k, each for 2^18 samples and a
  // share of the last window. The shares differ in all 64 counters, so that
  // a count read from the wrong word or segment cannot match.

  localparam int SHARES[4] = '{64, 192, 320, 448};

  int thresholds[8] = '{1, 17, 40, 63, 64, 90, 115, 127};
  int phase_end[GROUPS][4];
  int expected[COUNTERS];
  int start = -1;
  int stop = -1;
  int driven = 0;

  function automatic int share(int g, int code);
    return SHARES[(code + g) % 4] + (code < 2 ? 2 * g : -2 * g);
  endfunction

  initial begin
    foreach (expected[i]) expected[i] = 0;
    for (int g = 0; g < GROUPS; g++) begin
      int total;
      total = 0;
      for (int k = 0; k < 4; k++) begin
        total += PAST + share(g, (g + k) % 4);
        phase_end[g][k] = total;
      end
      if (total != LENGTH) $fatal(1, "bench: group %0d plans %0d samples, not %0d", g, total, LENGTH);
    end
  end

  // The two ends of each code's range at threshold T, in turn, so that
  // every compare of the requantizer sits at its edge.
  function automatic logic [7:0] value_of(int code, int threshold, bit other);
    case (code)
      0: return other ? 8'(threshold - 1) : 8'd0;
      1: return other ? 8'd127 : 8'(threshold);
      2: return other ? 8'(-threshold) : 8'hFF;
      default: return other ? 8'h80 : 8'(-threshold - 1);
    endcase
  endfunction

  // Outside the integration the codes rotate and one sample in five is
  // invalid, so that a count that takes in a sample before the start or
  // after the end shows.
  always @(negedge clk) begin
    int n, j;
    bit counted;
    logic [7:0] valid;
    logic [7:0][7:0] part_re;
    logic [7:0][7:0] part_im;

    n = pcount - core_base;
    j = n - start;
    counted = core_live && start >= 0 && j >= 0 && j < LENGTH;
    for (int s = 0; s < 8; s++) begin
      valid[s] = counted || (n + s) % 5 != 0;
      for (int part = 0; part < 2; part++) begin
        int g, code, k;
        logic [7:0] value;
        g = 2 * s + part;
        if (counted) begin
          k = 0;
          while (j >= phase_end[g][k]) k++;
          code = (g + k) % 4;
          expected[8 * s + 4 * part + code]++;
        end else begin
          code = (n + g) % 4;
        end
        value = value_of(code, thresholds[s], n[0] ^ part);
        if (part == 0) part_re[s] = value;
        else part_im[s] = value;
      end
    end
    driven += counted;

    x_valid = valid[3:0];
    y_valid = valid[7:4];
    x_re = part_re[3:0];
    x_im = part_im[3:0];
    y_re = part_re[7:4];
    y_im = part_im[7:4];
  end

  // ---------------------------------------------------------------------
  // Register access

  task automatic write(input logic [12:0] addr, input logic [31:0] data, output int at);
    logic [1:0] resp;
    int edge_at;
    bit ok;
    master.write(addr, data, resp, edge_at, ok);
    at = edge_at - core_base;
    if (!ok || resp !== 2'b00) fail($sformatf("write of %h to %h answered %b", data, addr, resp));
  endtask

  task automatic read(input logic [12:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int edge_at, flags;
    master.read(addr, data, resp, edge_at, flags);
    if (flags != 0 || resp !== 2'b00) fail($sformatf("read of %h answered %b (flags %0d)", addr, resp, flags));
  endtask

  task automatic wait_index(int target);
    while (now_index() < target) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Run

  task automatic finish_run();
    $display("FIGURE cycles %0d", pcount);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("FAIL level_counts: %0d checks failed", errors);
      $display("BENCH FAIL");
      $error("level_counts: %0d checks failed", errors);
    end
    $finish;
  endtask

  initial begin
    wait (pcount >= WATCHDOG);
    fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG));
    finish_run();
  end

  initial begin
    logic [12:0] addr[$];
    logic [31:0] data[$];
    logic [1:0] resp[$];
    int edge_at[$];
    int flags[$];
    logic [31:0] word;
    int at, cycles, smallest, largest;

    // AXI reset released first, the core's four axi_clk cycles later
    repeat (20) @(posedge axi_clk);
    late();
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    late();
    rst_n = 1'b1;
    core_base = pcount + 3;
    core_live = 1;

    // thresholds, N and the enable, all before the first boundary
    for (int s = 0; s < 8; s++) write(A_THRESH + 4 * s, thresholds[s], at);
    write(A_DUMPS, DUMPS - 1, at);
    write(A_CTRL, ENABLE | IRQ_EN, at);
    start = (at / DUMP + 1) * DUMP;
    stop = start + LENGTH;
    if (start - at <= GUARD || (at >= DUMP && at % DUMP <= GUARD))
      fail($sformatf("bench: the enable landed at %0d, too near a boundary", at));
    $display("level_counts: integration %0d..%0d, N = %0d", start, stop, DUMPS);

    // the flip raises irq within FLIP_LIMIT cycles of the end
    wait_index(stop);
    if (irq !== 1'b0) fail("irq high before the end of the first integration");
    while (irq !== 1'b1 && now_index() < stop + FLIP_LIMIT + 16) late();
    if (irq !== 1'b1) fail($sformatf("no interrupt within %0d cycles of the end %0d", FLIP_LIMIT + 16, stop));

    // one kept result, the next integration already running
    read(A_SEQ, word);
    if (word !== 32'd1) fail($sformatf("SEQ %h, not 1", word));
    read(A_STATUS, word);
    if (word !== 32'h9) fail($sformatf("STATUS %h, not READY and BUSY alone", word));

    for (int i = 0; i < COUNTERS; i++) addr.push_back(A_COUNT + 4 * i);
    master.read_burst(addr, data, resp, edge_at, flags, cycles);
    smallest = LENGTH;
    largest = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (expected[i] <= PAST) fail($sformatf("bench: %s drove only %0d samples", counter_name(i), expected[i]));
      if (expected[i] < smallest) smallest = expected[i];
      if (expected[i] > largest) largest = expected[i];
      if (flags[i] != 0 || resp[i] !== 2'b00) fail($sformatf("%s read answered %b", counter_name(i), resp[i]));
      else if (data[i] !== 32'(expected[i]))
        fail($sformatf("%s read %0d (%h), not %0d (%h)", counter_name(i), data[i], data[i], expected[i],
                       expected[i]));
    end
    if (driven != LENGTH) fail($sformatf("bench: %0d samples driven inside the integration, not %0d", driven, LENGTH));
    $display("level_counts: %0d counts compared, %0d to %0d, %0d samples of each stream", COUNTERS, smallest,
             largest, driven);
    finish_run();
  end

endmodule
