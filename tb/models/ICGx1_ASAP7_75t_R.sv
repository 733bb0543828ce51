// Behavioural model of the kit's integrated clock gate. The kit's own model
// times its latch with specify-block signals that Verilator never drives.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);

  output logic GCLK;
  input  logic ENA;
  input  logic SE;
  input  logic CLK;

  logic open;

  always_latch begin
    if (!CLK)
      open <= ENA | SE;
  end

  assign GCLK = CLK & open;

`ifdef SHADOW_COUNT
  // reported to the bench's count of the lags' shadow clock pulses
  always @(open) shadow_activity::last_moved = shadow_activity::gate_moved($sformatf("%m"), open);
`endif

endmodule
