// AXI4-Lite slave with the register map of the core.
// It serves one transfer at a time. A read address is taken whenever the
// slave is idle, and a write is let in one cycle after both of its valids are
// seen with no read waiting, so a read that arrives in that cycle waits for
// the write. Every port is driven and sampled by registers on axi_clk, and
// the core state it shows comes over ordinary timed paths from core
// registers. When rst_n falls (core_rst_n, synchronized to axi_clk) the
// slave takes no new transfer, and once no accepted access still needs the
// core it raises core_quiet, which lets the core enter reset.
module axi_slave (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_rst_n,
  output logic          core_quiet,

  input  logic [12:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [12:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic          irq,

  output logic          enable,
  output logic          align,
  output logic [13:0]   dumps,
  output logic [63:0]   thresholds,
  output logic [2:0]    status_clear,
  input  logic          ready,
  input  logic          overrun,
  input  logic          abandoned,
  input  logic          busy,
  input  logic [31:0]   seq,
  input  logic [15:0]   dropped,
  input  logic [1599:0] counts,

  output logic          buf_rd_req,
  output logic [9:0]    buf_rd_word,
  input  logic [31:0]   buf_rd_data
);

  // Word addresses
  localparam logic [10:0] ADDR_ID = 11'h000;
  localparam logic [10:0] ADDR_CTRL = 11'h001;
  localparam logic [10:0] ADDR_DUMPS = 11'h002;
  localparam logic [10:0] ADDR_STATUS = 11'h003;
  localparam logic [10:0] ADDR_RELEASE = 11'h004;
  localparam logic [10:0] ADDR_SEQ = 11'h005;
  localparam logic [10:0] ADDR_DROPPED = 11'h006;

  localparam logic [31:0] ID_VALUE = 32'h434F_0000 + 32'(cor_pkg::LAGS);

  // Transfer state. The accumulator answers a BUFFER read on the third core
  // edge after it sees buf_rd_req, one AXI cycle later than the registers
  // answer, so those reads wait in FETCH.
  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    FETCH,
    RDATA,
    BRESP
  } state_t;

  state_t state;
  state_t state_next;
  logic   write_ready;
  logic   read_taken;
  logic   write_taken;
  logic   write_waiting;
  logic [10:0] read_addr;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign read_taken = s_axi_arready & s_axi_arvalid;
  assign write_taken = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_waiting = s_axi_awvalid & s_axi_wvalid & ~s_axi_arvalid & core_rst_n;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (read_taken) begin
          state_next = READ;
        end else if (write_waiting) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        state_next = write_taken ? BRESP : IDLE;
      end
      READ: begin
        state_next = read_addr[10] ? FETCH : RDATA;
      end
      FETCH: begin
        state_next = RDATA;
      end
      RDATA: begin
        if (s_axi_rready) begin
          state_next = IDLE;
        end
      end
      BRESP: begin
        if (s_axi_bready) begin
          state_next = write_waiting ? WRITE : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_arready <= 1'b0;
      write_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bvalid <= 1'b0;
      buf_rd_req <= 1'b0;
      core_quiet <= ~core_rst_n;
    end else begin
      state <= state_next;
      s_axi_arready <= (state_next == IDLE) & core_rst_n;
      write_ready <= state_next == WRITE;
      s_axi_rvalid <= state_next == RDATA;
      s_axi_bvalid <= state_next == BRESP;
      buf_rd_req <= read_taken & s_axi_araddr[12];
      core_quiet <= ~core_rst_n & (state_next != READ) & (state_next != FETCH) & (state_next != WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      read_addr <= s_axi_araddr[12:2];
    end
  end

  assign buf_rd_word = read_addr[9:0];

  // Register writes
  logic [10:0]     write_addr;
  logic            write_ctrl;
  logic            write_dumps;
  logic            write_status;
  logic            write_release;
  logic            write_thresh;
  logic            irq_enable;
  logic            overrun_irq_enable;
  logic [7:0][7:0] thresh;

  assign write_addr = s_axi_awaddr[12:2];
  assign write_ctrl = write_addr == ADDR_CTRL;
  assign write_dumps = write_addr == ADDR_DUMPS;
  assign write_status = write_addr == ADDR_STATUS;
  assign write_release = write_addr == ADDR_RELEASE;
  assign write_thresh = write_addr[10:3] == 8'h01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      align <= 1'b0;
      irq_enable <= 1'b0;
      overrun_irq_enable <= 1'b0;
      dumps <= '0;
      thresh <= '0;
      status_clear <= 3'b000;
    end else begin
      if (write_taken && write_ctrl) begin
        enable <= s_axi_wdata[0];
        align <= s_axi_wdata[1];
        irq_enable <= s_axi_wdata[2];
        overrun_irq_enable <= s_axi_wdata[3];
      end
      if (write_taken && write_dumps) begin
        dumps <= s_axi_wdata[13:0];
      end
      if (write_taken && write_thresh) begin
        thresh[write_addr[2:0]] <= s_axi_wdata[7:0];
      end
      status_clear[0] <= write_taken & write_release & s_axi_wdata[0];
      status_clear[1] <= write_taken & write_status & s_axi_wdata[1];
      status_clear[2] <= write_taken & write_status & s_axi_wdata[2];
    end
  end

  assign thresholds = thresh;

  // Only bit 1 of the write response varies (SLVERR), and reads always
  // answer OKAY.
  logic write_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error <= 1'b0;
    end else if (write_taken) begin
      write_error <= ~(write_ctrl | write_dumps | write_status | write_release | write_thresh);
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = 2'b00;

  // Read data
  logic [63:0][24:0] count_word;
  logic [31:0]       read_word;

  assign count_word = counts;

  always_comb begin
    read_word = '0;
    if (read_addr[10]) begin
      read_word = buf_rd_data;
    end else if (read_addr[10:6] == 5'b00001) begin
      read_word = {7'd0, count_word[read_addr[5:0]]};
    end else if (read_addr[10:3] == 8'h01) begin
      read_word = {24'd0, thresh[read_addr[2:0]]};
    end else begin
      case (read_addr)
        ADDR_ID: read_word = ID_VALUE;
        ADDR_CTRL: read_word = {28'd0, overrun_irq_enable, irq_enable, align, enable};
        ADDR_DUMPS: read_word = {18'd0, dumps};
        ADDR_STATUS: read_word = {28'd0, busy, abandoned, overrun, ready};
        ADDR_SEQ: read_word = seq;
        ADDR_DROPPED: read_word = {16'd0, dropped};
        default: read_word = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ || state == FETCH) begin
      s_axi_rdata <= read_word;
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (ready & irq_enable) | (overrun & overrun_irq_enable);
    end
  end

endmodule
