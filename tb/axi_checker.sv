// AXI4-Lite protocol and reset checks on the slave port

module axi_checker (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_n,

  input  logic [12:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [12:0] araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  input  logic        irq,

  output int          errors
);
  timeunit 1ns;
  timeprecision 1ps;

  int messages = 0;

  // state seen at the previous sampling point
  logic        ar_wait, aw_wait, w_wait, r_wait, b_wait;
  logic [12:0] ar_addr_held, aw_addr_held;
  logic [31:0] w_data_held, r_data_held;
  logic [3:0]  w_strb_held;
  logic [1:0]  r_resp_held, b_resp_held;
  int          reads_open, writes_open;
  int          axi_edges_in_reset, core_edges_in_reset, core_edges_out;
  bit          started;

  initial begin
    errors = 0;
    ar_wait = 0;
    aw_wait = 0;
    w_wait = 0;
    r_wait = 0;
    b_wait = 0;
    reads_open = 0;
    writes_open = 0;
    axi_edges_in_reset = 0;
    core_edges_in_reset = 0;
    core_edges_out = 0;
    started = 0;
  end

  function void fail(string text);
    errors++;
    messages++;
    if (messages <= 30) $display("%t AXI CHECK: %s", $realtime, text);
  endfunction

  // reset ages: axi_clk edges in each reset, core edges since the core reset
  always @(posedge axi_clk) begin
    axi_edges_in_reset <= (axi_rst_n !== 1'b1) ? ((axi_edges_in_reset < 100) ? axi_edges_in_reset + 1 : 100) : 0;
    core_edges_in_reset <= (rst_n !== 1'b1) ? ((core_edges_in_reset < 100) ? core_edges_in_reset + 1 : 100) : 0;
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) core_edges_out <= 0;
    else core_edges_out <= (core_edges_out < 100) ? core_edges_out + 1 : 100;

  // Sample late in every axi_clk cycle: these are the values that the next
  // rising edge takes.
  always @(negedge clk) begin
    if (axi_clk === 1'b0) check_cycle();
  end

  task automatic check_cycle();
    bit ar_hs, aw_hs, w_hs, r_hs, b_hs;
    bit axi_in_reset = (axi_rst_n !== 1'b1);
    bit axi_settled = axi_in_reset && axi_edges_in_reset >= 3;
    bit core_in_reset = (rst_n !== 1'b1);
    bit core_settled = core_in_reset && core_edges_in_reset >= 8;

    if (!started) begin
      if (axi_settled) started = 1;
      else return;
    end

    // responses low in reset, from the third axi_clk edge after it falls; irq
    // low once the core is in reset, eight edges after rst_n falls at most
    if (axi_settled) begin
      if (rvalid !== 1'b0) fail($sformatf("rvalid %b in AXI reset", rvalid));
      if (bvalid !== 1'b0) fail($sformatf("bvalid %b in AXI reset", bvalid));
      if (irq !== 1'b0) fail($sformatf("irq %b in AXI reset", irq));
    end
    if (core_settled && irq !== 1'b0) fail($sformatf("irq %b in core reset", irq));

    if (axi_in_reset) begin
      ar_wait = 0;
      aw_wait = 0;
      w_wait = 0;
      r_wait = 0;
      b_wait = 0;
      reads_open = 0;
      writes_open = 0;
      // the ready registers fall at the third edge in reset
      if (axi_edges_in_reset >= 3 && (arready !== 1'b0 || awready !== 1'b0 || wready !== 1'b0))
        fail($sformatf("ready high in AXI reset: ar %b aw %b w %b", arready, awready, wready));
      return;
    end

    // control outputs are never unknown once out of reset
    if ($isunknown({arready, awready, wready, rvalid, bvalid, irq}))
      fail($sformatf("unknown control output: arready %b awready %b wready %b rvalid %b bvalid %b irq %b",
                     arready, awready, wready, rvalid, bvalid, irq));

    ar_hs = arvalid === 1'b1 && arready === 1'b1;
    aw_hs = awvalid === 1'b1 && awready === 1'b1;
    w_hs = wvalid === 1'b1 && wready === 1'b1;
    r_hs = rvalid === 1'b1 && rready === 1'b1;
    b_hs = bvalid === 1'b1 && bready === 1'b1;

    // No transfer is accepted from the third axi_clk edge after rst_n falls
    // until the core's edge 0; core_edges_out is 3 one edge before edge 0.
    if (((core_in_reset && core_edges_in_reset >= 3) || (!core_in_reset && core_edges_out < 3)) &&
        (ar_hs || aw_hs || w_hs))
      fail($sformatf("transfer accepted in core reset: ar %b aw %b w %b", ar_hs, aw_hs, w_hs));
    if (core_in_reset && core_edges_in_reset >= 3 && (arready === 1'b1 || awready === 1'b1 || wready === 1'b1))
      fail("ready high in core reset");

    // valid held until ready, with a stable payload
    if (ar_wait && (arvalid !== 1'b1 || araddr !== ar_addr_held)) fail("AR dropped or changed before arready");
    if (aw_wait && (awvalid !== 1'b1 || awaddr !== aw_addr_held)) fail("AW dropped or changed before awready");
    if (w_wait && (wvalid !== 1'b1 || wdata !== w_data_held || wstrb !== w_strb_held))
      fail("W dropped or changed before wready");
    if (r_wait && (rvalid !== 1'b1 || rdata !== r_data_held || rresp !== r_resp_held))
      fail("R dropped or changed before rready");
    if (b_wait && (bvalid !== 1'b1 || bresp !== b_resp_held)) fail("B dropped or changed before bready");

    // no response without a request
    if (rvalid === 1'b1 && reads_open == 0) fail("rvalid without an open read");
    if (bvalid === 1'b1 && writes_open == 0) fail("bvalid without an open write");
    if (rvalid === 1'b1 && rresp !== 2'b00) fail($sformatf("rresp %b", rresp));
    if (bvalid === 1'b1 && bresp !== 2'b00 && bresp !== 2'b10) fail($sformatf("bresp %b", bresp));

    // one transfer at a time, address and data of a write together
    if (aw_hs != w_hs) fail("AW and W accepted in different cycles");
    if (ar_hs && (reads_open > 0 || writes_open > 0)) fail("read accepted while a transfer is open");
    if (aw_hs && (reads_open > 0 || writes_open > 0)) fail("write accepted while a transfer is open");
    if (ar_hs && aw_hs) fail("read and write accepted together");
    if (aw_hs && arvalid === 1'b1 && reads_open == 0 && writes_open == 0)
      fail("write accepted ahead of a waiting read");

    ar_wait = arvalid === 1'b1 && !ar_hs;
    aw_wait = awvalid === 1'b1 && !aw_hs;
    w_wait = wvalid === 1'b1 && !w_hs;
    r_wait = rvalid === 1'b1 && !r_hs;
    b_wait = bvalid === 1'b1 && !b_hs;
    ar_addr_held = araddr;
    aw_addr_held = awaddr;
    w_data_held = wdata;
    w_strb_held = wstrb;
    r_data_held = rdata;
    r_resp_held = rresp;
    b_resp_held = bresp;
    reads_open += ar_hs - r_hs;
    writes_open += aw_hs - b_hs;
    if (reads_open < 0) reads_open = 0;
    if (writes_open < 0) writes_open = 0;
  endtask
endmodule
