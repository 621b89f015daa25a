-- Flow-table update pipeline

const
  WAY_COUNT: 1;
  FLOW_COUNT: 2;
  SLOT_COUNT: 4;

  -- Scaled time rules
  TIME_COUNT: 2;
  AGE_LIMIT: 1;
  NEGATIVE_LIMIT: 1;
  IDLE_LIMIT: 0;
  LAG_LIMIT: 0;

  -- Event mix, narrowed for each run
  WITH_CE: true;
  WITH_TRACKED: true;
  WITH_CNP: true;
  WITH_CONFIG: true;

  -- Scrub step, with events of other sets on the way SRAM ports and an export stream that can
  -- hold a step's eviction in the side queue
  WITH_STEP: false;
  WITH_FOREIGN: false;
  WITH_BACKPRESSURE: false;

  -- Scaled regression limits
  GAP_LIMIT: 1;
  SAMPLE_LIMIT: 2;
  MIN_SAMPLES: 2;
  THRESHOLD_RESET: 256;

  -- Odd cycles of waiting before a fallback, scaled from 64
  WAIT_LIMIT: 1;

  -- Bounds of section Waits and fallback, in cycles from the cycle in which a step is ready
  TIME_BOUND: 2 * WAIT_LIMIT;
  DECIDE_BOUND: 2 * WAIT_LIMIT + 4;
  WRITE_BOUND: 4 * WAIT_LIMIT + 15;

type
  Way: 0..WAY_COUNT - 1;
  Flow: scalarset(FLOW_COUNT);
  Time: 0..TIME_COUNT - 1;
  Samples: 0..SAMPLE_LIMIT;
  SumY: 0..SAMPLE_LIMIT * GAP_LIMIT;
  SumXY: 0..GAP_LIMIT * SAMPLE_LIMIT * (SAMPLE_LIMIT + 1) / 2;
  Threshold: 0..THRESHOLD_RESET;
  SlotIndex: 0..SLOT_COUNT - 1;
  Lag: 0..LAG_LIMIT;
  Kind: enum { EMPTY, DATA, CNP, CONFIG, SCRUB, FOREIGN };

  Entry: record
    valid: boolean;
    tag: Flow;
    ce_valid: boolean;
    ce_time: Time;
    cnp_valid: boolean;
    cnp_time: Time;
    last_valid: boolean;
    last_time: Time;
    n: Samples;
    sum_y: SumY;
    sum_xy: SumXY;
  end;

  Row: array[Way] of Entry;
  WayMask: array[Way] of boolean;
  WayTags: array[Way] of Flow;
  WayTimes: array[Way] of Time;

  -- One granted slot and the stage registers it owns on its way down
  Slot: record
    kind: Kind;
    flow: Flow;
    stamp: Time;
    ce: boolean;
    tracked: boolean;
    threshold: Threshold;

    -- A3 registers
    line_valid: WayMask;
    line_tag: WayTags;
    line_last: WayTimes;
    read_hit: boolean;
    read_way: Way;
    read_word: Entry;

    -- A4 choice
    hit: boolean;
    way: Way;
    same_entry: boolean;
    evicted: Flow;
    idle: WayMask;

    -- A5 to A8 results
    word: Entry;
    join: Time;
    cut: Time;
    cut_n: Samples;

    -- Scrub step applied right behind this slot in grant order
    step_behind: boolean;
    step_idle: boolean;
    step_tag: Flow;
    step_way: Way;
    step_time: Time;
  end;

  Retired: record
    present: boolean;
    kind: Kind;
    way: Way;
    word: Entry;
    idle: WayMask;
  end;

  StepPhase: enum { STEP_OFF, STEP_WAIT, STEP_READY, STEP_ASK, STEP_SLOT, STEP_READ, STEP_WORD,
                    STEP_PENDING, STEP_HOLD };
  Fallback: enum { NO_FALLBACK, SCRUB_SLOT, EMPTY_SLOT };
  Cycles: 0..WRITE_BOUND + 1;

  -- Step registers: its time, wait count, registered word and pending invalidation
  Step: record
    phase: StepPhase;
    time: Time;
    waits: 0..WAIT_LIMIT + 1;
    valid: boolean;
    tag: Flow;
    last: Time;
    settle: 0..2;
    later: 0..5;
    elapsed: Cycles;
  end;

var
  -- Slot i is in stage A(2i+2) in the even cycle and A(2i+3) in the odd one
  slot: array[SlotIndex] of Slot;
  table: Row;
  retired: Retired;
  threshold: Threshold;

  reference: Row;
  reference_threshold: Threshold;

  -- The step checks rank step_rank of the set, physical way step_rank
  step: Step;
  step_rank: Way;
  fallback: Fallback;
  checked: WayMask;
  queued: boolean;

-- Measure time differences

function distance(later: Time; earlier: Time): Time;
begin
  return (later + TIME_COUNT - earlier) % TIME_COUNT;
end;

function is_negative(d: Time): boolean;
begin
  return d > NEGATIVE_LIMIT;
end;

function is_expired(d: Time): boolean;
begin
  return d > AGE_LIMIT & d <= NEGATIVE_LIMIT;
end;

-- Edit and compare entries

procedure clear_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure restart_regression(var e: Entry; t: Time);
begin
  e.cnp_valid := true;
  e.cnp_time := t;
  e.n := 0;
  e.sum_y := 0;
  e.sum_xy := 0;
end;

procedure drop_cnp(var e: Entry);
begin
  e.cnp_valid := false;
  undefine e.cnp_time;
end;

function same_entry(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  if a.tag != b.tag | a.ce_valid != b.ce_valid | a.cnp_valid != b.cnp_valid then
    return false;
  end;
  if a.ce_valid & a.ce_time != b.ce_time then
    return false;
  end;
  if a.cnp_valid & a.cnp_time != b.cnp_time then
    return false;
  end;
  return a.last_valid = b.last_valid & a.last_time = b.last_time
       & a.n = b.n & a.sum_y = b.sum_y & a.sum_xy = b.sum_xy;
end;

function same_optional_time(a: Time; b: Time): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

function same_optional_flow(a: Flow; b: Flow): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

-- Allocate a victim way

procedure allocate(var e: Entry; s: Slot);
begin
  undefine e;
  e.valid := true;
  e.tag := s.flow;
  e.ce_valid := false;
  e.cnp_valid := false;
  e.last_valid := false;
  e.last_time := s.stamp;
  e.n := 0;
  e.sum_y := 0;
  e.sum_xy := 0;
end;

-- Apply the A5 rules of one event

procedure touch(var e: Entry; s: Slot; var join: Time);
var
  d: Time;
  gap: Time;
begin
  undefine join;

  -- Expire old marks
  if e.ce_valid then
    if is_expired(distance(s.stamp, e.ce_time)) then
      e.ce_valid := false;
      undefine e.ce_time;
    end;
  end;
  if e.cnp_valid then
    if is_expired(distance(s.stamp, e.cnp_time)) then
      drop_cnp(e);
    end;
  end;

  switch s.kind
  case DATA:
    -- Keep the first unanswered mark
    if s.ce & !e.ce_valid then
      e.ce_valid := true;
      e.ce_time := s.stamp;
    end;

    -- Sample the gap unless the stamp is out of order
    d := distance(s.stamp, e.last_time);
    if !(e.last_valid & is_negative(d)) then
      if s.tracked & e.last_valid then
        gap := d;
        if gap > GAP_LIMIT then
          gap := GAP_LIMIT;
        end;
        if e.n < SAMPLE_LIMIT then
          e.n := e.n + 1;
          e.sum_y := e.sum_y + gap;
          e.sum_xy := e.sum_xy + e.n * gap;
        end;
      end;
      e.last_valid := true;
      e.last_time := s.stamp;
    end;

  case CNP:
    -- Join the pending mark
    if e.ce_valid then
      d := distance(s.stamp, e.ce_time);
      if !is_negative(d) then
        join := d;
        e.ce_valid := false;
        undefine e.ce_time;
      end;
    end;

  else
    error "touch called for an event that does not use the table";
  end;
end;

-- Restart the regression at a CNP unless a notification is pending

procedure start_notification(var e: Entry; s: Slot);
begin
  if s.kind = CNP & !e.cnp_valid then
    restart_regression(e, s.stamp);
  end;
end;

-- Test the slope

function slope_over(n: Samples; sum_y: SumY; sum_xy: SumXY; limit: Threshold): boolean;
var
  sum_x: 0..SAMPLE_LIMIT * (SAMPLE_LIMIT + 1) / 2;
begin
  if n < MIN_SAMPLES | n < 2 then
    return false;
  end;
  sum_x := n * (n + 1) / 2;
  return 3072 * (n * sum_xy - sum_x * sum_y) > limit * n * n * (n * n - 1);
end;

procedure decide_cut(e: Entry; s: Slot; limit: Threshold; var cut: Time; var cut_n: Samples);
var
  d: Time;
begin
  undefine cut;
  undefine cut_n;
  if s.kind != DATA | !s.tracked | !e.cnp_valid then
    return;
  end;

  -- Skip a data stamp that is older than the notification
  d := distance(s.stamp, e.cnp_time);
  if is_negative(d) then
    return;
  end;

  if slope_over(e.n, e.sum_y, e.sum_xy, limit) then
    cut := d;
    cut_n := e.n;
  end;
end;

-- Choose the victim way

-- Age a way against the event's own stamp, a last time newer than the stamp counting below 0
function way_age(t: Time; last: Time): 0 - 1..TIME_COUNT - 1;
var
  d: Time;
begin
  d := distance(t, last);
  if is_negative(d) then
    return 0 - 1;
  end;
  return d;
end;

function victim(valid: WayMask; last: WayTimes; t: Time): Way;
var
  best: Way;
  found: boolean;
begin
  for w: Way do
    if !valid[w] then
      return w;
    end;
  end;
  found := false;
  for w: Way do
    if !found then
      best := w;
      found := true;
    elsif way_age(t, last[w]) > way_age(t, last[best]) then
      best := w;
    end;
  end;
  return best;
end;

-- Find the writes that a step shares the way SRAM ports with

function writes_way(s: Slot; w: Way): boolean;
begin
  switch s.kind
  case DATA, CNP, FOREIGN:
    return s.way = w;
  case SCRUB:
    return s.way = w & s.idle[w];
  else
    return false;
  end;
end;

function writes_entry(s: Slot; w: Way): boolean;
begin
  return (s.kind = DATA | s.kind = CNP) & s.way = w;
end;

-- The step's invalidation is in the reference once the slot ahead of it has been written back
function invalidation_pending(w: Way): boolean;
begin
  return WITH_STEP & step.phase = STEP_PENDING & step.later >= 3 & w = step_rank;
end;

-- Apply the reference in grant order at write-back

procedure reference_step(s: Slot);
var
  valid: WayMask;
  last: WayTimes;
  hit: boolean;
  way: Way;
  evicted: Flow;
  e: Entry;
  join: Time;
  cut: Time;
  cut_n: Samples;
  idle: boolean;
  stored: Entry;
begin
  switch s.kind
  case EMPTY, FOREIGN:

  case CONFIG:
    reference_threshold := s.threshold;

  case SCRUB:
    for w: Way do
      idle := false;
      if reference[w].valid & w = s.way then
        idle := way_age(s.stamp, reference[w].last_time) > IDLE_LIMIT;
      end;
      assert idle = s.idle[w] "scrub invalidated other ways than the reference";
      if idle then
        clear_entry(reference[w]);
      end;
    end;

  case DATA, CNP:
    -- Find the flow
    hit := false;
    for w: Way do
      valid[w] := reference[w].valid;
      if valid[w] then
        last[w] := reference[w].last_time;
        if reference[w].tag = s.flow then
          hit := true;
          way := w;
        end;
      else
        undefine last[w];
      end;
    end;
    undefine evicted;
    if hit then
      e := reference[way];
    else
      way := victim(valid, last, s.stamp);
      if valid[way] then
        evicted := reference[way].tag;
      end;
      allocate(e, s);
    end;
    assert hit = s.hit & way = s.way "hit or way differs from the reference";
    assert same_optional_flow(evicted, s.evicted) "eviction record differs from the reference";

    -- Apply the event
    touch(e, s, join);
    start_notification(e, s);
    decide_cut(e, s, reference_threshold, cut, cut_n);
    if !isundefined(cut) then
      drop_cnp(e);
    end;
    assert same_optional_time(join, s.join) "join record differs from the reference";
    assert same_optional_time(cut, s.cut) "rate-cut record differs from the reference";
    if !isundefined(cut) then
      assert cut_n = s.cut_n "rate-cut sample count differs from the reference";
    end;
    reference[way] := e;
  end;

  -- Apply a scrub step that was admitted right after this slot was granted
  if s.step_behind then
    idle := false;
    if reference[s.step_way].valid then
      idle := way_age(s.step_time, reference[s.step_way].last_time) > IDLE_LIMIT;
    end;
    assert idle = s.step_idle "scrub step's idle test differs from the reference";
    if idle then
      assert reference[s.step_way].tag = s.step_tag "scrub step's eviction record differs from the reference";
      clear_entry(reference[s.step_way]);
    end;
  end;

  -- Compare every way after the write-back, a pending invalidation taken as written
  for w: Way do
    stored := table[w];
    if invalidation_pending(w) then
      clear_entry(stored);
    end;
    assert same_entry(stored, reference[w]) "stored entry differs from the reference";
  end;
end;

-- Check the bounds of section Waits and fallback while exp_tready stays 1

procedure note_check(w: Way);
begin
  if !WITH_BACKPRESSURE then
    assert step.elapsed <= DECIDE_BOUND "step decided later than its bound";
  end;
  assert w = step_rank & !checked[w] "way checked out of rank order";
  checked[w] := true;
end;

procedure note_time();
begin
  if !WITH_BACKPRESSURE then
    assert step.elapsed <= TIME_BOUND "step took its time later than its bound";
  end;
end;

-- Queue a step's eviction record, the one that the side queue can hold
procedure queue_eviction();
begin
  assert !queued "two evictions in the side queue";
  queued := true;
end;

procedure count_cycle();
begin
  if WITH_STEP & !WITH_BACKPRESSURE & step.phase != STEP_OFF & step.phase != STEP_WAIT then
    assert step.elapsed <= WRITE_BOUND "step ran past its bound";
    step.elapsed := step.elapsed + 1;
  end;
end;

-- A2 read and A3 tag compare

procedure read_row(var s: Slot);
begin
  if s.kind != DATA & s.kind != CNP & s.kind != SCRUB then
    return;
  end;
  s.read_hit := false;
  for w: Way do
    s.line_valid[w] := table[w].valid;
    if table[w].valid then
      s.line_tag[w] := table[w].tag;
      s.line_last[w] := table[w].last_time;
      if s.kind != SCRUB then
        if table[w].tag = s.flow then
          assert !s.read_hit "two ways of the row hold one flow";
          s.read_hit := true;
          s.read_way := w;
          s.read_word := table[w];
        end;
      end;
    end;
  end;
end;

-- A4 overlay, hit and victim

procedure lay_over(var valid: WayMask; var tag: WayTags; var last: WayTimes;
                   kind: Kind; way: Way; word: Entry; idle: WayMask);
begin
  switch kind
  case DATA, CNP:
    valid[way] := true;
    tag[way] := word.tag;
    last[way] := word.last_time;
  case SCRUB:
    for w: Way do
      if idle[w] then
        valid[w] := false;
        undefine tag[w];
        undefine last[w];
      end;
    end;
  else
  end;
end;

procedure lay_over_invalidation(var valid: WayMask; var tag: WayTags; var last: WayTimes);
begin
  valid[step_rank] := false;
  undefine tag[step_rank];
  undefine last[step_rank];
end;

procedure choose_way(var s: Slot);
var
  valid: WayMask;
  tag: WayTags;
  last: WayTimes;
  pending: boolean;
begin
  if s.kind != DATA & s.kind != CNP & s.kind != SCRUB then
    return;
  end;

  -- Lay the in-flight writes over the row, oldest first. A step's invalidation goes above the
  -- writes of slots granted before its admission, of which step.later - 2 are still ahead.
  pending := WITH_STEP & (step.phase = STEP_PENDING | step.phase = STEP_HOLD);
  if pending then
    assert step.later >= 2 "invalidation laid over an event granted before its step";
  end;
  valid := s.line_valid;
  tag := s.line_tag;
  last := s.line_last;
  if pending & step.later >= 5 then
    lay_over_invalidation(valid, tag, last);
  end;
  if retired.present then
    lay_over(valid, tag, last, retired.kind, retired.way, retired.word, retired.idle);
  end;
  if pending & step.later = 4 then
    lay_over_invalidation(valid, tag, last);
  end;
  lay_over(valid, tag, last, slot[3].kind, slot[3].way, slot[3].word, slot[3].idle);
  if pending & step.later = 3 then
    lay_over_invalidation(valid, tag, last);
  end;
  lay_over(valid, tag, last, slot[2].kind, slot[2].way, slot[2].word, slot[2].idle);
  if pending & step.later <= 2 then
    lay_over_invalidation(valid, tag, last);
  end;

  -- Check ownership over the overlaid row
  for a: Way do
    for b: Way do
      if a < b & valid[a] & valid[b] then
        assert tag[a] != tag[b] "two ways hold one flow after the overlay";
      end;
    end;
  end;

  if s.kind = SCRUB then
    for w: Way do
      s.idle[w] := false;
      if valid[w] & w = s.way then
        s.idle[w] := way_age(s.stamp, last[w]) > IDLE_LIMIT;
      end;
    end;
    note_check(s.way);
    if s.idle[s.way] then
      queue_eviction();
    end;
  else
    s.hit := false;
    for w: Way do
      if valid[w] then
        if tag[w] = s.flow then
          s.hit := true;
          s.way := w;
        end;
      end;
    end;
    undefine s.evicted;
    if !s.hit then
      s.way := victim(valid, last, s.stamp);
      if valid[s.way] then
        s.evicted := tag[s.way];
      end;
    end;

    -- Note a hit on the write of the event just ahead, which may still cut
    s.same_entry := s.hit & (slot[2].kind = DATA | slot[2].kind = CNP) & slot[2].way = s.way;
  end;

  undefine s.line_valid;
  undefine s.line_tag;
  undefine s.line_last;
end;

-- A5 forwarding by set and way, newest first, then the event rules

procedure forward_and_touch(var s: Slot);
var
  e: Entry;
begin
  if s.kind != DATA & s.kind != CNP then
    return;
  end;

  if !s.hit then
    allocate(e, s);
  elsif (slot[2].kind = DATA | slot[2].kind = CNP) & slot[2].way = s.way then
    e := slot[2].word;
  elsif (slot[3].kind = DATA | slot[3].kind = CNP) & slot[3].way = s.way then
    e := slot[3].word;
  elsif retired.present & (retired.kind = DATA | retired.kind = CNP) & retired.way = s.way then
    e := retired.word;
  elsif s.read_hit & s.read_way = s.way then
    e := s.read_word;
  else
    error "hit way has no data source";
  end;

  touch(e, s, s.join);
  s.word := e;

  undefine s.read_hit;
  undefine s.read_way;
  undefine s.read_word;
end;

-- A6 fix-up from the event just ahead, registers and slope test

procedure fix_up(var s: Slot; previous_cut: boolean);
var
  e: Entry;
begin
  if s.kind != DATA & s.kind != CNP then
    return;
  end;

  -- Clear the pending notification when the event just ahead cut on this entry
  e := s.word;
  if previous_cut then
    drop_cnp(e);
  end;
  start_notification(e, s);

  -- Read the top registers here and carry the decision to A8
  decide_cut(e, s, threshold, s.cut, s.cut_n);
  s.word := e;
  undefine s.same_entry;
end;

-- A8 rate cut

function cuts(s: Slot): boolean;
begin
  return (s.kind = DATA | s.kind = CNP) & !isundefined(s.cut);
end;

procedure apply_cut(var s: Slot);
begin
  if cuts(s) then
    drop_cnp(s.word);
  end;
end;

-- End a step and move to the next rank

procedure end_step();
begin
  undefine step;
  step.phase := STEP_OFF;
  assert checked[step_rank] "step ended without checking its way";
  step_rank := (step_rank + 1) % WAY_COUNT;

  -- Start the next round once every rank has been checked
  if step_rank = 0 then
    for w: Way do
      assert checked[w] "round ended with a way left unchecked";
      checked[w] := false;
    end;
  end;
end;

-- A9 write-back and retired-write register

procedure write_back(var s: Slot);
begin
  switch s.kind
  case DATA, CNP:
    table[s.way] := s.word;
  case SCRUB:
    for w: Way do
      if s.idle[w] then
        clear_entry(table[w]);
      end;
    end;
  else
  end;

  reference_step(s);

  undefine retired;
  retired.present := false;
  if s.kind = DATA | s.kind = CNP | s.kind = SCRUB then
    retired.present := true;
    retired.kind := s.kind;
    if s.kind = SCRUB then
      retired.idle := s.idle;
    else
      retired.way := s.way;
      retired.word := s.word;
    end;
  end;

  -- A scrub slot ends its step with its write
  if s.kind = SCRUB then
    assert step.phase = STEP_SLOT "scrub slot without its step";
    end_step();
  end;
end;

-- Scrub step: overlay of the registered word at R + 2 and the idle test

procedure decide_step();
var
  valid: boolean;
  tag: Flow;
  last: Time;
  idle: boolean;
begin
  valid := step.valid;
  undefine tag;
  undefine last;
  if valid then
    tag := step.tag;
    last := step.last;
  end;

  -- Take in the writes of the slots in A9, A7 and A5, oldest first
  for i := SLOT_COUNT - 1 to 1 by -1 do
    if writes_entry(slot[i], step_rank) then
      valid := true;
      tag := slot[i].word.tag;
      last := slot[i].word.last_time;
    end;
  end;

  idle := false;
  if valid then
    idle := way_age(step.time, last) > IDLE_LIMIT;
  end;

  -- Leave the decision with the slot that the step follows, for the reference
  assert slot[1].step_behind "step decided away from the slot it follows";
  slot[1].step_idle := idle;
  slot[1].step_way := step_rank;
  slot[1].step_time := step.time;
  if idle then
    slot[1].step_tag := tag;
  end;
  note_check(step_rank);

  if idle then
    queue_eviction();
    step.phase := STEP_PENDING;
    step.settle := 2;
    step.waits := 0;
    undefine step.time;
    undefine step.valid;
    undefine step.tag;
    undefine step.last;
  else
    end_step();
  end;
end;

-- Pending invalidation: written in a free odd cycle from R + 8, dropped behind an event that
-- writes its entry

procedure hold_invalidation();
begin
  if !WITH_BACKPRESSURE then
    assert step.elapsed <= WRITE_BOUND "invalidation written later than its bound";
  end;
  step.phase := STEP_HOLD;
  undefine step.settle;
  undefine step.waits;
end;

procedure settle_invalidation();
begin
  if step.settle > 0 then
    step.settle := step.settle - 1;
  elsif writes_entry(slot[3], step_rank) then
    hold_invalidation();
  elsif writes_way(slot[3], step_rank) then
    if step.waits < WAIT_LIMIT then
      step.waits := step.waits + 1;
    end;
  else
    clear_entry(table[step_rank]);
    hold_invalidation();
  end;
end;

-- Owed steps, admission and fallback requests in the even cycle

procedure run_step_even(drain: boolean; start: boolean);
begin
  -- The step ended with its write or drop; its hold lasted through the A4 of this cycle
  if step.phase = STEP_HOLD then
    end_step();
  end;

  -- Owe a step in any even cycle in which none runs
  if start then
    assert step.phase = STEP_OFF "step started while the step before still ran";
    step.phase := STEP_WAIT;
  end;

  -- Make the step ready once the side queue holds no eviction, and keep it ready until it reads
  if step.phase = STEP_WAIT & !queued then
    step.phase := STEP_READY;
    step.waits := 0;
    if !WITH_BACKPRESSURE then
      step.elapsed := 0;
    end;
  end;

  -- Write the queued eviction to the export FIFO in this even cycle or a later one
  if queued & drain then
    queued := false;
  end;

  -- Grant a fallback slot in this cycle; the next rule picks it as it reaches A2
  fallback := NO_FALLBACK;
  switch step.phase
  case STEP_READY:
    if writes_way(slot[3], step_rank) then
      step.waits := step.waits + 1;
      if step.waits = WAIT_LIMIT then
        step.phase := STEP_ASK;
      end;
    else
      -- Register the read controls now for the read in the odd cycle
      note_time();
      step.phase := STEP_READ;
      step.time := 0;
      step.later := 0;
      undefine step.waits;
      slot[0].step_behind := true;
    end;
  case STEP_ASK:
    note_time();
    fallback := SCRUB_SLOT;
    step.phase := STEP_SLOT;
    step.time := 0;
    undefine step.waits;
  case STEP_PENDING:
    if step.waits = WAIT_LIMIT then
      fallback := EMPTY_SLOT;
      step.waits := WAIT_LIMIT + 1;
    end;
  else
  end;
end;

-- Rebase the time count

procedure age_time(var t: Time);
begin
  if !isundefined(t) then
    t := (t + TIME_COUNT - 1) % TIME_COUNT;
  end;
end;

procedure age_entry(var e: Entry);
begin
  if !isundefined(e.valid) then
    age_time(e.ce_time);
    age_time(e.cnp_time);
    age_time(e.last_time);
  end;
end;

-- Keep the current count at 0 by moving every stored time back one step
procedure advance_time();
begin
  for w: Way do
    age_entry(table[w]);
    age_entry(reference[w]);
  end;
  age_entry(retired.word);
  for i: SlotIndex do
    age_time(slot[i].stamp);
    age_time(slot[i].step_time);
    age_entry(slot[i].read_word);
    age_entry(slot[i].word);
    for w: Way do
      age_time(slot[i].line_last[w]);
    end;
  end;
  age_time(step.time);
  age_time(step.last);
end;

-- Run one even and one odd cycle

procedure run_cycles(s: Slot; drain: boolean; start: boolean);
var
  previous_cut: boolean;
begin
  -- Even cycle: A2 read, A4 overlay, A6 fix-up beside the A8 cut it takes, step control
  count_cycle();
  slot[0] := s;
  slot[0].step_behind := false;
  read_row(slot[0]);
  if step.phase = STEP_WORD | step.phase = STEP_PENDING | step.phase = STEP_HOLD then
    if step.later < 5 then
      step.later := step.later + 1;
    end;
  end;
  choose_way(slot[1]);
  previous_cut := false;
  if (slot[2].kind = DATA | slot[2].kind = CNP) & cuts(slot[3]) then
    previous_cut := slot[2].same_entry;
  end;
  apply_cut(slot[3]);
  fix_up(slot[2], previous_cut);
  if WITH_STEP then
    run_step_even(drain, start);
  end;

  -- Odd cycle: A5 forwarding, register write, step overlay or invalidation, A9 write-back
  count_cycle();
  forward_and_touch(slot[1]);

  -- Write the top registers at the end of the configuration's A5. Events granted before it have
  -- read them in their A6 by then, and every later event reads them after.
  if slot[1].kind = CONFIG then
    threshold := slot[1].threshold;
  end;

  if WITH_STEP then
    switch step.phase
    case STEP_PENDING:
      settle_invalidation();
    case STEP_WORD:
      decide_step();
    case STEP_READ:
      -- Read way step_rank beside the A9 write of another way
      step.valid := table[step_rank].valid;
      if step.valid then
        step.tag := table[step_rank].tag;
        step.last := table[step_rank].last_time;
      end;
      step.phase := STEP_WORD;
    else
    end;
  end;
  write_back(slot[3]);

  -- Move every slot down two stages
  for i := SLOT_COUNT - 1 to 1 by -1 do
    slot[i] := slot[i - 1];
  end;
  undefine slot[0];
  slot[0].kind := EMPTY;
end;

-- Pick the events reaching A2

-- Each rule picks the event that was granted two cycles earlier. Nothing in A0 or A1 reads it,
-- so picking it late explores the same grant sequences with one stage register fewer. A stamp
-- may lag the count, so that events from other ports arrive out of order. A queued eviction is
-- written to the export FIFO in the even cycle of the rule when drain is set, which is always
-- without backpressure. A step is owed at start.

function inputs(drain: boolean; start: boolean): boolean;
begin
  return (drain | WITH_BACKPRESSURE)
       & (!start | WITH_STEP & (step.phase = STEP_OFF | step.phase = STEP_HOLD));
end;

function open_slot(drain: boolean; start: boolean): boolean;
begin
  return fallback = NO_FALLBACK & inputs(drain, start);
end;

ruleset f: Flow; ce: boolean; tracked: boolean; lag: Lag; drain: boolean; start: boolean do
  rule "data"
    (ce | tracked) & (!ce | WITH_CE) & (!tracked | WITH_TRACKED) & open_slot(drain, start)
  ==>
  var
    s: Slot;
  begin
    undefine s;
    s.kind := DATA;
    s.flow := f;
    s.stamp := (TIME_COUNT - lag) % TIME_COUNT;
    s.ce := ce;
    s.tracked := tracked;
    run_cycles(s, drain, start);
  end;
end;

ruleset f: Flow; lag: Lag; drain: boolean; start: boolean do
  rule "cnp"
    WITH_CNP & open_slot(drain, start)
  ==>
  var
    s: Slot;
  begin
    undefine s;
    s.kind := CNP;
    s.flow := f;
    s.stamp := (TIME_COUNT - lag) % TIME_COUNT;
    run_cycles(s, drain, start);
  end;
end;

ruleset low: boolean; drain: boolean; start: boolean do
  rule "configuration"
    WITH_CONFIG & open_slot(drain, start)
  ==>
  var
    s: Slot;
  begin
    undefine s;
    s.kind := CONFIG;
    if low then
      s.threshold := 0;
    else
      s.threshold := THRESHOLD_RESET;
    end;
    run_cycles(s, drain, start);
  end;
end;

-- An event of another set uses only the write port of its way
ruleset w: Way; drain: boolean; start: boolean do
  rule "other set"
    WITH_FOREIGN & open_slot(drain, start)
  ==>
  var
    s: Slot;
  begin
    undefine s;
    s.kind := FOREIGN;
    s.way := w;
    run_cycles(s, drain, start);
  end;
end;

ruleset drain: boolean; start: boolean do
  rule "scrub slot"
    fallback = SCRUB_SLOT & inputs(drain, start)
  ==>
  var
    s: Slot;
  begin
    undefine s;
    s.kind := SCRUB;
    s.way := step_rank;
    s.stamp := step.time;
    undefine step.time;
    run_cycles(s, drain, start);
  end;
end;

ruleset drain: boolean; start: boolean do
  rule "no event"
    fallback != SCRUB_SLOT & inputs(drain, start)
  ==>
  var
    s: Slot;
  begin
    undefine s;
    s.kind := EMPTY;
    run_cycles(s, drain, start);
    advance_time();
  end;
end;

-- Start after the sweep

startstate "after sweep"
begin
  for i: SlotIndex do
    undefine slot[i];
    slot[i].kind := EMPTY;
    if i != 0 then
      slot[i].step_behind := false;
    end;
  end;
  for w: Way do
    clear_entry(table[w]);
    clear_entry(reference[w]);
  end;
  undefine retired;
  retired.present := false;
  threshold := THRESHOLD_RESET;
  reference_threshold := THRESHOLD_RESET;

  undefine step;
  step.phase := STEP_OFF;
  step_rank := 0;
  fallback := NO_FALLBACK;
  for w: Way do
    checked[w] := false;
  end;
  queued := false;
end;

-- A running step comes to an end under backpressure too; without it the bounds above are checked
liveness "every scrub step ends"
  !WITH_BACKPRESSURE | step.phase = STEP_OFF;
