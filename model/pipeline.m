-- regions 0 and 1 share slot 0, region 2 has slot 1

const
  SLOTS: 2;
  REGIONS: 3;
  QUADS: 3;
  DRAIN_CHECK: true;
  TILES: 2;
  AHEAD: 2;
  MAXCOUNT: 2;
  BUNDLE: 2;
  FAULT_REJOIN_HOLD: false;
  FAULT_WALKER_FOLLOW: false;

type
  slot_t: 0..SLOTS-1;
  region_t: 0..REGIONS-1;
  tile_t: 0..TILES-1;
  entry_t: 0..AHEAD-1;
  count_t: 0..MAXCOUNT;
  total_t: 0..7;
  record_t: 1..BUNDLE;
  offer_t: 0..2*REGIONS;
  action_t: 0..REGIONS*BUNDLE;
  power_t: enum { ACTIVE, DRAIN, ISOLATED };
  visit_t: record
    slot: slot_t;
    region: region_t;
  end;

var
  budget: 0..QUADS;

  -- power control
  power: power_t;
  iso_req: boolean;
  idle: boolean;

  -- input stage: skid head and spare, stage 1
  rast_ready: boolean;
  head_valid: boolean;
  head_region: region_t;
  head_last: boolean;
  spare_valid: boolean;
  spare_region: region_t;
  spare_last: boolean;
  stage_valid: boolean;
  stage_region: region_t;
  stage_last: boolean;

  -- scoreboard flops
  allocated: array [slot_t] of boolean;
  fresh: array [slot_t] of boolean;
  retire_low: array [slot_t] of total_t;
  open_valid: boolean;
  open_slot: slot_t;
  open_region: region_t;
  open_count: count_t;
  open_sealed: boolean;
  word_valid: boolean;
  bypass_valid: boolean;
  closed_region: region_t;
  closed_count: count_t;
  closed_sealed: boolean;

  -- sram i and its read data
  sram_i_region: array [slot_t] of region_t;
  sram_i_count: array [slot_t] of count_t;
  sram_i_sealed: array [slot_t] of boolean;
  issue_region: region_t;
  issue_count: count_t;
  issue_sealed: boolean;

  -- order fifo
  order: array [0..SLOTS-1] of slot_t;
  order_count: 0..SLOTS;

  -- sram r and its read data
  sram_r_region: array [slot_t] of region_t;
  sram_r_count: array [slot_t] of total_t;
  retire_region: region_t;
  retire_count: total_t;

  -- walker ring and retire register
  e_valid: array [entry_t] of boolean;
  e_slot: array [entry_t] of slot_t;
  e_fetched: array [entry_t] of boolean;
  e_pending: array [entry_t] of boolean;
  e_complete: array [entry_t] of boolean;
  e_checking: array [entry_t] of boolean;
  e_count: array [entry_t] of count_t;
  e_region: array [entry_t] of region_t;
  oldest: entry_t;
  fill: entry_t;
  ret_valid: boolean;
  ret_data: region_t;
  retire_slot: slot_t;
  capture_slot: slot_t;
  retired: total_t;

  -- merge: record skid per tile, stage
  tc_ready: array [tile_t] of boolean;
  m_head_valid: array [tile_t] of boolean;
  m_head_region: array [tile_t] of region_t;
  m_head_count: array [tile_t] of record_t;
  m_spare_valid: array [tile_t] of boolean;
  m_spare_region: array [tile_t] of region_t;
  m_spare_count: array [tile_t] of record_t;
  m_pointer: tile_t;
  m_stage_valid: boolean;
  m_stage_region: region_t;
  m_bypass: boolean;
  m_count: total_t;
  m_last_region: region_t;
  m_last_count: total_t;

  -- engine pick stage
  pk_valid: boolean;
  pk_region: region_t;

  -- tiles: quads held, record register
  bag: array [tile_t] of array [region_t] of total_t;
  tc_valid: array [tile_t] of boolean;
  tc_region: array [tile_t] of region_t;
  tc_count: array [tile_t] of record_t;

  -- visits opened and not yet retired, oldest first; quads of each slot's visit not yet completed
  g_order: array [0..SLOTS] of visit_t;
  g_count: 0..SLOTS+1;
  g_out: array [slot_t] of total_t;

function slot_of(r: region_t): slot_t;
begin
  if r = REGIONS-1 then
    return 1;
  else
    return 0;
  endif;
end;

function offer_region(o: offer_t): region_t;
begin
  return (o - 1) / 2;
end;

function action_region(a: action_t): region_t;
begin
  return (a - 1) / BUNDLE;
end;

function action_count(a: action_t): record_t;
begin
  return (a - 1) % BUNDLE + 1;
end;

function bags_empty(): boolean;
begin
  for t: tile_t do
    if tc_valid[t] then
      return false;
    endif;
    for r: region_t do
      if bag[t][r] != 0 then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function walker_empty(): boolean;
begin
  for i: entry_t do
    if e_valid[i] then
      return false;
    endif;
  endfor;
  return !ret_valid;
end;

function merge_empty(): boolean;
begin
  for t: tile_t do
    if m_head_valid[t] then
      return false;
    endif;
  endfor;
  return !m_stage_valid;
end;

function drained(): boolean;
begin
  return !head_valid & !spare_valid & !stage_valid & !open_valid & order_count = 0 & walker_empty()
         & !pk_valid & merge_empty() & bags_empty();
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
  assert !(ret_valid & retire_slot = s) "complete: quad joins a visit being released";
  g_out[s] := g_out[s] + 1;
end;

-- inputs that change nothing are left out: an offer while rast_ready is 0, a pick with no quad to pick,
-- ret_ready with no retire
function inputs_ok(offer: offer_t; pick: 0..TILES; ready: boolean): boolean;
begin
  if offer != 0 & !(rast_ready & budget > 0) then
    return false;
  endif;
  if pick != 0 & !pk_valid then
    return false;
  endif;
  if ready & !ret_valid then
    return false;
  endif;
  return true;
end;

procedure edge(offer: offer_t; pick: 0..TILES; ready: boolean);
var
  rast_valid: boolean;
  rast_region: region_t;
  rast_last: boolean;
  accepting: boolean;
  idle_now: boolean;
  fire: boolean;
  pick_able: boolean;
  accept: boolean;
  take: boolean;
  read_request: boolean;
  read_slot: slot_t;
  count_next: 0..3;
  stage_slot: slot_t;
  stage_allocated: boolean;
  stage_closed: boolean;
  w_region: region_t;
  w_count: count_t;
  w_sealed: boolean;
  decide: boolean;
  join_open: boolean;
  open_free: boolean;
  rejoin: boolean;
  admit: boolean;
  open_now: boolean;
  rejoin_now: boolean;
  close: boolean;
  new_count: count_t;
  read_valid: boolean;
  protect: boolean;
  rejoin_hold: boolean;
  transfer: boolean;
  release_now: boolean;
  flush: boolean;
  fetch_any: boolean;
  fetch_select: entry_t;
  walker_read_slot: slot_t;
  fetch_closed: boolean;
  walker_read_request: boolean;
  walker_grant: boolean;
  issue_read: boolean;
  issue_read_slot: slot_t;
  order_pop: boolean;
  order_head: slot_t;
  index: entry_t;
  capture_retired: total_t;
  any_pending: boolean;
  m_accept: array [tile_t] of boolean;
  m_take: array [tile_t] of boolean;
  m_any: boolean;
  lead: tile_t;
  lead_region: region_t;
  m_read_slot: slot_t;
  m_slot: slot_t;
  merge_free: boolean;
  merge_fresh: boolean;
  old_region: region_t;
  old_count: total_t;
  new_total: total_t;
  write_valid: boolean;
  take_count: total_t;
  skid_next: 0..3;
  fetched_next: boolean;
  h: slot_t;
  free_slot: slot_t;
begin
  -- inputs
  rast_valid := offer != 0;
  if rast_valid then
    rast_region := offer_region(offer);
    rast_last := (offer - 1) % 2 = 1;
  endif;

  -- engine pick stage
  fire := pk_valid & pick != 0;
  pick_able := !pk_valid | pick != 0;

  -- admit rules
  if stage_valid then
    stage_slot := slot_of(stage_region);
    stage_allocated := allocated[stage_slot];
    stage_closed := stage_allocated & !(open_valid & open_slot = stage_slot)
                    & !(ret_valid & retire_slot = stage_slot);
  endif;
  if stage_valid & word_valid & stage_closed then
    if bypass_valid then
      w_region := closed_region;
      w_count := closed_count;
      w_sealed := closed_sealed;
    else
      w_region := issue_region;
      w_count := issue_count;
      w_sealed := issue_sealed;
    endif;
  endif;
  decide := stage_valid & pick_able;
  join_open := stage_valid & open_valid & !open_sealed & open_region = stage_region;
  open_free := stage_valid & !stage_allocated;
  rejoin := stage_valid & word_valid & stage_closed & w_region = stage_region & !w_sealed;
  admit := decide & (join_open | open_free | rejoin);
  open_now := decide & open_free;
  rejoin_now := decide & rejoin;
  close := open_valid & (stage_valid ? (decide & !join_open) : true);
  if admit then
    if join_open then
      new_count := open_count + 1;
    elsif rejoin then
      new_count := w_count + 1;
    else
      new_count := 1;
    endif;
  endif;

  -- input stage
  accept := rast_valid & rast_ready;
  take := head_valid & (!stage_valid | admit);
  read_request := take & (!stage_valid | head_region != stage_region | stage_last);
  if head_valid then
    read_slot := slot_of(head_region);
  endif;
  count_next := (head_valid ? 1 : 0) + (spare_valid ? 1 : 0) + (accept ? 1 : 0) - (take ? 1 : 0);
  assert !(accept & head_valid & spare_valid & !take) "rtl: skid_never_overflows";

  -- sram i read port
  read_valid := read_request & allocated[read_slot];
  protect := stage_valid & word_valid & !pick_able;

  -- walker
  transfer := ret_valid & ready;
  if transfer then
    free_slot := retire_slot;
  endif;
  rejoin_hold := stage_valid & word_valid;
  if FAULT_REJOIN_HOLD then
    rejoin_hold := false;
  endif;
  release_now := e_valid[oldest] & e_fetched[oldest] & e_complete[oldest]
                 & !(rejoin_hold & stage_slot = e_slot[oldest]) & (!ret_valid | ready);
  flush := false;
  if rejoin_now then
    for i: entry_t do
      if e_valid[i] & e_slot[i] = stage_slot then
        flush := true;
      endif;
    endfor;
  endif;
  fetch_any := false;
  for step: 0..AHEAD-1 do
    index := (oldest + step) % AHEAD;
    if !fetch_any & e_valid[index] & !e_fetched[index] & !e_pending[index] then
      fetch_any := true;
      fetch_select := index;
      walker_read_slot := e_slot[index];
    endif;
  endfor;
  if fetch_any then
    fetch_closed := !(open_valid & open_slot = walker_read_slot);
  endif;
  walker_read_request := fetch_any & fetch_closed;
  walker_grant := walker_read_request & !read_valid & !protect;
  issue_read := read_valid | walker_grant;
  if issue_read then
    issue_read_slot := read_valid ? read_slot : walker_read_slot;
  endif;
  order_pop := order_count > 0 & !e_valid[fill];
  if order_count > 0 then
    order_head := order[0];
  endif;

  -- merge: lead by round robin, every head of its region
  m_any := false;
  for t: tile_t do
    m_accept[t] := tc_valid[t] & tc_ready[t];
    m_any := m_any | m_head_valid[t];
  endfor;
  if m_any then
    if m_head_valid[m_pointer] then
      lead := m_pointer;
    else
      lead := (m_pointer + 1) % TILES;
    endif;
    lead_region := m_head_region[lead];
    m_read_slot := slot_of(lead_region);
  endif;
  take_count := 0;
  for t: tile_t do
    m_take[t] := m_any & m_head_valid[t] & m_head_region[t] = lead_region;
    if m_take[t] then
      take_count := take_count + m_head_count[t];
    endif;
  endfor;

  -- merge stage: count update
  write_valid := false;
  if m_stage_valid then
    m_slot := slot_of(m_stage_region);
    merge_free := !allocated[m_slot];
    if !merge_free then
      merge_fresh := fresh[m_slot];
      if !merge_fresh then
        if m_bypass then
          old_region := m_last_region;
          old_count := m_last_count;
        else
          old_region := retire_region;
          old_count := retire_count;
        endif;
      endif;
      write_valid := merge_fresh | old_region = m_stage_region;
      if write_valid then
        new_total := (merge_fresh ? 0 : old_count) + m_count;
      endif;
    endif;
    assert write_valid "unexpected: completion record counted in ERR_REGION";
  endif;

  -- retire count of the slot read, for the walker
  any_pending := false;
  for i: entry_t do
    any_pending := any_pending | e_pending[i];
  endfor;
  if any_pending then
    if write_valid & m_slot = capture_slot then
      capture_retired := new_total;
    elsif fresh[capture_slot] then
      capture_retired := 0;
    else
      capture_retired := retire_low[capture_slot];
    endif;
  endif;

  -- power control
  accepting := power = ACTIVE & !iso_req;
  idle_now := !head_valid & !spare_valid & !stage_valid & !accept & !open_valid & order_count = 0
              & walker_empty() & !pk_valid & merge_empty() & bags_empty();

  -- checks of the cycle
  if open_now then
    assert order_count < SLOTS | order_pop "rtl: order_never_overflows";
    assert !ghost_holds(stage_slot) "slot: visit opened in a slot still held";
  endif;
  if close then
    assert allocated[open_slot] "rtl: close_of_allocated_slot";
  endif;
  if release_now then
    h := e_slot[oldest];
    assert allocated[h] & !(open_valid & open_slot = h) "rtl: mark_of_closed_slot";
    if transfer then
      assert g_count > 1 & g_order[1].slot = h & g_order[1].region = e_region[oldest]
        "order: released out of open order";
    else
      assert g_count > 0 & g_order[0].slot = h & g_order[0].region = e_region[oldest]
        "order: released out of open order";
    endif;
    assert g_out[h] = 0 & !(admit & stage_slot = h) "complete: released before all its quads completed";
  endif;
  if transfer then
    assert allocated[retire_slot] "rtl: free_of_allocated_slot";
    assert g_count > 0 & g_order[0].slot = retire_slot & g_order[0].region = ret_data
      "order: released out of open order";
    assert g_out[retire_slot] = 0 "complete: released before all its quads completed";
  endif;
  if power = DRAIN & idle then
    assert idle_now "drain: isolated with a quad in flight";
  endif;

  -- reference visits
  if admit then
    if open_now then
      g_order[g_count].slot := stage_slot;
      g_order[g_count].region := stage_region;
      g_count := g_count + 1;
      g_out[stage_slot] := g_out[stage_slot] + 1;
    else
      ghost_join(stage_slot, stage_region);
    endif;
  endif;
  if transfer then
    for i: 0..SLOTS-1 do
      if i + 1 < g_count then
        g_order[i] := g_order[i + 1];
      endif;
    endfor;
    undefine g_order[g_count - 1];
    g_count := g_count - 1;
  endif;

  -- edge: merge skids, take in the order head, spare, incoming
  for t: tile_t do
    skid_next := (m_head_valid[t] ? 1 : 0) + (m_spare_valid[t] ? 1 : 0) + (m_accept[t] ? 1 : 0)
                 - (m_take[t] ? 1 : 0);
    if m_take[t] then
      if m_spare_valid[t] then
        m_head_region[t] := m_spare_region[t];
        m_head_count[t] := m_spare_count[t];
      elsif m_accept[t] then
        m_head_region[t] := tc_region[t];
        m_head_count[t] := tc_count[t];
      else
        undefine m_head_region[t];
        undefine m_head_count[t];
      endif;
      undefine m_spare_region[t];
      undefine m_spare_count[t];
    elsif m_accept[t] then
      if !m_head_valid[t] then
        m_head_region[t] := tc_region[t];
        m_head_count[t] := tc_count[t];
      else
        m_spare_region[t] := tc_region[t];
        m_spare_count[t] := tc_count[t];
      endif;
    endif;
    tc_ready[t] := skid_next <= 1;
    m_head_valid[t] := skid_next != 0;
    m_spare_valid[t] := skid_next = 2;
  endfor;

  -- edge: tiles
  for t: tile_t do
    if m_accept[t] then
      tc_valid[t] := false;
      undefine tc_region[t];
      undefine tc_count[t];
    endif;
  endfor;
  if fire then
    bag[pick - 1][pk_region] := bag[pick - 1][pk_region] + 1;
  endif;

  -- edge: merge stage, sram r
  if write_valid then
    m_last_region := m_stage_region;
    m_last_count := new_total;
    sram_r_region[m_slot] := m_stage_region;
    sram_r_count[m_slot] := new_total;
  endif;
  m_stage_valid := m_any;
  if m_any then
    m_pointer := (lead + 1) % TILES;
    m_bypass := write_valid & m_slot = m_read_slot;
    m_count := take_count;
    m_stage_region := lead_region;
    if m_bypass | isundefined(sram_r_count[m_read_slot]) then
      undefine retire_region;
      undefine retire_count;
    else
      retire_region := sram_r_region[m_read_slot];
      retire_count := sram_r_count[m_read_slot];
    endif;
  endif;

  -- edge: walker entries
  for i: entry_t do
    if order_pop & fill = i then
      e_valid[i] := true;
      e_slot[i] := order_head;
      e_fetched[i] := false;
      e_pending[i] := false;
      e_checking[i] := false;
      undefine e_complete[i];
      undefine e_count[i];
      undefine e_region[i];
    else
      if release_now & oldest = i then
        e_valid[i] := false;
      endif;
      fetched_next := !flush & (e_fetched[i] | e_pending[i]);
      if e_pending[i] then
        e_count[i] := issue_count;
        e_region[i] := issue_region;
        e_complete[i] := false;
      elsif fetched_next then
        if write_valid & m_slot = e_slot[i] & !FAULT_WALKER_FOLLOW then
          e_complete[i] := new_total = e_count[i];
        elsif e_checking[i] then
          e_complete[i] := retired = e_count[i];
        endif;
      endif;
      e_checking[i] := e_pending[i];
      e_pending[i] := !flush & walker_grant & fetch_select = i;
      e_fetched[i] := fetched_next;
    endif;
  endfor;

  -- edge: the walker's count lookup, retire register
  if fetch_any then
    capture_slot := walker_read_slot;
  endif;
  if any_pending then
    retired := capture_retired;
  endif;
  if release_now then
    ret_valid := true;
    ret_data := e_region[oldest];
    retire_slot := e_slot[oldest];
    oldest := (oldest + 1) % AHEAD;
  elsif transfer then
    ret_valid := false;
  endif;
  if order_pop then
    fill := (fill + 1) % AHEAD;
  endif;

  -- edge: scoreboard
  if issue_read then
    if isundefined(sram_i_count[issue_read_slot]) | (close & open_slot = issue_read_slot) then
      undefine issue_region;
      undefine issue_count;
      undefine issue_sealed;
    else
      issue_region := sram_i_region[issue_read_slot];
      issue_count := sram_i_count[issue_read_slot];
      issue_sealed := sram_i_sealed[issue_read_slot];
    endif;
  endif;
  if read_valid then
    bypass_valid := close & open_slot = read_slot;
  endif;
  if take then
    word_valid := read_valid;
  elsif decide & !admit then
    word_valid := false;
  endif;
  if close then
    closed_region := open_region;
    closed_count := open_count;
    closed_sealed := open_sealed;
    sram_i_region[open_slot] := open_region;
    sram_i_count[open_slot] := open_count;
    sram_i_sealed[open_slot] := open_sealed;
  endif;
  if admit then
    open_valid := true;
    open_slot := stage_slot;
    open_region := stage_region;
    open_count := new_count;
    open_sealed := stage_last | new_count = MAXCOUNT;
  elsif close then
    open_valid := false;
  endif;
  for s: slot_t do
    if open_now & stage_slot = s then
      allocated[s] := true;
      fresh[s] := true;
    elsif transfer & free_slot = s then
      allocated[s] := false;
      undefine fresh[s];
      undefine retire_low[s];
      undefine sram_i_region[s];
      undefine sram_i_count[s];
      undefine sram_i_sealed[s];
      undefine sram_r_region[s];
      undefine sram_r_count[s];
    elsif write_valid & m_slot = s then
      fresh[s] := false;
      retire_low[s] := new_total;
    endif;
  endfor;
  if order_pop then
    for i: 0..SLOTS-2 do
      if i + 1 < order_count then
        order[i] := order[i + 1];
      endif;
    endfor;
    undefine order[order_count - 1];
    order_count := order_count - 1;
  endif;
  if open_now then
    order[order_count] := stage_slot;
    order_count := order_count + 1;
  endif;

  -- edge: engine pick stage
  if admit then
    pk_region := stage_region;
  endif;
  pk_valid := admit | (pk_valid & !fire);

  -- edge: input stage
  if take then
    stage_region := head_region;
    stage_last := head_last;
  endif;
  stage_valid := take | (stage_valid & !admit);
  if take then
    if spare_valid then
      head_region := spare_region;
      head_last := spare_last;
    elsif accept then
      head_region := rast_region;
      head_last := rast_last;
    endif;
  elsif !head_valid & accept then
    head_region := rast_region;
    head_last := rast_last;
  elsif head_valid & accept & !spare_valid then
    spare_region := rast_region;
    spare_last := rast_last;
  endif;
  if accept then
    budget := budget - 1;
  endif;
  head_valid := count_next != 0;
  spare_valid := count_next = 2;
  rast_ready := accepting & count_next <= 1;

  -- edge: power control
  if power = ACTIVE then
    if iso_req then
      power := DRAIN;
    endif;
  elsif power = DRAIN then
    if idle then
      power := ISOLATED;
    endif;
  else
    if !iso_req then
      power := ACTIVE;
    endif;
  endif;
  idle := idle_now;

  -- idle fields
  if !head_valid then
    undefine head_region;
    undefine head_last;
  endif;
  if !spare_valid then
    undefine spare_region;
    undefine spare_last;
  endif;
  if !stage_valid then
    undefine stage_region;
    undefine stage_last;
  endif;
  if !open_valid then
    undefine open_slot;
    undefine open_region;
    undefine open_count;
    undefine open_sealed;
  endif;
  if !word_valid then
    bypass_valid := false;
  endif;
  if !(word_valid & bypass_valid) then
    undefine closed_region;
    undefine closed_count;
    undefine closed_sealed;
  endif;
  any_pending := false;
  for i: entry_t do
    any_pending := any_pending | e_pending[i];
    if !e_valid[i] then
      e_fetched[i] := false;
      e_pending[i] := false;
      e_checking[i] := false;
      undefine e_slot[i];
    endif;
    if !e_fetched[i] then
      undefine e_complete[i];
      undefine e_count[i];
      undefine e_region[i];
      e_checking[i] := false;
    endif;
  endfor;
  if !(word_valid & !bypass_valid) & !any_pending then
    undefine issue_region;
    undefine issue_count;
    undefine issue_sealed;
  endif;
  if !any_pending then
    undefine capture_slot;
  endif;
  if !exists i: entry_t do e_checking[i] endexists then
    undefine retired;
  endif;
  if !ret_valid then
    undefine ret_data;
    undefine retire_slot;
  endif;
  if !m_stage_valid then
    m_bypass := false;
    undefine m_stage_region;
    undefine m_count;
  endif;
  if !(m_stage_valid & m_bypass) then
    undefine m_last_region;
    undefine m_last_count;
  endif;
  if !(m_stage_valid & !m_bypass) then
    undefine retire_region;
    undefine retire_count;
  endif;
  for t: tile_t do
    if !m_head_valid[t] then
      undefine m_head_region[t];
      undefine m_head_count[t];
    endif;
    if !m_spare_valid[t] then
      undefine m_spare_region[t];
      undefine m_spare_count[t];
    endif;
  endfor;
  if !pk_valid then
    undefine pk_region;
  endif;
end;

startstate
begin
  budget := QUADS;
  power := ACTIVE;
  iso_req := false;
  idle := true;
  rast_ready := true;
  head_valid := false;
  undefine head_region;
  undefine head_last;
  spare_valid := false;
  undefine spare_region;
  undefine spare_last;
  stage_valid := false;
  undefine stage_region;
  undefine stage_last;
  for s: slot_t do
    allocated[s] := false;
    undefine fresh[s];
    undefine retire_low[s];
    undefine sram_i_region[s];
    undefine sram_i_count[s];
    undefine sram_i_sealed[s];
    undefine sram_r_region[s];
    undefine sram_r_count[s];
    g_out[s] := 0;
  endfor;
  open_valid := false;
  undefine open_slot;
  undefine open_region;
  undefine open_count;
  undefine open_sealed;
  word_valid := false;
  bypass_valid := false;
  undefine closed_region;
  undefine closed_count;
  undefine closed_sealed;
  undefine issue_region;
  undefine issue_count;
  undefine issue_sealed;
  undefine order;
  order_count := 0;
  undefine retire_region;
  undefine retire_count;
  for i: entry_t do
    e_valid[i] := false;
    undefine e_slot[i];
    e_fetched[i] := false;
    e_pending[i] := false;
    undefine e_complete[i];
    e_checking[i] := false;
    undefine e_count[i];
    undefine e_region[i];
  endfor;
  oldest := 0;
  fill := 0;
  ret_valid := false;
  undefine ret_data;
  undefine retire_slot;
  undefine capture_slot;
  undefine retired;
  for t: tile_t do
    tc_ready[t] := true;
    m_head_valid[t] := false;
    undefine m_head_region[t];
    undefine m_head_count[t];
    m_spare_valid[t] := false;
    undefine m_spare_region[t];
    undefine m_spare_count[t];
    for r: region_t do
      bag[t][r] := 0;
    endfor;
    tc_valid[t] := false;
    undefine tc_region[t];
    undefine tc_count[t];
  endfor;
  m_pointer := 0;
  m_stage_valid := false;
  undefine m_stage_region;
  m_bypass := false;
  undefine m_count;
  undefine m_last_region;
  undefine m_last_count;
  pk_valid := false;
  undefine pk_region;
  undefine g_order;
  g_count := 0;
end;

ruleset offer: offer_t; pick: 0..TILES; ready: boolean do
  rule "edge"
    inputs_ok(offer, pick, ready)
  ==>
  begin
    edge(offer, pick, ready);
  end;
endruleset;

-- a tile's record register takes a record of quads it holds, between two edges: the tile's own timing is free
ruleset t: tile_t; a: action_t do
  rule "tile record"
    a != 0 & !tc_valid[t] & bag[t][action_region(a)] >= action_count(a)
  ==>
  begin
    assert g_out[slot_of(action_region(a))] >= action_count(a)
      "complete: completion of a quad whose visit was retired";
    g_out[slot_of(action_region(a))] := g_out[slot_of(action_region(a))] - action_count(a);
    bag[t][action_region(a)] := bag[t][action_region(a)] - action_count(a);
    tc_valid[t] := true;
    tc_region[t] := action_region(a);
    tc_count[t] := action_count(a);
  end;
endruleset;

-- iso_req written over AXI
rule "iso_req"
  (power = ACTIVE & !iso_req) | (power = ISOLATED & iso_req)
==>
begin
  iso_req := !iso_req;
end;

invariant "slot: order and ring hold every held slot once"
  forall s: slot_t do
    allocated[s] = ghost_holds(s)
  endforall;

liveness "drain: every accepted visit can be retired"
  !DRAIN_CHECK | drained();
