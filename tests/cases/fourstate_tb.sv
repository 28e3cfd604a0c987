// ============================================================================
// fourstate_tb.sv    Unknown control outputs of trf_top after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  import trf_sensor_env::level;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS    = 1.111;
  localparam real SENSOR_PERIOD_NS = 10.0;
  localparam real SENSOR_PHASE_NS  = 2.3;
  localparam real RESET_AT_NS      = 0.1;
  localparam real RESET_NS         = 40.0;
  localparam real DRIVE_NS         = 0.3;
  localparam int  CYCLES_AFTER     = 600;
  localparam int  WAIT_CYCLES      = 200;
  localparam int  REPORT_LIMIT     = 8;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic sensor_clk;
  logic rst_n;
  logic sensor_rst_n;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    sensor_clk = 1'b0;
    #(SENSOR_PHASE_NS);
    forever #(SENSOR_PERIOD_NS / 2.0) sensor_clk = ~sensor_clk;
  end

  // Both resets start unknown, as at power-up, and are asserted together
  // for the minimum length of 4 sensor_clk cycles.
  real reset_at;
  real acted_at;
  real release_at;
  initial begin
    rst_n        = 1'bx;
    sensor_rst_n = 1'bx;
    #(RESET_AT_NS);
    rst_n        = 1'b0;
    sensor_rst_n = 1'b0;
    reset_at     = $realtime;
    #(RESET_NS);
    rst_n        = 1'b1;
    sensor_rst_n = 1'b1;
    release_at   = $realtime;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          scan_en      = 1'b0;
  logic          test_mode    = 1'b0;
  logic [19:0]   scan_in      = '0;
  logic [19:0]   scan_out;
  logic          op_valid     = 1'b0;
  logic          op_ready;
  logic [63:0]   op_data      = '0;
  logic          ld_valid     = 1'b0;
  logic          ld_ready;
  logic [1023:0] ld_data      = '0;
  logic          st_valid;
  logic          st_ready     = 1'b1;
  logic [1023:0] st_data;
  logic          opnd_valid;
  logic [1023:0] opnd_a_data;
  logic [1023:0] opnd_b_data;
  logic          res_valid    = 1'b0;
  logic          res_ready;
  logic [1023:0] res_data     = '0;
  logic          reg_req      = 1'b0;
  logic          reg_we       = 1'b0;
  logic [7:0]    reg_addr     = '0;
  logic [31:0]   reg_wdata    = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          eng_throttle;

  trf_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sensor_clk   (sensor_clk),
    .sensor_rst_n (sensor_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_data      (op_data),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_data      (ld_data),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .opnd_valid   (opnd_valid),
    .opnd_a_data  (opnd_a_data),
    .opnd_b_data  (opnd_b_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .eng_throttle (eng_throttle)
  );

  // The sensor model converts this level plus its trim
  initial begin
    level = 12'h300;
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // Reset has acted once the slower clock has had one edge under reset.
  // Outputs are sampled in the middle of every clk cycle from then on.
  logic checking = 1'b0;
  int   samples  = 0;
  int   unknowns = 0;

  initial begin
    wait (rst_n === 1'b0 && sensor_rst_n === 1'b0);
    @(posedge sensor_clk);
    acted_at = $realtime;
    @(posedge clk);
    checking = 1'b1;
  end

  task automatic sample(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("fourstate: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      sample("op_ready", op_ready);
      sample("ld_ready", ld_ready);
      sample("st_valid", st_valid);
      sample("opnd_valid", opnd_valid);
      sample("res_ready", res_ready);
      sample("reg_ack", reg_ack);
      sample("eng_throttle", eng_throttle);
    end
  end

  // ==========================================================================
  // Neighbours
  // ==========================================================================

  int ops_sent    = 0;
  int pairs       = 0;
  int load_rows   = 0;
  int store_rows  = 0;
  int result_rows = 0;
  int acks        = 0;
  int throttles   = 0;
  int timeouts    = 0;

  always @(posedge clk) begin
    if (opnd_valid === 1'b1) begin
      pairs++;
    end
    if (st_valid === 1'b1 && st_ready === 1'b1) begin
      store_rows++;
    end
  end

  // A fresh code above THRESHOLD raises the throttle, which shows that the
  // sensor crossings carried known values.
  always @(posedge eng_throttle) begin
    if (release_at > 0.0) begin
      throttles++;
    end
  end

  // The first pair belongs to the STEP that writes, so its result row is
  // returned two cycles after the operands leave.
  initial begin
    wait (pairs == 1);
    repeat (2) @(posedge clk);
    #(DRIVE_NS);
    res_valid = 1'b1;
    res_data  = {32{32'h5A5A_0F0F}};
    @(posedge clk);
    if (res_ready === 1'b1) begin
      result_rows++;
    end
    #(DRIVE_NS);
    res_valid = 1'b0;
  end

  task automatic send_op(logic [63:0] word);
    int waited = 0;
    op_valid = 1'b1;
    op_data  = word;
    do begin
      @(posedge clk);
      waited++;
    end while (op_ready !== 1'b1 && waited < WAIT_CYCLES);
    if (op_ready === 1'b1) begin
      ops_sent++;
    end else begin
      timeouts++;
      $display("fourstate: op %h not accepted in %0d cycles", word, WAIT_CYCLES);
    end
    #(DRIVE_NS);
    op_valid = 1'b0;
    op_data  = '0;
  endtask

  task automatic send_load_row();
    int waited = 0;
    ld_valid = 1'b1;
    ld_data  = {16{64'h0123_4567_89AB_CDEF}};
    do begin
      @(posedge clk);
      waited++;
    end while (ld_ready !== 1'b1 && waited < WAIT_CYCLES);
    if (ld_ready === 1'b1) begin
      load_rows++;
    end else begin
      timeouts++;
      $display("fourstate: load row not accepted in %0d cycles", WAIT_CYCLES);
    end
    #(DRIVE_NS);
    ld_valid = 1'b0;
  endtask

  task automatic register(logic write, logic [7:0] index, logic [31:0] value);
    int waited = 0;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = index;
    reg_wdata = value;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < WAIT_CYCLES);
    if (reg_ack === 1'b1) begin
      acks++;
    end else begin
      timeouts++;
      $display("fourstate: register %h not acknowledged in %0d cycles", index, WAIT_CYCLES);
    end
    #(DRIVE_NS);
    reg_req = 1'b0;
    @(posedge clk);
  endtask

  // ==========================================================================
  // Requests from the first cycle after release
  // ==========================================================================

  // ZERO T1, LOAD T2 row 5, STEP T2.5 x T0.0 into T3.1, MOVE T4 from T2,
  // STORE T4 row 5, STEP T3.1 x T4.5
  initial begin
    wait (release_at > 0.0);
    @(posedge clk);
    #(DRIVE_NS);
    fork
      begin
        send_op(64'h0000_0000_0000_0014);
        send_op(64'h0000_0000_0000_0521);
        fork
          send_load_row();
        join_none
        send_op(64'h0000_0000_1310_0520);
        send_op(64'h0000_0000_0000_2043);
        send_op(64'h0000_0000_0000_0542);
        send_op(64'h0000_0000_0005_4130);
      end
      begin
        register(1'b0, 8'h00, 32'h0);
        register(1'b1, 8'h03, 32'h0000_0010);
        register(1'b1, 8'h02, 32'h0000_0021);
      end
    join_none
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (release_at > 0.0);
    repeat (CYCLES_AFTER) @(posedge clk);
    $display("fourstate: reset asserted at %0.3f ns, acted at %0.3f ns, released at %0.3f ns",
             reset_at, acted_at, release_at);
    $display("fourstate: ops %0d of 6, operand pairs %0d, load rows %0d, store rows %0d, result rows %0d, register acks %0d, throttle rises %0d",
             ops_sent, pairs, load_rows, store_rows, result_rows, acks, throttles);
    if (unknowns == 0 && timeouts == 0 && ops_sent == 6 && pairs == 2 && load_rows == 1
        && store_rows == 1 && result_rows == 1 && acks == 3 && throttles == 1) begin
      $display("fourstate: PASS, 7 control outputs known in %0d sampled cycles", samples);
    end else begin
      $display("fourstate: FAIL, %0d unknown samples in %0d cycles, %0d requests not served",
               unknowns, samples, timeouts);
    end
    $finish(0);
  end

endmodule
