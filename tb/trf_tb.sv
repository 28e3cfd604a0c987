// ============================================================================
// trf_tb.sv    Self-checking top-level testbench of trf_top
// ============================================================================

`timescale 1ns/1ps

module trf_tb;

  import trf_ref_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] REG_STATUS    = 8'h00;
  localparam logic [7:0] REG_ERROR     = 8'h01;
  localparam logic [7:0] REG_TRIM      = 8'h02;
  localparam logic [7:0] REG_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_CODE      = 8'h04;

  localparam real SENSOR_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS     = 40.0;
  localparam real WATCHDOG_NS      = 40000.0;

  localparam int ST_ALWAYS = 0;
  localparam int ST_RANDOM = 1;
  localparam int ST_TOGGLE = 2;
  localparam int ST_LOW    = 3;

  // Operand latency tags: not measured, measured only, or expected exactly
  localparam int TAG_NONE     = 0;
  localparam int TAG_OBSERVE  = 1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  real  test_delay;
  real  drive_delay;
  logic clk;
  logic sensor_clk;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_delay  = 0.15 * period_ns;
    drive_delay = 0.30 * period_ns;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    sensor_clk = 0;
    #3.7;
    forever #(SENSOR_PERIOD_NS / 2.0) sensor_clk = ~sensor_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          rst_n;
  logic          sensor_rst_n;
  logic          scan_en;
  logic          test_mode;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;
  logic          op_valid;
  logic          op_ready;
  logic [63:0]   op_data;
  logic          ld_valid;
  logic          ld_ready;
  logic [1023:0] ld_data;
  logic          st_valid;
  logic          st_ready;
  logic [1023:0] st_data;
  logic          opnd_valid;
  logic [1023:0] opnd_a_data;
  logic [1023:0] opnd_b_data;
  logic          res_valid;
  logic          res_ready;
  logic [1023:0] res_data;
  logic          reg_req;
  logic          reg_we;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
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

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  longint unsigned random_state;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic row_t random_row();
    row_t row;
    for (int word = 0; word < 16; word++)
      row[64*word +: 64] = random64();
    return row;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  longint cycle;
  bit     trace;
  bit     failed;
  string  test_name;
  string  deferred [$];

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Performance misses are reported after the figures are printed
  function automatic void miss(string message);
    deferred.push_back($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  function automatic bit rows_match(string what, row_t expected, row_t actual);
    int word;
    word = first_difference(expected, actual);
    if (word < 0)
      return 1;
    fail($sformatf("%s: word %0d expected %016h actual %016h", what, word,
                   expected[64*word +: 64], actual[64*word +: 64]));
    return 0;
  endfunction

  // ==========================================================================
  // Agent state
  // ==========================================================================

  typedef struct {
    logic [63:0] op;
    int          tag;
  } entry_t;

  typedef struct {
    longint due;
    row_t   data;
  } result_t;

  trf_ref_model model;

  // Commit
  entry_t      ops [$];
  int          op_gap_percent;
  bit          op_fired;
  longint      op_total;

  // L1 load and store streams
  row_t        load_rows [$];
  int          ld_gap_percent;
  longint      load_hold_until;
  bit          ld_fired;
  bit          ld_eager;
  bit          ld_spare;
  longint      load_edges [$];
  int          st_mode;
  int          st_gap_percent;
  bit          st_waiting;
  row_t        st_held;

  // Matrix engine
  result_t     results [$];
  int          result_delay;
  int          result_jitter;
  longint      last_due;
  int unsigned engine_index;
  int          wr_outstanding;
  bit          res_fired;
  longint      result_edge;
  longint      orphan_edge;
  longint      pair_edge;
  longint      pair_transfer_edge;

  // Register requester
  bit          reg_pending;
  bit          reg_done;
  longint      reg_start_cycle;
  longint      reg_ack_cycle;
  logic [31:0] reg_value;

  // Reset and sensor
  bit          armed;
  longint      release_edges;
  longint      release_cycle;
  bit          first_op_pending;
  int          first_op_delay;
  longint      release_op_edge;
  bit          throttle_hold;
  logic        throttle_held;
  bit          throttle_watch;
  longint      throttle_change_cycle;
  longint      last_stale_cycle;
  longint      sensor_edges;
  int          trim_shadow;
  int          code_allowed [$];

  // Measurements
  bit          window_open;
  longint      window_cycles;
  longint      window_ops;
  longint      window_pairs;
  longint      window_results;
  longint      window_loads;
  longint      phase_ops;
  longint      phase_loads;
  longint      phase_stores;
  longint      first_op_edge;
  longint      last_op_edge;
  longint      previous_op_edge;
  longint      first_load_edge;
  longint      last_load_edge;
  longint      first_store_edge;
  longint      last_store_edge;
  int          max_latency;
  int          observed_latency;
  int          tracked_pairs;

  initial begin
    model            = new();
    random_state     = 64'h9E37_79B9_7F4A_7C15;
    cycle            = 0;
    failed           = 0;
    trace            = 0;
    op_gap_percent   = 0;
    op_fired         = 0;
    op_total         = 0;
    ld_gap_percent   = 0;
    load_hold_until  = 0;
    ld_fired         = 0;
    ld_eager         = 0;
    ld_spare         = 0;
    st_mode          = ST_ALWAYS;
    st_gap_percent   = 0;
    st_waiting       = 0;
    st_held          = '0;
    result_delay     = 4;
    result_jitter    = 0;
    last_due         = 0;
    engine_index     = 0;
    wr_outstanding   = 0;
    res_fired        = 0;
    result_edge      = 0;
    orphan_edge      = 0;
    pair_edge        = 0;
    pair_transfer_edge = 0;
    previous_op_edge = 0;
    reg_pending      = 0;
    reg_done         = 0;
    reg_start_cycle  = 0;
    reg_ack_cycle    = 0;
    reg_value        = '0;
    armed            = 0;
    release_edges    = 0;
    release_cycle    = 0;
    first_op_pending = 0;
    first_op_delay   = 0;
    release_op_edge  = 0;
    throttle_hold    = 0;
    throttle_held    = 0;
    throttle_watch   = 0;
    throttle_change_cycle = 0;
    last_stale_cycle = 0;
    sensor_edges     = 0;
    trim_shadow      = 0;
    window_open      = 0;
    max_latency      = 0;
    observed_latency = 0;
    tracked_pairs    = 0;
    clear_window();
    clear_phase();
  end

  function automatic void clear_window();
    window_cycles  = 0;
    window_ops     = 0;
    window_pairs   = 0;
    window_results = 0;
    window_loads   = 0;
  endfunction

  function automatic void clear_phase();
    phase_ops        = 0;
    phase_loads      = 0;
    phase_stores     = 0;
    first_op_edge    = 0;
    last_op_edge     = 0;
    first_load_edge  = 0;
    last_load_edge   = 0;
    first_store_edge = 0;
    last_store_edge  = 0;
  endfunction

  function automatic int rate_x1000(longint count, longint first, longint last);
    if (count == 0)
      return 0;
    return int'((1000 * count) / (last - first + 1));
  endfunction

  // ==========================================================================
  // Monitor and scoreboard
  // ==========================================================================

  function automatic void check_reset_outputs(string when);
    if (op_ready || ld_ready || res_ready || opnd_valid || st_valid || reg_ack || eng_throttle)
      fail($sformatf("%s: rst_n low but op_ready %b ld_ready %b res_ready %b opnd_valid %b st_valid %b reg_ack %b eng_throttle %b",
                     when, op_ready, ld_ready, res_ready, opnd_valid, st_valid, reg_ack, eng_throttle));
  endfunction

  always @(posedge sensor_clk)
    sensor_edges = sensor_edges + 1;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (armed)
      monitor_edge();
  end

  function automatic void monitor_edge();
    bit op_fire;
    bit ld_fire;
    bit res_fire;

    if (!rst_n) begin
      check_reset_outputs("edge in reset");
      release_edges = 0;
      return;
    end
    release_edges++;

    // Register port
    if (reg_ack) begin
      if (!reg_pending)
        fail("reg_ack with no register request outstanding");
      if (cycle - reg_start_cycle < 2)
        fail($sformatf("reg_ack %0d cycle after reg_req rose", cycle - reg_start_cycle));
      reg_pending   = 0;
      reg_done      = 1;
      reg_ack_cycle = cycle;
      reg_value     = reg_rdata;
    end else if (reg_rdata != '0) begin
      fail($sformatf("reg_rdata %08h without reg_ack", reg_rdata));
    end

    // Result rows are never refused out of reset
    if (release_edges > 4 && !res_ready)
      fail("res_ready low out of reset");

    // Load rows
    if (ld_ready && load_rows.size() == 0)
      fail("ld_ready high with no LOAD row outstanding");
    ld_fire = ld_valid && ld_ready;
    if (ld_fire && ld_spare)
      fail("load row taken with no LOAD waiting");
    if (ld_fire) begin
      if (ld_data !== load_rows[0])
        fail("bench load stream out of step");
      load_rows.pop_front();
      load_edges.push_back(cycle);
      ld_fired = 1;
      if (trace)
        $display("%0d: load row %016h", cycle, ld_data[63:0]);
      if (phase_loads == 0)
        first_load_edge = cycle;
      last_load_edge = cycle;
      phase_loads++;
    end

    // Store rows
    if (st_waiting) begin
      if (!st_valid)
        fail("st_valid fell before its row was transferred");
      else if (st_data !== st_held)
        void'(rows_match("st_data changed while st_ready was low", st_held, st_data));
    end
    if (st_valid) begin
      if (model.stores.size() == 0)
        fail("store row with no STORE outstanding");
      if (st_ready) begin
        store_t store;
        store = model.stores.pop_front();
        if (trace)
          $display("%0d: store row %016h", cycle, st_data[63:0]);
        void'(rows_match($sformatf("store row of %s (transferred at cycle %0d)",
                                   op_text(store.op), store.cycle), store.data, st_data));
        if (phase_stores == 0)
          first_store_edge = cycle;
        last_store_edge = cycle;
        phase_stores++;
      end
    end
    st_waiting = st_valid && !st_ready;
    st_held    = st_data;

    // Operand pairs
    if (opnd_valid) begin
      pair_t pair;
      int    latency;
      if (model.pairs.size() == 0)
        fail("operand pair with no STEP outstanding");
      pair = model.pairs.pop_front();
      void'(rows_match($sformatf("operand A of %s (transferred at cycle %0d)",
                                 op_text(pair.op), pair.cycle), pair.a, opnd_a_data));
      void'(rows_match($sformatf("operand B of %s (transferred at cycle %0d)",
                                 op_text(pair.op), pair.cycle), pair.b, opnd_b_data));
      latency            = int'(cycle - pair.cycle);
      pair_edge          = cycle;
      pair_transfer_edge = pair.cycle;
      if (trace)
        $display("%0d: operands of %s, latency %0d", cycle, op_text(pair.op), latency);
      if (pair.tag == 7) begin
        tracked_pairs++;
        if (latency > max_latency)
          max_latency = latency;
      end
      if (pair.tag == TAG_OBSERVE && latency > observed_latency)
        observed_latency = latency;
      if (pair.tag > TAG_OBSERVE && latency != pair.tag)
        miss($sformatf("operand latency %0d, expected %0d, of %s transferred at cycle %0d",
                       latency, pair.tag, op_text(pair.op), pair.cycle));
      // A STEP is outstanding for its result once its pair has left
      if (pair.wr) begin
        result_t result;
        wr_outstanding++;
        result.due = cycle + result_delay;
        if (result_jitter > 0)
          result.due += random_below(result_jitter + 1);
        if (result.due <= last_due)
          result.due = last_due + 1;
        last_due    = result.due;
        result.data = engine_result(opnd_a_data, opnd_b_data, engine_index);
        results.push_back(result);
      end
      engine_index++;
      if (window_open)
        window_pairs++;
    end

    // Result rows, refused only until res_ready rises after a release
    if (res_valid && !res_ready && release_edges > 3)
      fail($sformatf("result row refused %0d edges after the release of rst_n", release_edges));
    res_fire = res_valid && res_ready;
    if (res_fire) begin
      results.pop_front();
      res_fired   = 1;
      result_edge = cycle;
      if (trace)
        $display("%0d: result row %016h", cycle, res_data[63:0]);
      if (wr_outstanding == 0) begin
        model.error_res_orphan = 1;
        orphan_edge            = cycle;
      end else begin
        wr_outstanding--;
      end
    end

    // Operations
    op_fire = op_valid && op_ready;
    if (op_fire) begin
      entry_t entry;
      row_t   row;
      if (ops.size() == 0 || op_data !== ops[0].op)
        fail("bench commit stream out of step");
      entry = ops.pop_front();
      op_fired = 1;
      if (trace)
        $display("%0d: %s", cycle, op_text(entry.op));
      row = '0;
      if (!op_illegal(entry.op) && entry.op[2:0] == KIND_LOAD) begin
        row = random_row();
        load_rows.push_back(row);
      end
      void'(model.execute(entry.op, row, cycle, entry.tag));
      op_total++;
      if (first_op_pending) begin
        first_op_pending = 0;
        release_op_edge  = cycle;
        if (cycle - release_cycle > first_op_delay)
          first_op_delay = int'(cycle - release_cycle);
      end
      if (phase_ops == 0)
        first_op_edge = cycle;
      previous_op_edge = last_op_edge;
      last_op_edge     = cycle;
      phase_ops++;
    end

    // Throttle held across a stale code
    if (throttle_hold && eng_throttle !== throttle_held)
      fail($sformatf("eng_throttle changed to %b while it had to hold", eng_throttle));
    if (throttle_watch && eng_throttle !== throttle_held) begin
      throttle_watch        = 0;
      throttle_change_cycle = cycle;
    end

    if (window_open) begin
      window_cycles++;
      if (op_fire)
        window_ops++;
      if (res_fire)
        window_results++;
      if (ld_fire)
        window_loads++;
    end
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  function automatic void drive_agents();
    // Commit
    if (!(op_valid && !op_fired)) begin
      op_valid = 0;
      op_data  = random64();
      if (ops.size() > 0 && random_below(100) >= op_gap_percent) begin
        op_valid = 1;
        op_data  = ops[0].op;
      end
    end
    op_fired = 0;

    // Load rows, and a spare row between LOADs from an eager L1
    if (!(ld_valid && !ld_fired && !ld_spare)) begin
      ld_valid = 0;
      ld_spare = 0;
      ld_data  = random_row();
      if (load_rows.size() > 0 && cycle >= load_hold_until &&
          random_below(100) >= ld_gap_percent) begin
        ld_valid = 1;
        ld_data  = load_rows[0];
      end else if (ld_eager && load_rows.size() == 0) begin
        ld_valid = 1;
        ld_spare = 1;
      end
    end
    ld_fired = 0;

    // Store back-pressure
    case (st_mode)
      ST_ALWAYS: st_ready = 1;
      ST_RANDOM: st_ready = random_below(100) >= st_gap_percent;
      ST_TOGGLE: st_ready = !st_ready;
      default:   st_ready = 0;
    endcase

    // Result rows
    if (!(res_valid && !res_fired)) begin
      res_valid = 0;
      res_data  = random_row();
      if (results.size() > 0 && results[0].due <= cycle + 1) begin
        res_valid = 1;
        res_data  = results[0].data;
      end
    end
    res_fired = 0;
  endfunction

  always @(posedge clk) begin
    #(drive_delay);
    if (rst_n && !failed)
      drive_agents();
  end

  // Commit, the L1 streams and the engine share rst_n with the core
  always @(negedge rst_n) begin
    op_valid         = 0;
    ld_valid         = 0;
    ld_spare         = 0;
    res_valid        = 0;
    op_fired         = 0;
    ld_fired         = 0;
    res_fired        = 0;
    st_waiting       = 0;
    ops.delete();
    load_rows.delete();
    results.delete();
    last_due         = 0;
    engine_index     = 0;
    wr_outstanding   = 0;
    trim_shadow      = 0;
    model.reset();
    #0.002;
    if (armed)
      check_reset_outputs("just after rst_n fell");
  end

  // A transfer may start in the first cycle after release
  always @(posedge rst_n) begin
    release_cycle    = cycle;
    first_op_pending = 0;
    if (armed && !failed) begin
      drive_agents();
      first_op_pending = op_valid;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns in test %s", WATCHDOG_NS, test_name));
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(test_delay);
    end
  endtask

  task automatic push(logic [63:0] op, int tag = TAG_NONE);
    entry_t entry;
    entry.op  = op;
    entry.tag = tag;
    ops.push_back(entry);
  endtask

  function automatic bit idle();
    return ops.size() == 0 && !op_valid && model.pairs.size() == 0 &&
           model.stores.size() == 0 && load_rows.size() == 0 &&
           results.size() == 0 && wr_outstanding == 0;
  endfunction

  task automatic drain(int limit = 4000);
    longint start;
    start = cycle;
    while (!idle()) begin
      tick();
      if (cycle - start > limit)
        fail($sformatf("no progress: %0d ops, %0d pairs, %0d stores, %0d load rows, %0d results outstanding",
                       ops.size(), model.pairs.size(), model.stores.size(),
                       load_rows.size(), results.size()));
    end
    tick(6);
  endtask

  task automatic wait_ops(longint count);
    longint start;
    start = cycle;
    while (op_total < count) begin
      tick();
      if (cycle - start > 4000)
        fail("operations stopped");
    end
  endtask

  task automatic load_tile(int tile);
    for (int row = 0; row < 16; row++)
      push(op_load(tile, row));
  endtask

  task automatic store_rows(int tile, int first, int last);
    for (int row = first; row <= last; row++)
      push(op_store(tile, row));
  endtask

  task automatic store_all();
    for (int tile = 0; tile < 8; tile++)
      store_rows(tile, 0, 15);
    drain();
  endtask

  function automatic logic [63:0] random_op();
    int pick;
    int tile_a;
    int row_a;
    int tile_b;
    int row_b;
    pick   = random_below(100);
    tile_a = random_below(8);
    row_a  = random_below(16);
    tile_b = random_below(8);
    row_b  = random_below(16);
    if (pick < 42)
      return op_step(tile_a, row_a, tile_b, row_b, random_below(10) < 7,
                     random_below(8), random_below(16));
    if (pick < 66)
      return op_load(tile_a, row_a);
    if (pick < 86)
      return op_store(tile_a, row_a);
    if (pick < 95)
      return op_move(tile_a, tile_b);
    return op_zero(tile_a);
  endfunction

  task automatic random_ops(int count);
    for (int index = 0; index < count; index++)
      push(random_op());
  endtask

  // Background traffic while the sensor side is exercised
  bit background_on;

  initial begin
    background_on = 0;
    forever begin
      @(posedge clk);
      #(test_delay);
      if (background_on && rst_n && ops.size() < 4 && model.stores.size() < 4)
        push(random_op());
    end
  end

  // ==========================================================================
  // Register requester
  // ==========================================================================

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data,
                            output logic [31:0] value);
    longint start;
    reg_we          = write;
    reg_addr        = address;
    reg_wdata       = data;
    reg_req         = 1;
    reg_pending     = 1;
    reg_done        = 0;
    reg_start_cycle = cycle;
    start           = cycle;
    while (!reg_done) begin
      tick();
      if (cycle - start > 3000)
        fail($sformatf("no reg_ack for %s of index %02h", write ? "write" : "read", address));
    end
    value     = reg_value;
    reg_req   = 0;
    reg_we    = 0;
    reg_addr  = 8'(random_below(256));
    reg_wdata = 32'(random64());
    tick();
    if (write && address == REG_TRIM)
      trim_shadow = int'(data[7:0]);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    reg_access(1, address, data, value);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    reg_access(0, address, '0, value);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h read %08h, expected %08h", what, address, value, expected));
  endtask

  // Error bits and free blocks once everything has drained
  task automatic check_quiet(string what);
    logic [31:0] status;
    reg_expect(REG_ERROR, {30'd0, model.error_res_orphan, model.error_op_illegal}, what);
    reg_read(REG_STATUS, status);
    if (int'(status[14:8]) != model.free_blocks())
      fail($sformatf("%s: STATUS.FREE_BLOCKS %0d, expected %0d", what, status[14:8],
                     model.free_blocks()));
    if (status[1] !== eng_throttle)
      fail($sformatf("%s: STATUS.THROTTLE %b, eng_throttle %b", what, status[1], eng_throttle));
  endtask

  // Poll until a fresh code equals the expected one; only listed codes may show
  task automatic wait_code(int expected, string what, int limit = 1500);
    longint      start;
    logic [31:0] status;
    logic [31:0] code;
    bit          known;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0])
        last_stale_cycle = reg_ack_cycle;
      if (!status[0]) begin
        reg_read(REG_CODE, code);
        if (trace)
          $display("%0d: CODE %03h", cycle, code[11:0]);
        if (code[31:12] != '0)
          fail($sformatf("%s: CODE %08h has bits set above [11:0]", what, code));
        if (int'(code[11:0]) == expected)
          break;
        known = 0;
        foreach (code_allowed[index])
          if (code_allowed[index] == int'(code[11:0]))
            known = 1;
        if (!known)
          fail($sformatf("%s: CODE %03h, expected %03h", what, code[11:0], expected));
      end
      if (cycle - start > limit)
        fail($sformatf("%s: no fresh code %03h after %0d cycles (STATUS %08h)",
                       what, expected, limit, status));
      tick(6);
    end
  endtask

  task automatic set_level(int level);
    trf_sensor_env::level = 12'(level);
  endtask

  function automatic int code_of(int level, int trim);
    return (level + trim) % 4096;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on();
    rst_n        = 1;
    sensor_rst_n = 1;
    scan_en      = 0;
    test_mode    = 0;
    scan_in      = '0;
    op_valid     = 0;
    op_data      = '0;
    ld_valid     = 0;
    ld_data      = '0;
    st_ready     = 0;
    res_valid    = 0;
    res_data     = '0;
    reg_req      = 0;
    reg_we       = 0;
    reg_addr     = '0;
    reg_wdata    = '0;
    set_level(12'h100);
    #0.5;
    armed        = 1;
    rst_n        = 0;
    sensor_rst_n = 0;
    #(RESET_MIN_NS + 12.0);
    sensor_rst_n = 1;
    #(2.0 + 0.3 * period_ns);
    rst_n        = 1;
    tick(4);
  endtask

  // Asserted and released at the given phases; time in ns
  task automatic pulse_reset(bit core, bit sensor, real length);
    if (core)
      rst_n = 0;
    if (sensor)
      sensor_rst_n = 0;
    #(length);
    if (core)
      rst_n = 1;
    if (sensor)
      sensor_rst_n = 1;
  endtask

  task automatic core_reset_now(real length);
    #(0.05 + 0.7 * period_ns * real'(random_below(1000)) / 1000.0);
    pulse_reset(1, 0, length);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained throughput, operand latency and activity for power
  task automatic test_workload();
    int load_rate;
    int load_rename_rate;
    int steady_latency;
    int store_rate;
    int store_rename_rate;
    longint start;

    set_level(12'h2C0);
    reg_write(REG_TRIM, 32'h5A);
    reg_write(REG_THRESHOLD, 32'h400);

    // Loads at one per cycle, tiles interleaved so that neighbours differ in bank
    clear_phase();
    for (int row = 0; row < 16; row++)
      for (int tile = 0; tile < 8; tile++)
        push(op_load(tile, row));
    drain();
    load_rate        = rate_x1000(phase_loads, first_load_edge, last_load_edge);
    load_rename_rate = rate_x1000(phase_ops, first_op_edge, last_op_edge);

    // Steady STEP stream over two tiles from reset
    start = op_total;
    for (int index = 0; index < 640; index++)
      push(op_step(0, index % 16, 1, index % 16, 1, 2, index % 16), 7);
    wait_ops(start + 64);
    clear_window();
    window_open = 1;
    tick(512);
    window_open = 0;
    drain();
    steady_latency = max_latency;

    // Shared write targets and loads into shared slices
    push(op_move(3, 2));
    push(op_move(5, 4));
    for (int row = 0; row < 16; row++) begin
      if (row % 4 == 0)
        push(op_load(4, row + 1));
      push(op_step(0, row, 1, row, 1, 2, row), 7);
    end
    drain();

    // Stores at one per cycle
    clear_phase();
    store_all();
    store_rate        = rate_x1000(phase_stores, first_store_edge, last_store_edge);
    store_rename_rate = rate_x1000(phase_ops, first_op_edge, last_op_edge);
    check_quiet("workload");
    code_allowed = '{code_of(12'h100, 0), code_of(12'h2C0, 0)};
    wait_code(code_of(12'h2C0, 12'h5A), "workload sensor code");

    $display("FIGURE sustained_cycles %0d", window_cycles);
    $display("FIGURE sustained_renames %0d", window_ops);
    $display("FIGURE sustained_row_reads %0d", 2 * window_pairs);
    $display("FIGURE sustained_row_writes %0d", window_results + window_loads);
    $display("FIGURE operand_latency_cycles %0d", max_latency);
    $display("FIGURE steady_operand_latency_cycles %0d", steady_latency);
    $display("FIGURE load_rate_x1000 %0d", load_rate);
    $display("FIGURE load_rename_rate_x1000 %0d", load_rename_rate);
    $display("FIGURE store_rate_x1000 %0d", store_rate);
    $display("FIGURE store_rename_rate_x1000 %0d", store_rename_rate);
    if (window_ops < window_cycles)
      miss($sformatf("%0d renames in %0d steady cycles", window_ops, window_cycles));
    if (load_rate < 1000)
      miss($sformatf("LOAD stream at %0d rows per 1000 cycles", load_rate));
    if (store_rate < 1000)
      miss($sformatf("STORE stream at %0d rows per 1000 cycles", store_rate));
  endtask

  // Copy-on-write
  task automatic test_cow();
    int rate;

    load_tile(0);
    load_tile(1);
    load_tile(2);
    drain();

    // Write target shared, operand latency unchanged
    push(op_move(3, 2));
    drain();
    push(op_step(0, 0, 1, 0, 1, 2, 0), 7);
    drain();
    push(op_step(0, 4, 1, 4, 1, 2, 5), 7);
    push(op_step(0, 8, 1, 8, 1, 3, 9), 7);
    drain();

    // Copies while results stream back every cycle
    clear_phase();
    for (int round = 0; round < 8; round++) begin
      push(op_move(3, 2));
      for (int row = 0; row < 16; row++)
        push(op_step(0, row, 1, row, 1, 2, row), 7);
    end
    drain();
    rate = rate_x1000(phase_ops, first_op_edge, last_op_edge);
    $display("FIGURE cow_rename_rate_x1000 %0d", rate);
    $display("FIGURE cow_operand_latency_cycles %0d", max_latency);
    store_all();

    // A queued copy read against a STEP stream on its bank
    push(op_move(3, 2));
    drain();
    push(op_step(0, 0, 1, 0, 1, 2, 0));
    for (int index = 0; index < 12; index++)
      push(op_step(0, 8 + index % 4, 1, index % 4), TAG_OBSERVE);
    drain();
    $display("FIGURE copy_wait_operand_latency_cycles %0d", observed_latency);

    // More copies than copy jobs
    push(op_move(4, 0));
    push(op_move(5, 1));
    for (int slice = 0; slice < 4; slice++) begin
      push(op_load(4, 4 * slice));
      push(op_load(5, 4 * slice + 1));
    end
    push(op_step(4, 1, 5, 2, 1, 0, 3));
    drain();
    store_all();

    // Destination written after MOVE
    push(op_move(4, 0));
    push(op_step(0, 1, 1, 1, 1, 4, 1));
    // Source written after MOVE
    push(op_move(5, 1));
    push(op_load(1, 5));
    // Both sharers written
    push(op_move(6, 0));
    push(op_load(6, 8));
    push(op_step(1, 2, 0, 3, 1, 0, 9));
    drain();
    store_all();
    check_quiet("cow sharers");

    // MOVE chain, then a write in the middle of it
    push(op_move(5, 0));
    push(op_move(6, 5));
    push(op_move(7, 6));
    push(op_step(6, 3, 5, 3, 1, 6, 3));
    push(op_load(7, 12));
    push(op_store(5, 3));
    push(op_store(7, 3));
    // MOVE while a write to the source is in flight
    push(op_step(0, 1, 1, 1, 1, 0, 2));
    push(op_move(2, 0));
    push(op_store(2, 2));
    // Move onto itself
    push(op_move(1, 1));
    push(op_step(1, 5, 1, 6, 1, 1, 7));
    drain();
    store_all();
    check_quiet("cow chains");

    // Copy out of a block whose own copy in is still queued, while the tile
    // left holding that block writes one of the copied rows in place
    for (int written = 0; written < 4; written++) begin
      int last;
      last = (written == 3) ? 2 : 3;
      for (int row = 12; row < 16; row++)
        push(op_load(6, row));
      push(op_move(5, 6));
      drain();
      push(op_load(5, 12 + written));
      push(op_move(1, 5));
      push(op_load(5, 12 + written));
      push(op_load(1, 12 + last));
      store_rows(5, 12, 15);
      store_rows(1, 12, 15);
      drain();
    end
    store_all();
    check_quiet("copy chains");
  endtask

  // Fourteen blocks of one bank in use at once, then reads of their rows while
  // writes to them are in flight. T0 keeps taking a new block in the bank while
  // each other tile shares its old one and writes its own slice of that bank.
  task automatic crowd_bank(int bank);
    int slices [8];
    for (int tile = 1; tile < 8; tile++) begin
      push(op_load(0, 4 * bank));
      push(op_move(tile, 0));
      slices[tile] = (bank - tile + 8) % 4;
      if (slices[tile] != bank)
        push(op_load(tile, 4 * slices[tile] + 1));
    end
    push(op_load(0, 4 * bank + 2));
    slices[0] = bank;
    drain();
    check_quiet($sformatf("fourteen blocks in bank %0d", bank));

    // Each read follows its own write, so that it waits on that row alone
    result_delay = 1;
    for (int tile = 0; tile < 8; tile++) begin
      for (int pass = 0; pass < 2; pass++) begin
        int slice;
        slice = pass == 0 ? bank : slices[tile];
        if (pass == 1 && slice == bank)
          continue;
        for (int row = 4 * slice; row < 4 * slice + 4; row++) begin
          push(op_step(tile, row, 0, 4 * bank, 1, tile, row));
          push(op_step(0, 4 * bank + 3, tile, row));
          push(op_step(0, 4 * bank + 1, tile, row, 1, tile, row));
          push(op_step(tile, row, 0, 4 * bank + 3));
        end
      end
    end
    drain();
    result_delay = 4;
    store_all();
    for (int tile = 0; tile < 8; tile++)
      push(op_zero(tile));
    drain();
  endtask

  // Zero code and written-row masks
  task automatic test_zero_mask();
    int rate;

    // Leave old data in every block first
    for (int tile = 0; tile < 8; tile++)
      load_tile(tile);
    drain();
    for (int tile = 0; tile < 8; tile++)
      push(op_zero(tile));
    drain();
    check_quiet("all tiles zeroed");
    store_all();

    // First write to a zero-coded slice
    push(op_load(0, 5));
    push(op_step(0, 5, 0, 4, 1, 0, 6));
    store_rows(0, 4, 7);
    drain();
    check_quiet("zero-coded writes");

    // Masks through MOVE and copy
    push(op_move(2, 0));
    push(op_step(2, 5, 2, 7, 1, 2, 7));
    store_rows(2, 4, 7);
    store_rows(0, 4, 7);
    push(op_load(3, 8));
    push(op_load(3, 10));
    push(op_move(4, 3));
    push(op_load(4, 9));
    store_rows(4, 8, 11);
    store_rows(3, 8, 11);
    drain();
    check_quiet("masks through copies");

    // ZERO of one sharer, ZERO with a write in flight, MOVE of a zero tile
    push(op_zero(0));
    store_rows(2, 4, 7);
    push(op_step(2, 5, 2, 6, 1, 1, 0));
    push(op_zero(1));
    push(op_store(1, 0));
    push(op_move(2, 1));
    store_rows(2, 4, 7);
    drain();
    store_all();
    check_quiet("zero with sharers");

    for (int bank = 0; bank < 4; bank++)
      crowd_bank(bank);

    // Loads of zeroed tiles at one per cycle
    for (int tile = 4; tile < 8; tile++)
      push(op_zero(tile));
    drain();
    clear_phase();
    for (int row = 0; row < 16; row++)
      for (int tile = 4; tile < 8; tile++)
        push(op_load(tile, row));
    drain();
    rate = rate_x1000(phase_loads, first_load_edge, last_load_edge);
    $display("FIGURE zero_load_rate_x1000 %0d", rate);
    $display("FIGURE zero_load_rename_rate_x1000 %0d", rate_x1000(phase_ops, first_op_edge, last_op_edge));
    if (rate < 1000)
      miss($sformatf("LOADs into zeroed tiles at %0d rows per 1000 cycles", rate));
    store_all();
    check_quiet("zero_mask end");
  endtask

  // Bank conflicts, then a random stream
  task automatic test_conflict();
    for (int row = 0; row < 4; row++)
      push(op_load(0, row));
    drain();
    for (int row = 0; row < 4; row++)
      push(op_load(4, row));
    drain();
    for (int row = 0; row < 4; row++)
      push(op_load(1, row));
    drain();

    // T0 and T4 slice 0 share bank 0, T1 slice 0 is in bank 1
    push(op_step(0, 0, 4, 1), 8);
    drain();
    push(op_step(0, 1, 1, 2), 7);
    drain();
    push(op_step(0, 3, 0, 2), 8);
    drain();
    push(op_step(0, 2, 4, 12), 7);
    drain();
    push(op_step(0, 0, 0, 5), 7);
    drain();
    push(op_step(0, 1, 0, 1), 8);
    drain();
    for (int index = 0; index < 12; index++)
      push(op_step(0, index % 4, 4, (index + 1) % 4, 1, 5, index));
    drain();

    // Random stream with uneven result timing
    result_jitter  = 5;
    op_gap_percent = 10;
    random_ops(1000);
    drain(20000);

    // Reads of rows whose writes are still in flight
    begin
      int tiles [4];
      int rows [4];
      for (int index = 0; index < 4; index++) begin
        tiles[index] = random_below(8);
        rows[index]  = random_below(16);
      end
      for (int index = 0; index < 320; index++) begin
        int pick;
        int tile;
        int row;
        pick = random_below(4);
        tile = random_below(8);
        row  = random_below(16);
        case (random_below(8))
          0:       push(op_load(tile, row));
          1:       push(op_store(tiles[pick], rows[pick]));
          2:       push(op_move(random_below(8), tiles[pick]));
          default: push(op_step(tiles[pick], rows[pick], tiles[(pick + 1) % 4],
                                rows[(pick + 1) % 4], 1, tile, row));
        endcase
        if (index % 4 != 2) begin
          tiles[index % 4] = tile;
          rows[index % 4]  = row;
        end
      end
    end
    drain(20000);
    result_jitter  = 0;
    op_gap_percent = 0;
    store_all();
    check_quiet("conflict end");
  endtask

  // Gaps and back-pressure on every stream
  task automatic test_backpressure();
    int rate;

    // Random traffic under gaps
    op_gap_percent = 30;
    ld_gap_percent = 40;
    st_mode        = ST_RANDOM;
    st_gap_percent = 50;
    random_ops(400);
    drain(20000);

    // Late load rows
    op_gap_percent = 0;
    ld_gap_percent = 0;
    load_hold_until = cycle + 40;
    for (int row = 0; row < 8; row++)
      push(op_load(3, row));
    push(op_step(3, 0, 3, 7, 1, 4, 0));
    push(op_store(3, 7));
    drain();

    // More STEPs waiting for results than the result tracking holds
    result_delay = 40;
    for (int row = 0; row < 48; row++)
      push(op_step(3, row % 8, 2, row % 16, 1, 5, row % 16));
    drain();
    result_delay = 4;
    store_rows(5, 0, 15);
    drain();

    // st_ready held low, then toggling
    st_mode = ST_LOW;
    for (int row = 0; row < 16; row++) begin
      push(op_store(3, row));
      push(op_step(3, row, 2, row, 1, 6, row));
    end
    tick(80);
    if (op_ready && ops.size() == 0)
      fail("all operations taken while st_ready was held low");
    st_mode = ST_TOGGLE;
    drain();
    st_mode = ST_RANDOM;
    st_gap_percent = 70;
    store_all();

    // Stores at one per cycle
    st_mode = ST_ALWAYS;
    clear_phase();
    store_all();
    rate = rate_x1000(phase_stores, first_store_edge, last_store_edge);
    $display("FIGURE backpressure_store_rate_x1000 %0d", rate);
    $display("FIGURE backpressure_store_rename_rate_x1000 %0d",
             rate_x1000(phase_ops, first_op_edge, last_op_edge));
    if (rate < 1000)
      miss($sformatf("STORE stream at %0d rows per 1000 cycles", rate));
    check_quiet("backpressure end");
  endtask

  // Illegal operations and orphan results
  task automatic test_protocol();
    logic [63:0] reserved;

    load_tile(0);
    load_tile(1);
    drain();

    // Illegal kinds
    for (int kind = 5; kind < 8; kind++) begin
      push(op_step(0, 1, 1, 2, 1, 0, 3) | 64'(kind));
      push(op_step(0, 3, 1, 3));
    end
    drain();
    reg_expect(REG_ERROR, 32'h1, "illegal kinds");

    // Every reserved bit, on each kind
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h0, "OP_ILLEGAL cleared");
    reserved = RESERVED;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (reserved[bit_index]) begin
        logic [63:0] flag;
        flag = 64'd1 << bit_index;
        case (bit_index % 5)
          0: push(op_step(0, 2, 1, 4, 1, 1, 0) | flag);
          1: push(op_load(2, bit_index % 16) | flag);
          2: push(op_store(0, 0) | flag);
          3: push(op_move(0, 1) | flag);
          default: push(op_zero(1) | flag);
        endcase
        if (bit_index % 4 == 0)
          push(op_step(1, bit_index % 16, 0, 15 - bit_index % 16, 1, 2, bit_index % 16));
      end
    end
    drain();
    reg_expect(REG_ERROR, 32'h1, "reserved bits");
    store_all();

    // W1C
    reg_write(REG_ERROR, 32'hFFFF_FFFC);
    reg_expect(REG_ERROR, 32'h1, "ERROR write of zeros");
    reg_write(REG_ERROR, 32'h2);
    reg_expect(REG_ERROR, 32'h1, "RES_ORPHAN clear with none set");
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h0, "OP_ILLEGAL clear");
    model.error_op_illegal = 0;

    // Result rows with nothing outstanding, then matched results
    for (int count = 0; count < 3; count++) begin
      result_t orphan;
      orphan.due  = cycle + 1 + count;
      orphan.data = random_row();
      results.push_back(orphan);
    end
    drain();
    reg_expect(REG_ERROR, 32'h2, "orphan results");
    for (int row = 0; row < 8; row++)
      push(op_step(0, row, 1, row, 1, 3, row));
    drain();
    store_rows(3, 0, 7);
    push(op_zero(3) | 64'h8000_0000_0000_0000);
    drain();
    reg_expect(REG_ERROR, 32'h3, "both error bits");
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h2, "OP_ILLEGAL cleared alone");
    reg_write(REG_ERROR, 32'h3);
    reg_expect(REG_ERROR, 32'h0, "both cleared");
    model.error_op_illegal = 0;
    model.error_res_orphan = 0;
    store_all();
    check_quiet("protocol end");
  endtask

  // Register map, trim transfer and throttle
  task automatic test_regs_sensor();
    logic [31:0] value;
    logic [31:0] code_before;
    logic [7:0]  unlisted [7];
    longint      first_ack;
    int          spacing;
    int          level;
    int          trim;

    // Reset values, and CODE read-only while no fresh code can arrive
    reg_read(REG_CODE, code_before);
    reg_write(REG_CODE, ~code_before);
    reg_expect(REG_CODE, code_before, "CODE written");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || int'(value[14:8]) != 64 ||
        value[7:3] != '0 || value[31:15] != '0)
      fail($sformatf("STATUS after reset %08h", value));
    reg_expect(REG_ERROR, 32'h0, "ERROR reset");
    reg_expect(REG_TRIM, 32'h0, "TRIM reset");
    reg_expect(REG_THRESHOLD, 32'hFFF, "THRESHOLD reset");
    unlisted = '{8'h05, 8'h06, 8'h07, 8'h0F, 8'h10, 8'h80, 8'hFF};
    foreach (unlisted[index]) begin
      reg_write(unlisted[index], 32'hFFFF_FFFF);
      reg_expect(unlisted[index], 32'h0, "unlisted index");
    end

    // Field widths and read-only registers
    reg_write(REG_THRESHOLD, 32'hFFFF_F123);
    reg_expect(REG_THRESHOLD, 32'h123, "THRESHOLD width");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, value);
    if (int'(value[14:8]) != 64)
      fail($sformatf("STATUS written: %08h", value));
    reg_expect(REG_TRIM, 32'h0, "TRIM after other writes");

    // Trim reaches the sensor
    level = 12'h200;
    set_level(level);
    code_allowed = '{code_of(12'h100, 0), code_of(level, 0)};
    reg_write(REG_TRIM, 32'hFFFF_FF10);
    reg_expect(REG_TRIM, 32'h10, "TRIM width");
    wait_code(code_of(level, 8'h10), "first trim");
    code_allowed = '{code_of(level, 8'h10)};
    reg_write(REG_TRIM, 32'h20);
    wait_code(code_of(level, 8'h20), "second trim");

    // Codes converted before the new trim are discarded
    reg_write(REG_TRIM, 32'h30);
    level = 12'h500;
    set_level(level);
    code_allowed = '{code_of(12'h200, 8'h20)};
    wait_code(code_of(level, 8'h30), "new epoch");

    // Back-to-back trim writes
    code_allowed = '{code_of(level, 8'h30), code_of(level, 8'h3C)};
    reg_write(REG_TRIM, 32'h3C);
    first_ack = reg_ack_cycle;
    reg_read(REG_STATUS, value);
    if (!value[2])
      fail("STATUS.TRIM_BUSY clear just after a TRIM write");
    reg_write(REG_TRIM, 32'hF0);
    spacing = int'(reg_ack_cycle - first_ack);
    $display("FIGURE trim_write_spacing_cycles %0d", spacing);
    if (real'(spacing) * period_ns < 3.0 * SENSOR_PERIOD_NS)
      fail($sformatf("second TRIM write acknowledged %0d cycles after the first", spacing));
    wait_code(code_of(level, 8'hF0), "back-to-back trim");

    // A trim write in each cycle of a transfer
    code_allowed = '{code_of(level, 8'hF0)};
    trim = 8'hF0;
    for (int offset = 0; offset < spacing + 4; offset += 2) begin
      int first;
      int second;
      first  = (offset * 7 + 8'h11) % 256;
      second = (offset * 13 + 8'h81) % 256;
      reg_write(REG_TRIM, 32'(first));
      first_ack = reg_ack_cycle;
      tick(offset);
      reg_write(REG_TRIM, 32'(second));
      if (offset + 2 < spacing / 2 && real'(reg_ack_cycle - first_ack) * period_ns <
          3.0 * SENSOR_PERIOD_NS)
        fail($sformatf("TRIM write %0d cycles into a transfer acknowledged after %0d cycles",
                       offset, reg_ack_cycle - first_ack));
      reg_expect(REG_TRIM, 32'(second), "TRIM after overlapping writes");
      code_allowed.push_back(code_of(level, first));
      code_allowed.push_back(code_of(level, second));
      if (offset % 16 == 14)
        wait_code(code_of(level, second), $sformatf("trim written %0d cycles into a transfer", offset));
      trim = second;
    end
    wait_code(code_of(level, trim), "trim after the sweep");

    // Threshold and throttle
    code_allowed = '{code_of(level, trim)};
    reg_write(REG_THRESHOLD, 32'(code_of(level, trim) - 1));
    tick(8);
    if (eng_throttle !== 1'b1)
      fail("eng_throttle low with CODE above THRESHOLD");
    check_quiet("throttle high");
    reg_write(REG_THRESHOLD, 32'(code_of(level, trim)));
    tick(8);
    if (eng_throttle !== 1'b0)
      fail("eng_throttle high with CODE equal to THRESHOLD");
    check_quiet("throttle low");

    // Throttle follows a new fresh code
    set_level(level + 2);
    code_allowed = '{code_of(level, trim), code_of(level + 1, trim)};
    wait_code(code_of(level + 2, trim), "level step");
    tick(4);
    if (eng_throttle !== 1'b1)
      fail("eng_throttle low after the code rose above THRESHOLD");
    reg_read(REG_STATUS, value);
    if (value[0] || !value[1])
      fail($sformatf("STATUS %08h with a fresh code above THRESHOLD", value));
  endtask

  // Releases placed between 0.2 and 0.8 of a period after an edge
  task automatic release_phase();
    @(posedge clk);
    #((0.2 + 0.6 * real'(random_below(1000)) / 1000.0) * period_ns);
  endtask

  // Every port offered a request in the first cycle after rst_n rises
  task automatic core_release_round(int round);
    result_t     orphan;
    logic [31:0] value;
    logic [31:0] threshold;
    longint      count;
    int          tile;

    random_ops(10);
    tick(8 + random_below(12));
    #(0.05 + 0.7 * period_ns * real'(random_below(1000)) / 1000.0);
    rst_n = 0;
    #(1.0);

    // Held through the release by commit, the L1 and the engine
    tile = round % 8;
    push(op_load(tile, round % 16));
    push(op_step(tile, round % 16, (tile + 1) % 8, 3, 1, (tile + 2) % 8, 7));
    push(op_store(tile, round % 16));
    orphan.due  = 0;
    orphan.data = random_row();
    results.push_back(orphan);
    #(RESET_MIN_NS + real'(random_below(20)));
    release_phase();
    count = op_total + 1;
    rst_n = 1;

    threshold = 32'h300 + 32'(round);
    if (round % 2 == 0) begin
      reg_write(REG_THRESHOLD, threshold);
      reg_expect(REG_THRESHOLD, threshold, $sformatf("THRESHOLD written at release %0d", round));
    end else begin
      reg_read(REG_STATUS, value);
      if (!value[0] || value[1])
        fail($sformatf("STATUS %08h read in the first cycle after release %0d", value, round));
    end
    wait_ops(count);
    if (release_op_edge - release_cycle != 4)
      miss($sformatf("operation offered at release %0d transferred at edge %0d after it",
                     round, release_op_edge - release_cycle));
    drain();
    if (!model.error_res_orphan)
      fail($sformatf("result row offered at release %0d was matched", round));
    check_quiet($sformatf("requests at release %0d", round));
    reg_write(REG_ERROR, 32'h2);
    model.error_res_orphan = 0;
  endtask

  // A register request in the first core cycle after sensor_rst_n rises
  task automatic sensor_release_round(int round, int level, inout int trim);
    logic [31:0] value;
    logic [31:0] code_before;

    reg_read(REG_CODE, code_before);
    tick(random_below(40));
    #(0.05 + 0.7 * period_ns * real'(random_below(1000)) / 1000.0);
    sensor_rst_n = 0;
    #(RESET_MIN_NS + real'(random_below(9000)) / 1000.0);
    release_phase();
    sensor_rst_n = 1;

    case (round % 3)
      0: begin
        code_allowed = '{code_of(level, trim)};
        trim = (trim + 8'h35) % 256;
        reg_write(REG_TRIM, 32'(trim));
      end
      1: begin
        reg_read(REG_STATUS, value);
        if (!value[0])
          fail($sformatf("STATUS.STALE clear in the first cycle after sensor release %0d", round));
      end
      default: begin
        reg_expect(REG_CODE, code_before, $sformatf("CODE read at sensor release %0d", round));
      end
    endcase
    wait_code(code_of(level, trim), $sformatf("code after sensor release %0d", round));

    // No older trim comes back
    code_allowed = '{};
    tick(400);
    wait_code(code_of(level, trim), $sformatf("code held after sensor release %0d", round), 60);
  endtask

  // Core reset in mid-traffic
  task automatic test_reset_core();
    logic [31:0] value;
    int          level;
    longint      fall;

    level = 12'h100;
    set_level(level);
    code_allowed = '{code_of(level, 0)};
    reg_write(REG_TRIM, 32'h33);
    wait_code(code_of(level, 8'h33), "trim before reset");

    for (int round = 0; round < 4; round++) begin
      // Results and load rows in flight
      load_tile(round);
      for (int row = 0; row < 16; row++)
        push(op_step(round, row, round, 15 - row, 1, round + 1, row));
      ld_gap_percent = 30;
      tick(30 + random_below(40));
      core_reset_now(RESET_MIN_NS + real'(random_below(30)));
      ld_gap_percent = 0;
      if (rst_n !== 1'b1)
        fail("reset did not end");

      // Access in the first cycle after release
      push(op_load(round + 4, round));
      push(op_step(round + 4, round, round, round, 1, round, round));
      push(op_store(round, round));
      drain();
      store_all();
      check_quiet($sformatf("after core reset %0d", round));
    end

    // Every port offered a request in the first cycle after release
    ld_eager = 1;
    for (int round = 0; round < 6; round++)
      core_release_round(round);
    ld_eager = 0;
    $display("FIGURE first_op_after_release_cycles %0d", first_op_delay);

    // Trim is sent again, with its reset value
    code_allowed = '{code_of(level, 8'h33)};
    wait_code(code_of(level, 0), "trim resent after core reset");
    reg_write(REG_TRIM, 32'h44);
    code_allowed = '{code_of(level, 0)};
    wait_code(code_of(level, 8'h44), "trim after core reset");

    // A reset in each cycle of a register access
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] data;
      bit          acked;
      data = 32'h200 + offset;
      fork
        reg_write(REG_THRESHOLD, data);
      join_none
      tick(offset);
      fall = cycle;
      core_reset_now(RESET_MIN_NS + 5.0);
      tick(2);
      wait (!reg_pending);
      tick(3);
      acked = reg_ack_cycle <= fall;
      reg_read(REG_THRESHOLD, value);
      if (value !== (acked ? 32'hFFF : data))
        fail($sformatf("THRESHOLD %08h after a reset %0d cycles into its write (acknowledged %s)",
                       value, offset, acked ? "before" : "after"));
    end

    // Throttle keeps its reset value until the first fresh code
    reg_write(REG_TRIM, 32'h44);
    code_allowed = '{code_of(level, 0)};
    wait_code(code_of(level, 8'h44), "trim before throttle reset");
    core_reset_now(RESET_MIN_NS);
    throttle_held         = 0;
    throttle_change_cycle = 0;
    throttle_watch        = 1;
    reg_write(REG_THRESHOLD, 32'(code_of(level, 0) - 1));
    code_allowed = '{code_of(level, 8'h44)};
    wait_code(code_of(level, 0), "code after throttle reset");
    tick(4);
    throttle_watch = 0;
    if (eng_throttle !== 1'b1)
      fail("eng_throttle low after reset with CODE above THRESHOLD");
    if (throttle_change_cycle + 3 < last_stale_cycle)
      fail($sformatf("eng_throttle rose at cycle %0d while STALE still read 1 at cycle %0d",
                     throttle_change_cycle, last_stale_cycle));
  endtask

  // Sensor-domain reset while the core runs
  task automatic test_reset_sensor();
    logic [31:0] value;
    int          level;
    int          trim;
    longint      ops_before;

    // Throttle high; an untrimmed code would drop it
    level = 12'h100;
    trim  = 8'h20;
    set_level(level);
    code_allowed = '{code_of(level, 0)};
    reg_write(REG_TRIM, 32'(trim));
    wait_code(code_of(level, trim), "trim before sensor reset");
    reg_write(REG_THRESHOLD, 32'(code_of(level, trim) - 1));
    tick(6);
    if (eng_throttle !== 1'b1)
      fail("eng_throttle low with CODE above THRESHOLD");
    background_on = 1;
    code_allowed  = '{code_of(level, trim)};

    for (int round = 0; round < 3; round++) begin
      reg_write(REG_TRIM, 32'(trim));
      tick(5 + 17 * round);
      throttle_held = eng_throttle;
      throttle_hold = 1;
      ops_before    = op_total;
      fork
        pulse_reset(0, 1, RESET_MIN_NS + 10.0);
      join_none
      tick(12);
      reg_read(REG_STATUS, value);
      if (!value[0])
        fail("STATUS.STALE clear while the sensor domain is in reset");
      wait (sensor_rst_n === 1'b1);
      wait_code(code_of(level, trim), $sformatf("code after sensor reset %0d", round));
      throttle_hold = 0;
      if (op_total == ops_before)
        fail("operations stopped during a sensor reset");
    end

    // Throttle low; an untrimmed code would raise it
    level = 12'hFA0;
    trim  = 8'hC8;
    set_level(level);
    reg_write(REG_THRESHOLD, 32'd2000);
    code_allowed = '{code_of(12'h100, 8'h20), code_of(level, 8'h20)};
    reg_write(REG_TRIM, 32'(trim));
    wait_code(code_of(level, trim), "wrapped trim");
    tick(6);
    if (eng_throttle !== 1'b0)
      fail("eng_throttle high with CODE below THRESHOLD");
    code_allowed = '{code_of(level, trim)};
    for (int round = 0; round < 3; round++) begin
      tick(40 + random_below(150));
      throttle_held = eng_throttle;
      throttle_hold = 1;
      pulse_reset(0, 1, RESET_MIN_NS + real'(random_below(20)));
      wait_code(code_of(level, trim), $sformatf("code after sensor reset %0d", round + 3));
      throttle_hold = 0;
    end

    // Register requests in the first cycle after the release
    for (int round = 0; round < 6; round++)
      sensor_release_round(round, level, trim);
    reg_expect(REG_TRIM, 32'(trim), "TRIM after sensor resets");

    background_on = 0;
    drain();
    store_all();
    check_quiet("reset_sensor end");
  endtask

  // Both resets at their minimum length, across both handshakes
  task automatic test_reset_min();
    logic [31:0] value;
    int level;
    int trim;
    bit core;
    bit sensor;

    level = 12'h180;
    set_level(level);
    ld_eager = 1;
    for (int round = 0; round < 15; round++) begin
      core   = (round % 3) != 1;
      sensor = (round % 3) != 0;

      // Random state before the reset
      trim = (8'h11 + 8'h17 * round) % 256;
      code_allowed = '{code_of(level, trim_shadow)};
      reg_write(REG_TRIM, 32'(trim));
      random_ops(12);
      if (round < 7) begin
        // Across the trim transfer
        tick(1 + 7 * round);
      end else begin
        // Across the code transfer, one phase of the conversion period each
        longint target;
        target = sensor_edges + 16 - (sensor_edges % 16) + 2 * (round - 7);
        wait (sensor_edges == target);
        #(real'(random_below(9000)) / 1000.0);
        tick();
      end

      // Keep the fall clear of a clk edge, where the order of events is undefined
      #(0.7 * period_ns * real'(random_below(1000)) / 1000.0);
      fork
        pulse_reset(core, sensor, RESET_MIN_NS);
      join_none
      #(1.0);
      if (core)
        trim = 0;

      // Requests offered in the first cycle after the release
      push(op_store(round % 8, round % 16));
      push(op_load(round % 8, 15 - round % 16));
      push(op_store(round % 8, 15 - round % 16));
      wait (rst_n === 1'b1 && sensor_rst_n === 1'b1);
      reg_read(REG_STATUS, value);
      if (!value[0])
        fail($sformatf("STATUS.STALE clear in the first cycle after reset %0d (core %b sensor %b)",
                       round, core, sensor));
      wait_code(code_of(level, trim), $sformatf("code after reset %0d (core %b sensor %b)",
                                               round, core, sensor));
      drain();
      if (core)
        reg_expect(REG_TRIM, 32'h0, "TRIM after core reset");
      else
        reg_expect(REG_TRIM, 32'(trim), "TRIM after sensor reset");
    end
    store_all();
    check_quiet("reset_min end");
  endtask

  // ==========================================================================
  // Model counterexamples
  // ==========================================================================

  // Transfer edges of the last two operations must be the given distance apart
  task automatic expect_spacing(longint count, int distance, string what);
    wait_ops(count);
    if (last_op_edge - previous_op_edge != distance)
      fail($sformatf("%s: operations transferred %0d edges apart, the test needs %0d",
                     what, last_op_edge - previous_op_edge, distance));
  endtask

  // DR-15: a write renamed one to three cycles after a MOVE of its tile
  task automatic move_then_write();
    for (int gap = 1; gap <= 3; gap++)
      for (int target = 0; target < 2; target++)
        for (int kind = 0; kind < 2; kind++)
          for (int row = 0; row < 3; row++) begin
            logic [63:0] write;
            longint      start;
            string       what;

            // T0 slice 0 takes a block through a STEP write
            push(op_zero(0));
            push(op_zero(1));
            push(op_load(1, 1));
            push(op_step(0, 0, 1, 0, 1, 0, 0));
            push(op_load(0, 1));
            drain();

            write = kind == 0 ? op_step(1, 1, 0, 1, 1, target, row) : op_load(target, row);
            what  = $sformatf("MOVE T1 <- T0, %0d cycle then %s", gap, op_text(write));
            start = op_total;
            push(op_move(1, 0));
            tick(gap);
            push(write);
            expect_spacing(start + 2, gap, what);

            // Both tiles, then the model's own read through a second MOVE
            store_rows(0, 0, 3);
            store_rows(1, 0, 3);
            push(op_step(0, row, 1, row));
            push(op_step(1, 0, 0, 0));
            push(op_move(0, 1));
            push(op_step(0, 0, 0, row));
            store_rows(0, 0, 3);
            drain();
            check_quiet(what);
          end
  endtask

  // DR-16: an in-place write to a row that a queued copy has still to read
  task automatic copy_then_write();
    for (int row = 0; row < 3; row++) begin
      push(op_load(2, row));
      push(op_load(3, row));
    end
    drain();

    for (int delay = 1; delay <= 12; delay++)
      for (int kind = 0; kind < 2; kind++) begin
        string what;
        what = $sformatf("copy of a row in flight, result delay %0d, %s", delay,
                         kind == 0 ? "LOAD" : "STEP");
        push(op_zero(0));
        push(op_zero(1));
        drain();

        // T1 shares T0's block while a result for r1 is in flight
        result_delay = delay;
        push(op_load(0, 0));
        push(op_move(1, 0));
        push(op_step(2, 0, 3, 0, 1, 0, 1));
        push(op_zero(0));
        push(op_step(2, 1, 3, 1, 1, 0, 1));
        push(op_move(1, 0));

        // T0 moves to a new block and queues a copy of r1, and T1 writes r1 in place
        push(op_step(2, 2, 3, 2, 1, 0, 0));
        if (kind == 0)
          push(op_load(1, 1));
        else
          push(op_step(3, 2, 2, 1, 1, 1, 1));
        push(op_step(0, 1, 1, 1));
        push(op_step(0, 0, 1, 0));
        store_rows(0, 0, 3);
        store_rows(1, 0, 3);
        drain();
        result_delay = 4;
        check_quiet(what);
      end
  endtask

  // DR-16 with the copy held behind an older copy job, whose row waits on a
  // STEP that itself waits for a late load row. The in-place write then finds
  // its row no longer pending and has only the queued copy to wait for.
  task automatic copy_behind_copy();
    for (int delay = 1; delay <= 9; delay += 4)
      for (int kind = 0; kind < 2; kind++) begin
        string what;
        what = $sformatf("copy behind an older copy, result delay %0d, %s", delay,
                         kind == 0 ? "LOAD" : "STEP");
        push(op_zero(0));
        push(op_zero(1));
        push(op_zero(5));
        push(op_zero(6));
        push(op_load(5, 1));
        drain();

        result_delay = delay;
        push(op_load(0, 0));
        push(op_move(1, 0));
        push(op_step(2, 0, 3, 0, 1, 0, 1));
        push(op_zero(0));
        push(op_step(2, 1, 3, 1, 1, 0, 1));
        push(op_move(1, 0));

        // The older copy job reads T5 r0, written by a STEP held behind its LOAD
        while (ops.size() > 0 || load_rows.size() > 0)
          tick();
        load_hold_until = cycle + 24 + delay;
        push(op_load(5, 2));
        push(op_step(5, 2, 2, 0, 1, 5, 0));
        push(op_move(6, 5));
        push(op_load(6, 3));

        push(op_step(2, 2, 3, 2, 1, 0, 0));
        if (kind == 0)
          push(op_load(1, 1));
        else
          push(op_step(3, 2, 2, 1, 1, 1, 1));
        push(op_step(0, 1, 1, 1));
        store_rows(0, 0, 3);
        store_rows(1, 0, 3);
        store_rows(6, 0, 3);
        drain();
        result_delay = 4;
        check_quiet(what);
      end
  endtask

  // DR-17: an orphan result sent before the operand pair of a STEP leaves
  task automatic orphan_before_pair(int offset, int blocker, string what);
    result_t orphan;
    longint  accepted;
    longint  start;

    start = op_total;
    if (blocker == 1) begin
      load_hold_until = cycle + 12;
      push(op_load(0, 3));
      push(op_step(0, 3, 1, 5, 1, 2, 9));
    end else if (blocker == 2) begin
      push(op_step(4, 0, 4, 1, 1, 2, 9));
    end else begin
      push(op_step(0, 2, 1, 5, 1, 2, 9));
    end
    accepted = cycle + 1 + (blocker == 1);
    orphan.due  = accepted + offset;
    orphan.data = random_row();
    results.push_back(orphan);
    drain();
    if (orphan_edge != accepted + offset || pair_transfer_edge != accepted ||
        orphan_edge >= pair_edge)
      fail($sformatf("%s: STEP transferred at %0d left at %0d, orphan at %0d, the test needs %0d",
                     what, pair_transfer_edge, pair_edge, orphan_edge, accepted + offset));

    // Row C holds the STEP's own result
    push(op_store(2, 9));
    push(op_step(2, 9, 1, 6));
    drain();
    check_quiet(what);
    reg_write(REG_ERROR, 32'h2);
    model.error_res_orphan = 0;
  endtask

  task automatic orphans_before_pairs();
    load_tile(0);
    load_tile(1);
    push(op_load(4, 0));
    push(op_load(4, 1));
    drain();
    for (int offset = 0; offset < 7; offset++)
      orphan_before_pair(offset, 0, $sformatf("orphan %0d edges after a STEP", offset));
    for (int offset = 0; offset < 8; offset++)
      orphan_before_pair(offset, 2, $sformatf("orphan %0d edges after a STEP with a bank conflict",
                                              offset));
    for (int offset = 2; offset < 14; offset += 3)
      orphan_before_pair(offset, 1, $sformatf("orphan %0d edges after a STEP held by its LOAD",
                                              offset));
  endtask

  // DR-18: ld_valid held high while the next LOAD waits at issue
  task automatic load_behind_pending();
    for (int delay = 2; delay <= 34; delay += 4) begin
      longint results_before;
      int     loads_before;
      result_delay   = delay;
      loads_before   = load_edges.size();
      results_before = result_edge;
      push(op_step(3, 0, 3, 1, 1, 4, 5));
      push(op_load(2, delay % 16));
      push(op_load(4, 5));
      push(op_store(4, 5));
      drain();
      if (load_edges.size() != loads_before + 2 || result_edge == results_before ||
          load_edges[loads_before + 1] <= result_edge)
        fail($sformatf("load row of LOAD T4.5 taken at %0d, before the result for that row at %0d (result delay %0d)",
                       load_edges[load_edges.size() - 1], result_edge, delay));
      result_delay = 4;
    end
    check_quiet("loads behind a pending row");
  endtask

  task automatic test_models();
    ld_eager = 1;
    move_then_write();
    copy_then_write();
    copy_behind_copy();
    orphans_before_pairs();
    load_behind_pending();
    store_all();
    check_quiet("models end");
  endtask

  // ==========================================================================
  // Full bank
  // ==========================================================================

  // One operation at a time, so that every bank has its free block ready
  task automatic push_alone(logic [63:0] op);
    longint count;
    count = op_total + 1;
    push(op);
    wait_ops(count);
    tick(3);
  endtask

  task automatic load_alone(int tile, int row);
    push_alone(op_load(tile % 8, row));
  endtask

  task automatic move_alone(int destination, int source);
    push_alone(op_move(destination % 8, source % 8));
  endtask

  // Rows in one bank cost a cycle. Tiles are counted from the filled bank.
  task automatic expect_bank(int bank, int tile_a, int row_a, int tile_b, int row_b, bit same);
    push(op_step((tile_a + bank) % 8, row_a, (tile_b + bank) % 8, row_b), same ? 8 : 7);
    drain();
  endtask

  // Sixteen blocks of bank b in use, then a write whose preferred bank is b.
  // Tile k + b of slice j prefers bank b when k + j is a multiple of four, and
  // MOVEs carry the blocks of those slices into the other tiles' slices.
  task automatic fill_bank(int bank, bit shared);
    int tiles [16];
    int rows [16];

    for (int tile = 0; tile < 8; tile++)
      push(op_zero(tile));
    drain();

    // T0 ends with slices 1 and 2 in bank b, slice 0 zero-coded or shared with T1
    if (shared) begin
      load_alone(bank + 4, 1);
      load_alone(bank + 4, 2);
      move_alone(bank + 2, bank + 4);
    end
    load_alone(bank + 2, 8);
    move_alone(bank + 3, bank + 2);
    load_alone(bank + 3, 4);
    move_alone(bank, bank + 3);
    if (shared) begin
      move_alone(bank + 1, bank + 3);
      push_alone(op_zero((bank + 3) % 8));
      push_alone(op_zero((bank + 2) % 8));
      push_alone(op_zero((bank + 4) % 8));
      load_alone(bank + 1, 4);
      load_alone(bank + 1, 8);
    end else begin
      push_alone(op_zero((bank + 3) % 8));
      load_alone(bank + 2, 8);
    end

    // Slice 0 of T4 hands a block to each other tile
    for (int tile = 1; tile < 8; tile++) begin
      if (tile == 4 || (shared && tile == 1))
        continue;
      load_alone(bank + 4, 0);
      move_alone(bank + tile, bank + 4);
    end
    load_alone(bank + 4, 0);

    // Each tile's own slice in bank b
    load_alone(bank + 1, 12);
    load_alone(bank + 2, 8);
    load_alone(bank + 3, 4);
    load_alone(bank + 5, 12);
    load_alone(bank + 6, 8);
    load_alone(bank + 7, 4);

    // T4 takes T3's slices, then each rewrites its own slice in bank b
    move_alone(bank + 4, bank + 3);
    load_alone(bank + 3, 4);
    load_alone(bank + 4, 0);
    check_quiet($sformatf("sixteen blocks in bank %0d", bank));

    // Sixteen rows, one in each block of bank b
    tiles = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7};
    rows  = '{0, 8, 0, 12, 0, 8, 0, 4, 0, 4, 0, 12, 0, 8, 0, 4};
    if (shared) begin
      rows[0]  = 1;
      tiles[2] = 0;
      rows[2]  = 4;
    end else begin
      rows[0]  = 4;
    end
    for (int index = 0; index < 16; index++)
      if (index != 8)
        expect_bank(bank, 4, 0, tiles[index], rows[index], 1);

    // The preferred bank is full, so the write takes a block of another bank
    if (shared)
      push(op_store(bank, 2));
    push(op_load(bank, 0));
    push(op_load(bank, 3));
    push(op_step(bank, 0, (bank + 4) % 8, 1, 1, bank, 2));
    store_rows(bank, 0, 3);
    store_rows((bank + 1) % 8, 0, 3);
    drain();
    expect_bank(bank, 0, 0, 4, 0, 0);
    expect_bank(bank, 0, 3, 2, 0, 0);
    if (shared)
      expect_bank(bank, 1, 1, 4, 0, 1);
    check_quiet($sformatf("fallback from bank %0d", bank));
    store_all();
  endtask

  task automatic test_bank_fill();
    for (int bank = 0; bank < 4; bank++)
      fill_bank(bank, bank % 2);
    for (int tile = 0; tile < 8; tile++)
      push(op_zero(tile));
    drain();
    check_quiet("bank_fill end");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random64());

    #0.01;
    power_on();
    $display("TEST %s seed %0d", test_name, seed);
    case (test_name)
      "workload":     test_workload();
      "cow":          test_cow();
      "zero_mask":    test_zero_mask();
      "conflict":     test_conflict();
      "backpressure": test_backpressure();
      "protocol":     test_protocol();
      "regs_sensor":  test_regs_sensor();
      "reset_core":   test_reset_core();
      "reset_sensor": test_reset_sensor();
      "reset_min":    test_reset_min();
      "models":       test_models();
      "bank_fill":    test_bank_fill();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE tracked_pairs %0d", tracked_pairs);
    foreach (deferred[index])
      if (index < 8)
        $display("ERROR %s", deferred[index]);
    if (deferred.size() > 8)
      $display("ERROR and %0d more", deferred.size() - 8);
    if (deferred.size() > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
