// ============================================================================
// trf_reg_port.sv    Register file and request handshake
// ============================================================================

module trf_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ok,

  // Register requests
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  // No register field lies above bit 11
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Error events and status
  input  logic        op_illegal,
  input  logic        res_orphan,
  input  logic [6:0]  free_blocks,

  // Sensor interface
  input  logic        stale,
  input  logic        throttle,
  input  logic        trim_busy,
  input  logic [11:0] code,
  output logic [7:0]  trim,
  output logic        trim_write,
  output logic [11:0] threshold
);

  // ==========================================================================
  // Register indices
  // ==========================================================================

  localparam logic [7:0] ADDR_STATUS    = 8'h00;
  localparam logic [7:0] ADDR_ERROR     = 8'h01;
  localparam logic [7:0] ADDR_TRIM      = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_CODE      = 8'h04;

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [11:0] wdata_q;
  logic        served;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [1:0]  error_q;

  logic        take;
  logic        write;
  logic [31:0] read_value;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q    <= reg_we;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata[11:0];
  end

  // A TRIM write waits while the trim transfer is busy, so the transfer
  // source never changes between its request and acknowledge.
  always_comb begin
    take = req_q & ~served;
    if (we_q && addr_q == ADDR_TRIM && trim_busy) begin
      take = 1'b0;
    end
  end

  assign write      = take & we_q;
  assign trim_write = write & (addr_q == ADDR_TRIM);

  // ==========================================================================
  // Acknowledge
  // ==========================================================================

  // served holds off a second acknowledge until reg_req has been seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
      ack_q  <= 1'b0;
    end else begin
      served <= take | (served & req_q);
      ack_q  <= take;
    end
  end

  assign reg_ack = ack_q & core_ok;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // An error event in the same cycle as its clear wins, so no event is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 2'b00;
    end else begin
      if (write && addr_q == ADDR_ERROR) begin
        error_q <= error_q & ~wdata_q[1:0];
      end
      if (op_illegal) begin
        error_q[0] <= 1'b1;
      end
      if (res_orphan) begin
        error_q[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim      <= 8'h00;
      threshold <= 12'hFFF;
    end else if (write) begin
      if (addr_q == ADDR_TRIM) begin
        trim <= wdata_q[7:0];
      end
      if (addr_q == ADDR_THRESHOLD) begin
        threshold <= wdata_q[11:0];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = 32'h0000_0000;
    case (addr_q)
      ADDR_STATUS: begin
        read_value[0]    = stale;
        read_value[1]    = throttle;
        read_value[2]    = trim_busy;
        read_value[14:8] = free_blocks;
      end
      ADDR_ERROR: begin
        read_value[1:0] = error_q;
      end
      ADDR_TRIM: begin
        read_value[7:0] = trim;
      end
      ADDR_THRESHOLD: begin
        read_value[11:0] = threshold;
      end
      ADDR_CODE: begin
        read_value[11:0] = code;
      end
      default: begin
        read_value = 32'h0000_0000;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= 32'h0000_0000;
    end else if (take && !we_q) begin
      rdata_q <= read_value;
    end else begin
      rdata_q <= 32'h0000_0000;
    end
  end

  assign reg_rdata = rdata_q & {32{core_ok}};

endmodule
