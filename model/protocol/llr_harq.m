-- Stored streams of the HARQ combiner

const
  CARRIERS: 2;
  MAX_WORDS: 3;
  SEQS: 2;
  FAULTS: 2;

  QUEUE_DEPTH: 2;
  OUT_DEPTH: 2;
  IN_DEPTH: 2;
  PENDING_DEPTH: 5;

  -- Set by mk/model.mk for the seeded faults: 1 ignores harq_in_tlast and
  -- has no wait, as release 1.0 did, 2 lets the wait run out while harq_out
  -- is full, 3 keeps missing set past the window's last data beat, 4 marks
  -- only the held entries of the stored-beat buffer, so an empty buffer
  -- reads as a good beat, 5 matches stored beats on the carrier alone, 6
  -- drops the rest of a window once its stream has ended, 8 runs the wait
  -- only while a stored beat of another window is held, 9 lets a new-data
  -- word take a stored beat whose tags match, and 10 marks only the free
  -- entries. 7 is no fault of the design: it lets a retransmission window
  -- reuse the tags of a stored beat that is still held.
  VARIANT: 0;

type
  carrier_t: 0..CARRIERS-1;
  seq_t: 0..SEQS-1;
  words_t: 1..MAX_WORDS;
  index_t: 0..MAX_WORDS-1;
  count_t: 0..MAX_WORDS;

  -- Stored beat on harq_in. The design never reads index and stale.
  stored_t: record
    carrier: carrier_t;
    seq: seq_t;
    last: boolean;
    marked: boolean;
    index: index_t;
    stale: boolean;
  end;

  beat_kind_t: enum { HEADER, DATA };
  beat_t: record
    kind: beat_kind_t;
    carrier: carrier_t;
    seq: seq_t;
    retx: boolean;
    words: words_t;
    index: index_t;
    last: boolean;
    combined: boolean;
    stored: stored_t;
    flagged: boolean;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array[0..QUEUE_DEPTH-1] of beat_t;
  end;
  out_t: record
    count: 0..OUT_DEPTH;
    entry: array[0..OUT_DEPTH-1] of beat_t;
  end;
  in_t: record
    count: 0..IN_DEPTH;
    entry: array[0..IN_DEPTH-1] of stored_t;
  end;
  pending_t: record
    count: 0..PENDING_DEPTH;
    entry: array[0..PENDING_DEPTH-1] of stored_t;
  end;

var
  -- Read side
  reading: boolean;
  window: beat_t;
  next_seq: array[carrier_t] of seq_t;
  queue: queue_t;

  -- Combiner
  missing: boolean;
  harq_out: out_t;
  harq_in: in_t;

  -- HARQ controller
  pending: pending_t;
  header_seen: boolean;
  current: beat_t;
  received: count_t;
  expect_seq: array[carrier_t] of seq_t;
  faults: 0..FAULTS;
  intact: count_t;
  ended: boolean;
  after_break: boolean;

-- Queue helpers

procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure out_push(beat: beat_t);
begin
  harq_out.entry[harq_out.count] := beat;
  harq_out.count := harq_out.count + 1;
end;

procedure out_pop();
begin
  for i := 0 to OUT_DEPTH - 1 do
    if i + 1 < harq_out.count then
      harq_out.entry[i] := harq_out.entry[i + 1];
    end;
  end;
  harq_out.count := harq_out.count - 1;
  undefine harq_out.entry[harq_out.count];
end;

procedure in_push(beat: stored_t);
begin
  harq_in.entry[harq_in.count] := beat;
  harq_in.count := harq_in.count + 1;
end;

procedure in_pop();
begin
  for i := 0 to IN_DEPTH - 1 do
    if i + 1 < harq_in.count then
      harq_in.entry[i] := harq_in.entry[i + 1];
    end;
  end;
  harq_in.count := harq_in.count - 1;
  undefine harq_in.entry[harq_in.count];
end;

procedure pending_pop();
begin
  for i := 0 to PENDING_DEPTH - 1 do
    if i + 1 < pending.count then
      pending.entry[i] := pending.entry[i + 1];
    end;
  end;
  pending.count := pending.count - 1;
  undefine pending.entry[pending.count];
end;

-- Tag compare of the combiner
function match(stored: stored_t; word: beat_t): boolean;
begin
  if VARIANT = 5 then
    return stored.carrier = word.carrier;
  else
    return stored.carrier = word.carrier & stored.seq = word.seq;
  end;
end;

function head_waits(): boolean;
begin
  return queue.count > 0 & queue.entry[0].kind = DATA & queue.entry[0].retx;
end;

function stored_at_head(): boolean;
begin
  return harq_in.count > 0 & match(harq_in.entry[0], queue.entry[0]);
end;

function stored_held(): boolean;
begin
  return exists i: 0..IN_DEPTH-1 do
           i < harq_in.count & match(harq_in.entry[i], queue.entry[0])
         end;
end;

function tags_held(c: carrier_t; s: seq_t): boolean;
begin
  return (exists i: 0..IN_DEPTH-1 do
            i < harq_in.count & harq_in.entry[i].carrier = c & harq_in.entry[i].seq = s
          end)
       | (exists i: 0..PENDING_DEPTH-1 do
            i < pending.count & pending.entry[i].carrier = c & pending.entry[i].seq = s
          end);
end;

-- Set the error bit of every held stored beat
procedure mark_held();
begin
  if VARIANT = 10 then
    return;
  end;
  for i := 0 to IN_DEPTH - 1 do
    if i < harq_in.count then
      harq_in.entry[i].marked := true;
    end;
  end;
end;

-- Mark the stored beats of a window that has left as left over
procedure close_stream(c: carrier_t; s: seq_t);
begin
  for i := 0 to IN_DEPTH - 1 do
    if i < harq_in.count & harq_in.entry[i].carrier = c & harq_in.entry[i].seq = s then
      harq_in.entry[i].stale := true;
    end;
  end;
  for i := 0 to PENDING_DEPTH - 1 do
    if i < pending.count & pending.entry[i].carrier = c & pending.entry[i].seq = s then
      pending.entry[i].stale := true;
    end;
  end;
end;

-- Move the head word to harq_out and update missing
procedure pass_word(combined: boolean; flagged: boolean; early: boolean);
var beat: beat_t;
begin
  beat := queue.entry[0];
  beat.combined := combined;
  beat.flagged := flagged;
  if combined then
    beat.stored := harq_in.entry[0];
    in_pop();
  end;
  out_push(beat);
  queue_pop();

  if beat.last then
    missing := VARIANT = 3 & missing;
    close_stream(beat.carrier, beat.seq);
  elsif early then
    cover "stream ended early at its tlast beat" true;
    missing := true;
  end;
  if missing then
    mark_held();
  end;
end;

function quiescent(): boolean;
begin
  return !reading & queue.count = 0 & harq_out.count = 0 & harq_in.count = 0
       & pending.count = 0 & !header_seen;
end;

startstate "reset"
begin
  undefine window;
  undefine queue;
  undefine harq_out;
  undefine harq_in;
  undefine pending;
  undefine current;
  undefine received;
  undefine intact;

  reading := false;
  for c: carrier_t do
    next_seq[c] := 0;
    expect_seq[c] := 0;
  end;
  queue.count := 0;
  missing := false;
  harq_out.count := 0;
  harq_in.count := 0;
  pending.count := 0;
  header_seen := false;
  faults := 0;
  ended := false;
  after_break := false;
end;

-- Read side: windows of any carrier in any order, in order per carrier

-- Start no retransmission window with the tags of a stored beat that is
-- still held or owed. Tags repeat after 16 TTIs in the design but every
-- other window here, so the model would otherwise meet that case all the
-- time.

ruleset c: carrier_t; retx: boolean; words: words_t do
  rule "read side starts a window"
    !reading & queue.count < QUEUE_DEPTH
    & (VARIANT = 7 | !retx | !tags_held(c, next_seq[c]))
  ==>
  begin
    reading := true;
    window.kind := DATA;
    window.carrier := c;
    window.seq := next_seq[c];
    window.retx := retx;
    window.words := words;
    window.index := 0;

    undefine queue.entry[queue.count];
    queue.entry[queue.count].kind := HEADER;
    queue.entry[queue.count].carrier := c;
    queue.entry[queue.count].seq := next_seq[c];
    queue.entry[queue.count].retx := retx;
    queue.entry[queue.count].words := words;
    queue.entry[queue.count].last := false;
    queue.count := queue.count + 1;
  end;
end;

rule "read side reads word"
  reading & queue.count < QUEUE_DEPTH
==>
begin
  window.last := window.index + 1 = window.words;
  queue.entry[queue.count] := window;
  queue.count := queue.count + 1;

  if window.last then
    next_seq[window.carrier] := (window.seq + 1) % SEQS;
    reading := false;
    undefine window;
  else
    window.index := window.index + 1;
  end;
end;

-- Combiner

rule "combiner passes header or new-data word"
  queue.count > 0 & harq_out.count < OUT_DEPTH
  & (queue.entry[0].kind = HEADER | !queue.entry[0].retx)
==>
begin
  if VARIANT = 9 & queue.entry[0].kind = DATA & stored_at_head() then
    pass_word(true, false, false);
  else
    pass_word(false, false, false);
  end;
end;

rule "combiner combines stored beat"
  head_waits() & harq_out.count < OUT_DEPTH & stored_at_head()
==>
var early: boolean;
begin
  early := VARIANT != 1 & harq_in.entry[0].last & !queue.entry[0].last;
  pass_word(true, harq_in.entry[0].marked, early);
end;

rule "combiner discards stored beat"
  head_waits() & harq_in.count > 0 & !stored_at_head()
==>
begin
  cover "left-over stored beat discarded" harq_in.entry[0].stale;
  in_pop();
end;

-- The stored-beat buffer reads as in error while missing is set, held or
-- empty, so a word passed without its stored beat keeps its own LLRs.
rule "combiner passes word of an ended stream"
  VARIANT != 6 & head_waits() & missing & harq_out.count < OUT_DEPTH & !stored_at_head()
==>
var flagged: boolean;
begin
  if VARIANT = 4 then
    flagged := harq_in.count > 0 & harq_in.entry[0].marked;
  else
    flagged := true;
  end;
  pass_word(false, flagged, false);
end;

rule "combiner drops word of an ended stream"
  VARIANT = 6 & head_waits() & missing
==>
begin
  if queue.entry[0].last then
    missing := false;
    close_stream(queue.entry[0].carrier, queue.entry[0].seq);
  end;
  queue_pop();
end;

-- The 4,096-cycle wait runs out only once the controller has offered every
-- stored beat it owes, because the interface gives it 4,000 cycles for each
-- once harq_out is empty. With harq_out full the controller may hold back.
rule "combiner ends a stopped stream"
  VARIANT != 1 & head_waits() & !missing & !stored_held()
  & (VARIANT = 2 | harq_out.count = 0)
  & (VARIANT != 8 | harq_in.count > 0)
  & (pending.count = 0 | harq_out.count > 0)
==>
begin
  cover "stopped stream ended by the wait" true;
  missing := true;
  mark_held();
end;

-- HARQ memory controller

procedure expect_order(ok: boolean);
begin
  if !ok then
    error "window not whole and in order on harq_out";
  end;
end;

rule "controller takes harq_out beat"
  harq_out.count > 0
==>
begin
  alias beat: harq_out.entry[0] do
    if beat.kind = HEADER then
      expect_order(!header_seen & beat.seq = expect_seq[beat.carrier]);
      expect_seq[beat.carrier] := (expect_seq[beat.carrier] + 1) % SEQS;
      header_seen := true;
      current := beat;
      received := 0;
      if beat.retx then
        intact := beat.words;
        for i: index_t do
          if i < beat.words then
            undefine pending.entry[pending.count];
            pending.entry[pending.count].carrier := beat.carrier;
            pending.entry[pending.count].seq := beat.seq;
            pending.entry[pending.count].last := i + 1 = beat.words;
            pending.entry[pending.count].index := i;
            pending.entry[pending.count].stale := false;
            pending.count := pending.count + 1;
          end;
        end;
      end;
    else
      expect_order(header_seen & beat.carrier = current.carrier & beat.seq = current.seq
                   & beat.index = received & beat.last = (received + 1 = current.words));

      if current.retx then
        if beat.combined then
          if beat.stored.carrier != current.carrier | beat.stored.seq != current.seq then
            error "data combined with another window's stored beat";
          end;
          if beat.stored.stale then
            error "left-over stored beat combined with a later window";
          end;
        elsif !beat.flagged then
          error "data beat without a stored beat lacks the error flag";
        end;
        if ended & !beat.flagged then
          error "error flag cleared within an ended stream";
        end;
        ended := ended | beat.flagged | (beat.combined & beat.stored.last & !beat.last);

        -- Check the beats ahead of the first fault against the stream as sent
        cover "retransmission window combined after a broken stream"
          beat.index = 0 & after_break & intact > 0;
        if beat.index < intact then
          if !beat.combined | beat.stored.index != beat.index | beat.flagged then
            if beat.index = 0 & after_break then
              error "retransmission window after a broken stream not combined from its own first stored beat";
            else
              error "intact stored beat not combined with its own data beat";
            end;
          end;
        end;
      elsif beat.combined | beat.flagged then
        error "new-data beat combined or flagged";
      end;

      if beat.last then
        if current.retx then
          after_break := faults > 0;
          undefine intact;
        end;
        header_seen := false;
        undefine current;
        undefine received;
        faults := 0;
        ended := false;
      else
        received := received + 1;
      end;
    end;
  end;
  out_pop();
end;

rule "controller sends stored beat"
  pending.count > 0 & harq_in.count < IN_DEPTH
==>
var beat: stored_t;
begin
  beat := pending.entry[0];
  beat.marked := missing;
  in_push(beat);
  pending_pop();
end;

-- Faults of the stored stream, up to FAULTS per window

function can_break(): boolean;
begin
  return pending.count > 0 & !pending.entry[0].stale & faults < FAULTS;
end;

procedure count_fault(first_hit: count_t);
begin
  faults := faults + 1;
  if first_hit < intact then
    intact := first_hit;
  end;
end;

rule "controller loses stored beat"
  can_break()
==>
begin
  count_fault(pending.entry[0].index);
  pending_pop();
end;

rule "controller repeats stored beat"
  can_break() & harq_in.count < IN_DEPTH
==>
var beat: stored_t;
begin
  count_fault(pending.entry[0].index + 1);
  beat := pending.entry[0];
  beat.marked := missing;
  in_push(beat);
end;

-- Properties

liveness "quiescence reachable" quiescent();

cover "left-over stored beat held while a new-data window drains"
  harq_in.count > 0 & harq_in.entry[0].stale & queue.count > 0
  & queue.entry[0].kind = DATA & !queue.entry[0].retx;

cover "stored beat of an ended stream held"
  missing & exists i: 0..IN_DEPTH-1 do
    i < harq_in.count & harq_in.entry[i].marked & !harq_in.entry[i].stale
  end;
