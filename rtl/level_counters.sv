// Level counts of the running integration and the snapshot that COUNT reads.
// Counter i = 8 * stream + 4 * part + code counts the valid samples whose
// component part (0 real, 1 imaginary) has that level code. The counters
// restart at the sample that starts an integration, and the sample that ends
// a kept one copies them into the snapshot bank, whose clock is gated.
//
// A 25-bit increment is too deep for the period, so each counter is cut into
// segments of at most 9 bits. A segment's carry is registered and the next
// segment adds it one cycle later, with its clear and snapshot delayed by
// the same cycle, so segment j always holds the samples taken up to j cycles
// before. The segments of one snapshot therefore land on successive cycles.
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

  // Level decode, one stage ahead of the counters
  logic [63:0]         hit;
  logic [SEGMENTS-1:0] clear_stage;
  logic [SEGMENTS-1:0] snap_stage;
  logic [SEGMENTS-2:0][63:0] carry;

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
      clear_stage <= '0;
      snap_stage <= '0;
    end else begin
      clear_stage <= {clear_stage[SEGMENTS-2:0], count_clear};
      snap_stage <= {snap_stage[SEGMENTS-2:0], count_snap};
    end
  end

  // Counter segments and their snapshot, a clock gate for each segment of
  // each stream's eight counters
  for (genvar j = 0; j < SEGMENTS; j++) begin : g_segment
    localparam int LOW = SEGMENT * j;
    localparam int WIDTH = (BITS - LOW < SEGMENT) ? BITS - LOW : SEGMENT;

    logic [63:0]            carry_in;
    logic [63:0][WIDTH-1:0] count;

    if (j == 0) begin : g_first
      assign carry_in = hit;
    end else begin : g_next
      assign carry_in = carry[j-1];
    end

    for (genvar i = 0; i < 64; i++) begin : g_count
      // A segment is clocked only when it counts, restarts or is reset, and
      // its next state assumes a count, so a pulse without cause shows as a
      // wrong count.
      logic count_clk;

      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (!rst_n | clear_stage[j] | carry_in[i]),
        .test_enable (scan_en),
        .gclk        (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          count[i] <= '0;
        end else if (clear_stage[j]) begin
          count[i] <= WIDTH'(carry_in[i]);
        end else begin
          count[i] <= count[i] + 1'b1;
        end
      end

      if (j < SEGMENTS - 1) begin : g_carry
        always_ff @(posedge clk) begin
          if (!rst_n || clear_stage[j]) begin
            carry[j][i] <= 1'b0;
          end else begin
            carry[j][i] <= carry_in[i] & (&count[i]);
          end
        end
      end
    end

    for (genvar s = 0; s < 8; s++) begin : g_snap
      logic                  snap_clk;
      logic [7:0][WIDTH-1:0] bank;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (snap_stage[j]),
        .test_enable (scan_en),
        .gclk        (snap_clk)
      );

      always_ff @(posedge snap_clk) begin
        bank <= count[8*s +: 8];
      end

      for (genvar c = 0; c < 8; c++) begin : g_word
        assign counts[BITS*(8*s + c) + LOW +: WIDTH] = bank[c];
      end
    end
  end

endmodule
