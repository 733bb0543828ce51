// Core reset sequencer. The pin is synchronized on both edges like every
// reset, but the core enters reset only once the AXI slave has stopped
// taking transfers and has finished every access that reads the core
// (slave_quiet, an axi_clk register). It leaves reset two edges after the
// pin rises, whatever the slave does.
module core_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic slave_quiet,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;
  logic run;

  always_ff @(posedge clk) begin
    stage_1 <= rst_n_in;
    stage_2 <= stage_1;
    run <= stage_2 | (run & ~slave_quiet);
  end

  // Scan drives the reset straight from the pin (see reset_sync).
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
    .B2 (run)
  );

endmodule
