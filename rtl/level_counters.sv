// Level counts of the running integration and the snapshot that COUNT reads.
// Counter i = 8 * stream + 4 * part + code counts the valid samples whose
// component part (0 real, 1 imaginary) has that level code. The counters
// restart at the sample that starts an integration, and the sample that ends
// a kept one copies them into the snapshot bank, whose clock is gated.
//
// Each counter is cut into segments of at most 9 bits, each behind a clock
// gate of its own, so that the upper segments are clocked only when the
// count reaches them. A segment counts in the cycle in which the sample
// counts and every segment below it holds all ones, so the whole count
// steps at one edge, and the snapshot copies all 25 bits of every counter
// at one edge.
module level_counters (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [39:0]   codes,
  input  logic          count_clear,
  input  logic          count_snap,
  output logic [1599:0] counts
);

  localparam int BITS = 25;
  localparam int SEGMENT = 9;
  localparam int SEGMENTS = (BITS + SEGMENT - 1) / SEGMENT;

  // Level decode, restart and snapshot, one stage ahead of the counters
  logic [63:0] hit;
  logic        restart;
  logic        snap;

  for (genvar s = 0; s < 8; s++) begin : g_decode
    for (genvar p = 0; p < 2; p++) begin : g_part
      for (genvar c = 0; c < 4; c++) begin : g_code
        always_ff @(posedge clk) begin
          hit[8*s + 4*p + c] <= codes[5*s + 4] & (codes[5*s + 2*(1-p) +: 2] == 2'(c));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
      snap <= 1'b0;
    end else begin
      restart <= count_clear;
      snap <= count_snap;
    end
  end

  // step[j][i]: counter i counts into segment j in this cycle.
  // full[j][i]: segment j of counter i holds all ones.
  logic [SEGMENTS-1:0][63:0] step;
  logic [SEGMENTS-1:0][63:0] full;
  logic [63:0][BITS-1:0]     count_value;

  assign step[0] = hit;

  for (genvar j = 0; j < SEGMENTS; j++) begin : g_segment
    localparam int LOW = SEGMENT * j;
    localparam int WIDTH = (BITS - LOW < SEGMENT) ? BITS - LOW : SEGMENT;

    logic [63:0][WIDTH-1:0] count;

    if (j > 0) begin : g_step
      assign step[j] = step[j-1] & full[j-1];
    end

    for (genvar i = 0; i < 64; i++) begin : g_count
      // A segment is clocked only when it counts, restarts or is reset, and
      // its next state assumes a count, so a pulse without cause shows as a
      // wrong count.
      logic count_clk;

      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (!rst_n | restart | step[j][i]),
        .test_enable (scan_en),
        .gclk        (count_clk)
      );

      // The restarting sample counts into the first segment only.
      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          count[i] <= '0;
        end else if (restart) begin
          count[i] <= (j == 0) ? WIDTH'(hit[i]) : '0;
        end else begin
          count[i] <= count[i] + 1'b1;
        end
      end

      assign full[j][i] = &count[i];
      assign count_value[i][LOW +: WIDTH] = count[i];
    end
  end

  // Snapshot bank, a clock gate for each stream's eight counters
  for (genvar s = 0; s < 8; s++) begin : g_snap
    logic                 snap_clk;
    logic [7:0][BITS-1:0] bank;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (snap),
      .test_enable (scan_en),
      .gclk        (snap_clk)
    );

    always_ff @(posedge snap_clk) begin
      bank <= count_value[8*s +: 8];
    end

    assign counts[BITS*8*s +: BITS*8] = bank;
  end

endmodule
