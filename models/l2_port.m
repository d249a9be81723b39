-- ============================================================================
-- l2_port.m : L2 port messages, miss queue and one cache set
-- ============================================================================

const
  NumEntries   : 2;
  NumWays      : 2;
  NumLines     : 3;
  MaxData      : 1;
  PoolSlots    : 3;
  L2QueueDepth : 2;

type
  Entry     : 0..NumEntries-1;
  Way       : 0..NumWays-1;
  Line      : scalarset(NumLines);
  Data      : 0..MaxData;
  ListCount : 0..PoolSlots;
  QueueSlot : 0..L2QueueDepth-1;
  QueueSize : 0..L2QueueDepth;

  -- Readout waits for the victim's dirty bit and data. SendWb and SendRead
  -- wait for the port.
  EntryState : enum { Free, Readout, SendWb, SendRead, WaitResp, Replay, Retire };

  WayState : record
    valid : boolean;
    dirty : boolean;
    line  : Line;
    data  : Data;
  end;

  EntryRecord : record
    state      : EntryState;
    line       : Line;
    way        : Way;
    victim     : Line;
    wb_data    : Data;
    parked     : ListCount;
    has_store  : boolean;
    store_data : Data;
    line_data  : Data;
  end;

  Request : record
    valid : boolean;
    write : boolean;
    line  : Line;
    data  : Data;
    id    : Entry;
  end;

  Response : record
    valid : boolean;
    id    : Entry;
    data  : Data;
  end;

var
  -- cache set
  way      : array [Way] of WayState;
  reserved : array [Way] of boolean;
  lru      : Way;

  -- miss queue
  entry      : array [Entry] of EntryRecord;
  order      : array [Entry] of Entry;
  order_size : 0..NumEntries;

  -- port channels
  req : Request;
  rsp : array [Entry] of Response;

  -- L2 side
  l2_queue      : array [QueueSlot] of Request;
  l2_queue_size : QueueSize;
  l2_data       : array [Line] of Data;
  handed_out    : array [Line] of boolean;

  -- reference
  latest  : array [Line] of Data;
  wb_owed : array [Line] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function woken(s : EntryState) : boolean;
begin
  return s = Replay | s = Retire;
end;

function line_hit(l : Line) : boolean;
begin
  return exists w : Way do way[w].valid & way[w].line = l end;
end;

function entry_of(l : Line) : 0..NumEntries;
begin
  for e : Entry do
    if entry[e].state != Free & entry[e].line = l then
      return e;
    end;
  end;
  return NumEntries;
end;

function free_entry() : 0..NumEntries;
begin
  for e : Entry do
    if entry[e].state = Free then
      return e;
    end;
  end;
  return NumEntries;
end;

-- unreserved invalid way first, then the least recently used unreserved way
function victim_way() : 0..NumWays;
begin
  for w : Way do
    if !reserved[w] & !way[w].valid then
      return w;
    end;
  end;
  if !reserved[lru] then
    return lru;
  end;
  for w : Way do
    if !reserved[w] then
      return w;
    end;
  end;
  return NumWays;
end;

procedure touch(w : Way);
begin
  for v : Way do
    if v != w then
      lru := v;
    end;
  end;
end;

-- parked records of all entries, which share one pool
function pool_used() : ListCount;
var n : ListCount;
begin
  n := 0;
  for e : Entry do
    n := n + entry[e].parked;
  end;
  return n;
end;

procedure clear_entry(e : Entry);
begin
  entry[e].state := Free;
  undefine entry[e].line;
  undefine entry[e].way;
  undefine entry[e].victim;
  undefine entry[e].wb_data;
  entry[e].parked := 0;
  entry[e].has_store := false;
  undefine entry[e].store_data;
  undefine entry[e].line_data;
end;

procedure clear_request(var r : Request);
begin
  r.valid := false;
  r.write := false;
  undefine r.line;
  undefine r.data;
  undefine r.id;
end;

procedure pop_order();
begin
  for i := 0 to NumEntries-2 do
    if i + 1 < order_size then
      order[i] := order[i+1];
    else
      undefine order[i];
    end;
  end;
  undefine order[NumEntries-1];
  order_size := order_size - 1;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for w : Way do
    way[w].valid := false;
    way[w].dirty := false;
    undefine way[w].line;
    undefine way[w].data;
    reserved[w] := false;
  end;
  lru := 0;

  for e : Entry do
    clear_entry(e);
    undefine order[e];
    rsp[e].valid := false;
    undefine rsp[e].id;
    undefine rsp[e].data;
  end;
  order_size := 0;

  clear_request(req);
  for q : QueueSlot do
    clear_request(l2_queue[q]);
  end;
  l2_queue_size := 0;

  for l : Line do
    l2_data[l] := 0;
    handed_out[l] := false;
    latest[l] := 0;
    wb_owed[l] := false;
  end;
end;

-- ============================================================================
-- Core accesses, a squashed one changes nothing
-- ============================================================================

-- A store always writes a value that differs from the line's latest value, so
-- that a stale read is seen.
ruleset l : Line; store : boolean do
  rule "access"
    true
  ==>
  var e : 0..NumEntries;
  var w : 0..NumWays;
  var d : Data;
  begin
    d := MaxData - latest[l];
    if line_hit(l) then
      for h : Way do
        if way[h].valid & way[h].line = l then
          assert way[h].data = latest[l] "hit returns a stale value";
          if store then
            way[h].data := d;
            way[h].dirty := true;
            latest[l] := d;
          end;
          touch(h);
        end;
      end;

    else
      e := entry_of(l);
      if e != NumEntries then

        -- join a waiting entry, squash on a full pool or a woken entry
        cover woken(entry[e].state) "access squashed by a woken entry";
        cover !woken(entry[e].state) & pool_used() = PoolSlots "access squashed by a full pool";
        if !woken(entry[e].state) & pool_used() < PoolSlots then
          entry[e].parked := entry[e].parked + 1;
          cover entry[e].parked = PoolSlots "one entry holds every slot of the pool";
          if store then
            entry[e].has_store := true;
            entry[e].store_data := d;
          end;
        end;

      else
        e := free_entry();
        w := victim_way();
        cover e = NumEntries "access squashed by a full queue";
        cover e != NumEntries & w != NumWays & pool_used() = PoolSlots "new entry refused by a full pool";
        if e != NumEntries & w != NumWays & pool_used() < PoolSlots then

          -- reserve and invalidate the victim at once
          entry[e].line := l;
          entry[e].way := w;
          entry[e].parked := 1;
          entry[e].has_store := store;
          if store then
            entry[e].store_data := d;
          end;
          reserved[w] := true;
          if way[w].valid then
            entry[e].victim := way[w].line;
            entry[e].state := Readout;
            if way[w].dirty then
              wb_owed[way[w].line] := true;
            end;
          else
            entry[e].state := SendRead;
          end;
          way[w].valid := false;
          order[order_size] := e;
          order_size := order_size + 1;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Miss queue
-- ============================================================================

ruleset e : Entry do
  rule "readout"
    entry[e].state = Readout
  ==>
  begin
    if way[entry[e].way].dirty then
      entry[e].wb_data := way[entry[e].way].data;
      entry[e].state := SendWb;
    else
      undefine entry[e].victim;
      entry[e].state := SendRead;
    end;
  end;

  -- replay the parked list, then fill the reserved way
  rule "replay and fill"
    entry[e].state = Replay
  ==>
  var w : Way;
  begin
    -- the replay frees the entry's slots
    entry[e].parked := 0;
    if entry[e].has_store then
      entry[e].line_data := entry[e].store_data;
      latest[entry[e].line] := entry[e].store_data;
    end;

    w := entry[e].way;
    way[w].valid := true;
    way[w].dirty := entry[e].has_store;
    way[w].line := entry[e].line;
    way[w].data := entry[e].line_data;
    reserved[w] := false;
    touch(w);
    entry[e].state := Retire;
  end;

  rule "retire"
    entry[e].state = Retire
  ==>
  begin
    clear_entry(e);
  end;
end;

-- requests leave in allocation order, an entry's write-back ahead of its read
rule "request"
  !req.valid & order_size > 0 &
  (entry[order[0]].state = SendWb | entry[order[0]].state = SendRead)
==>
var e : Entry;
begin
  e := order[0];
  req.valid := true;
  req.id := e;
  if entry[e].state = SendWb then
    req.write := true;
    req.line := entry[e].victim;
    req.data := entry[e].wb_data;
    undefine entry[e].victim;
    undefine entry[e].wb_data;
    entry[e].state := SendRead;
  else
    req.write := false;
    req.line := entry[e].line;
    entry[e].state := WaitResp;
    pop_order();
  end;
end;

ruleset s : Entry do
  rule "response"
    rsp[s].valid
  ==>
  var e : Entry;
  begin
    e := rsp[s].id;
    assert entry[e].state = WaitResp "response for an entry that is not waiting";
    cover exists f : Entry do f != e & entry[f].state = WaitResp & order_size = 0 end
      "responses return out of request order";
    assert rsp[s].data = latest[entry[e].line] "read returns a stale value";
    entry[e].line_data := rsp[s].data;
    entry[e].state := Replay;
    rsp[s].valid := false;
    undefine rsp[s].id;
    undefine rsp[s].data;
  end;
end;

-- ============================================================================
-- L2 serves each line in acceptance order
-- ============================================================================

rule "l2 accept"
  req.valid & l2_queue_size < L2QueueDepth
==>
begin
  if req.write then
    assert handed_out[req.line] "write-back of a line the L2 did not hand out";
    wb_owed[req.line] := false;
  else
    assert !wb_owed[req.line] "read of an evicted line ahead of its write-back";
    cover exists q : QueueSlot do q < l2_queue_size & l2_queue[q].write & l2_queue[q].line = req.line end
      "read queued behind the write-back of its line";
  end;
  l2_queue[l2_queue_size] := req;
  l2_queue_size := l2_queue_size + 1;
  clear_request(req);
end;

ruleset q : QueueSlot do
  rule "l2 serve"
    q < l2_queue_size &
    !(exists p : QueueSlot do p < q & l2_queue[p].line = l2_queue[q].line end)
  ==>
  var r : Request;
  var placed : boolean;
  begin
    r := l2_queue[q];
    for p : QueueSlot do
      if p >= q then
        if p + 1 < l2_queue_size then
          l2_queue[p] := l2_queue[p+1];
        else
          clear_request(l2_queue[p]);
        end;
      end;
    end;
    l2_queue_size := l2_queue_size - 1;

    if r.write then
      l2_data[r.line] := r.data;
      handed_out[r.line] := false;
    else
      handed_out[r.line] := true;
      placed := false;
      for s : Entry do
        if !placed & !rsp[s].valid then
          rsp[s].valid := true;
          rsp[s].id := r.id;
          rsp[s].data := l2_data[r.line];
          placed := true;
        end;
      end;
      assert placed "response channel overflow";
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a line is valid in at most one way"
  forall v : Way do forall w : Way do
    (v != w & way[v].valid & way[w].valid) -> way[v].line != way[w].line
  end end;

invariant "no two entries hold the same line"
  forall e : Entry do forall f : Entry do
    (e != f & entry[e].state != Free & entry[f].state != Free) -> entry[e].line != entry[f].line
  end end;

invariant "a line being fetched is not valid in the cache"
  forall e : Entry do
    (entry[e].state != Free & entry[e].state != Retire) -> !line_hit(entry[e].line)
  end;

invariant "a reserved way is invalid"
  forall w : Way do reserved[w] -> !way[w].valid end;

liveness "every entry retires and the port drains"
  (forall e : Entry do entry[e].state = Free end) & !req.valid & l2_queue_size = 0;
