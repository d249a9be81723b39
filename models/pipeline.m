-- ============================================================================
-- pipeline.m : lookup, store buffer, parking and replay pipeline
-- ============================================================================

const
  NumPairs     : 2;
  NumRecords   : 4;
  NumEntries   : 2;
  NumWays      : 2;
  NumLines     : 3;
  NumRegs      : 2;
  ListDepth    : 2;
  HistoryDepth : 4;
  WindowDepth  : 7;
  BufferDepth  : 2;
  ReadoutDelay : 6;
  RetireDelay  : 3;
  StarveLimit  : 4;
  MaxSquashes  : 2;

type
  Rec         : 1..NumRecords;
  Value       : 0..NumRecords;
  Pair        : 0..NumPairs-1;
  Slot        : 0..1;
  Lane        : 0..1;
  Entry       : 0..NumEntries-1;
  EntryOrNone : 0..NumEntries;
  Way         : 0..NumWays-1;
  WayOrNone   : 0..NumWays;
  Line        : scalarset(NumLines);
  Reg         : scalarset(NumRegs);
  EntryMask   : array [Entry] of boolean;

  -- A load writes rd from memory, a store writes memory from src and a move
  -- writes rd from src. Every write stores the record's own number as the tag,
  -- so a value always names its writer.
  Kind : enum { Load, Store, Move };

  TraceRecord : record
    kind    : Kind;
    line    : Line;
    rd      : Reg;
    src     : Reg;
    exp_src : Value;
    exp_mem : Value;
  end;

  LaneState : record
    valid : boolean;
    rec   : Rec;
    hit   : boolean;
    way   : Way;
    word  : Value;
  end;

  Stage : record
    lane  : array [Lane] of LaneState;
    token : boolean;
  end;

  StoreWord : record
    valid : boolean;
    line  : Line;
    way   : Way;
    value : Value;
  end;

  HistoryItem : record
    valid : boolean;
    line  : Line;
    value : Value;
  end;

  -- Alloc covers the victim readout and the wait for the L2 port
  EntryState : enum { Free, Alloc, WaitResp, Woken, FillWait, Retiring };

  ParkedRecord : record
    rec       : Rec;
    src_value : Value;
    mem_value : Value;
  end;

  EntryRecord : record
    state      : EntryState;
    line       : Line;
    way        : Way;
    readout    : boolean;
    age        : 0..ReadoutDelay;
    writeback  : boolean;
    wb_line    : Line;
    wb_value   : Value;
    line_value : Value;
    dirty      : boolean;
    list       : array [0..ListDepth-1] of ParkedRecord;
    count      : 0..ListDepth;
    delay      : 0..RetireDelay-1;
  end;

  DecodeInput : record
    valid : boolean;
    pair  : Pair;
    slot  : array [Slot] of boolean;
  end;

var
  -- record stream and sequential reference
  stream     : array [Rec] of TraceRecord;
  generated  : 0..NumRecords;
  seq_reg    : array [Reg] of Value;
  seq_mem    : array [Line] of Value;
  committed  : array [Rec] of boolean;
  squashes   : array [Rec] of 0..MaxSquashes;
  next_leave : 1..NumRecords+1;

  -- FIFO read and decode
  read_ptr    : 0..NumPairs;
  resume_slot : Slot;
  d1          : DecodeInput;
  hold        : boolean;
  hold_mask   : EntryMask;
  retired     : EntryMask;
  window      : array [0..WindowDepth-1] of boolean;

  -- stage registers (E4, E5, E6, E7)
  dec        : Stage;
  bank_stage : Stage;
  bank_out   : Stage;
  ret        : Stage;

  -- execute
  rf            : array [Reg] of Value;
  pending       : array [Reg] of boolean;
  pending_entry : array [Reg] of Entry;
  history       : array [0..HistoryDepth-1] of HistoryItem;
  exe_out       : StoreWord;
  path_back     : StoreWord;
  squash_q      : boolean;
  squash_rec    : Rec;
  squash_mask   : EntryMask;

  -- bank with one set of two ways and one tag word per line
  valid  : array [Way] of boolean;
  lru    : Way;
  tag    : array [Way] of Line;
  dirty  : array [Way] of boolean;
  data   : array [Way] of Value;
  buffer : array [0..BufferDepth-1] of StoreWord;
  starve : 0..StarveLimit;

  -- miss queue and L2
  entry      : array [Entry] of EntryRecord;
  order      : array [Entry] of Entry;
  order_size : 0..NumEntries;
  l2_mem     : array [Line] of Value;

-- ============================================================================
-- Helpers
-- ============================================================================

function rec_of(p : Pair; s : Slot) : Rec;
begin
  return 2 * p + s + 1;
end;

function is_mem(r : Rec) : boolean;
begin
  return stream[r].kind != Move;
end;

function reads_src(r : Rec) : boolean;
begin
  return stream[r].kind != Load;
end;

function writes_rd(r : Rec) : boolean;
begin
  return stream[r].kind != Store;
end;

function woken(s : EntryState) : boolean;
begin
  return s = Woken | s = FillWait | s = Retiring;
end;

function reserving(s : EntryState) : boolean;
begin
  return s = Alloc | s = WaitResp | s = Woken | s = FillWait;
end;

function line_entry(l : Line) : EntryOrNone;
begin
  for e : Entry do
    if entry[e].state != Free & entry[e].line = l then
      return e;
    end;
  end;
  return NumEntries;
end;

function free_entry() : EntryOrNone;
begin
  for e : Entry do
    if entry[e].state = Free then
      return e;
    end;
  end;
  return NumEntries;
end;

function way_reserved(w : Way) : boolean;
begin
  return exists e : Entry do reserving(entry[e].state) & entry[e].way = w end;
end;

-- unreserved invalid way first, then the least recently used unreserved way
function victim_way() : WayOrNone;
begin
  for w : Way do
    if !way_reserved(w) & !valid[w] then
      return w;
    end;
  end;
  if !way_reserved(lru) then
    return lru;
  end;
  for w : Way do
    if !way_reserved(w) then
      return w;
    end;
  end;
  return NumWays;
end;

function other_way(w : Way) : Way;
begin
  return NumWays - 1 - w;
end;

function buffer_count() : 0..BufferDepth;
var n : 0..BufferDepth;
begin
  n := 0;
  for i : 0..BufferDepth-1 do
    if buffer[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function buffer_holds_way(w : Way) : boolean;
begin
  return exists i : 0..BufferDepth-1 do buffer[i].valid & buffer[i].way = w end;
end;

function readout_ready(e : Entry) : boolean;
begin
  return entry[e].state = Alloc & entry[e].readout & entry[e].age >= ReadoutDelay &
         !buffer_holds_way(entry[e].way);
end;

function stage_empty(s : Stage) : boolean;
begin
  return !s.token & !s.lane[0].valid & !s.lane[1].valid;
end;

function all_done() : boolean;
begin
  return generated = NumRecords & next_leave = NumRecords + 1 &
         (forall r : Rec do committed[r] end) &
         read_ptr = NumPairs & !d1.valid & !squash_q &
         stage_empty(dec) & stage_empty(bank_stage) & stage_empty(bank_out) & stage_empty(ret) &
         (forall e : Entry do entry[e].state = Free end) &
         buffer_count() = 0 & !exe_out.valid & !path_back.valid;
end;

procedure clear_lane(var x : LaneState);
begin
  x.valid := false;
  undefine x.rec;
  undefine x.hit;
  undefine x.way;
  undefine x.word;
end;

procedure clear_stage(var s : Stage);
begin
  clear_lane(s.lane[0]);
  clear_lane(s.lane[1]);
  s.token := false;
end;

procedure clear_store(var s : StoreWord);
begin
  s.valid := false;
  undefine s.line;
  undefine s.way;
  undefine s.value;
end;

procedure clear_history(var h : HistoryItem);
begin
  h.valid := false;
  undefine h.line;
  undefine h.value;
end;

procedure clear_mask(var m : EntryMask);
begin
  for e : Entry do
    m[e] := false;
  end;
end;

procedure clear_parked(var p : ParkedRecord);
begin
  undefine p.rec;
  undefine p.src_value;
  undefine p.mem_value;
end;

procedure clear_entry(e : Entry);
begin
  entry[e].state := Free;
  undefine entry[e].line;
  undefine entry[e].way;
  entry[e].readout := false;
  entry[e].age := 0;
  entry[e].writeback := false;
  undefine entry[e].wb_line;
  undefine entry[e].wb_value;
  undefine entry[e].line_value;
  entry[e].dirty := false;
  for i : 0..ListDepth-1 do
    clear_parked(entry[e].list[i]);
  end;
  entry[e].count := 0;
  entry[e].delay := 0;
end;

procedure pop_order();
begin
  for i : Entry do
    if i + 1 < order_size then
      order[i] := order[i+1];
    else
      undefine order[i];
    end;
  end;
  order_size := order_size - 1;
end;

-- ============================================================================
-- Execute one pipeline record
-- ============================================================================

procedure execute_record(l : Lane; var squashed : boolean; var allocated : boolean;
                         var cycle_store : HistoryItem; var eo_next : StoreWord);
var
  r         : Rec;
  hit       : boolean;
  miss      : boolean;
  store     : boolean;
  mem_value : Value;
  touched   : EntryMask;
  target    : EntryOrNone;
  alloc     : boolean;
  squash    : boolean;
  mask      : EntryMask;
  n         : 0..NumEntries+1;
  park      : EntryOrNone;
  e         : EntryOrNone;
  w         : WayOrNone;
  item      : ParkedRecord;
begin
  r := ret.lane[l].rec;
  assert r = next_leave "record leaves execute out of program order";
  assert !committed[r] "record executes twice";
  store := stream[r].kind = Store;
  hit := is_mem(r) & ret.lane[l].hit;
  miss := is_mem(r) & !ret.lane[l].hit;

  -- memory word from own slot 0, store history or bank
  if hit then
    mem_value := ret.lane[l].word;
    for i := HistoryDepth-1 to 0 by -1 do
      if history[i].valid & history[i].line = stream[r].line then
        cover true "word forwarded from the store history";
        mem_value := history[i].value;
      end;
    end;
    if cycle_store.valid & cycle_store.line = stream[r].line then
      mem_value := cycle_store.value;
    end;
  end;

  -- scoreboard
  clear_mask(touched);
  if reads_src(r) & pending[stream[r].src] then
    touched[pending_entry[stream[r].src]] := true;
  end;
  if writes_rd(r) & pending[stream[r].rd] then
    touched[pending_entry[stream[r].rd]] := true;
  end;

  -- park or squash decision
  squash := false;
  alloc := false;
  target := NumEntries;
  clear_mask(mask);

  for f : Entry do
    if touched[f] & woken(entry[f].state) then
      cover true "squash: register pending under a woken entry";
      squash := true;
      mask[f] := true;
    end;
  end;

  if !squash & miss then
    e := line_entry(stream[r].line);
    if e != NumEntries then
      if woken(entry[e].state) then
        cover true "squash: miss to a woken entry";
        squash := true;
        mask[e] := true;
      else
        target := e;
      end;
    elsif allocated then
      squash := true;
    elsif free_entry() = NumEntries then
      cover true "squash: queue full";
      squash := true;
      for f : Entry do
        mask[f] := true;
      end;
    elsif victim_way() = NumWays then
      squash := true;
      for f : Entry do
        mask[f] := reserving(entry[f].state);
      end;
    else
      alloc := true;
    end;
  end;

  -- stores never park for a register reason
  if !squash & store & (exists f : Entry do touched[f] & f != target end) then
    cover true "squash: store source pending";
    squash := true;
    for f : Entry do
      mask[f] := touched[f] & f != target;
    end;
  end;

  -- pending under two entries
  if !squash then
    n := 0;
    park := NumEntries;
    for f : Entry do
      if touched[f] | f = target then
        n := n + 1;
        park := f;
      end;
    end;
    if alloc then
      n := n + 1;
    end;
    if n >= 2 then
      cover true "squash: pending under two entries";
      squash := true;
      for f : Entry do
        mask[f] := touched[f] | f = target;
      end;
    elsif park != NumEntries & entry[park].count = ListDepth then
      cover true "squash: list full";
      squash := true;
      mask[park] := true;
    end;
  end;

  if squash then
    assert squashes[r] < MaxSquashes "record squashed more often than it has causes";
    squashes[r] := squashes[r] + 1;
    squashed := true;
    squash_rec := r;
    squash_mask := mask;

  elsif alloc | park != NumEntries then

    -- reserve the victim and clear its valid bit at once
    if alloc then
      park := free_entry();
      w := victim_way();
      allocated := true;
      entry[park].state := Alloc;
      entry[park].line := stream[r].line;
      entry[park].way := w;
      entry[park].readout := valid[w];
      entry[park].age := 1;
      valid[w] := false;
      order[order_size] := park;
      order_size := order_size + 1;
    end;

    -- park in program order
    cover !alloc & miss "miss joins a waiting entry";
    cover hit "hit parks for a register";
    cover !is_mem(r) "register move parks";
    cover l = 1 & ret.lane[0].valid "lane 1 parks";
    item.rec := r;
    if reads_src(r) & !pending[stream[r].src] then
      item.src_value := rf[stream[r].src];
    else
      undefine item.src_value;
    end;
    if hit then
      item.mem_value := mem_value;
    else
      undefine item.mem_value;
    end;
    entry[park].list[entry[park].count] := item;
    entry[park].count := entry[park].count + 1;
    if writes_rd(r) then
      pending[stream[r].rd] := true;
      pending_entry[stream[r].rd] := park;
    end;
    next_leave := next_leave + 1;

  else

    -- commit
    if reads_src(r) then
      assert rf[stream[r].src] = stream[r].exp_src "execute reads a stale register tag";
    end;
    if is_mem(r) then
      assert mem_value = stream[r].exp_mem "lookup misses an older store";
    end;
    if writes_rd(r) then
      rf[stream[r].rd] := r;
    end;
    if store then
      cycle_store.valid := true;
      cycle_store.line := stream[r].line;
      cycle_store.value := r;
      eo_next.valid := true;
      eo_next.line := stream[r].line;
      eo_next.way := ret.lane[l].way;
      eo_next.value := r;
    end;
    committed[r] := true;
    next_leave := next_leave + 1;
  end;
end;

-- ============================================================================
-- Execute one replayed record
-- ============================================================================

procedure replay_record(e : Entry; item : ParkedRecord);
var
  r : Rec;
  v : Value;
  m : Value;
begin
  r := item.rec;
  assert !committed[r] "record executes twice";

  if reads_src(r) then
    if isundefined(item.src_value) then
      v := rf[stream[r].src];
    else
      v := item.src_value;
    end;
    assert v = stream[r].exp_src "replay reads a stale register tag";
  end;

  if is_mem(r) then
    if isundefined(item.mem_value) then
      assert stream[r].line = entry[e].line "missed record parked under another line";
      m := entry[e].line_value;
    else
      m := item.mem_value;
    end;
    assert m = stream[r].exp_mem "replay misses an older store";
  end;

  if writes_rd(r) then
    rf[stream[r].rd] := r;
  end;
  if stream[r].kind = Store then
    entry[e].line_value := r;
    entry[e].dirty := true;
  end;
  committed[r] := true;
end;

procedure replay_pair();
var
  e : EntryOrNone;
  n : 0..ListDepth;
begin
  e := NumEntries;
  for f : Entry do
    if e = NumEntries & entry[f].state = Woken & entry[f].count > 0 then
      e := f;
    end;
  end;

  if e != NumEntries then
    n := entry[e].count;
    if n > 2 then
      n := 2;
    end;
    cover n = 2 "replay pair of two records";
    for i : 0..ListDepth-1 do
      if i < n then
        replay_record(e, entry[e].list[i]);
      end;
    end;
    for i : 0..ListDepth-1 do
      if i + n < entry[e].count then
        entry[e].list[i] := entry[e].list[i+n];
      else
        clear_parked(entry[e].list[i]);
      end;
    end;
    entry[e].count := entry[e].count - n;

    -- last replay clears the scoreboard bits still under the entry
    if entry[e].count = 0 then
      for x : Reg do
        if pending[x] & pending_entry[x] = e then
          pending[x] := false;
          undefine pending_entry[x];
        end;
      end;
      entry[e].state := FillWait;
    end;
  end;
end;

-- ============================================================================
-- Reset with any cache contents and all tags zero
-- ============================================================================

procedure reset_all();
begin
  for r : Rec do
    undefine stream[r];
    committed[r] := false;
    squashes[r] := 0;
  end;
  generated := 0;
  for x : Reg do
    seq_reg[x] := 0;
    rf[x] := 0;
    pending[x] := false;
    undefine pending_entry[x];
  end;
  for l : Line do
    seq_mem[l] := 0;
    l2_mem[l] := 0;
  end;
  next_leave := 1;

  read_ptr := 0;
  resume_slot := 0;
  d1.valid := false;
  undefine d1.pair;
  d1.slot[0] := false;
  d1.slot[1] := false;
  hold := false;
  clear_mask(hold_mask);
  clear_mask(retired);
  for i : 0..WindowDepth-1 do
    window[i] := false;
  end;

  clear_stage(dec);
  clear_stage(bank_stage);
  clear_stage(bank_out);
  clear_stage(ret);

  for i : 0..HistoryDepth-1 do
    clear_history(history[i]);
  end;
  clear_store(exe_out);
  clear_store(path_back);
  squash_q := false;
  undefine squash_rec;
  clear_mask(squash_mask);

  for w : Way do
    valid[w] := false;
    undefine tag[w];
    dirty[w] := false;
    undefine data[w];
  end;
  lru := 0;
  for i : 0..BufferDepth-1 do
    clear_store(buffer[i]);
  end;
  starve := 0;

  for e : Entry do
    clear_entry(e);
    undefine order[e];
  end;
  order_size := 0;
end;

-- Way 1 is filled only when way 0 is, and way 0 starts least recently used.
-- The other cases are the same up to a renaming of lines.
ruleset l0 : Line; l1 : Line; s0 : 0..2; s1 : 0..2 do
  startstate "reset"
  begin
    reset_all();
    if s0 != 0 then
      valid[0] := true;
      tag[0] := l0;
      dirty[0] := s0 = 2;
      data[0] := 0;
    end;
    if s0 != 0 & s1 != 0 & l0 != l1 then
      valid[1] := true;
      tag[1] := l1;
      dirty[1] := s1 = 2;
      data[1] := 0;
    end;
  end;
end;

-- A completed stream returns to the empty reset state, so that the only
-- states without a way forward are deadlocks.
rule "reset after the stream"
  all_done()
==>
begin
  reset_all();
end;

-- ============================================================================
-- Record stream, drawn one record at a time just before decode reads it
-- ============================================================================

ruleset k : Kind; l : Line; a : Reg; b : Reg do
  rule "draw record"
    generated < NumRecords & generated < 2 * (read_ptr + 1)
  ==>
  var r : Rec;
  begin
    r := generated + 1;
    stream[r].kind := k;
    switch k
    case Load:
      stream[r].line := l;
      stream[r].rd := a;
      undefine stream[r].src;
      undefine stream[r].exp_src;
      stream[r].exp_mem := seq_mem[l];
      seq_reg[a] := r;
    case Store:
      stream[r].line := l;
      undefine stream[r].rd;
      stream[r].src := a;
      stream[r].exp_src := seq_reg[a];
      stream[r].exp_mem := seq_mem[l];
      seq_mem[l] := r;
    case Move:
      undefine stream[r].line;
      stream[r].rd := a;
      stream[r].src := b;
      stream[r].exp_src := seq_reg[b];
      undefine stream[r].exp_mem;
      seq_reg[a] := r;
    end;
    generated := generated + 1;
  end;
end;

-- ============================================================================
-- Clock edge, with the L2 response of at most one entry
-- ============================================================================

ruleset response : EntryOrNone do
  rule "clock edge"
    !all_done() &
    (generated = NumRecords | generated >= 2 * (read_ptr + 1)) &
    (response = NumEntries | entry[response].state = WaitResp)
  ==>
  var
    pre_entry      : array [Entry] of EntryRecord;
    pre_order_size : 0..NumEntries;
    sb_count       : 0..BufferDepth;
    bank_busy      : boolean;
    bubble         : boolean;
    tokens         : 0..4;
    demand         : 0..NumEntries;
    work           : boolean;
    bo_next        : Stage;
    dec_next       : Stage;
    lru_next       : WayOrNone;
    drain          : boolean;
    readout        : EntryOrNone;
    fill           : EntryOrNone;
    squashed       : boolean;
    allocated      : boolean;
    cycle_store    : HistoryItem;
    eo_next        : StoreWord;
    pulses         : EntryMask;
    h              : Entry;
    w              : Way;
    matched        : boolean;
    r0             : Rec;
    r1             : Rec;
    go0            : boolean;
    go1            : boolean;
    held           : boolean;
    issued_store   : boolean;
    in_window      : 0..WindowDepth;
  begin
    pre_entry := entry;
    pre_order_size := order_size;
    sb_count := buffer_count();

    -- macro pins are driven from the decode register
    bank_busy := (dec.lane[0].valid & is_mem(dec.lane[0].rec)) |
                 (dec.lane[1].valid & is_mem(dec.lane[1].rec));

    -- one bubble per replay slot not yet covered by a token
    tokens := 0;
    if dec.token then tokens := tokens + 1; end;
    if bank_stage.token then tokens := tokens + 1; end;
    if bank_out.token then tokens := tokens + 1; end;
    if ret.token then tokens := tokens + 1; end;
    demand := 0;
    for e : Entry do
      if entry[e].state = Woken & entry[e].count > 0 then
        demand := demand + 1;
      end;
    end;
    bubble := demand > tokens;

    -- tag compare, way select and buffer overlay
    bo_next := bank_stage;
    lru_next := NumWays;
    for ln : Lane do
      if bank_stage.lane[ln].valid & is_mem(bank_stage.lane[ln].rec) then
        bo_next.lane[ln].hit := false;
        for v : Way do
          if valid[v] & tag[v] = stream[bank_stage.lane[ln].rec].line then
            bo_next.lane[ln].hit := true;
            bo_next.lane[ln].way := v;
            bo_next.lane[ln].word := data[v];
            for i : 0..BufferDepth-1 do
              if buffer[i].valid & buffer[i].way = v then
                cover true "word taken from the store buffer";
                bo_next.lane[ln].word := buffer[i].value;
              end;
            end;
            lru_next := other_way(v);
          end;
        end;
      end;
    end;

    -- background work in idle bank cycles
    drain := false;
    readout := NumEntries;
    fill := NumEntries;
    work := sb_count = BufferDepth |
            (exists e : Entry do readout_ready(e) | entry[e].state = FillWait end);
    if !bank_busy then
      if sb_count = BufferDepth then
        drain := true;
      else
        for e : Entry do
          if readout = NumEntries & readout_ready(e) then
            readout := e;
          end;
        end;
        if readout = NumEntries then
          for e : Entry do
            if fill = NumEntries & entry[e].state = FillWait then
              fill := e;
            end;
          end;
          if fill = NumEntries & sb_count > 0 then
            drain := true;
          end;
        end;
      end;
    end;

    -- execute
    squashed := false;
    allocated := false;
    clear_history(cycle_store);
    clear_store(eo_next);
    cover ret.token & squash_q "replay slot in a squash cycle";
    if ret.token then
      replay_pair();
    end;
    if !squash_q then
      for ln : Lane do
        if !squashed & ret.lane[ln].valid then
          execute_record(ln, squashed, allocated, cycle_store, eo_next);
        end;
      end;
    end;
    for i := HistoryDepth-1 to 1 by -1 do
      history[i] := history[i-1];
    end;
    history[0] := cycle_store;

    -- readout age and retirement
    clear_mask(pulses);
    for e : Entry do
      if pre_entry[e].state = Alloc & entry[e].readout & entry[e].age < ReadoutDelay then
        entry[e].age := entry[e].age + 1;
      end;
      if pre_entry[e].state = Retiring then
        if pre_entry[e].delay = 0 then
          clear_entry(e);
          pulses[e] := true;
        else
          entry[e].delay := entry[e].delay - 1;
        end;
      end;
    end;

    -- L2 requests in allocation order, write-back ahead of read
    if pre_order_size > 0 then
      h := order[0];
      if pre_entry[h].state = Alloc & !pre_entry[h].readout then
        if pre_entry[h].writeback then
          cover exists e : Entry do entry[e].state = Alloc & entry[e].line = pre_entry[h].wb_line end
            "write-back ahead of a read of the same line";
          l2_mem[pre_entry[h].wb_line] := pre_entry[h].wb_value;
          entry[h].writeback := false;
          undefine entry[h].wb_line;
          undefine entry[h].wb_value;
        else
          entry[h].line_value := l2_mem[pre_entry[h].line];
          entry[h].state := WaitResp;
          pop_order();
        end;
      end;
    end;

    if response != NumEntries then
      cover entry[response].count > pre_entry[response].count "record joins at the wake edge";
      entry[response].state := Woken;
    end;

    -- background operation
    if drain then
      w := buffer[0].way;
      assert !(exists e : Entry do reserving(entry[e].state) & entry[e].way = w &
                                   !entry[e].readout end)
        "store drains into a victim way after its readout";
      data[w] := buffer[0].value;
      tag[w] := buffer[0].line;
      dirty[w] := true;
      buffer[0] := buffer[1];
      clear_store(buffer[1]);
    end;
    cover exists e : Entry do entry[e].state = Alloc & entry[e].readout &
                              entry[e].age >= ReadoutDelay & buffer_holds_way(entry[e].way) end
      "readout waits for a buffered store";
    if readout != NumEntries then
      w := entry[readout].way;
      assert !(exe_out.valid & exe_out.way = w) & !(path_back.valid & path_back.way = w)
        "readout starts while a store to the victim way is in flight";
      entry[readout].readout := false;
      if dirty[w] then
        entry[readout].writeback := true;
        entry[readout].wb_line := tag[w];
        entry[readout].wb_value := data[w];
      end;
    end;
    if fill != NumEntries then
      w := entry[fill].way;
      valid[w] := true;
      tag[w] := entry[fill].line;
      data[w] := entry[fill].line_value;
      dirty[w] := entry[fill].dirty;
      lru_next := other_way(w);
      entry[fill].state := Retiring;
      entry[fill].delay := RetireDelay - 1;
      undefine entry[fill].line_value;
      entry[fill].dirty := false;
    end;
    if lru_next != NumWays then
      lru := lru_next;
    end;

    -- store path to the buffer
    if path_back.valid then
      matched := false;
      for i : 0..BufferDepth-1 do
        if buffer[i].valid & buffer[i].way = path_back.way & buffer[i].line = path_back.line then
          buffer[i].value := path_back.value;
          matched := true;
        end;
      end;
      if !matched then
        assert buffer_count() < BufferDepth "store buffer overflow";
        buffer[buffer_count()] := path_back;
      end;
    end;
    path_back := exe_out;
    exe_out := eo_next;

    -- decode (D2)
    clear_stage(dec_next);
    dec_next.token := bubble;
    issued_store := false;
    in_window := 0;
    for i : 0..WindowDepth-1 do
      if window[i] then
        in_window := in_window + 1;
      end;
    end;

    if squash_q then
      d1.valid := false;
      undefine d1.pair;
      d1.slot[0] := false;
      d1.slot[1] := false;
      read_ptr := (squash_rec - 1) / 2;
      resume_slot := (squash_rec - 1) % 2;
      hold := exists e : Entry do squash_mask[e] end;
      hold_mask := squash_mask;
      for e : Entry do
        retired[e] := pulses[e] & hold;
      end;

    elsif !bubble & d1.valid then
      r0 := rec_of(d1.pair, 0);
      r1 := rec_of(d1.pair, 1);
      go0 := d1.slot[0];
      go1 := d1.slot[1];
      if go0 & go1 & is_mem(r0) & is_mem(r1) then
        cover true "pair split for a bank conflict";
        go1 := false;
      end;

      held := false;
      if hold & !(exists e : Entry do hold_mask[e] & (retired[e] | pre_entry[e].state = Free) end) then
        cover true "decode holds a re-read record";
        held := true;
      end;
      if ((go0 & stream[r0].kind = Store) | (go1 & stream[r1].kind = Store)) &
         sb_count + in_window >= BufferDepth then
        cover true "decode holds a store for buffer room";
        held := true;
      end;
      if ((go0 & is_mem(r0)) | (go1 & is_mem(r1))) & starve >= StarveLimit then
        held := true;
      end;

      if !held then
        hold := false;
        clear_mask(hold_mask);
        if go0 then
          dec_next.lane[0].valid := true;
          dec_next.lane[0].rec := r0;
          d1.slot[0] := false;
          issued_store := stream[r0].kind = Store;
        end;
        if go1 then
          dec_next.lane[1].valid := true;
          dec_next.lane[1].rec := r1;
          d1.slot[1] := false;
          issued_store := issued_store | stream[r1].kind = Store;
        end;
        if !d1.slot[0] & !d1.slot[1] then
          d1.valid := false;
          undefine d1.pair;
        end;
      end;
    end;

    -- FIFO read into D1
    if !squash_q & !d1.valid & read_ptr < NumPairs then
      d1.valid := true;
      d1.pair := read_ptr;
      d1.slot[0] := resume_slot = 0;
      d1.slot[1] := true;
      resume_slot := 0;
      read_ptr := read_ptr + 1;
    end;

    for i := WindowDepth-1 to 1 by -1 do
      window[i] := window[i-1];
    end;
    window[0] := issued_store;
    if !squash_q then
      for e : Entry do
        retired[e] := (retired[e] | pulses[e]) & hold;
      end;
    end;

    -- bank starvation
    if work & bank_busy then
      if starve < StarveLimit then
        starve := starve + 1;
      end;
    else
      starve := 0;
    end;

    -- stage registers, squash kills records but not tokens
    ret := bank_out;
    bank_out := bo_next;
    bank_stage := dec;
    dec := dec_next;
    if squash_q then
      for ln : Lane do
        clear_lane(ret.lane[ln]);
        clear_lane(bank_out.lane[ln]);
        clear_lane(bank_stage.lane[ln]);
      end;
    end;

    -- squash register
    squash_q := squashed;
    if !squashed then
      undefine squash_rec;
      clear_mask(squash_mask);
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a line is valid in at most one way"
  forall v : Way do forall w : Way do
    (v != w & valid[v] & valid[w]) -> tag[v] != tag[w]
  end end;

invariant "no two entries hold the same line"
  forall e : Entry do forall f : Entry do
    (e != f & entry[e].state != Free & entry[f].state != Free) -> entry[e].line != entry[f].line
  end end;

invariant "a line being fetched is not valid in the cache"
  forall e : Entry do forall w : Way do
    (reserving(entry[e].state) & valid[w]) -> tag[w] != entry[e].line
  end end;

invariant "a reserved way is invalid"
  forall e : Entry do reserving(entry[e].state) -> !valid[entry[e].way] end;

invariant "a clean valid line matches the L2"
  forall w : Way do (valid[w] & !dirty[w]) -> data[w] = l2_mem[tag[w]] end;

invariant "final register tags match a sequential run"
  all_done() -> forall x : Reg do rf[x] = seq_reg[x] end;

invariant "final memory tags match a sequential run"
  all_done() -> forall l : Line do
    ((exists w : Way do valid[w] & tag[w] = l & data[w] = seq_mem[l] end) |
     (!(exists w : Way do valid[w] & tag[w] = l end) & l2_mem[l] = seq_mem[l]))
  end;
