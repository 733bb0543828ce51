// Chabahar-COR top: sample pipeline, 4 x 4 correlator tiles, accumulator,
// integration control and the AXI4-Lite slave.
module chabahar_cor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic [3:0]  x_valid,
  input  logic [31:0] x_re,
  input  logic [31:0] x_im,
  input  logic [3:0]  y_valid,
  input  logic [31:0] y_re,
  input  logic [31:0] y_im,
  input  logic        integ_strobe,

  input  logic [12:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [12:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic core_rst;
  logic axi_sync_rst_n;
  logic core_axi_rst_n;
  logic core_quiet;

  core_reset u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .slave_quiet (core_quiet),
    .rst_n_out   (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_sync_rst_n)
  );

  // The AXI slave stops taking transfers when rst_n falls, through a
  // synchronizer of its own clock, and tells the core reset when it is quiet.
  reset_sync u_core_reset_axi (
    .clk       (axi_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_axi_rst_n)
  );

  assign core_rst = ~core_rst_n;

  // Control and status
  logic          enable;
  logic          align;
  logic [13:0]   dumps;
  logic [63:0]   thresholds;
  logic [2:0]    status_clear;
  logic          ready;
  logic          overrun;
  logic          abandoned;
  logic          busy;
  logic [31:0]   seq;
  logic [15:0]   dropped;
  logic          sample_enable;
  logic [1:0]    ctl_req;
  logic          readout_start;
  logic [1:0]    readout_mode;
  logic          readout_flip;
  logic          flip;
  logic          count_clear;
  logic          count_snap;
  logic [1599:0] counts;
  logic          buf_rd_req;
  logic [9:0]    buf_rd_word;
  logic [31:0]   buf_rd_data;

  integration_ctrl u_integration_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .integ_strobe  (integ_strobe),
    .axi_reset     (~axi_sync_rst_n),
    .enable        (enable),
    .align         (align),
    .dumps         (dumps),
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

  axi_slave u_axi_slave (
    .clk           (axi_clk),
    .rst_n         (axi_sync_rst_n),
    .core_rst_n    (core_axi_rst_n),
    .core_quiet    (core_quiet),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .enable        (enable),
    .align         (align),
    .dumps         (dumps),
    .thresholds    (thresholds),
    .status_clear  (status_clear),
    .ready         (ready),
    .overrun       (overrun),
    .abandoned     (abandoned),
    .busy          (busy),
    .seq           (seq),
    .dropped       (dropped),
    .counts        (counts),
    .buf_rd_req    (buf_rd_req),
    .buf_rd_word   (buf_rd_word),
    .buf_rd_data   (buf_rd_data)
  );

  // Sample pipeline and level counts
  logic [39:0] codes;
  logic [19:0] x_row;
  logic [19:0] y_column;
  logic [7:0]  ctl_column;

  stream_pipe u_stream_pipe (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .x_valid       (x_valid),
    .x_re          (x_re),
    .x_im          (x_im),
    .y_valid       (y_valid),
    .y_re          (y_re),
    .y_im          (y_im),
    .thresholds    (thresholds),
    .sample_enable (sample_enable),
    .ctl_req       (ctl_req),
    .codes         (codes),
    .x_row         (x_row),
    .y_column      (y_column),
    .ctl_column    (ctl_column)
  );

  level_counters u_level_counters (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .codes       (codes),
    .count_clear (count_clear),
    .count_snap  (count_snap),
    .counts      (counts)
  );

  // Tile array. Index [r][c] of a link is the input of tile (r, c), so X
  // links run to column 4, Y, control and scan up links to row 4, and the
  // chain runs down from row 4, which is tied low.
  wire [3:0][4:0][4:0] x_link;
  wire [4:0][3:0][4:0] y_link;
  wire [4:0][3:0][1:0] ctl_link;
  wire [4:0][3:0][7:0] chain_link;
  wire [4:0][3:0]      scan_up;
  wire [4:0][3:0]      scan_down;

  for (genvar k = 0; k < 4; k++) begin : g_edge
    assign x_link[k][0] = x_row[5*k +: 5];
    assign y_link[0][k] = y_column[5*k +: 5];
    assign ctl_link[0][k] = ctl_column[2*k +: 2];
    assign chain_link[4][k] = 8'd0;
    assign scan_up[0][k] = scan_in[k];
    assign scan_down[4][k] = scan_up[4][k];
    assign scan_out[k] = scan_down[0][k];
  end

  // chains 4 to 7 hold the top registers and are stitched in the layout
  assign scan_out[7:4] = 4'd0;

  cor_tile u_tile_0_0 (
    .clk       (clk),
    .x_in      (x_link[0][0]),
    .x_out     (x_link[0][1]),
    .y_in      (y_link[0][0]),
    .y_out     (y_link[1][0]),
    .ctl_in    (ctl_link[0][0]),
    .ctl_out   (ctl_link[1][0]),
    .chain_in  (chain_link[1][0]),
    .chain_out (chain_link[0][0]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[1][0], scan_up[0][0]}),
    .scan_out  ({scan_down[0][0], scan_up[1][0]})
  );

  cor_tile u_tile_0_1 (
    .clk       (clk),
    .x_in      (x_link[0][1]),
    .x_out     (x_link[0][2]),
    .y_in      (y_link[0][1]),
    .y_out     (y_link[1][1]),
    .ctl_in    (ctl_link[0][1]),
    .ctl_out   (ctl_link[1][1]),
    .chain_in  (chain_link[1][1]),
    .chain_out (chain_link[0][1]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[1][1], scan_up[0][1]}),
    .scan_out  ({scan_down[0][1], scan_up[1][1]})
  );

  cor_tile u_tile_0_2 (
    .clk       (clk),
    .x_in      (x_link[0][2]),
    .x_out     (x_link[0][3]),
    .y_in      (y_link[0][2]),
    .y_out     (y_link[1][2]),
    .ctl_in    (ctl_link[0][2]),
    .ctl_out   (ctl_link[1][2]),
    .chain_in  (chain_link[1][2]),
    .chain_out (chain_link[0][2]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[1][2], scan_up[0][2]}),
    .scan_out  ({scan_down[0][2], scan_up[1][2]})
  );

  cor_tile u_tile_0_3 (
    .clk       (clk),
    .x_in      (x_link[0][3]),
    .x_out     (x_link[0][4]),
    .y_in      (y_link[0][3]),
    .y_out     (y_link[1][3]),
    .ctl_in    (ctl_link[0][3]),
    .ctl_out   (ctl_link[1][3]),
    .chain_in  (chain_link[1][3]),
    .chain_out (chain_link[0][3]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[1][3], scan_up[0][3]}),
    .scan_out  ({scan_down[0][3], scan_up[1][3]})
  );

  cor_tile u_tile_1_0 (
    .clk       (clk),
    .x_in      (x_link[1][0]),
    .x_out     (x_link[1][1]),
    .y_in      (y_link[1][0]),
    .y_out     (y_link[2][0]),
    .ctl_in    (ctl_link[1][0]),
    .ctl_out   (ctl_link[2][0]),
    .chain_in  (chain_link[2][0]),
    .chain_out (chain_link[1][0]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[2][0], scan_up[1][0]}),
    .scan_out  ({scan_down[1][0], scan_up[2][0]})
  );

  cor_tile u_tile_1_1 (
    .clk       (clk),
    .x_in      (x_link[1][1]),
    .x_out     (x_link[1][2]),
    .y_in      (y_link[1][1]),
    .y_out     (y_link[2][1]),
    .ctl_in    (ctl_link[1][1]),
    .ctl_out   (ctl_link[2][1]),
    .chain_in  (chain_link[2][1]),
    .chain_out (chain_link[1][1]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[2][1], scan_up[1][1]}),
    .scan_out  ({scan_down[1][1], scan_up[2][1]})
  );

  cor_tile u_tile_1_2 (
    .clk       (clk),
    .x_in      (x_link[1][2]),
    .x_out     (x_link[1][3]),
    .y_in      (y_link[1][2]),
    .y_out     (y_link[2][2]),
    .ctl_in    (ctl_link[1][2]),
    .ctl_out   (ctl_link[2][2]),
    .chain_in  (chain_link[2][2]),
    .chain_out (chain_link[1][2]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[2][2], scan_up[1][2]}),
    .scan_out  ({scan_down[1][2], scan_up[2][2]})
  );

  cor_tile u_tile_1_3 (
    .clk       (clk),
    .x_in      (x_link[1][3]),
    .x_out     (x_link[1][4]),
    .y_in      (y_link[1][3]),
    .y_out     (y_link[2][3]),
    .ctl_in    (ctl_link[1][3]),
    .ctl_out   (ctl_link[2][3]),
    .chain_in  (chain_link[2][3]),
    .chain_out (chain_link[1][3]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[2][3], scan_up[1][3]}),
    .scan_out  ({scan_down[1][3], scan_up[2][3]})
  );

  cor_tile u_tile_2_0 (
    .clk       (clk),
    .x_in      (x_link[2][0]),
    .x_out     (x_link[2][1]),
    .y_in      (y_link[2][0]),
    .y_out     (y_link[3][0]),
    .ctl_in    (ctl_link[2][0]),
    .ctl_out   (ctl_link[3][0]),
    .chain_in  (chain_link[3][0]),
    .chain_out (chain_link[2][0]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[3][0], scan_up[2][0]}),
    .scan_out  ({scan_down[2][0], scan_up[3][0]})
  );

  cor_tile u_tile_2_1 (
    .clk       (clk),
    .x_in      (x_link[2][1]),
    .x_out     (x_link[2][2]),
    .y_in      (y_link[2][1]),
    .y_out     (y_link[3][1]),
    .ctl_in    (ctl_link[2][1]),
    .ctl_out   (ctl_link[3][1]),
    .chain_in  (chain_link[3][1]),
    .chain_out (chain_link[2][1]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[3][1], scan_up[2][1]}),
    .scan_out  ({scan_down[2][1], scan_up[3][1]})
  );

  cor_tile u_tile_2_2 (
    .clk       (clk),
    .x_in      (x_link[2][2]),
    .x_out     (x_link[2][3]),
    .y_in      (y_link[2][2]),
    .y_out     (y_link[3][2]),
    .ctl_in    (ctl_link[2][2]),
    .ctl_out   (ctl_link[3][2]),
    .chain_in  (chain_link[3][2]),
    .chain_out (chain_link[2][2]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[3][2], scan_up[2][2]}),
    .scan_out  ({scan_down[2][2], scan_up[3][2]})
  );

  cor_tile u_tile_2_3 (
    .clk       (clk),
    .x_in      (x_link[2][3]),
    .x_out     (x_link[2][4]),
    .y_in      (y_link[2][3]),
    .y_out     (y_link[3][3]),
    .ctl_in    (ctl_link[2][3]),
    .ctl_out   (ctl_link[3][3]),
    .chain_in  (chain_link[3][3]),
    .chain_out (chain_link[2][3]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[3][3], scan_up[2][3]}),
    .scan_out  ({scan_down[2][3], scan_up[3][3]})
  );

  cor_tile u_tile_3_0 (
    .clk       (clk),
    .x_in      (x_link[3][0]),
    .x_out     (x_link[3][1]),
    .y_in      (y_link[3][0]),
    .y_out     (y_link[4][0]),
    .ctl_in    (ctl_link[3][0]),
    .ctl_out   (ctl_link[4][0]),
    .chain_in  (chain_link[4][0]),
    .chain_out (chain_link[3][0]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[4][0], scan_up[3][0]}),
    .scan_out  ({scan_down[3][0], scan_up[4][0]})
  );

  cor_tile u_tile_3_1 (
    .clk       (clk),
    .x_in      (x_link[3][1]),
    .x_out     (x_link[3][2]),
    .y_in      (y_link[3][1]),
    .y_out     (y_link[4][1]),
    .ctl_in    (ctl_link[3][1]),
    .ctl_out   (ctl_link[4][1]),
    .chain_in  (chain_link[4][1]),
    .chain_out (chain_link[3][1]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[4][1], scan_up[3][1]}),
    .scan_out  ({scan_down[3][1], scan_up[4][1]})
  );

  cor_tile u_tile_3_2 (
    .clk       (clk),
    .x_in      (x_link[3][2]),
    .x_out     (x_link[3][3]),
    .y_in      (y_link[3][2]),
    .y_out     (y_link[4][2]),
    .ctl_in    (ctl_link[3][2]),
    .ctl_out   (ctl_link[4][2]),
    .chain_in  (chain_link[4][2]),
    .chain_out (chain_link[3][2]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[4][2], scan_up[3][2]}),
    .scan_out  ({scan_down[3][2], scan_up[4][2]})
  );

  cor_tile u_tile_3_3 (
    .clk       (clk),
    .x_in      (x_link[3][3]),
    .x_out     (x_link[3][4]),
    .y_in      (y_link[3][3]),
    .y_out     (y_link[4][3]),
    .ctl_in    (ctl_link[3][3]),
    .ctl_out   (ctl_link[4][3]),
    .chain_in  (chain_link[4][3]),
    .chain_out (chain_link[3][3]),
    .scan_en   (scan_en),
    .scan_in   ({scan_down[4][3], scan_up[3][3]}),
    .scan_out  ({scan_down[3][3], scan_up[4][3]})
  );

  // Long-term accumulator
  logic [3:0][7:0] chain_byte;

  assign chain_byte = chain_link[0];

  lta u_lta (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .chain_byte    (chain_byte),
    .readout_start (readout_start),
    .readout_mode  (readout_mode),
    .readout_flip  (readout_flip),
    .flip          (flip),
    .buf_rd_req    (buf_rd_req),
    .buf_rd_word   (buf_rd_word),
    .buf_rd_data   (buf_rd_data)
  );

endmodule
