-- ============================================================================
-- reasm_msg.m    doorbell reassembly and queue order, message level
-- ============================================================================

-- ============================================================================
-- Sizes and rule selection
-- ============================================================================

const
  NUM_CONTEXTS  : 3;
  NUM_QUEUES    : 2;
  NUM_LINES     : 2;
  NUM_DISCARD   : 2;
  NUM_OVERLOAD  : 1;
  NUM_DOORBELLS : 3;
  NUM_SLOTS     : 1;
  PORT_DEPTH    : 2;
  PIPE_DEPTH    : 1;
  NUM_BYTES     : 2;
  LIMIT         : 2;
  DRAIN_LIMIT   : 24;

  -- Each switch brings back a rule that the current rules replaced, and a
  -- run with it set must fail. OLD_TICK_RULE fails only together with
  -- OLD_DISCARD_RULE at the checked sizes, because discard aging that stops
  -- while the credit holds ingress also covers its case.
  OLD_TICK_RULE     : false;
  OLD_FULL_LIST     : false;
  OLD_DISCARD_RULE  : false;
  NO_DISCARD_LIST   : false;
  NO_TABLE_TOKEN    : false;
  TOKEN_KEEPS_ENTRY : false;
  UNGUARDED_TABLE   : false;

  -- OLD_OVERLOAD_FLAG sets the overload flag at every overload flush and
  -- keeps no overload list, the rule before the list. It drops no late piece
  -- and fails only the check on good doorbells, which needs a list of
  -- NUM_LINES entries. NO_OVERLOAD_FLAG keeps the list without the flag, so
  -- a line that finds the list full is not recorded.
  OLD_OVERLOAD_FLAG : false;
  NO_OVERLOAD_FLAG  : false;

  -- Table writes after the first one to each page, and the check that a
  -- late piece never reaches a context, can be switched off to shorten a
  -- run or to let a fault show at submission.
  TABLE_TRAFFIC     : true;
  LATE_PIECE_CHECK  : true;

  -- A mutation puts a known fault into the block so that each property is
  -- seen to fail. 1 ordering ignores the same-queue rule, 2 a beat never
  -- hits, 3 admission ignores the context credit, 4 submission reads the
  -- queue from the page table, 5 the tick stops while any context is
  -- complete, 6 an overload drop leaves the age of its list entry alone, 8
  -- there is no overload flush, 9 an overload drop leaves the flag's age
  -- alone. 7 makes the overload flush ignore the credit, which no property
  -- detects, since the credit only limits the doorbells dropped.
  MUTATION          : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  Context  : scalarset(NUM_CONTEXTS);
  Entry    : 0..NUM_DISCARD-1;
  PortSlot : 0..PORT_DEPTH-1;
  PipeSlot : 0..PIPE_DEPTH-1;
  ByteLane : 0..NUM_BYTES-1;
  Split    : 0..NUM_BYTES-1;
  Piece    : 0..1;
  Count    : 0..LIMIT;
  Queue    : scalarset(NUM_QUEUES);
  Line     : scalarset(NUM_LINES);
  Doorbell : scalarset(NUM_DOORBELLS);
  Owner    : scalarset(2);
  Mask     : array[ByteLane] of boolean;

  ContextState : enum { C_FREE, C_OPEN, C_COMPLETE };
  Outcome      : enum { D_PENDING, D_DELIVERED, D_DROPPED };
  ItemKind     : enum { I_BEAT, I_TOKEN };

  ContextRec : record
    state : ContextState;
    line  : Line;
    queue : Queue;
    count : Count;
    data  : array[ByteLane] of Doorbell;
    older : array[Context] of boolean;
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

  PortRec : record
    doorbell : Doorbell;
    piece    : Piece;
  end;

  -- beats use doorbell, piece and queue, tokens use line and all
  Item : record
    kind     : ItemKind;
    doorbell : Doorbell;
    piece    : Piece;
    queue    : Queue;
    line     : Line;
    all      : boolean;
    ticked   : boolean;
  end;

  -- Doorbells are the environment and the reference. Split 0 is a whole
  -- write, otherwise the lanes below split form one piece and the rest the
  -- other, sent first when swap is set.
  DoorbellRec : record
    live      : boolean;
    line      : Line;
    owner     : Owner;
    split     : Split;
    swap      : boolean;
    presented : 0..2;
    overdue   : boolean;
    arrived   : boolean;
    queue     : Queue;
    outcome   : Outcome;
    older     : array[Doorbell] of boolean;
  end;

  PageRec : record
    queue : Queue;
    owner : Owner;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  ctx        : array[Context] of ContextRec;
  discard    : array[Entry] of DiscardRec;
  port       : array[PortSlot] of PortRec;
  port_count : 0..PORT_DEPTH;
  pipe       : array[PipeSlot] of Item;
  pipe_count : 0..PIPE_DEPTH;
  bell       : array[Doorbell] of DoorbellRec;
  page       : array[Line] of PageRec;
  sb_count   : 0..NUM_SLOTS;
  closed     : boolean;
  overload_list : array[Line] of ListRec;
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
var low : boolean;
begin
  for b : ByteLane do
    if bell[d].split = 0 then
      m[b] := true;
    else
      low := (n = 0) != bell[d].swap;
      m[b] := (b < bell[d].split) = low;
    end;
  end;
  return m;
end;

function in_port(d : Doorbell) : boolean;
begin
  return exists s : PortSlot do s < port_count & port[s].doorbell = d endexists;
end;

function in_pipe(d : Doorbell) : boolean;
begin
  return exists s : PipeSlot do
    s < pipe_count & pipe[s].kind = I_BEAT & pipe[s].doorbell = d
  endexists;
end;

function unaccepted(d : Doorbell) : boolean;
begin
  return bell[d].live & (bell[d].presented < pieces(d) | in_port(d));
end;

function rest_unpresented() : boolean;
begin
  return exists d : Doorbell do
    bell[d].live & bell[d].presented < pieces(d)
  endexists;
end;

function overdue_rest() : boolean;
begin
  return exists d : Doorbell do
    bell[d].live & bell[d].presented < pieces(d) & bell[d].overdue
  endexists;
end;

function waiting_at_port(l : Line; o : Owner) : boolean;
begin
  return exists d : Doorbell do
    unaccepted(d) & bell[d].line = l & bell[d].owner = o
  endexists;
end;

function line_unpresented(l : Line) : boolean;
begin
  return exists d : Doorbell do
    bell[d].live & bell[d].line = l & bell[d].presented < pieces(d)
  endexists;
end;

function programmed(l : Line) : boolean;
begin
  return !isundefined(page[l].owner);
end;

-- ============================================================================
-- Contexts and ordering
-- ============================================================================

function is_valid(c : Context) : boolean;
begin
  return ctx[c].state = C_OPEN | ctx[c].state = C_COMPLETE;
end;

function free_contexts() : 0..NUM_CONTEXTS;
var n : 0..NUM_CONTEXTS;
begin
  n := 0;
  for c : Context do
    if ctx[c].state = C_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function beats_in_pipe() : 0..PIPE_DEPTH;
var n : 0..PIPE_DEPTH;
begin
  n := 0;
  for s : PipeSlot do
    if s < pipe_count & pipe[s].kind = I_BEAT then
      n := n + 1;
    end;
  end;
  return n;
end;

-- free contexts less the offered one must exceed the beats in flight
function admission_open() : boolean;
begin
  if MUTATION = 3 then
    return pipe_count < PIPE_DEPTH;
  end;
  return pipe_count < PIPE_DEPTH & free_contexts() > beats_in_pipe() + 1;
end;

-- tlp_ready low for lack of a context
function credit_held() : boolean;
begin
  return free_contexts() <= beats_in_pipe() + 1;
end;

function held(d : Doorbell) : boolean;
begin
  return exists c : Context do
    is_valid(c) & exists b : ByteLane do
      !isundefined(ctx[c].data[b]) & ctx[c].data[b] = d
    endexists
  endexists;
end;

function listed(d : Doorbell) : boolean;
begin
  return exists e : Entry do discard[e].valid & discard[e].flushed = d endexists;
end;

function eligible(c : Context) : boolean;
begin
  if ctx[c].state != C_COMPLETE then
    return false;
  end;
  if MUTATION = 1 then
    return true;
  end;
  for x : Context do
    if x != c & is_valid(x) & ctx[c].older[x] & ctx[x].queue = ctx[c].queue then
      return false;
    end;
  end;
  return true;
end;

function oldest_eligible(c : Context) : boolean;
begin
  if !eligible(c) then
    return false;
  end;
  for x : Context do
    if x != c & eligible(x) & ctx[c].older[x] then
      return false;
    end;
  end;
  return true;
end;

function free_entry_exists() : boolean;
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
  return !OLD_DISCARD_RULE & MUTATION != 8 & !free_entry_exists()
    & (credit_held() | MUTATION = 7);
end;

function flush_room() : boolean;
begin
  return OLD_FULL_LIST | NO_DISCARD_LIST | free_entry_exists() | overload_flush();
end;

function slot_wait() : boolean;
begin
  return sb_count = NUM_SLOTS & exists c : Context do eligible(c) endexists;
end;

function flush_ready() : boolean;
begin
  return flush_room()
    & exists c : Context do ctx[c].state = C_OPEN & ctx[c].count = LIMIT endexists;
end;

-- ============================================================================
-- Time
-- ============================================================================

-- A tick period is far longer than the lookup, a flush or a submission, so
-- these finish between two ticks and an item sees at most one tick in flight.
-- The controller presents the rest of a split doorbell within a tick period
-- of its first piece, and the port drains before the next tick unless
-- admission holds it with nothing in flight.
--
-- One tick stands for both prescalers. The context counts advance unless an
-- eligible context waits for a slot, and the discard entries, the listed
-- lines and the flag age unless the credit holds ingress. A tick in a slot wait
-- is therefore a discard tick alone, and it needs the credit open.
function tick_allowed() : boolean;
var leaving : boolean;
begin
  if MUTATION = 5 & exists c : Context do ctx[c].state = C_COMPLETE endexists then
    return false;
  end;
  leaving := exists c : Context do eligible(c) endexists;
  if leaving & sb_count < NUM_SLOTS then
    return false;
  end;
  if slot_wait() & !OLD_TICK_RULE & (OLD_DISCARD_RULE | credit_held()) then
    return false;
  end;
  if flush_ready() then
    return false;
  end;
  if exists s : PipeSlot do s < pipe_count & pipe[s].ticked endexists then
    return false;
  end;
  if rest_unpresented() & port_count < PORT_DEPTH then
    return false;
  end;
  return !(port_count > 0 & (admission_open() | pipe_count > 0));
end;

-- ============================================================================
-- State changes
-- ============================================================================

procedure clear_context(c : Context);
begin
  for x : Context do
    if is_valid(x) then
      ctx[x].older[c] := false;
    end;
  end;
  ctx[c].state := C_FREE;
  undefine ctx[c].line;
  undefine ctx[c].queue;
  undefine ctx[c].count;
  undefine ctx[c].data;
  for x : Context do
    ctx[c].older[x] := false;
  end;
end;

procedure clear_entry(e : Entry);
begin
  discard[e].valid := false;
  undefine discard[e].line;
  undefine discard[e].missing;
  undefine discard[e].aged;
  undefine discard[e].flushed;
end;

procedure clear_listed(l : Line);
begin
  overload_list[l].valid := false;
  undefine overload_list[l].aged;
end;

procedure clear_doorbell(d : Doorbell);
begin
  bell[d].live := false;
  undefine bell[d].line;
  undefine bell[d].owner;
  undefine bell[d].split;
  undefine bell[d].swap;
  undefine bell[d].presented;
  undefine bell[d].overdue;
  undefine bell[d].arrived;
  undefine bell[d].queue;
  undefine bell[d].outcome;
  undefine bell[d].older;
end;

procedure drop_doorbell(d : Doorbell);
begin
  if bell[d].outcome = D_PENDING then
    bell[d].outcome := D_DROPPED;
  end;
end;

procedure drop_held(c : Context);
begin
  for b : ByteLane do
    if !isundefined(ctx[c].data[b]) then
      drop_doorbell(ctx[c].data[b]);
    end;
  end;
end;

-- release finished doorbells and their order bits
procedure settle();
begin
  for d : Doorbell do
    if bell[d].live & bell[d].outcome != D_PENDING & !unaccepted(d)
       & !in_pipe(d) & !held(d) & !listed(d) then
      clear_doorbell(d);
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

procedure present(d : Doorbell);
begin
  port[port_count].doorbell := d;
  port[port_count].piece := bell[d].presented;
  port_count := port_count + 1;
  bell[d].presented := bell[d].presented + 1;
  if bell[d].presented = pieces(d) then
    undefine bell[d].overdue;
  end;
end;

procedure pop_port();
begin
  for s : PortSlot do
    if s + 1 < port_count then
      port[s] := port[s + 1];
    end;
  end;
  port_count := port_count - 1;
  undefine port[port_count];
end;

procedure push_item(i : Item);
begin
  pipe[pipe_count] := i;
  pipe_count := pipe_count + 1;
end;

procedure pop_item();
begin
  for s : PipeSlot do
    if s + 1 < pipe_count then
      pipe[s] := pipe[s + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure send_token(l : Line; all : boolean);
var i : Item;
begin
  if NO_TABLE_TOKEN then
    return;
  end;
  undefine i;
  i.kind := I_TOKEN;
  if !all then
    i.line := l;
  end;
  i.all := all;
  i.ticked := false;
  push_item(i);
end;

-- ============================================================================
-- Merge stage
-- ============================================================================

procedure merge_token(i : Item);
begin
  for c : Context do
    if ctx[c].state = C_OPEN & (i.all | ctx[c].line = i.line) then
      drop_held(c);
      clear_context(c);
    end;
  end;
  if !TOKEN_KEEPS_ENTRY then
    for e : Entry do
      if discard[e].valid & (i.all | discard[e].line = i.line) then
        clear_entry(e);
      end;
    end;
  end;
  for l : Line do
    if i.all | l = i.line then
      clear_listed(l);
    end;
  end;
end;

procedure merge_beat(i : Item);
var l : Line;
var m : Mask;
var inside : boolean;
var empty : boolean;
var listed_line : boolean;
var hit : boolean;
var found : boolean;
var full : boolean;
var n : Context;
begin
  l := bell[i.doorbell].line;
  m := piece_mask(i.doorbell, i.piece);

  -- discard list
  listed_line := false;
  for e : Entry do
    if discard[e].valid & discard[e].line = l then
      listed_line := true;
      inside := forall b : ByteLane do !m[b] | discard[e].missing[b] endforall;
      if inside then
        assert discard[e].flushed = i.doorbell "discard drops a live doorbell";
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
          clear_entry(e);
        end;
        return;
      end;
      clear_entry(e);
    end;
  end;

  -- overload drop of a part line that hits nothing
  if (overload | overload_list[l].valid) & !listed_line
     & !(forall b : ByteLane do m[b] endforall)
     & !exists c : Context do ctx[c].state = C_OPEN & ctx[c].line = l endexists then
    if NUM_OVERLOAD >= NUM_LINES then
      assert overload_list[l].valid | bell[i.doorbell].outcome != D_PENDING
        "good doorbell dropped on an unlisted line";
    end;
    drop_doorbell(i.doorbell);
    if overload_list[l].valid & MUTATION != 6 then
      overload_list[l].aged := false;
    end;
    if overload & MUTATION != 9 then
      overload_aged := false;
    end;
    return;
  end;

  if LATE_PIECE_CHECK then
    assert bell[i.doorbell].outcome = D_PENDING "late piece reaches a context";
  end;

  -- hit
  hit := false;
  for c : Context do
    if ctx[c].state = C_OPEN & ctx[c].line = l & MUTATION != 2 then
      hit := true;
      for b : ByteLane do
        if m[b] then
          ctx[c].data[b] := i.doorbell;
        end;
      end;
      ctx[c].count := 0;
      full := forall b : ByteLane do !isundefined(ctx[c].data[b]) endforall;
      if full then
        for b : ByteLane do
          assert ctx[c].data[b] = i.doorbell "spliced doorbell";
        end;
        ctx[c].state := C_COMPLETE;
      end;
    end;
  end;
  if hit then
    return;
  end;

  -- miss
  assert free_contexts() > 0 "miss without a free context";
  found := false;
  for c : Context do
    if !found & ctx[c].state = C_FREE then
      n := c;
      found := true;
    end;
  end;
  for x : Context do
    ctx[n].older[x] := x != n & is_valid(x);
  end;
  ctx[n].line := l;
  ctx[n].queue := i.queue;
  ctx[n].count := 0;
  for b : ByteLane do
    if m[b] then
      ctx[n].data[b] := i.doorbell;
    end;
  end;
  full := forall b : ByteLane do !isundefined(ctx[n].data[b]) endforall;
  if full then
    ctx[n].state := C_COMPLETE;
  else
    ctx[n].state := C_OPEN;
  end;
end;

-- ============================================================================
-- Doorbells and table writes
-- ============================================================================

-- A line presents one doorbell at a time, so pieces of one line keep their
-- order while lines interleave freely. A rest held back over a tick was sent
-- before any later doorbell, so it is presented first.
ruleset d : Doorbell; l : Line; s : Split; w : boolean do
  rule "send doorbell"
    !closed & !bell[d].live & !(s = 0 & w) & programmed(l)
    & !line_unpresented(l) & port_count < PORT_DEPTH & !overdue_rest()
  ==>
  begin
    bell[d].live := true;
    bell[d].line := l;
    bell[d].owner := page[l].owner;
    bell[d].split := s;
    bell[d].swap := w;
    bell[d].presented := 0;
    bell[d].overdue := false;
    bell[d].arrived := false;
    bell[d].outcome := D_PENDING;
    for x : Doorbell do
      bell[d].older[x] := false;
    end;
    present(d);
  end;
end;

ruleset d : Doorbell do
  rule "present rest"
    !closed & bell[d].live & bell[d].presented < pieces(d) & port_count < PORT_DEPTH
  ==>
  begin
    present(d);
  end;
end;

-- A table write may admit a requester to a page only while no doorbell of
-- that requester to the page waits at the port.
ruleset l : Line; q : Queue; o : Owner do
  rule "page table write"
    !closed & pipe_count < PIPE_DEPTH & (TABLE_TRAFFIC | !programmed(l))
    & (UNGUARDED_TABLE | !waiting_at_port(l, o))
  ==>
  begin
    page[l].queue := q;
    page[l].owner := o;
    send_token(l, false);
  end;
end;

ruleset o : Owner do
  rule "interface table write"
    !closed & pipe_count < PIPE_DEPTH & TABLE_TRAFFIC
    & forall l : Line do programmed(l) endforall
    & (UNGUARDED_TABLE | forall l : Line do !waiting_at_port(l, o) endforall)
  ==>
  var t : Line;
  begin
    for l : Line do
      page[l].owner := o;
      t := l;
    end;
    send_token(t, true);
  end;
end;

-- ============================================================================
-- Port, merge, timeout, submission
-- ============================================================================

procedure accept_beat();
var i : Item;
var d : Doorbell;
var l : Line;
begin
  d := port[0].doorbell;
  l := bell[d].line;
  undefine i;
  i.kind := I_BEAT;
  i.doorbell := d;
  i.piece := port[0].piece;
  i.queue := page[l].queue;
  i.ticked := false;
  pop_port();
  if bell[d].owner != page[l].owner then
    -- lookup drop, the requester no longer owns the page
    drop_doorbell(d);
  else
    if !bell[d].arrived then
      bell[d].arrived := true;
      bell[d].queue := page[l].queue;
      for x : Doorbell do
        bell[d].older[x] := x != d & bell[x].live & bell[x].arrived
                            & bell[x].outcome = D_PENDING;
      end;
    end;
    push_item(i);
  end;
  settle();
end;

procedure merge();
var i : Item;
begin
  i := pipe[0];
  pop_item();
  if i.kind = I_TOKEN then
    merge_token(i);
  else
    merge_beat(i);
  end;
  settle();
end;

procedure tick();
var counting : boolean;
var aging : boolean;
begin
  counting := OLD_TICK_RULE | !slot_wait();
  aging := OLD_DISCARD_RULE | !credit_held();
  for d : Doorbell do
    if bell[d].live & bell[d].presented < pieces(d) then
      bell[d].overdue := true;
    end;
  end;
  for s : PipeSlot do
    if s < pipe_count then
      pipe[s].ticked := true;
    end;
  end;
  for c : Context do
    if counting & ctx[c].state = C_OPEN & ctx[c].count < LIMIT then
      ctx[c].count := ctx[c].count + 1;
    end;
  end;
  for e : Entry do
    if aging & discard[e].valid then
      if discard[e].aged then
        clear_entry(e);
      else
        discard[e].aged := true;
      end;
    end;
  end;
  for l : Line do
    if aging & overload_list[l].valid then
      if overload_list[l].aged then
        clear_listed(l);
      else
        overload_list[l].aged := true;
      end;
    end;
  end;
  if aging & overload then
    if overload_aged then
      overload := false;
      overload_aged := false;
    else
      overload_aged := true;
    end;
  end;
  settle();
end;

-- The line of an overload flush is listed, or its entry restarted, and only
-- a new line that finds the list full sets the flag.
procedure list_line(l : Line);
begin
  if OLD_OVERLOAD_FLAG then
    overload := true;
    overload_aged := false;
  elsif overload_list[l].valid then
    overload_list[l].aged := false;
  elsif lines_listed() < NUM_OVERLOAD then
    overload_list[l].valid := true;
    overload_list[l].aged := false;
  elsif !NO_OVERLOAD_FLAG then
    overload := true;
    overload_aged := false;
  end;
end;

function may_flush(c : Context) : boolean;
begin
  return ctx[c].state = C_OPEN & ctx[c].count = LIMIT & flush_room();
end;

procedure flush(c : Context);
var found : boolean;
var first : Doorbell;
begin
  undefine first;
  for b : ByteLane do
    if !isundefined(ctx[c].data[b]) then
      first := ctx[c].data[b];
    end;
  end;
  found := NO_DISCARD_LIST;
  for e : Entry do
    if !found & !discard[e].valid then
      discard[e].valid := true;
      discard[e].line := ctx[c].line;
      for b : ByteLane do
        discard[e].missing[b] := isundefined(ctx[c].data[b]);
      end;
      discard[e].aged := false;
      discard[e].flushed := first;
      found := true;
    end;
  end;
  if !found & !OLD_FULL_LIST then
    list_line(ctx[c].line);
  end;
  drop_held(c);
  clear_context(c);
  settle();
end;

function may_submit(c : Context) : boolean;
begin
  return sb_count < NUM_SLOTS & oldest_eligible(c);
end;

procedure submit(c : Context);
var d : Doorbell;
var q : Queue;
begin
  d := ctx[c].data[0];
  for b : ByteLane do
    assert ctx[c].data[b] = d "spliced doorbell";
  end;
  q := ctx[c].queue;
  if MUTATION = 4 then
    q := page[ctx[c].line].queue;
  end;
  assert q = bell[d].queue "doorbell sent to another queue";
  for x : Doorbell do
    assert !(bell[d].older[x] & bell[x].queue = bell[d].queue) "queue order";
  end;
  bell[d].outcome := D_DELIVERED;
  clear_context(c);
  sb_count := sb_count + 1;
  settle();
end;

rule "accept beat"
  !closed & port_count > 0 & admission_open()
==>
begin
  accept_beat();
end;

rule "merge"
  !closed & pipe_count > 0
==>
begin
  merge();
end;

rule "tick"
  !closed & tick_allowed()
==>
begin
  tick();
end;

-- Context numbers are symmetric here, so any free context takes a miss and
-- any expired context may go first.
ruleset c : Context do
  rule "timeout flush"
    !closed & may_flush(c)
  ==>
  begin
    flush(c);
  end;
end;

ruleset c : Context do
  rule "submit"
    !closed & may_submit(c)
  ==>
  begin
    submit(c);
  end;
end;

rule "queue engine pop"
  !closed & sb_count > 0
==>
begin
  sb_count := sb_count - 1;
end;

-- ============================================================================
-- Drain
-- ============================================================================

function idle() : boolean;
begin
  return port_count = 0 & pipe_count = 0 & sb_count = 0
    & (forall c : Context do ctx[c].state = C_FREE endforall)
    & (forall d : Doorbell do !bell[d].live endforall)
    & (forall e : Entry do !discard[e].valid endforall)
    & (forall l : Line do !overload_list[l].valid endforall)
    & !overload;
end;

function ownership() : boolean;
begin
  return forall a : Context do forall b : Context do
    a = b
    | !(ctx[a].state = C_OPEN & ctx[b].state = C_OPEN & ctx[a].line = ctx[b].line)
      & !(is_valid(a) & is_valid(b)
          & exists x : ByteLane do exists y : ByteLane do
              !isundefined(ctx[a].data[x]) & !isundefined(ctx[b].data[y])
              & ctx[a].data[x] = ctx[b].data[y]
            endexists endexists)
  endforall endforall;
end;

-- one step of the drain schedule, the first action that may happen
procedure drain_step();
var done : boolean;
begin
  done := false;
  for d : Doorbell do
    if !done & bell[d].live & bell[d].presented < pieces(d)
       & port_count < PORT_DEPTH then
      present(d);
      done := true;
    end;
  end;
  if !done & port_count > 0 & admission_open() then
    accept_beat();
    done := true;
  end;
  if !done & pipe_count > 0 then
    merge();
    done := true;
  end;
  for c : Context do
    if !done & may_flush(c) then
      flush(c);
      done := true;
    end;
  end;
  for c : Context do
    if !done & may_submit(c) then
      submit(c);
      done := true;
    end;
  end;
  if !done & sb_count > 0 then
    sb_count := sb_count - 1;
    done := true;
  end;
  if !done & tick_allowed() then
    tick();
    done := true;
  end;
end;

-- From any state traffic stops. The controller still presents the rest of
-- each split doorbell, the queue engine pops whenever it can and the tick
-- comes whenever it may. The block must then be empty within DRAIN_LIMIT
-- steps.
rule "stop traffic and drain"
  !closed
==>
begin
  for i : 1..DRAIN_LIMIT do
    if !idle() then
      drain_step();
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
    ctx[c].state := C_FREE;
    undefine ctx[c].line;
    undefine ctx[c].queue;
    undefine ctx[c].count;
    undefine ctx[c].data;
    for x : Context do
      ctx[c].older[x] := false;
    end;
  end;
  for e : Entry do
    clear_entry(e);
  end;
  for l : Line do
    clear_listed(l);
  end;
  overload := false;
  overload_aged := false;
  for d : Doorbell do
    clear_doorbell(d);
  end;
  undefine port;
  port_count := 0;
  undefine pipe;
  pipe_count := 0;
  undefine page;
  sb_count := 0;
  closed := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one owner per line and doorbell"
  ownership();
