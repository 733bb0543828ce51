// One lag of a correlator tile. Every product of two levels is odd, so both
// parts of x * conj(y) are even. The sums therefore keep bits [15:1] only,
// bit 0 reads as 0 in the shadow bytes, and each step adds
// (p1 - 1) / 2 + (p2 - 1) / 2 + 1 from a table of 16 entries, which leaves
// one adder tree with no multiplier in front of it.
module cor_lag (
  input  logic       clk,
  input  logic [4:0] x_in,
  output logic [4:0] x_out,
  input  logic [4:0] y,
  input  logic       dump,
  input  logic       shift,
  input  logic       scan_en,
  input  logic [7:0] chain_in,
  output logic [7:0] chain_out
);

  // (p - 1) / 2 for the product p of two level codes
  function automatic logic signed [3:0] half_product(input logic [1:0] a, input logic [1:0] b);
    case ({a, b})
      4'b00_00: half_product = 4'sd0;   // +1
      4'b00_01: half_product = 4'sd1;   // +3
      4'b00_10: half_product = -4'sd1;  // -1
      4'b00_11: half_product = -4'sd2;  // -3
      4'b01_00: half_product = 4'sd1;   // +3
      4'b01_01: half_product = 4'sd4;   // +9
      4'b01_10: half_product = -4'sd2;  // -3
      4'b01_11: half_product = -4'sd5;  // -9
      4'b10_00: half_product = -4'sd1;  // -1
      4'b10_01: half_product = -4'sd2;  // -3
      4'b10_10: half_product = 4'sd0;   // +1
      4'b10_11: half_product = 4'sd1;   // +3
      4'b11_00: half_product = -4'sd2;  // -3
      4'b11_01: half_product = -4'sd5;  // -9
      4'b11_10: half_product = 4'sd1;   // +3
      default:  half_product = 4'sd4;   // +9
    endcase
  endfunction

  // X tap
  always_ff @(posedge clk)
    x_out <= x_in;

  // halves of x * conj(y)
  logic              both_valid;
  logic signed [3:0] re_from_re;
  logic signed [3:0] re_from_im;
  logic signed [3:0] im_from_re;
  logic signed [3:0] im_from_im;

  assign both_valid = x_out[4] & y[4];

  // re = xr * yr + xi * yi, im = xi * yr + xr * (-yi)
  assign re_from_re = both_valid ? half_product(x_out[3:2], y[3:2]) : 4'sd0;
  assign re_from_im = both_valid ? half_product(x_out[1:0], y[1:0]) : 4'sd0;
  assign im_from_re = both_valid ? half_product(x_out[1:0], y[3:2]) : 4'sd0;
  assign im_from_im = both_valid ? half_product(x_out[3:2], {~y[1], y[0]}) : 4'sd0;

  // Sums, bits [15:1]. The low bits take each step (-9 to +9), and the high bits are
  // clocked only on a dump or on a carry or borrow out of the low bits.
  // A step is at most 9, so that carry is never more than one. The high
  // bits' next state assumes a carry unless a borrow or a dump says
  // otherwise, so a pulse without cause shows as a wrong sum. Without a
  // valid pair the step is 0 and nothing carries; the enable says so
  // outright, so that it is known from reset while the low bits are not.
  localparam int LOW = 5;

  logic [LOW-1:0]        low_re;
  logic [LOW-1:0]        low_im;
  logic [14-LOW:0]       high_re;
  logic [14-LOW:0]       high_im;
  logic [LOW-1:0]        low_re_base;
  logic [LOW-1:0]        low_im_base;
  logic signed [LOW+1:0] low_re_next;
  logic signed [LOW+1:0] low_im_next;
  logic signed [1:0]     carry_re;
  logic signed [1:0]     carry_im;

  assign low_re_base = dump ? '0 : low_re;
  assign low_im_base = dump ? '0 : low_im;
  assign low_re_next = $signed({2'b00, low_re_base}) + (LOW+2)'(re_from_re) + (LOW+2)'(re_from_im) + (LOW+2)'(both_valid);
  assign low_im_next = $signed({2'b00, low_im_base}) + (LOW+2)'(im_from_re) + (LOW+2)'(im_from_im) + (LOW+2)'(both_valid);
  assign carry_re = low_re_next[LOW+1:LOW];
  assign carry_im = low_im_next[LOW+1:LOW];

  always_ff @(posedge clk) begin
    low_re <= low_re_next[LOW-1:0];
    low_im <= low_im_next[LOW-1:0];
  end

  logic high_re_clk;
  logic high_im_clk;

  clock_gate u_high_re_gate (
    .clk         (clk),
    .enable      (dump | (both_valid & (carry_re != 2'sd0))),
    .test_enable (scan_en),
    .gclk        (high_re_clk)
  );

  clock_gate u_high_im_gate (
    .clk         (clk),
    .enable      (dump | (both_valid & (carry_im != 2'sd0))),
    .test_enable (scan_en),
    .gclk        (high_im_clk)
  );

  always_ff @(posedge high_re_clk) begin
    if (dump)
      high_re <= (15-LOW)'(carry_re);
    else
      high_re <= high_re + {{(14-LOW){carry_re[1]}}, 1'b1};
  end

  always_ff @(posedge high_im_clk) begin
    if (dump)
      high_im <= (15-LOW)'(carry_im);
    else
      high_im <= high_im + {{(14-LOW){carry_im[1]}}, 1'b1};
  end

  // shadow bytes, re[15:8] first towards chain_out
  logic        shadow_clk;
  logic [31:0] shadow;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (dump | shift),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (shift)
      shadow <= {shadow[23:0], chain_in};
    else
      shadow <= {high_re, low_re, 1'b0, high_im, low_im, 1'b0};
  end

  assign chain_out = shadow[31:24];

endmodule
