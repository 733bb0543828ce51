// Reset synchronizer: the reset pin is sampled as data by two flops, so the
// output falls and rises only on clock edges, two edges after the pin.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= rst_n_in;
    stage_2 <= stage_1;
  end

  // Scan drives the reset straight from the pin. The select is made of kit
  // cells because synthesis built it with a redundant term that let the pin
  // reach every reset register with test_mode low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_n (
    .Y (test_mode_n),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .Y  (rst_n_out),
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (stage_2)
  );

endmodule
