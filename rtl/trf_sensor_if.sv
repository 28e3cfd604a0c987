// ============================================================================
// trf_sensor_if.sv    Sensor trim and code crossings, throttle
// ============================================================================

module trf_sensor_if (
  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ok,

  // Sensor domain
  input  logic        sensor_clk,
  input  logic        sensor_rst_n,

  // Register port
  input  logic [7:0]  trim,
  input  logic        trim_write,
  input  logic [11:0] threshold,
  output logic        trim_busy,
  output logic        stale,
  output logic [11:0] code,

  // Matrix engine
  output logic        eng_throttle,

  // Sensor
  output logic [7:0]  sensor_trim,
  input  logic [11:0] sensor_code,
  input  logic        sensor_code_valid
);

  // A conversion already running at the trim load edge samples the old trim,
  // and its code is captured 17 edges after the load. Codes are taken again
  // from the 18th edge on.
  localparam logic [4:0] SETTLE_CYCLES = 5'd17;

  // Core domain
  logic        sensor_ok;
  logic        trim_pending;
  logic        trim_start;
  logic        trim_req;
  logic        trim_ack_seen;
  logic        epoch;
  logic [8:0]  trim_source;
  logic        code_req_seen;
  logic        code_ack;
  logic        code_take;
  logic        code_arrived;
  logic [12:0] code_in;
  logic        code_fresh;
  logic        throttle;

  // Sensor domain
  logic        trim_req_seen;
  logic        trim_ack;
  logic        trim_load;
  logic        trim_loaded;
  logic        sensor_epoch;
  logic [4:0]  settle;
  logic        code_capture;
  logic        code_req;
  logic        code_ack_seen;
  logic [12:0] code_source;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  trf_sync u_sensor_ok_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sensor_rst_n),
    .q     (sensor_ok)
  );

  trf_sync u_trim_req_sync (
    .clk   (sensor_clk),
    .rst_n (sensor_rst_n),
    .d     (trim_req),
    .q     (trim_req_seen)
  );

  trf_sync u_trim_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (trim_ack),
    .q     (trim_ack_seen)
  );

  trf_sync u_code_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (code_req),
    .q     (code_req_seen)
  );

  trf_sync u_code_ack_sync (
    .clk   (sensor_clk),
    .rst_n (sensor_rst_n),
    .d     (code_ack),
    .q     (code_ack_seen)
  );

  // ==========================================================================
  // Trim request, core domain
  // ==========================================================================

  // A send is owed after reset, after a TRIM write and while the sensor
  // domain is in reset. It starts once the previous handshake has returned
  // to idle. A request is withdrawn when the sensor domain enters reset, so
  // that TRIM writes do not wait for the end of that reset.
  assign trim_busy  = trim_req | trim_ack_seen;
  assign trim_start = trim_pending & ~trim_busy & sensor_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_pending <= 1'b1;
      trim_req     <= 1'b0;
      epoch        <= 1'b0;
    end else begin
      trim_pending <= trim_write | ~sensor_ok | (trim_pending & ~trim_start);
      if (trim_start) begin
        trim_req <= 1'b1;
        epoch    <= ~epoch;
      end else if (trim_ack_seen || !sensor_ok) begin
        trim_req <= 1'b0;
      end
    end
  end

  // The crossing source has no reset, so a core reset in mid-transfer cannot
  // change the bits that the sensor domain may be sampling.
  always_ff @(posedge clk) begin
    if (trim_start) begin
      trim_source <= {~epoch, trim};
    end
  end

  // ==========================================================================
  // Trim load, sensor domain
  // ==========================================================================

  assign trim_load = trim_req_seen & ~trim_ack;

  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      trim_ack    <= 1'b0;
      trim_loaded <= 1'b0;
      sensor_trim <= 8'h00;
      settle      <= 5'd0;
    end else begin
      trim_ack <= trim_req_seen;
      if (trim_load) begin
        trim_loaded <= 1'b1;
        sensor_trim <= trim_source[7:0];
        settle      <= SETTLE_CYCLES;
      end else if (settle != 5'd0) begin
        settle <= settle - 5'd1;
      end
    end
  end

  always_ff @(posedge sensor_clk) begin
    if (trim_load) begin
      sensor_epoch <= trim_source[8];
    end
  end

  // ==========================================================================
  // Code capture, sensor domain
  // ==========================================================================

  // Codes that come while the handshake is busy are dropped, never queued.
  // A queued code could reach the core after the acknowledge of a later trim.
  assign code_capture = sensor_code_valid
                      & trim_loaded
                      & (settle == 5'd0)
                      & ~trim_load
                      & ~code_req
                      & ~code_ack_seen;

  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      code_req <= 1'b0;
    end else if (code_capture) begin
      code_req <= 1'b1;
    end else if (code_ack_seen) begin
      code_req <= 1'b0;
    end
  end

  // No reset, for the same reason as trim_source
  always_ff @(posedge sensor_clk) begin
    if (code_capture) begin
      code_source <= {sensor_epoch, sensor_code};
    end
  end

  // ==========================================================================
  // Code arrival, core domain
  // ==========================================================================

  assign code_take = code_req_seen & ~code_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_ack     <= 1'b0;
      code_arrived <= 1'b0;
    end else begin
      code_ack     <= code_req_seen;
      code_arrived <= code_take;
    end
  end

  always_ff @(posedge clk) begin
    if (code_take) begin
      code_in <= code_source;
    end
  end

  // A code from before the current trim reaches the core before that trim is
  // acknowledged, so codes are refused while a send is owed or in flight.
  // This also covers an epoch bit that matches by chance after a core reset.
  assign code_fresh = code_arrived
                    & (code_in[12] == epoch)
                    & ~trim_pending
                    & ~trim_busy
                    & sensor_ok;

  // ==========================================================================
  // Code register, stale flag and throttle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code     <= 12'h000;
      stale    <= 1'b1;
      throttle <= 1'b0;
    end else begin
      if (code_fresh) begin
        code <= code_in[11:0];
      end
      stale <= ~sensor_ok | (stale & ~code_fresh);
      if (!stale) begin
        throttle <= (code > threshold);
      end
    end
  end

  assign eng_throttle = throttle & core_ok;

endmodule
