-- A tick stands for many core cycles. The round trip from the status that a
-- visit sees to the arrival of its update is 1 to DELAY_MAX ticks, and
-- DELAY_MAX = NEAR + 1 lets an update arrive in the boundary tick.
const
  MF_TICKS: 8;
  NEAR: 2;
  JC_TICK: 4;
  VISIT: 3;
  DELAY_MAX: 3;
  COUNTS: 4;
  CM_MIN: 1;
  CM_MAX: 4;
  NOMINAL_INTEGER: 2;
  NOMINAL_FRACTION: 2;
  ACCUMULATOR_SIZE: 4;
  CHECK_EQUAL_CM: true;
  HOLD_WHILE_PASSED: true;

type
  tick_t: 0..MF_TICKS-1;
  count_t: 0..COUNTS-1;
  cm_t: 0..7;
  delay_t: 0..DELAY_MAX;
  accumulator_t: 0..ACCUMULATOR_SIZE-1;
  action_t: enum { NONE, AIS, LCK };
  coding_t: enum { FULL, INCREMENT, DECREMENT };

  update_t: record
    valid: boolean;
    action: action_t;
    landing: count_t;
    cm: cm_t;
    through: boolean;
    step: boolean;
  end;

var
  tick: tick_t;
  count: count_t;
  wanted: action_t;
  visit_in: 0..VISIT-1;

  -- engine
  sent: update_t;
  accumulator: accumulator_t;

  -- param path
  flight: update_t;
  flight_delay: delay_t;

  -- partition
  pending: update_t;
  dropped: boolean;
  action: action_t;
  through: boolean;
  cm_in: cm_t;
  cm_in_next: cm_t;
  next_seen: boolean;
  cm_out: cm_t;
  cm_out_next: cm_t;

  -- downstream demapper, decoding JC against its own Cm
  downstream_cm: cm_t;
  downstream_next: cm_t;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_flight();
begin
  clear_update(flight);
  undefine flight_delay;
end;

function coding(old: cm_t; new: cm_t): coding_t;
begin
  if new = old + 1 then
    return INCREMENT;
  elsif new + 1 = old then
    return DECREMENT;
  else
    return FULL;
  endif;
end;

function near(): boolean;
begin
  return MF_TICKS - tick <= NEAR;
end;

-- partition: one update arrives
procedure deliver(u: update_t);
begin
  if u.landing = (count + 1) % COUNTS then
    assert u.action != NONE "update without an action";
    assert !pending.valid "second update for one boundary";
    pending := u;
    dropped := false;
  else
    cover "late update dropped" true;
    dropped := true;
  endif;
end;

-- partition and downstream: JC of the multiframe is seen
procedure justification(delta: -1..1);
var
  kind: coding_t;
  value: cm_t;
begin
  cm_in_next := cm_in + delta;
  next_seen := true;
  if action = NONE | through then
    kind := coding(cm_in, cm_in_next);
    value := cm_in_next;
    if action = NONE then
      cm_out_next := cm_in_next;
    endif;
  else
    kind := coding(cm_out, cm_out_next);
    value := cm_out_next;
  endif;

  if kind = FULL then
    downstream_next := value;
  elsif kind = INCREMENT then
    assert downstream_cm < 7 "downstream Cm out of range";
    downstream_next := downstream_cm + 1;
  else
    assert downstream_cm > 0 "downstream Cm out of range";
    downstream_next := downstream_cm - 1;
  endif;
end;

-- partition and downstream: multiframe boundary
procedure boundary();
begin
  count := (count + 1) % COUNTS;

  cm_in := cm_in_next;
  next_seen := false;
  if through then
    action := NONE;
    through := false;
  endif;
  if action = NONE then
    cm_out := cm_in;
  else
    cm_out := cm_out_next;
  endif;

  if pending.valid then
    assert pending.landing = count "pending update missed its boundary";
    if pending.through then
      cover "switch back landed" true;
      assert action != NONE "switch back of a tributary in traffic";
      assert cm_out = cm_in "incoming JC passed against another Cm";
    elsif action = NONE then
      cover "action entered" true;
    elsif action != pending.action then
      cover "action changed while inserting" true;
    endif;
    if pending.step then
      assert pending.cm <= cm_out + 1 & cm_out <= pending.cm + 1
        "stepping update announces a change of more than one";
    elsif !pending.through then
      cover "switch back announces a change of more than one"
        pending.cm > cm_out + 1 | cm_out > pending.cm + 1;
    endif;
    action := pending.action;
    cm_out_next := pending.cm;
    through := pending.through;
    clear_update(pending);
  elsif action != NONE then
    cover "Cm announced again without an update" true;
    cm_out_next := cm_out;
  else
    cm_out_next := cm_in;
  endif;

  downstream_cm := downstream_next;
  assert downstream_cm = cm_out "downstream Cm differs from the Cm of the data";
end;

-- engine: Cm one GMP step toward the nominal, alternating around a fraction
procedure step_cm(start: cm_t; var result: cm_t);
var
  high: cm_t;
  total: 0..2*ACCUMULATOR_SIZE;
begin
  high := NOMINAL_INTEGER;
  if NOMINAL_FRACTION != 0 then
    high := NOMINAL_INTEGER + 1;
  endif;
  if start < NOMINAL_INTEGER then
    result := start + 1;
  elsif start > high then
    result := start - 1;
  else
    total := accumulator + NOMINAL_FRACTION;
    if total >= ACCUMULATOR_SIZE then
      accumulator := total - ACCUMULATOR_SIZE;
      result := high;
    else
      accumulator := total;
      result := NOMINAL_INTEGER;
    endif;
  endif;
end;

procedure send(a: action_t; landing: count_t; cm: cm_t; jc: boolean; step: boolean;
               delay: delay_t);
begin
  assert !flight.valid "update sent while another is in flight";
  sent.valid := true;
  sent.action := a;
  sent.landing := landing;
  sent.cm := cm;
  sent.through := jc;
  sent.step := step;
  flight := sent;
  flight_delay := delay;
end;

-- engine: one visit of the channel
procedure visit(delay: delay_t);
var
  landing: count_t;
  landed: boolean;
  base: cm_t;
  cm: cm_t;
begin
  landing := (count + 1) % COUNTS;
  if sent.valid & sent.landing != count & sent.landing != landing then
    clear_update(sent);
  endif;
  if near() | !next_seen then
    return;
  endif;
  if sent.valid & sent.landing = landing then
    return;
  endif;
  cover "decision after a dropped update" dropped;
  landed := sent.valid & !dropped;
  if landed then
    assert action = sent.action "status disagrees with the update that landed";
  endif;

  if action = NONE then
    if wanted = NONE then
      return;
    endif;
    base := cm_in_next;
  else
    if landed & sent.through & HOLD_WHILE_PASSED then
      cover "action back while the JC is passed" wanted != NONE;
      return;
    endif;
    if landed then
      base := sent.cm;
    else
      base := cm_out;
    endif;
    assert base = cm_out_next "engine and partition differ on the Cm announced";
  endif;

  if wanted != NONE then
    step_cm(base, cm);
    send(wanted, landing, cm, false, true, delay);
  elsif base = cm_in_next | !CHECK_EQUAL_CM then
    send(action, landing, cm_in_next, true, false, delay);
  else
    -- switch back: the incoming Cm in force, which a constant or alternating Cm takes again
    send(action, landing, cm_in, false, false, delay);
  endif;
end;

ruleset first_cm: CM_MIN..CM_MAX; first_visit: 0..VISIT-1 do
startstate "traffic"
  tick := 0;
  count := 0;
  wanted := NONE;
  visit_in := first_visit;
  clear_update(sent);
  accumulator := 0;
  clear_flight();
  clear_update(pending);
  dropped := false;
  action := NONE;
  through := false;
  cm_in := first_cm;
  cm_in_next := first_cm;
  next_seen := false;
  cm_out := first_cm;
  cm_out_next := first_cm;
  downstream_cm := first_cm;
  downstream_next := first_cm;
endstartstate;
endruleset;

ruleset delta: -1..1; delay: 1..DELAY_MAX; next_wanted: action_t do
rule "tick"
  (delta = 0 | ((tick + 1) % MF_TICKS = JC_TICK
                & cm_in + delta >= CM_MIN & cm_in + delta <= CM_MAX))
  & (delay = 1 | visit_in = 0)
==>
begin
  wanted := next_wanted;

  tick := (tick + 1) % MF_TICKS;
  if tick = 0 then
    boundary();
  endif;

  if flight.valid then
    flight_delay := flight_delay - 1;
    if flight_delay = 0 then
      deliver(flight);
      clear_flight();
    endif;
  endif;

  if tick = JC_TICK then
    justification(delta);
  endif;

  if visit_in = 0 then
    visit(delay);
    visit_in := VISIT - 1;
  else
    visit_in := visit_in - 1;
  endif;
end;
endruleset;

liveness "an action can always be entered"
  action != NONE;

liveness "traffic can always be restored"
  action = NONE & !through;
