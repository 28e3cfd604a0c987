-- ============================================================================
-- trf_rename_pipe.m    Rename, copy-on-write and bank issue, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Two tiles of two slices, two rows per block, four blocks in two banks.
-- Every access reaches the macro at the edge where it issues. The real
-- command registers add the same delay to every access, so they are left out.
-- VARIANT selects a known-bad rule for the fault runs of make model:
-- 1 shared test and pre-pick one rename late, 2 no write-after-read guard on
-- queued copy reads, 3 a STEP's reads wait on its own write.

const
  TILES          : 2;
  TILE_SLICES    : 1;
  ROWS_PER_TILE  : TILE_SLICES * 2;
  SLICES         : TILES * TILE_SLICES;
  BLOCKS         : 4;
  BANKS          : 2;
  ARCH_ROWS      : TILES * ROWS_PER_TILE;
  PHYS_ROWS      : BLOCKS * 2;
  ZERO_CODE      : BLOCKS;
  LOAD_WAITING   : 2;
  RESULT_WAITING : 2;
  LATENCY        : 2;
  STEP_CODES     : ROWS_PER_TILE * 3;
  LOAD_CODES     : ARCH_ROWS * 2;
  OP_CODES       : STEP_CODES + LOAD_CODES + 5;
  DEAD           : 2;
  VARIANT        : 0;

type
  tile_t  : 0..TILES-1;
  arow_t  : 0..ARCH_ROWS-1;
  prow_t  : 0..PHYS_ROWS-1;
  slice_t : 0..SLICES-1;
  block_t : 0..BLOCKS-1;
  ptr_t   : 0..ZERO_CODE;
  bank_t  : 0..BANKS-1;
  count_t : 0..SLICES;

  kind_t  : enum { STEP, LOAD, MOVE, ZERO };
  op_sel_t : 0..OP_CODES;
  word_t  : 0..DEAD;
  age_t   : 0..LATENCY;

  op_t    : record
              valid : boolean;
              kind  : kind_t;
              row   : arow_t;
              wr    : boolean;
              dest  : arow_t;
              tile  : tile_t;
              src   : tile_t;
              value : boolean;
            end;

  slot_t  : record
              valid  : boolean;
              row    : prow_t;
              expect : boolean;
            end;

  write_t : record
              valid : boolean;
              row   : prow_t;
              value : word_t;
            end;

  copy_t  : record
              valid : boolean;
              from  : prow_t;
              into  : prow_t;
            end;

  entry_t : record
              valid  : boolean;
              kind   : kind_t;
              read_a : slot_t;
              read_b : slot_t;
              target : write_t;
              copy   : copy_t;
            end;

  slice_entry_t : record
                    ptr  : ptr_t;
                    mask : array [0..1] of boolean;
                  end;

  prepick_t : record
                valid : boolean;
                block : block_t;
              end;

  load_t  : record
              row     : prow_t;
              value   : boolean;
              arrived : boolean;
              age     : age_t;
            end;


-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- rename unit
  table        : array [slice_t] of slice_entry_t;
  counts       : array [block_t] of count_t;
  free         : array [block_t] of boolean;
  prepick      : array [bank_t] of prepick_t;
  late_counts  : array [block_t] of count_t;
  late_prepick : array [bank_t] of prepick_t;

  -- sequencer
  issuing      : entry_t;
  pending      : array [prow_t] of boolean;
  copy_queue   : copy_t;
  load_wait    : record
                   entry : array [0..LOAD_WAITING-1] of load_t;
                   count : 0..LOAD_WAITING;
                 end;
  result_wait  : record
                   entry : array [0..RESULT_WAITING-1] of prow_t;
                   count : 0..RESULT_WAITING;
                 end;

  -- partition
  copy_buffer  : write_t;
  bank_data    : array [prow_t] of word_t;

  -- matrix engine
  engine       : record
                   entry : array [0..RESULT_WAITING-1] of boolean;
                   age   : array [0..RESULT_WAITING-1] of age_t;
                   count : 0..RESULT_WAITING;
                 end;

  -- architectural reference
  arch_data    : array [arow_t] of boolean;
  marked       : boolean;

-- ----------------------------------------------------------------------------
-- Addressing
-- ----------------------------------------------------------------------------

function slice_of(row : arow_t) : slice_t;
begin
  return (row / ROWS_PER_TILE) * TILE_SLICES + (row % ROWS_PER_TILE) / 2;
end;

function phys_of(block : block_t; row : arow_t) : prow_t;
begin
  return block * 2 + row % 2;
end;

function bank_of(row : prow_t) : bank_t;
begin
  return (row / 2) % BANKS;
end;

function word_of(value : boolean) : word_t;
begin
  return value ? 1 : 0;
end;

-- ----------------------------------------------------------------------------
-- Reads at rename
-- ----------------------------------------------------------------------------

-- A row reads zero without a bank access when its slice is zero-coded or its
-- mask bit is clear. The expected value is taken in operation order.

function read_slot(row : arow_t) : slot_t;
var
  slot  : slot_t;
  entry : slice_entry_t;
begin
  entry := table[slice_of(row)];
  if entry.ptr = ZERO_CODE | !entry.mask[row % 2] then
    if arch_data[row] then
      error "zero read of a row that holds data";
    end;
    undefine slot;
    slot.valid := false;
  else
    slot.valid := true;
    slot.row := phys_of(entry.ptr, row);
    slot.expect := arch_data[row];
  end;
  return slot;
end;

-- ----------------------------------------------------------------------------
-- Block allocation
-- ----------------------------------------------------------------------------

function take_block(row : arow_t) : block_t;
var
  tile  : tile_t;
  bank  : bank_t;
  picks : array [bank_t] of prepick_t;
begin
  if VARIANT = 1 then
    picks := late_prepick;
  else
    picks := prepick;
  end;
  tile := row / ROWS_PER_TILE;
  bank := (tile + (row % ROWS_PER_TILE) / 2) % BANKS;
  if !picks[bank].valid then
    bank := (bank + 1) % BANKS;
  end;
  if !picks[bank].valid then
    error "allocation found no pre-picked block";
  end;
  if counts[picks[bank].block] != 0 then
    error "block taken while still owned";
  end;
  return picks[bank].block;
end;

function shared(block : block_t) : boolean;
begin
  if VARIANT = 1 then
    return late_counts[block] >= 2;
  end;
  return counts[block] >= 2;
end;

-- ----------------------------------------------------------------------------
-- Rename of one operation
-- ----------------------------------------------------------------------------

procedure rename_write(var entry : entry_t; row : arow_t; value : boolean);
var
  slice : slice_t;
  old   : ptr_t;
  block : block_t;
  other : 0..1;
begin
  slice := slice_of(row);
  old := table[slice].ptr;
  other := 1 - row % 2;

  if old = ZERO_CODE then
    block := take_block(row);
    table[slice].ptr := block;
    table[slice].mask[0] := false;
    table[slice].mask[1] := false;
    counts[block] := 1;
  elsif shared(old) then
    block := take_block(row);
    if table[slice].mask[other] then
      entry.copy.valid := true;
      entry.copy.from := phys_of(old, other);
      entry.copy.into := phys_of(block, other);
    end;
    table[slice].ptr := block;
    counts[old] := counts[old] - 1;
    counts[block] := 1;
  else
    block := old;
  end;
  table[slice].mask[row % 2] := true;

  entry.target.valid := true;
  entry.target.row := phys_of(block, row);
  entry.target.value := word_of(value);
  arch_data[row] := value;
end;

procedure rename(op : op_t);
var
  entry : entry_t;
  old   : ptr_t;
  from  : ptr_t;
  dst   : slice_t;
begin
  undefine entry;
  entry.valid := true;
  entry.kind := op.kind;
  entry.read_a.valid := false;
  entry.read_b.valid := false;
  entry.target.valid := false;
  entry.copy.valid := false;

  switch op.kind
  case STEP:
    entry.read_a := read_slot(op.row);
    entry.read_b := read_slot(op.row + ROWS_PER_TILE);
    if op.wr then
      rename_write(entry, op.dest, op.value);
    end;
  case LOAD:
    rename_write(entry, op.row, op.value);
  case MOVE:
    for s : 0..TILE_SLICES-1 do
      dst := op.tile * TILE_SLICES + s;
      from := table[op.src * TILE_SLICES + s].ptr;
      old := table[dst].ptr;
      if old != ZERO_CODE then
        counts[old] := counts[old] - 1;
      end;
      if from != ZERO_CODE then
        counts[from] := counts[from] + 1;
      end;
      table[dst] := table[op.src * TILE_SLICES + s];
    end;
    for r : 0..ROWS_PER_TILE-1 do
      arch_data[op.tile * ROWS_PER_TILE + r] := arch_data[op.src * ROWS_PER_TILE + r];
    end;
  case ZERO:
    for s : 0..TILE_SLICES-1 do
      dst := op.tile * TILE_SLICES + s;
      old := table[dst].ptr;
      if old != ZERO_CODE then
        counts[old] := counts[old] - 1;
      end;
      table[dst].ptr := ZERO_CODE;
      table[dst].mask[0] := false;
      table[dst].mask[1] := false;
    end;
    for r : 0..ROWS_PER_TILE-1 do
      arch_data[op.tile * ROWS_PER_TILE + r] := false;
    end;
  end;

  if !entry.read_a.valid then
    undefine entry.read_a;
    entry.read_a.valid := false;
  end;
  if !entry.read_b.valid then
    undefine entry.read_b;
    entry.read_b.valid := false;
  end;
  issuing := entry;
end;

-- ----------------------------------------------------------------------------
-- Free vector and pre-picks
-- ----------------------------------------------------------------------------

procedure refresh_prepick();
begin
  for b : bank_t do
    undefine prepick[b];
    prepick[b].valid := false;
    for k : block_t do
      if k % BANKS = b & free[k] & !prepick[b].valid then
        prepick[b].valid := true;
        prepick[b].block := k;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Idle fields
-- ----------------------------------------------------------------------------

procedure clear_issuing();
begin
  undefine issuing;
  issuing.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : slice_t do
    table[s].ptr := ZERO_CODE;
    table[s].mask[0] := false;
    table[s].mask[1] := false;
  end;
  for b : block_t do
    counts[b] := 0;
    free[b] := true;
  end;
  refresh_prepick();
  undefine late_counts;
  undefine late_prepick;
  if VARIANT = 1 then
    late_counts := counts;
    late_prepick := prepick;
  end;

  clear_issuing();
  for r : prow_t do
    pending[r] := false;
    bank_data[r] := DEAD;
  end;
  undefine copy_queue;
  copy_queue.valid := false;
  undefine load_wait;
  load_wait.count := 0;
  undefine result_wait;
  result_wait.count := 0;

  undefine copy_buffer;
  copy_buffer.valid := false;

  undefine engine;
  engine.count := 0;

  for r : arow_t do
    arch_data[r] := false;
  end;
  marked := false;
end;

-- ----------------------------------------------------------------------------
-- Operations from commit
-- ----------------------------------------------------------------------------

-- The first STEP_CODES codes are STEPs that read row a of T0 and of T1 and
-- write nothing or row A. LOADs, MOVEs and ZEROs follow. One write in
-- the whole run may carry the value 1 and every other write carries 0, so a
-- read that returns the wrong write differs in some run.

function decode(code : op_sel_t) : op_t;
var
  op   : op_t;
  pick : 0..OP_CODES;
begin
  undefine op;
  op.valid := code != 0;
  op.wr := false;
  op.value := false;
  if code = 0 then
    undefine op;
    op.valid := false;
  elsif code <= STEP_CODES then
    pick := code - 1;
    op.kind := STEP;
    op.row := pick / 3;
    if pick % 3 != 0 then
      op.wr := true;
      op.dest := op.row;
      op.value := pick % 3 = 2;
    end;
  elsif code <= STEP_CODES + LOAD_CODES then
    pick := code - STEP_CODES - 1;
    op.kind := LOAD;
    op.row := pick / 2;
    op.value := pick % 2 = 1;
  elsif code <= STEP_CODES + LOAD_CODES + 3 then
    pick := code - STEP_CODES - LOAD_CODES;
    op.kind := MOVE;
    op.tile := (pick = 2) ? 1 : 0;
    op.src := (pick = 1) ? 1 : 0;
  else
    op.kind := ZERO;
    op.tile := code - STEP_CODES - LOAD_CODES - 4;
  end;
  return op;
end;

function carries_mark(code : op_sel_t) : boolean;
var
  op : op_t;
begin
  op := decode(code);
  return op.valid & op.value;
end;

-- ----------------------------------------------------------------------------
-- Issue test
-- ----------------------------------------------------------------------------

-- 0 stalls, 1 sends row A alone because A and B share a bank, 2 issues the
-- whole operation. Every test sees the pending bits from before the edge, so
-- a read goes out at least one edge after the write that cleared its row.

function issue_test() : 0..2;
begin
  if !issuing.valid then
    return 0;
  end;
  if issuing.read_a.valid then
    if pending[issuing.read_a.row] then
      return 0;
    end;
    if VARIANT = 3 & issuing.target.valid then
      if issuing.target.row = issuing.read_a.row then
        return 0;
      end;
    end;
  end;
  if issuing.read_b.valid then
    if pending[issuing.read_b.row] then
      return 0;
    end;
    if VARIANT = 3 & issuing.target.valid then
      if issuing.target.row = issuing.read_b.row then
        return 0;
      end;
    end;
  end;
  if issuing.target.valid then
    if pending[issuing.target.row] then
      return 0;
    end;
    if VARIANT != 2 & copy_queue.valid then
      if copy_queue.from = issuing.target.row then
        return 0;
      end;
    end;
    if issuing.kind = LOAD & load_wait.count >= LOAD_WAITING then
      return 0;
    end;
    if issuing.kind = STEP & result_wait.count >= RESULT_WAITING then
      return 0;
    end;
  end;
  if issuing.copy.valid then
    if copy_queue.valid | pending[issuing.copy.into] then
      return 0;
    end;
  end;
  if issuing.read_a.valid & issuing.read_b.valid then
    if bank_of(issuing.read_a.row) = bank_of(issuing.read_b.row) then
      return 1;
    end;
  end;
  return 2;
end;

-- ----------------------------------------------------------------------------
-- Engine and L1 timing
-- ----------------------------------------------------------------------------

function result_may() : boolean;
begin
  return engine.count > 0;
end;

function result_due() : boolean;
begin
  if engine.count > 0 then
    return engine.age[0] = LATENCY;
  end;
  return false;
end;

function first_unarrived() : 0..LOAD_WAITING;
begin
  for i : 0..LOAD_WAITING-1 do
    if i < load_wait.count then
      if !load_wait.entry[i].arrived then
        return i + 1;
      end;
    end;
  end;
  return 0;
end;

function load_may() : boolean;
begin
  return first_unarrived() > 0;
end;

function load_due() : boolean;
var
  first : 0..LOAD_WAITING;
begin
  first := first_unarrived();
  if first > 0 then
    return load_wait.entry[first - 1].age = LATENCY;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Dead rows and the mark
-- ----------------------------------------------------------------------------

function live(row : prow_t) : boolean;
begin
  if pending[row] then
    return true;
  end;
  if copy_queue.valid then
    if copy_queue.from = row then
      return true;
    end;
  end;
  if issuing.valid then
    if issuing.copy.valid then
      if issuing.copy.from = row then
        return true;
      end;
    end;
    if issuing.read_a.valid then
      if issuing.read_a.row = row then
        return true;
      end;
    end;
    if issuing.read_b.valid then
      if issuing.read_b.row = row then
        return true;
      end;
    end;
  end;
  for s : slice_t do
    if table[s].ptr = row / 2 then
      if table[s].mask[row % 2] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Once no 1 is left anywhere, the mark may be used again.

function mark_in_flight() : boolean;
begin
  for r : arow_t do
    if arch_data[r] then
      return true;
    end;
  end;
  for r : prow_t do
    if bank_data[r] = 1 then
      return true;
    end;
  end;
  for i : 0..RESULT_WAITING-1 do
    if i < engine.count then
      if engine.entry[i] then
        return true;
      end;
    end;
  end;
  for i : 0..LOAD_WAITING-1 do
    if i < load_wait.count then
      if load_wait.entry[i].value then
        return true;
      end;
    end;
  end;
  if copy_buffer.valid then
    if copy_buffer.value = 1 then
      return true;
    end;
  end;
  if issuing.valid then
    if issuing.target.valid then
      if issuing.target.value = 1 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- code is the operation that commit offers at this edge. result_in returns
-- the engine's oldest result, and load_in hands the oldest waiting LOAD its
-- row. Each comes one to LATENCY edges after its operand pair or LOAD left.

ruleset code : op_sel_t; result_in : boolean; load_in : boolean do
rule "edge"
  (code = 0 | ((!issuing.valid | issue_test() = 2) & (!carries_mark(code) | !marked)))
  & (result_in = result_due() | (result_in & result_may()))
  & (load_in = load_due() | (load_in & load_may()))
==>
var
  test      : 0..2;
  writes    : array [bank_t] of write_t;
  read_a    : slot_t;
  read_b    : slot_t;
  copy_read : copy_t;
  bank_a    : bank_t;
  land      : 0..LOAD_WAITING;
  old_count : array [block_t] of count_t;
  old_pick  : array [bank_t] of prepick_t;
begin
  test := issue_test();
  for b : bank_t do
    undefine writes[b];
    writes[b].valid := false;
  end;
  undefine read_a;
  read_a.valid := false;
  undefine read_b;
  read_b.valid := false;
  undefine copy_read;
  copy_read.valid := false;

  -- bank writes: result, then copy, then load
  if result_in then
    if result_wait.count = 0 then
      error "result with no STEP waiting";
    end;
    writes[bank_of(result_wait.entry[0])].valid := true;
    writes[bank_of(result_wait.entry[0])].row := result_wait.entry[0];
    writes[bank_of(result_wait.entry[0])].value := word_of(engine.entry[0]);
    for i : 0..RESULT_WAITING-1 do
      if i + 1 < result_wait.count then
        result_wait.entry[i] := result_wait.entry[i + 1];
      end;
      if i + 1 < engine.count then
        engine.entry[i] := engine.entry[i + 1];
        engine.age[i] := engine.age[i + 1];
      end;
    end;
    result_wait.count := result_wait.count - 1;
    undefine result_wait.entry[result_wait.count];
    engine.count := engine.count - 1;
    undefine engine.entry[engine.count];
    undefine engine.age[engine.count];
  end;
  if copy_buffer.valid then
    if !writes[bank_of(copy_buffer.row)].valid then
      writes[bank_of(copy_buffer.row)] := copy_buffer;
      undefine copy_buffer;
      copy_buffer.valid := false;
    end;
  end;
  if load_wait.count > 0 then
    if load_wait.entry[0].arrived & !writes[bank_of(load_wait.entry[0].row)].valid then
      writes[bank_of(load_wait.entry[0].row)].valid := true;
      writes[bank_of(load_wait.entry[0].row)].row := load_wait.entry[0].row;
      writes[bank_of(load_wait.entry[0].row)].value := word_of(load_wait.entry[0].value);
      for i : 0..LOAD_WAITING-1 do
        if i + 1 < load_wait.count then
          load_wait.entry[i] := load_wait.entry[i + 1];
        end;
      end;
      load_wait.count := load_wait.count - 1;
      undefine load_wait.entry[load_wait.count];
    end;
  end;

  -- own reads of the issuing operation
  if test = 1 then
    read_a := issuing.read_a;
    undefine issuing.read_a;
    issuing.read_a.valid := false;
  elsif test = 2 then
    read_a := issuing.read_a;
    read_b := issuing.read_b;
  end;

  -- queued copy read takes port B when it is free
  if copy_queue.valid & !read_b.valid & !copy_buffer.valid then
    if !pending[copy_queue.from] then
      if !read_a.valid | bank_of(read_a.row) != bank_of(copy_queue.from) then
        copy_read := copy_queue;
        undefine copy_queue;
        copy_queue.valid := false;
      end;
    end;
  end;

  -- macro reads see the words from before this edge's writes
  if read_a.valid then
    if bank_data[read_a.row] != word_of(read_a.expect) then
      error "port A read returned the wrong write";
    end;
  end;
  if read_b.valid then
    if bank_data[read_b.row] != word_of(read_b.expect) then
      error "port B read returned the wrong write";
    end;
  end;
  if copy_read.valid then
    copy_buffer.valid := true;
    copy_buffer.row := copy_read.into;
    copy_buffer.value := bank_data[copy_read.from];
  end;
  for b : bank_t do
    if writes[b].valid then
      bank_data[writes[b].row] := writes[b].value;
      pending[writes[b].row] := false;
    end;
  end;

  -- issue bookkeeping
  if test = 2 then
    if issuing.kind = STEP & issuing.target.valid then
      result_wait.entry[result_wait.count] := issuing.target.row;
      result_wait.count := result_wait.count + 1;
      engine.entry[engine.count] := issuing.target.value = 1;
      engine.age[engine.count] := 0;
      engine.count := engine.count + 1;
    end;
    if issuing.target.valid then
      pending[issuing.target.row] := true;
    end;
    if issuing.kind = LOAD then
      load_wait.entry[load_wait.count].row := issuing.target.row;
      load_wait.entry[load_wait.count].value := issuing.target.value = 1;
      load_wait.entry[load_wait.count].arrived := false;
      load_wait.entry[load_wait.count].age := 0;
      load_wait.count := load_wait.count + 1;
    end;
    if issuing.copy.valid then
      pending[issuing.copy.into] := true;
      copy_queue := issuing.copy;
    end;
    clear_issuing();
  end;

  -- L1 returns a load row
  if load_in then
    land := first_unarrived();
    load_wait.entry[land - 1].arrived := true;
    undefine load_wait.entry[land - 1].age;
  end;

  -- ages advance
  for i : 0..RESULT_WAITING-1 do
    if i < engine.count then
      if engine.age[i] < LATENCY then
        engine.age[i] := engine.age[i] + 1;
      end;
    end;
  end;
  for i : 0..LOAD_WAITING-1 do
    if i < load_wait.count then
      if !load_wait.entry[i].arrived & load_wait.entry[i].age < LATENCY then
        load_wait.entry[i].age := load_wait.entry[i].age + 1;
      end;
    end;
  end;

  -- rename of the offered operation
  old_count := counts;
  old_pick := prepick;
  if code != 0 then
    marked := marked | carries_mark(code);
    rename(decode(code));
  end;
  for b : block_t do
    free[b] := counts[b] = 0;
  end;
  refresh_prepick();
  if VARIANT = 1 then
    late_counts := old_count;
    late_prepick := old_pick;
  end;

  -- A row that no slice can read and no access still needs holds DEAD, so
  -- that any read of it fails and dead words do not multiply the states.
  for r : prow_t do
    if !live(r) then
      bank_data[r] := DEAD;
    end;
  end;
  if marked & !mark_in_flight() then
    marked := false;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

function mappings(block : block_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for s : slice_t do
    if table[s].ptr = block then
      total := total + 1;
    end;
  end;
  return total;
end;

invariant "counts equal mappings"
  forall b : block_t do counts[b] = mappings(b) endforall;

invariant "free vector equals count of zero"
  forall b : block_t do free[b] = (counts[b] = 0) endforall;

invariant "pre-pick offers only free blocks"
  forall k : bank_t do !prepick[k].valid | counts[prepick[k].block] = 0 endforall;
