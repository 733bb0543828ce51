// Enables of the RTL top's clock gates after both resets, in four states
module gates_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 4800;
  localparam int LAGS = cor_pkg::LAGS;
  localparam int SEGMENTS = 3;
  localparam int COUNTERS = 64;
  localparam int SHOWN = 24;

  // A dump on a tile's ctl_in reaches its lags through the pass-through
  // register and the group's local copy.
  localparam int DUMP_DELAY = 2;

  localparam int SRAM_GATES = 4;
  localparam int COUNT_GATES = SEGMENTS * COUNTERS;
  localparam int SUM_GATES = 16 * LAGS * 2;
  localparam int GATES = SRAM_GATES + COUNT_GATES + SUM_GATES;

  string test_name = "";
  bit    samples;
  bit    watching = 1'b0;

  // core cycles since both reset pins rose
  int    cycle = 0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // sample ports
  logic [3:0]  x_valid = 4'h0;
  logic [31:0] x_re = 32'h0;
  logic [31:0] x_im = 32'h0;
  logic [3:0]  y_valid = 4'h0;
  logic [31:0] y_re = 32'h0;
  logic [31:0] y_im = 32'h0;

  // AXI ports
  logic [12:0] awaddr = 13'h0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = 32'h0;
  logic        wvalid = 1'b0;
  logic [12:0] araddr = 13'h0;
  logic        arvalid = 1'b0;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        irq;
  logic [7:0]  scan_out;

  chabahar_cor dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .x_valid       (x_valid),
    .x_re          (x_re),
    .x_im          (x_im),
    .y_valid       (y_valid),
    .y_re          (y_re),
    .y_im          (y_im),
    .integ_strobe  (1'b0),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  // axi_clk is clk divided by two, rising edges aligned
  always #0.5 clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  // Gate enables
  logic [SRAM_GATES-1:0]                sram_enable;
  logic [SEGMENTS-1:0][COUNTERS-1:0]    count_enable;
  logic [3:0][3:0][LAGS-1:0][1:0]       sum_enable;
  logic [3:0][3:0]                      tile_dump;

  assign sram_enable = {dut.u_lta.u_sram_3.u_gate.enable, dut.u_lta.u_sram_2.u_gate.enable,
                        dut.u_lta.u_sram_1.u_gate.enable, dut.u_lta.u_sram_0.u_gate.enable};

  for (genvar j = 0; j < SEGMENTS; j++) begin : g_segment
    for (genvar i = 0; i < COUNTERS; i++) begin : g_count
      assign count_enable[j][i] = dut.u_level_counters.g_segment[j].g_count[i].u_count_gate.enable;
    end
  end

  `define TILE_GATES(row, column) \
    assign tile_dump[row][column] = dut.u_tile_``row``_``column``.ctl_in[0]; \
    for (genvar k = 0; k < LAGS; k++) begin : g_lag_``row``_``column`` \
      assign sum_enable[row][column][k] = {dut.u_tile_``row``_``column``.g_lag[k].u_lag.u_high_im_gate.enable, \
                                           dut.u_tile_``row``_``column``.g_lag[k].u_lag.u_high_re_gate.enable}; \
    end

  `TILE_GATES(0, 0)
  `TILE_GATES(0, 1)
  `TILE_GATES(0, 2)
  `TILE_GATES(0, 3)
  `TILE_GATES(1, 0)
  `TILE_GATES(1, 1)
  `TILE_GATES(1, 2)
  `TILE_GATES(1, 3)
  `TILE_GATES(2, 0)
  `TILE_GATES(2, 1)
  `TILE_GATES(2, 2)
  `TILE_GATES(2, 3)
  `TILE_GATES(3, 0)
  `TILE_GATES(3, 1)
  `TILE_GATES(3, 2)
  `TILE_GATES(3, 3)

  `undef TILE_GATES

  // Samples
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  bit          sampling = 1'b0;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  always @(posedge clk) begin
    if (sampling) begin
      x_valid <= 4'hF;
      y_valid <= 4'hF;
      x_re <= random_word();
      x_im <= random_word();
      y_re <= random_word();
      y_im <= random_word();
    end
  end

  // AXI transfers, driven and sampled on falling edges
  task automatic axi_write(logic [12:0] address, logic [31:0] data);
    @(negedge axi_clk);
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do @(negedge axi_clk); while (!s_axi_awready);
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
  endtask

  task automatic axi_read(logic [12:0] address);
    @(negedge axi_clk);
    araddr = address;
    arvalid = 1'b1;
    do @(negedge axi_clk); while (!s_axi_arready);
    @(negedge axi_clk);
    arvalid = 1'b0;
    do @(negedge axi_clk); while (!s_axi_rvalid);
  endtask

  // Integrations of two dumps, CTRL.ENABLE and IRQ_EN set. The first result
  // is read from both SRAMs of the finished buffer (words 0 and 128) and
  // released, and the next integration writes the other buffer, so that all
  // four macros are enabled.
  int result_cycle = -1;

  task automatic integrate();
    axi_write(13'h008, 32'd1);
    axi_write(13'h004, 32'h5);
    wait (irq === 1'b1);
    result_cycle = cycle;
    axi_read(13'h1000);
    axi_read(13'h1200);
    axi_write(13'h010, 32'd1);
  endtask

  // Unknown cycles of each gate, and the first of them
  int  sram_unknown[SRAM_GATES];
  int  sram_open[SRAM_GATES];
  int  sram_first[SRAM_GATES];
  int  count_unknown[SEGMENTS][COUNTERS];
  int  count_first[SEGMENTS][COUNTERS];
  int  sum_unknown[4][4][LAGS][2];
  int  sum_first[4][4][LAGS][2];
  int  sum_before[4][4][LAGS][2];
  int  dump_cycle[4][4];

  initial begin
    foreach (dump_cycle[r, c]) dump_cycle[r][c] = -1;
  end

  // A sum gate may be unknown with samples until the first dump reaches its
  // lag, since the tiles have no reset.
  function automatic bit dumped(int row, int column);
    return dump_cycle[row][column] >= 0 && cycle >= dump_cycle[row][column] + DUMP_DELAY;
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      for (int m = 0; m < SRAM_GATES; m++) begin
        if ($isunknown(sram_enable[m])) begin
          if (sram_unknown[m] == 0) sram_first[m] = cycle;
          sram_unknown[m]++;
        end
        sram_open[m] += sram_enable[m] === 1'b1;
      end

      for (int j = 0; j < SEGMENTS; j++) begin
        for (int i = 0; i < COUNTERS; i++) begin
          if ($isunknown(count_enable[j][i])) begin
            if (count_unknown[j][i] == 0) count_first[j][i] = cycle;
            count_unknown[j][i]++;
          end
        end
      end

      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          if (dump_cycle[r][c] < 0 && tile_dump[r][c] === 1'b1) dump_cycle[r][c] = cycle;
          for (int k = 0; k < LAGS; k++) begin
            for (int part = 0; part < 2; part++) begin
              if (!$isunknown(sum_enable[r][c][k][part])) continue;
              if (samples && !dumped(r, c)) begin
                sum_before[r][c][k][part]++;
              end else begin
                if (sum_unknown[r][c][k][part] == 0) sum_first[r][c][k][part] = cycle;
                sum_unknown[r][c][k][part]++;
              end
            end
          end
        end
      end

      cycle++;
    end
  end

  // Report
  int misses = 0;
  int gates_unknown = 0;

  function automatic void miss(string text);
    if (misses < SHOWN) $display("MISS: %s", text);
    misses++;
  endfunction

  function automatic void report();
    string part_name[2] = '{"re", "im"};
    int    longest_before = 0;

    for (int m = 0; m < SRAM_GATES; m++) begin
      if (sram_unknown[m] == 0) continue;
      gates_unknown++;
      miss($sformatf("dut.u_lta.u_sram_%0d.u_gate.enable unknown in %0d of %0d core cycles after reset, first at cycle %0d",
                     m, sram_unknown[m], WATCH_CYCLES, sram_first[m]));
    end

    for (int j = 0; j < SEGMENTS; j++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_unknown[j][i] == 0) continue;
        gates_unknown++;
        miss($sformatf("dut.u_level_counters.g_segment[%0d].g_count[%0d].u_count_gate.enable unknown in %0d of %0d core cycles after reset, first at cycle %0d",
                       j, i, count_unknown[j][i], WATCH_CYCLES, count_first[j][i]));
      end
    end

    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        int fewest = WATCH_CYCLES;
        int most = 0;

        for (int k = 0; k < LAGS; k++) begin
          for (int part = 0; part < 2; part++) begin
            fewest = sum_before[r][c][k][part] < fewest ? sum_before[r][c][k][part] : fewest;
            most = sum_before[r][c][k][part] > most ? sum_before[r][c][k][part] : most;
            if (sum_unknown[r][c][k][part] == 0) continue;
            gates_unknown++;
            miss($sformatf("dut.u_tile_%0d_%0d.g_lag[%0d].u_lag.u_high_%s_gate.enable unknown in %0d core cycles %s, first at cycle %0d",
                           r, c, k, part_name[part], sum_unknown[r][c][k][part],
                           samples ? $sformatf("after its tile's first dump (cycle %0d)", dump_cycle[r][c])
                                   : $sformatf("of %0d after reset", WATCH_CYCLES),
                           sum_first[r][c][k][part]));
          end
        end

        if (samples) begin
          longest_before = most > longest_before ? most : longest_before;
          if (dump_cycle[r][c] < 0)
            miss($sformatf("u_tile_%0d_%0d saw no dump in %0d core cycles after reset", r, c, WATCH_CYCLES));
          else
            $display("tile %0d %0d: first dump at cycle %0d, sum gates unknown in %0d to %0d cycles before it reached them",
                     r, c, dump_cycle[r][c], fewest, most);
        end
      end
    end

    $display("SRAM gates enabled in %0d, %0d, %0d and %0d cycles",
             sram_open[0], sram_open[1], sram_open[2], sram_open[3]);
    if (samples && result_cycle < 0)
      miss($sformatf("no integration result (irq) in %0d core cycles after reset", WATCH_CYCLES));
    else if (samples)
      $display("integration result at cycle %0d", result_cycle);

    if (misses > SHOWN)
      $display("MISS: %0d more not listed", misses - SHOWN);

    if (misses == 0)
      $display("PASS check-gates-xprop: %s: %0d gate enables known after reset over %0d core cycles (%0d SRAM, %0d counter, %0d sum gates)%s",
               test_name, GATES, WATCH_CYCLES, SRAM_GATES, COUNT_GATES, SUM_GATES,
               samples ? $sformatf("; sum gates unknown up to %0d cycles before their tile's first dump", longest_before) : "");
    else
      $display("FAIL check-gates-xprop: %s: %0d of %0d gate enables unknown after reset over %0d core cycles, %0d misses",
               test_name, gates_unknown, GATES, WATCH_CYCLES, misses);
  endfunction

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "idle" && test_name != "samples") begin
      $display("FAIL check-gates-xprop: no run '%s'; +test=idle or +test=samples", test_name);
      $finish;
    end
    samples = test_name == "samples";

    repeat (RESET_CYCLES) @(posedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    sampling <= samples;
    watching <= 1'b1;

    if (samples)
      fork
        integrate();
      join_none
    wait (cycle == WATCH_CYCLES);
    watching = 1'b0;

    report();
    $finish;
  end
endmodule
