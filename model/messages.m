const
  CORES : 2;
  TRACKERS : 2;
  MISS_ENTRIES : 2;

  -- revision 0 answers opcode 6 with ERROR and no effect
  REVISION : 0;

  -- the revision 1 run with resets writes only commits and opcode 6, to stay
  -- short
  ALL_SCOPES : true;

  -- the clocked run holds the crossing edge by edge and makes no lookups,
  -- and the other runs hold the walker behind a crossing without latency
  CLOCKED_CROSSING : false;

  -- clk cycles after the copy in which the synchronized request must stay
  -- high. In cycle n it shows the first flop's sample from n - 2 edges after
  -- the copy, so 3 waits for the sample taken at the edge after the copy.
  CONFIRM_CYCLES : 3;

  -- fewest clk edges in two hclk periods, with at least one in each. The
  -- clock ratio of 2 gives 3 with a wide margin.
  CLK_EDGES_IN_TWO_HCLK_PERIODS : 3;
  RESET_HOLD_CYCLES : 4;
  CORE_RESET : true;
  FABRIC_RESET : true;

  -- rules of the specification that the models found wanting, kept to replay
  -- their counterexamples
  OLD_RAISE_WHEN_ACK_LOW : false;
  OLD_ACT_ON_COPY : false;
  OLD_WALK_FILL_AT_READ : false;

  -- deliberate faults, each expected to break one check
  BUG_NO_MARK : false;
  BUG_NO_COALESCE : false;
  BUG_ANSWER_KEEPS_ENTRY : false;
  BUG_NO_DRAIN : false;
  BUG_NO_ABORT : false;
  BUG_CHANNEL_SURVIVES_RESET : false;
  BUG_MARKED_NEVER_RETIRES : false;
  BUG_RESET_KEEPS_MISSES : false;
  BUG_READ_FAULT_ANSWERS_NOTHING : false;
  BUG_PLANE_RANGE_BY_PAGE : false;

type
  core_t : scalarset(CORES);
  tracker_t : scalarset(TRACKERS);
  entry_t : scalarset(MISS_ENTRIES);
  page_t : 0..1;

  realm_t : enum { REALM_VALID, REALM_ABSENT };
  answer_t : enum { ANSWER_TRANSLATION, ANSWER_CONTEXT_FAULT, ANSWER_READ_FAULT };

  core_rec : record
    waiting : boolean;
    page : page_t;
  end;

  -- old means obtained before the last COMMAND write
  response_rec : record
    valid : boolean;
    page : page_t;
    answer : answer_t;
    old : boolean;
  end;

  phase_t : enum { WALK_FREE, WALK_CONTEXT, WALK_LEVEL2, WALK_LEAF, WALK_FILL, WALK_SETTLED };
  tracker_rec : record
    phase : phase_t;
    page : page_t;
    open : boolean;
    marked : boolean;
    cached_permission : boolean;
    old : boolean;
    result : answer_t;
  end;

  read_state_t : enum { READ_IDLE, READ_REQUEST };
  level_t : enum { LEVEL_2, LEVEL_3 };
  read_rec : record
    state : read_state_t;
    level : level_t;
  end;

  miss_rec : record
    used : boolean;
    core : core_t;
    page : page_t;
    assigned : boolean;
    tracker : tracker_t;
  end;

  cache_rec : record
    valid : boolean;
    old : boolean;
  end;

  op_t : enum { OP_NONE, OP_COMMIT, OP_INVALIDATE_VMID, OP_INVALIDATE_RANGE,
                OP_INVALIDATE_PLANE_RANGE };
  serial_t : 0..1;
  payload_rec : record
    op : op_t;
    realm : realm_t;
    serial : serial_t;
  end;

  ahb_state_t : enum { AHB_RESET, AHB_IDLE, AHB_CHECK, AHB_WAIT_ACK, AHB_WAIT_LOW };
  clk_state_t : enum { CLK_IDLE, CLK_CONFIRM, CLK_RUN, CLK_ACK };
  maintenance_t : enum { MAINT_IDLE, MAINT_COMMIT, MAINT_SCAN_WALK, MAINT_SCAN_ARRAY,
                         MAINT_WAIT_MARKED, MAINT_DRAIN, MAINT_DONE };
  domain_t : enum { DOMAIN_RESET, DOMAIN_CLEAR, DOMAIN_RUN };

var
  -- cores and response queues
  core : array [core_t] of core_rec;
  response : array [core_t] of response_rec;
  draining : array [core_t] of boolean;

  -- walker and descriptor channel
  tracker : array [tracker_t] of tracker_rec;
  channel : array [tracker_t] of read_rec;
  miss : array [entry_t] of miss_rec;

  -- arrays and the realm context
  tlb : array [page_t] of cache_rec;
  permission_cache : cache_rec;
  walk_cache : cache_rec;
  realm : realm_t;

  -- core domain reset
  domain : domain_t;
  domain_hclk_edges : 0..3;

  -- AHB side
  ahb_state : ahb_state_t;
  request : boolean;
  busy : boolean;
  payload : payload_rec;
  payload_unstable : boolean;
  serial : serial_t;
  since_reset : 0..RESET_HOLD_CYCLES;

  -- synchronizers
  request_sync1 : boolean;
  request_sync2 : boolean;
  ack_sync1 : boolean;
  ack_sync2 : boolean;
  reset_sync1 : boolean;
  reset_sync2 : boolean;
  request_fall_late : boolean;

  -- clk edges per hclk period
  clk_edges : 0..2;
  previous_clk_edges : 1..2;

  -- clk side and maintenance
  clk_state : clk_state_t;
  ack : boolean;
  ack_serial : serial_t;
  confirm : 0..CONFIRM_CYCLES;
  command : payload_rec;
  command_clean : boolean;
  maintenance : maintenance_t;

  -- scope of the last completed invalidation, while no later command is written
  guard_active : boolean;
  guard_op : op_t;

-- scope of an invalidation

function page_in_scope(op : op_t; p : page_t) : boolean;
begin
  return op = OP_INVALIDATE_VMID
       | ((op = OP_INVALIDATE_RANGE | op = OP_INVALIDATE_PLANE_RANGE) & p = 0);
end;

-- both pages share one 64 KB group and one 2 MB span, so a range command
-- covers the permission-cache entry and every tracker
function span_in_scope(op : op_t) : boolean;
begin
  return op = OP_INVALIDATE_VMID | op = OP_INVALIDATE_RANGE | op = OP_INVALIDATE_PLANE_RANGE;
end;

function group_in_scope(op : op_t) : boolean;
begin
  return span_in_scope(op);
end;

function walk_cache_in_scope(op : op_t) : boolean;
begin
  return op = OP_INVALIDATE_VMID | op = OP_INVALIDATE_RANGE;
end;

-- a walk of page 1 fills the permission cache with the group of page 0, so
-- a tracker is scoped by its span and not by its page
function tracker_in_scope(op : op_t; p : page_t) : boolean;
begin
  if BUG_PLANE_RANGE_BY_PAGE & op = OP_INVALIDATE_PLANE_RANGE then
    return page_in_scope(op, p);
  else
    return span_in_scope(op);
  end;
end;

function scan_running() : boolean;
begin
  return maintenance = MAINT_SCAN_WALK | maintenance = MAINT_SCAN_ARRAY;
end;

function allocated(t : tracker_t) : boolean;
begin
  return tracker[t].phase != WALK_FREE;
end;

-- provenance of what the unit holds, kept only while a check can read it

function pending_invalidation() : boolean;
begin
  return busy & !isundefined(payload.op) & span_in_scope(payload.op);
end;

function span_matters() : boolean;
begin
  return pending_invalidation() | guard_active;
end;

function page_matters(p : page_t) : boolean;
begin
  return (pending_invalidation() & page_in_scope(payload.op, p))
       | (guard_active & page_in_scope(guard_op, p));
end;

function group_matters() : boolean;
begin
  return (pending_invalidation() & group_in_scope(payload.op))
       | (guard_active & group_in_scope(guard_op));
end;

function walk_cache_matters() : boolean;
begin
  return (pending_invalidation() & walk_cache_in_scope(payload.op))
       | (guard_active & walk_cache_in_scope(guard_op));
end;

procedure mark_everything_old();
begin
  for p : page_t do
    if tlb[p].valid then
      tlb[p].old := page_matters(p);
    end;
  end;
  if permission_cache.valid then
    permission_cache.old := group_matters();
  end;
  if walk_cache.valid then
    walk_cache.old := walk_cache_matters();
  end;
  for t : tracker_t do
    if allocated(t) & (tracker[t].phase != WALK_CONTEXT | tracker[t].cached_permission) then
      tracker[t].old := span_matters();
    end;
  end;
  for c : core_t do
    if response[c].valid then
      response[c].old := page_matters(response[c].page);
    end;
  end;
end;

procedure forget_old();
begin
  for p : page_t do
    if tlb[p].valid then
      tlb[p].old := tlb[p].old & page_matters(p);
    end;
  end;
  if permission_cache.valid then
    permission_cache.old := permission_cache.old & group_matters();
  end;
  if walk_cache.valid then
    walk_cache.old := walk_cache.old & walk_cache_matters();
  end;
  for t : tracker_t do
    if allocated(t) then
      tracker[t].old := tracker[t].old & span_matters();
    end;
  end;
  for c : core_t do
    if response[c].valid then
      response[c].old := response[c].old & page_matters(response[c].page);
    end;
  end;
end;

-- walker

procedure free_tracker(t : tracker_t);
begin
  tracker[t].phase := WALK_FREE;
  undefine tracker[t].page;
  tracker[t].open := false;
  tracker[t].marked := false;
  undefine tracker[t].cached_permission;
  undefine tracker[t].old;
  undefine tracker[t].result;
end;

procedure free_entry(e : entry_t);
begin
  miss[e].used := false;
  undefine miss[e].core;
  undefine miss[e].page;
  miss[e].assigned := false;
  undefine miss[e].tracker;
end;

procedure idle_channel(t : tracker_t);
begin
  channel[t].state := READ_IDLE;
  undefine channel[t].level;
end;

procedure issue_read(t : tracker_t; level : level_t);
begin
  assert channel[t].state = READ_IDLE "tracker issues a second descriptor read";
  channel[t].state := READ_REQUEST;
  channel[t].level := level;
end;

procedure settle(t : tracker_t; result : answer_t);
begin
  tracker[t].phase := WALK_SETTLED;
  tracker[t].open := false;
  tracker[t].result := result;
end;

-- a walk given a permission-cache hit by its miss reads no auxiliary
-- descriptor and fills no permission
procedure start_walk(t : tracker_t; p : page_t; cached : boolean);
begin
  tracker[t].phase := WALK_CONTEXT;
  tracker[t].page := p;
  tracker[t].open := true;
  tracker[t].marked := false;
  tracker[t].cached_permission := cached;
  if cached then
    tracker[t].old := permission_cache.old;
  else
    tracker[t].old := false;
  end;
end;

procedure take_entry(c : core_t; p : page_t; var e : entry_t);
var
  found : boolean;
begin
  found := false;
  for f : entry_t do
    if !found & !miss[f].used then
      found := true;
      e := f;
    end;
  end;
  assert found "miss arrives with the miss table full";
  miss[e].used := true;
  miss[e].core := c;
  miss[e].page := p;
  miss[e].assigned := false;
end;

procedure queue_miss(c : core_t; p : page_t);
var
  e : entry_t;
begin
  take_entry(c, p, e);
end;

procedure join_walk(c : core_t; p : page_t; t : tracker_t);
var
  e : entry_t;
begin
  take_entry(c, p, e);
  miss[e].assigned := true;
  miss[e].tracker := t;
end;

procedure clear_response(c : core_t);
begin
  response[c].valid := false;
  undefine response[c].page;
  undefine response[c].answer;
  undefine response[c].old;
  draining[c] := false;
end;

procedure clear_arrays();
begin
  for p : page_t do
    tlb[p].valid := false;
    undefine tlb[p].old;
  end;
  permission_cache.valid := false;
  undefine permission_cache.old;
  walk_cache.valid := false;
  undefine walk_cache.old;
end;

-- command crossing, clk side

procedure start_command();
begin
  clk_state := CLK_RUN;
  switch command.op
  case OP_COMMIT:
    maintenance := MAINT_COMMIT;
  case OP_INVALIDATE_VMID, OP_INVALIDATE_RANGE, OP_INVALIDATE_PLANE_RANGE:
    maintenance := MAINT_SCAN_WALK;
  else
    maintenance := MAINT_DONE;
  end;
end;

procedure copy_payload(copied : payload_rec; clean : boolean);
begin
  command := copied;
  command_clean := clean;
  confirm := 0;
  if OLD_ACT_ON_COPY | !CLOCKED_CROSSING then
    start_command();
  else
    clk_state := CLK_CONFIRM;
  end;
end;

procedure drop_command();
begin
  clk_state := CLK_IDLE;
  maintenance := MAINT_IDLE;
  undefine command;
  undefine command_clean;
  confirm := 0;
end;

procedure clk_step(seen : boolean);
begin
  if domain = DOMAIN_RUN then
    switch clk_state
    case CLK_CONFIRM:
      if !seen then
        drop_command();
      else
        confirm := confirm + 1;
        if confirm = CONFIRM_CYCLES then
          start_command();
        end;
      end;
    case CLK_RUN:
      if !seen & !BUG_NO_ABORT then
        drop_command();
      elsif maintenance = MAINT_DONE then
        ack := true;
        ack_serial := command.serial;
        clk_state := CLK_ACK;
        maintenance := MAINT_IDLE;
      end;
    case CLK_ACK:
      if !seen then
        ack := false;
        drop_command();
      end;
    else
    end;
  end;
end;

procedure clk_edge_end();
begin
  request_sync2 := request_sync1;
  if !request_fall_late then
    request_sync1 := request;
  end;
  request_fall_late := false;
  if clk_edges < 2 then
    clk_edges := clk_edges + 1;
  end;
end;

-- command crossing, AHB side

procedure hclk_edge_end();
begin
  ack_sync2 := ack_sync1;
  ack_sync1 := ack;
  reset_sync2 := reset_sync1;
  reset_sync1 := domain != DOMAIN_RUN;
  if since_reset < RESET_HOLD_CYCLES then
    since_reset := since_reset + 1;
  end;
  if domain != DOMAIN_RUN & domain_hclk_edges < 3 then
    domain_hclk_edges := domain_hclk_edges + 1;
  end;
  previous_clk_edges := clk_edges;
  clk_edges := 0;
end;

-- without latency nothing reads the registers of an idle AHB side
procedure forget_payload();
begin
  if !CLOCKED_CROSSING then
    undefine payload;
  end;
end;

procedure ahb_step(ack_seen : boolean; reset_seen : boolean; may_raise : boolean);
begin
  switch ahb_state
  case AHB_RESET:
    ahb_state := AHB_IDLE;
  case AHB_CHECK:
    if may_raise then
      request := true;
      payload_unstable := false;
      ahb_state := AHB_WAIT_ACK;
    end;
  case AHB_WAIT_ACK:
    if ack_seen then
      assert ack_serial = payload.serial "acknowledge of another command ends this one";
      request := false;
      ahb_state := AHB_WAIT_LOW;
    elsif reset_seen then
      request := false;
      busy := false;
      ahb_state := AHB_IDLE;
      forget_payload();
      forget_old();
    end;
  case AHB_WAIT_LOW:
    if !ack_seen then
      busy := false;
      ahb_state := AHB_IDLE;
      if span_in_scope(payload.op) then
        guard_active := true;
        guard_op := payload.op;
      end;
      forget_payload();
      forget_old();
    end;
  else
  end;
end;

procedure take_command(op : op_t; value : realm_t);
begin
  busy := true;
  if CLOCKED_CROSSING then
    serial := 1 - serial;
  end;
  payload.op := op;
  payload.serial := serial;
  payload.realm := value;
  ahb_state := AHB_CHECK;
  guard_active := false;
  undefine guard_op;
  mark_everything_old();
  forget_old();
end;

procedure reset_fabric();
begin
  ahb_state := AHB_RESET;
  request := false;
  busy := false;
  payload.op := OP_NONE;
  payload.realm := REALM_ABSENT;
  payload.serial := serial;
  forget_payload();
  forget_old();
  if CLOCKED_CROSSING then
    payload_unstable := true;
    since_reset := 0;
  end;
end;

startstate "reset"
begin
  for c : core_t do
    core[c].waiting := false;
    undefine core[c].page;
    clear_response(c);
  end;
  for t : tracker_t do
    free_tracker(t);
    idle_channel(t);
  end;
  for e : entry_t do
    free_entry(e);
  end;
  clear_arrays();
  realm := REALM_VALID;

  domain := DOMAIN_RUN;
  domain_hclk_edges := 0;

  ahb_state := AHB_IDLE;
  request := false;
  busy := false;
  payload.op := OP_NONE;
  payload.realm := REALM_ABSENT;
  payload.serial := 0;
  forget_payload();
  payload_unstable := false;
  serial := 0;
  since_reset := RESET_HOLD_CYCLES;

  request_sync1 := false;
  request_sync2 := false;
  ack_sync1 := false;
  ack_sync2 := false;
  reset_sync1 := false;
  reset_sync2 := false;
  request_fall_late := false;
  clk_edges := 0;
  previous_clk_edges := 2;

  clk_state := CLK_IDLE;
  ack := false;
  ack_serial := 0;
  confirm := 0;
  undefine command;
  undefine command_clean;
  maintenance := MAINT_IDLE;

  guard_active := false;
  undefine guard_op;
end;

-- cores

ruleset c : core_t; p : page_t do
  rule "core issues a lookup"
    !CLOCKED_CROSSING & domain = DOMAIN_RUN & !core[c].waiting & !scan_running()
    & exists e : entry_t do !miss[e].used end
  ==>
  var
    found : boolean;
    owner : tracker_t;
  begin
    core[c].waiting := true;
    core[c].page := p;

    if tlb[p].valid & permission_cache.valid then
      response[c].valid := true;
      response[c].page := p;
      response[c].answer := ANSWER_TRANSLATION;
      response[c].old := (tlb[p].old | permission_cache.old) & page_matters(p);
    else
      found := false;
      if !BUG_NO_COALESCE then
        for t : tracker_t do
          if !found & allocated(t) & tracker[t].open & tracker[t].page = p then
            found := true;
            owner := t;
          end;
        end;
      end;
      if found then
        join_walk(c, p, owner);
      elsif exists e : entry_t do miss[e].used & !miss[e].assigned & miss[e].page = p end then
        queue_miss(c, p);
      else
        for t : tracker_t do
          if !found & !allocated(t) then
            found := true;
            owner := t;
          end;
        end;
        if found then
          start_walk(owner, p, permission_cache.valid);
          join_walk(c, p, owner);
        else
          queue_miss(c, p);
        end;
      end;
    end;
  end;
end;

ruleset c : core_t do
  rule "core takes its response"
    response[c].valid
  ==>
  begin
    assert core[c].waiting & core[c].page = response[c].page "response without a request";
    assert !(guard_active & response[c].old & page_in_scope(guard_op, response[c].page))
      "response obtained before a completed invalidation of its page";
    core[c].waiting := false;
    undefine core[c].page;
    clear_response(c);
  end;
end;

-- walker

ruleset t : tracker_t do
  rule "tracker reads the realm context"
    tracker[t].phase = WALK_CONTEXT
  ==>
  begin
    if realm = REALM_ABSENT then
      settle(t, ANSWER_CONTEXT_FAULT);
    elsif walk_cache.valid then
      tracker[t].old := tracker[t].old | walk_cache.old;
      tracker[t].phase := WALK_LEAF;
      issue_read(t, LEVEL_3);
    else
      tracker[t].phase := WALK_LEVEL2;
      issue_read(t, LEVEL_2);
    end;
  end;
end;

-- responses return in any order, each with the number of its tracker
ruleset t : tracker_t; failed : boolean do
  rule "descriptor response arrives"
    domain = DOMAIN_RUN & channel[t].state = READ_REQUEST
  ==>
  var
    level : level_t;
  begin
    level := channel[t].level;
    idle_channel(t);

    assert (level = LEVEL_2 & tracker[t].phase = WALK_LEVEL2)
         | (level = LEVEL_3 & tracker[t].phase = WALK_LEAF)
      "descriptor response that the tracker does not expect";

    if failed then
      settle(t, ANSWER_READ_FAULT);
    elsif level = LEVEL_2 then
      if OLD_WALK_FILL_AT_READ & !tracker[t].marked then
        walk_cache.valid := true;
        walk_cache.old := tracker[t].old & walk_cache_matters();
      end;
      tracker[t].phase := WALK_LEAF;
      issue_read(t, LEVEL_3);
    else
      tracker[t].phase := WALK_FILL;
      tracker[t].result := ANSWER_TRANSLATION;
    end;
  end;
end;

ruleset t : tracker_t do
  rule "tracker fills the arrays"
    tracker[t].phase = WALK_FILL & !scan_running()
  ==>
  begin
    if !tracker[t].marked | BUG_NO_MARK then
      tlb[tracker[t].page].valid := true;
      tlb[tracker[t].page].old := tracker[t].old & page_matters(tracker[t].page);
      if !tracker[t].cached_permission then
        permission_cache.valid := true;
        permission_cache.old := tracker[t].old & group_matters();
      end;
      if !OLD_WALK_FILL_AT_READ then
        walk_cache.valid := true;
        walk_cache.old := tracker[t].old & walk_cache_matters();
      end;
    end;
    tracker[t].phase := WALK_SETTLED;
  end;
end;

ruleset e : entry_t do
  rule "tracker answers a waiting request"
    miss[e].used & miss[e].assigned
    & tracker[miss[e].tracker].phase = WALK_SETTLED
    & !(BUG_READ_FAULT_ANSWERS_NOTHING & tracker[miss[e].tracker].result = ANSWER_READ_FAULT)
  ==>
  var
    c : core_t;
  begin
    c := miss[e].core;
    assert core[c].waiting & core[c].page = miss[e].page & !response[c].valid
      "answer without a waiting request";
    response[c].valid := true;
    response[c].page := miss[e].page;
    response[c].answer := tracker[miss[e].tracker].result;
    response[c].old := tracker[miss[e].tracker].old & page_matters(miss[e].page);
    if !BUG_ANSWER_KEEPS_ENTRY then
      free_entry(e);
    end;
  end;
end;

ruleset t : tracker_t do
  rule "hold window ends"
    tracker[t].phase = WALK_SETTLED & tracker[t].open
  ==>
  begin
    tracker[t].open := false;
  end;
end;

ruleset t : tracker_t do
  rule "tracker retires"
    tracker[t].phase = WALK_SETTLED & !tracker[t].open
    & !(BUG_MARKED_NEVER_RETIRES & tracker[t].marked)
    & !exists e : entry_t do miss[e].used & miss[e].assigned & miss[e].tracker = t end
  ==>
  begin
    free_tracker(t);
  end;
end;

ruleset e : entry_t; t : tracker_t do
  rule "tracker taken from the miss table"
    miss[e].used & !miss[e].assigned & !allocated(t)
  ==>
  var
    p : page_t;
  begin
    p := miss[e].page;
    start_walk(t, p, false);
    for other : entry_t do
      if miss[other].used & !miss[other].assigned & miss[other].page = p then
        miss[other].assigned := true;
        miss[other].tracker := t;
      end;
    end;
  end;
end;

-- maintenance

rule "commit writes the context slot"
  maintenance = MAINT_COMMIT
==>
begin
  assert command_clean "commit acts on a payload that a fabric reset changed";
  realm := command.realm;
  maintenance := MAINT_DONE;
end;

rule "walk-cache scan"
  maintenance = MAINT_SCAN_WALK
==>
begin
  if walk_cache_in_scope(command.op) then
    walk_cache.valid := false;
    undefine walk_cache.old;
  end;
  maintenance := MAINT_SCAN_ARRAY;
end;

rule "array scan ends and trackers are marked"
  maintenance = MAINT_SCAN_ARRAY
==>
begin
  for p : page_t do
    if page_in_scope(command.op, p) then
      tlb[p].valid := false;
      undefine tlb[p].old;
    end;
  end;
  if group_in_scope(command.op) then
    permission_cache.valid := false;
    undefine permission_cache.old;
  end;
  for t : tracker_t do
    if allocated(t) & tracker_in_scope(command.op, tracker[t].page) then
      tracker[t].marked := true;
      tracker[t].open := false;
    end;
  end;
  maintenance := MAINT_WAIT_MARKED;
end;

rule "last marked tracker retires"
  maintenance = MAINT_WAIT_MARKED
  & !exists t : tracker_t do allocated(t) & tracker[t].marked end
==>
begin
  for c : core_t do
    draining[c] := response[c].valid & !BUG_NO_DRAIN;
  end;
  maintenance := MAINT_DRAIN;
end;

rule "response queues drained"
  maintenance = MAINT_DRAIN
  & !exists c : core_t do draining[c] end
==>
begin
  maintenance := MAINT_DONE;
end;

-- clocked crossing

function hclk_may_tick() : boolean;
begin
  return clk_edges >= 1 & previous_clk_edges + clk_edges >= CLK_EDGES_IN_TWO_HCLK_PERIODS;
end;

function clk_copies() : boolean;
begin
  return domain = DOMAIN_RUN & clk_state = CLK_IDLE & request_sync2;
end;

rule "clk edge"
  CLOCKED_CROSSING & !clk_copies()
==>
begin
  clk_step(request_sync2);
  clk_edge_end();
end;

rule "clk edge copies the payload"
  CLOCKED_CROSSING & clk_copies()
==>
begin
  copy_payload(payload, !payload_unstable);
  clk_edge_end();
end;

ruleset copied_op : op_t; copied_realm : realm_t do
  rule "clk edge copies a payload that is changing"
    CLOCKED_CROSSING & clk_copies() & payload_unstable
  ==>
  var
    copied : payload_rec;
  begin
    copied.op := copied_op;
    copied.realm := copied_realm;
    copied.serial := payload.serial;
    copy_payload(copied, false);
    clk_edge_end();
  end;
end;

rule "hclk edge"
  CLOCKED_CROSSING & hclk_may_tick()
==>
begin
  if OLD_RAISE_WHEN_ACK_LOW then
    ahb_step(ack_sync2, reset_sync2, !ack_sync2);
  else
    ahb_step(ack_sync2, reset_sync2, since_reset = RESET_HOLD_CYCLES);
  end;
  hclk_edge_end();
end;

ruleset op : op_t; value : realm_t do
  rule "hclk edge takes a COMMAND write"
    CLOCKED_CROSSING & hclk_may_tick() & (ahb_state = AHB_IDLE | ahb_state = AHB_RESET)
    & !reset_sync2 & op != OP_NONE & (op = OP_COMMIT | value = REALM_ABSENT)
    & (op != OP_INVALIDATE_PLANE_RANGE | REVISION = 1)
    & (ALL_SCOPES | op = OP_COMMIT | op = OP_INVALIDATE_PLANE_RANGE)
  ==>
  begin
    take_command(op, value);
    hclk_edge_end();
  end;
end;

-- request_sync1 may keep the request high at the first clk edge after the
-- reset while the copy already sees the cleared payload, because the
-- request's path can be the slower one or the flop can resolve high. Every
-- crossing path is bounded to one clk period, so the second edge takes the
-- fall.
ruleset late : boolean do
  rule "hclk edge with the fabric reset"
    CLOCKED_CROSSING & FABRIC_RESET & hclk_may_tick()
  ==>
  begin
    request_fall_late := late & request;
    reset_fabric();
    hclk_edge_end();
  end;
end;

-- crossing without latency

rule "clk side takes the request"
  !CLOCKED_CROSSING & domain = DOMAIN_RUN & clk_state = CLK_IDLE & request
==>
begin
  copy_payload(payload, true);
end;

rule "clk side steps"
  !CLOCKED_CROSSING & domain = DOMAIN_RUN & clk_state != CLK_IDLE
==>
begin
  clk_step(request);
end;

rule "AHB side steps"
  !CLOCKED_CROSSING & ahb_state != AHB_IDLE
==>
begin
  ahb_step(ack, domain != DOMAIN_RUN, clk_state = CLK_IDLE & !ack);
end;

ruleset op : op_t; value : realm_t do
  rule "AHB side takes a COMMAND write"
    !CLOCKED_CROSSING & (ahb_state = AHB_IDLE | ahb_state = AHB_RESET)
    & domain = DOMAIN_RUN & op != OP_NONE & (op = OP_COMMIT | value = REALM_ABSENT)
    & (op != OP_INVALIDATE_PLANE_RANGE | REVISION = 1)
    & (ALL_SCOPES | op = OP_COMMIT | op = OP_INVALIDATE_PLANE_RANGE)
  ==>
  begin
    take_command(op, value);
  end;
end;

-- with no command in flight a fabric reset touches nothing the walker sees
rule "fabric reset"
  !CLOCKED_CROSSING & FABRIC_RESET & (busy | clk_state != CLK_IDLE)
==>
begin
  reset_fabric();
  ahb_state := AHB_IDLE;
end;

-- core domain reset

rule "core reset"
  CORE_RESET & domain != DOMAIN_RESET
==>
begin
  domain := DOMAIN_RESET;
  domain_hclk_edges := 0;
  for c : core_t do
    core[c].waiting := false;
    undefine core[c].page;
    clear_response(c);
  end;
  for t : tracker_t do
    free_tracker(t);
    if !BUG_CHANNEL_SURVIVES_RESET then
      idle_channel(t);
    end;
  end;
  for e : entry_t do
    if !BUG_RESET_KEEPS_MISSES then
      free_entry(e);
    end;
  end;
  ack := false;
  drop_command();
  realm := REALM_ABSENT;
end;

rule "core reset released"
  domain = DOMAIN_RESET
==>
begin
  domain := DOMAIN_CLEAR;
end;

-- the clear takes over 500 cycles, far longer than a round trip through
-- the crossing, so the AHB side has ended its command and the request has
-- settled
rule "clear after core reset ends"
  domain = DOMAIN_CLEAR & ahb_state != AHB_CHECK & ahb_state != AHB_WAIT_ACK
  & (!CLOCKED_CROSSING
     | (domain_hclk_edges = 3 & reset_sync2
        & request_sync1 = request & request_sync2 = request))
==>
begin
  clear_arrays();
  domain := DOMAIN_RUN;
end;

-- checks

invariant "one open walk per page"
  forall t1 : tracker_t do forall t2 : tracker_t do
    (t1 != t2 & allocated(t1) & allocated(t2) & tracker[t1].open & tracker[t2].open)
    -> tracker[t1].page != tracker[t2].page
  end end;

invariant "every waiting request has exactly one answer on its way"
  forall c : core_t do
    core[c].waiting ->
      ((response[c].valid & !exists e : entry_t do miss[e].used & miss[e].core = c end)
      | (!response[c].valid & exists e : entry_t do miss[e].used & miss[e].core = c
           & miss[e].page = core[c].page
           & forall f : entry_t do (f != e & miss[f].used) -> miss[f].core != c end end))
  end;

invariant "no miss-table entry without a waiting request"
  forall e : entry_t do
    miss[e].used -> core[miss[e].core].waiting
  end;

-- a reset discards requests and ends commands, so progress is checked in
-- the runs without resets
liveness "every request is answered"
  CORE_RESET | FABRIC_RESET | forall c : core_t do !core[c].waiting end;

liveness "every command ends"
  CORE_RESET | FABRIC_RESET | !busy;
