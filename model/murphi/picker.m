-- Picker pipeline of one channel, cycle by cycle.

const
  -- SPECIFICATION RULES
  -- Each can be set false to run a variant without it.
  CLEAR_BANK : true;          -- pick clears every flag of entries in its bank
  CLEAR_PRE_CAS : true;       -- PRE clears the row-hit (CAS) flags of its bank
  CLEAR_CHANNEL_CAS : true;   -- RD or WR clears every CAS flag of the channel
  CLEAR_CHANNEL_ACT : true;   -- ACT clears every ACT flag of the channel
  LATE_HIT : true;            -- entry inserted at the pick's edge takes the state after it
  LOG_IN_FLIGHT : true;       -- log full counts the log writes still in flight
  RETIME_HOLD : true;         -- CAS after a re-time waits for the old burst's end
  RESUME_ISSUE : true;        -- issue resumes after a re-time (false tests the deadlock check)

  -- SIZES
  ENTRIES : 3;
  ARRIVALS : 3;
  LOG_DEPTH : 2;
  BL : 2;
  RESUME_DELAY : 2;
  ACT_LONG : 3;               -- counters saturate at the largest distance they gate
  PRE_LONG : 2;
  CAS_LONG : 8;
  LONG : 8;
  BUS_MAX : 7;                -- RL + BL of the slower table

type
  bank_t : 0..1;              -- bank 0 (group 0) and bank 4 (group 1)
  row_t : 0..1;
  table_t : 0..1;             -- 0 PAM3-like, 1 NRZ-like
  slot_t : 0..ENTRIES - 1;
  kind_t : enum { ACT, PRE, RD, WR };
  bank_state_t : enum { CLOSED, OPEN, UNKNOWN };
  elapsed_t : 0..LONG;
  bus_t : 0..BUS_MAX;
  log_count_t : 0..LOG_DEPTH + 2;
  fence_t : enum { RUN, STOP, RESUME };

  entry_t : record
    valid : boolean;
    bank : bank_t;
    row : row_t;
    write : boolean;
    hit : boolean;            -- registered row-hit bit
    ready : boolean;          -- registered readiness flag
    kind : kind_t;            -- command the flag was computed for
    urgent : boolean;         -- waited past its QoS bound
  end;

  bank_record_t : record
    state : bank_state_t;
    row : row_t;
    act : elapsed_t;          -- cycles since ACT
    pre : elapsed_t;          -- cycles since PRE
    cas : elapsed_t;          -- cycles since RD or WR
    cas_write : boolean;
  end;

  log_entry_t : record
    valid : boolean;
    due : bus_t;              -- cycles until the notice is due
    delay : 0..2;             -- cycles until the log write lands
  end;

var
  entries : array [slot_t] of entry_t;
  banks : array [bank_t] of bank_record_t;
  active : table_t;
  bus : bus_t;                -- cycles until the last burst ends
  reads : array [0..LOG_DEPTH + 1] of log_entry_t;   -- read log, issue order
  arrivals : 0..ARRIVALS;
  swapped : boolean;
  fence : fence_t;
  resume : 0..RESUME_DELAY;
  old_bus : bus_t;            -- re-time: cycles until the old last burst ends
  old_wtr : elapsed_t;        -- re-time: cycles until old write end plus old tWTR_L
  idle : boolean;

-- TIMING TABLES
-- Scaled down from the specification's tables, every value at least 2. NRZ
-- has RL 2 shorter than PAM3, so that with BL 2 a read after a re-time can
-- reach the last burst before it across the 3-cycle stop.
function t_rcd(t : table_t) : elapsed_t; begin return 2; end;
function t_rp(t : table_t) : elapsed_t; begin return 2; end;
function t_ras(t : table_t) : elapsed_t; begin if t = 0 then return 3; else return 2; endif; end;
function t_rrd_s(t : table_t) : elapsed_t; begin return 2; end;
function t_ccd_s(t : table_t) : elapsed_t; begin return BL; end;
function t_ccd_l(t : table_t) : elapsed_t; begin if t = 0 then return 3; else return 2; endif; end;
function t_wtr_s(t : table_t) : elapsed_t; begin return 2; end;
function t_wtr_l(t : table_t) : elapsed_t; begin if t = 0 then return 3; else return 2; endif; end;
function t_rtw(t : table_t) : elapsed_t; begin if t = 0 then return 5; else return 4; endif; end;
function t_rtp(t : table_t) : elapsed_t; begin return 2; end;
function t_wr(t : table_t) : elapsed_t; begin return 2; end;
function t_rl(t : table_t) : elapsed_t; begin if t = 0 then return 5; else return 3; endif; end;
function t_wl(t : table_t) : elapsed_t; begin if t = 0 then return 3; else return 2; endif; end;

function max(a : elapsed_t; b : elapsed_t) : elapsed_t;
begin
  if a > b then return a; else return b; endif;
end;

function bump(a : elapsed_t; step : elapsed_t) : elapsed_t;
begin
  if a + step > LONG then return LONG; else return a + step; endif;
end;

function cap(a : elapsed_t; limit : elapsed_t) : elapsed_t;
begin
  if a + 1 > limit then return limit; else return a + 1; endif;
end;

function is_cas(k : kind_t) : boolean;
begin
  return k = RD | k = WR;
end;

-- TIMING RULES
-- Elapsed counters are read AHEAD cycles later. The flags use 1, the
-- reference check at issue uses 0.
function timing_ok(k : kind_t; b : bank_t; ahead : elapsed_t) : boolean;
var
  t : table_t;
  other : bank_t;
begin
  t := active;
  other := 1 - b;
  switch k
  case ACT:
    return bump(banks[b].pre, ahead) >= t_rp(t)
         & bump(banks[other].act, ahead) >= t_rrd_s(t);
  case PRE:
    if bump(banks[b].act, ahead) < t_ras(t) then return false; endif;
    if banks[b].cas_write then
      return bump(banks[b].cas, ahead) >= t_wl(t) + BL + t_wr(t);
    else
      return bump(banks[b].cas, ahead) >= t_rtp(t);
    endif;
  case RD:
    if bump(banks[b].act, ahead) < t_rcd(t) then return false; endif;
    if banks[b].cas_write then
      if bump(banks[b].cas, ahead) < max(t_wl(t) + BL + t_wtr_l(t), t_ccd_l(t)) then return false; endif;
    else
      if bump(banks[b].cas, ahead) < t_ccd_l(t) then return false; endif;
    endif;
    if banks[other].cas_write then
      return bump(banks[other].cas, ahead) >= max(t_wl(t) + BL + t_wtr_s(t), t_ccd_s(t));
    else
      return bump(banks[other].cas, ahead) >= t_ccd_s(t);
    endif;
  case WR:
    if bump(banks[b].act, ahead) < t_rcd(t) then return false; endif;
    if banks[b].cas_write then
      if bump(banks[b].cas, ahead) < t_ccd_l(t) then return false; endif;
    else
      if bump(banks[b].cas, ahead) < max(t_rtw(t), t_ccd_l(t)) then return false; endif;
    endif;
    if banks[other].cas_write then
      return bump(banks[other].cas, ahead) >= t_ccd_s(t);
    else
      return bump(banks[other].cas, ahead) >= max(t_rtw(t), t_ccd_s(t));
    endif;
  endswitch;
end;

function outstanding(with_flight : boolean) : log_count_t;
var
  count : log_count_t;
begin
  count := 0;
  for i : 0..LOG_DEPTH + 1 do
    if reads[i].valid & (with_flight | reads[i].delay = 0) then count := count + 1; endif;
  endfor;
  return count;
end;

-- ENTRY STATE
function blocked(i : slot_t) : boolean;
begin
  return exists j : slot_t do
    j < i & entries[j].valid & entries[j].bank = entries[i].bank & entries[j].row = entries[i].row
  endexists;
end;

function urgent(i : slot_t) : boolean;
begin
  return entries[i].valid & entries[i].urgent;
end;

function next_kind(i : slot_t) : kind_t;
begin
  if entries[i].hit then
    if entries[i].write then return WR; else return RD; endif;
  elsif banks[entries[i].bank].state = CLOSED then
    return ACT;
  else
    return PRE;
  endif;
end;

-- READINESS, ONE CYCLE AHEAD
function flag(i : slot_t) : boolean;
var
  k : kind_t;
  b : bank_t;
  latency : elapsed_t;
begin
  k := next_kind(i);
  b := entries[i].bank;
  if blocked(i) | !timing_ok(k, b, 1) then return false; endif;
  if k = PRE then
    if (exists j : slot_t do
          j != i & entries[j].valid & entries[j].bank = b & entries[j].hit & !blocked(j)
        endexists)
       & !(exists j : slot_t do urgent(j) & entries[j].bank = b endexists) then
      return false;
    endif;
  endif;
  if is_cas(k) & RETIME_HOLD then
    if k = RD then latency := t_rl(active); else latency := t_wl(active); endif;
    if old_bus > 0 & latency + 1 < old_bus then return false; endif;
    if k = RD & old_wtr > 1 then return false; endif;
  endif;
  if k = RD & outstanding(LOG_IN_FLIGHT) >= LOG_DEPTH then return false; endif;
  return true;
end;

-- PICK
function pick() : 0..ENTRIES;
var
  best : 0..ENTRIES;
begin
  best := ENTRIES;
  for i : slot_t do
    if best = ENTRIES & entries[i].valid & entries[i].ready & urgent(i) then best := i; endif;
  endfor;
  for i : slot_t do
    if best = ENTRIES & entries[i].valid & entries[i].ready & is_cas(entries[i].kind) then
      best := i;
    endif;
  endfor;
  for i : slot_t do
    if best = ENTRIES & entries[i].valid & entries[i].ready then best := i; endif;
  endfor;
  return best;
end;

-- REFERENCE CHECK OF AN ISSUED COMMAND
procedure check(i : slot_t; k : kind_t);
var
  b : bank_t;
  latency : elapsed_t;
begin
  b := entries[i].bank;
  switch k
  case ACT:
    assert banks[b].state = CLOSED "ACT to a bank that is not closed";
  case PRE:
    assert banks[b].state != CLOSED "PRE to a closed bank";
  else
    assert banks[b].state = OPEN "CAS to a bank that is not open";
    assert banks[b].row = entries[i].row "CAS to the wrong row";
  endswitch;
  assert timing_ok(k, b, 0) "timing rule broken";
  if is_cas(k) then
    if k = RD then latency := t_rl(active); else latency := t_wl(active); endif;
    assert latency >= bus "data burst overlaps or passes an earlier burst";
  endif;
  if k = RD then
    assert outstanding(true) < LOG_DEPTH "RD while the log is full";
  endif;
end;

-- ONE CLOCK CYCLE
procedure clock(insert : boolean; new_bank : bank_t; new_row : row_t; new_write : boolean;
                log_delay : elapsed_t; promote : 0..ENTRIES);
var
  chosen : 0..ENTRIES;
  k : kind_t;
  b : bank_t;
  next_ready : array [slot_t] of boolean;
  next_kind_of : array [slot_t] of kind_t;
  hit_before : boolean;
  free : 0..ENTRIES;
  slot : 0..LOG_DEPTH + 1;
begin
  if fence = RUN then chosen := pick(); else chosen := ENTRIES; endif;

  -- flags for the next cycle from the state before the pick
  for i : slot_t do
    if entries[i].valid then
      next_ready[i] := flag(i);
      next_kind_of[i] := next_kind(i);
    else
      next_ready[i] := false;
      next_kind_of[i] := ACT;
    endif;
  endfor;

  if chosen != ENTRIES then
    k := entries[chosen].kind;
    b := entries[chosen].bank;
    check(chosen, k);
  endif;

  -- notice of this cycle
  if reads[0].valid & reads[0].due = 0 then
    assert reads[0].delay = 0 "notice late, log not yet written";
    for j := 0 to LOG_DEPTH do reads[j] := reads[j + 1]; endfor;
    reads[LOG_DEPTH + 1].valid := false;
    undefine reads[LOG_DEPTH + 1].due;
    undefine reads[LOG_DEPTH + 1].delay;
  endif;
  for j := 0 to LOG_DEPTH + 1 do
    assert !(reads[j].valid & reads[j].due = 0) "notice late, behind an earlier read";
  endfor;

  -- time passes
  for j : bank_t do
    banks[j].act := cap(banks[j].act, ACT_LONG);
    banks[j].pre := cap(banks[j].pre, PRE_LONG);
    banks[j].cas := cap(banks[j].cas, CAS_LONG);
    if banks[j].cas = CAS_LONG then banks[j].cas_write := false; endif;
  endfor;
  if bus > 0 then bus := bus - 1; endif;
  if old_bus > 0 then old_bus := old_bus - 1; endif;
  if old_wtr > 0 then old_wtr := old_wtr - 1; endif;
  for j := 0 to LOG_DEPTH + 1 do
    if reads[j].valid then
      reads[j].due := reads[j].due - 1;
      if reads[j].delay > 0 then
        reads[j].delay := reads[j].delay - 1;
        assert reads[j].delay > 0 | outstanding(false) <= LOG_DEPTH "log written while full";
      endif;
    endif;
  endfor;
  if promote != ENTRIES then entries[promote].urgent := true; endif;

  -- issue
  hit_before := banks[new_bank].state = OPEN & banks[new_bank].row = new_row;
  if chosen != ENTRIES then
    switch k
    case ACT:
      banks[b].state := OPEN;
      banks[b].row := entries[chosen].row;
      banks[b].act := 1;
      for i : slot_t do
        if entries[i].valid & entries[i].bank = b then
          entries[i].hit := entries[i].row = banks[b].row;
        endif;
      endfor;
    case PRE:
      banks[b].state := CLOSED;
      undefine banks[b].row;
      banks[b].pre := 1;
      if CLEAR_PRE_CAS then
        for i : slot_t do
          if entries[i].valid & entries[i].bank = b then entries[i].hit := false; endif;
        endfor;
      endif;
    else
      banks[b].cas := 1;
      banks[b].cas_write := k = WR;
      if k = RD then
        bus := t_rl(active) + BL - 1;
        slot := 0;
        while reads[slot].valid do slot := slot + 1; endwhile;
        reads[slot].valid := true;
        reads[slot].due := t_rl(active) - 1;
        reads[slot].delay := log_delay - 1;
      else
        bus := t_wl(active) + BL - 1;
      endif;
    endswitch;

    -- clears of the next-state flags
    for i : slot_t do
      if entries[i].valid then
        if CLEAR_BANK & entries[i].bank = b then next_ready[i] := false; endif;
        if CLEAR_CHANNEL_CAS & is_cas(k) & is_cas(next_kind_of[i]) then next_ready[i] := false; endif;
        if CLEAR_CHANNEL_ACT & k = ACT & next_kind_of[i] = ACT then next_ready[i] := false; endif;
      endif;
    endfor;

    if is_cas(k) then
      for i : slot_t do
        if i >= chosen & i < ENTRIES - 1 then
          entries[i] := entries[i + 1];
          next_ready[i] := next_ready[i + 1];
          next_kind_of[i] := next_kind_of[i + 1];
        endif;
      endfor;
      entries[ENTRIES - 1].valid := false;
      undefine entries[ENTRIES - 1].bank;
      undefine entries[ENTRIES - 1].row;
      undefine entries[ENTRIES - 1].write;
      undefine entries[ENTRIES - 1].hit;
      undefine entries[ENTRIES - 1].urgent;
      next_ready[ENTRIES - 1] := false;
    endif;
  endif;

  for i : slot_t do
    if entries[i].valid then
      entries[i].ready := next_ready[i];
      if next_ready[i] then
        entries[i].kind := next_kind_of[i];
      else
        undefine entries[i].kind;
      endif;
    else
      entries[i].ready := false;
      undefine entries[i].kind;
    endif;
  endfor;

  -- insert through the bypass
  if insert then
    free := ENTRIES;
    for i : slot_t do
      if free = ENTRIES & !entries[i].valid then free := i; endif;
    endfor;
    entries[free].valid := true;
    entries[free].bank := new_bank;
    entries[free].row := new_row;
    entries[free].write := new_write;
    entries[free].ready := false;
    entries[free].urgent := false;
    undefine entries[free].kind;
    if LATE_HIT then
      entries[free].hit := banks[new_bank].state = OPEN & banks[new_bank].row = new_row;
    else
      entries[free].hit := hit_before;
    endif;
    arrivals := arrivals + 1;
  endif;

  -- fence
  if fence = RESUME & RESUME_ISSUE then
    resume := resume - 1;
    if resume = 0 then fence := RUN; endif;
  endif;
end;

-- START: after reset every bank holds an unknown row and every timer has just started
ruleset first : table_t do
startstate
begin
  for i : slot_t do
    entries[i].valid := false;
    entries[i].ready := false;
    undefine entries[i].bank;
    undefine entries[i].row;
    undefine entries[i].write;
    undefine entries[i].hit;
    undefine entries[i].kind;
    undefine entries[i].urgent;
  endfor;
  for j : bank_t do
    banks[j].state := UNKNOWN;
    undefine banks[j].row;
    banks[j].act := 0;
    banks[j].pre := 0;
    banks[j].cas := 0;
    banks[j].cas_write := true;
  endfor;
  for j := 0 to LOG_DEPTH + 1 do
    reads[j].valid := false;
    undefine reads[j].due;
    undefine reads[j].delay;
  endfor;
  active := first;
  bus := 0;
  arrivals := 0;
  swapped := false;
  fence := RUN;
  resume := 0;
  old_bus := 0;
  old_wtr := 0;
  idle := false;
end;
end;

-- RULES
-- The urgency bound is configurable, so an entry may turn urgent in any cycle.
ruleset choice : 0..8; log_delay : 1..2; promote : 0..ENTRIES do
  rule "clock"
    (choice = 0 | (arrivals < ARRIVALS & exists i : slot_t do !entries[i].valid endexists))
    & (promote = ENTRIES | (entries[promote].valid & !entries[promote].urgent))
  ==>
  begin
    if choice = 0 then
      clock(false, 0, 0, false, log_delay, promote);
    else
      clock(true, (choice - 1) / 4, ((choice - 1) / 2) % 2, (choice - 1) % 2 = 1, log_delay,
            promote);
    endif;
  end;
end;

rule "pm_req for a re-time"
  fence = RUN & !swapped
==>
begin
  fence := STOP;
end;

-- The re-time swaps with no drain, so bursts issued before it are still on the bus.
rule "swap"
  fence = STOP
==>
var
  old : table_t;
  hold : elapsed_t;
begin
  old := active;
  old_bus := bus;
  old_wtr := 0;
  for j : bank_t do
    if banks[j].cas_write & banks[j].cas < t_wl(old) + BL + t_wtr_l(old) then
      hold := t_wl(old) + BL + t_wtr_l(old) - banks[j].cas;
      if hold > old_wtr then old_wtr := hold; endif;
    endif;
  endfor;
  active := 1 - old;
  swapped := true;
  fence := RESUME;
  resume := RESUME_DELAY;
end;

-- DEADLOCK
-- Checked as a stuttering state. Once the environment has spent its arrivals,
-- promotions and swap, a stuck picker repeats its state. An empty window gets
-- a rule of its own so that the end of a run isn't taken for a deadlock.
rule "empty window"
  forall i : slot_t do !entries[i].valid endforall
==>
begin
  idle := !idle;
end;
