-- regions 0 and 1 share slot 0, region 2 has slot 1

const
  SLOTS: 2;
  REGIONS: 3;
  QUADS: 4;
  CORES: 2;
  MAXCOUNT: 2;
  FAULT_LINKS: false;

type
  slot_t: 0..SLOTS-1;
  region_t: 0..REGIONS-1;
  core_t: 0..CORES-1;
  count_t: 0..QUADS;
  state_t: enum { FREE, OPEN, CLOSED, RELEASING };
  power_t: enum { ACTIVE, DRAIN, ISOLATED };
  issue_t: record
    region: region_t;
    count: count_t;
    sealed: boolean;
  end;
  retire_t: record
    fresh: boolean;
    region: region_t;
    count: count_t;
  end;
  visit_t: record
    slot: slot_t;
    region: region_t;
  end;

var
  budget: 0..QUADS;
  power: power_t;

  -- admit stage
  stage_valid: boolean;
  stage_region: region_t;
  stage_last: boolean;

  -- open visit registers
  open_valid: boolean;
  open_slot: slot_t;
  open_region: region_t;
  open_count: count_t;
  open_sealed: boolean;

  -- slot state, sram i, sram r
  state: array [slot_t] of state_t;
  issue: array [slot_t] of issue_t;
  retire: array [slot_t] of retire_t;

  -- order fifo
  order: array [0..SLOTS-1] of slot_t;
  order_count: 0..SLOTS;

  -- order links of the first plan (fault)
  link_next: array [slot_t] of slot_t;
  link_head: slot_t;
  link_tail: slot_t;

  -- cores and messages in flight
  core: array [core_t] of array [region_t] of count_t;
  cmpl: array [core_t] of array [region_t] of count_t;
  ret_valid: boolean;
  ret_slot: slot_t;
  ret_region: region_t;
  ack_valid: boolean;

  -- visits opened and not yet retired, oldest first, and quads of each slot's visit not completed
  g_order: array [0..SLOTS] of visit_t;
  g_count: 0..SLOTS+1;
  g_out: array [slot_t] of count_t;

function slot_of(r: region_t): slot_t;
begin
  if r = REGIONS-1 then
    return 1;
  else
    return 0;
  endif;
end;

function may_join(): boolean;
begin
  return open_valid & !open_sealed & open_region = stage_region;
end;

function may_rejoin(s: slot_t): boolean;
begin
  return state[s] = CLOSED & issue[s].region = stage_region & !issue[s].sealed;
end;

function drained(): boolean;
begin
  for c: core_t do
    for r: region_t do
      if core[c][r] != 0 | cmpl[c][r] != 0 then
        return false;
      endif;
    endfor;
  endfor;
  return !stage_valid & !open_valid & order_count = 0 & !ret_valid & !ack_valid;
end;

function ghost_holds(s: slot_t): boolean;
begin
  for i: 0..SLOTS do
    if i < g_count & g_order[i].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

-- the visit a quad joins or rejoins is open and not being released
procedure ghost_join(s: slot_t; r: region_t);
var found: boolean;
begin
  found := false;
  for i: 0..SLOTS do
    if i < g_count & g_order[i].slot = s then
      assert g_order[i].region = r "complete: quad joins a visit of another region";
      found := true;
    endif;
  endfor;
  assert found "complete: quad joins a visit already retired";
  assert !(ret_valid & ret_slot = s) "complete: quad joins a visit being released";
  g_out[s] := g_out[s] + 1;
end;

procedure close_open();
begin
  state[open_slot] := CLOSED;
  issue[open_slot].region := open_region;
  issue[open_slot].count := open_count;
  issue[open_slot].sealed := open_sealed;
  open_valid := false;
  undefine open_slot;
  undefine open_region;
  undefine open_count;
  undefine open_sealed;
end;

procedure order_push(s: slot_t);
begin
  assert order_count < SLOTS "slot: order fifo overflow";
  if FAULT_LINKS then
    if order_count > 0 then
      link_next[link_tail] := s;
    else
      link_head := s;
    endif;
    link_tail := s;
  else
    order[order_count] := s;
  endif;
  order_count := order_count + 1;
end;

-- the first plan's tail follows the visit that takes quads
procedure order_rejoin(s: slot_t);
begin
  if FAULT_LINKS then
    link_tail := s;
  endif;
end;

function order_head(): slot_t;
begin
  if FAULT_LINKS then
    return link_head;
  else
    return order[0];
  endif;
end;

procedure order_pop();
var old: slot_t;
begin
  if FAULT_LINKS then
    old := link_head;
    if order_count > 1 then
      assert !isundefined(link_next[old]) "order: link to the next visit lost";
      link_head := link_next[old];
    else
      undefine link_head;
      undefine link_tail;
    endif;
    undefine link_next[old];
  else
    for i: 0..SLOTS-2 do
      if i + 1 < order_count then
        order[i] := order[i + 1];
      endif;
    endfor;
    undefine order[order_count - 1];
  endif;
  order_count := order_count - 1;
end;

startstate
begin
  budget := QUADS;
  power := ACTIVE;
  stage_valid := false;
  undefine stage_region;
  undefine stage_last;
  open_valid := false;
  undefine open_slot;
  undefine open_region;
  undefine open_count;
  undefine open_sealed;
  for s: slot_t do
    state[s] := FREE;
    undefine issue[s];
    undefine retire[s];
    undefine link_next[s];
    g_out[s] := 0;
  endfor;
  undefine order;
  order_count := 0;
  undefine link_head;
  undefine link_tail;
  for c: core_t do
    for r: region_t do
      core[c][r] := 0;
      cmpl[c][r] := 0;
    endfor;
  endfor;
  ret_valid := false;
  undefine ret_slot;
  undefine ret_region;
  ack_valid := false;
  undefine g_order;
  g_count := 0;
end;

-- rasterizer
ruleset r: region_t; l: boolean do
  rule "quad"
    power = ACTIVE & budget > 0 & !stage_valid
  ==>
  begin
    stage_valid := true;
    stage_region := r;
    stage_last := l;
    budget := budget - 1;
  end;
endruleset;

-- admit: join, open or rejoin, dispatch to a core; a quad that waits closes the open visit
ruleset c: core_t do
  rule "admit"
    stage_valid & (may_join() | open_valid | state[slot_of(stage_region)] = FREE
                   | may_rejoin(slot_of(stage_region)))
  ==>
  var s: slot_t; admitted: boolean;
  begin
    assert power != ISOLATED "unexpected: quad at the admit stage while isolated";
    s := slot_of(stage_region);
    admitted := true;
    if may_join() then
      ghost_join(s, stage_region);
      open_count := open_count + 1;
    else
      if open_valid then
        close_open();
      endif;
      if state[s] = FREE then
        assert !ghost_holds(s) "slot: visit opened in a slot still held";
        g_order[g_count].slot := s;
        g_order[g_count].region := stage_region;
        g_count := g_count + 1;
        g_out[s] := g_out[s] + 1;
        state[s] := OPEN;
        retire[s].fresh := true;
        retire[s].count := 0;
        undefine retire[s].region;
        open_valid := true;
        open_slot := s;
        open_region := stage_region;
        open_count := 1;
        order_push(s);
      elsif may_rejoin(s) then
        ghost_join(s, stage_region);
        state[s] := OPEN;
        open_valid := true;
        open_slot := s;
        open_region := stage_region;
        open_count := issue[s].count + 1;
        undefine issue[s];
        order_rejoin(s);
      else
        admitted := false;
      endif;
    endif;
    if admitted then
      open_sealed := stage_last | open_count = MAXCOUNT;
      core[c][stage_region] := core[c][stage_region] + 1;
      stage_valid := false;
      undefine stage_region;
      undefine stage_last;
    endif;
  end;
endruleset;

-- an empty admit stage closes the open visit
rule "close on empty"
  !stage_valid & open_valid
==>
begin
  close_open();
end;

-- cores complete in any order
ruleset c: core_t; r: region_t do
  rule "complete"
    core[c][r] > 0
  ==>
  begin
    assert power != ISOLATED "unexpected: quad in a core while isolated";
    assert g_out[slot_of(r)] > 0 "complete: completion of a quad whose visit was retired";
    core[c][r] := core[c][r] - 1;
    cmpl[c][r] := cmpl[c][r] + 1;
    g_out[slot_of(r)] := g_out[slot_of(r)] - 1;
  end;
endruleset;

-- merge: one completion into sram r
ruleset c: core_t; r: region_t do
  rule "merge"
    cmpl[c][r] > 0
  ==>
  var s: slot_t;
  begin
    s := slot_of(r);
    assert state[s] != FREE "unexpected: completion for a free slot";
    if retire[s].fresh then
      retire[s].fresh := false;
      retire[s].region := r;
      retire[s].count := 1;
    else
      assert retire[s].region = r "unexpected: completion of another region";
      retire[s].count := retire[s].count + 1;
    endif;
    cmpl[c][r] := cmpl[c][r] - 1;
  end;
endruleset;

-- walker: the head visit, closed and complete, goes to the rop
rule "release"
  order_count > 0 & !ret_valid & !ack_valid & state[order_head()] = CLOSED
  & !retire[order_head()].fresh & retire[order_head()].count = issue[order_head()].count
==>
var h: slot_t;
begin
  h := order_head();
  assert g_count > 0 & g_order[0].slot = h "order: released out of open order";
  assert g_out[h] = 0 "complete: released before all its quads completed";
  state[h] := RELEASING;
  ret_valid := true;
  ret_slot := h;
  ret_region := issue[h].region;
end;

rule "rop takes retire"
  ret_valid
==>
begin
  assert power != ISOLATED "unexpected: retire while isolated";
  assert g_count > 0 "order: retire with no visit open";
  assert g_order[0].slot = ret_slot & g_order[0].region = ret_region "order: released out of open order";
  assert g_out[ret_slot] = 0 "complete: released before all its quads completed";
  for i: 0..SLOTS-1 do
    if i + 1 < g_count then
      g_order[i] := g_order[i + 1];
    endif;
  endfor;
  undefine g_order[g_count - 1];
  g_count := g_count - 1;
  ret_valid := false;
  undefine ret_region;
  ack_valid := true;
end;

rule "free slot"
  ack_valid
==>
begin
  assert state[ret_slot] = RELEASING "unexpected: transfer for a slot not releasing";
  assert order_head() = ret_slot "order: freed slot is not the head";
  state[ret_slot] := FREE;
  undefine issue[ret_slot];
  undefine retire[ret_slot];
  order_pop();
  ack_valid := false;
  undefine ret_slot;
end;

-- isolation entry and power-back
rule "iso_req"
  power = ACTIVE
==>
begin
  power := DRAIN;
end;

rule "isolate"
  power = DRAIN & drained()
==>
begin
  for s: slot_t do
    assert state[s] = FREE "slot: held while isolated";
  endfor;
  power := ISOLATED;
end;

rule "power back"
  power = ISOLATED
==>
begin
  power := ACTIVE;
end;

invariant "slot: open visit registers match the slot state"
  open_valid -> state[open_slot] = OPEN;

invariant "slot: order holds every held slot once"
  (ack_valid -> order_count = g_count + 1) & (!ack_valid -> order_count = g_count);

liveness "drain: every accepted visit can be retired"
  drained();
