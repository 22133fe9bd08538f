-- Line coalescer pipeline model

const
  QUEUES : 2;
  SLOTS : 2;
  RING : 8;
  INDEX_MOD : 16;
  LINE_MOD : 8;
  RING_LINES : 4;
  WINDOW : 1;

  -- Store entries, and the pointer value that means none. The first three
  -- scenarios use only the first two entries.
  STORE : 3;
  NONE : 3;

  -- Entries kept for in-order records. With none kept, every in-order
  -- record that needs an entry waits for its open line instead.
  IN_ORDER_RESERVE : 0;

  STAGES : 5;
  HISTORY : 8;
  COMMANDS : 8;
  COMMAND_SPACE : 4;
  DEFERRED : 8;
  DEFERRED_SPACE : 4;
  ENGINE_OPS : 6;
  ENGINE_WAIT : 4;

  MAX_RECORDS : 8;
  EARLY_LIMIT : 2;

  -- A cell holds a ring index, or EMPTY plus the phase of an empty slot
  EMPTY : 16;

  -- Scenario of this run, 1 to 5 in the order of scenario_t, or 0 for all
  -- of them. make model sets it for each run.
  RUN_SCENARIO : 0;

type
  queue_t : 0..QUEUES-1;
  index_t : 0..INDEX_MOD-1;
  line_t : 0..LINE_MOD-1;
  slot_t : 0..SLOTS-1;
  ptr_t : 0..STORE;
  entry_t : 0..STORE-1;
  stage_t : 1..STAGES;
  history_t : STAGES+1..HISTORY;
  record_t : 0..MAX_RECORDS-1;
  window_index_t : 1..WINDOW;
  cell_t : 0..EMPTY+1;
  phase_t : 0..1;

  mask_t : array [slot_t] of boolean;
  line_data_t : array [slot_t] of cell_t;

  window_line_t : record
    mask : mask_t;
    written : boolean;
    head : ptr_t;
  end;

  context_t : record
    up : boolean;
    teardown : boolean;
    refill : boolean;
    far : boolean;
    gap : line_t;
    wslot : slot_t;
    fill : mask_t;
    pend : mask_t;
    open : line_t;
    window : array [window_index_t] of window_line_t;
  end;

  op_kind_t : enum { OP_RECORD, OP_FLUSH, OP_TEARDOWN, OP_GM, OP_WF, OP_TL, OP_TD };
  item_t : enum { ITEM_NONE, ITEM_FULL, ITEM_PARTIAL, ITEM_INDEX };
  source_t : enum { FROM_LINE, FROM_STORE };

  install_t : record
    valid : boolean;
    line : line_t;
    state : window_line_t;
  end;

  waiting_t : record
    kind : op_kind_t;
    queue : queue_t;
    index : index_t;
    in_order : boolean;
    refill_wait : boolean;
  end;

  engine_op_t : record
    kind : op_kind_t;
    queue : queue_t;
    line : line_t;
    cells : line_data_t;
    far : boolean;
    jump : boolean;
    far_empty : boolean;
    gap : line_t;
    install : array [window_index_t] of install_t;
  end;

  forward_t : record
    valid : boolean;
    queue : queue_t;
    context : context_t;
    data : line_data_t;
  end;

  op_t : record
    valid : boolean;
    kind : op_kind_t;
    queue : queue_t;
    index : index_t;
    in_order : boolean;
    reissued : boolean;
    line : line_t;
    cells : line_data_t;
    far : boolean;
    jump : boolean;
    far_empty : boolean;
    gap : line_t;
    install : array [window_index_t] of install_t;

    -- pipeline registers
    enabled : boolean;
    context : context_t;
    data : line_data_t;
    open : line_t;
    merge : mask_t;
    advanced : boolean;
    item : item_t;
    source : source_t;
    item_line : line_t;
    image : line_data_t;
    written : index_t;
    entry : ptr_t;
  end;

  entry_kind_t : enum { ENTRY_RECORD, ENTRY_NODE, ENTRY_RUN };

  row_t : record
    kind : entry_kind_t;
    slot : slot_t;
    next : ptr_t;
    line : line_t;
    last : line_t;
    mask : mask_t;
    chain : ptr_t;
  end;

  store_entry_t : record
    used : boolean;
    in_order : boolean;
    queue : queue_t;
    index : index_t;
    data : boolean;
    row : row_t;
  end;

  -- Far tail table word, trusted only while the far head is not NONE
  tail_word_t : record
    tail : entry_t;
    known : boolean;
    before : ptr_t;
  end;

  -- Tail registers of one far list, with the element before the tail
  tail_set_t : record
    valid : boolean;
    dirty : boolean;
    queue : queue_t;
    entry : entry_t;
    row : row_t;
    known : boolean;
    before : ptr_t;
    before_row : row_t;
  end;

  command_kind_t : enum { CMD_GATHER, CMD_STORE_OUT, CMD_FAR, CMD_REFILL, CMD_TEARDOWN };

  command_t : record
    kind : command_kind_t;
    queue : queue_t;
    line : line_t;
    open : line_t;
    head : ptr_t;
    mask : mask_t;
    index : index_t;
    slot : slot_t;
    entry : ptr_t;
    window : array [window_index_t] of window_line_t;
    wait : 0..ENGINE_WAIT;
  end;

  fate_t : enum { UNSENT, SENT, ACCEPTED, REJECTED };
  scenario_t : enum { STORE_AND_FAR, TIMEOUT_RACE, TEARDOWN, FAR_TAIL, FAR_PARK };
  flush_kind_t : enum { FLUSH_TIMEOUT, FLUSH_TEARDOWN };

var
  -- queue state in RAM
  context_ram : array [queue_t] of context_t;
  line_ram : array [queue_t] of line_data_t;
  enabled : array [queue_t] of boolean;

  -- pipeline S1 to S5, and the forwarding registers of the three after it
  pipe : array [stage_t] of op_t;
  history : array [history_t] of forward_t;
  busy_refill : array [queue_t] of boolean;
  busy_line : array [queue_t] of boolean;
  deferred : array [0..DEFERRED-1] of waiting_t;
  deferred_count : 0..DEFERRED;
  deferred_issued : 0..DEFERRED;
  rewound : boolean;

  -- Reissued operation at S0 in this cycle, undefined between cycles
  reissue_now : boolean;

  -- reorder store and its engine
  store : array [entry_t] of store_entry_t;
  far_head : array [queue_t] of ptr_t;
  far_tail : array [queue_t] of tail_word_t;
  cached : tail_set_t;
  parked : tail_set_t;
  commands : array [0..COMMANDS-1] of command_t;
  command_count : 0..COMMANDS;
  engine_ops : array [0..ENGINE_OPS-1] of engine_op_t;
  engine_op_count : 0..ENGINE_OPS;
  engine_busy : boolean;


  -- credits
  early_granted : 0..EARLY_LIMIT;
  early_frames : 0..EARLY_LIMIT;
  held_ends : 0..EARLY_LIMIT;

  -- ASIC and timeout unit
  offer_valid : boolean;
  offer_queue : queue_t;
  offer_index : index_t;
  offer_in_order : boolean;
  flush_valid : boolean;
  flush_queue : queue_t;
  flush_kind : flush_kind_t;
  scenario : scenario_t;
  flushes_left : 0..1;
  teardowns_left : 0..1;

  -- host ring and record fates
  fate : array [queue_t] of array [record_t] of fate_t;
  landed : array [queue_t] of array [record_t] of boolean;
  host_written : array [queue_t] of index_t;
  host_line : array [queue_t] of line_t;

-- Ring arithmetic

function record_count (q : queue_t) : 0..MAX_RECORDS;
begin
  switch scenario
  case STORE_AND_FAR:
    if q = 0 then
      return 6;
    end;
    return 3;
  case TIMEOUT_RACE:
    if q = 0 then
      return 5;
    end;
    return 2;
  case TEARDOWN:
    if q = 0 then
      return 6;
    end;
    return 1;
  case FAR_TAIL:
    if q = 0 then
      return 8;
    end;
    return 1;
  case FAR_PARK:
    if q = 0 then
      return 6;
    end;
    return 5;
  end;
end;

-- Queue 0 starts on the last line of lap 1, so its records cross the wrap.
-- In FAR_TAIL its two far lines lie across the wrap.
function start_line (q : queue_t) : line_t;
begin
  if q = 0 & scenario = FAR_TAIL then
    return 6;
  elsif q = 0 then
    return 7;
  end;
  return 4;
end;

function store_size () : 0..STORE;
begin
  if scenario = FAR_TAIL | scenario = FAR_PARK then
    return 3;
  end;
  return 2;
end;

function relative (q : queue_t; i : index_t) : index_t;
begin
  return (i + INDEX_MOD - SLOTS * start_line(q)) % INDEX_MOD;
end;

function record_index (q : queue_t; r : record_t) : index_t;
begin
  return (SLOTS * start_line(q) + r) % INDEX_MOD;
end;

function line_of (i : index_t) : line_t;
begin
  return i / SLOTS;
end;

function line_distance (g : line_t; open : line_t) : line_t;
begin
  return (g + LINE_MOD - open) % LINE_MOD;
end;

function lap_of (l : line_t) : phase_t;
begin
  return l / RING_LINES;
end;

function empty_line (l : line_t) : line_data_t;
var data : line_data_t;
begin
  for s : slot_t do
    data[s] := EMPTY + lap_of(l);
  end;
  return data;
end;

function is_record (c : cell_t) : boolean;
begin
  return c < EMPTY;
end;

function written_index (c : context_t) : index_t;
begin
  return (SLOTS * c.open + c.wslot) % INDEX_MOD;
end;

-- Masks

function mask_none () : mask_t;
var m : mask_t;
begin
  for s : slot_t do
    m[s] := false;
  end;
  return m;
end;

function mask_full (m : mask_t) : boolean;
begin
  for s : slot_t do
    if !m[s] then
      return false;
    end;
  end;
  return true;
end;

function mask_empty (m : mask_t) : boolean;
begin
  for s : slot_t do
    if m[s] then
      return false;
    end;
  end;
  return true;
end;

function mask_count (m : mask_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if m[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function complete (c : context_t) : boolean;
begin
  return mask_full(c.fill) & mask_empty(c.pend);
end;

function empty_window () : window_line_t;
var w : window_line_t;
begin
  w.mask := mask_none();
  w.written := false;
  w.head := NONE;
  return w;
end;

-- Store

function free_entries () : 0..STORE;
var n : 0..STORE;
begin
  n := 0;
  for e : entry_t do
    if e < store_size() & !store[e].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_order_entries () : 0..STORE;
var n : 0..STORE;
begin
  n := 0;
  for e : entry_t do
    if store[e].used & store[e].in_order then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Entries that general frames may use, leaving the in-order reserve free
function general_entries () : 0..STORE;
begin
  if in_order_entries() >= IN_ORDER_RESERVE then
    return free_entries();
  elsif free_entries() >= IN_ORDER_RESERVE - in_order_entries() then
    return free_entries() - (IN_ORDER_RESERVE - in_order_entries());
  end;
  return 0;
end;

function allocate () : ptr_t;
begin
  for e : entry_t do
    if e < store_size() & !store[e].used then
      return e;
    end;
  end;
  return NONE;
end;

procedure release (e : ptr_t);
begin
  assert e != NONE & store[e].used "entry returned twice";
  undefine store[e];
  store[e].used := false;
end;

-- Read a record chain of the given length, return its entries
procedure read_chain (q : queue_t; g : line_t; head : ptr_t; length : 0..SLOTS;
                      var cells : line_data_t);
var e : ptr_t;
    next : ptr_t;
begin
  e := head;
  for k : 1..SLOTS do
    if k <= length then
      assert e != NONE & store[e].used "chain runs into a free entry";
      assert store[e].row.kind = ENTRY_RECORD & store[e].data & !isundefined(store[e].index)
             "chain entry holds no record";
      assert store[e].queue = q & line_of(store[e].index) = g
             "chain entry belongs to another line";
      assert !is_record(cells[store[e].row.slot]) "chain holds two records for one slot";
      cells[store[e].row.slot] := store[e].index;
      next := store[e].row.next;
      release(e);
      e := next;
    end;
  end;
end;

-- Queues of the pipeline

-- Operations re-issued ahead of the asking one do not hold its queue, since
-- it stays behind them unless one is deferred again. Those re-issued
-- behind it in S0 to S2 (behind, their number) do.
function deferred_holds (q : queue_t; behind : 0..3) : boolean;
begin
  for k : 0..DEFERRED-1 do
    if k + behind >= deferred_issued & k < deferred_count & deferred[k].queue = q then
      return true;
    end;
  end;
  return false;
end;

function reissued_behind () : 0..3;
var m : 0..3;
begin
  m := 0;
  if reissue_now then
    m := m + 1;
  end;
  for p : 1..2 do
    if pipe[p].valid & (pipe[p].kind = OP_RECORD | pipe[p].kind = OP_TEARDOWN)
       & pipe[p].reissued then
      m := m + 1;
    end;
  end;
  return m;
end;

function busy (q : queue_t) : boolean;
begin
  return busy_refill[q] | busy_line[q] | deferred_holds(q, 0);
end;

function reissued_within (last : stage_t) : boolean;
begin
  for p : 1..STAGES do
    if p <= last & pipe[p].valid & (pipe[p].kind = OP_RECORD | pipe[p].kind = OP_TEARDOWN)
       & pipe[p].reissued then
      return true;
    end;
  end;
  return false;
end;

function reissued_ahead () : boolean;
begin
  return reissued_within(3);
end;

function command_space () : boolean;
begin
  return COMMANDS - command_count > COMMAND_SPACE;
end;

function space_for_issue () : boolean;
begin
  return command_space() & DEFERRED - deferred_count > DEFERRED_SPACE;
end;

procedure push_command (c : command_t);
begin
  assert command_count < COMMANDS "store engine command FIFO overflows";
  commands[command_count] := c;
  commands[command_count].wait := 0;
  command_count := command_count + 1;
end;

procedure push_engine_op (o : engine_op_t);
begin
  assert engine_op_count < ENGINE_OPS "engine operation queue overflows";
  engine_ops[engine_op_count] := o;
  engine_op_count := engine_op_count + 1;
end;

-- Frame ends and early credits

procedure frame_end (o : op_t);
begin
  if !o.in_order then
    if deferred_count > 0 | reissued_within(2) then
      held_ends := held_ends + 1;
    else
      assert early_frames > 0 "general frame ended without an early credit";
      early_frames := early_frames - 1;
    end;
  end;
end;

-- Host checks

procedure host_take (o : op_t);
var r : index_t;
    limit : index_t;
    line_start : index_t;
    q : queue_t;
begin
  q := o.queue;

  -- Check the line image slot by slot
  if o.item = ITEM_FULL | o.item = ITEM_PARTIAL then
    for s : slot_t do
      r := relative(q, (SLOTS * o.item_line + s) % INDEX_MOD);
      if is_record(o.image[s]) then
        assert o.image[s] = (SLOTS * o.item_line + s) % INDEX_MOD
               "slot holds the record of another ring position";
        assert r < record_count(q) & fate[q][r] = ACCEPTED
               "image carries a record that was not accepted";
        landed[q][r] := true;
      else
        assert o.item = ITEM_PARTIAL "full line image has an empty slot";
        assert o.image[s] = EMPTY + lap_of(o.item_line)
               "empty slot does not keep the previous lap's phase";
        assert r >= record_count(q) | !landed[q][r]
               "image erases an entry that the host already holds";
      end;
    end;

    -- Check line order within the queue
    line_start := relative(q, (SLOTS * o.item_line) % INDEX_MOD);
    if o.source = FROM_LINE then
      assert line_start / SLOTS >= host_line[q] "line images leave out of ring order";
      host_line[q] := line_start / SLOTS;
    else
      assert line_start >= relative(q, o.written) "store image behind the written index";
    end;
  end;

  -- Check the written index against the entries at the host
  limit := relative(q, o.written);
  assert limit >= host_written[q] "written index moves backwards";
  assert limit <= record_count(q) "written index beyond the records sent";
  for k : record_t do
    if k < limit then
      assert landed[q][k] "writeback ahead of its entries";
    end;
  end;
  host_written[q] := limit;
end;

-- Stage S0, issue

procedure issue (var o : op_t);
var q : queue_t;
    next : waiting_t;
    reissue : boolean;
begin
  undefine o;
  o.valid := false;

  -- The oldest deferred operation not yet in flight may go once the refill
  -- that was open at its deferral has landed, unless its queue waits for
  -- its open line. A refill started later is checked in S3.
  reissue := false;
  undefine next;
  if deferred_issued < deferred_count then
    next := deferred[deferred_issued];
    reissue := !next.refill_wait & !busy_line[next.queue] & command_space();
  end;

  if engine_op_count > 0 then
    -- Issue the oldest operation of the store engine
    o.valid := true;
    o.kind := engine_ops[0].kind;
    o.queue := engine_ops[0].queue;
    if engine_ops[0].kind != OP_TD then
      o.line := engine_ops[0].line;
      o.cells := engine_ops[0].cells;
    end;
    if engine_ops[0].kind = OP_GM then
      o.far := engine_ops[0].far;
    end;
    if engine_ops[0].kind = OP_WF then
      o.jump := engine_ops[0].jump;
      o.far_empty := engine_ops[0].far_empty;
      if !o.far_empty then
        o.gap := engine_ops[0].gap;
      end;
      o.install := engine_ops[0].install;
    end;
    for k : 0..ENGINE_OPS-2 do
      engine_ops[k] := engine_ops[k+1];
    end;
    undefine engine_ops[ENGINE_OPS-1];
    engine_op_count := engine_op_count - 1;

  elsif reissue then
    -- Reissue it, back to back with the one before. It keeps its place in
    -- the buffer until it has passed S3. The deferral bound does not hold
    -- it, since the buffer could then never drain.
    o.valid := true;
    o.kind := next.kind;
    o.queue := next.queue;
    if o.kind = OP_RECORD then
      o.index := next.index;
      o.in_order := next.in_order;
    end;
    o.reissued := true;
    deferred_issued := deferred_issued + 1;

  elsif flush_valid & !busy(flush_queue) & space_for_issue() then
    o.valid := true;
    if flush_kind = FLUSH_TIMEOUT then
      o.kind := OP_FLUSH;
    else
      o.kind := OP_TEARDOWN;
    end;
    o.queue := flush_queue;
    o.reissued := false;
    flush_valid := false;
    undefine flush_queue;
    undefine flush_kind;

  elsif offer_valid & !busy_line[offer_queue] & !deferred_holds(offer_queue, 0)
        & space_for_issue() then
    -- Records go on during a refill of their queue, and S3 defers those
    -- that the refill may change
    o.valid := true;
    o.kind := OP_RECORD;
    o.queue := offer_queue;
    o.index := offer_index;
    o.in_order := offer_in_order;
    o.reissued := false;
    offer_valid := false;
    undefine offer_queue;
    undefine offer_index;
    undefine offer_in_order;
  end;

  -- Read control, context and line RAM
  if o.valid then
    q := o.queue;
    o.enabled := enabled[q];
    o.context := context_ram[q];
    o.data := line_ram[q];
  end;
end;

-- Stage S2, context base

procedure stage_decode ();
begin
  alias o : pipe[2] do
    if o.valid then
      if history[6].valid & history[6].queue = o.queue then
        o.context := history[6].context;
      end;
      for p := 5 to 4 by -1 do
        if pipe[p].valid & pipe[p].queue = o.queue then
          o.context := pipe[p].context;
        end;
      end;
    end;
  end;
end;

-- Line advance, in S3

procedure advance (var c : context_t; var o : op_t);
var w : 0..WINDOW;
    n : 1..WINDOW+1;
    old : array [window_index_t] of window_line_t;
    cmd : command_t;
begin
  -- Count the written lines at the start of the window
  w := 0;
  while w < WINDOW & c.window[w+1].written do
    w := w + 1;
  end;
  n := 1 + w;

  -- Shift the window by n lines
  old := c.window;
  c.open := (c.open + n) % LINE_MOD;
  for j : window_index_t do
    if j + n <= WINDOW then
      c.window[j] := old[j+n];
    else
      c.window[j] := empty_window();
    end;
  end;

  -- Take the new open line from the window
  undefine cmd;
  cmd.queue := o.queue;
  cmd.line := c.open;
  cmd.mask := mask_none();
  if n <= WINDOW then
    c.fill := old[n].mask;
    c.pend := old[n].mask;
    if !mask_empty(old[n].mask) & !mask_full(old[n].mask) then
      cmd.head := old[n].head;
      cmd.mask := old[n].mask;
    end;
  else
    c.fill := mask_none();
    c.pend := mask_none();
  end;
  c.wslot := 0;
  o.advanced := true;

  -- Start a refill once the far list head can reach the new window, or
  -- send the refill that an advance onto a leaving line left to this one
  if c.far & !c.teardown then
    if c.gap > n then
      c.gap := c.gap - n;
    else
      c.gap := 0;
    end;
    if c.gap <= WINDOW then
      c.refill := true;
    end;
  end;
  if c.refill & !c.teardown then
    busy_refill[o.queue] := true;

    -- Hold the queue at a leaving line but leave the refill to the advance
    -- that its store-out makes. A refill sent now would be based on a line
    -- that the store-out moves past before the refill lands. The refill
    -- carries the gather of the new open line.
    if n > WINDOW | !mask_full(old[n].mask) then
      cmd.kind := CMD_REFILL;
      push_command(cmd);
    end;
  elsif !mask_empty(cmd.mask) & !c.teardown then
    cmd.kind := CMD_GATHER;
    push_command(cmd);
  end;
end;

-- Send the open line as a partial image if a slot is merged
procedure send_partial (var c : context_t; var o : op_t);
var first : 0..SLOTS;
    any : boolean;
begin
  any := false;
  first := SLOTS;
  for s := SLOTS-1 to 0 by -1 do
    if c.fill[s] & !c.pend[s] then
      any := true;
    else
      first := s;
    end;
  end;
  if any & !complete(c) then
    o.item := ITEM_PARTIAL;
    o.source := FROM_LINE;
    o.item_line := c.open;
    if first < SLOTS & first > c.wslot then
      c.wslot := first;
    end;
  end;
end;

procedure reject (var o : op_t; legal : boolean);
var r : index_t;
begin
  r := relative(o.queue, o.index);
  assert legal "record rejected as stale or duplicate";
  fate[o.queue][r] := REJECTED;
  frame_end(o);
end;

procedure accept (var o : op_t);
begin
  fate[o.queue][relative(o.queue, o.index)] := ACCEPTED;
  frame_end(o);
end;

procedure defer (var o : op_t);
begin
  -- A re-issued operation deferred again keeps its place at the head, and
  -- every re-issued one behind it goes back with it
  if o.reissued then
    assert deferred_issued > 0 & deferred[0].kind = o.kind & deferred[0].queue = o.queue
           "re-issued operation is not the head of the deferral buffer";
    deferred_issued := 0;
    rewound := true;
    deferred[0].refill_wait := busy_refill[o.queue];
    for p : 1..2 do
      if pipe[p].valid & (pipe[p].kind = OP_RECORD | pipe[p].kind = OP_TEARDOWN)
         & pipe[p].reissued then
        undefine pipe[p];
        pipe[p].valid := false;
      end;
    end;
    return;
  end;
  assert deferred_count < DEFERRED "deferral buffer overflows";
  deferred[deferred_count].kind := o.kind;
  deferred[deferred_count].queue := o.queue;
  deferred[deferred_count].refill_wait := busy_refill[o.queue];
  if o.kind = OP_RECORD then
    deferred[deferred_count].index := o.index;
    deferred[deferred_count].in_order := o.in_order;
  end;
  deferred_count := deferred_count + 1;
end;

-- Classify a record, in S3
procedure place_record (var c : context_t; var o : op_t);
var d : index_t;
    j : 0..INDEX_MOD;
    s : slot_t;
    e : ptr_t;
    m : mask_t;
    cmd : command_t;
begin
  if !o.enabled | !c.up | c.teardown then
    reject(o, true);
    return;
  end;

  d := (o.index + INDEX_MOD - (SLOTS * c.open) % INDEX_MOD) % INDEX_MOD;
  j := d / SLOTS;
  s := d % SLOTS;

  -- Defer, while a refill is outstanding, a record of a line that it may
  -- bring in, a stale one, and one that would complete the open line
  if c.refill then
    m := c.fill;
    m[s] := true;
    if d >= RING | j > WINDOW | j >= c.gap | (j = 0 & mask_full(m) & mask_empty(c.pend)) then
      defer(o);
      return;
    end;
  end;

  -- Keep a queue's records behind its deferred ones
  if !o.reissued & deferred_holds(o.queue, reissued_behind()) then
    defer(o);
    return;
  end;

  if d >= RING then
    reject(o, false);
    return;
  end;

  -- Hold an in-order record that needs an entry beyond the reserve until
  -- the open line merges. Early credits do not cover in-order records, and
  -- such a record lands behind a gather or store-out of its open line.
  if o.in_order & j >= 1 & in_order_entries() >= IN_ORDER_RESERVE then
    if j <= WINDOW then
      m := c.window[j].mask;
      m[s] := true;
    end;
    if j > WINDOW | (!c.window[j].written & !c.window[j].mask[s] & !mask_full(m)) then
      defer(o);
      busy_line[o.queue] := true;
      return;
    end;
  end;

  if j = 0 then
    -- Merge into the open line
    if c.fill[s] then
      reject(o, false);
      return;
    end;
    c.fill[s] := true;
    o.merge[s] := true;
    o.cells[s] := o.index;
    accept(o);
    if complete(c) then
      o.item := ITEM_FULL;
      o.source := FROM_LINE;
      o.item_line := c.open;
      advance(c, o);
    end;

  elsif j <= WINDOW then
    if c.window[j].written | c.window[j].mask[s] then
      reject(o, false);
      return;
    end;
    m := c.window[j].mask;
    m[s] := true;
    if mask_full(m) then
      -- Send the full line out of the store
      undefine cmd;
      cmd.kind := CMD_STORE_OUT;
      cmd.queue := o.queue;
      cmd.line := (c.open + j) % LINE_MOD;
      cmd.head := c.window[j].head;
      cmd.mask := c.window[j].mask;
      cmd.index := o.index;
      cmd.slot := s;
      push_command(cmd);
      c.window[j].mask := m;
      c.window[j].head := NONE;
    else
      -- Store the record in front of the line's chain
      e := allocate();
      assert e != NONE "store allocation found the free list empty";
      store[e].used := true;
      store[e].in_order := o.in_order;
      store[e].row.kind := ENTRY_RECORD;
      store[e].queue := o.queue;
      store[e].index := o.index;
      store[e].data := false;
      store[e].row.slot := s;
      store[e].row.next := c.window[j].head;
      c.window[j].head := e;
      c.window[j].mask := m;
      o.entry := e;
    end;
    accept(o);

  else
    -- Park the record for the far list
    e := allocate();
    assert e != NONE "store allocation found the free list empty";
    store[e].used := true;
    store[e].in_order := o.in_order;
    store[e].row.kind := ENTRY_RECORD;
    store[e].queue := o.queue;
    store[e].index := o.index;
    store[e].data := false;
    store[e].row.slot := s;
    store[e].row.next := NONE;
    o.entry := e;
    if !c.far then
      c.gap := j;
    elsif j < c.gap then
      c.gap := j;
    end;
    c.far := true;
    undefine cmd;
    cmd.kind := CMD_FAR;
    cmd.queue := o.queue;
    cmd.line := (c.open + j) % LINE_MOD;
    cmd.open := c.open;
    cmd.slot := s;
    cmd.entry := e;
    push_command(cmd);
    frame_end(o);
  end;
end;

-- Merge a gathered line, in S3
procedure place_gather (var c : context_t; var o : op_t);
var dg : line_t;
begin
  dg := line_distance(o.line, c.open);

  if o.far then
    -- Send a far line as it is, even if the open line has reached it. The
    -- refill behind it finds the line as a run and moves the context past.
    assert dg < RING_LINES "far line behind the open line";
    o.item := ITEM_FULL;
    o.source := FROM_STORE;
    o.item_line := o.line;
    o.image := o.cells;

  elsif dg = 0 then
    for s : slot_t do
      if is_record(o.cells[s]) then
        assert c.fill[s] & c.pend[s] "gather merges a slot that is not pending";
        c.pend[s] := false;
        o.merge[s] := true;
      end;
    end;
    busy_line[o.queue] := false;
    if complete(c) then
      o.item := ITEM_FULL;
      o.source := FROM_LINE;
      o.item_line := c.open;
      advance(c, o);
    elsif c.teardown then
      send_partial(c, o);
    end;

  elsif dg <= WINDOW then
    assert mask_full(c.window[dg].mask) "gather arrives for a window line that is not leaving";
    o.item := ITEM_FULL;
    o.source := FROM_STORE;
    o.item_line := o.line;
    o.image := o.cells;
    c.window[dg] := empty_window();
    c.window[dg].written := true;

  else
    error "gather arrives for a line behind the open line";
  end;
end;

-- Install a refill, in S3
procedure place_refill (var c : context_t; var o : op_t);
var dl : line_t;
begin
  c.refill := false;
  busy_refill[o.queue] := false;
  busy_line[o.queue] := false;
  for k : 0..DEFERRED-1 do
    if k < deferred_count & deferred[k].queue = o.queue then
      deferred[k].refill_wait := false;
    end;
  end;
  if o.far_empty then
    c.far := false;
    undefine c.gap;
  else
    c.gap := o.gap;
  end;

  if o.jump then
    c.open := o.line;
    c.pend := mask_none();
    c.wslot := 0;
    for j : window_index_t do
      c.window[j] := empty_window();
    end;
    o.item := ITEM_INDEX;
  end;

  -- Merge the records of the open line, gathered from the window or read
  -- from a far node
  if o.jump then
    c.fill := mask_none();
  end;
  for s : slot_t do
    if is_record(o.cells[s]) then
      if c.pend[s] then
        c.pend[s] := false;
      else
        assert !c.fill[s] "refill merges into a filled slot";
        c.fill[s] := true;
      end;
      o.merge[s] := true;
    end;
  end;

  -- Install the popped nodes into the window
  for j : window_index_t do
    if o.install[j].valid then
      dl := line_distance(o.install[j].line, c.open);
      assert dl >= 1 & dl <= WINDOW "refill installs a line outside the window";
      assert mask_empty(c.window[dl].mask)
             & (!c.window[dl].written | o.install[j].state.written)
             "refill overwrites a window line in use";
      c.window[dl] := o.install[j].state;
    end;
  end;

  if !o.jump & complete(c) then
    o.item := ITEM_FULL;
    o.source := FROM_LINE;
    o.item_line := c.open;
    advance(c, o);
  end;
end;

-- Stage S3, context loop

procedure stage_context ();
var c : context_t;
    cmd : command_t;
begin
  alias o : pipe[3] do
    if !o.valid then
      return;
    end;

    -- Take the context of the operation one ahead, or the base
    if pipe[4].valid & pipe[4].queue = o.queue then
      c := pipe[4].context;
    else
      c := o.context;
    end;

    -- Take the line base from the older operations or the RAM
    for p := HISTORY to STAGES+1 by -1 do
      if history[p].valid & history[p].queue = o.queue then
        o.data := history[p].data;
      end;
    end;
    if pipe[5].valid & pipe[5].queue = o.queue then
      o.data := pipe[5].data;
    end;

    o.open := c.open;
    o.source := FROM_LINE;
    o.merge := mask_none();
    o.advanced := false;
    o.item := ITEM_NONE;
    o.entry := NONE;
    if o.kind != OP_GM & o.kind != OP_WF & o.kind != OP_TL then
      for s : slot_t do
        o.cells[s] := EMPTY;
      end;
    end;

    switch o.kind
    case OP_RECORD:
      place_record(c, o);

    case OP_FLUSH:
      if c.up then
        send_partial(c, o);
      end;

    case OP_TEARDOWN:
      -- Defer a teardown that meets a refill, so that the refill lands
      -- before the window state is taken
      if c.refill then
        defer(o);
      elsif c.up & !c.teardown then
        c.teardown := true;
        send_partial(c, o);
        undefine cmd;
        cmd.kind := CMD_TEARDOWN;
        cmd.queue := o.queue;
        cmd.open := c.open;
        cmd.window := c.window;
        push_command(cmd);
      end;

    case OP_GM:
      place_gather(c, o);

    case OP_WF:
      place_refill(c, o);

    case OP_TL:
      assert line_distance(o.line, c.open) < RING_LINES "teardown line behind the open line";
      o.item := ITEM_PARTIAL;
      o.source := FROM_STORE;
      o.item_line := o.line;
      o.image := o.cells;

    case OP_TD:
      o.item := ITEM_INDEX;
      c.up := false;
      enabled[o.queue] := false;
    end;

    -- A re-issued operation that passed leaves the head of the buffer
    if (o.kind = OP_RECORD | o.kind = OP_TEARDOWN) & o.reissued & !rewound then
      assert deferred_issued > 0 & deferred[0].kind = o.kind & deferred[0].queue = o.queue
             "re-issued operation passes out of order";
      for k : 0..DEFERRED-2 do
        deferred[k] := deferred[k+1];
      end;
      undefine deferred[DEFERRED-1];
      deferred_count := deferred_count - 1;
      deferred_issued := deferred_issued - 1;
    end;

    o.written := written_index(c);
    o.context := c;
    undefine o.install;
    undefine o.far_empty;
    undefine o.gap;
    undefine o.in_order;
    undefine o.reissued;
  end;
end;

-- Stage S4, line loop

procedure stage_merge ();
var line_in : line_data_t;
    merged : line_data_t;
begin
  alias o : pipe[4] do
    if !o.valid then
      return;
    end;

    -- Write the context
    context_ram[o.queue] := o.context;

    -- Take the line of the operation one ahead, or the base
    if pipe[5].valid & pipe[5].queue = o.queue then
      line_in := pipe[5].data;
    else
      line_in := o.data;
    end;

    -- Check that the line is the open line that S3 saw
    for s : slot_t do
      if is_record(line_in[s]) then
        assert line_in[s] = (SLOTS * o.open + s) % INDEX_MOD
               "line in the loop belongs to another line";
      else
        assert line_in[s] = EMPTY + lap_of(o.open) "empty slot of the open line has the wrong phase";
      end;
    end;

    -- Merge the slots
    if o.kind = OP_WF & o.jump then
      merged := empty_line(o.context.open);
    else
      merged := line_in;
    end;
    for s : slot_t do
      if o.merge[s] then
        assert !is_record(merged[s]) "merge overwrites a filled slot";
        merged[s] := o.cells[s];
      end;
    end;

    if o.item != ITEM_NONE & o.source = FROM_LINE then
      o.image := merged;
    end;
    if o.advanced then
      o.data := empty_line(o.context.open);
    else
      o.data := merged;
    end;
  end;
end;

-- Stage S5, write and output

procedure stage_write ();
begin
  alias o : pipe[5] do
    if !o.valid then
      return;
    end;
    line_ram[o.queue] := o.data;
    if o.entry != NONE then
      assert store[o.entry].used "store data written to a free entry";
      store[o.entry].data := true;
    end;
    if o.item != ITEM_NONE then
      host_take(o);
    end;
  end;
end;

-- Store engine commands

procedure engine_gather (c : command_t);
var o : engine_op_t;
begin
  undefine o;
  o.kind := OP_GM;
  o.queue := c.queue;
  o.line := c.line;
  o.far := false;
  o.cells := empty_line(c.line);
  read_chain(c.queue, c.line, c.head, mask_count(c.mask), o.cells);
  if c.kind = CMD_STORE_OUT then
    assert !is_record(o.cells[c.slot]) "store-out carries a record for a stored slot";
    o.cells[c.slot] := c.index;
  end;
  push_engine_op(o);
end;

-- Far tail registers

procedure clear_set (var s : tail_set_t);
begin
  undefine s;
  s.valid := false;
  s.dirty := false;
end;

-- Drop a tail set, keeping a row that the link RAM has not yet seen
procedure drop_set (var s : tail_set_t);
begin
  if s.dirty then
    s.valid := false;
    undefine s.queue;
    undefine s.known;
    undefine s.before;
    undefine s.before_row;
  else
    clear_set(s);
  end;
end;

-- A tail set holds a row of the entry that the link RAM has not yet seen
function held_newer (x : entry_t) : boolean;
begin
  return (cached.dirty & cached.entry = x) | (parked.dirty & parked.entry = x);
end;

function write_back_pending () : boolean;
begin
  return (cached.dirty & !cached.valid) | (parked.dirty & !parked.valid);
end;

-- Every state that reads a far list waits for the write-back of a dropped tail
function far_list_waits () : boolean;
begin
  return write_back_pending();
end;

-- Read a far list element from the link RAM
procedure read_link (x : ptr_t);
begin
  assert x != NONE & store[x].used "far list runs into a free entry";
  assert !held_newer(x) "far list read misses a newer tail row";
end;

function node_row (g : line_t; s : slot_t; next : ptr_t) : row_t;
var r : row_t;
begin
  undefine r;
  r.kind := ENTRY_NODE;
  r.slot := s;
  r.line := g;
  r.mask := mask_none();
  r.mask[s] := true;
  r.chain := NONE;
  r.next := next;
  return r;
end;

procedure load_cached (q : queue_t; t : entry_t; known : boolean; before : ptr_t);
begin
  assert !cached.valid & !cached.dirty "tail load over a tail still held";
  clear_set(cached);
  cached.valid := true;
  cached.queue := q;
  cached.entry := t;
  cached.row := store[t].row;
  cached.known := known;
  if known then
    cached.before := before;
    if before != NONE then
      read_link(before);
      cached.before_row := store[before].row;
    end;
  end;
end;

procedure set_tail_word (q : queue_t; t : entry_t; known : boolean; before : ptr_t);
begin
  undefine far_tail[q];
  far_tail[q].tail := t;
  far_tail[q].known := known;
  if known then
    far_tail[q].before := before;
  end;
end;

procedure accept_far (c : command_t);
begin
  fate[c.queue][relative(c.queue, store[c.entry].index)] := ACCEPTED;
end;

-- Decide a far record at the cached tail, or drop the tail
procedure far_at_tail (c : command_t; var done : boolean);
var t : entry_t;
    r : row_t;
    m : mask_t;
    dg : line_t;
    dt : line_t;
    o : engine_op_t;
    join : boolean;
begin
  t := cached.entry;
  r := cached.row;
  dg := line_distance(c.line, c.open);
  if r.kind = ENTRY_RUN then
    dt := line_distance(r.last, c.open);
  else
    dt := line_distance(r.line, c.open);
  end;
  if r.kind = ENTRY_NODE & r.line = c.line & !r.mask[c.slot] then
    m := r.mask;
    m[c.slot] := true;
  end;

  if r.kind = ENTRY_NODE & r.line = c.line & !r.mask[c.slot] & !mask_full(m) then
    -- Chain the record to the tail node, whose row stays in the registers
    store[c.entry].row.next := r.chain;
    cached.row.mask[c.slot] := true;
    cached.row.chain := c.entry;
    cached.dirty := true;
    accept_far(c);
    done := true;

  elsif r.kind = ENTRY_NODE & r.line = c.line & !r.mask[c.slot] & cached.known then
    -- Write the node row for the reader if the registers hold a newer one
    if cached.dirty then
      store[t].row := cached.row;
    end;

    -- Read the completed line from the node, its chain and the record
    accept_far(c);
    undefine o;
    o.kind := OP_GM;
    o.queue := c.queue;
    o.line := c.line;
    o.far := true;
    o.cells := empty_line(c.line);
    assert store[t].row.kind = ENTRY_NODE & store[t].row.line = c.line
           "reader finds no node row for the completed far line";
    assert !isundefined(store[t].index) "far node holds no record";
    o.cells[store[t].row.slot] := store[t].index;
    read_chain(c.queue, c.line, store[t].row.chain, mask_count(r.mask) - 1, o.cells);
    assert !is_record(o.cells[c.slot]) "completed far line holds the record twice";
    o.cells[c.slot] := store[c.entry].index;
    release(c.entry);
    push_engine_op(o);
    undefine store[t].index;

    join := cached.before != NONE;
    if join then
      join := cached.before_row.kind = ENTRY_RUN
              & (cached.before_row.last + 1) % LINE_MOD = c.line;
    end;
    if join then
      -- Extend the run before the node in the registers, return the node
      release(t);
      cached.entry := cached.before;
      cached.row := cached.before_row;
      cached.row.last := c.line;
      cached.row.next := r.next;
      cached.known := false;
      undefine cached.before;
      undefine cached.before_row;
      set_tail_word(c.queue, cached.entry, false, NONE);
    else
      -- Turn the node into a run in place
      undefine cached.row;
      cached.row.kind := ENTRY_RUN;
      cached.row.line := c.line;
      cached.row.last := c.line;
      cached.row.next := r.next;
    end;
    cached.dirty := true;
    done := true;

  elsif dg > dt then
    -- Append a node behind the tail and write the old tail row
    store[t].row := cached.row;
    store[t].row.next := c.entry;
    cached.known := true;
    cached.before := t;
    cached.before_row := store[t].row;
    cached.entry := c.entry;
    cached.row := node_row(c.line, c.slot, NONE);
    cached.dirty := true;
    set_tail_word(c.queue, c.entry, true, t);
    accept_far(c);
    done := true;

  else
    drop_set(cached);
  end;
end;

procedure write_back ();
begin
  if cached.dirty & !cached.valid then
    assert store[cached.entry].used "tail row written back to a free entry";
    store[cached.entry].row := cached.row;
    clear_set(cached);
  elsif parked.dirty & !parked.valid then
    assert store[parked.entry].used "tail row written back to a free entry";
    store[parked.entry].row := parked.row;
    clear_set(parked);
  end;
end;

-- The head far command cannot act in this cycle
function far_command_waits (c : command_t) : boolean;
var q : queue_t;
begin
  q := c.queue;
  if cached.valid & cached.queue = q then
    return false;
  end;
  if parked.valid & parked.queue = q then
    return false;
  end;
  if cached.dirty & !cached.valid then
    return true;
  end;
  if cached.valid & parked.dirty then
    return !parked.valid;
  end;
  if cached.valid then
    return false;
  end;
  return far_list_waits();
end;

function engine_waits () : boolean;
begin
  switch commands[0].kind
  case CMD_FAR:
    return far_command_waits(commands[0]);
  case CMD_REFILL, CMD_TEARDOWN:
    return !cached.valid & !parked.valid & far_list_waits();
  else
    return false;
  end;
end;

-- Walk the far list from its head
procedure far_walk (c : command_t);
var e : ptr_t;
    previous : ptr_t;
    x : ptr_t;
    dg : line_t;
    dx : line_t;
    dlast : line_t;
    o : engine_op_t;
    following : ptr_t;
    found : boolean;
    was_tail : boolean;
    q : queue_t;
begin
  q := c.queue;
  dg := line_distance(c.line, c.open);
  previous := NONE;
  x := far_head[q];
  e := c.entry;

  -- Walk to the record's line
  found := false;
  while x != NONE & !found do
    read_link(x);
    dx := line_distance(store[x].row.line, c.open);
    if store[x].row.kind = ENTRY_RUN then
      dlast := line_distance(store[x].row.last, c.open);
      if dx <= dg & dg <= dlast then
        error "far record rejected by a run";
      end;
    end;
    if dx >= dg then
      found := true;
    else
      previous := x;
      x := store[x].row.next;
    end;
  end;

  if x != NONE & store[x].row.kind = ENTRY_NODE & store[x].row.line = c.line then
    -- Add the record to its node
    if store[x].row.mask[c.slot] then
      error "far record rejected as a duplicate";
    end;
    store[e].row.next := store[x].row.chain;
    store[x].row.chain := e;
    store[x].row.mask[c.slot] := true;
    accept_far(c);

    if mask_full(store[x].row.mask) then
      -- Send the far line and turn its node into a run
      undefine o;
      o.kind := OP_GM;
      o.queue := q;
      o.line := c.line;
      o.far := true;
      o.cells := empty_line(c.line);
      assert !isundefined(store[x].index) "far node holds no record";
      o.cells[store[x].row.slot] := store[x].index;
      read_chain(q, c.line, store[x].row.chain, mask_count(store[x].row.mask) - 1, o.cells);
      push_engine_op(o);

      following := store[x].row.next;
      was_tail := following = NONE;
      store[x].row.kind := ENTRY_RUN;
      store[x].row.last := c.line;
      undefine store[x].index;
      undefine store[x].row.slot;
      undefine store[x].row.mask;
      undefine store[x].row.chain;

      -- Join the run with its neighbours, and move the tail word with them
      if following != NONE then
        read_link(following);
      end;
      if following != NONE & store[following].row.kind = ENTRY_RUN
         & store[following].row.line = (c.line + 1) % LINE_MOD then
        store[x].row.last := store[following].row.last;
        store[x].row.next := store[following].row.next;
        release(following);
        if store[x].row.next = NONE then
          set_tail_word(q, x, false, NONE);
        elsif store[x].row.next = far_tail[q].tail then
          set_tail_word(q, far_tail[q].tail, true, x);
        end;
      end;
      if previous != NONE & store[previous].row.kind = ENTRY_RUN
         & (store[previous].row.last + 1) % LINE_MOD = c.line then
        store[previous].row.last := store[x].row.last;
        store[previous].row.next := store[x].row.next;
        release(x);
        x := previous;
        if store[x].row.next = NONE then
          set_tail_word(q, x, false, NONE);
        elsif store[x].row.next = far_tail[q].tail then
          set_tail_word(q, far_tail[q].tail, true, x);
        end;
      end;

      -- Cache a completed tail line
      if was_tail then
        load_cached(q, x, false, NONE);
      end;
    end;
  else
    -- Start a node in the gap
    store[e].row := node_row(c.line, c.slot, x);
    if previous = NONE then
      far_head[q] := e;
    else
      store[previous].row.next := e;
    end;
    if x = NONE then
      set_tail_word(q, e, true, previous);
      load_cached(q, e, true, previous);
    else
      set_tail_word(q, far_tail[q].tail, false, NONE);
    end;
    accept_far(c);
  end;
end;

-- Slow path: the far head and tail tables, then the tail row
procedure far_slow (c : command_t; var done : boolean);
var q : queue_t;
    t : entry_t;
    r : row_t;
    m : mask_t;
    dg : line_t;
    dt : line_t;
begin
  q := c.queue;
  assert store[c.entry].used & store[c.entry].data "far record entry holds no record";
  done := true;
  if far_head[q] = NONE then
    far_walk(c);
    return;
  end;

  t := far_tail[q].tail;
  read_link(t);
  r := store[t].row;
  dg := line_distance(c.line, c.open);
  if r.kind = ENTRY_RUN then
    dt := line_distance(r.last, c.open);
  else
    dt := line_distance(r.line, c.open);
  end;
  if r.kind = ENTRY_NODE & r.line = c.line & !r.mask[c.slot] then
    m := r.mask;
    m[c.slot] := true;
  end;

  if dg > dt then
    -- Append a node behind the tail
    store[c.entry].row := node_row(c.line, c.slot, NONE);
    store[t].row.next := c.entry;
    set_tail_word(q, c.entry, true, t);
    load_cached(q, c.entry, true, t);
    accept_far(c);

  elsif r.kind = ENTRY_NODE & r.line = c.line & !r.mask[c.slot] & !mask_full(m) then
    -- Chain the record to the tail node
    store[c.entry].row.next := r.chain;
    store[t].row.mask[c.slot] := true;
    store[t].row.chain := c.entry;
    load_cached(q, t, false, NONE);
    accept_far(c);

  elsif r.kind = ENTRY_NODE & r.line = c.line & !r.mask[c.slot] & far_tail[q].known then
    -- Load the tail node and the element before it, decide at the cached tail
    load_cached(q, t, true, far_tail[q].before);
    far_at_tail(c, done);
    assert done "cached tail cannot decide the record that completes it";

  else
    far_walk(c);
  end;
end;

-- Far insert: the cached tail, the parked tail, then the slow path
procedure engine_far (c : command_t; var done : boolean);
var q : queue_t;
    swap : tail_set_t;
begin
  q := c.queue;
  done := false;

  -- Swap in the parked tail of the record's queue
  if !(cached.valid & cached.queue = q) & parked.valid & parked.queue = q then
    swap := cached;
    cached := parked;
    parked := swap;
  end;
  if cached.valid & cached.queue = q then
    far_at_tail(c, done);
    return;
  end;

  -- Drop a parked tail that is newer than the link RAM before parking
  if cached.valid & parked.dirty then
    drop_set(parked);
    return;
  end;
  if cached.valid then
    parked := cached;
    clear_set(cached);
  end;
  far_slow(c, done);
end;

procedure engine_refill (c : command_t);
var o : engine_op_t;
    x : ptr_t;
    dx : line_t;
    dlast : line_t;
    next : ptr_t;
    open : line_t;
    j : 0..WINDOW;
    done : boolean;
begin
  undefine o;
  o.kind := OP_WF;
  o.queue := c.queue;
  o.jump := false;
  open := c.line;
  o.cells := empty_line(open);
  for k : window_index_t do
    o.install[k].valid := false;
  end;
  j := 0;

  -- Gather the records of the new open line that the window held
  if !mask_empty(c.mask) then
    read_chain(c.queue, c.line, c.head, mask_count(c.mask), o.cells);
  end;

  x := far_head[c.queue];
  done := false;
  while x != NONE & !done do
    read_link(x);
    dx := line_distance(store[x].row.line, open);
    if dx > WINDOW then
      o.gap := dx;
      done := true;
    else
      next := store[x].row.next;

      if store[x].row.kind = ENTRY_RUN then
        dlast := line_distance(store[x].row.last, open);
        if dx = 0 then
          -- Jump a run that starts at the open line
          assert j = 0 "run jumped after window lines were taken";
          assert mask_empty(c.mask) "run starts at an open line with stored records";
          open := (store[x].row.last + 1) % LINE_MOD;
          o.jump := true;
          o.cells := empty_line(open);
          release(x);
        else
          -- Mark the run's window lines written
          for l : window_index_t do
            if l >= dx & l <= dlast then
              j := j + 1;
              o.install[j].valid := true;
              o.install[j].line := (open + l) % LINE_MOD;
              o.install[j].state := empty_window();
              o.install[j].state.written := true;
            end;
          end;
          if dlast > WINDOW then
            store[x].row.line := (open + WINDOW + 1) % LINE_MOD;
            next := x;
            o.gap := WINDOW + 1;
            done := true;
          else
            release(x);
          end;
        end;

      elsif dx = 0 then
        -- Read the records of an open line that came from the far list
        assert mask_empty(c.mask) "far node at an open line with stored records";
        assert !isundefined(store[x].index) "far node holds no record";
        o.cells[store[x].row.slot] := store[x].index;
        read_chain(c.queue, store[x].row.line, store[x].row.chain, mask_count(store[x].row.mask) - 1, o.cells);
        release(x);

      else
        -- Move the node into the window as a record chain
        j := j + 1;
        o.install[j].valid := true;
        o.install[j].line := store[x].row.line;
        o.install[j].state.mask := store[x].row.mask;
        o.install[j].state.written := false;
        o.install[j].state.head := x;
        store[x].row.kind := ENTRY_RECORD;
        store[x].row.next := store[x].row.chain;
        undefine store[x].row.line;
        undefine store[x].row.mask;
        undefine store[x].row.chain;
      end;

      far_head[c.queue] := next;
      x := next;
    end;
  end;

  -- The tail has no element before it once every element ahead is taken
  if far_head[c.queue] = NONE then
    undefine far_tail[c.queue];
  elsif far_head[c.queue] = far_tail[c.queue].tail then
    set_tail_word(c.queue, far_head[c.queue], true, NONE);
  end;

  o.line := open;
  o.far_empty := far_head[c.queue] = NONE;
  push_engine_op(o);
end;

procedure engine_teardown (c : command_t);
var o : engine_op_t;
    x : ptr_t;
    next : ptr_t;
begin
  -- Send every stored window line
  for j : window_index_t do
    if !mask_empty(c.window[j].mask) & !mask_full(c.window[j].mask) then
      undefine o;
      o.kind := OP_TL;
      o.queue := c.queue;
      o.line := (c.open + j) % LINE_MOD;
      o.cells := empty_line(o.line);
      read_chain(c.queue, o.line, c.window[j].head, mask_count(c.window[j].mask), o.cells);
      push_engine_op(o);
    end;
  end;

  -- Send every far line and return the far list
  x := far_head[c.queue];
  while x != NONE do
    read_link(x);
    next := store[x].row.next;
    if store[x].row.kind = ENTRY_NODE then
      undefine o;
      o.kind := OP_TL;
      o.queue := c.queue;
      o.line := store[x].row.line;
      o.cells := empty_line(o.line);
      assert !isundefined(store[x].index) "far node holds no record";
      o.cells[store[x].row.slot] := store[x].index;
      read_chain(c.queue, o.line, store[x].row.chain, mask_count(store[x].row.mask) - 1, o.cells);
      push_engine_op(o);
    end;
    release(x);
    x := next;
  end;
  far_head[c.queue] := NONE;
  undefine far_tail[c.queue];

  undefine o;
  o.kind := OP_TD;
  o.queue := c.queue;
  push_engine_op(o);
end;

-- Model state

-- A record is in order when every lower index of its queue is sent
function lower_sent (q : queue_t; r : record_t) : boolean;
begin
  for k : record_t do
    if k < r & fate[q][k] = UNSENT then
      return false;
    end;
  end;
  return true;
end;

-- Nothing is waiting inside the coalescer
function idle () : boolean;
begin
  if offer_valid | flush_valid | command_count > 0 | engine_op_count > 0
     | deferred_count > 0 | held_ends > 0 | write_back_pending() then
    return false;
  end;
  for p : stage_t do
    if pipe[p].valid then
      return false;
    end;
  end;
  return true;
end;

function quiescent () : boolean;
begin
  if !idle() then
    return false;
  end;
  for q : queue_t do
    for r : record_t do
      if r < record_count(q) & fate[q][r] = UNSENT then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure start (s : scenario_t);
begin
  scenario := s;
  for q : queue_t do
    undefine context_ram[q];
    context_ram[q].up := true;
    context_ram[q].teardown := false;
    context_ram[q].refill := false;
    context_ram[q].far := false;
    context_ram[q].wslot := 0;
    context_ram[q].fill := mask_none();
    context_ram[q].pend := mask_none();
    context_ram[q].open := start_line(q);
    for j : window_index_t do
      context_ram[q].window[j] := empty_window();
    end;
    line_ram[q] := empty_line(start_line(q));
    enabled[q] := true;
    busy_refill[q] := false;
    busy_line[q] := false;
    far_head[q] := NONE;
    undefine far_tail[q];
    host_written[q] := 0;
    host_line[q] := 0;
    for r : record_t do
      fate[q][r] := UNSENT;
      landed[q][r] := false;
    end;
  end;

  -- Queue 1 starts with its first slot merged, so two records reach its store
  context_ram[1].fill[0] := true;
  line_ram[1][0] := record_index(1, 0);
  fate[1][0] := ACCEPTED;

  -- In FAR_TAIL queue 0 starts the same way, so that its far records need
  -- no more in-order records than its two window lines
  if s = FAR_TAIL | s = FAR_PARK then
    context_ram[0].fill[0] := true;
    line_ram[0][0] := record_index(0, 0);
    fate[0][0] := ACCEPTED;
  end;

  -- In FAR_PARK the window line of each queue has already left from the
  -- store, so that one in-order record of each queue opens its far line
  if s = FAR_PARK then
    for q : queue_t do
      context_ram[q].window[1].written := true;
      for r : 2..3 do
        fate[q][r] := ACCEPTED;
        landed[q][r] := true;
      end;
    end;
  end;

  for p : stage_t do
    undefine pipe[p];
    pipe[p].valid := false;
  end;
  for p : history_t do
    undefine history[p];
    history[p].valid := false;
  end;
  undefine deferred;
  deferred_count := 0;
  deferred_issued := 0;

  for e : entry_t do
    undefine store[e];
    store[e].used := false;
  end;
  clear_set(cached);
  clear_set(parked);
  undefine commands;
  command_count := 0;
  undefine engine_ops;
  engine_op_count := 0;
  engine_busy := false;

  early_granted := 0;
  early_frames := 0;
  held_ends := 0;

  offer_valid := false;
  undefine offer_queue;
  undefine offer_index;
  undefine offer_in_order;
  flush_valid := false;
  undefine flush_queue;
  undefine flush_kind;
  flushes_left := 0;
  teardowns_left := 0;
  if s = TIMEOUT_RACE then
    flushes_left := 1;
  end;
  if s = TEARDOWN then
    teardowns_left := 1;
  end;
end;

-- Start every scenario, or only that of the run, which the others repeat
function run_scenario (s : scenario_t) : scenario_t;
begin
  switch RUN_SCENARIO
  case 1:
    return STORE_AND_FAR;
  case 2:
    return TIMEOUT_RACE;
  case 3:
    return TEARDOWN;
  case 4:
    return FAR_TAIL;
  case 5:
    return FAR_PARK;
  else
    return s;
  end;
end;

ruleset s : scenario_t do
  startstate "queues open"
  begin
    start(run_scenario(s));
  end;
end;

-- Clock

rule "core clock"
  true
==>
var issued : op_t;
begin
  -- Release held frame ends one per cycle
  if held_ends > 0 & deferred_count = 0 & !reissued_ahead() then
    held_ends := held_ends - 1;
    assert early_frames > 0 "held frame end without an early credit";
    early_frames := early_frames - 1;
  end;

  -- Grant an early credit while the store covers every general frame
  if early_granted + early_frames < EARLY_LIMIT
     & general_entries() >= early_granted + early_frames + 1 then
    early_granted := early_granted + 1;
  end;

  -- Issue into S0 and read the RAMs
  issue(issued);
  reissue_now := issued.valid & (issued.kind = OP_RECORD | issued.kind = OP_TEARDOWN)
                 & issued.reissued;

  -- Run the stages, oldest first, on last cycle's registers. A rewind in
  -- S3 also takes back the operation re-issued in this cycle.
  rewound := false;
  stage_write();
  stage_merge();
  stage_context();
  stage_decode();
  if rewound & issued.valid & (issued.kind = OP_RECORD | issued.kind = OP_TEARDOWN)
     & issued.reissued then
    undefine issued;
    issued.valid := false;
  end;

  -- Age the engine commands
  for k : 0..COMMANDS-1 do
    if k < command_count & commands[k].wait < ENGINE_WAIT then
      commands[k].wait := commands[k].wait + 1;
    end;
  end;

  -- Write back a dropped tail row in a cycle without an engine step
  if !engine_busy then
    write_back();
  end;
  engine_busy := false;

  -- Shift the pipeline
  for p := HISTORY to STAGES+2 by -1 do
    history[p] := history[p-1];
  end;
  undefine history[STAGES+1];
  history[STAGES+1].valid := pipe[STAGES].valid;
  if pipe[STAGES].valid then
    history[STAGES+1].queue := pipe[STAGES].queue;
    history[STAGES+1].context := pipe[STAGES].context;
    history[STAGES+1].data := pipe[STAGES].data;
  end;
  undefine history[STAGES+2].context;
  for p := STAGES to 2 by -1 do
    pipe[p] := pipe[p-1];
  end;
  pipe[1] := issued;
  undefine rewound;
  undefine reissue_now;
end;

-- Store engine

rule "store engine takes a step"
  command_count > 0 & commands[0].wait = ENGINE_WAIT & !engine_busy & !engine_waits()
==>
var c : command_t;
    done : boolean;
begin
  c := commands[0];
  done := true;

  -- Drop both tails before a refill or teardown reads the far list
  if c.kind = CMD_REFILL | c.kind = CMD_TEARDOWN then
    drop_set(cached);
    drop_set(parked);
    done := !far_list_waits();
  end;

  if done then
    switch c.kind
    case CMD_GATHER, CMD_STORE_OUT:
      engine_gather(c);
    case CMD_FAR:
      engine_far(c, done);
    case CMD_REFILL:
      engine_refill(c);
    case CMD_TEARDOWN:
      engine_teardown(c);
    end;
  end;

  -- Take the command once it is finished
  if done then
    for k : 0..COMMANDS-2 do
      commands[k] := commands[k+1];
    end;
    undefine commands[COMMANDS-1];
    command_count := command_count - 1;
  end;
  engine_busy := true;
end;


-- ASIC

ruleset q : queue_t; r : record_t do
  rule "ASIC sends a record"
    !offer_valid & r < record_count(q) & fate[q][r] = UNSENT
    & (lower_sent(q, r) | early_granted > 0)
  ==>
  begin
    -- Spend an early credit on a general frame
    if !lower_sent(q, r) then
      early_granted := early_granted - 1;
      early_frames := early_frames + 1;
    end;
    offer_valid := true;
    offer_queue := q;
    offer_index := record_index(q, r);
    offer_in_order := lower_sent(q, r);
    fate[q][r] := SENT;
  end;
end;

-- Timeout unit and teardown

ruleset q : queue_t do
  rule "timeout flush request"
    !flush_valid & flushes_left > 0
  ==>
  begin
    flush_valid := true;
    flush_queue := q;
    flush_kind := FLUSH_TIMEOUT;
    flushes_left := flushes_left - 1;
  end;

  rule "teardown request"
    !flush_valid & teardowns_left > 0 & q = 0
  ==>
  begin
    flush_valid := true;
    flush_queue := q;
    flush_kind := FLUSH_TEARDOWN;
    teardowns_left := teardowns_left - 1;
  end;
end;

rule "start again when drained"
  quiescent()
==>
begin
  start(scenario);
end;

-- Properties

-- A record that is not at the host must wait in its open line
function held (q : queue_t; r : record_t) : boolean;
var i : index_t;
begin
  i := record_index(q, r);
  return line_of(i) = context_ram[q].open & line_ram[q][i % SLOTS] = i;
end;

invariant "drained queues hold every accepted record once"
  quiescent() ->
    forall q : queue_t do
      forall r : record_t do
        r >= record_count(q)
        | fate[q][r] = REJECTED
        | (fate[q][r] = ACCEPTED & (landed[q][r] | held(q, r)))
      end
    end;

invariant "drained store is empty"
  quiescent() -> free_entries() = store_size();

-- Far list as the engine would see it, with the rows held in the tail
-- registers in place of older ones in the link RAM
function next_of (x : entry_t) : ptr_t;
begin
  if cached.dirty & cached.entry = x then
    return cached.row.next;
  elsif parked.dirty & parked.entry = x then
    return parked.row.next;
  end;
  return store[x].row.next;
end;

function list_tail (q : queue_t) : ptr_t;
var x : ptr_t;
    last : ptr_t;
begin
  x := far_head[q];
  last := NONE;
  for k : entry_t do
    if x != NONE then
      last := x;
      x := next_of(x);
    end;
  end;
  return last;
end;

function list_before_tail (q : queue_t) : ptr_t;
var x : ptr_t;
    before : ptr_t;
begin
  x := far_head[q];
  before := NONE;
  for k : entry_t do
    if x != NONE then
      if next_of(x) != NONE then
        before := x;
      end;
      x := next_of(x);
    end;
  end;
  return before;
end;

function same_row (var a : row_t; var b : row_t) : boolean;
begin
  if a.kind != b.kind | a.next != b.next then
    return false;
  end;
  switch a.kind
  case ENTRY_RUN:
    return a.line = b.line & a.last = b.last;
  case ENTRY_NODE:
    for s : slot_t do
      if a.mask[s] != b.mask[s] then
        return false;
      end;
    end;
    return a.slot = b.slot & a.line = b.line & a.chain = b.chain;
  else
    return a.slot = b.slot;
  end;
end;

function set_matches (var s : tail_set_t) : boolean;
begin
  if !s.valid then
    return true;
  end;
  if far_head[s.queue] = NONE | s.entry != list_tail(s.queue) then
    return false;
  end;
  if !s.dirty & !same_row(s.row, store[s.entry].row) then
    return false;
  end;
  if s.known then
    if s.before != list_before_tail(s.queue) then
      return false;
    end;
    if s.before != NONE then
      return same_row(s.before_row, store[s.before].row);
    end;
  end;
  return true;
end;

invariant "far list has at most one newer row per entry"
  !(cached.dirty & parked.dirty & cached.entry = parked.entry)
  & !(cached.valid & parked.valid & cached.queue = parked.queue);

invariant "far tail table names the tail of its list"
  forall q : queue_t do
    far_head[q] = NONE
    | (far_tail[q].tail = list_tail(q)
       & (!far_tail[q].known | far_tail[q].before = list_before_tail(q)))
  end;

invariant "tail registers match their far list"
  set_matches(cached) & set_matches(parked);
