-- ============================================================================
-- merge_pipe.m    merge and ordering pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and rule selection
-- ============================================================================

const
  NUM_CONTEXTS  : 4;
  NUM_QUEUES    : 2;
  NUM_LINES     : 2;
  NUM_DISCARD   : 2;
  NUM_OVERLOAD  : 1;
  NUM_DOORBELLS : 3;
  NUM_SLOTS     : 2;
  LOOKUP_STAGES : 4;
  NUM_BYTES     : 2;
  LIMIT         : 1;
  DRAIN_LIMIT   : 24;

  -- Each switch brings back a rule that the current rules replaced, and a
  -- run with it set must fail. OLD_TICK_RULE fails only together with
  -- OLD_DISCARD_RULE at the checked sizes, because discard aging that stops
  -- while tlp_ready is low also covers its case.
  OLD_OFFER_RULE   : false;
  OLD_ADMISSION    : false;
  OLD_SLOT_CREDIT  : false;
  OLD_TICK_RULE    : false;
  OLD_FULL_LIST    : false;
  OLD_DISCARD_RULE : false;
  ALLOC_WINS       : false;

  -- OLD_OVERLOAD_FLAG sets the overload flag at every overload flush and
  -- keeps no overload list, the rule before the list. It drops no late piece
  -- and fails only the check on good doorbells, which needs a list of
  -- NUM_LINES entries. NO_OVERLOAD_FLAG keeps the list without the flag, so
  -- a line that finds the list full is not recorded.
  OLD_OVERLOAD_FLAG : false;
  NO_OVERLOAD_FLAG  : false;

  -- The check that a late piece never reaches a context can be switched off
  -- to let a fault show at the buffer write.
  LATE_PIECE_CHECK : true;

  -- A mutation puts a known fault into the block so that each property is
  -- seen to fail. 1 ordering ignores the same-queue matrix, 2 the select
  -- stage takes the queue of the lowest valid context, 3 the tick stops
  -- while any context is complete, 4 a flush lists the whole line as
  -- missing, 5 a beat never hits, 6 an overload drop leaves the age of its
  -- list entry alone, 8 there is no overload flush, 9 an overload drop
  -- leaves the flag's age alone. 7 makes the overload flush ignore
  -- tlp_ready, which no property detects, since the credit only limits the
  -- doorbells dropped. 10 makes a beat miss the pending line, which no
  -- property detected at the stall size.
  MUTATION         : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  Context  : 0..NUM_CONTEXTS-1;
  Entry    : 0..NUM_DISCARD-1;
  Stage    : 0..LOOKUP_STAGES-1;
  ByteLane : 0..NUM_BYTES-1;
  Split    : 0..NUM_BYTES-1;
  Piece    : 0..1;
  Count    : 0..LIMIT;
  Queue    : scalarset(NUM_QUEUES);
  Line     : scalarset(NUM_LINES);
  Doorbell : scalarset(NUM_DOORBELLS);
  Mask     : array[ByteLane] of boolean;
  Bytes    : array[ByteLane] of Doorbell;
  Matrix   : array[Context] of array[Context] of boolean;

  Outcome  : enum { D_PENDING, D_DELIVERED, D_DROPPED };

  BeatRec : record
    valid    : boolean;
    doorbell : Doorbell;
    piece    : Piece;
    ticked   : boolean;
  end;

  -- owner is the reference copy of the bytes merged so far
  ContextRec : record
    valid    : boolean;
    complete : boolean;
    line     : Line;
    queue    : Queue;
    mask     : Mask;
    count    : Count;
    owner    : Bytes;
  end;

  DiscardRec : record
    valid   : boolean;
    line    : Line;
    missing : Mask;
    aged    : boolean;
    flushed : Doorbell;
  end;

  -- overload list, one entry per line tag
  ListRec : record
    valid : boolean;
    aged  : boolean;
  end;

  PendingRec : record
    valid : boolean;
    line  : Line;
  end;

  WriteRec : record
    valid    : boolean;
    context  : Context;
    doorbell : Doorbell;
    mask     : Mask;
  end;

  OrderRec : record
    valid   : boolean;
    context : Context;
    queue   : Queue;
  end;

  SlotRec : record
    valid : boolean;
    data  : Bytes;
    queue : Queue;
  end;

  OfferRec : record
    valid   : boolean;
    context : Context;
  end;

  DoorbellRec : record
    live      : boolean;
    line      : Line;
    split     : Split;
    presented : 0..2;
    overdue   : boolean;
    arrived   : boolean;
    outcome   : Outcome;
    older     : array[Doorbell] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- merge stage tables
  ctx        : array[Context] of ContextRec;
  age        : Matrix;
  same_queue : Matrix;
  offer      : OfferRec;
  discard    : array[Entry] of DiscardRec;
  ra         : array[Context] of Bytes;

  -- pipeline registers
  tlp_ready  : boolean;
  lookup     : array[Stage] of BeatRec;
  write_st   : WriteRec;
  select_st  : OrderRec;
  read_st    : OrderRec;
  slot_st    : SlotRec;

  -- submission buffer slots written and not popped
  sb_filled  : 0..NUM_SLOTS;

  -- environment and reference
  head       : BeatRec;
  bell       : array[Doorbell] of DoorbellRec;
  page       : array[Line] of Queue;
  closed     : boolean;

  overload_list : array[Line] of ListRec;
  pending       : PendingRec;
  overload      : boolean;
  overload_aged : boolean;

-- ============================================================================
-- Doorbells
-- ============================================================================

function pieces(d : Doorbell) : 1..2;
begin
  if bell[d].split = 0 then
    return 1;
  end;
  return 2;
end;

function piece_mask(d : Doorbell; n : Piece) : Mask;
var m : Mask;
begin
  for b : ByteLane do
    m[b] := bell[d].split = 0 | (b < bell[d].split) = (n = 0);
  end;
  return m;
end;

function line_unpresented(l : Line) : boolean;
begin
  return exists d : Doorbell do
    bell[d].live & bell[d].line = l & bell[d].presented < pieces(d)
  endexists;
end;

function overdue_rest() : boolean;
begin
  return exists d : Doorbell do
    bell[d].live & bell[d].presented < pieces(d) & bell[d].overdue
  endexists;
end;

-- first piece accepted, rest not yet presented
function rest_due() : boolean;
begin
  return exists d : Doorbell do
    bell[d].live & bell[d].presented < pieces(d)
    & !(bell[d].presented = 1 & head.valid & head.doorbell = d)
  endexists;
end;

function row_pending(c : Context) : boolean;
begin
  return ctx[c].valid
    | (select_st.valid & select_st.context = c)
    | (read_st.valid & read_st.context = c);
end;

function in_flight(d : Doorbell) : boolean;
begin
  return (head.valid & head.doorbell = d)
    | (exists s : Stage do lookup[s].valid & lookup[s].doorbell = d endexists)
    | (write_st.valid & write_st.doorbell = d)
    | (exists c : Context do
         exists b : ByteLane do
           (ctx[c].valid & !isundefined(ctx[c].owner[b]) & ctx[c].owner[b] = d)
           | (row_pending(c) & !isundefined(ra[c][b]) & ra[c][b] = d)
         endexists
       endexists)
    | (slot_st.valid & exists b : ByteLane do
         !isundefined(slot_st.data[b]) & slot_st.data[b] = d
       endexists)
    | (exists e : Entry do discard[e].valid & discard[e].flushed = d endexists);
end;

-- ============================================================================
-- Tables
-- ============================================================================

function free_count() : 0..NUM_CONTEXTS;
var n : 0..NUM_CONTEXTS;
begin
  n := 0;
  for c : Context do
    if !ctx[c].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function eligible(c : Context) : boolean;
begin
  if !ctx[c].valid | !ctx[c].complete then
    return false;
  end;
  if MUTATION = 1 then
    return true;
  end;
  return !exists x : Context do age[c][x] & same_queue[c][x] endexists;
end;

function oldest_eligible(c : Context) : boolean;
begin
  return eligible(c) & !exists x : Context do age[c][x] & eligible(x) endexists;
end;

function writes_in_flight() : 0..3;
var n : 0..3;
begin
  n := 0;
  if select_st.valid then n := n + 1; end;
  if read_st.valid then n := n + 1; end;
  if slot_st.valid then n := n + 1; end;
  return n;
end;

function slot_credit() : boolean;
var seen_free : 0..NUM_SLOTS;
begin
  seen_free := NUM_SLOTS - sb_filled;
  if OLD_SLOT_CREDIT then
    return seen_free > 0;
  end;
  return seen_free > writes_in_flight();
end;

function slot_wait() : boolean;
begin
  if MUTATION = 3 then
    return exists c : Context do ctx[c].valid & ctx[c].complete endexists;
  end;
  return !slot_credit() & exists c : Context do eligible(c) endexists;
end;

function entry_free() : boolean;
begin
  return exists e : Entry do !discard[e].valid endexists;
end;

function lines_listed() : 0..NUM_LINES;
var n : 0..NUM_LINES;
begin
  n := 0;
  for l : Line do
    if overload_list[l].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- An overload flush needs a full list and ingress held for credit.
function overload_flush() : boolean;
begin
  return !OLD_DISCARD_RULE & MUTATION != 8 & !entry_free()
    & (!tlp_ready | MUTATION = 7);
end;

function flush_ready() : boolean;
begin
  return (OLD_FULL_LIST | entry_free() | overload_flush())
    & exists c : Context do
        ctx[c].valid & !ctx[c].complete & ctx[c].count = LIMIT
      endexists;
end;

-- Ingress held with nothing in flight, no context about to be freed and
-- tlp_ready staying low at the next edge.
function stalled() : boolean;
begin
  return head.valid & !tlp_ready & free_count() <= 1
    & !write_st.valid & !flush_ready()
    & !exists s : Stage do lookup[s].valid endexists
    & !(slot_credit() & exists c : Context do eligible(c) endexists);
end;

-- A tick period is far longer than the pipeline, so a beat sees at most one
-- tick between the port and the merge stage, and the controller presents
-- the rest of a split doorbell before the next tick unless ingress is
-- stalled.
--
-- One tick stands for both prescalers. The context counts advance unless an
-- eligible context waits for a slot, and the discard entries, the listed
-- lines and the flag age only in a cycle with tlp_ready high. A tick in a slot
-- wait is therefore a discard tick alone.
function tick_allowed() : boolean;
begin
  if slot_wait() & !OLD_TICK_RULE & (OLD_DISCARD_RULE | !tlp_ready) then
    return false;
  end;
  if exists s : Stage do lookup[s].valid & lookup[s].ticked endexists then
    return false;
  end;
  return !(rest_due() | head.valid & head.piece = 1) | stalled();
end;

-- ============================================================================
-- Clearing
-- ============================================================================

procedure clear_context(var c : ContextRec);
begin
  c.valid := false;
  c.complete := false;
  undefine c.line;
  undefine c.queue;
  undefine c.mask;
  undefine c.count;
  undefine c.owner;
end;

procedure clear_entry(var e : DiscardRec);
begin
  e.valid := false;
  undefine e.line;
  undefine e.missing;
  undefine e.aged;
  undefine e.flushed;
end;

procedure clear_listed(var e : ListRec);
begin
  e.valid := false;
  undefine e.aged;
end;

procedure clear_beat(var b : BeatRec);
begin
  b.valid := false;
  undefine b.doorbell;
  undefine b.piece;
  undefine b.ticked;
end;

procedure clear_order(var o : OrderRec);
begin
  o.valid := false;
  undefine o.context;
  undefine o.queue;
end;

procedure clear_doorbell(d : Doorbell);
begin
  bell[d].live := false;
  undefine bell[d].line;
  undefine bell[d].split;
  undefine bell[d].presented;
  undefine bell[d].overdue;
  undefine bell[d].arrived;
  undefine bell[d].outcome;
  undefine bell[d].older;
end;

procedure drop_doorbell(d : Doorbell);
begin
  if bell[d].outcome = D_PENDING then
    bell[d].outcome := D_DROPPED;
  end;
end;

-- Release finished doorbells and their order bits. Stale RA bytes of a
-- released doorbell are scrubbed, so a late read shows as undefined data.
procedure settle();
begin
  for d : Doorbell do
    if bell[d].live & bell[d].outcome != D_PENDING
       & bell[d].presented = pieces(d) & !in_flight(d) then
      clear_doorbell(d);
      for c : Context do
        for b : ByteLane do
          if !isundefined(ra[c][b]) & ra[c][b] = d then
            undefine ra[c][b];
          end;
        end;
      end;
    end;
  end;
  for d : Doorbell do
    if bell[d].live then
      for x : Doorbell do
        if !bell[x].live | bell[x].outcome != D_PENDING then
          bell[d].older[x] := false;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- Every register takes its next value from the state before the edge, which
-- the procedure reads from the copies taken at its start.
procedure clock(tick : boolean; pop : boolean);
var p_ctx       : array[Context] of ContextRec;
var p_discard   : array[Entry] of DiscardRec;
var p_ra        : array[Context] of Bytes;
var p_offer     : OfferRec;
var beat        : BeatRec;
var freed       : array[Context] of boolean;
var hit_ctx     : Context;
var hit         : boolean;
var dropped     : boolean;
var selected    : boolean;
var flushing    : boolean;
var flush_ctx   : Context;
var free_e      : boolean;
var entry_new   : Entry;
var line        : Line;
var m           : Mask;
var listed      : boolean;
var inside      : boolean;
var empty       : boolean;
var full        : boolean;
var n           : Context;
var d           : Doorbell;
var credit      : boolean;
var tick_now    : boolean;
var beats       : 0..LOOKUP_STAGES;
var free        : 0..NUM_CONTEXTS;
var p_lookup    : array[Stage] of BeatRec;
var accepted    : boolean;
var counting    : boolean;
var aging       : boolean;
var overload_ok : boolean;
var p_overload  : boolean;
var restarted   : boolean;
var p_list      : array[Line] of ListRec;
var p_pending   : PendingRec;
var on_list     : boolean;
var renewed     : array[Line] of boolean;
begin
  counting := OLD_TICK_RULE | !slot_wait();
  aging := OLD_DISCARD_RULE | tlp_ready;
  overload_ok := overload_flush();
  p_overload := overload;
  restarted := false;
  p_list := overload_list;
  p_pending := pending;
  for l : Line do
    renewed[l] := false;
  end;
  p_ctx := ctx;
  p_discard := discard;
  p_ra := ra;
  p_offer := offer;
  p_lookup := lookup;
  beat := lookup[LOOKUP_STAGES - 1];
  tick_now := tick & tick_allowed();
  credit := slot_credit();
  for c : Context do
    freed[c] := false;
  end;

  -- submission buffer write
  if slot_st.valid then
    assert sb_filled < NUM_SLOTS "slot write without a free slot";
    d := slot_st.data[0];
    for b : ByteLane do
      assert slot_st.data[b] = d "spliced doorbell";
    end;
    assert slot_st.queue = page[bell[d].line] "doorbell sent to another queue";
    for x : Doorbell do
      assert !(bell[d].older[x] & page[bell[x].line] = slot_st.queue) "queue order";
    end;
    bell[d].outcome := D_DELIVERED;
    sb_filled := sb_filled + 1;
  end;

  -- queue engine
  if pop & sb_filled > 0 then
    sb_filled := sb_filled - 1;
  end;

  -- slot and read stages
  slot_st.valid := read_st.valid;
  if read_st.valid then
    slot_st.data := p_ra[read_st.context];
    slot_st.queue := read_st.queue;
  else
    undefine slot_st.data;
    undefine slot_st.queue;
  end;
  read_st := select_st;

  -- match
  hit := false;
  dropped := false;
  listed := false;
  if beat.valid then
    line := bell[beat.doorbell].line;
    m := piece_mask(beat.doorbell, beat.piece);
    for e : Entry do
      if p_discard[e].valid & p_discard[e].line = line then
        listed := true;
        inside := forall b : ByteLane do !m[b] | p_discard[e].missing[b] endforall;
        if inside then
          assert p_discard[e].flushed = beat.doorbell "discard drops a live doorbell";
          dropped := true;
          empty := true;
          for b : ByteLane do
            if m[b] then
              discard[e].missing[b] := false;
            end;
            if discard[e].missing[b] then
              empty := false;
            end;
          end;
          if empty then
            clear_entry(discard[e]);
          end;
        else
          clear_entry(discard[e]);
        end;
      end;
    end;
    if !dropped then
      for c : Context do
        if p_ctx[c].valid & !p_ctx[c].complete & p_ctx[c].line = line
           & MUTATION != 5 then
          hit := true;
          hit_ctx := c;
        end;
      end;
      -- Overload drop of a part line that hits nothing. The pending line of
      -- last cycle's overload flush counts as listed.
      on_list := p_list[line].valid
                 | (p_pending.valid & p_pending.line = line & MUTATION != 10);
      if (p_overload | on_list) & !hit & !listed
         & !(forall b : ByteLane do m[b] endforall) then
        if NUM_OVERLOAD >= NUM_LINES then
          assert on_list | bell[beat.doorbell].outcome != D_PENDING
            "good doorbell dropped on an unlisted line";
        end;
        dropped := true;
        drop_doorbell(beat.doorbell);
        if p_list[line].valid & MUTATION != 6 then
          overload_list[line].aged := false;
          renewed[line] := true;
        end;
        if p_overload & MUTATION != 9 then
          overload_aged := false;
          restarted := true;
        end;
      end;
    end;
    if !dropped & LATE_PIECE_CHECK then
      assert bell[beat.doorbell].outcome = D_PENDING "late piece reaches a context";
    end;
  end;

  -- ordering selects the oldest eligible context
  selected := false;
  if credit then
    for c : Context do
      if !selected & oldest_eligible(c) then
        selected := true;
        select_st.valid := true;
        select_st.context := c;
        select_st.queue := p_ctx[c].queue;
        if MUTATION = 2 then
          for x : Context do
            if p_ctx[x].valid & !exists y : Context do y < x & p_ctx[y].valid endexists then
              select_st.queue := p_ctx[x].queue;
            end;
          end;
        end;
        freed[c] := true;
      end;
    end;
  end;
  if !selected then
    clear_order(select_st);
  end;

  -- Timeout flush, lowest expired context first. A hit this cycle wins, and
  -- a dropped beat holds the flush back so that one record is made per cycle.
  flushing := false;
  free_e := false;
  for e : Entry do
    if !free_e & !p_discard[e].valid then
      free_e := true;
      entry_new := e;
    end;
  end;
  for c : Context do
    if !flushing & p_ctx[c].valid & !p_ctx[c].complete & p_ctx[c].count = LIMIT
       & !(hit & hit_ctx = c) & !dropped then
      flushing := true;
      flush_ctx := c;
    end;
  end;
  if flushing & !free_e & !OLD_FULL_LIST & !overload_ok then
    flushing := false;
  end;
  if flushing & !free_e & !OLD_FULL_LIST & OLD_OVERLOAD_FLAG then
    overload := true;
    overload_aged := false;
    restarted := true;
  end;

  -- The line of an overload flush waits one cycle in the pending register.
  -- It then restarts its entry or takes a free one, and only a new line
  -- that finds the list full sets the flag.
  if p_pending.valid then
    if p_list[p_pending.line].valid then
      overload_list[p_pending.line].aged := false;
      renewed[p_pending.line] := true;
    elsif lines_listed() < NUM_OVERLOAD then
      overload_list[p_pending.line].valid := true;
      overload_list[p_pending.line].aged := false;
      renewed[p_pending.line] := true;
    elsif !NO_OVERLOAD_FLAG then
      overload := true;
      overload_aged := false;
      restarted := true;
    end;
  end;
  if flushing & !free_e & !OLD_FULL_LIST & !OLD_OVERLOAD_FLAG then
    pending.valid := true;
    pending.line := p_ctx[flush_ctx].line;
  else
    pending.valid := false;
    undefine pending.line;
  end;
  if flushing then
    if free_e then
      discard[entry_new].valid := true;
      discard[entry_new].line := p_ctx[flush_ctx].line;
      for b : ByteLane do
        discard[entry_new].missing[b] := !p_ctx[flush_ctx].mask[b] | MUTATION = 4;
        if p_ctx[flush_ctx].mask[b] then
          discard[entry_new].flushed := p_ctx[flush_ctx].owner[b];
        end;
      end;
      discard[entry_new].aged := false;
    end;
    for b : ByteLane do
      if p_ctx[flush_ctx].mask[b] then
        drop_doorbell(p_ctx[flush_ctx].owner[b]);
      end;
    end;
    freed[flush_ctx] := true;
  end;

  -- free selected and flushed contexts, clear their columns
  for c : Context do
    if freed[c] then
      clear_context(ctx[c]);
      for x : Context do
        age[x][c] := false;
        same_queue[x][c] := false;
        age[c][x] := false;
        same_queue[c][x] := false;
      end;
    end;
  end;

  -- RA write of the beat merged at the last edge
  if write_st.valid then
    for b : ByteLane do
      if write_st.mask[b] then
        ra[write_st.context][b] := write_st.doorbell;
      end;
    end;
  end;

  -- merge, a hit or the offered context
  clear_beat(lookup[LOOKUP_STAGES - 1]);
  write_st.valid := false;
  undefine write_st.context;
  undefine write_st.doorbell;
  undefine write_st.mask;
  if beat.valid & !dropped then
    if hit then
      n := hit_ctx;
      ctx[n].count := 0;
    else
      assert offer.valid & !p_ctx[offer.context].valid & !freed[offer.context]
        "miss without a free context";
      n := offer.context;
      ctx[n].valid := true;
      ctx[n].complete := false;
      ctx[n].line := line;
      ctx[n].queue := page[line];
      ctx[n].count := 0;
      undefine ctx[n].owner;
      for b : ByteLane do
        ctx[n].mask[b] := false;
      end;
      for x : Context do
        age[n][x] := p_ctx[x].valid & (ALLOC_WINS | !freed[x]) & x != n;
        same_queue[n][x] := age[n][x] & p_ctx[x].queue = page[line];
      end;
    end;
    for b : ByteLane do
      if m[b] then
        ctx[n].mask[b] := true;
        ctx[n].owner[b] := beat.doorbell;
      end;
    end;
    full := forall b : ByteLane do ctx[n].mask[b] endforall;
    if full then
      for b : ByteLane do
        assert ctx[n].owner[b] = beat.doorbell "spliced doorbell";
      end;
    end;
    ctx[n].complete := full;
    write_st.valid := true;
    write_st.context := n;
    write_st.doorbell := beat.doorbell;
    write_st.mask := m;
  end;

  -- tick of counts and discard entries
  if tick_now then
    for x : Doorbell do
      if bell[x].live & bell[x].presented < pieces(x) then
        bell[x].overdue := true;
      end;
    end;
    for c : Context do
      if counting & ctx[c].valid & !ctx[c].complete & p_ctx[c].valid
         & !(hit & hit_ctx = c) & ctx[c].count < LIMIT then
        ctx[c].count := ctx[c].count + 1;
      end;
    end;
    for e : Entry do
      if aging & discard[e].valid & p_discard[e].valid then
        if discard[e].aged then
          clear_entry(discard[e]);
        else
          discard[e].aged := true;
        end;
      end;
    end;
    for l : Line do
      if aging & p_list[l].valid & !renewed[l] then
        if p_list[l].aged then
          clear_listed(overload_list[l]);
        else
          overload_list[l].aged := true;
        end;
      end;
    end;
    if aging & p_overload & !restarted then
      if overload_aged then
        overload := false;
        overload_aged := false;
      else
        overload_aged := true;
      end;
    end;
    for t : Stage do
      if lookup[t].valid then
        lookup[t].ticked := true;
      end;
    end;
  end;

  -- offer register
  offer.valid := false;
  undefine offer.context;
  for c : Context do
    if !offer.valid & !p_ctx[c].valid
       & (OLD_OFFER_RULE | !(p_offer.valid & p_offer.context = c)) then
      offer.valid := true;
      offer.context := c;
    end;
  end;

  -- lookup pipeline and port
  for s : Stage do
    if s < LOOKUP_STAGES - 1 then
      lookup[LOOKUP_STAGES - 1 - s] := lookup[LOOKUP_STAGES - 2 - s];
    end;
  end;
  accepted := head.valid & tlp_ready;
  if accepted then
    lookup[0] := head;
    lookup[0].ticked := false;
    d := head.doorbell;
    if !bell[d].arrived then
      bell[d].arrived := true;
      for x : Doorbell do
        bell[d].older[x] := x != d & bell[x].live & bell[x].arrived
                            & bell[x].outcome = D_PENDING;
      end;
    end;
    clear_beat(head);
  else
    clear_beat(lookup[0]);
  end;

  -- Admission is registered from the state before the edge. The free
  -- contexts less the offered one must exceed the beats in the lookup, the
  -- beat accepted at this edge and the one that may be accepted at the next.
  beats := 0;
  for s : Stage do
    if p_lookup[s].valid then
      beats := beats + 1;
    end;
  end;
  free := 0;
  for c : Context do
    if !p_ctx[c].valid then
      free := free + 1;
    end;
  end;
  if OLD_ADMISSION then
    tlp_ready := free > beats;
  else
    tlp_ready := free > beats + 1 + (accepted ? 1 : 0);
  end;

  settle();
end;

-- ============================================================================
-- Pages and doorbells
-- ============================================================================

ruleset l : Line; q : Queue do
  rule "program page"
    isundefined(page[l])
  ==>
  begin
    page[l] := q;
  end;
end;

-- A line presents one doorbell at a time, so pieces of one line keep their
-- order while lines interleave freely. Pieces come in address order here;
-- the message model covers the other order. A rest held back over a tick
-- was sent before any later doorbell, so it is presented first.
ruleset d : Doorbell; l : Line; s : Split do
  rule "send doorbell"
    !closed & !head.valid & !bell[d].live & !overdue_rest()
    & !isundefined(page[l]) & !line_unpresented(l)
  ==>
  begin
    bell[d].live := true;
    bell[d].line := l;
    bell[d].split := s;
    bell[d].presented := 1;
    if s != 0 then
      bell[d].overdue := false;
    end;
    bell[d].arrived := false;
    bell[d].outcome := D_PENDING;
    for x : Doorbell do
      bell[d].older[x] := false;
    end;
    head.valid := true;
    head.doorbell := d;
    head.piece := 0;
  end;
end;

ruleset d : Doorbell do
  rule "present rest"
    !head.valid & bell[d].live & bell[d].presented < pieces(d)
  ==>
  begin
    head.valid := true;
    head.doorbell := d;
    head.piece := bell[d].presented;
    bell[d].presented := bell[d].presented + 1;
    undefine bell[d].overdue;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset tick : boolean; pop : boolean do
  rule "core clock"
    !closed & (!tick | tick_allowed()) & (!pop | sb_filled > 0)
  ==>
  begin
    clock(tick, pop);
  end;
end;

-- ============================================================================
-- Drain
-- ============================================================================

function idle() : boolean;
begin
  return !head.valid & !write_st.valid & !select_st.valid & !read_st.valid
    & !slot_st.valid & sb_filled = 0
    & (forall s : Stage do !lookup[s].valid endforall)
    & (forall c : Context do !ctx[c].valid endforall)
    & (forall e : Entry do !discard[e].valid endforall)
    & (forall d : Doorbell do !bell[d].live endforall)
    & (forall l : Line do !overload_list[l].valid endforall)
    & !pending.valid & !overload;
end;

function ownership() : boolean;
begin
  return forall a : Context do forall b : Context do
    a = b
    | !(ctx[a].valid & !ctx[a].complete & ctx[b].valid & !ctx[b].complete
        & ctx[a].line = ctx[b].line)
      & !(ctx[a].valid & ctx[b].valid
          & exists x : ByteLane do exists y : ByteLane do
              !isundefined(ctx[a].owner[x]) & !isundefined(ctx[b].owner[y])
              & ctx[a].owner[x] = ctx[b].owner[y]
            endexists endexists)
  endforall endforall;
end;

procedure present_rest();
var done : boolean;
begin
  done := false;
  for d : Doorbell do
    if !done & bell[d].live & bell[d].presented < pieces(d) then
      head.valid := true;
      head.doorbell := d;
      head.piece := bell[d].presented;
      bell[d].presented := bell[d].presented + 1;
      undefine bell[d].overdue;
      done := true;
    end;
  end;
end;

-- From any state traffic stops. The rest of each split doorbell is still
-- presented, the queue engine pops every cycle and the tick comes whenever
-- it may. The block must then be empty within DRAIN_LIMIT cycles.
rule "stop traffic and drain"
  !closed
==>
begin
  for i : 1..DRAIN_LIMIT do
    if !idle() then
      if !head.valid & rest_due() then
        present_rest();
      end;
      clock(tick_allowed(), sb_filled > 0);
      assert ownership() "one owner per line and doorbell";
    end;
  end;
  assert idle() "drains when traffic stops";
  closed := true;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate
begin
  for c : Context do
    clear_context(ctx[c]);
    for x : Context do
      age[c][x] := false;
      same_queue[c][x] := false;
    end;
  end;
  undefine ra;
  offer.valid := false;
  undefine offer.context;
  for e : Entry do
    clear_entry(discard[e]);
  end;
  tlp_ready := false;
  for s : Stage do
    clear_beat(lookup[s]);
  end;
  write_st.valid := false;
  undefine write_st.context;
  undefine write_st.doorbell;
  undefine write_st.mask;
  clear_order(select_st);
  clear_order(read_st);
  slot_st.valid := false;
  undefine slot_st.data;
  undefine slot_st.queue;
  sb_filled := 0;
  clear_beat(head);
  for d : Doorbell do
    clear_doorbell(d);
  end;
  undefine page;
  closed := false;
  for l : Line do
    clear_listed(overload_list[l]);
  end;
  pending.valid := false;
  undefine pending.line;
  overload := false;
  overload_aged := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one owner per line and doorbell"
  ownership();
