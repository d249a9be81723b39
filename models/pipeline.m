-- ============================================================================
-- pipeline.m : lookup, store buffer, parking and replay pipeline
-- ============================================================================

const
  NumPairs      : 2;
  NumRecords    : 4;
  NumEntries    : 2;
  NumWays       : 2;
  NumLines      : 3;
  NumRegs       : 2;
  PoolSlots     : 3;
  HistoryDepth  : 4;
  WindowDepth   : 7;
  BufferDepth   : 2;
  RequestDelay  : 8;
  InvalidateGap : 4;
  RetireDelay   : 4;
  StarveLimit   : 4;

  -- behind a parking lane 0, then under each of two woken entries in turn
  MaxSquashes   : 3;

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
  PoolIndex   : 0..PoolSlots-1;
  PoolCount   : 0..PoolSlots;
  PairCount   : 0..(PoolSlots+1)/2;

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

  -- Alloc covers the victim readout and the wait for the L2 port, Retiring
  -- the edge of the fill and the post-fill count
  EntryState : enum { Free, Alloc, WaitResp, Woken, Replay, FillWait, Retiring };

  ParkedRecord : record
    rec       : Rec;
    src_value : Value;
    mem_value : Value;
    ordered   : boolean;
  end;

  -- one slot of the shared pool, tagged with its entry and list position
  PoolSlot : record
    valid    : boolean;
    entry    : Entry;
    position : PoolIndex;
    item     : ParkedRecord;
  end;

  -- park registered at execute, taken by the pool at the next edge
  ParkRequest : record
    valid : boolean;
    entry : Entry;
    item  : ParkedRecord;
  end;

  ParkPair : array [Lane] of ParkRequest;

  EntryRecord : record
    state      : EntryState;
    line       : Line;
    way        : Way;
    readout    : boolean;
    requested  : boolean;
    age        : 0..RequestDelay-1;
    writeback  : boolean;
    wb_line    : Line;
    wb_value   : Value;
    line_value : Value;
    dirty      : boolean;
    count      : PoolCount;
    older      : EntryMask;
    after      : EntryMask;
    delay      : 0..RetireDelay-1;
  end;

  -- park and squash decision of one lane, taken before either lane parks
  Decision : record
    miss          : boolean;
    hit           : boolean;
    alloc         : boolean;
    parks         : boolean;
    target        : EntryOrNone;
    others        : EntryMask;
    src_pending   : boolean;
    depends       : boolean;
    squash        : boolean;
    mask          : EntryMask;
    register_hold : boolean;
    woken_cause   : boolean;
    miss_woken    : boolean;
    younger_cause : boolean;
    store_cause   : boolean;
    full_cause    : boolean;
    room          : PoolCount;
    queue_cause   : boolean;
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

  -- FIFO read, D1 and decode
  read_ptr      : 0..NumPairs;
  resume_slot   : Slot;
  fetch         : DecodeInput;
  d1            : DecodeInput;
  hold          : boolean;
  hold_mask     : EntryMask;
  hold_register : boolean;
  hold_pool     : boolean;
  hold_target   : EntryOrNone;
  retired       : EntryMask;
  window        : array [0..WindowDepth-1] of boolean;

  -- stage registers (E4, E5, E6, E7)
  dec        : Stage;
  bank_stage : Stage;
  bank_out   : Stage;
  ret        : Stage;

  -- execute
  rf              : array [Reg] of Value;
  pending         : array [Reg] of boolean;
  pending_entry   : array [Reg] of Entry;
  history         : array [0..HistoryDepth-1] of HistoryItem;
  exe_out         : StoreWord;
  path_back       : StoreWord;
  squash_q        : boolean;
  squash_rec      : Rec;
  squash_mask     : EntryMask;
  squash_register : boolean;
  squash_pool     : boolean;
  squash_target   : EntryOrNone;

  -- bank with one set of two ways and one tag word per line
  valid            : array [Way] of boolean;
  lru              : Way;
  tag              : array [Way] of Line;
  dirty            : array [Way] of boolean;
  data             : array [Way] of Value;
  buffer           : array [0..BufferDepth-1] of StoreWord;
  starve           : 0..StarveLimit;
  invalidate       : boolean;
  invalidate_way   : Way;
  since_invalidate : 0..InvalidateGap;

  -- miss queue, parked record pool, replay sequencer and L2
  entry         : array [Entry] of EntryRecord;
  order         : array [Entry] of Entry;
  order_size    : 0..NumEntries;
  retire_pulse  : EntryMask;
  pool          : array [PoolIndex] of PoolSlot;
  park_q        : array [Lane] of ParkRequest;
  replay_active : boolean;
  replay_entry  : Entry;
  replay_first  : boolean;
  replay_pair   : PairCount;
  replay_freed  : array [PoolIndex] of boolean;
  rp            : array [Lane] of ParkedRecord;
  rp_valid      : array [Lane] of boolean;
  rp_last       : boolean;
  bubbles       : array [0..2] of boolean;
  l2_mem        : array [Line] of Value;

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

function busy(s : EntryState) : boolean;
begin
  return s != Free;
end;

function woken(s : EntryState) : boolean;
begin
  return s = Woken | s = Replay | s = FillWait | s = Retiring;
end;

function replayed(s : EntryState) : boolean;
begin
  return s = FillWait | s = Retiring;
end;

function unfilled(s : EntryState) : boolean;
begin
  return busy(s) & s != Retiring;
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

-- a way stays reserved until its entry retires
function way_reserved(w : Way) : boolean;
begin
  return exists e : Entry do busy(entry[e].state) & entry[e].way = w end;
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

-- the entry of a set whose other members were all allocated before it
function youngest(m : EntryMask) : EntryOrNone;
begin
  for e : Entry do
    if m[e] & (forall f : Entry do (m[f] & f != e) -> entry[e].older[f] end) then
      return e;
    end;
  end;
  return NumEntries;
end;

function any_of(m : EntryMask) : boolean;
begin
  return exists e : Entry do m[e] end;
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

function pool_used() : PoolCount;
var n : PoolCount;
begin
  n := 0;
  for i : PoolIndex do
    if pool[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function parks_in_flight() : 0..2;
var n : 0..2;
begin
  n := 0;
  for ln : Lane do
    if park_q[ln].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- free slots less the parks that the pool takes at the next edge
function pool_room() : PoolCount;
begin
  return PoolSlots - pool_used() - parks_in_flight();
end;

function slots_of(e : Entry) : PoolCount;
var n : PoolCount;
begin
  n := 0;
  for i : PoolIndex do
    if pool[i].valid & pool[i].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

-- records of an entry, with its parks in flight
function list_count(e : Entry) : PoolCount;
var n : PoolCount;
begin
  n := entry[e].count;
  for ln : Lane do
    if park_q[ln].valid & park_q[ln].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

-- slots that an entry still holds, given the pairs read for its replay
function expected_slots(e : Entry) : PoolCount;
begin
  if replayed(entry[e].state) | entry[e].state = Free then
    return 0;
  elsif replay_active & replay_entry = e & 2 * replay_pair >= entry[e].count then
    return 0;
  elsif replay_active & replay_entry = e then
    return entry[e].count - 2 * replay_pair;
  else
    return entry[e].count;
  end;
end;

function stage_empty(s : Stage) : boolean;
begin
  return !s.token & !s.lane[0].valid & !s.lane[1].valid;
end;

function all_done() : boolean;
begin
  return generated = NumRecords & next_leave = NumRecords + 1 &
         (forall r : Rec do committed[r] end) &
         read_ptr = NumPairs & !fetch.valid & !d1.valid & !squash_q &
         stage_empty(dec) & stage_empty(bank_stage) & stage_empty(bank_out) & stage_empty(ret) &
         (forall e : Entry do entry[e].state = Free end) &
         !replay_active & !replay_first & !bubbles[0] & !bubbles[1] & !bubbles[2] &
         pool_used() = 0 & parks_in_flight() = 0 &
         buffer_count() = 0 & !exe_out.valid & !path_back.valid & !invalidate;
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

procedure clear_input(var x : DecodeInput);
begin
  x.valid := false;
  undefine x.pair;
  x.slot[0] := false;
  x.slot[1] := false;
end;

procedure clear_parked(var p : ParkedRecord);
begin
  undefine p.rec;
  undefine p.src_value;
  undefine p.mem_value;
  p.ordered := false;
end;

procedure clear_slot(i : PoolIndex);
begin
  pool[i].valid := false;
  undefine pool[i].entry;
  undefine pool[i].position;
  clear_parked(pool[i].item);
end;

procedure clear_park(ln : Lane);
begin
  park_q[ln].valid := false;
  undefine park_q[ln].entry;
  clear_parked(park_q[ln].item);
end;

procedure clear_rp();
begin
  for ln : Lane do
    clear_parked(rp[ln]);
    rp_valid[ln] := false;
  end;
  rp_last := false;
end;

procedure clear_entry(e : Entry);
begin
  entry[e].state := Free;
  undefine entry[e].line;
  undefine entry[e].way;
  entry[e].readout := false;
  entry[e].requested := false;
  entry[e].age := 0;
  entry[e].writeback := false;
  undefine entry[e].wb_line;
  undefine entry[e].wb_value;
  undefine entry[e].line_value;
  entry[e].dirty := false;
  entry[e].count := 0;
  clear_mask(entry[e].older);
  clear_mask(entry[e].after);
  entry[e].delay := 0;
  for f : Entry do
    entry[f].older[e] := false;
  end;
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
-- Park and squash decision of one pipeline record
-- ============================================================================

procedure decide(l : Lane; first_parks : boolean; var d : Decision);
var
  r           : Rec;
  r0          : Rec;
  rd_dep      : boolean;
  rd_pending  : boolean;
  pend        : EntryMask;
  line_at     : EntryOrNone;
  pool_full   : boolean;
  cause_ways  : boolean;
begin
  r := ret.lane[l].rec;
  d.miss := is_mem(r) & !ret.lane[l].hit;
  d.hit := is_mem(r) & ret.lane[l].hit;

  -- lane 1 takes lane 0's rd from the bypass, not from the scoreboard
  d.depends := false;
  rd_dep := false;
  if l = 1 & ret.lane[0].valid then
    r0 := ret.lane[0].rec;
    if writes_rd(r0) then
      if reads_src(r) then
        d.depends := stream[r].src = stream[r0].rd;
      end;
      if writes_rd(r) then
        rd_dep := stream[r].rd = stream[r0].rd;
      end;
    end;
  end;

  -- scoreboard
  clear_mask(pend);
  d.src_pending := false;
  rd_pending := false;
  if reads_src(r) & !d.depends then
    if pending[stream[r].src] then
      d.src_pending := true;
      pend[pending_entry[stream[r].src]] := true;
    end;
  end;
  if writes_rd(r) & !rd_dep then
    if pending[stream[r].rd] then
      rd_pending := true;
      pend[pending_entry[stream[r].rd]] := true;
    end;
  end;
  d.depends := d.depends | rd_dep;

  -- a miss parks in its line's entry, any other record in its youngest pending entry
  line_at := NumEntries;
  if is_mem(r) then
    line_at := line_entry(stream[r].line);
  end;
  d.alloc := d.miss & line_at = NumEntries;
  if d.alloc then
    d.target := free_entry();
  elsif d.miss then
    if woken(entry[line_at].state) then
      d.target := NumEntries;
    else
      d.target := line_at;
    end;
  else
    d.target := youngest(pend);
  end;
  for f : Entry do
    d.others[f] := pend[f] & f != d.target;
  end;
  d.parks := d.miss | d.src_pending | rd_pending;

  -- squash causes
  d.miss_woken := d.miss & line_at != NumEntries & woken(entry[line_at].state);
  d.woken_cause := d.miss_woken | (exists f : Entry do pend[f] & woken(entry[f].state) end);
  d.younger_cause := d.miss & !d.alloc &
                     (exists f : Entry do
                        d.others[f] & !(d.target != NumEntries & entry[d.target].older[f])
                      end);
  d.store_cause := !d.miss & stream[r].kind = Store & (d.src_pending | rd_pending);
  d.queue_cause := d.alloc & free_entry() = NumEntries;
  cause_ways := d.alloc & victim_way() = NumWays;

  -- pool room, counting the parks in flight and lane 0 of the same cycle
  d.room := pool_room();
  pool_full := d.room = 0 | (l = 1 & first_parks & d.room = 1);
  d.full_cause := d.parks & pool_full;

  -- hold mask, the union over the causes
  clear_mask(d.mask);
  if d.woken_cause then
    for f : Entry do
      d.mask[f] := (pend[f] | f = line_at) & woken(entry[f].state);
    end;
  end;
  if d.younger_cause | d.store_cause then
    for f : Entry do
      d.mask[f] := d.mask[f] | pend[f];
    end;
  end;
  if d.full_cause then
    for f : Entry do
      d.mask[f] := d.mask[f] | (busy(entry[f].state) & !replayed(entry[f].state));
    end;
  end;
  if d.queue_cause then
    for f : Entry do
      d.mask[f] := true;
    end;
  end;
  if cause_ways then
    for f : Entry do
      d.mask[f] := d.mask[f] | busy(entry[f].state);
    end;
  end;

  d.register_hold := !d.miss_woken & !d.queue_cause & !cause_ways;
  d.squash := d.woken_cause | d.younger_cause | d.store_cause | d.full_cause |
              d.queue_cause | cause_ways;
end;

-- ============================================================================
-- Park or commit one pipeline record
-- ============================================================================

procedure apply_record(l : Lane; d : Decision; var cycle_store : HistoryItem; var eo_next : StoreWord;
                       var park_next : ParkPair);
var
  r         : Rec;
  store     : boolean;
  mem_value : Value;
  e         : Entry;
  w         : WayOrNone;
  item      : ParkedRecord;
begin
  r := ret.lane[l].rec;
  assert r = next_leave "record leaves execute out of program order";
  assert !committed[r] "record executes twice";
  store := stream[r].kind = Store;

  -- memory word from own slot 0, store history or bank
  if d.hit then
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

  if d.parks then
    e := d.target;

    -- reserve the victim, whose valid bit clears at the next edge
    if d.alloc then
      w := victim_way();
      entry[e].state := Alloc;
      entry[e].line := stream[r].line;
      entry[e].way := w;
      entry[e].readout := valid[w];
      entry[e].requested := false;
      entry[e].age := 0;
      for f : Entry do
        entry[e].older[f] := f != e & busy(entry[f].state);
        entry[f].older[e] := false;
      end;
      clear_mask(entry[e].after);
      invalidate := true;
      invalidate_way := w;
      order[order_size] := e;
      order_size := order_size + 1;
    end;

    -- park in program order behind the older pending entries
    cover !d.alloc & d.miss "miss joins a waiting entry";
    cover d.hit "hit parks for a register";
    cover !is_mem(r) "register move parks";
    cover l = 1 & ret.lane[0].valid "lane 1 parks";
    cover any_of(d.others) "record parks under the younger of two entries";
    cover d.miss & store & d.src_pending "store that misses parks with a pending source";
    item.rec := r;
    if reads_src(r) & !d.src_pending then
      item.src_value := rf[stream[r].src];
    else
      undefine item.src_value;
    end;
    if d.hit then
      item.mem_value := mem_value;
    else
      undefine item.mem_value;
    end;
    item.ordered := any_of(d.others);
    park_next[l].valid := true;
    park_next[l].entry := e;
    park_next[l].item := item;
    for f : Entry do
      entry[e].after[f] := entry[e].after[f] | d.others[f];
    end;

    -- pending registers move to the parking entry
    if d.src_pending then
      pending_entry[stream[r].src] := e;
    end;
    if writes_rd(r) then
      pending[stream[r].rd] := true;
      pending_entry[stream[r].rd] := e;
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
-- Execute the pipeline records of one cycle
-- ============================================================================

procedure execute_pair(var squashed : boolean; var cycle_store : HistoryItem; var eo_next : StoreWord;
                       var park_next : ParkPair);
var
  d      : array [Lane] of Decision;
  r0     : Rec;
  r1     : Rec;
  shares : boolean;
  first  : boolean;
  sq     : Lane;
begin
  -- both decisions see the entries and scoreboard of the previous edge
  first := false;
  if ret.lane[0].valid then
    decide(0, false, d[0]);
    first := d[0].parks;
  end;
  if ret.lane[1].valid then
    decide(1, first, d[1]);
  end;

  -- lane 1 causes that involve lane 0
  if ret.lane[0].valid & ret.lane[1].valid then
    r0 := ret.lane[0].rec;
    r1 := ret.lane[1].rec;
    if d[0].alloc & d[1].alloc then
      d[1].squash := true;
    end;
    if d[1].depends & d[0].parks then
      cover !d[0].squash & !d[1].squash "squash: lane 1 depends on a parking lane 0";
      d[1].squash := true;
    end;
    shares := false;
    if d[0].src_pending then
      if reads_src(r1) then
        shares := stream[r1].src = stream[r0].src;
      end;
      if writes_rd(r1) then
        shares := shares | stream[r1].rd = stream[r0].src;
      end;
    end;
    if d[0].parks & d[1].parks & d[0].target != d[1].target & shares then
      cover !d[0].squash & !d[1].squash "squash: lane 1 shares a register that lane 0 moves";
      d[1].squash := true;
    end;
  end;

  squashed := false;
  for ln : Lane do
    if !squashed & ret.lane[ln].valid then
      if d[ln].squash then
        sq := ln;
        squashed := true;
      else
        apply_record(ln, d[ln], cycle_store, eo_next, park_next);
      end;
    end;
  end;

  if squashed then
    cover d[sq].woken_cause & !d[sq].miss_woken "squash: register pending under a woken entry";
    cover d[sq].miss_woken "squash: miss to a woken entry";
    cover d[sq].queue_cause "squash: queue full";
    cover d[sq].store_cause "squash: store source pending";
    cover d[sq].younger_cause "squash: joining miss pending under a younger entry";
    cover d[sq].full_cause "squash: pool full";
    cover d[sq].full_cause & d[sq].target != NumEntries &
          !(exists i : PoolIndex do pool[i].valid & pool[i].entry = d[sq].target end) &
          !(exists ln : Lane do park_q[ln].valid & park_q[ln].entry = d[sq].target end)
      "park refused while the other entry's records fill the pool";
    cover d[sq].full_cause & pool_used() < PoolSlots &
          !(sq = 1 & first & pool_used() = PoolSlots - 1)
      "park refused for a park in flight";
    cover sq = 1 & d[1].full_cause & d[1].room = 1 "lane 1 refused for lane 0's park";
    squash_rec := ret.lane[sq].rec;
    assert squashes[squash_rec] < MaxSquashes "record squashed more often than it has causes";
    squashes[squash_rec] := squashes[squash_rec] + 1;
    squash_mask := d[sq].mask;
    squash_register := d[sq].register_hold;
    squash_pool := d[sq].full_cause;
    if d[sq].full_cause then
      squash_target := d[sq].target;
    end;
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
  cover item.ordered "record parked under two entries replays";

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

-- Each replay slot takes the pair that the sequencer read from the pool
procedure replay_take(var load : boolean);
var
  e : Entry;
begin
  assert replay_active & rp_valid[0] "replay slot without a replay pair";
  e := replay_entry;
  cover rp_valid[1] "replay pair of two records";
  cover replay_pair > 1 "list replayed in two slots";
  for ln : Lane do
    if rp_valid[ln] then
      replay_record(e, rp[ln]);
    end;
  end;

  if rp_last then

    -- last replay clears the scoreboard bits still under the entry
    for x : Reg do
      if pending[x] & pending_entry[x] = e then
        pending[x] := false;
        undefine pending_entry[x];
      end;
    end;
    cover exists f : Entry do entry[f].after[e] & entry[f].state = Woken end
      "younger entry woken before the older one replayed";
    for f : Entry do
      entry[f].after[e] := false;
    end;
    entry[e].state := FillWait;
    clear_rp();
    replay_active := false;
    undefine replay_entry;
    replay_pair := 0;
    for i : PoolIndex do
      replay_freed[i] := false;
    end;
  else
    load := true;
  end;
end;

-- Pair k holds the records at positions 2k and 2k+1, and the read frees
-- their slots
procedure replay_read();
var
  e     : Entry;
  n     : PoolCount;
  found : array [Lane] of boolean;
  ln    : Lane;
begin
  e := replay_entry;
  assert !(exists x : Lane do park_q[x].valid & park_q[x].entry = e end)
    "park in flight to a replaying entry";
  n := entry[e].count;
  clear_rp();
  for x : Lane do
    found[x] := false;
    rp_valid[x] := 2 * replay_pair + x < n;
  end;
  rp_last := n <= 2 * replay_pair + 2;
  for i : PoolIndex do
    if pool[i].valid & pool[i].entry = e & pool[i].position / 2 = replay_pair then
      ln := pool[i].position % 2;
      assert !found[ln] "two slots hold one list position";
      found[ln] := true;
      rp[ln] := pool[i].item;
      clear_slot(i);
      replay_freed[i] := true;
    end;
  end;
  for x : Lane do
    assert found[x] = rp_valid[x] "replay pair misses a parked record";
  end;
  replay_pair := replay_pair + 1;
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
  clear_input(fetch);
  clear_input(d1);
  hold := false;
  clear_mask(hold_mask);
  hold_register := false;
  hold_pool := false;
  undefine hold_target;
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
  squash_register := false;
  squash_pool := false;
  undefine squash_target;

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
  invalidate := false;
  undefine invalidate_way;
  since_invalidate := InvalidateGap;

  for e : Entry do
    clear_entry(e);
    undefine order[e];
  end;
  order_size := 0;
  clear_mask(retire_pulse);
  for i : PoolIndex do
    clear_slot(i);
    replay_freed[i] := false;
  end;
  for ln : Lane do
    clear_park(ln);
  end;
  replay_active := false;
  undefine replay_entry;
  replay_first := false;
  replay_pair := 0;
  clear_rp();
  for i : 0..2 do
    bubbles[i] := false;
  end;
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
-- Record stream, drawn one record at a time just before the FIFO reads it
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
    pre_retire     : EntryMask;
    sb_count       : 0..BufferDepth;
    bubble         : boolean;
    clear_victim   : boolean;
    clear_way      : Way;
    bank_busy      : boolean;
    pick           : EntryOrNone;
    ro_entry       : EntryOrNone;
    ro_pending     : boolean;
    ro_ready       : boolean;
    work           : boolean;
    bo_next        : Stage;
    dec_next       : Stage;
    lru_next       : WayOrNone;
    drain          : boolean;
    readout        : EntryOrNone;
    fill_ready     : EntryOrNone;
    fill           : EntryOrNone;
    squashed       : boolean;
    cycle_store    : HistoryItem;
    eo_next        : StoreWord;
    pulses         : EntryMask;
    h              : Entry;
    w              : Way;
    matched        : 0..BufferDepth;
    r0             : Rec;
    r1             : Rec;
    stall          : boolean;
    store_full     : boolean;
    blocked0       : boolean;
    blocked1       : boolean;
    go0            : boolean;
    go1            : boolean;
    release        : boolean;
    issued_store   : boolean;
    in_window      : 0..WindowDepth;
    park_next      : ParkPair;
    load           : boolean;
    free_slot      : array [PoolIndex] of boolean;
    placed         : boolean;
    pe             : Entry;
  begin
    pre_entry := entry;
    pre_order_size := order_size;
    pre_retire := retire_pulse;
    sb_count := buffer_count();
    bubble := bubbles[0];
    clear_victim := invalidate;
    if invalidate then
      clear_way := invalidate_way;
    end;
    invalidate := false;
    undefine invalidate_way;

    -- macro pins are driven from the decode register, squashed records excepted
    bank_busy := !squash_q &
                 ((dec.lane[0].valid & is_mem(dec.lane[0].rec)) |
                  (dec.lane[1].valid & is_mem(dec.lane[1].rec)));

    -- replay pick, lowest woken entry that waits for no older entry
    pick := NumEntries;
    if !replay_active then
      for e : Entry do
        if pick = NumEntries & entry[e].state = Woken & !any_of(entry[e].after) then
          pick := e;
        end;
      end;
    end;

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
            cover stream[bank_stage.lane[ln].rec].kind = Store &
                  (exists e : Entry do unfilled(entry[e].state) & entry[e].way = v end)
              "store hits the victim before its valid bit clears";
          end;
        end;
      end;
    end;

    -- background work in idle bank cycles
    ro_entry := NumEntries;
    for e : Entry do
      if entry[e].requested then
        ro_entry := e;
      end;
    end;
    ro_pending := ro_entry != NumEntries & !clear_victim & since_invalidate >= InvalidateGap;
    ro_ready := ro_pending & !buffer_holds_way(entry[ro_entry].way);
    cover ro_entry != NumEntries & !ro_pending "readout waits for an invalidation";
    fill_ready := NumEntries;
    for e : Entry do
      if fill_ready = NumEntries & entry[e].state = FillWait then
        fill_ready := e;
      end;
    end;
    work := sb_count = BufferDepth | ro_pending | fill_ready != NumEntries;

    -- full-buffer drain, readout, fill, drain
    drain := false;
    readout := NumEntries;
    fill := NumEntries;
    if !bank_busy then
      if sb_count = BufferDepth then
        drain := true;
      elsif ro_ready then
        readout := ro_entry;
      elsif fill_ready != NumEntries then
        fill := fill_ready;
      elsif sb_count > 0 then
        drain := true;
      end;
    end;

    -- execute
    clear_history(cycle_store);
    clear_store(eo_next);
    squashed := false;
    load := false;
    for ln : Lane do
      park_next[ln].valid := false;
      undefine park_next[ln].entry;
      clear_parked(park_next[ln].item);
    end;
    cover ret.token & squash_q "replay slot in a squash cycle";
    if ret.token then
      assert !ret.lane[0].valid & !ret.lane[1].valid "pipeline record in a replay slot";
      replay_take(load);
    end;
    if !squash_q then
      execute_pair(squashed, cycle_store, eo_next, park_next);
    end;
    for i := HistoryDepth-1 to 1 by -1 do
      history[i] := history[i-1];
    end;
    history[0] := cycle_store;

    -- readout request, age and retirement
    clear_mask(pulses);
    for e : Entry do
      if pre_entry[e].state = Alloc & pre_entry[e].readout & !pre_entry[e].requested then
        if pre_entry[e].age < RequestDelay - 1 then
          entry[e].age := pre_entry[e].age + 1;
        elsif ro_entry = NumEntries &
              !(exists f : Entry do f < e & pre_entry[f].state = Alloc & pre_entry[f].readout &
                                    !pre_entry[f].requested & pre_entry[f].age = RequestDelay - 1 end) then
          entry[e].requested := true;
          entry[e].age := 0;
        end;
      end;
      if pre_entry[e].state = Retiring then
        if pre_entry[e].delay = 0 then
          clear_entry(e);
          pulses[e] := true;
        else
          entry[e].delay := pre_entry[e].delay - 1;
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
      cover exists ln : Lane do park_next[ln].valid & park_next[ln].entry = response end
        "record joins at the wake edge";
      entry[response].state := Woken;
    end;

    -- replay read from the pool, one edge after the pick and at each take
    for i : PoolIndex do
      free_slot[i] := !pool[i].valid;
    end;
    if replay_first | load then
      replay_read();
    end;
    replay_first := false;

    -- parks of the last edge fill the lowest free slots, lane 0 first
    for ln : Lane do
      if park_q[ln].valid then
        pe := park_q[ln].entry;
        placed := false;
        for i : PoolIndex do
          if !placed & free_slot[i] then
            cover replay_freed[i] & replay_active & entry[replay_entry].state = Replay
              "slot freed by a replay taken while that replay goes on";
            pool[i].valid := true;
            pool[i].entry := pe;
            pool[i].position := entry[pe].count;
            pool[i].item := park_q[ln].item;
            replay_freed[i] := false;
            free_slot[i] := false;
            placed := true;
          end;
        end;
        assert placed "park finds no free slot in the pool";
        entry[pe].count := entry[pe].count + 1;
        cover entry[pe].count = PoolSlots "one entry holds every slot of the pool";
      end;
    end;
    park_q := park_next;

    -- replay sequencer, bubbles two cycles apart for a list of three or more
    if pick != NumEntries then
      entry[pick].state := Replay;
      replay_active := true;
      replay_entry := pick;
      replay_first := true;
      replay_pair := 0;
      bubbles[0] := true;
      bubbles[1] := false;
      bubbles[2] := list_count(pick) > 2;
    else
      bubbles[0] := bubbles[1];
      bubbles[1] := bubbles[2];
      bubbles[2] := false;
    end;

    -- victim invalidation, one edge after the allocating edge
    if clear_victim then
      valid[clear_way] := false;
      since_invalidate := 0;
    elsif since_invalidate < InvalidateGap then
      since_invalidate := since_invalidate + 1;
    end;

    -- background operation
    if drain then
      w := buffer[0].way;
      assert !(exists e : Entry do unfilled(entry[e].state) & entry[e].way = w &
                                   !entry[e].readout end)
        "store drains into a victim way after its readout";
      data[w] := buffer[0].value;
      tag[w] := buffer[0].line;
      dirty[w] := true;
    end;
    if readout != NumEntries then
      w := entry[readout].way;
      assert !(exe_out.valid & exe_out.way = w) & !(path_back.valid & path_back.way = w)
        "readout starts while a store to the victim way is in flight";
      entry[readout].readout := false;
      entry[readout].requested := false;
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

    -- store path to the buffer, merging into a draining entry
    matched := BufferDepth;
    if path_back.valid then
      for i : 0..BufferDepth-1 do
        if buffer[i].valid & buffer[i].way = path_back.way then
          matched := i;
        end;
      end;
      assert matched != BufferDepth | sb_count < BufferDepth "store buffer overflow";
    end;
    if drain & matched != 0 then
      buffer[0] := buffer[1];
      clear_store(buffer[1]);
      if matched = 1 then
        matched := 0;
      end;
    end;
    if path_back.valid then
      if matched != BufferDepth then
        buffer[matched] := path_back;
      else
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
    stall := bubble | squash_q | hold;

    if squash_q then
      clear_input(fetch);
      clear_input(d1);
      read_ptr := (squash_rec - 1) / 2;
      resume_slot := (squash_rec - 1) % 2;
      hold := any_of(squash_mask);
      hold_mask := squash_mask;
      hold_register := squash_register;
      hold_pool := squash_pool;
      if squash_pool then
        hold_target := squash_target;
      else
        undefine hold_target;
      end;
      clear_mask(retired);

    else
      cover hold & d1.valid & !bubble "decode holds a re-read record";
      if !stall & d1.valid then
        r0 := rec_of(d1.pair, 0);
        if d1.slot[1] then
          r1 := rec_of(d1.pair, 1);
        end;
        store_full := sb_count + in_window >= BufferDepth;
        blocked0 := d1.slot[0] & ((is_mem(r0) & starve >= StarveLimit) |
                                  (stream[r0].kind = Store & store_full));
        blocked1 := d1.slot[1] & ((is_mem(r1) & starve >= StarveLimit) |
                                  (stream[r1].kind = Store & store_full));
        cover store_full & ((d1.slot[0] & stream[r0].kind = Store) | (d1.slot[1] & stream[r1].kind = Store))
          "decode holds a store for buffer room";
        cover d1.slot[0] & !blocked0 & blocked1 "slot 0 issues while slot 1 is held";

        -- slot 1 never passes slot 0, and a split sends slot 0 alone first
        go0 := d1.slot[0] & !blocked0;
        go1 := d1.slot[1] & !blocked1;
        if d1.slot[0] then
          if go0 & go1 & is_mem(r0) & is_mem(r1) then
            cover true "pair split for a bank conflict";
            go1 := false;
          end;
          go1 := go1 & go0;
        end;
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
          clear_input(d1);
        end;
      end;

      -- re-read hold, released for a register cause once an entry has replayed
      release := exists e : Entry do
                   hold_mask[e] &
                   (retired[e] | !busy(pre_entry[e].state) |
                    (hold_register & replayed(pre_entry[e].state)))
                 end;
      cover hold & hold_register &
            (exists e : Entry do hold_mask[e] & replayed(pre_entry[e].state) end) &
            !(exists e : Entry do hold_mask[e] & (retired[e] | !busy(pre_entry[e].state)) end)
        "re-read hold released at the last replay";
      cover hold & hold_pool & hold_register &
            hold_target != NumEntries & busy(pre_entry[hold_target].state) &
            !(hold_mask[hold_target] &
              (retired[hold_target] | replayed(pre_entry[hold_target].state))) &
            (exists e : Entry do hold_mask[e] & e != hold_target & replayed(pre_entry[e].state) end)
        "refused park's hold released by the other entry's replay";
      for e : Entry do
        retired[e] := retired[e] | pre_retire[e];
      end;
      if release then
        hold := false;
      end;

      -- D1 from the FIFO output, FIFO read into the output
      if fetch.valid & !d1.valid then
        d1 := fetch;
        clear_input(fetch);
      end;
      if !fetch.valid & read_ptr < NumPairs then
        fetch.valid := true;
        fetch.pair := read_ptr;
        fetch.slot[0] := resume_slot = 0;
        fetch.slot[1] := 2 * read_ptr + 2 <= NumRecords;
        resume_slot := 0;
        read_ptr := read_ptr + 1;
      end;
    end;

    -- hold state is dead while decode does not wait
    if !hold then
      clear_mask(hold_mask);
      hold_register := false;
      hold_pool := false;
      undefine hold_target;
      clear_mask(retired);
    end;

    for i := WindowDepth-1 to 1 by -1 do
      window[i] := window[i-1];
    end;
    window[0] := issued_store;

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
      squash_register := false;
      squash_pool := false;
      undefine squash_target;
    end;
    retire_pulse := pulses;
    cover exists e : Entry do entry[e].state = Alloc & entry[e].readout & !entry[e].requested &
                              buffer_holds_way(entry[e].way) end
      "store to the victim buffered ahead of the readout request";

    -- the invalidation gap only matters while a readout waits
    if !(exists e : Entry do entry[e].readout end) then
      since_invalidate := InvalidateGap;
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
    (unfilled(entry[e].state) & valid[w]) -> tag[w] != entry[e].line
  end end;

invariant "a reserved way is invalid"
  forall e : Entry do
    (unfilled(entry[e].state) & !(invalidate & invalidate_way = entry[e].way)) -> !valid[entry[e].way]
  end;

invariant "a clean valid line matches the L2"
  forall w : Way do (valid[w] & !dirty[w]) -> data[w] = l2_mem[tag[w]] end;

invariant "a pending register names an entry that has not replayed"
  forall x : Reg do
    pending[x] -> (busy(entry[pending_entry[x]].state) & !replayed(entry[pending_entry[x]].state))
  end;

invariant "an entry waits only for older entries that have not replayed"
  forall e : Entry do forall f : Entry do
    entry[e].after[f] -> (entry[e].older[f] & busy(entry[f].state) & !replayed(entry[f].state))
  end end;

invariant "final register tags match a sequential run"
  all_done() -> forall x : Reg do rf[x] = seq_reg[x] end;

invariant "final memory tags match a sequential run"
  all_done() -> forall l : Line do
    ((exists w : Way do valid[w] & tag[w] = l & data[w] = seq_mem[l] end) |
     (!(exists w : Way do valid[w] & tag[w] = l end) & l2_mem[l] = seq_mem[l]))
  end;

invariant "the pool holds its records and the parks in flight"
  pool_used() + parks_in_flight() <= PoolSlots;

invariant "a parked record's slot belongs to an entry that has not replayed"
  forall i : PoolIndex do
    pool[i].valid -> (busy(entry[pool[i].entry].state) & !replayed(entry[pool[i].entry].state))
  end;

invariant "each list position of an entry is held by one slot, below its count"
  forall i : PoolIndex do
    pool[i].valid ->
      (pool[i].position < entry[pool[i].entry].count &
       forall j : PoolIndex do
         (j != i & pool[j].valid & pool[j].entry = pool[i].entry) -> pool[j].position != pool[i].position
       end)
  end;

invariant "an entry holds a slot for each record not yet read for replay"
  forall e : Entry do slots_of(e) = expected_slots(e) end;
