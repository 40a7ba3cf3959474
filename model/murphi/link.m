-- Ring link and ingress handover

const
  DEPTH: 2;
  WORDS: 2;
  SEQS: 4;

  -- Local cycles a domain stays in reset after the other side drops its acknowledge
  TAIL: 2;

  -- The writer restarts at half 0 while it sees the core in reset (false keeps its pointer)
  WRITER_RESTARTS: true;

  -- Toggle synchronizers are one flop longer than the in-reset flag synchronizers (2 shows the race)
  TOGGLE_STAGES: 3;

type
  Half: 0..1;
  WordIndex: 0..WORDS;
  Count: 0..DEPTH;
  Seq: 0..SEQS-1;
  Pending: 0..2;
  Mode: enum { FORWARD, CONSUME, BOTH };
  Kind: enum { COPY, RESULT };
  Phase: enum { RUN, WAIT_ACK_HIGH, WAIT_ACK_LOW, TAIL_WAIT };
  Fill: enum { EMPTY, FILLING, FULL };

  Item: record
    kind: Kind;
    seq: Seq;
  end;

  -- Two-flop synchronizer whose first flop may resolve one cycle late
  Sync: record
    s1: boolean;
    s2: boolean;
    late: boolean;
  end;

  -- Toggle synchronizer, output at flop TOGGLE_STAGES
  ToggleSync: record
    stage: array [1..3] of boolean;
    late: boolean;
  end;

  Controller: record
    phase: Phase;
    inreset: boolean;
    tail: 0..TAIL;
  end;

var
  mode: Mode;
  resets_allowed: boolean;

  -- Fabric reset controller and its view of the core
  fab_ctl: Controller;
  fab_ack_sync: Sync;
  fab_core_flag: Sync;
  fab_flag_ack: boolean;

  -- Core reset controller and its view of the fabric
  core_ctl: Controller;
  core_ack_sync: Sync;
  core_fab_flag: Sync;
  core_flag_ack: boolean;

  -- Ingress toggle pairs
  req: array [Half] of boolean;
  req_sync: array [Half] of ToggleSync;
  ack: array [Half] of boolean;
  ack_sync: array [Half] of ToggleSync;
  req_fresh: array [Half] of boolean;

  -- Contents of the ingress halves, and which full half was filled first
  fill: array [Half] of Fill;
  first_full: Half;

  -- Fabric writer
  writer_half: Half;
  writer_word: WordIndex;

  -- Feeder
  feeder_half: Half;
  feeder_word: WordIndex;
  feeder_credits: Count;
  feeder_seq: Seq;

  -- Link into the tile
  wire_in_full: boolean;
  wire_in: Seq;
  fifo: array [0..DEPTH-1] of Seq;
  fifo_count: Count;
  credit_in_flight: Count;

  -- Tile output
  tile_pending: Pending;
  tile_seq: Seq;
  tile_credits: Count;

  -- Link into the packer
  wire_out_full: boolean;
  wire_out: Item;
  packer_count: Count;
  packer_credit_in_flight: Count;
  packer_expect: Item;

-- Synchronizer and controller helpers

procedure step_sync(var s: Sync; source: boolean; slow: boolean);
begin
  s.s2 := s.s1;
  if s.s1 != source & slow & !s.late then
    s.late := true;
  else
    s.s1 := source;
    s.late := false;
  end;
end;

procedure step_toggle(var s: ToggleSync; source: boolean; slow: boolean);
begin
  for i: 2..TOGGLE_STAGES do
    s.stage[TOGGLE_STAGES + 2 - i] := s.stage[TOGGLE_STAGES + 1 - i];
  end;
  if s.stage[1] != source & slow & !s.late then
    s.late := true;
  else
    s.stage[1] := source;
    s.late := false;
  end;
end;

function seen(s: ToggleSync): boolean;
begin
  return s.stage[TOGGLE_STAGES];
end;

function settled(s: ToggleSync; level: boolean): boolean;
begin
  return forall i: 1..TOGGLE_STAGES do s.stage[i] = level end;
end;

function items_per_sample(): Pending;
begin
  if mode = BOTH then
    return 2;
  end;
  return 1;
end;

function first_item(): Item;
var i: Item;
begin
  if mode = CONSUME then
    i.kind := RESULT;
  else
    i.kind := COPY;
  end;
  i.seq := 0;
  return i;
end;

function core_running(): boolean;
begin
  return core_ctl.phase = RUN & !core_fab_flag.s2;
end;

function fabric_running(): boolean;
begin
  return fab_ctl.phase = RUN;
end;

function fabric_owns(h: Half): boolean;
begin
  return fabric_running() & !fab_core_flag.s2 & req[h] = seen(ack_sync[h]);
end;

function core_owns(h: Half): boolean;
begin
  return core_running() & seen(req_sync[h]) != ack[h];
end;

-- Reset actions

procedure reset_stream();
begin
  for h: Half do
    ack[h] := false;
  end;
  feeder_half := 0;
  feeder_word := 0;
  feeder_credits := DEPTH;
  feeder_seq := 0;
  wire_in_full := false;
  undefine wire_in;
  undefine fifo;
  fifo_count := 0;
  credit_in_flight := 0;
  tile_pending := 0;
  undefine tile_seq;
  tile_credits := DEPTH;
  wire_out_full := false;
  undefine wire_out;
  packer_count := 0;
  packer_credit_in_flight := 0;
  packer_expect := first_item();
end;

procedure discard_halves();
begin
  for h: Half do
    fill[h] := EMPTY;
  end;
  undefine first_full;
end;

procedure release_halves();
begin
  for h: Half do
    req[h] := false;
  end;
  if WRITER_RESTARTS then
    writer_half := 0;
  end;
  writer_word := 0;
end;

procedure reset_fabric();
begin
  release_halves();
  writer_half := 0;
end;

-- Check that a domain leaves reset with every toggle pair idle
procedure check_core_release();
begin
  for h: Half do
    assert !ack[h] & settled(ack_sync[h], false) "core leaves reset with an acknowledge in flight";
    assert req_fresh[h] | (!req[h] & settled(req_sync[h], false)) "core leaves reset with a stale request";
  end;
end;

procedure check_fabric_release();
begin
  for h: Half do
    assert !req[h] & settled(req_sync[h], false) "fabric leaves reset with a request in flight";
    assert !ack[h] & settled(ack_sync[h], false) "fabric leaves reset with a stale acknowledge";
  end;
end;

-- Advance a reset controller by one local cycle
procedure step_controller(var c: Controller; ack_seen: boolean; var released: boolean);
begin
  released := false;
  switch c.phase
  case WAIT_ACK_HIGH:
    if ack_seen then
      c.inreset := false;
      c.phase := WAIT_ACK_LOW;
    end;
  case WAIT_ACK_LOW:
    if !ack_seen then
      if TAIL = 0 then
        c.phase := RUN;
        released := true;
      else
        c.phase := TAIL_WAIT;
        c.tail := TAIL;
      end;
    end;
  case TAIL_WAIT:
    c.tail := c.tail - 1;
    if c.tail = 0 then
      c.phase := RUN;
      released := true;
    end;
  else
  end;
end;

-- Start states

ruleset m: Mode do
  startstate "reset"
  begin
    mode := m;
    resets_allowed := true;
    fab_ctl.phase := RUN;
    fab_ctl.inreset := false;
    fab_ctl.tail := 0;
    core_ctl := fab_ctl;
    fab_ack_sync.s1 := false;
    fab_ack_sync.s2 := false;
    fab_ack_sync.late := false;
    fab_core_flag := fab_ack_sync;
    core_ack_sync := fab_ack_sync;
    core_fab_flag := fab_ack_sync;
    fab_flag_ack := false;
    core_flag_ack := false;
    for h: Half do
      for i: 1..3 do
        req_sync[h].stage[i] := false;
        ack_sync[h].stage[i] := false;
      end;
      req_sync[h].late := false;
      ack_sync[h].late := false;
    end;
    for h: Half do
      req_fresh[h] := false;
    end;
    reset_fabric();
    reset_stream();
    discard_halves();
  end;
end;

-- Reset pins

rule "core reset pin"
  resets_allowed & core_ctl.phase = RUN
==>
begin
  core_ctl.phase := WAIT_ACK_HIGH;
  core_ctl.inreset := true;
  reset_stream();
  discard_halves();

  -- Mark every request issued so far as older than this reset
  for h: Half do
    req_fresh[h] := false;
  end;
end;

rule "fabric reset pin"
  resets_allowed & fab_ctl.phase = RUN
==>
begin
  fab_ctl.phase := WAIT_ACK_HIGH;
  fab_ctl.inreset := true;
  reset_fabric();
end;

-- Domain clock edges

-- At most one synchronizer per edge resolves a cycle late (0 means none)
ruleset slow: 0..4 do
  rule "core clock"
    true
  ==>
  var released: boolean;
  var draining: boolean;
  begin
    -- Note the drain before the edge
    draining := core_running() & feeder_word > 0;

    -- Advance the controller on the synchronized acknowledge
    step_controller(core_ctl, core_ack_sync.s2, released);
    if released then
      check_core_release();
    end;

    -- Clock the synchronizers
    core_flag_ack := core_fab_flag.s2;
    step_toggle(req_sync[0], req[0], slow = 1);
    step_toggle(req_sync[1], req[1], slow = 2);
    step_sync(core_fab_flag, fab_ctl.inreset, slow = 3);
    step_sync(core_ack_sync, fab_flag_ack, slow = 4);

    -- Hold the stream in reset while either domain is in reset
    if !core_running() then
      reset_stream();
      if core_fab_flag.s2 then
        discard_halves();
      end;
    elsif draining then
      assert seen(req_sync[feeder_half]) != ack[feeder_half] "request withdrawn while the feeder drains the half";
    end;
  end;

  rule "fabric clock"
    true
  ==>
  var released: boolean;
  var idle: array [Half] of boolean;
  var before: array [Half] of boolean;
  var seeing: boolean;
  begin
    seeing := fab_core_flag.s2;

    -- Note the idle pairs before the edge
    for h: Half do
      idle[h] := fabric_running() & !fab_core_flag.s2 & req[h] = seen(ack_sync[h]);
      before[h] := seen(ack_sync[h]);
    end;

    -- Advance the controller on the synchronized acknowledge
    step_controller(fab_ctl, fab_ack_sync.s2, released);
    if released then
      check_fabric_release();
    end;

    -- Clock the synchronizers
    fab_flag_ack := fab_core_flag.s2;
    step_toggle(ack_sync[0], ack[0], slow = 1);
    step_toggle(ack_sync[1], ack[1], slow = 2);
    step_sync(fab_core_flag, core_ctl.inreset, slow = 3);
    step_sync(fab_ack_sync, core_flag_ack, slow = 4);

    -- Return the halves while either domain is in reset
    if !fabric_running() then
      reset_fabric();
    elsif fab_core_flag.s2 then
      release_halves();
      if !seeing then
        discard_halves();
      end;
    else
      for h: Half do
        assert !(idle[h] & seen(ack_sync[h]) != before[h]) "acknowledge without a request";
      end;
    end;
  end;
end;

-- Fabric writer

rule "fabric write"
  fabric_owns(writer_half) & writer_word < WORDS
==>
begin
  assert fill[writer_half] != FULL "fabric overwrites a half not yet drained";
  fill[writer_half] := FILLING;
  writer_word := writer_word + 1;

  -- Hand the half over with its last word
  if writer_word = WORDS then
    fill[writer_half] := FULL;
    if fill[1 - writer_half] = FULL then
      first_full := 1 - writer_half;
    else
      first_full := writer_half;
    end;
    req[writer_half] := !req[writer_half];
    req_fresh[writer_half] := true;
    writer_half := 1 - writer_half;
    writer_word := 0;
  end;
end;

-- Feeder

rule "feeder send"
  core_owns(feeder_half) & feeder_credits > 0 & !wire_in_full
==>
begin
  -- Check the half was filled and is the older one
  assert fill[feeder_half] = FULL "feeder reads a half that was not handed over full";
  assert fill[1 - feeder_half] != FULL | first_full = feeder_half "halves drained out of fill order";

  -- Send one sample
  wire_in := feeder_seq;
  wire_in_full := true;
  feeder_seq := (feeder_seq + 1) % SEQS;
  feeder_credits := feeder_credits - 1;
  feeder_word := feeder_word + 1;

  -- Return the half after its last sample
  if feeder_word = WORDS then
    ack[feeder_half] := !ack[feeder_half];
    fill[feeder_half] := EMPTY;
    feeder_half := 1 - feeder_half;
    feeder_word := 0;
  end;
end;

rule "credit to feeder"
  core_running() & credit_in_flight > 0
==>
begin
  assert feeder_credits < DEPTH "credit returned to a full counter";
  credit_in_flight := credit_in_flight - 1;
  feeder_credits := feeder_credits + 1;
end;

-- Tile

rule "tile write"
  core_running() & wire_in_full
==>
begin
  assert fifo_count < DEPTH "write to a full FIFO";
  fifo[fifo_count] := wire_in;
  fifo_count := fifo_count + 1;
  wire_in_full := false;
  undefine wire_in;
end;

-- Decide once per head and pop it
rule "tile pop"
  core_running() & fifo_count > 0 & tile_pending = 0
==>
begin
  tile_seq := fifo[0];
  for i: 0..DEPTH-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    else
      undefine fifo[i];
    end;
  end;
  undefine fifo[DEPTH-1];
  fifo_count := fifo_count - 1;
  tile_pending := items_per_sample();
  assert credit_in_flight < DEPTH "more credits in flight than entries";
  credit_in_flight := credit_in_flight + 1;
end;

rule "tile send"
  core_running() & tile_pending > 0 & tile_credits > 0 & !wire_out_full
==>
begin
  if mode = CONSUME | (mode = BOTH & tile_pending = 1) then
    wire_out.kind := RESULT;
  else
    wire_out.kind := COPY;
  end;
  wire_out.seq := tile_seq;
  wire_out_full := true;
  tile_credits := tile_credits - 1;
  tile_pending := tile_pending - 1;
  if tile_pending = 0 then
    undefine tile_seq;
  end;
end;

rule "credit to tile"
  core_running() & packer_credit_in_flight > 0
==>
begin
  assert tile_credits < DEPTH "credit returned to a full counter";
  packer_credit_in_flight := packer_credit_in_flight - 1;
  tile_credits := tile_credits + 1;
end;

-- Packer

rule "packer write"
  core_running() & wire_out_full
==>
var next: Item;
begin
  assert packer_count < DEPTH "write to a full FIFO";
  assert wire_out.kind = packer_expect.kind & wire_out.seq = packer_expect.seq "item lost, repeated or out of order";
  packer_count := packer_count + 1;
  wire_out_full := false;
  undefine wire_out;

  -- Advance the expected item
  if mode = BOTH & packer_expect.kind = COPY then
    packer_expect.kind := RESULT;
  else
    next := first_item();
    next.seq := (packer_expect.seq + 1) % SEQS;
    packer_expect := next;
  end;
end;

-- Pop whenever it likes, so the downstream stalls arbitrarily
rule "packer pop"
  core_running() & packer_count > 0
==>
begin
  packer_count := packer_count - 1;
  assert packer_credit_in_flight < DEPTH "more credits in flight than entries";
  packer_credit_in_flight := packer_credit_in_flight + 1;
end;

-- Properties

invariant "half owned by one side at most"
  forall h: Half do !(fabric_owns(h) & core_owns(h)) end;

invariant "input link credits conserved"
  feeder_credits + (wire_in_full ? 1 : 0) + fifo_count + credit_in_flight = DEPTH;

invariant "output link credits conserved"
  tile_credits + (wire_out_full ? 1 : 0) + packer_count + packer_credit_in_flight = DEPTH;

-- Stop resetting, after which the stream must keep moving
rule "last reset"
  resets_allowed
==>
begin
  resets_allowed := false;
end;
