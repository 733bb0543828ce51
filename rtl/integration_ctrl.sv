// Dump timer, strobe alignment and integration state of the core.
// A 10-bit phase counter marks a boundary every 1,024 samples, and a strobe
// edge can reset it to name a boundary of its own. At each boundary we apply
// the integration rules (complete, abandon, start), send the {shift, dump}
// control word down the Y pipeline and tell the accumulator how to treat the
// readout of the window that just ended.
//
// We keep two time frames. The timer registers describe the sample that the
// input registers captured at the same edge. One edge later the fate logic
// acts and ctl_req carries the control of that sample, level with the
// requantizer registers.
//
// An AXI reset clears THRESH while the core runs, so no integration that
// holds a sample requantized against the cleared thresholds is delivered:
// one that is in progress at any core edge while the AXI slave is held in
// reset, its own last boundary included, is abandoned at that boundary.
// The slave's reset comes one AXI cycle ahead of the registers it clears,
// which covers the X samples that the lags pair with the window's last
// Y samples, up to the boundary plus two.
module integration_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        integ_strobe,
  input  logic        axi_reset,
  input  logic        enable,
  input  logic        align,
  input  logic [13:0] dumps,
  input  logic        flip,
  input  logic [2:0]  status_clear,
  output logic        sample_enable,
  output logic [1:0]  ctl_req,
  output logic        readout_start,
  output logic [1:0]  readout_mode,
  output logic        readout_flip,
  output logic        count_clear,
  output logic        count_snap,
  output logic        ready,
  output logic        overrun,
  output logic        abandoned,
  output logic        busy,
  output logic [31:0] seq,
  output logic [15:0] dropped
);

  localparam logic [1:0] MODE_DISCARD = 2'd0;
  localparam logic [1:0] MODE_FIRST = 2'd1;
  localparam logic [1:0] MODE_ADD = 2'd2;

  // Strobe edge and its countdown. The countdown runs from the edge on, in
  // the reset hold too, so a strobe always names the boundary STROBE samples
  // after its edge, as it does on every other chip that sees it.
  logic       strobe_now;
  logic       strobe_last;
  logic       strobe_rise;
  logic       pending;
  logic [4:0] wait_count;
  logic       named;

  assign strobe_rise = strobe_now & ~strobe_last;
  assign named = pending & (wait_count == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_now <= 1'b0;
      strobe_last <= 1'b0;
      pending <= 1'b0;
    end else begin
      strobe_now <= integ_strobe;
      strobe_last <= strobe_now;
      if (strobe_rise && !pending) begin
        pending <= 1'b1;
      end else if (named) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (strobe_rise && !pending) begin
      wait_count <= 5'(cor_pkg::STROBE - 2);
    end else begin
      wait_count <= wait_count - 5'd1;
    end
  end

  // Dump timer and reset hold
  logic [9:0] phase;
  logic       boundary;
  logic       on_schedule;
  logic       boundary_named;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '1;
      sample_enable <= 1'b0;
      boundary <= 1'b0;
    end else begin
      if (named) begin
        phase <= '0;
      end else begin
        phase <= phase + 10'd1;
      end
      if (phase == 10'(cor_pkg::HOLD - 1)) begin
        sample_enable <= 1'b1;
      end
      boundary <= sample_enable & (named | (&phase));
    end
  end

  // Only a boundary that the timer reaches by itself can be a scheduled end,
  // because any move of the timer abandons the running integration.
  always_ff @(posedge clk) begin
    on_schedule <= &phase;
    boundary_named <= named;
  end

  // An AXI reset seen since the boundary that started the running
  // integration, up to the edge before this one; with axi_reset itself it
  // covers every edge of the integration through its boundary.
  logic reset_seen;
  logic reset_hit;

  assign reset_hit = reset_seen | axi_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= axi_reset | (reset_seen & ~boundary);
    end
  end

  // Fate of the running integration at this boundary
  logic [13:0] windows_left;
  logic        first_window;
  logic        complete;
  logic        keep;
  logic        drop;
  logic        abandon;
  logic        start;
  logic        window_used;
  logic [1:0]  window_mode;

  assign complete = busy & ~reset_hit & (windows_left == 14'd0) & on_schedule;
  assign keep = complete & ~ready;
  assign drop = complete & ready;
  assign abandon = busy & ~complete & (reset_hit | boundary_named | ~enable);
  assign start = (~busy | complete | abandon) & enable & (~align | boundary_named | complete);
  assign window_used = busy & ~abandon & ~drop;
  assign window_mode = window_used ? (first_window ? MODE_FIRST : MODE_ADD) : MODE_DISCARD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count_clear <= 1'b0;
      count_snap <= 1'b0;
    end else begin
      if (boundary) begin
        busy <= start | (busy & ~complete & ~abandon);
      end
      count_clear <= boundary & start;
      count_snap <= boundary & keep;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      windows_left <= start ? dumps : windows_left - 14'd1;
      first_window <= start;
    end
  end

  // Control word and readout length. A dump that lands inside a readout
  // restarts the tile sums but neither reloads the count nor starts a readout.
  logic [9:0] shift_left;
  logic       shift_now;

  assign shift_now = shift_left != 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_req <= 2'b00;
      shift_left <= '0;
      readout_start <= 1'b0;
    end else begin
      ctl_req <= {shift_now, boundary};
      if (boundary && !shift_now) begin
        shift_left <= 10'(cor_pkg::READOUT);
      end else if (shift_now) begin
        shift_left <= shift_left - 10'd1;
      end
      readout_start <= ctl_req[0] & ~ctl_req[1];
    end
  end

  always_ff @(posedge clk) begin
    if (boundary && !shift_now) begin
      readout_mode <= window_mode;
      readout_flip <= keep;
    end
  end

  // Status, sequence number and count of dropped integrations. The clear
  // requests come from the AXI side and last one AXI cycle, two core edges,
  // so only their first edge acts. A drop sets OVERRUN ahead of a clear in
  // the same cycle, and is counted either way.
  logic [2:0] clear_last;
  logic [2:0] clear_now;

  assign clear_now = status_clear & ~clear_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_last <= 3'b000;
      ready <= 1'b0;
      overrun <= 1'b0;
      abandoned <= 1'b0;
      seq <= '0;
      dropped <= '0;
    end else begin
      clear_last <= status_clear;
      ready <= flip | (ready & ~clear_now[0]);
      overrun <= (boundary & drop) | (overrun & ~clear_now[1]);
      abandoned <= (boundary & abandon) | (abandoned & ~clear_now[2]);
      if (flip) begin
        seq <= seq + 32'd1;
      end
      if (boundary && drop && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

endmodule
