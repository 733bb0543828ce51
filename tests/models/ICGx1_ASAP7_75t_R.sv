// Behavioural model of the kit's integrated clock gate, reporting its latch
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

  // every opening and closing, for the benches' pulse counts
  always @(open) gate_activity::last_moved = gate_activity::gate_moved($sformatf("%m"), open);

endmodule
