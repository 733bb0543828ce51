// Simulation model of the 256 x 64 SRAM macro: plain writes, registered read
// data that holds while the macro is not enabled, and a count of its
// accesses for the bench
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [63:0] rd_out;
  input  logic [7:0]  addr_in;
  input  logic        we_in;
  input  logic [63:0] wd_in;
  input  logic        clk;
  input  logic        ce_in;

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // accesses, for the bench
  sram_activity::macro_count activity;

  initial activity = sram_activity::place_macro($sformatf("%m"));

  always @(posedge clk) begin
    if (activity != null)
      if (ce_in) begin
        if (we_in) activity.write();
        else activity.read();
      end
  end

endmodule
