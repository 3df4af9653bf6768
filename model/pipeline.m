const
  CORES : 2;
  TRACKERS : 2;
  MISS_ENTRIES : 2;
  -- core 0 can have two lookups in flight and core 1 one, so three lookups
  -- compete for two miss-table entries
  QUEUE_DEPTH : 2;
  QUEUE_DEPTH_CORE1 : 1;
  WAYS : 2;
  HOLD_WINDOW : 6;

  -- outside the steady run a hold window lasts at least HOLD_LEAST cycles and
  -- may end at any later cycle, which covers the six cycles of the design
  HOLD_LEAST : 2;

  -- the run with three miss-table entries holds only invalidations by VMID
  -- that scan the modelled set first, to stay short
  ALL_SCOPES : true;

  -- the scan spends this many cycles on other sets before the modelled one,
  -- or after it when the modelled set comes first
  SCAN_OTHER_SETS : 4;

  -- in steady traffic every core offers a lookup and takes a response each
  -- cycle, and a walk ends within WALK_LIMIT cycles. The limits count from
  -- the scan end and from S1.
  STEADY : false;
  WALK_LIMIT : 2;
  COMPLETION_LIMIT : 4;
  RESPONSE_LIMIT : 21;

  -- rules of the specification that the models found wanting, kept to replay
  -- their counterexamples
  OLD_WAITING_JOIN : false;

  -- deliberate faults, each expected to break one check
  BUG_TLB_FILL_NO_COMPARE : false;
  BUG_PERM_FILL_NO_COMPARE : false;
  BUG_ANSWER_KEEPS_ENTRY : false;
  BUG_NO_S5_MATCH : false;
  BUG_SCAN_DURING_FILL : false;
  BUG_NO_MARK : false;
  BUG_CREDIT_IGNORES_PIPELINE : false;
  BUG_MARKED_STAYS_OPEN : false;
  BUG_RETIRE_IGNORES_S5 : false;

type
  core_t : 0..CORES-1;
  tracker_t : scalarset(TRACKERS);
  entry_t : scalarset(MISS_ENTRIES);
  way_t : 0..WAYS-1;
  page_t : 0..1;
  slot_t : 0..QUEUE_DEPTH-1;
  count_t : 0..QUEUE_DEPTH;

  match_t : enum { MATCH_NONE, MATCH_TRACKER, MATCH_AHEAD, MATCH_WAITING };

  -- old means obtained before the last command arrived
  stage_rec : record
    valid : boolean;
    core : core_t;
    page : page_t;
    hit : boolean;
    perm_hit : boolean;
    old : boolean;
    match : match_t;
    owner : tracker_t;
    tagged : boolean;
  end;

  phase_t : enum { TRACK_FREE, TRACK_WALK, TRACK_READY, TRACK_FILL, TRACK_SETTLED };
  result_t : enum { RESULT_TRANSLATION, RESULT_FAULT };
  tracker_rec : record
    phase : phase_t;
    page : page_t;
    open : boolean;
    marked : boolean;
    old : boolean;
    reads_perm : boolean;
    result : result_t;
    hold : 0..HOLD_WINDOW;
    age : 0..WALK_LIMIT;
  end;

  miss_rec : record
    used : boolean;
    core : core_t;
    page : page_t;
    assigned : boolean;
    tracker : tracker_t;
    tagged : boolean;
  end;

  tlb_rec : record
    valid : boolean;
    page : page_t;
    old : boolean;
  end;

  perm_rec : record
    valid : boolean;
    old : boolean;
  end;

  queue_rec : record
    count : count_t;
    old : array [slot_t] of boolean;
    tagged : array [slot_t] of boolean;
  end;

  offer_t : enum { OFFER_NONE, OFFER_PAGE0, OFFER_PAGE1 };

  op_t : enum { OP_INVALIDATE_VMID, OP_INVALIDATE_RANGE };
  maintenance_t : enum { MAINT_IDLE, MAINT_WAIT_FILL, MAINT_SCAN_BEFORE, MAINT_SCAN_READ,
                         MAINT_SCAN_WRITE, MAINT_SCAN_AFTER, MAINT_WAIT_MARKED, MAINT_DRAIN };

  ahead_rec : record
    valid : boolean;
    page : page_t;
    assigned : boolean;
    tracker : tracker_t;
  end;

var
  -- ports and response queues
  round_robin : core_t;
  reserved : array [core_t] of count_t;
  queue : array [core_t] of queue_rec;
  drain : array [core_t] of count_t;

  -- lookup pipeline, S1 to S5
  stage : array [1..5] of stage_rec;
  ahead : ahead_rec;

  -- arrays
  tlb : array [way_t] of tlb_rec;
  perm : array [way_t] of perm_rec;

  -- fill in progress
  fill_active : boolean;
  fill_tracker : tracker_t;
  fill_wait : 0..3;
  fill_tlb_way : way_t;
  fill_perm_way : way_t;

  -- walker
  tracker : array [tracker_t] of tracker_rec;
  miss : array [entry_t] of miss_rec;

  -- maintenance
  maintenance : maintenance_t;
  scope : op_t;
  scan_first : boolean;
  scan_cycles : 0..SCAN_OTHER_SETS;
  elapsed : 0..COMPLETION_LIMIT;

  -- scope of the last completed invalidation, while no later one has arrived
  guard_active : boolean;
  guard_op : op_t;

  -- one lookup of the steady run is followed from S1 to its response
  tag_active : boolean;
  tag_age : 0..RESPONSE_LIMIT;

-- helpers

function page_in_scope(op : op_t; p : page_t) : boolean;
begin
  return op = OP_INVALIDATE_VMID | p = 0;
end;

function allocated(t : tracker_t) : boolean;
begin
  return tracker[t].phase != TRACK_FREE;
end;

function scanning() : boolean;
begin
  return maintenance = MAINT_SCAN_BEFORE | maintenance = MAINT_SCAN_READ
       | maintenance = MAINT_SCAN_WRITE | maintenance = MAINT_SCAN_AFTER;
end;

function lookups_inside() : 0..5;
var
  n : 0..5;
begin
  n := 0;
  for s : 1..5 do
    if stage[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_entries() : 0..MISS_ENTRIES;
var
  n : 0..MISS_ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !miss[e].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function depth(c : core_t) : count_t;
begin
  if c = 1 then
    return QUEUE_DEPTH_CORE1;
  end;
  return QUEUE_DEPTH;
end;

function has_credit(c : core_t) : boolean;
begin
  if reserved[c] + queue[c].count >= depth(c) then
    return false;
  end;
  if BUG_CREDIT_IGNORES_PIPELINE then
    return free_entries() > 0;
  end;
  return free_entries() > lookups_inside();
end;

function open_tracker_of(p : page_t) : boolean;
begin
  return exists t : tracker_t do
    allocated(t) & tracker[t].open & tracker[t].page = p
  end;
end;

function waiting_for(p : page_t) : boolean;
begin
  return exists e : entry_t do miss[e].used & !miss[e].assigned & miss[e].page = p end;
end;

function answerable(e : entry_t) : boolean;
begin
  return miss[e].used & miss[e].assigned
       & tracker[miss[e].tracker].phase = TRACK_SETTLED;
end;

function in_flight(c : core_t) : 0..10;
var
  n : 0..10;
begin
  n := 0;
  for s : 1..5 do
    if stage[s].valid & stage[s].core = c then
      n := n + 1;
    end;
  end;
  for e : entry_t do
    if miss[e].used & miss[e].core = c then
      n := n + 1;
    end;
  end;
  return n;
end;

-- provenance, kept only while a check can read it

procedure mark_everything_old(op : op_t);
begin
  for w : way_t do
    if tlb[w].valid then
      tlb[w].old := page_in_scope(op, tlb[w].page);
    end;
    if perm[w].valid then
      perm[w].old := true;
    end;
  end;
  for s : 1..5 do
    if stage[s].valid then
      stage[s].old := true;
    end;
  end;
  for t : tracker_t do
    if allocated(t) then
      tracker[t].old := true;
    end;
  end;
  for c : core_t do
    for i : slot_t do
      if i < queue[c].count then
        queue[c].old[i] := true;
      end;
    end;
  end;
end;

-- queues

procedure push_response(c : core_t; old : boolean; tagged : boolean);
begin
  assert queue[c].count < depth(c) "response queue overflows";
  assert reserved[c] > 0 "response without a reserved slot";
  queue[c].old[queue[c].count] := old & (guard_active | maintenance != MAINT_IDLE);
  queue[c].tagged[queue[c].count] := tagged;
  queue[c].count := queue[c].count + 1;
  reserved[c] := reserved[c] - 1;
end;

procedure pop_response(c : core_t);
begin
  assert !(guard_active & queue[c].old[0])
    "response obtained before a completed invalidation";
  if queue[c].tagged[0] then
    tag_active := false;
    tag_age := 0;
  end;
  for i : slot_t do
    if i + 1 < queue[c].count then
      queue[c].old[i] := queue[c].old[i + 1];
      queue[c].tagged[i] := queue[c].tagged[i + 1];
    end;
  end;
  queue[c].count := queue[c].count - 1;
  undefine queue[c].old[queue[c].count];
  undefine queue[c].tagged[queue[c].count];
  if drain[c] > 0 then
    drain[c] := drain[c] - 1;
  end;
end;

-- walker

procedure free_tracker(t : tracker_t);
begin
  tracker[t].phase := TRACK_FREE;
  undefine tracker[t].page;
  tracker[t].open := false;
  tracker[t].marked := false;
  undefine tracker[t].old;
  undefine tracker[t].reads_perm;
  undefine tracker[t].result;
  tracker[t].hold := 0;
  tracker[t].age := 0;
end;

procedure free_entry(e : entry_t);
begin
  miss[e].used := false;
  undefine miss[e].core;
  undefine miss[e].page;
  miss[e].assigned := false;
  undefine miss[e].tracker;
  undefine miss[e].tagged;
end;

procedure start_walk(t : tracker_t; p : page_t; reads_perm : boolean; old : boolean);
begin
  tracker[t].phase := TRACK_WALK;
  tracker[t].page := p;
  tracker[t].open := true;
  tracker[t].marked := false;
  tracker[t].old := old;
  tracker[t].reads_perm := reads_perm;
  tracker[t].hold := 0;
  tracker[t].age := 0;
end;

procedure add_entry(c : core_t; p : page_t; assigned : boolean; t : tracker_t; tagged : boolean);
var
  placed : boolean;
begin
  placed := false;
  for e : entry_t do
    if !placed & !miss[e].used then
      miss[e].used := true;
      miss[e].core := c;
      miss[e].page := p;
      miss[e].assigned := assigned;
      if assigned then
        miss[e].tracker := t;
      end;
      miss[e].tagged := tagged;
      placed := true;
    end;
  end;
  assert placed "S5 finds the miss table full";
end;

procedure clear_stage(s : 1..5);
begin
  stage[s].valid := false;
  undefine stage[s].core;
  undefine stage[s].page;
  undefine stage[s].hit;
  undefine stage[s].perm_hit;
  undefine stage[s].old;
  undefine stage[s].match;
  undefine stage[s].owner;
  undefine stage[s].tagged;
end;

procedure clear_fill();
begin
  fill_active := false;
  undefine fill_tracker;
  fill_wait := 0;
  undefine fill_tlb_way;
  undefine fill_perm_way;
end;

-- the S5 hand-off of a miss
procedure hand_off(l : stage_rec; may_take : boolean);
var
  joined : boolean;
  owner : tracker_t;
begin
  joined := false;
  switch l.match
  case MATCH_TRACKER:
    joined := true;
    owner := l.owner;
  case MATCH_AHEAD:
    if ahead.valid & ahead.assigned then
      joined := true;
      owner := ahead.tracker;
    end;
  else
  end;

  -- a waiting group may have taken a tracker since the S4 match
  if !joined & (l.match = MATCH_WAITING | l.match = MATCH_AHEAD) & !OLD_WAITING_JOIN then
    for t : tracker_t do
      if !joined & allocated(t) & tracker[t].open & tracker[t].page = l.page then
        joined := true;
        owner := t;
      end;
    end;
  end;

  if joined then
    add_entry(l.core, l.page, true, owner, l.tagged);
  elsif l.match != MATCH_NONE | !may_take then
    add_entry(l.core, l.page, false, owner, l.tagged);
  else
    for t : tracker_t do
      if !joined & !allocated(t) then
        joined := true;
        owner := t;
      end;
    end;
    if joined then
      start_walk(owner, l.page, !l.perm_hit, l.perm_hit & l.old);
    end;
    add_entry(l.core, l.page, joined, owner, l.tagged);
  end;

  ahead.valid := true;
  ahead.page := l.page;
  ahead.assigned := joined;
  if joined then
    ahead.tracker := owner;
  else
    undefine ahead.tracker;
  end;
end;

-- the S4 match of the walker, registered for S5
procedure match_s4();
var
  found : boolean;
begin
  if stage[4].valid & !stage[4].hit then
    stage[4].match := MATCH_NONE;
    undefine stage[4].owner;
    found := false;
    for t : tracker_t do
      if !found & allocated(t) & tracker[t].open & tracker[t].page = stage[4].page then
        found := true;
        stage[4].match := MATCH_TRACKER;
        stage[4].owner := t;
      end;
    end;
    if !found & !BUG_NO_S5_MATCH & stage[5].valid & !stage[5].hit
       & stage[5].page = stage[4].page then
      found := true;
      stage[4].match := MATCH_AHEAD;
    end;
    if !found & waiting_for(stage[4].page) then
      stage[4].match := MATCH_WAITING;
    end;
  end;
end;

-- array reads in S1

procedure lookup_s1(c : core_t; p : page_t; tag : boolean);
var
  tlb_hit : boolean;
  tlb_old : boolean;
  perm_hit : boolean;
  perm_old : boolean;
begin
  tlb_hit := false;
  tlb_old := false;
  perm_hit := false;
  perm_old := false;
  for w : way_t do
    if tlb[w].valid & tlb[w].page = p then
      tlb_hit := true;
      tlb_old := tlb_old | tlb[w].old;
    end;
    if perm[w].valid then
      perm_hit := true;
      perm_old := perm_old | perm[w].old;
    end;
  end;
  stage[1].valid := true;
  stage[1].core := c;
  stage[1].tagged := tag;
  if tag then
    tag_active := true;
    tag_age := 0;
  end;
  stage[1].hit := tlb_hit & perm_hit;
  if tlb_hit & perm_hit then
    stage[1].old := tlb_old | perm_old;
  else
    stage[1].page := p;
    stage[1].perm_hit := perm_hit;
    stage[1].old := perm_hit & perm_old;
  end;
  reserved[c] := reserved[c] + 1;
end;

-- a fill compares the tags it reads and overwrites a matching way, else the
-- lowest invalid way, else the way of the replacement counter
procedure fill_read(t : tracker_t; victim : way_t);
var
  chosen : boolean;
begin
  fill_active := true;
  fill_tracker := t;
  fill_wait := 3;
  tracker[t].phase := TRACK_FILL;

  chosen := false;
  if !BUG_TLB_FILL_NO_COMPARE then
    for w : way_t do
      if !chosen & tlb[w].valid & tlb[w].page = tracker[t].page then
        chosen := true;
        fill_tlb_way := w;
      end;
    end;
  end;
  for w : way_t do
    if !chosen & !tlb[w].valid then
      chosen := true;
      fill_tlb_way := w;
    end;
  end;
  if !chosen then
    fill_tlb_way := victim;
  end;

  chosen := false;
  if !BUG_PERM_FILL_NO_COMPARE then
    for w : way_t do
      if !chosen & perm[w].valid then
        chosen := true;
        fill_perm_way := w;
      end;
    end;
  end;
  for w : way_t do
    if !chosen & !perm[w].valid then
      chosen := true;
      fill_perm_way := w;
    end;
  end;
  if !chosen then
    fill_perm_way := victim;
  end;
end;

procedure fill_write();
var
  t : tracker_t;
  old : boolean;
  p : page_t;
begin
  t := fill_tracker;
  p := tracker[t].page;
  old := tracker[t].old & (guard_active | maintenance != MAINT_IDLE);
  tlb[fill_tlb_way].valid := true;
  tlb[fill_tlb_way].page := p;
  tlb[fill_tlb_way].old := tracker[t].old
    & ((maintenance != MAINT_IDLE & page_in_scope(scope, p))
       | (guard_active & page_in_scope(guard_op, p)));
  if tracker[t].reads_perm then
    perm[fill_perm_way].valid := true;
    perm[fill_perm_way].old := old;
  end;
  tracker[t].phase := TRACK_SETTLED;
  if STEADY then
    tracker[t].hold := HOLD_WINDOW;
  else
    tracker[t].hold := HOLD_LEAST;
  end;
  clear_fill();
end;

procedure scan_write();
begin
  for w : way_t do
    if tlb[w].valid & page_in_scope(scope, tlb[w].page) then
      tlb[w].valid := false;
      undefine tlb[w].page;
      undefine tlb[w].old;
    end;
    if perm[w].valid then
      perm[w].valid := false;
      undefine perm[w].old;
    end;
  end;
end;

procedure mark_trackers();
begin
  for t : tracker_t do
    if allocated(t) & !BUG_NO_MARK then
      tracker[t].marked := true;
      if !BUG_MARKED_STAYS_OPEN then
        tracker[t].open := false;
      end;
    end;
  end;
end;

procedure complete_command();
begin
  maintenance := MAINT_IDLE;
  guard_active := true;
  guard_op := scope;
  undefine scope;
  undefine scan_first;
  scan_cycles := 0;
  elapsed := 0;
  for w : way_t do
    if tlb[w].valid then
      tlb[w].old := tlb[w].old & page_in_scope(guard_op, tlb[w].page);
    end;
  end;
end;

startstate "reset"
begin
  for c : core_t do
    reserved[c] := 0;
    queue[c].count := 0;
    undefine queue[c].old;
    undefine queue[c].tagged;
    drain[c] := 0;
  end;
  round_robin := 0;
  for s : 1..5 do
    clear_stage(s);
  end;
  ahead.valid := false;
  undefine ahead.page;
  ahead.assigned := false;
  undefine ahead.tracker;
  for w : way_t do
    tlb[w].valid := false;
    undefine tlb[w].page;
    undefine tlb[w].old;
    perm[w].valid := false;
    undefine perm[w].old;
  end;
  clear_fill();
  for t : tracker_t do
    free_tracker(t);
  end;
  for e : entry_t do
    free_entry(e);
  end;
  maintenance := MAINT_IDLE;
  undefine scope;
  undefine scan_first;
  scan_cycles := 0;
  elapsed := 0;
  guard_active := false;
  undefine guard_op;
  tag_active := false;
  tag_age := 0;
end;

-- environment between clock edges

ruleset t : tracker_t; result : result_t do
  rule "walk ends"
    tracker[t].phase = TRACK_WALK
  ==>
  begin
    tracker[t].result := result;
    tracker[t].age := 0;
    if result = RESULT_FAULT then
      tracker[t].phase := TRACK_SETTLED;
      tracker[t].open := false;
    else
      tracker[t].phase := TRACK_READY;
    end;
  end;
end;

ruleset t : tracker_t do
  rule "hold window ends"
    !STEADY & tracker[t].phase = TRACK_SETTLED & tracker[t].open & tracker[t].hold = 0
  ==>
  begin
    tracker[t].open := false;
  end;
end;

ruleset op : op_t; first : boolean do
  rule "invalidation arrives"
    maintenance = MAINT_IDLE & (ALL_SCOPES | (op = OP_INVALIDATE_VMID & first))
  ==>
  begin
    maintenance := MAINT_WAIT_FILL;
    scope := op;
    scan_first := first;
    scan_cycles := 0;
    elapsed := 0;
    guard_active := false;
    undefine guard_op;
    mark_everything_old(op);
  end;
end;

-- one clk cycle, in which each core may offer a lookup

function offered(c : core_t; offer0 : offer_t; offer1 : offer_t) : offer_t;
begin
  if c = 0 then
    return offer0;
  end;
  return offer1;
end;

ruleset c : core_t do
  rule "core takes a response"
    !STEADY & queue[c].count > 0
  ==>
  begin
    pop_response(c);
  end;
end;

ruleset offer0 : offer_t; offer1 : offer_t; answer : entry_t; waiting : entry_t; victim : way_t;
        tag : boolean do
  rule "clk edge"
    (STEADY -> (offer0 != OFFER_NONE & offer1 != OFFER_NONE))
    & (tag -> (STEADY & !tag_active))
    -- the chosen parameters must name work that exists, or stand for none
    & (answerable(answer) | !exists e : entry_t do answerable(e) end)
    & ((miss[waiting].used & !miss[waiting].assigned)
       | !exists e : entry_t do miss[e].used & !miss[e].assigned end)
    & (victim = 0 | (tlb[0].valid & tlb[1].valid) | (perm[0].valid & perm[1].valid))
    & !(STEADY & exists t : tracker_t do
          tracker[t].phase = TRACK_WALK & tracker[t].age = WALK_LIMIT end)
  ==>
  var
    s5 : stage_rec;
    retiring : array [tracker_t] of boolean;
    was_free : array [tracker_t] of boolean;
    was_waiting : array [entry_t] of boolean;
    free_count : 0..TRACKERS;
    credit : array [core_t] of boolean;
    issued : boolean;
    chosen : core_t;
    p : page_t;
    scan_ends : boolean;
  begin
    -- steady cores take a response every cycle
    if STEADY then
      for c : core_t do
        if queue[c].count > 0 then
          pop_response(c);
        end;
      end;
    end;

    -- registered state
    for t : tracker_t do
      retiring[t] := tracker[t].phase = TRACK_SETTLED & !tracker[t].open;
      if BUG_RETIRE_IGNORES_S5 & retiring[t]
         & !exists e : entry_t do miss[e].used & miss[e].assigned & miss[e].tracker = t end then
        free_tracker(t);
        retiring[t] := false;
      end;
      was_free[t] := !allocated(t);
    end;
    free_count := 0;
    for t : tracker_t do
      if was_free[t] then
        free_count := free_count + 1;
      end;
    end;
    for e : entry_t do
      was_waiting[e] := miss[e].used & !miss[e].assigned;
    end;
    for c : core_t do
      credit[c] := has_credit(c);
    end;

    -- S4 match against the state at the start of the cycle
    match_s4();

    -- answer port
    if answerable(answer) then
      assert tracker[miss[answer].tracker].page = miss[answer].page
        "answer carries the walk of another page";
      push_response(miss[answer].core, tracker[miss[answer].tracker].old, miss[answer].tagged);
      if !BUG_ANSWER_KEEPS_ENTRY then
        free_entry(answer);
      end;
    end;

    -- S5, which may take a free tracker only when two were free, since one is
    -- reserved for the miss table
    s5 := stage[5];
    if s5.valid then
      if s5.hit then
        push_response(s5.core, s5.old, s5.tagged);
      else
        hand_off(s5, free_count >= 2);
      end;
    else
      ahead.valid := false;
      undefine ahead.page;
      ahead.assigned := false;
      undefine ahead.tracker;
    end;

    -- retire
    for t : tracker_t do
      if retiring[t]
         & !exists e : entry_t do miss[e].used & miss[e].assigned & miss[e].tracker = t end then
        free_tracker(t);
      end;
    end;

    -- a free tracker takes a waiting group from the miss table, together with a
    -- miss of its page that enters the table in this cycle
    if miss[waiting].used & !miss[waiting].assigned
       & (was_waiting[waiting] | !OLD_WAITING_JOIN) then
      issued := false;
      for t : tracker_t do
        if !issued & was_free[t] & !allocated(t) then
          issued := true;
          p := miss[waiting].page;
          start_walk(t, p, true, false);
          for e : entry_t do
            if miss[e].used & !miss[e].assigned & miss[e].page = p
               & (was_waiting[e] | !OLD_WAITING_JOIN) then
              miss[e].assigned := true;
              miss[e].tracker := t;
            end;
          end;
        end;
      end;
    end;

    -- hold windows and walk ages
    for t : tracker_t do
      if tracker[t].hold > 0 then
        tracker[t].hold := tracker[t].hold - 1;
        if tracker[t].hold = 0 & STEADY then
          tracker[t].open := false;
        end;
      end;
      if STEADY & tracker[t].phase = TRACK_WALK then
        tracker[t].age := tracker[t].age + 1;
      end;
      if tracker[t].phase = TRACK_READY & tracker[t].marked then
        tracker[t].phase := TRACK_SETTLED;
      end;
    end;

    -- shift the pipeline
    for s := 5 to 2 by -1 do
      stage[s] := stage[s - 1];
    end;
    clear_stage(1);
    if !(stage[5].valid & !stage[5].hit & stage[5].match = MATCH_AHEAD) then
      ahead.valid := false;
      undefine ahead.page;
      ahead.assigned := false;
      undefine ahead.tracker;
    end;

    -- S1 by priority: scan, fill write, fill read, lookup
    issued := false;
    scan_ends := false;
    if maintenance = MAINT_WAIT_FILL & (!fill_active | BUG_SCAN_DURING_FILL) then
      if scan_first then
        maintenance := MAINT_SCAN_READ;
      else
        maintenance := MAINT_SCAN_BEFORE;
      end;
    end;
    switch maintenance
    case MAINT_SCAN_BEFORE:
      scan_cycles := scan_cycles + 1;
      if scan_cycles = SCAN_OTHER_SETS then
        maintenance := MAINT_SCAN_READ;
        scan_cycles := 0;
      end;
      issued := true;
    case MAINT_SCAN_READ:
      maintenance := MAINT_SCAN_WRITE;
      issued := true;
    case MAINT_SCAN_WRITE:
      scan_write();
      maintenance := MAINT_SCAN_AFTER;
      issued := true;
    case MAINT_SCAN_AFTER:
      if scan_first then
        scan_cycles := scan_cycles + 1;
      end;
      if !scan_first | scan_cycles = SCAN_OTHER_SETS then
        scan_ends := true;
        scan_cycles := 0;
      end;
      issued := true;
    else
    end;

    if BUG_SCAN_DURING_FILL & fill_active & fill_wait = 0 then
      fill_write();
      issued := true;
    end;

    if !issued & fill_active then
      if fill_wait = 0 then
        fill_write();
        issued := true;
      else
        fill_wait := fill_wait - 1;
      end;
    elsif fill_active then
      fill_wait := fill_wait - 1;
    end;

    if !issued & !fill_active & maintenance != MAINT_WAIT_FILL then
      for t : tracker_t do
        if !issued & tracker[t].phase = TRACK_READY & !tracker[t].marked then
          fill_read(t, victim);
          issued := true;
        end;
      end;
    end;

    if !issued then
      for i : core_t do
        if !issued then
          chosen := (round_robin + i) % CORES;
          if offered(chosen, offer0, offer1) != OFFER_NONE & credit[chosen] then
            if offered(chosen, offer0, offer1) = OFFER_PAGE0 then
              lookup_s1(chosen, 0, tag);
            else
              lookup_s1(chosen, 1, tag);
            end;
            round_robin := (chosen + 1) % CORES;
            issued := true;
          end;
        end;
      end;
    end;

    -- completion
    if scan_ends then
      mark_trackers();
      maintenance := MAINT_WAIT_MARKED;
      elapsed := 0;
    elsif maintenance = MAINT_WAIT_MARKED
          & !exists t : tracker_t do allocated(t) & tracker[t].marked end then
      for c : core_t do
        drain[c] := queue[c].count;
      end;
      maintenance := MAINT_DRAIN;
    end;

    if maintenance = MAINT_DRAIN & !exists c : core_t do drain[c] > 0 end then
      complete_command();
    end;

    if STEADY & (maintenance = MAINT_WAIT_MARKED | maintenance = MAINT_DRAIN) then
      assert elapsed < COMPLETION_LIMIT "invalidation does not complete under steady lookups";
      elapsed := elapsed + 1;
    end;
    if STEADY & tag_active then
      assert tag_age < RESPONSE_LIMIT "lookup not answered under steady traffic";
      tag_age := tag_age + 1;
    end;
  end;
end;

-- checks

invariant "no two ways of the TLB set match"
  !(tlb[0].valid & tlb[1].valid & tlb[0].page = tlb[1].page);

invariant "no two ways of the permission set match"
  !(perm[0].valid & perm[1].valid);

invariant "one open walk per page"
  forall t1 : tracker_t do forall t2 : tracker_t do
    (t1 != t2 & allocated(t1) & allocated(t2) & tracker[t1].open & tracker[t2].open)
    -> tracker[t1].page != tracker[t2].page
  end end;

invariant "every reserved slot belongs to a lookup in flight"
  forall c : core_t do reserved[c] = in_flight(c) end;
