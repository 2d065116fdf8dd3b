-- East-side window protocol of llr_top

const
  CARRIERS: 2;
  BANKS: 2;
  HALVES: 2;
  MAX_WORDS: 2;
  SEQS: 2;

  LINK_DEPTH: 1;
  GRANT_DEPTH: 1;
  QUEUE_DEPTH: 1;
  OUT_DEPTH: 1;
  IN_DEPTH: 1;
  PENDING_DEPTH: 2;

  -- Set by mk/model.mk for the seeded faults: 1 lets a swap ignore a grant
  -- whose first beat has not arrived, 2 lets the controller send one stored
  -- beat that no header asked for, 3 makes the controller hold harq_out
  -- until every stored beat of the window has been taken.
  VARIANT: 0;

type
  carrier_t: 0..CARRIERS-1;
  bank_t: 0..BANKS-1;
  seq_t: 0..SEQS-1;
  words_t: 1..MAX_WORDS;
  index_t: 0..MAX_WORDS-1;
  count_t: 0..MAX_WORDS;

  tag_t: record
    carrier: carrier_t;
    seq: seq_t;
    index: index_t;
  end;

  window_t: record
    seq: seq_t;
    retx: boolean;
    words: words_t;
  end;

  -- Partition to top, llr_request edges and llr_ words in one ordered link
  link_kind_t: enum { RISE, FALL, WORD };
  link_msg_t: record
    kind: link_kind_t;
    seq: seq_t;
    words: words_t;
    index: index_t;
  end;
  link_t: record
    count: 0..LINK_DEPTH;
    entry: array[0..LINK_DEPTH-1] of link_msg_t;
  end;

  partition_t: record
    count: 0..HALVES;
    head_seq: seq_t;
    passing: boolean;
    words: words_t;
    sent: 0..MAX_WORDS-1;
    request: boolean;
  end;

  slot_state_t: enum { EMPTY, RESERVED, FULL };
  slot_t: record
    state: slot_state_t;
    window: window_t;
    written: count_t;
    word: array[index_t] of tag_t;
  end;

  -- Read queue and harq_out beats
  beat_kind_t: enum { HEADER, DATA };
  beat_t: record
    kind: beat_kind_t;
    carrier: carrier_t;
    window: window_t;
    word: tag_t;
    stored: tag_t;
    last: boolean;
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
    entry: array[0..IN_DEPTH-1] of tag_t;
  end;
  pending_t: record
    count: 0..PENDING_DEPTH;
    entry: array[0..PENDING_DEPTH-1] of tag_t;
  end;

var
  partition: array[carrier_t] of partition_t;
  link: array[carrier_t] of link_t;
  grant: array[carrier_t] of 0..GRANT_DEPTH;

  write_bank: bank_t;
  bank: array[bank_t] of array[carrier_t] of slot_t;
  grant_bank: array[carrier_t] of bank_t;
  request_seen: array[carrier_t] of boolean;

  reading: boolean;
  read_carrier: carrier_t;
  read_index: index_t;
  queue: queue_t;

  harq_out: out_t;
  harq_in: in_t;

  pending: pending_t;
  header_seen: boolean;
  current: beat_t;
  received: count_t;
  expect_seq: array[carrier_t] of seq_t;
  rogue_sent: boolean;

-- Link helpers

procedure link_push(c: carrier_t; kind: link_kind_t);
begin
  assert link[c].count < LINK_DEPTH "link overflow";
  link[c].entry[link[c].count].kind := kind;
  link[c].count := link[c].count + 1;
end;

procedure link_pop(c: carrier_t);
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i + 1 < link[c].count then
      link[c].entry[i] := link[c].entry[i + 1];
    end;
  end;
  link[c].count := link[c].count - 1;
  undefine link[c].entry[link[c].count];
end;

-- Drive llr_request from the partition state
procedure drive_request(c: carrier_t);
var wanted: boolean;
begin
  alias p: partition[c] do
    wanted := p.count > (p.passing ? 1 : 0);
    if wanted != p.request then
      p.request := wanted;
      link_push(c, wanted ? RISE : FALL);
    end;
  end;
end;

procedure free_slot(b: bank_t; c: carrier_t);
begin
  undefine bank[b][c];
  bank[b][c].state := EMPTY;
  bank[b][c].written := 0;
end;

function read_bank(): bank_t;
begin
  return 1 - write_bank;
end;

-- Swap guard of the bank control
function in_pass(c: carrier_t): boolean;
begin
  alias s: bank[write_bank][c] do
    if VARIANT = 1 then
      return s.state = RESERVED & s.written > 0;
    else
      return s.state = RESERVED;
    end;
  end;
end;

function drain_done(): boolean;
begin
  return !reading & forall c: carrier_t do bank[read_bank()][c].state = EMPTY end;
end;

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

procedure in_push(t: tag_t);
begin
  harq_in.entry[harq_in.count] := t;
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

function same_tag(a: tag_t; b: tag_t): boolean;
begin
  return a.carrier = b.carrier & a.seq = b.seq & a.index = b.index;
end;

function quiescent(): boolean;
begin
  return (forall c: carrier_t do
            partition[c].count = 0 & link[c].count = 0 & grant[c] = 0
          end)
       & (forall b: bank_t do forall c: carrier_t do
            bank[b][c].state = EMPTY
          end end)
       & !reading & queue.count = 0 & harq_out.count = 0 & harq_in.count = 0
       & pending.count = 0 & !header_seen;
end;

startstate "reset"
begin
  undefine partition;
  undefine link;
  undefine bank;
  undefine grant_bank;
  undefine read_carrier;
  undefine read_index;
  undefine queue;
  undefine harq_out;
  undefine harq_in;
  undefine pending;
  undefine current;
  undefine received;

  for c: carrier_t do
    partition[c].count := 0;
    partition[c].head_seq := 0;
    partition[c].passing := false;
    partition[c].sent := 0;
    partition[c].request := false;
    link[c].count := 0;
    grant[c] := 0;
    request_seen[c] := false;
    expect_seq[c] := 0;
  end;
  for b: bank_t do
    for c: carrier_t do
      free_slot(b, c);
    end;
  end;
  write_bank := 0;
  reading := false;
  queue.count := 0;
  harq_out.count := 0;
  harq_in.count := 0;
  pending.count := 0;
  header_seen := false;
  rogue_sent := false;
end;

-- Partition: close a window, take a grant, send the LLR pass

-- The code count of a window is chosen when its pass starts and its
-- retransmission flag when its header is formed, because nothing before
-- those points depends on them. This keeps waiting windows identical.

ruleset c: carrier_t do
  rule "window closes"
    partition[c].count < HALVES & link[c].count < LINK_DEPTH
  ==>
  begin
    partition[c].count := partition[c].count + 1;
    drive_request(c);
  end;
end;

ruleset c: carrier_t; words: words_t do
  rule "partition takes cfg_grant"
    grant[c] > 0 & link[c].count < LINK_DEPTH
  ==>
  begin
    alias p: partition[c] do
      grant[c] := grant[c] - 1;
      if p.passing then
        error "cfg_grant during an LLR pass";
      end;
      if p.count = 0 then
        error "cfg_grant with no window waiting";
      end;
      p.passing := true;
      p.words := words;
      p.sent := 0;

      -- Keep llr_request high when the other half already holds a closed
      -- window. The top then never sees the one-cycle low, which allows it
      -- more than the real pulse does.
      drive_request(c);
    end;
  end;
end;

ruleset c: carrier_t do
  rule "partition sends llr_ word"
    partition[c].passing & link[c].count < LINK_DEPTH
  ==>
  begin
    alias p: partition[c] do
      link_push(c, WORD);
      link[c].entry[link[c].count - 1].seq := p.head_seq;
      link[c].entry[link[c].count - 1].words := p.words;
      link[c].entry[link[c].count - 1].index := p.sent;
      if p.sent + 1 = p.words then
        p.passing := false;
        undefine p.words;
        p.sent := 0;
        p.count := p.count - 1;
        p.head_seq := (p.head_seq + 1) % SEQS;
        drive_request(c);
      else
        p.sent := p.sent + 1;
      end;
    end;
  end;
end;

-- Top: request, grant, packer

ruleset c: carrier_t do
  rule "top sees llr_request edge"
    link[c].count > 0 & link[c].entry[0].kind != WORD
  ==>
  begin
    request_seen[c] := link[c].entry[0].kind = RISE;
    link_pop(c);
  end;

  rule "top grants"
    request_seen[c] & bank[write_bank][c].state = EMPTY & grant[c] < GRANT_DEPTH
  ==>
  begin
    bank[write_bank][c].state := RESERVED;
    grant_bank[c] := write_bank;
    grant[c] := grant[c] + 1;
  end;

  rule "packer writes word"
    link[c].count > 0 & link[c].entry[0].kind = WORD
  ==>
  begin
    alias m: link[c].entry[0] do
    alias s: bank[write_bank][c] do
      if s.state != RESERVED then
        error "word written into a slot that holds no grant";
      end;
      if grant_bank[c] != write_bank then
        error "word written into a bank other than its grant's";
      end;
      if s.written != m.index then
        error "word out of order within its window";
      end;
      if m.index = 0 then
        s.window.seq := m.seq;
        s.window.words := m.words;
      end;
      s.word[m.index].carrier := c;
      s.word[m.index].seq := m.seq;
      s.word[m.index].index := m.index;
      s.written := s.written + 1;
      if s.written = s.window.words then
        s.state := FULL;
        undefine grant_bank[c];
      end;
    end;
    end;
    link_pop(c);
  end;
end;

-- Bank swap

rule "banks swap"
  drain_done()
  & (forall c: carrier_t do !in_pass(c) end)
  & (exists c: carrier_t do bank[write_bank][c].state = FULL end)
==>
begin
  for c: carrier_t do
    if bank[write_bank][c].state = RESERVED then
      error "bank swapped while a granted pass is incomplete";
    end;
  end;
  write_bank := read_bank();
end;

-- Read side, carrier by carrier in increasing number

ruleset retx: boolean do
rule "read side starts a window"
  !reading & queue.count < QUEUE_DEPTH
  & (exists c: carrier_t do bank[read_bank()][c].state != EMPTY end)
==>
var first: carrier_t;
begin
  first := CARRIERS - 1;
  for c := CARRIERS - 1 to 0 by -1 do
    if bank[read_bank()][c].state != EMPTY then
      first := c;
    end;
  end;
  if bank[read_bank()][first].state != FULL then
    error "read side meets an incomplete window";
  end;
  bank[read_bank()][first].window.retx := retx;
  reading := true;
  read_carrier := first;
  read_index := 0;
  undefine queue.entry[queue.count];
  queue.entry[queue.count].kind := HEADER;
  queue.entry[queue.count].carrier := first;
  queue.entry[queue.count].window := bank[read_bank()][first].window;
  queue.count := queue.count + 1;
end;
end;

rule "read side reads word"
  reading & queue.count < QUEUE_DEPTH
==>
var c: carrier_t;
var last: boolean;
begin
  c := read_carrier;
  alias s: bank[read_bank()][c] do
    last := read_index + 1 = s.window.words;
    undefine queue.entry[queue.count];
    queue.entry[queue.count].kind := DATA;
    queue.entry[queue.count].carrier := c;
    queue.entry[queue.count].window := s.window;
    queue.entry[queue.count].word := s.word[read_index];
    queue.entry[queue.count].last := last;
    queue.count := queue.count + 1;
  end;

  -- Free the slot as its last word leaves, so the drain ends here
  if last then
    reading := false;
    undefine read_carrier;
    undefine read_index;
    free_slot(read_bank(), c);
  else
    read_index := read_index + 1;
  end;
end;

-- Combiner

rule "combiner passes header or new-data word"
  queue.count > 0 & harq_out.count < OUT_DEPTH
  & (queue.entry[0].kind = HEADER | !queue.entry[0].window.retx)
==>
begin
  out_push(queue.entry[0]);
  queue_pop();
end;

rule "combiner takes stored beat"
  queue.count > 0 & harq_out.count < OUT_DEPTH & harq_in.count > 0
  & queue.entry[0].kind = DATA & queue.entry[0].window.retx
==>
begin
  if same_tag(harq_in.entry[0], queue.entry[0].word) then
    queue.entry[0].stored := harq_in.entry[0];
    out_push(queue.entry[0]);
    queue_pop();
  else
    error "stored beat discarded as another window's";
  end;
  in_pop();
end;

-- HARQ memory controller

rule "controller takes harq_out beat"
  harq_out.count > 0
  & !(VARIANT = 3 & harq_out.entry[0].kind = DATA & pending.count + harq_in.count > 0)
==>
begin
  alias beat: harq_out.entry[0] do
    if beat.kind = HEADER then
      if header_seen then
        error "header inside another window's data beats";
      end;
      if beat.window.seq != expect_seq[beat.carrier] then
        error "window out of order on its carrier";
      end;
      expect_seq[beat.carrier] := (expect_seq[beat.carrier] + 1) % SEQS;
      header_seen := true;
      current := beat;
      received := 0;
      if beat.window.retx then
        for i: index_t do
          if i < beat.window.words then
            assert pending.count < PENDING_DEPTH "controller queue overflow";
            pending.entry[pending.count].carrier := beat.carrier;
            pending.entry[pending.count].seq := beat.window.seq;
            pending.entry[pending.count].index := i;
            pending.count := pending.count + 1;
          end;
        end;
      end;
    else
      if !header_seen then
        error "data beat without a header";
      end;
      if beat.word.carrier != current.carrier | beat.word.seq != current.window.seq
         | beat.word.index != received then
        error "data beat holds another window's word";
      end;
      if current.window.retx then
        if isundefined(beat.stored.seq) then
          error "retransmission beat left uncombined";
        end;
        if !same_tag(beat.stored, beat.word) then
          error "data combined with another window's stored beat";
        end;
      else
        if !isundefined(beat.stored.seq) then
          error "new-data beat combined";
        end;
      end;
      if beat.last != (received + 1 = current.window.words) then
        error "tlast on the wrong beat";
      end;
      if beat.last then
        header_seen := false;
        undefine current;
        undefine received;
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
begin
  in_push(pending.entry[0]);
  pending_pop();
end;

ruleset c: carrier_t do
  rule "controller sends unrequested stored beat"
    VARIANT = 2 & !rogue_sent & harq_in.count < IN_DEPTH
  ==>
  begin
    rogue_sent := true;
    harq_in.entry[harq_in.count].carrier := c;
    harq_in.entry[harq_in.count].seq := expect_seq[c];
    harq_in.entry[harq_in.count].index := 0;
    harq_in.count := harq_in.count + 1;
  end;
end;

-- Properties

invariant "no grant outstanding in the read bank"
  forall c: carrier_t do bank[read_bank()][c].state != RESERVED end;

invariant "a passing carrier owns its write-bank slot"
  forall c: carrier_t do
    partition[c].passing -> (bank[write_bank][c].state = RESERVED & grant_bank[c] = write_bank)
  end;

invariant "stored beats only for seen retransmission headers"
  pending.count + harq_in.count <= MAX_WORDS;

liveness "quiescence reachable" quiescent();

cover "both carriers complete in the write bank"
  forall c: carrier_t do bank[write_bank][c].state = FULL end;

cover "grant in flight while a swap is otherwise due"
  (exists c: carrier_t do grant[c] > 0 end)
  & drain_done() & (exists c: carrier_t do bank[write_bank][c].state = FULL end);

cover "stale llr_request after a grant"
  exists c: carrier_t do request_seen[c] & bank[write_bank][c].state = RESERVED end;

cover "both halves hold closed windows"
  exists c: carrier_t do partition[c].count = HALVES end;

cover "stored beat waits for its word"
  harq_in.count > 0 & queue.count = 0;

cover "retransmission beat combined"
  harq_out.count > 0 & harq_out.entry[0].kind = DATA & harq_out.entry[0].window.retx;

cover "read bank drains while the write bank fills"
  reading & (exists c: carrier_t do bank[write_bank][c].state = RESERVED end);
