-- ============================================================================
-- trf_streams.m    Operation and row-stream handshakes, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Buffers are cut to two entries. No rule below depends on the depth.
-- VARIANT selects a known-bad rule for the fault runs of make model:
-- 1 ld_ready from the counts before the edge, 2 result matching from issue,
-- 3 store credit without the row in flight.

const
  QUEUE_DEPTH : 2;
  LD_DEPTH    : 2;
  ST_DEPTH    : 2;
  LD_WAITING  : 2;
  RES_WAITING : 2;
  L1_LOADS    : 4;
  TAG_COUNT   : 2;
  VARIANT     : 0;

type
  tag_t   : 0..TAG_COUNT-1;
  kind_t  : enum { STEP, STEP_WR, LOAD, STORE };
  op_t    : record
              kind : kind_t;
              tag  : tag_t;
            end;
  queue_t : record
              entry : array [0..QUEUE_DEPTH-1] of op_t;
              count : 0..QUEUE_DEPTH;
            end;
  fifo_t  : record
              entry : array [0..L1_LOADS-1] of tag_t;
              count : 0..L1_LOADS;
            end;
  slot_t  : record
              valid : boolean;
              wr    : boolean;
              tag   : tag_t;
            end;

  op_in_t  : 0..4;
  res_in_t : 0..2;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- block
  op_queue   : queue_t;
  op_ready   : boolean;
  operand    : slot_t;
  ld_waiting : fifo_t;
  ld_buffer  : fifo_t;
  ld_ready   : boolean;
  st_flight  : slot_t;
  st_buffer  : fifo_t;
  res_waiting: fifo_t;
  res_orphan : boolean;

  -- commit
  step_tag   : tag_t;
  load_tag   : tag_t;
  store_tag  : tag_t;

  -- L1 data cache
  l1_loads   : fifo_t;
  l1_holding : boolean;
  l1_store   : tag_t;

  -- matrix engine
  engine     : fifo_t;
  engine_step: tag_t;
  orphan_sent: boolean;

-- ----------------------------------------------------------------------------
-- FIFO helpers
-- ----------------------------------------------------------------------------

procedure push(var fifo : fifo_t; tag : tag_t; depth : 0..L1_LOADS);
begin
  if fifo.count >= depth then
    error "FIFO overflow";
  end;
  fifo.entry[fifo.count] := tag;
  fifo.count := fifo.count + 1;
end;

procedure pop(var fifo : fifo_t);
begin
  for i : 0..L1_LOADS-2 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

function next_tag(tag : tag_t) : tag_t;
begin
  return (tag + 1) % TAG_COUNT;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine op_queue;
  op_queue.count := 0;
  op_ready := true;
  undefine operand;
  operand.valid := false;
  undefine ld_waiting;
  ld_waiting.count := 0;
  undefine ld_buffer;
  ld_buffer.count := 0;
  ld_ready := false;
  undefine st_flight;
  st_flight.valid := false;
  undefine st_buffer;
  st_buffer.count := 0;
  undefine res_waiting;
  res_waiting.count := 0;
  res_orphan := false;

  step_tag := 0;
  load_tag := 0;
  store_tag := 0;

  undefine l1_loads;
  l1_loads.count := 0;
  l1_holding := false;
  l1_store := 0;

  undefine engine;
  engine.count := 0;
  engine_step := 0;
  orphan_sent := false;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- The inputs of the edge are chosen freely within the neighbours' rules:
-- op_in (0 idle, 1 STEP, 2 STEP with wr, 3 LOAD, 4 STORE), ld_valid,
-- st_ready, res_in (0 idle, 1 result, 2 orphan from a faulty engine), a
-- bank write slot for the load buffer head, and an issue slot that stands
-- for bank conflicts and pending rows.

ruleset op_in : op_in_t; ld_valid : boolean; st_ready : boolean;
        res_in : res_in_t; write_slot : boolean; issue_slot : boolean do
rule "edge"
  (op_in = 0 | op_ready)
  & (!ld_valid | l1_loads.count > 0)
  & (!l1_holding | ld_valid)
  & (res_in != 1 | engine.count > 0)
  & (res_in != 2 | (engine.count = 0 & !orphan_sent))
==>
var
  head      : op_t;
  issued    : boolean;
  ld_taken  : boolean;
  new_op    : op_t;
  st_held   : 0..ST_DEPTH + 1;
  st_booked : 0..ST_DEPTH + 1;
begin

  -- store credits, counted before the edge
  st_held := st_buffer.count;
  st_booked := st_buffer.count + (st_flight.valid ? 1 : 0);

  -- result port
  if res_in = 1 then
    if res_waiting.count = 0 then
      error "result dropped as orphan while its STEP is outstanding";
    end;
    if res_waiting.entry[0] != engine.entry[0] then
      error "result matched to the wrong STEP";
    end;
    pop(res_waiting);
    pop(engine);
  elsif res_in = 2 then
    orphan_sent := true;
    if res_waiting.count > 0 then
      error "orphan result matched to a STEP";
    end;
    res_orphan := true;
  end;

  -- operand pair leaves
  if operand.valid then
    if operand.tag != engine_step then
      error "operand pair out of order";
    end;
    engine_step := next_tag(engine_step);
    if operand.wr then
      push(engine, operand.tag, RES_WAITING);
      if VARIANT != 2 then
        push(res_waiting, operand.tag, RES_WAITING);
      end;
    end;
  end;
  undefine operand;
  operand.valid := false;

  -- load buffer head written
  if write_slot & ld_buffer.count > 0 then
    pop(ld_buffer);
  end;

  -- load row transfer
  ld_taken := ld_valid & ld_ready;
  if ld_taken then
    if ld_waiting.count = 0 then
      error "load row accepted with no LOAD waiting";
    end;
    if ld_waiting.entry[0] != l1_loads.entry[0] then
      error "load row matched to the wrong LOAD";
    end;
    pop(ld_waiting);
    push(ld_buffer, l1_loads.entry[0], LD_DEPTH);
    pop(l1_loads);
    l1_holding := false;
  else
    l1_holding := ld_valid;
  end;

  -- store row transfer
  if st_buffer.count > 0 & st_ready then
    if st_buffer.entry[0] != l1_store then
      error "store row out of order";
    end;
    l1_store := next_tag(l1_store);
    pop(st_buffer);
  end;
  if st_flight.valid then
    push(st_buffer, st_flight.tag, ST_DEPTH);
  end;
  undefine st_flight;
  st_flight.valid := false;

  -- in-order issue
  issued := false;
  if issue_slot & op_queue.count > 0 then
    head := op_queue.entry[0];
    switch head.kind
    case STEP:
      issued := true;
    case STEP_WR:
      issued := res_waiting.count < RES_WAITING;
    case LOAD:
      issued := ld_waiting.count < LD_WAITING;
    case STORE:
      if VARIANT = 3 then
        issued := st_held < ST_DEPTH;
      else
        issued := st_booked < ST_DEPTH;
      end;
    end;
  end;
  if issued then
    switch head.kind
    case STEP, STEP_WR:
      operand.valid := true;
      operand.wr := head.kind = STEP_WR;
      operand.tag := head.tag;
      if VARIANT = 2 & head.kind = STEP_WR then
        push(res_waiting, head.tag, RES_WAITING);
      end;
    case LOAD:
      push(ld_waiting, head.tag, LD_WAITING);
    case STORE:
      st_flight.valid := true;
      st_flight.tag := head.tag;
    end;
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < op_queue.count then
        op_queue.entry[i] := op_queue.entry[i + 1];
      end;
    end;
    op_queue.count := op_queue.count - 1;
    undefine op_queue.entry[op_queue.count];
  end;

  -- operation transfer
  if op_in != 0 then
    if op_queue.count >= QUEUE_DEPTH then
      error "operation accepted into a full queue";
    end;
    switch op_in
    case 1:
      new_op.kind := STEP;
      new_op.tag := step_tag;
      step_tag := next_tag(step_tag);
    case 2:
      new_op.kind := STEP_WR;
      new_op.tag := step_tag;
      step_tag := next_tag(step_tag);
    case 3:
      new_op.kind := LOAD;
      new_op.tag := load_tag;
      push(l1_loads, load_tag, L1_LOADS);
      load_tag := next_tag(load_tag);
    else
      new_op.kind := STORE;
      new_op.tag := store_tag;
      store_tag := next_tag(store_tag);
    end;
    op_queue.entry[op_queue.count] := new_op;
    op_queue.count := op_queue.count + 1;
  end;

  -- registered ready outputs
  op_ready := op_queue.count < QUEUE_DEPTH;
  if VARIANT = 1 then
    ld_ready := ld_waiting.count + (ld_taken ? 1 : 0) > 0
                & ld_buffer.count < LD_DEPTH;
  else
    ld_ready := ld_waiting.count > 0 & ld_buffer.count < LD_DEPTH;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "orphan flag set exactly when an orphan was sent"
  res_orphan = orphan_sent;

invariant "engine and block agree on outstanding results"
  VARIANT = 2 | engine.count = res_waiting.count;

invariant "ld_ready only with a LOAD waiting and a free buffer entry"
  VARIANT = 1 | !ld_ready | (ld_waiting.count > 0 & ld_buffer.count < LD_DEPTH);

liveness "every stream can drain"
  op_queue.count = 0 & !operand.valid & ld_waiting.count = 0
  & ld_buffer.count = 0 & !st_flight.valid & st_buffer.count = 0
  & res_waiting.count = 0 & engine.count = 0 & l1_loads.count = 0;
