-- Bank control pipeline of llr_top, cycle by cycle

const
  CARRIERS: 2;
  BANKS: 2;
  HALVES: 2;
  MAX_WORDS: 1;
  BEATS_PER_WORD: 4;
  MAX_BEATS: 4;
  MAX_WAIT: 3;
  MAX_STAGES: 2;
  STAGING: 2;

  -- Set by mk/model.mk for the seeded faults: 1 reserves a slot only when
  -- the window's first beat arrives, 2 ends a pass when llr_last arrives
  -- rather than when its last word is written, 3 lets a grant and a swap
  -- fall in the same cycle, with the grant's slot in the old write bank.
  -- 4 lets them fall in one cycle as llr_bank_ctrl.sv would without the
  -- swap term of its grant, and must pass (see "Issue grants").
  VARIANT: 0;

type
  carrier_t: 0..CARRIERS-1;
  bank_t: 0..BANKS-1;
  words_t: 1..MAX_WORDS;
  stage_t: 0..MAX_STAGES-1;
  slot_state_t: enum { EMPTY, RESERVED, FULL };

  beat_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    words: words_t;
  end;

  slot_t: record
    state: slot_state_t;
    words: words_t;
    count: 0..MAX_WORDS;
  end;

var
  -- Partition
  closed: array[carrier_t] of 0..HALVES;
  length: array[carrier_t] of words_t;
  granted: array[carrier_t] of boolean;
  sent: array[carrier_t] of 0..MAX_BEATS;
  request_out: array[carrier_t] of boolean;
  llr_out: array[carrier_t] of beat_t;

  -- Boundary registers, last stage nearest the receiver
  request_pipe: array[carrier_t] of array[stage_t] of boolean;
  llr_pipe: array[carrier_t] of array[stage_t] of beat_t;
  grant_out: array[carrier_t] of boolean;
  grant_pipe: array[carrier_t] of array[stage_t] of boolean;

  -- Bank control and packer
  write_bank: bank_t;
  slot: array[bank_t] of array[carrier_t] of slot_t;
  in_pass: array[carrier_t] of boolean;
  beats: array[carrier_t] of 0..BEATS_PER_WORD-1;
  staged: array[carrier_t] of 0..STAGING;
  waited: array[carrier_t] of 0..MAX_WAIT;
  next_turn: carrier_t;

  -- Reference state for the checks, kept apart from the design's own
  open_grant: array[carrier_t] of boolean;
  open_bank: array[carrier_t] of bank_t;
  grants: array[bank_t] of array[carrier_t] of 0..1;

-- Register stages on each path, two for carrier 0 and three for carrier 1
function stages(c: carrier_t): stage_t;
begin
  return c = 0 ? 0 : 1;
end;

function read_bank(): bank_t;
begin
  return 1 - write_bank;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure free_slot(b: bank_t; c: carrier_t);
begin
  undefine slot[b][c];
  slot[b][c].state := EMPTY;
  slot[b][c].count := 0;
end;

function drain_done(): boolean;
begin
  return forall c: carrier_t do slot[read_bank()][c].state = EMPTY end;
end;

function idle(): boolean;
begin
  return forall c: carrier_t do
           closed[c] = 0 & !grant_out[c] & !llr_out[c].valid & staged[c] = 0
           & (forall s: stage_t do !grant_pipe[c][s] & !llr_pipe[c][s].valid end)
         end
       & (forall b: bank_t do forall c: carrier_t do slot[b][c].state = EMPTY end end);
end;

startstate "reset"
begin
  undefine length;
  for c: carrier_t do
    closed[c] := 0;
    granted[c] := false;
    sent[c] := 0;
    request_out[c] := false;
    clear_beat(llr_out[c]);
    for s: stage_t do
      request_pipe[c][s] := false;
      clear_beat(llr_pipe[c][s]);
      grant_pipe[c][s] := false;
    end;
    grant_out[c] := false;
    in_pass[c] := false;
    beats[c] := 0;
    staged[c] := 0;
    waited[c] := 0;
    open_grant[c] := false;
    undefine open_bank[c];
    for b: bank_t do
      free_slot(b, c);
      grants[b][c] := 0;
    end;
  end;
  write_bank := 0;
  next_turn := 0;
end;

-- One clock edge. close0 and close1 close a window, start0 and start1 begin
-- a granted pass of that many words (0 for none), read lets the read side
-- take one word of the read bank, and other gives the packer's write of this
-- cycle to one of the two carriers outside the model. A staged word then
-- waits up to three cycles, as in a round robin over four carriers. The code
-- count of a window is chosen when its pass begins, because nothing earlier
-- depends on it. Choices that cannot matter in a state are left out to keep
-- the rule count down.

function can_close(c: carrier_t): boolean;
begin
  return closed[c] < HALVES;
end;

function can_start(c: carrier_t): boolean;
begin
  return sent[c] = 0 & (granted[c] | grant_pipe[c][stages(c)]);
end;

ruleset close0: boolean; close1: boolean;
        start0: 0..MAX_WORDS; start1: 0..MAX_WORDS; read: boolean;
        other: boolean do
rule "clock"
  (!close0 | can_close(0)) & (!close1 | can_close(1))
  & (!other | forall c: carrier_t do staged[c] = 0 | waited[c] < MAX_WAIT end)
  & (!other | exists c: carrier_t do staged[c] > 0 end)
  & (start0 = 0 | can_start(0)) & (start1 = 0 | can_start(1))
  & (!read | exists c: carrier_t do slot[read_bank()][c].state != EMPTY end)
==>
var
  close: array[carrier_t] of boolean;
  start: array[carrier_t] of 0..MAX_WORDS;
  grant_in: array[carrier_t] of boolean;
  request_seen: array[carrier_t] of boolean;
  arriving: array[carrier_t] of beat_t;
  grant_now: array[carrier_t] of boolean;
  swap_now: boolean;
  writer: 0..CARRIERS;
  reader: 0..CARRIERS;
  wb: bank_t;
begin
  close[0] := close0;
  close[1] := close1;
  start[0] := start0;
  start[1] := start1;
  wb := write_bank;

  -- Sample the receiving registers
  for c: carrier_t do
    grant_in[c] := grant_pipe[c][stages(c)];
    request_seen[c] := request_pipe[c][stages(c)];
    arriving[c] := llr_pipe[c][stages(c)];
  end;

  -- Decide swap and grants from this cycle's registers
  swap_now := drain_done()
              & (forall c: carrier_t do !in_pass[c] end)
              & (exists c: carrier_t do slot[wb][c].state = FULL end);
  for c: carrier_t do
    grant_now[c] := request_seen[c] & slot[wb][c].state = EMPTY
                    & (VARIANT = 3 | VARIANT = 4 | !swap_now);
  end;

  -- Issue grants. In variant 4 the swap clears the slot record in the cycle
  -- of the grant, as it clears used in the RTL, so the grant reserves nothing
  -- and the stale llr_request is granted again in the next cycle. The pass
  -- of the first grant is written into the new write bank.
  for c: carrier_t do
    if grant_now[c] & VARIANT = 4 & swap_now then
      open_grant[c] := true;
      open_bank[c] := 1 - wb;
    elsif grant_now[c] then
      if grants[wb][c] = 1 then
        error "second grant to one carrier in one bank";
      end;
      grants[wb][c] := 1;
      open_grant[c] := true;
      open_bank[c] := wb;
      in_pass[c] := true;
      if VARIANT != 1 then
        slot[wb][c].state := RESERVED;
      end;
    end;
  end;

  -- Write one word staged in an earlier cycle, round robin
  writer := CARRIERS;
  if other then
    writer := CARRIERS;
  elsif staged[next_turn] > 0 then
    writer := next_turn;
  elsif staged[1 - next_turn] > 0 then
    writer := 1 - next_turn;
  end;
  if writer != CARRIERS then
    alias s: slot[wb][writer] do
      if !open_grant[writer] | open_bank[writer] != wb then
        error "word written into a bank other than its grant's";
      end;
      if s.state != RESERVED then
        error "word written into a slot that holds no grant";
      end;
      staged[writer] := staged[writer] - 1;
      s.count := s.count + 1;
      if s.count = s.words then
        s.state := FULL;
        open_grant[writer] := false;
        undefine open_bank[writer];
        if VARIANT != 2 then
          in_pass[writer] := false;
        end;
      end;
    end;
    next_turn := 1 - writer;
  end;
  for c: carrier_t do
    if c = writer | staged[c] = 0 then
      waited[c] := 0;
    elsif waited[c] < MAX_WAIT then
      waited[c] := waited[c] + 1;
    end;
  end;

  -- Take arriving llr_ beats into staging
  for c: carrier_t do
    if arriving[c].valid then
      if arriving[c].first then
        if slot[wb][c].state = FULL then
          error "first beat meets a complete window";
        end;
        slot[wb][c].state := RESERVED;
        slot[wb][c].words := arriving[c].words;
      end;
      if beats[c] + 1 = BEATS_PER_WORD then
        beats[c] := 0;
        if staged[c] = STAGING then
          error "staging word lost";
        end;
        staged[c] := staged[c] + 1;
      else
        beats[c] := beats[c] + 1;
      end;
      if VARIANT = 2 & arriving[c].last then
        in_pass[c] := false;
      end;
    end;
  end;

  -- Read one word of the read bank, lowest carrier first
  reader := CARRIERS;
  for c := CARRIERS - 1 to 0 by -1 do
    if slot[1 - wb][c].state != EMPTY then
      reader := c;
    end;
  end;
  if read & reader != CARRIERS then
    alias s: slot[1 - wb][reader] do
      if s.state != FULL then
        error "read side meets an incomplete window";
      end;
      s.count := s.count - 1;
      if s.count = 0 then
        free_slot(1 - wb, reader);
      end;
    end;
  end;

  -- Check the swap against the reference grants, after this cycle's write,
  -- which still goes to the old write bank
  if swap_now then
    for c: carrier_t do
      if grant_now[c] & VARIANT != 4 then
        error "bank swapped in the cycle of a grant";
      end;
      if open_grant[c] & open_bank[c] = wb then
        error "bank swapped while a granted pass is incomplete";
      end;
    end;
  end;

  -- Swap the banks
  if swap_now then
    write_bank := 1 - wb;
    for c: carrier_t do
      grants[1 - wb][c] := 0;
    end;
  end;

  -- Shift the boundary registers toward the receivers
  for c: carrier_t do
    for s := MAX_STAGES - 1 to 1 by -1 do
      if s <= stages(c) then
        request_pipe[c][s] := request_pipe[c][s - 1];
        llr_pipe[c][s] := llr_pipe[c][s - 1];
      end;
    end;
    request_pipe[c][0] := request_out[c];
    llr_pipe[c][0] := llr_out[c];

    for s := MAX_STAGES - 1 to 1 by -1 do
      if s <= stages(c) then
        grant_pipe[c][s] := grant_pipe[c][s - 1];
      end;
    end;
    grant_pipe[c][0] := grant_out[c];
    grant_out[c] := grant_now[c];
  end;

  -- Partition: take the grant, send the pass, close windows. In variant 4
  -- a grant that meets a low llr_request is ignored, as llr_read_seq.sv
  -- ignores it, which drops the repeated grant.
  for c: carrier_t do
    if grant_in[c] & !(VARIANT = 4 & !request_out[c]) then
      if granted[c] then
        error "cfg_grant during an LLR pass";
      end;
      if closed[c] = 0 then
        error "cfg_grant with no window waiting";
      end;
      granted[c] := true;
    end;

    clear_beat(llr_out[c]);
    if granted[c] & (sent[c] > 0 | start[c] > 0) then
      llr_out[c].valid := true;
      llr_out[c].first := sent[c] = 0;
      if sent[c] = 0 then
        length[c] := start[c];
        llr_out[c].words := start[c];
      end;
      sent[c] := sent[c] + 1;
      llr_out[c].last := sent[c] = length[c] * BEATS_PER_WORD;
      if llr_out[c].last then
        granted[c] := false;
        sent[c] := 0;
        undefine length[c];
        closed[c] := closed[c] - 1;
      end;
    end;

    if close[c] then
      closed[c] := closed[c] + 1;
    end;

    -- Drop llr_request in the cycle after a grant, as the interface states
    request_out[c] := !grant_in[c] & closed[c] > (granted[c] ? 1 : 0);
  end;
end;
end;

-- Properties

liveness "idle reachable" idle();

cover "grant in flight while a swap is otherwise due"
  exists c: carrier_t do
    grant_pipe[c][0] & drain_done()
    & (exists d: carrier_t do slot[write_bank][d].state = FULL end)
  end;

cover "stale llr_request seen after a grant"
  exists c: carrier_t do request_pipe[c][stages(c)] & in_pass[c] & closed[c] = 1 end;

cover "both carriers staged"
  staged[0] > 0 & staged[1] > 0;

cover "swap due while a last word is staged"
  drain_done() & (exists c: carrier_t do staged[c] > 0 end);

-- Variant 4 only, where it is the repeated grant
cover "grant meets a low llr_request"
  VARIANT != 4 | (exists c: carrier_t do grant_pipe[c][stages(c)] & !request_out[c] end);
