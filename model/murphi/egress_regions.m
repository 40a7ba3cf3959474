-- Egress region handover

const
  REGIONS: 3;
  WORDS: 2;

  -- Local cycles a domain stays in reset after the other side drops its acknowledge
  TAIL: 2;

  -- Toggle synchronizers are one flop longer than the in-reset flag synchronizers (2 shows the race)
  TOGGLE_STAGES: 3;

  -- Seeded fault for make model-bad, 0 is the design
  -- 1 packer reuses a region before its acknowledge, 2 reader returns a region before its last word,
  -- 3 packer hands a block end over only as it writes it, 4 packer keeps its region through a reset
  FAULT: 0;

type
  Region: 0..REGIONS-1;
  Word: 0..WORDS-1;
  WordCount: 0..WORDS;
  Seq: 0..REGIONS*WORDS-1;
  SeqCount: 0..REGIONS*WORDS;
  Phase: enum { RUN, WAIT_ACK_HIGH, WAIT_ACK_LOW, TAIL_WAIT };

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

  -- SRAM word, numbered from the oldest word that the reader has still to send
  Cell: record
    seq: Seq;
    ends: boolean;
  end;

var
  -- No new resets, no pause and no new blocks, so that every written word must leave
  stopping: boolean;

  -- Core reset controller and its view of the fabric
  core_ctl: Controller;
  core_ack_sync: Sync;
  core_fab_flag: Sync;
  core_peer_reset: boolean;
  core_flag_ack: boolean;

  -- Fabric reset controller and its view of the core
  fab_ctl: Controller;
  fab_ack_sync: Sync;
  fab_core_flag: Sync;
  fab_peer_reset: boolean;
  fab_flag_ack: boolean;

  -- Egress toggle pairs
  req: array [Region] of boolean;
  req_sync: array [Region] of ToggleSync;
  ack: array [Region] of boolean;
  ack_sync: array [Region] of ToggleSync;
  req_fresh: array [Region] of boolean;

  -- Region words and descriptors
  cell: array [Region] of array [Word] of Cell;
  last_word: array [Region] of Word;
  block_end: array [Region] of array [Word] of boolean;

  -- Packer
  packer_region: Region;
  packer_words: WordCount;
  packer_in_block: boolean;
  packer_seq: SeqCount;

  -- Reader
  reader_region: Region;
  reader_word: Word;

  -- The reader dropped its stream and waits for the packer's next one
  reader_waits: boolean;

-- Synchronizer helpers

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

-- Ownership as each side sees it

function core_running(): boolean;
begin
  return core_ctl.phase = RUN & !core_fab_flag.s2;
end;

function fabric_running(): boolean;
begin
  return fab_ctl.phase = RUN & !fab_core_flag.s2;
end;

function core_owns(r: Region): boolean;
begin
  return core_running() & seen(ack_sync[r]) = req[r];
end;

function fabric_owns(r: Region): boolean;
begin
  return fabric_running() & seen(req_sync[r]) != ack[r];
end;

function next_region(r: Region): Region;
begin
  return (r + 1) % REGIONS;
end;

-- Open region ends a block and the next region is back
function handover_due(): boolean;
begin
  return packer_words > 0 & !packer_in_block & core_owns(next_region(packer_region));
end;

function packer_may_write(ends: boolean): boolean;
begin
  if stopping & !(packer_in_block & ends) then
    return false;
  end;
  if FAULT = 1 & packer_words = 0 then
    return core_running();
  end;
  return core_owns(packer_region) | handover_due();
end;

function drained(): boolean;
begin
  return forall r: Region do forall w: Word do isundefined(cell[r][w].seq) end end;
end;

-- Reset actions

procedure drop_stream();
begin
  undefine cell;
  undefine last_word;
  undefine block_end;
  packer_seq := 0;
  reader_waits := true;
end;

procedure stop_stream();
begin
  for r: Region do
    req[r] := false;
  end;

  -- Mark the requests withdrawn by a fabric reset as stale, and drop the stream
  if core_fab_flag.s2 then
    for r: Region do
      req_fresh[r] := false;
    end;
    drop_stream();
  end;
  if FAULT != 4 then
    packer_region := 0;
  end;
  packer_words := 0;
  packer_in_block := false;
end;

procedure reset_reader(drop: boolean);
begin
  for r: Region do
    ack[r] := false;
  end;
  reader_region := 0;
  reader_word := 0;

  -- Drop the stream when a reset cuts it, though the packer may write on until it sees the reset
  if drop then
    drop_stream();
  end;
end;

-- Check that each side starts with its ends idle and its synchronizers settled
procedure check_packer_start();
begin
  for r: Region do
    assert !req[r] & settled(ack_sync[r], false) "packer starts with a toggle pair busy";
  end;
end;

-- Start a stream once the reader has dropped the last one
procedure start_stream();
begin
  check_packer_start();
  assert reader_waits "packer starts a stream before the reader drops the old one";
  reader_waits := false;
  packer_seq := 0;
end;

procedure check_reader_start();
begin
  for r: Region do
    assert !ack[r] & (req_fresh[r] | (!req[r] & settled(req_sync[r], false))) "reader starts with a stale request";
  end;
end;

-- Advance a reset controller by one local cycle
procedure step_controller(var c: Controller; ack_seen: boolean);
begin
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
      else
        c.phase := TAIL_WAIT;
        c.tail := TAIL;
      end;
    end;
  case TAIL_WAIT:
    c.tail := c.tail - 1;
    if c.tail = 0 then
      c.phase := RUN;
    end;
  else
  end;
end;

-- Packer

procedure hand_over(r: Region);
begin
  assert !fabric_owns(r) "descriptor written while the fabric owns the region";
  last_word[r] := packer_words - 1;
  req[r] := !req[r];
  req_fresh[r] := true;
  packer_region := next_region(r);
  packer_words := 0;
end;

procedure write_word(ends: boolean);
var r: Region;
var w: Word;
begin
  r := packer_region;
  w := packer_words;
  assert !fabric_owns(r) "packer writes a region that the fabric owns";
  assert isundefined(cell[r][w].seq) "packer overwrites a word not yet read";

  -- Write the word and its block-end mark, and drop it at once if the reader has dropped the stream
  if !reader_waits then
    cell[r][w].seq := packer_seq;
    cell[r][w].ends := ends;
    packer_seq := packer_seq + 1;
  end;
  block_end[r][w] := ends;
  packer_words := w + 1;
  packer_in_block := !ends;

  -- Hand over when full, or at a block end with the next region back
  if packer_words = WORDS | (ends & core_owns(next_region(r))) then
    hand_over(r);
  end;
end;

-- Reader

procedure read_word();
var r: Region;
var w: Word;
begin
  r := reader_region;
  w := reader_word;
  assert !isundefined(cell[r][w].seq) "reader sends a word not written, already sent or dropped by a reset";
  assert cell[r][w].seq = 0 "words leave out of order";
  assert !isundefined(block_end[r][w]) & block_end[r][w] = cell[r][w].ends "block-end mark changed while the fabric owns the region";
  assert !isundefined(last_word[r]) "last-word index missing while the fabric owns the region";

  -- Renumber the words still to send
  undefine cell[r][w];
  for i: Region do
    for j: Word do
      if !isundefined(cell[i][j].seq) then
        cell[i][j].seq := cell[i][j].seq - 1;
      end;
    end;
  end;
  packer_seq := packer_seq - 1;

  -- Return the region in the cycle that reads its last word
  if w = last_word[r] | (FAULT = 2 & w + 1 = last_word[r]) then
    ack[r] := !ack[r];
    undefine last_word[r];
    undefine block_end[r];
    reader_region := next_region(r);
    reader_word := 0;
  else
    reader_word := w + 1;
  end;
end;

-- Start state

startstate "reset"
begin
  stopping := false;
  core_ctl.phase := RUN;
  core_ctl.inreset := false;
  core_ctl.tail := 0;
  fab_ctl := core_ctl;
  core_ack_sync.s1 := false;
  core_ack_sync.s2 := false;
  core_ack_sync.late := false;
  core_fab_flag := core_ack_sync;
  fab_ack_sync := core_ack_sync;
  fab_core_flag := core_ack_sync;
  core_peer_reset := false;
  core_flag_ack := false;
  fab_peer_reset := false;
  fab_flag_ack := false;
  for r: Region do
    for i: 1..3 do
      req_sync[r].stage[i] := false;
      ack_sync[r].stage[i] := false;
    end;
    req_sync[r].late := false;
    ack_sync[r].late := false;
    req_fresh[r] := false;
  end;
  undefine cell;
  undefine last_word;
  undefine block_end;
  packer_region := 0;
  stop_stream();
  reset_reader(false);
  packer_seq := 0;
  reader_waits := false;
end;

-- Reset pins

rule "core reset pin"
  !stopping & core_ctl.phase = RUN
==>
begin
  core_ctl.phase := WAIT_ACK_HIGH;
  core_ctl.inreset := true;
  stop_stream();
end;

rule "fabric reset pin"
  !stopping & fab_ctl.phase = RUN
==>
begin
  reset_reader(fabric_running());
  fab_ctl.phase := WAIT_ACK_HIGH;
  fab_ctl.inreset := true;

  -- Mark every request issued so far as older than this reset
  for r: Region do
    req_fresh[r] := false;
  end;
end;

-- Core clock edge, with the packer idle, writing a word, or writing a word that ends a block
ruleset slow: 0..REGIONS+2; action: 0..2 do
  rule "core clock"
    action = 0 | packer_may_write(action = 2)
  ==>
  var was_running: boolean;
  var owned: array [Region] of boolean;
  var before: array [Region] of boolean;
  begin
    -- Note ownership before the edge
    was_running := core_running();
    for r: Region do
      owned[r] := core_owns(r);
      before[r] := seen(ack_sync[r]);
    end;

    -- Run the packer on the state before the edge
    if was_running then
      if FAULT != 3 & handover_due() then
        hand_over(packer_region);
      end;
      if action > 0 then
        write_word(action = 2);
      end;
    end;

    -- Advance the controller on the synchronized acknowledge
    step_controller(core_ctl, core_ack_sync.s2);

    -- Clock the synchronizers and the acknowledge of the fabric's flag
    core_flag_ack := core_peer_reset;
    core_peer_reset := core_fab_flag.s2;
    for r: Region do
      step_toggle(ack_sync[r], ack[r], slow = r + 1);
    end;
    step_sync(core_fab_flag, fab_ctl.inreset, slow = REGIONS + 1);
    step_sync(core_ack_sync, fab_flag_ack, slow = REGIONS + 2);

    -- Hold the packer in reset while either domain is in reset
    if !core_running() then
      stop_stream();
    elsif !was_running then
      start_stream();
    else
      for r: Region do
        assert !(owned[r] & seen(ack_sync[r]) != before[r]) "acknowledge without a request";
      end;
    end;
  end;
end;

-- Fabric clock edge, with EGR_PAUSE set or clear
ruleset slow: 0..REGIONS+2; pause: boolean do
  rule "fabric clock"
    !(stopping & pause)
  ==>
  var was_running: boolean;
  var busy: array [Region] of boolean;
  var before: array [Region] of boolean;
  begin
    -- Note ownership before the edge
    was_running := fabric_running();
    for r: Region do
      busy[r] := seen(req_sync[r]) != ack[r];
      before[r] := seen(req_sync[r]);
    end;

    -- Send one word from the owned region unless paused
    if was_running & !pause & fabric_owns(reader_region) then
      read_word();
    end;

    -- Advance the controller on the synchronized acknowledge
    step_controller(fab_ctl, fab_ack_sync.s2);

    -- Clock the synchronizers and the acknowledge of the core's flag
    fab_flag_ack := fab_peer_reset;
    fab_peer_reset := fab_core_flag.s2;
    for r: Region do
      step_toggle(req_sync[r], req[r], slow = r + 1);
    end;
    step_sync(fab_core_flag, core_ctl.inreset, slow = REGIONS + 1);
    step_sync(fab_ack_sync, core_flag_ack, slow = REGIONS + 2);

    -- Abandon the stream and return every region while either domain is in reset
    if !fabric_running() then
      reset_reader(was_running | fab_core_flag.s2);
    elsif !was_running then
      check_reader_start();
    else
      for r: Region do
        assert !(busy[r] & seen(req_sync[r]) != before[r]) "request withdrawn while the fabric owns the region";
      end;
    end;
  end;
end;

-- Drain check

rule "stop"
  !stopping
==>
begin
  stopping := true;
end;

rule "resume"
  stopping & drained()
==>
begin
  stopping := false;
end;

-- Properties

invariant "region owned by one side at most"
  forall r: Region do !(core_owns(r) & fabric_owns(r)) end;

liveness "written words can always leave"
  !stopping | drained();
