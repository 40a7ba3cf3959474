-- Tile sequencer pipeline

const
  DEPTH: 3;
  SLOTS: 2;
  LATENCY: 2;
  SEQS: 4;

  -- Decisions count the fires and sends not yet applied (false shows the race)
  BYPASS: true;

type
  Count: 0..DEPTH;
  SlotCount: 0..SLOTS;
  Seq: 0..SEQS-1;
  Mode: enum { FORWARD, CONSUME, BOTH };
  Kind: enum { COPY, RESULT };

  Stage: record
    valid: boolean;
    seq: Seq;
  end;

var
  mode: Mode;

  -- Upstream sender and the input link
  upstream_credits: Count;
  upstream_seq: Seq;
  upstream_pulse: boolean;
  wire: Stage;

  -- Input FIFO, whose occupancy is the token counter
  fifo: array [0..DEPTH-1] of Seq;
  fifo_count: Count;

  -- Head decision made last cycle and applied in this one
  decided: boolean;

  -- Result queue slots, written one cycle after a reservation or a dequeue
  slots: SlotCount;
  dequeued_last: boolean;

  -- Lane and readout pipeline, then the result queue
  pipe: array [0..LATENCY-1] of Stage;
  queue: array [0..SLOTS-1] of Seq;
  queue_count: SlotCount;

  -- Output register and downstream credits, written one cycle after a send
  out: Stage;
  out_kind: Kind;
  credits: Count;

  -- Downstream neighbour
  downstream_count: Count;
  downstream_pulse: boolean;

  -- Expected sequence numbers
  consume_expect: Seq;
  copy_expect: Seq;
  result_expect: Seq;

function fires(): boolean;
begin
  return mode != FORWARD;
end;

function copies(): boolean;
begin
  return mode != CONSUME;
end;

function bypass(taken: boolean): 0..1;
begin
  if BYPASS & taken then
    return 1;
  end;
  return 0;
end;

function pipe_count(): 0..LATENCY;
var n: 0..LATENCY;
begin
  n := 0;
  for i: 0..LATENCY-1 do
    if pipe[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

ruleset m: Mode do
  startstate "reset"
  begin
    mode := m;
    upstream_credits := DEPTH;
    upstream_seq := 0;
    upstream_pulse := false;
    wire.valid := false;
    undefine wire.seq;
    undefine fifo;
    fifo_count := 0;
    decided := false;
    slots := SLOTS;
    dequeued_last := false;
    for i: 0..LATENCY-1 do
      pipe[i].valid := false;
      undefine pipe[i].seq;
    end;
    undefine queue;
    queue_count := 0;
    out.valid := false;
    undefine out.seq;
    undefine out_kind;
    credits := DEPTH;
    downstream_count := 0;
    downstream_pulse := false;
    consume_expect := 0;
    copy_expect := 0;
    result_expect := 0;
  end;
end;

-- One compute clock cycle, with the upstream and the downstream acting freely
ruleset send: boolean; take: boolean do
  rule "clock"
    (!send | upstream_credits > 0) & (!take | downstream_count > 0)
  ==>
  var tokens: Count;
  var popped: boolean;
  var head: Seq;
  var copy_now: boolean;
  var sent: boolean;
  var dequeued: boolean;
  var free_tokens: -1..DEPTH;
  var free_slots: -1..SLOTS;
  var free_credits: -2..DEPTH;
  var next_credits: -2..DEPTH+1;
  var next_slots: -1..SLOTS+1;
  begin
    -- Read the token counter before this cycle's pop and write
    tokens := fifo_count;
    popped := decided;

    -- Pop the head decided last cycle
    copy_now := false;
    if popped then
      assert fifo_count > 0 "fire or forward without a token";
      head := fifo[0];
      for i: 0..DEPTH-2 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i+1];
        else
          undefine fifo[i];
        end;
      end;
      undefine fifo[DEPTH-1];
      fifo_count := fifo_count - 1;
      assert head = consume_expect "sample taken twice or skipped";
      consume_expect := (consume_expect + 1) % SEQS;
      copy_now := copies();
    end;

    -- Write the sample on the input link
    if wire.valid then
      assert fifo_count < DEPTH "write to a full FIFO";
      fifo[fifo_count] := wire.seq;
      fifo_count := fifo_count + 1;
    end;

    -- Send the copy of the popped head, else dequeue a result
    sent := false;
    dequeued := false;
    if copy_now then
      assert credits - (out.valid ? 1 : 0) > 0 "copy sent without a credit";
      assert head = copy_expect "copy out of order";
      copy_expect := (copy_expect + 1) % SEQS;
      out_kind := COPY;
      out.seq := head;
      sent := true;
    elsif queue_count > 0 & credits - bypass(out.valid) > 0 then
      assert credits - (out.valid ? 1 : 0) > 0 "result sent without a credit";
      assert queue[0] = result_expect "result out of order";
      result_expect := (result_expect + 1) % SEQS;
      out_kind := RESULT;
      out.seq := queue[0];
      for i: 0..SLOTS-2 do
        if i + 1 < queue_count then
          queue[i] := queue[i+1];
        else
          undefine queue[i];
        end;
      end;
      undefine queue[SLOTS-1];
      queue_count := queue_count - 1;
      sent := true;
      dequeued := true;
    end;

    -- Deliver last cycle's output register downstream
    if out.valid then
      assert downstream_count < DEPTH "downstream FIFO overflow";
      downstream_count := downstream_count + 1;
    end;
    if take then
      downstream_count := downstream_count - 1;
    end;

    -- Move results from the pipeline into the queue
    if pipe[LATENCY-1].valid then
      assert queue_count < SLOTS "result queue overflow";
      queue[queue_count] := pipe[LATENCY-1].seq;
      queue_count := queue_count + 1;
    end;
    for i := LATENCY-1 to 1 by -1 do
      pipe[i] := pipe[i-1];
    end;
    pipe[0].valid := popped & fires();
    if pipe[0].valid then
      pipe[0].seq := head;
    else
      undefine pipe[0].seq;
    end;

    -- Decide the next head from the registered counters less what is not yet applied
    free_tokens := tokens - bypass(popped);
    free_slots := slots - bypass(popped & fires());
    free_credits := credits - bypass(out.valid) - bypass(sent);

    -- Write the counters one cycle late
    next_credits := credits - (out.valid ? 1 : 0) + (downstream_pulse ? 1 : 0);
    assert next_credits >= 0 & next_credits <= DEPTH "downstream credit counter overrun";
    credits := next_credits;
    next_slots := slots - ((popped & fires()) ? 1 : 0) + (dequeued_last ? 1 : 0);
    assert next_slots >= 0 & next_slots <= SLOTS "result queue slot counter overrun";
    slots := next_slots;
    dequeued_last := dequeued;
    decided := free_tokens > 0 & free_credits > 0 & (!fires() | free_slots > 0);

    -- Load the output register
    out.valid := sent;
    if !sent then
      undefine out.seq;
      undefine out_kind;
    end;

    -- Return credits through their registers
    downstream_pulse := take;
    if upstream_pulse then
      assert upstream_credits < DEPTH "upstream credit counter overrun";
      upstream_credits := upstream_credits + 1;
    end;
    upstream_pulse := popped;

    -- Let the upstream send
    if send then
      upstream_credits := upstream_credits - 1;
      wire.valid := true;
      wire.seq := upstream_seq;
      upstream_seq := (upstream_seq + 1) % SEQS;
    else
      wire.valid := false;
      undefine wire.seq;
    end;
  end;
end;

-- Properties

invariant "input credits conserved"
  upstream_credits + (wire.valid ? 1 : 0) + fifo_count + (upstream_pulse ? 1 : 0) = DEPTH;

invariant "downstream credits conserved"
  credits + downstream_count + (downstream_pulse ? 1 : 0) = DEPTH;

invariant "queue slots conserved"
  slots + (dequeued_last ? 1 : 0) = SLOTS - pipe_count() - queue_count;
