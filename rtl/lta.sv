// Long-term accumulator. Four receivers turn each readout of the tile
// columns into one {re, im} word per tile and lag slot, and each SRAM of the
// active buffer adds the words of two columns into its 32-bit sums with a
// read, read, write, write turn of four cycles. The other buffer answers AXI
// reads, and the two swap after the last write of a readout that asks for it.
module lta
  import cor_pkg::LAGS;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [3:0][7:0] chain_byte,
  input  logic            readout_start,
  input  logic [1:0]      readout_mode,
  input  logic            readout_flip,
  output logic            flip,
  input  logic            buf_rd_req,
  input  logic [9:0]      buf_rd_word,
  output logic [31:0]     buf_rd_data
);

  localparam int ROW_BYTES = 4 * LAGS;

  // Readout latency. In the cycle S of readout_start the requantizer stage
  // holds the first control word with shift set. Two stream_pipe stages, the
  // tile's pass-through register and its local control copies bring that
  // shift to the shadow bytes of row 0 in S + 4, one cycle after the dump
  // has loaded them. Chain byte p (byte 0 is row 0, slot 0, re[15:8]) is
  // therefore on chain_byte in cycle S + 4 + p, and the byte count starts
  // after a delay of three cycles.
  logic [2:0] start_delay;
  logic       pending_write;
  logic       pending_accumulate;
  logic       pending_flip;

  always_ff @(posedge clk) begin
    if (rst)
      start_delay <= '0;
    else
      start_delay <= {start_delay[1:0], readout_start};
  end

  // The mode waits here because the previous readout may still be sending
  // its last words when the next readout_start arrives.
  always_ff @(posedge clk) begin
    if (readout_start) begin
      pending_write <= |readout_mode;
      pending_accumulate <= readout_mode[1];
      pending_flip <= readout_flip;
    end
  end

  // byte count
  logic       run;
  logic       run_write;
  logic       run_accumulate;
  logic       run_flip;
  logic       bubble;
  logic [1:0] row;
  logic [6:0] position;
  logic       word_done;
  logic       row_done;
  logic       last_word;

  assign word_done = run & ~bubble & (position[1:0] == 2'd3);
  assign row_done = word_done & (position == 7'(ROW_BYTES - 1));
  assign last_word = row_done & (row == 2'd3);

  always_ff @(posedge clk) begin
    if (rst)
      run <= 1'b0;
    else if (start_delay[2])
      run <= 1'b1;
    else if (last_word)
      run <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start_delay[2]) begin
      run_write <= pending_write;
      run_accumulate <= pending_accumulate;
      run_flip <= pending_flip;
      row <= 2'd0;
      position <= 7'd0;
      bubble <= 1'b0;
    end else if (run) begin
      if (bubble) begin
        bubble <= 1'b0;
      end else if (row_done) begin
        row <= row + 2'd1;
        position <= 7'd0;
        bubble <= 1'b1;
      end else begin
        position <= position + 7'd1;
      end
    end
  end

  // receivers
  logic [3:0][31:0] word;

  for (genvar c = 0; c < 4; c++) begin : g_receiver
    lta_receiver u_receiver (
      .clk        (clk),
      .chain_byte (chain_byte[c]),
      .capture    (word_done),
      .word       (word[c])
    );
  end

  // word in progress
  logic [6:0] word_slot;
  logic       word_write;
  logic       word_accumulate;
  logic       word_flip;
  logic [3:0] phase;

  always_ff @(posedge clk) begin
    if (word_done) begin
      word_slot <= {row, position[6:2]};
      word_write <= run_write;
      word_accumulate <= run_accumulate;
      word_flip <= run_flip & last_word;
    end
  end

  // phase[i] is high while the macros see read A, read B, write A, write B,
  // where A is the even and B the odd column of each SRAM
  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else
      phase <= {phase[2:0], word_done};
  end

  // read-modify-write requests, one cycle ahead of the macros
  logic       rmw_ce;
  logic       rmw_we;
  logic [7:0] rmw_addr;

  always_comb begin
    rmw_ce = 1'b0;
    rmw_we = 1'b0;
    rmw_addr = {1'b0, word_slot};
    if (word_done) begin
      rmw_ce = run_accumulate;
      rmw_addr = {1'b0, row, position[6:2]};
    end else if (phase[0]) begin
      rmw_ce = word_accumulate;
      rmw_addr = {1'b1, word_slot};
    end else if (phase[1]) begin
      rmw_ce = word_write;
      rmw_we = word_write;
    end else if (phase[2]) begin
      rmw_ce = word_write;
      rmw_we = word_write;
      rmw_addr = {1'b1, word_slot};
    end
  end

  // AXI reads of the finished buffer
  logic       read_seen;
  logic       read_issue;
  logic       read_issued;
  logic       read_ready;
  logic       read_buffer;
  logic [7:0] read_addr;

  assign read_issue = buf_rd_req & ~read_seen;
  assign read_addr = {buf_rd_word[6], buf_rd_word[9:8], buf_rd_word[5:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_seen <= 1'b0;
      read_issued <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      read_seen <= buf_rd_req;
      read_issued <= read_issue;
      read_ready <= read_issued;
    end
  end

  // macro controls, registered; macros 0 and 1 are buffer 0
  logic            active_buffer;
  logic [3:0]      macro_ce;
  logic [3:0]      macro_we;
  logic [3:0][7:0] macro_addr;
  logic [1:0][63:0] write_data;
  logic [3:0][63:0] read_data;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (rst) begin
        macro_ce[m] <= 1'b0;
        macro_we[m] <= 1'b0;
      end else if (m / 2 == int'(active_buffer)) begin
        macro_ce[m] <= rmw_ce;
        macro_we[m] <= rmw_we;
      end else begin
        macro_ce[m] <= read_issue & (m % 2 == int'(buf_rd_word[7]));
        macro_we[m] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++)
      macro_addr[m] <= (m / 2 == int'(active_buffer)) ? rmw_addr : read_addr;
  end

  always_ff @(posedge clk) begin
    if (read_issue)
      read_buffer <= ~active_buffer;
  end

  sram_256x64 u_sram_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (macro_ce[0]),
    .we          (macro_we[0]),
    .addr        (macro_addr[0]),
    .wdata       (write_data[0]),
    .rdata       (read_data[0])
  );

  sram_256x64 u_sram_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (macro_ce[1]),
    .we          (macro_we[1]),
    .addr        (macro_addr[1]),
    .wdata       (write_data[1]),
    .rdata       (read_data[1])
  );

  sram_256x64 u_sram_2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (macro_ce[2]),
    .we          (macro_we[2]),
    .addr        (macro_addr[2]),
    .wdata       (write_data[0]),
    .rdata       (read_data[2])
  );

  sram_256x64 u_sram_3 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (macro_ce[3]),
    .we          (macro_we[3]),
    .addr        (macro_addr[3]),
    .wdata       (write_data[1]),
    .rdata       (read_data[3])
  );

  // sums, 32-bit with the tile words sign-extended; the read data of word A
  // arrives in phase 1 and that of word B in phase 2
  for (genvar p = 0; p < 2; p++) begin : g_adder
    logic [63:0] old_sums;
    logic [31:0] tile_word;
    logic [31:0] old_re;
    logic [31:0] old_im;

    assign old_sums = active_buffer ? read_data[2 + p] : read_data[p];
    assign tile_word = phase[2] ? word[2 * p + 1] : word[2 * p];
    assign old_re = word_accumulate ? old_sums[63:32] : 32'd0;
    assign old_im = word_accumulate ? old_sums[31:0] : 32'd0;

    always_ff @(posedge clk) begin
      write_data[p][63:32] <= old_re + {{16{tile_word[31]}}, tile_word[31:16]};
      write_data[p][31:0] <= old_im + {{16{tile_word[15]}}, tile_word[15:0]};
    end
  end

  // buffer swap after the macros take write B of the last word
  always_ff @(posedge clk) begin
    if (rst) begin
      active_buffer <= 1'b0;
      flip <= 1'b0;
    end else begin
      flip <= phase[3] & word_flip;
      if (phase[3] & word_flip)
        active_buffer <= ~active_buffer;
    end
  end

  // read data, held until the next request
  logic [63:0] read_word;
  logic [31:0] read_part;
  logic [31:0] read_value;

  assign read_word = read_data[{read_buffer, buf_rd_word[7]}];
  assign read_part = buf_rd_word[0] ? read_word[31:0] : read_word[63:32];

  if (LAGS < 32) begin : g_unused_slots
    assign read_value = (int'(buf_rd_word[5:1]) >= LAGS) ? 32'd0 : read_part;
  end else begin : g_all_slots
    assign read_value = read_part;
  end

  always_ff @(posedge clk) begin
    if (read_ready)
      buf_rd_data <= read_value;
  end

endmodule
