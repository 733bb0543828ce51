// DROPPED of integration_ctrl through its whole range, with every boundary a drop
module dropped_count_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DUMP = 1024;
  localparam int TOP = 'hFFFF;
  localparam int EXTRA_DROPS = 3;
  localparam longint WATCHDOG = longint'(TOP + 8) * DUMP;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flip = 1'b0;
  logic [2:0]  status_clear = 3'b000;

  logic        sample_enable;
  logic [1:0]  ctl_req;
  logic        readout_start;
  logic [1:0]  readout_mode;
  logic        readout_flip;
  logic        count_clear;
  logic        count_snap;
  logic        ready;
  logic        overrun;
  logic        abandoned;
  logic        busy;
  logic [31:0] seq;
  logic [15:0] dropped;

  // N = 1 back to back, and READY never released once set
  integration_ctrl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .integ_strobe  (1'b0),
    .axi_reset     (1'b0),
    .enable        (1'b1),
    .align         (1'b0),
    .dumps         (14'd0),
    .flip          (flip),
    .status_clear  (status_clear),
    .sample_enable (sample_enable),
    .ctl_req       (ctl_req),
    .readout_start (readout_start),
    .readout_mode  (readout_mode),
    .readout_flip  (readout_flip),
    .count_clear   (count_clear),
    .count_snap    (count_snap),
    .ready         (ready),
    .overrun       (overrun),
    .abandoned     (abandoned),
    .busy          (busy),
    .seq           (seq),
    .dropped       (dropped)
  );

  always #0.5 clk = ~clk;

  // rising edges since the start; the checks run on falling edges
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("FAIL dropped_count (edge %0d, DROPPED %0d): %s", cycle, dropped, text);
  endfunction

  // Every change of DROPPED is one up, comes with OVERRUN and lands exactly
  // DUMP edges after the one before; at the top it never moves again.
  bit     watching = 0;
  int     last = 0;
  longint last_edge = -1;
  int     top_drops = 0;

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(dropped)) begin
        fail("unknown bits");
      end else if (dropped != last) begin
        if (last == TOP) fail("moved off the top");
        else if (dropped != last + 1) fail($sformatf("went from %0d", last));
        else if (last_edge >= 0 && cycle - last_edge != DUMP)
          fail($sformatf("counted %0d edges after the last drop, not %0d", cycle - last_edge, DUMP));
        if (overrun !== 1'b1) fail("counted without OVERRUN");
        last = dropped;
        last_edge = cycle;
      end else if (last != TOP && last_edge >= 0 && cycle - last_edge > DUMP) begin
        fail($sformatf("no drop %0d edges after the last one", cycle - last_edge));
        last_edge = cycle;
      end
    end
  end

  task automatic wait_edge(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // A STATUS clear of OVERRUN as the AXI side sends it, high for two core
  // edges, so that it acts at rising edge 'target'
  task automatic clear_overrun(longint target);
    wait_edge(target - 1);
    status_clear[1] = 1'b1;
    wait_edge(target + 1);
    status_clear[1] = 1'b0;
  endtask

  task automatic expect_overrun(longint at, logic value, string when);
    wait_edge(at);
    if (overrun !== value) fail($sformatf("OVERRUN %b %s", overrun, when));
  endtask

  initial begin
    wait (cycle >= WATCHDOG + 8 * DUMP);
    fail("watchdog");
    $display("FAIL dropped_count: %0d checks failed", errors);
    $error("dropped_count failed");
    $finish;
  end

  initial begin
    longint drop_edge;

    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    flip = 1'b1;
    @(negedge clk);
    flip = 1'b0;
    if (dropped !== 16'd0) fail("not 0 after the reset");
    watching = 1;

    // first drop, then the clears one edge before, at and one edge after a drop
    while (last == 0 && cycle < 4 * DUMP) @(negedge clk);
    if (last != 1) begin
      fail("no drop within four dumps");
      $finish;
    end
    drop_edge = last_edge + DUMP;

    fork
      clear_overrun(drop_edge - 1);
      begin
        expect_overrun(drop_edge - 1, 1'b0, "after a clear one edge ahead of the drop");
        expect_overrun(drop_edge, 1'b1, "at the drop after the clear");
      end
    join
    drop_edge += DUMP;

    fork
      clear_overrun(drop_edge);
      for (longint at = drop_edge - 2; at <= drop_edge + 2; at++)
        expect_overrun(at, 1'b1, "with a clear in the cycle of the drop");
    join
    drop_edge += DUMP;

    fork
      clear_overrun(drop_edge + 1);
      begin
        expect_overrun(drop_edge, 1'b1, "at the drop before the clear");
        expect_overrun(drop_edge + 1, 1'b0, "after a clear one edge after the drop");
        expect_overrun(drop_edge + DUMP - 1, 1'b0, "until the next drop");
      end
    join
    if (dropped !== 16'd4) fail("the clears changed the count");

    // up to the top; we show progress at each power of two
    for (int mark = 16; mark <= 'h10000; mark *= 2) begin
      while (last < mark - 1 && errors == 0 && cycle < WATCHDOG) @(negedge clk);
      if (errors != 0 || cycle >= WATCHDOG) break;
      $display("dropped_count: DROPPED %0d at edge %0d", last, cycle);
    end
    if (last != TOP) fail("the top was not reached");

    // It stays at the top while the drops go on; a clear before each shows
    // that they still come.
    drop_edge = last_edge;
    for (int i = 0; i < EXTRA_DROPS; i++) begin
      clear_overrun(drop_edge + 1);
      expect_overrun(drop_edge + 2, 1'b0, "after a clear at the top");
      drop_edge += DUMP;
      expect_overrun(drop_edge, 1'b1, "at a drop at the top");
      top_drops++;
    end
    if (dropped !== 16'hFFFF) fail("left the top");

    // rst_n alone brings it back to 0, and no drop comes without READY
    rst_n = 1'b0;
    watching = 0;
    repeat (16) @(negedge clk);
    if (dropped !== 16'd0 || overrun !== 1'b0) fail("not cleared by rst_n");
    rst_n = 1'b1;
    wait_edge(cycle + 3 * DUMP);
    if (dropped !== 16'd0) fail("counted after the reset with READY low");

    if (errors == 0) begin
      $display("PASS dropped_count: DROPPED counted 0 to %0d one drop at a time, held there for %0d more, cleared by rst_n only",
               TOP, top_drops);
    end else begin
      $display("FAIL dropped_count: %0d checks failed", errors);
      $error("dropped_count failed");
    end
    $finish;
  end
endmodule
