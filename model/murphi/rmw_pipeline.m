-- channel c = PORTS x tributary + port, word c mod WORDS of instance c / WORDS
const
  TRIBUTARIES: 2;
  PORTS: 2;
  CHANNELS: 4;
  WORDS: 2;
  LEAD: 2;
  STATUS_LATENCY: 2;
  DECIDE_AHEAD: true;
  SWEEP_MASKS_CONFIG: true;
  RING_MASKS_ENGINE: true;

type
  channel_t: 0..CHANNELS-1;
  tributary_t: 0..TRIBUTARIES-1;
  field_t: 0..1;
  clear_t: 0..WORDS;
  kind_t: enum { IDLE, SWEEP, RING_READ, RING_WRITE };
  request_t: enum { READ_WORD, READ_PHASE, WRITE_WORD, READ_CLEAR_DONE };
  ring_t: enum { RING_IDLE, WAITING, SCHEDULED };

  -- state word (configuration and engine fields) and phase word of a channel
  word_t: record
    config: field_t;
    engine: field_t;
    phase: field_t;
  end;

  slot_t: record
    kind: kind_t;
    channel: channel_t;
    value: field_t;
  end;

  stage_t: record
    kind: kind_t;
    channel: channel_t;
    value: field_t;
    data: word_t;
    index: tributary_t;
  end;

var
  sram: array [channel_t] of word_t;
  written_config: array [channel_t] of field_t;
  decided_engine: array [channel_t] of field_t;
  decided_phase: array [channel_t] of field_t;

  plan: array [0..LEAD-1] of slot_t;
  index_line: array [0..STATUS_LATENCY-1] of tributary_t;
  held_index: tributary_t;
  stage1: stage_t;
  stage2: stage_t;
  stage3: stage_t;
  next_channel: channel_t;
  clear_left: clear_t;

  ring: ring_t;
  request: request_t;
  request_channel: channel_t;
  request_value: field_t;

function tributary_of(c: channel_t): tributary_t;
begin
  return c / PORTS;
end;

procedure idle_slot(var s: slot_t);
begin
  undefine s;
  s.kind := IDLE;
end;

procedure idle_stage(var s: stage_t);
begin
  undefine s;
  s.kind := IDLE;
end;

procedure idle_ring();
begin
  ring := RING_IDLE;
  undefine request;
  undefine request_channel;
  undefine request_value;
end;

procedure core_reset();
begin
  for i: 0..LEAD-1 do
    idle_slot(plan[i]);
  endfor;
  for i: 0..STATUS_LATENCY-1 do
    index_line[i] := 0;
  endfor;
  held_index := 0;
  idle_stage(stage1);
  idle_stage(stage2);
  idle_stage(stage3);
  next_channel := 0;
  clear_left := WORDS;
  -- the ring node answers error for a request that meets the reset
  idle_ring();
end;

-- slot for the cycle LEAD ahead, and the status index sent for it
procedure decide(var s: slot_t);
begin
  if clear_left >= LEAD then
    idle_slot(s);
  elsif ring = WAITING & DECIDE_AHEAD & request != READ_CLEAR_DONE then
    s.channel := request_channel;
    if request != WRITE_WORD then
      s.kind := RING_READ;
      undefine s.value;
    else
      s.kind := RING_WRITE;
      s.value := request_value;
    endif;
    ring := SCHEDULED;
  else
    s.kind := SWEEP;
    s.channel := next_channel;
    undefine s.value;
    next_channel := (next_channel + 1) % CHANNELS;
    held_index := tributary_of(s.channel);
  endif;
end;

startstate "power up"
  for c: channel_t do
    sram[c].config := 0;
    sram[c].engine := 0;
    sram[c].phase := 0;
    written_config[c] := 0;
    decided_engine[c] := 0;
    decided_phase[c] := 0;
  endfor;
  core_reset();
endstartstate;

rule "core clock"
  true
==>
var
  current: slot_t;
  read: stage_t;
  writes: 0..WORDS+1;
  yielded_now: boolean;
begin
  -- clear-done register and error answers take no slot
  if ring = WAITING then
    if request = READ_CLEAR_DONE then
      cover "clear-done read" clear_left = 0;
      idle_ring();
    elsif clear_left > 0 then
      cover "ring access during the clear" true;
      idle_ring();
    endif;
  endif;

  -- this cycle's slot
  current := plan[0];
  yielded_now := false;
  if !DECIDE_AHEAD & ring = WAITING & clear_left = 0 & current.kind = SWEEP then
    -- the ring takes the current cycle and the sweep slot moves one later
    yielded_now := true;
    current.channel := request_channel;
    if request != WRITE_WORD then
      current.kind := RING_READ;
      undefine current.value;
    else
      current.kind := RING_WRITE;
      current.value := request_value;
    endif;
    ring := SCHEDULED;
  endif;

  -- read, old word on a same-cycle write
  if current.kind = IDLE then
    idle_stage(read);
  else
    undefine read;
    read.kind := current.kind;
    read.channel := current.channel;
    if current.kind = RING_WRITE then
      read.value := current.value;
    endif;
    read.data := sram[current.channel];
    read.index := index_line[0];
  endif;

  -- write stage, r + 3; each write carries the whole word as read at r
  writes := 0;
  if stage3.kind = SWEEP then
    writes := writes + 1;
    cover "sweep write beside a ring write of the same channel"
      stage3.data.config != written_config[stage3.channel];
    sram[stage3.channel].engine := decided_engine[stage3.channel];
    sram[stage3.channel].phase := decided_phase[stage3.channel];
    if !SWEEP_MASKS_CONFIG then
      sram[stage3.channel].config := stage3.data.config;
    endif;
    assert sram[stage3.channel].config = written_config[stage3.channel]
      "sweep write changed the configuration";
  elsif stage3.kind = RING_WRITE then
    writes := writes + 1;
    cover "ring write beside a sweep of the same channel"
      decided_engine[stage3.channel] != sram[stage3.channel].engine;
    sram[stage3.channel].config := stage3.value;
    written_config[stage3.channel] := stage3.value;
    if !RING_MASKS_ENGINE then
      sram[stage3.channel].engine := stage3.data.engine;
    endif;
    idle_ring();
  endif;

  -- clear, one word of every instance per cycle
  if clear_left > 0 then
    writes := writes + 1;
    for c: channel_t do
      if c % WORDS = WORDS - clear_left then
        sram[c].config := 0;
        sram[c].engine := 0;
        sram[c].phase := 0;
        written_config[c] := 0;
        decided_engine[c] := 0;
        decided_phase[c] := 0;
      endif;
    endfor;
    clear_left := clear_left - 1;
  endif;
  assert writes <= 1 "two writes to one SRAM port in a cycle";

  -- decision at r + 1: the words and the status of the same channel
  if stage1.kind = SWEEP then
    assert stage1.index = tributary_of(stage1.channel)
      "status belongs to another channel";
    assert stage1.data.engine = decided_engine[stage1.channel]
      "sweep read missed its own last write";
    assert stage1.data.phase = decided_phase[stage1.channel]
      "sweep read missed its own last phase write";
    decided_engine[stage1.channel] := 1 - stage1.data.engine;
    decided_phase[stage1.channel] := 1 - stage1.data.phase;
  elsif stage1.kind = RING_READ then
    -- engine and phase fields may be up to three cycles old
    assert stage1.data.config = written_config[stage1.channel]
      "ring read missed a finished ring write";
    cover "ring read answered" true;
    idle_ring();
  endif;

  -- advance the pipeline
  stage3 := stage2;
  stage2 := stage1;
  stage1 := read;

  -- slot plan and status path
  if !yielded_now then
    for i: 0..LEAD-2 do
      plan[i] := plan[i + 1];
    endfor;
    decide(plan[LEAD-1]);
  endif;
  for i: 0..STATUS_LATENCY-2 do
    index_line[i] := index_line[i + 1];
  endfor;
  index_line[STATUS_LATENCY-1] := held_index;
end;

ruleset c: channel_t; v: field_t; kind: request_t do
rule "ring request"
  ring = RING_IDLE & (kind = WRITE_WORD | v = 0) & (kind != READ_CLEAR_DONE | c = 0)
==>
begin
  ring := WAITING;
  request := kind;
  request_channel := c;
  if kind = WRITE_WORD then
    request_value := v;
  endif;
end;
endruleset;

rule "core reset"
  clear_left < WORDS
==>
begin
  core_reset();
end;

liveness "every ring access is answered"
  ring = RING_IDLE;

liveness "the sweep reaches the last channel"
  stage1.kind = SWEEP & stage1.channel = CHANNELS - 1;
