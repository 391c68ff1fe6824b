-- Command protocol of one channel: scheduler, fence, power manager and DRAM.

const
  -- SPECIFICATION RULES
  -- Each can be set false to run a variant without it.
  SWAP_TWR_HOLD : true;       -- after a swap every PRE waits for the larger tWR
  RESET_UNKNOWN : true;       -- after reset every bank is taken as open, row unknown
  STOP_UNTIL_FALL : true;     -- issue stays stopped until pm_ack falls
  DRAIN_ON_BURSTS : true;     -- a drain waits for bursts, not for the queues
  RESET_BEFORE_ACK : false;   -- allow a block reset while the power manager waits for pm_ack
  RESET_IN_SWITCH : false;    -- allow a block reset while the device switches

  -- SIZES
  SLOTS : 2;
  ARRIVALS : 2;
  PM_REQUESTS : 1;
  RESETS : 1;
  WLBL : 2;                   -- WL + BL, the same in every state here
  BURST : 2;                  -- cycles a read stays in flight
  ACT_LONG : 4;
  WR_LONG : 6;

type
  bank_t : 0..1;
  row_t : 0..1;
  mode_t : 0..3;              -- pm_mode encoding {NRZ, low power}
  slot_t : 0..SLOTS - 1;
  value_t : 0..ARRIVALS;      -- 0 is the data before any write
  kind_t : enum { NONE, ACT, PRE, RD, WR };
  view_t : enum { CLOSED, OPEN, UNKNOWN };
  fence_t : enum { RUN, STOPPING, WAIT, CLOSE, ACK, RESUME };
  change_t : enum { HOLD, DRAIN, RETIME };
  pm_t : enum { PM_IDLE, PM_WAIT_ACK, PM_SWITCHING, PM_WAIT_FALL };

  request_t : record
    valid : boolean;
    bank : bank_t;
    row : row_t;
    write : boolean;
    value : value_t;          -- data of a write
    expect : value_t;         -- data a read must return
    urgent : boolean;
  end;

  sched_bank_t : record
    view : view_t;
    row : row_t;
    act : 0..ACT_LONG;        -- cycles since ACT
    wr : 0..WR_LONG;          -- cycles since WR
  end;

  dram_bank_t : record
    open : boolean;
    row : row_t;
    act : 0..ACT_LONG;
    wr : 0..WR_LONG;
    wr_need : 0..4;           -- tWR of the mode the last write ran in
  end;

var
  -- REQUESTS, PORT ORDER
  queue : array [slot_t] of request_t;
  arrivals : 0..ARRIVALS;
  shadow : array [bank_t] of array [row_t] of value_t;

  -- SCHEDULER AND FENCE
  banks : array [bank_t] of sched_bank_t;
  active : mode_t;
  since_read : 0..BURST;
  since_write : 0..WR_LONG;
  swap_hold : 0..WR_LONG;
  fence : fence_t;
  change : change_t;
  pm_ack : boolean;
  resets : 0..RESETS;
  quiet : boolean;

  -- POWER MANAGER
  pm_req : boolean;
  pm_mode : mode_t;
  pm : pm_t;
  pm_requests : 0..PM_REQUESTS;

  -- DRAM
  device_mode : mode_t;
  dram : array [bank_t] of dram_bank_t;
  memory : array [bank_t] of array [row_t] of value_t;

-- TIMING TABLES
-- Low power is slower, and NRZ has the shorter tWR, so a re-time from PAM3
-- shortens it.
function t_ras(m : mode_t) : 0..ACT_LONG;
begin
  if m = 1 | m = 3 then return 4; else return 2; endif;
end;

function t_wr(m : mode_t) : 0..4;
begin
  switch m
  case 0: return 3;
  case 1: return 4;
  case 2: return 1;
  else return 2;
  endswitch;
end;

function larger(a : 0..WR_LONG; b : 0..WR_LONG) : 0..WR_LONG;
begin
  if a > b then return a; else return b; endif;
end;

-- SCHEDULER READINESS
function blocked(i : slot_t) : boolean;
begin
  return exists j : slot_t do
    j < i & queue[j].valid & queue[j].bank = queue[i].bank & queue[j].row = queue[i].row
  endexists;
end;

function next_kind(i : slot_t) : kind_t;
var
  b : bank_t;
begin
  b := queue[i].bank;
  if banks[b].view = OPEN & banks[b].row = queue[i].row then
    if queue[i].write then return WR; else return RD; endif;
  elsif banks[b].view = CLOSED then
    return ACT;
  else
    return PRE;
  endif;
end;

function pre_ok(b : bank_t) : boolean;
begin
  return banks[b].act >= t_ras(active)
       & banks[b].wr >= WLBL + t_wr(active)
       & swap_hold = 0;
end;

function ready(i : slot_t) : boolean;
var
  b : bank_t;
  k : kind_t;
begin
  b := queue[i].bank;
  k := next_kind(i);
  if blocked(i) then return false; endif;
  switch k
  case ACT:
    return true;
  case PRE:
    if !pre_ok(b) then return false; endif;
    return !(exists j : slot_t do
               queue[j].valid & queue[j].bank = b & next_kind(j) != PRE & next_kind(j) != ACT
               & !blocked(j)
             endexists)
         | (exists j : slot_t do queue[j].valid & queue[j].urgent & queue[j].bank = b endexists);
  else
    return banks[b].act >= 1;
  endswitch;
end;

function pick() : 0..SLOTS;
var
  best : 0..SLOTS;
begin
  best := SLOTS;
  for i : slot_t do
    if best = SLOTS & queue[i].valid & queue[i].urgent & ready(i) then best := i; endif;
  endfor;
  for i : slot_t do
    if best = SLOTS & queue[i].valid & ready(i) & (next_kind(i) = RD | next_kind(i) = WR) then
      best := i;
    endif;
  endfor;
  for i : slot_t do
    if best = SLOTS & queue[i].valid & ready(i) then best := i; endif;
  endfor;
  return best;
end;

function bursts_in_flight() : boolean;
begin
  return since_read < BURST | since_write < WLBL + t_wr(active);
end;

function queued() : boolean;
begin
  return exists i : slot_t do queue[i].valid endexists;
end;

-- DRAM VIEW
-- Every command reaches the DRAM, which checks it against its own state and
-- the timing of the mode the device is in.
procedure dram_command(k : kind_t; b : bank_t; r : row_t; i : slot_t);
begin
  assert pm != PM_SWITCHING "command while the device switches mode or refreshes";
  switch k
  case ACT:
    assert !dram[b].open "ACT to an open bank";
    dram[b].open := true;
    dram[b].row := r;
    dram[b].act := 0;
  case PRE:
    if dram[b].open then
      assert dram[b].act >= t_ras(device_mode) "PRE inside tRAS of the device's mode";
      assert dram[b].wr = WR_LONG | dram[b].wr >= WLBL + larger(dram[b].wr_need, t_wr(device_mode))
        "PRE before write recovery, data lost";
    endif;
    dram[b].open := false;
    undefine dram[b].row;
  case RD:
    assert dram[b].open "RD to a closed bank";
    assert dram[b].row = r "RD to the wrong row";
    assert memory[b][r] = queue[i].expect "RD returns data other than the last write before it";
  case WR:
    assert dram[b].open "WR to a closed bank";
    assert dram[b].row = r "WR to the wrong row";
    memory[b][r] := queue[i].value;
    dram[b].wr := 0;
    dram[b].wr_need := t_wr(device_mode);
  endswitch;
end;

procedure issue(k : kind_t; b : bank_t; r : row_t);
begin
  switch k
  case ACT:
    banks[b].view := OPEN;
    banks[b].row := r;
    banks[b].act := 0;
  case PRE:
    banks[b].view := CLOSED;
    undefine banks[b].row;
  case RD:
    since_read := 0;
  case WR:
    banks[b].wr := 0;
    since_write := 0;
  endswitch;
end;

procedure remove(i : slot_t);
begin
  for j : slot_t do
    if j >= i & j < SLOTS - 1 then queue[j] := queue[j + 1]; endif;
  endfor;
  queue[SLOTS - 1].valid := false;
  undefine queue[SLOTS - 1].bank;
  undefine queue[SLOTS - 1].row;
  undefine queue[SLOTS - 1].write;
  undefine queue[SLOTS - 1].value;
  undefine queue[SLOTS - 1].expect;
  undefine queue[SLOTS - 1].urgent;
end;

-- FENCE
procedure swap_table();
var
  hold : 0..WR_LONG;
begin
  hold := 0;
  if SWAP_TWR_HOLD & since_write < WLBL + larger(t_wr(active), t_wr(pm_mode)) then
    hold := WLBL + larger(t_wr(active), t_wr(pm_mode)) - since_write;
  endif;
  swap_hold := hold;
  active := pm_mode;
end;

procedure close_one_bank();
var
  done : boolean;
begin
  done := false;
  for b : bank_t do
    if !done & banks[b].view != CLOSED & pre_ok(b) then
      dram_command(PRE, b, 0, 0);
      issue(PRE, b, 0);
      done := true;
    endif;
  endfor;
end;

-- ONE CLOCK CYCLE
procedure cycle();
var
  chosen : 0..SLOTS;
  k : kind_t;
  b : bank_t;
begin
  if fence = RUN | fence = STOPPING | (!STOP_UNTIL_FALL & fence = ACK) then
    chosen := pick();
    if chosen != SLOTS then
      k := next_kind(chosen);
      b := queue[chosen].bank;
      dram_command(k, b, queue[chosen].row, chosen);
      issue(k, b, queue[chosen].row);
      if k = RD | k = WR then remove(chosen); endif;
    endif;
  endif;

  switch fence
  case RUN:
    if pm_req & !pm_ack then fence := STOPPING; endif;
  case STOPPING:
    fence := WAIT;
    if pm_mode = active then
      change := HOLD;
    elsif (pm_mode % 2) != (active % 2) then
      change := DRAIN;
    else
      change := RETIME;
    endif;
  case WAIT:
    if change = RETIME
       | (!bursts_in_flight() & (DRAIN_ON_BURSTS | change = HOLD | !queued())) then
      if change = HOLD then
        fence := CLOSE;
      else
        swap_table();
        fence := ACK;
      endif;
    endif;
  case CLOSE:
    if forall j : bank_t do banks[j].view = CLOSED endforall then
      fence := ACK;
    else
      close_one_bank();
    endif;
  case ACK:
    if !pm_ack then
      pm_ack := true;
    elsif !pm_req then
      pm_ack := false;
      fence := RESUME;
      undefine change;
    endif;
  case RESUME:
    fence := RUN;
  endswitch;

  -- time passes
  for j : bank_t do
    if banks[j].act < ACT_LONG then banks[j].act := banks[j].act + 1; endif;
    if banks[j].wr < WR_LONG then banks[j].wr := banks[j].wr + 1; endif;
    if dram[j].act < ACT_LONG then dram[j].act := dram[j].act + 1; endif;
    if dram[j].wr < WR_LONG then dram[j].wr := dram[j].wr + 1; endif;
    if dram[j].wr = WR_LONG then undefine dram[j].wr_need; endif;
  endfor;
  if since_read < BURST then since_read := since_read + 1; endif;
  if since_write < WR_LONG then since_write := since_write + 1; endif;
  if swap_hold > 0 then swap_hold := swap_hold - 1; endif;
end;

-- START
-- The DRAM may hold a row open when the block comes out of reset.
ruleset start0 : boolean; start1 : boolean; first : mode_t do
startstate
begin
  for i : slot_t do
    queue[i].valid := false;
    undefine queue[i].bank;
    undefine queue[i].row;
    undefine queue[i].write;
    undefine queue[i].value;
    undefine queue[i].expect;
    undefine queue[i].urgent;
  endfor;
  arrivals := 0;
  for j : bank_t do
    for r : row_t do
      shadow[j][r] := 0;
      memory[j][r] := 0;
    endfor;
  endfor;
  for j : bank_t do
    if RESET_UNKNOWN then banks[j].view := UNKNOWN; else banks[j].view := CLOSED; endif;
    undefine banks[j].row;
    banks[j].act := 0;
    banks[j].wr := 0;
    dram[j].act := ACT_LONG;
    dram[j].wr := WR_LONG;
    undefine dram[j].wr_need;
  endfor;
  dram[0].open := start0;
  dram[1].open := start1;
  if start0 then dram[0].row := 1; else undefine dram[0].row; endif;
  if start1 then dram[1].row := 1; else undefine dram[1].row; endif;
  active := first;
  since_read := 0;
  since_write := 0;
  swap_hold := 0;
  fence := RUN;
  undefine change;
  pm_ack := false;
  resets := 0;
  pm_req := false;
  pm_mode := first;
  pm := PM_IDLE;
  pm_requests := 0;
  device_mode := first;
  quiet := false;
end;
end;

-- RULES
rule "clock"
begin
  cycle();
end;

-- The urgency bound is configurable, so a request may come in urgent or not.
ruleset b : bank_t; r : row_t; w : boolean; u : boolean do
  rule "request accepted"
    arrivals < ARRIVALS & exists i : slot_t do !queue[i].valid endexists
  ==>
  var
    free : 0..SLOTS;
  begin
    free := SLOTS;
    for i : slot_t do
      if free = SLOTS & !queue[i].valid then free := i; endif;
    endfor;
    arrivals := arrivals + 1;
    queue[free].valid := true;
    queue[free].bank := b;
    queue[free].row := r;
    queue[free].write := w;
    queue[free].urgent := u;
    if w then
      queue[free].value := arrivals;
      undefine queue[free].expect;
      shadow[b][r] := arrivals;
    else
      undefine queue[free].value;
      queue[free].expect := shadow[b][r];
    endif;
  end;
end;

ruleset m : mode_t do
  rule "pm_req rises"
    pm = PM_IDLE & pm_requests < PM_REQUESTS
  ==>
  begin
    pm_req := true;
    pm_mode := m;
    pm := PM_WAIT_ACK;
    pm_requests := pm_requests + 1;
  end;
end;

rule "power manager sees pm_ack"
  pm = PM_WAIT_ACK & pm_ack
==>
begin
  pm := PM_SWITCHING;
end;

-- A refresh goes to the device after a hold, a mode switch after a change.
rule "device switched or refreshed"
  pm = PM_SWITCHING
==>
begin
  if pm_mode = device_mode then
    assert forall j : bank_t do !dram[j].open endforall "refresh while a bank is open";
  else
    device_mode := pm_mode;
  endif;
  pm_req := false;
  pm := PM_WAIT_FALL;
end;

rule "pm_ack fell"
  pm = PM_WAIT_FALL & !pm_ack
==>
begin
  pm := PM_IDLE;
end;

-- Requests in the queues are lost and the DRAM keeps its rows open. The
-- active table follows pm_mode, and the timers start as if every command
-- went to every bank now.
rule "block reset"
  resets < RESETS
  & (!pm_req | (RESET_BEFORE_ACK & pm = PM_WAIT_ACK) | (RESET_IN_SWITCH & pm = PM_SWITCHING))
==>
begin
  resets := resets + 1;
  for i : slot_t do
    queue[i].valid := false;
    undefine queue[i].bank;
    undefine queue[i].row;
    undefine queue[i].write;
    undefine queue[i].value;
    undefine queue[i].expect;
    undefine queue[i].urgent;
  endfor;
  for j : bank_t do
    for r : row_t do
      shadow[j][r] := memory[j][r];
    endfor;
  endfor;
  for j : bank_t do
    if RESET_UNKNOWN then banks[j].view := UNKNOWN; else banks[j].view := CLOSED; endif;
    undefine banks[j].row;
    banks[j].act := 0;
    banks[j].wr := 0;
  endfor;
  active := pm_mode;
  since_read := 0;
  since_write := 0;
  swap_hold := 0;
  pm_ack := false;

  -- A request pending at release stops issue at release plus 4, before the
  -- first command can appear (5 cycles after its request), so the fence is
  -- taken as stopped at once.
  if pm_req then
    fence := WAIT;
    change := HOLD;
  else
    fence := RUN;
    undefine change;
  endif;
end;

-- PROPERTIES
invariant "last write wins"
  !queued() -> forall j : bank_t do forall r : row_t do memory[j][r] = shadow[j][r] endforall endforall;

-- DEADLOCK
-- Checked as a stuttering state. Once the environment has spent its requests,
-- pm_req and reset, a stuck scheduler or fence repeats its state. The quiet
-- state (nothing queued, the power manager idle) gets a rule of its own so
-- that the end of a run isn't taken for a deadlock.
rule "quiet"
  !queued() & pm = PM_IDLE & fence = RUN
==>
begin
  quiet := !quiet;
end;
