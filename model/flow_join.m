-- Flow join messages

const
  WAY_COUNT: 1;
  FLOW_COUNT: 2;

  -- Time count of 16 steps, each step standing for 2^20 core cycles
  TIME_COUNT: 16;
  AGE_LIMIT: 1;
  IDLE_LIMIT: 8;
  SCRUB_PERIOD: 4;
  SLIP_LIMIT: 1;
  NEGATIVE_LIMIT: 14;
  LAG_LIMIT: 1;
  AGE_CAP: 31;

  -- Scaled regression limits
  GAP_LIMIT: 1;
  SAMPLE_LIMIT: 2;
  MIN_SAMPLES: 2;
  THRESHOLD_RESET: 256;

  -- Export FIFO entries, bins of one histogram packet and drop totals of one read-out
  RECORD_DEPTH: 2;
  BIN_COUNT: 2;
  DROP_COUNT: 1;

  -- Message mix
  WITH_CE: true;
  WITH_TRACKED: true;
  WITH_CNP: true;
  WITH_CONFIG: true;
  WITH_READOUT: true;

type
  Way: 0..WAY_COUNT - 1;
  Flow: scalarset(FLOW_COUNT);
  Time: 0..TIME_COUNT - 1;
  Age: 0..AGE_CAP;
  Lag: 0..LAG_LIMIT;
  Samples: 0..SAMPLE_LIMIT;
  SumY: 0..SAMPLE_LIMIT * GAP_LIMIT;
  SumXY: 0..GAP_LIMIT * SAMPLE_LIMIT * (SAMPLE_LIMIT + 1) / 2;
  Threshold: 0..THRESHOLD_RESET;
  Kind: enum { DATA, CNP };
  Records: 0..RECORD_DEPTH;
  Setting: enum { THRESHOLD_LOW, THRESHOLD_HIGH, HISTOGRAM, DROP_TOTALS, BOTH };

  -- Way word as stored, times relative to the current count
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

  -- Sequential reference of one flow with exact ages
  Truth: record
    present: boolean;
    ce_valid: boolean;
    ce_age: Age;
    cnp_valid: boolean;
    cnp_age: Age;
    last_valid: boolean;
    last_age: Age;
    n: Samples;
    sum_y: SumY;
    sum_xy: SumXY;
  end;

  Message: record
    kind: Kind;
    flow: Flow;
    ce: boolean;
    tracked: boolean;
    lag: Lag;
  end;

  -- Records of one message, each undefined when not sent
  Outcome: record
    evicted: Flow;
    join: Age;
    cut: Age;
    cut_n: Samples;
  end;

var
  table: array[Way] of Entry;
  truth: array[Flow] of Truth;
  threshold: Threshold;
  since_due: 0..SCRUB_PERIOD - 1;
  owed: boolean;
  late: 0..SLIP_LIMIT;
  step_rank: Way;
  slot_asked: boolean;
  records: Records;
  evictions: 0..WAY_COUNT;
  drops_left: 0..DROP_COUNT;
  bins_left: 0..BIN_COUNT;

-- Measure modular time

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

-- Age a way as the way compare does, a last time newer than the stamp counting below 0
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

function stamp_of(lag: Lag): Time;
begin
  return (TIME_COUNT - lag) % TIME_COUNT;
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

-- Apply an event at the table, in modular time

procedure table_apply(var e: Entry; m: Message; var out: Outcome);
var
  t: Time;
  d: Time;
  gap: Time;
begin
  t := stamp_of(m.lag);

  -- Expire old marks
  if e.ce_valid then
    if is_expired(distance(t, e.ce_time)) then
      e.ce_valid := false;
      undefine e.ce_time;
    end;
  end;
  if e.cnp_valid then
    if is_expired(distance(t, e.cnp_time)) then
      e.cnp_valid := false;
      undefine e.cnp_time;
    end;
  end;

  switch m.kind
  case DATA:
    if m.ce & !e.ce_valid then
      e.ce_valid := true;
      e.ce_time := t;
    end;

    -- Sample the gap unless the stamp is out of order
    d := distance(t, e.last_time);
    if !(e.last_valid & is_negative(d)) then
      if m.tracked & e.last_valid then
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
      e.last_time := t;
    end;

    -- Cut when the slope rises after a notification that the data does not predate
    if m.tracked & e.cnp_valid then
      d := distance(t, e.cnp_time);
      if !is_negative(d) & slope_over(e.n, e.sum_y, e.sum_xy, threshold) then
        out.cut := d;
        out.cut_n := e.n;
        e.cnp_valid := false;
        undefine e.cnp_time;
      end;
    end;

  case CNP:
    if e.ce_valid then
      d := distance(t, e.ce_time);
      if !is_negative(d) then
        out.join := d;
        e.ce_valid := false;
        undefine e.ce_time;
      end;
    end;
    if !e.cnp_valid then
      e.cnp_valid := true;
      e.cnp_time := t;
      e.n := 0;
      e.sum_y := 0;
      e.sum_xy := 0;
    end;
  end;
end;

-- Apply an event at the reference, in exact ages

function exact(age: Age; lag: Lag): 0 - LAG_LIMIT..AGE_CAP;
begin
  return age - lag;
end;

procedure truth_apply(var r: Truth; m: Message; var out: Outcome);
var
  d: 0 - LAG_LIMIT..AGE_CAP;
  gap: 0..GAP_LIMIT;
begin
  -- Expire old marks, within the wrap bound
  if r.ce_valid then
    d := exact(r.ce_age, m.lag);
    assert d <= NEGATIVE_LIMIT "CE time read past 7/8 of the count";
    if d > AGE_LIMIT then
      r.ce_valid := false;
      undefine r.ce_age;
    end;
  end;
  if r.cnp_valid then
    d := exact(r.cnp_age, m.lag);
    assert d <= NEGATIVE_LIMIT "CNP time read past 7/8 of the count";
    if d > AGE_LIMIT then
      r.cnp_valid := false;
      undefine r.cnp_age;
    end;
  end;

  switch m.kind
  case DATA:
    if m.ce & !r.ce_valid then
      r.ce_valid := true;
      r.ce_age := m.lag;
    end;
    d := exact(r.last_age, m.lag);
    if r.last_valid then
      assert d <= NEGATIVE_LIMIT "data time read past the wrap bound";
    end;
    if !(r.last_valid & d < 0) then
      if m.tracked & r.last_valid then
        gap := GAP_LIMIT;
        if d < GAP_LIMIT then
          gap := d;
        end;
        if r.n < SAMPLE_LIMIT then
          r.n := r.n + 1;
          r.sum_y := r.sum_y + gap;
          r.sum_xy := r.sum_xy + r.n * gap;
        end;
      end;
      r.last_valid := true;
      r.last_age := m.lag;
    end;
    if m.tracked & r.cnp_valid then
      d := exact(r.cnp_age, m.lag);
      if d >= 0 & slope_over(r.n, r.sum_y, r.sum_xy, threshold) then
        out.cut := d;
        out.cut_n := r.n;
        r.cnp_valid := false;
        undefine r.cnp_age;
      end;
    end;

  case CNP:
    if r.ce_valid then
      d := exact(r.ce_age, m.lag);
      if d >= 0 then
        out.join := d;
        r.ce_valid := false;
        undefine r.ce_age;
      end;
    end;
    if !r.cnp_valid then
      r.cnp_valid := true;
      r.cnp_age := m.lag;
      r.n := 0;
      r.sum_y := 0;
      r.sum_xy := 0;
    end;
  end;
end;

-- Compare the table with the reference

function same_time(stored: Time; age: Age): boolean;
begin
  return (stored + age) % TIME_COUNT = 0;
end;

function matches(e: Entry; r: Truth): boolean;
begin
  if e.ce_valid != r.ce_valid | e.cnp_valid != r.cnp_valid | e.last_valid != r.last_valid then
    return false;
  end;
  if e.ce_valid & !same_time(e.ce_time, r.ce_age) then
    return false;
  end;
  if e.cnp_valid & !same_time(e.cnp_time, r.cnp_age) then
    return false;
  end;
  return same_time(e.last_time, r.last_age) & e.n = r.n & e.sum_y = r.sum_y & e.sum_xy = r.sum_xy;
end;

procedure check_table();
var
  held: 0..WAY_COUNT;
begin
  for f: Flow do
    held := 0;
    for w: Way do
      if table[w].valid then
        if table[w].tag = f then
          held := held + 1;
          assert truth[f].present "table holds a flow that the reference dropped";
          assert matches(table[w], truth[f]) "stored entry differs from the reference";
        end;
      end;
    end;
    assert held <= 1 "two ways hold one flow";
    assert truth[f].present -> held = 1 "reference flow has no entry";
    if truth[f].present then
      assert truth[f].last_age <= IDLE_LIMIT + SCRUB_PERIOD + SLIP_LIMIT "entry older than the idle limit and one late round";
    end;
  end;
end;

procedure drop_truth(f: Flow);
begin
  undefine truth[f];
  truth[f].present := false;
end;

function below_zero_if_negative(d: 0 - LAG_LIMIT..AGE_CAP): 0 - 1..AGE_CAP;
begin
  if d < 0 then
    return 0 - 1;
  end;
  return d;
end;

function same_latency(a: Age; b: Age): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

-- Deliver one event to both sides

procedure deliver(m: Message);
var
  hit: boolean;
  way: Way;
  best: Way;
  found: boolean;
  table_out: Outcome;
  truth_out: Outcome;
  e: Entry;
  r: Truth;
  t: Time;
begin
  undefine table_out;
  undefine truth_out;
  t := stamp_of(m.lag);

  -- Look up the flow
  hit := false;
  for w: Way do
    if table[w].valid then
      if table[w].tag = m.flow then
        hit := true;
        way := w;
      end;
    end;
  end;
  assert hit = truth[m.flow].present "hit differs from the reference";

  if hit then
    e := table[way];
  else
    -- Take the first invalid way, else the oldest
    found := false;
    for w: Way do
      if !found & !table[w].valid then
        way := w;
        found := true;
      end;
    end;
    if !found then
      -- Take the oldest way against the event's own stamp, the lowest on a tie
      way := 0;
      for w: Way do
        if way_age(t, table[w].last_time) > way_age(t, table[way].last_time) then
          way := w;
        end;
      end;

      -- Never evict a flow newer than the stamp while one last seen at or before the stamp is held
      if exact(truth[table[way].tag].last_age, m.lag) < 0 then
        for w: Way do
          assert exact(truth[table[w].tag].last_age, m.lag) < 0
            "evicted a flow newer than the stamp while an older one is held";
        end;
      end;

      -- The reference picks by exact age, way 0 when every flow is newer than the stamp
      best := 0;
      for w: Way do
        if below_zero_if_negative(exact(truth[table[w].tag].last_age, m.lag))
           > below_zero_if_negative(exact(truth[table[best].tag].last_age, m.lag)) then
          best := w;
        end;
      end;
      assert best = way "victim differs from the oldest flow";

      -- Send the eviction record
      table_out.evicted := table[way].tag;
      assert truth[table_out.evicted].present "eviction record for a flow without an entry";
      drop_truth(table_out.evicted);
    end;

    undefine e;
    e.valid := true;
    e.tag := m.flow;
    e.ce_valid := false;
    e.cnp_valid := false;
    e.last_valid := false;
    e.last_time := t;
    e.n := 0;
    e.sum_y := 0;
    e.sum_xy := 0;

    undefine r;
    r.present := true;
    r.ce_valid := false;
    r.cnp_valid := false;
    r.last_valid := false;
    r.last_age := m.lag;
    r.n := 0;
    r.sum_y := 0;
    r.sum_xy := 0;
    truth[m.flow] := r;
  end;

  -- Apply the event on both sides
  table_apply(e, m, table_out);
  table[way] := e;
  r := truth[m.flow];
  truth_apply(r, m, truth_out);
  truth[m.flow] := r;

  -- Compare the records
  assert same_latency(table_out.join, truth_out.join) "join record differs from the reference";
  assert same_latency(table_out.cut, truth_out.cut) "rate-cut record differs from the reference";
  if !isundefined(table_out.cut) then
    assert table_out.cut_n = truth_out.cut_n "rate-cut sample count differs from the reference";
  end;
  if !isundefined(table_out.evicted) then
    records := records + 1;
  end;
  if !isundefined(table_out.join) | !isundefined(table_out.cut) then
    records := records + 1;
  end;
  assert records <= RECORD_DEPTH "export FIFO overrun";

  check_table();
end;

-- Admit slots as the slot control does

function hist_open(): boolean;
begin
  return bins_left > 0 & bins_left < BIN_COUNT;
end;

function scrub_due(): boolean;
begin
  return owed;
end;

function free(): Records;
begin
  return RECORD_DEPTH - records;
end;

function event_room(): boolean;
begin
  return free() >= evictions + drops_left + 1;
end;

-- Leave the side records out of a read-out slot's room inside an open packet, because they
-- cannot leave before it closes
function readout_room(): boolean;
begin
  if hist_open() then
    return free() >= 1;
  end;
  return event_room();
end;

-- A step is ready once the eviction of the step before has been written to the export FIFO. It
-- needs no room, because its own eviction waits in the side queue.
function step_ready(): boolean;
begin
  return scrub_due() & !slot_asked & evictions = 0;
end;

function event_granted(): boolean;
begin
  return bins_left = 0 & event_room();
end;

-- Send messages

ruleset f: Flow; ce: boolean; tracked: boolean; lag: Lag do
  rule "data"
    (ce | tracked) & (!ce | WITH_CE) & (!tracked | WITH_TRACKED) & event_granted()
  ==>
  var
    m: Message;
  begin
    undefine m;
    m.kind := DATA;
    m.flow := f;
    m.ce := ce;
    m.tracked := tracked;
    m.lag := lag;
    deliver(m);
  end;
end;

ruleset f: Flow; lag: Lag do
  rule "cnp"
    WITH_CNP & event_granted()
  ==>
  var
    m: Message;
  begin
    undefine m;
    m.kind := CNP;
    m.flow := f;
    m.ce := false;
    m.tracked := false;
    m.lag := lag;
    deliver(m);
  end;
end;

ruleset setting: Setting do
  rule "configuration"
    ((setting = THRESHOLD_LOW | setting = THRESHOLD_HIGH) ? WITH_CONFIG : WITH_READOUT)
    & ((setting != DROP_TOTALS & setting != BOTH) | DROP_COUNT > 0) & event_granted()
  ==>
  begin
    switch setting
    case THRESHOLD_LOW:
      threshold := 0;
    case THRESHOLD_HIGH:
      threshold := THRESHOLD_RESET;
    else
      -- Ignore a read-out command while the drop totals of the last are still queued
      if drops_left = 0 then
        if setting != DROP_TOTALS then
          bins_left := BIN_COUNT;
        end;
        if setting != HISTOGRAM then
          drops_left := DROP_COUNT;
        end;
      end;
    end;
  end;
end;

-- Read out the bins in consecutive slots, one record each. The first bin of a packet waits while
-- the side queue holds an eviction.
rule "read-out bin"
  bins_left > 0 & readout_room() & (bins_left < BIN_COUNT | evictions = 0)
==>
begin
  bins_left := bins_left - 1;
  records := records + 1;
  assert records <= RECORD_DEPTH "export FIFO overrun";
end;

-- Check one way of the set, the ways in rank order, and end the visit after the last
procedure check_way();
var
  w: Way;
begin
  w := step_rank;
  if table[w].valid then
    assert truth[table[w].tag].present "scrub found a flow without an entry";
    if way_age(0, table[w].last_time) > IDLE_LIMIT then
      assert truth[table[w].tag].last_age > IDLE_LIMIT "scrub evicted a flow that is not idle";
      drop_truth(table[w].tag);
      undefine table[w];
      table[w].valid := false;
      evictions := evictions + 1;
      assert evictions <= 1 "two eviction records queued";
    else
      assert truth[table[w].tag].last_age <= IDLE_LIMIT "scrub kept an idle flow";
    end;
  end;
  if step_rank = WAY_COUNT - 1 then
    step_rank := 0;
    owed := false;
    late := 0;
  else
    step_rank := step_rank + 1;
  end;
  check_table();
end;

-- A scrub step reads its way in an odd cycle and takes no slot
rule "scrub step"
  step_ready()
==>
begin
  check_way();
end;

-- A ready step that traffic keeps from its way asks for a scrub slot, granted whatever the room
rule "scrub slot asked"
  step_ready()
==>
begin
  slot_asked := true;
end;

rule "scrub slot"
  slot_asked
==>
begin
  slot_asked := false;
  check_way();
end;

-- Send the side records between packets, evictions ahead of drop totals
rule "side record"
  (evictions > 0 | drops_left > 0) & !hist_open() & records < RECORD_DEPTH
==>
begin
  if evictions > 0 then
    evictions := evictions - 1;
  else
    drops_left := drops_left - 1;
  end;
  records := records + 1;
end;

-- Visits fall due every SCRUB_PERIOD steps of the count. While the set's steps are owed the count
-- runs on only while an eviction waits for the export stream, and for at most SLIP_LIMIT steps,
-- the receiver's limit of 2^20 low cycles within 2^22.
rule "tick"
  !owed | (late < SLIP_LIMIT & evictions > 0 & !slot_asked)
==>
begin
  for w: Way do
    if table[w].valid then
      table[w].last_time := (table[w].last_time + TIME_COUNT - 1) % TIME_COUNT;
      if table[w].ce_valid then
        table[w].ce_time := (table[w].ce_time + TIME_COUNT - 1) % TIME_COUNT;
      end;
      if table[w].cnp_valid then
        table[w].cnp_time := (table[w].cnp_time + TIME_COUNT - 1) % TIME_COUNT;
      end;
    end;
  end;
  for f: Flow do
    if truth[f].present then
      if truth[f].last_age < AGE_CAP then
        truth[f].last_age := truth[f].last_age + 1;
      end;
      if truth[f].ce_valid then
        if truth[f].ce_age < AGE_CAP then
          truth[f].ce_age := truth[f].ce_age + 1;
        end;
      end;
      if truth[f].cnp_valid then
        if truth[f].cnp_age < AGE_CAP then
          truth[f].cnp_age := truth[f].cnp_age + 1;
        end;
      end;
    end;
  end;
  if owed then
    late := late + 1;
  end;
  if since_due = SCRUB_PERIOD - 1 then
    assert !owed "visit owed at its next due time";
    since_due := 0;
    owed := true;
  else
    since_due := since_due + 1;
  end;
  check_table();
end;

rule "export record"
  records > 0
==>
begin
  records := records - 1;
end;

-- Start after the sweep

startstate "after sweep"
begin
  for w: Way do
    undefine table[w];
    table[w].valid := false;
  end;
  for f: Flow do
    drop_truth(f);
  end;
  threshold := THRESHOLD_RESET;
  since_due := 0;
  owed := false;
  late := 0;
  step_rank := 0;
  slot_asked := false;
  records := 0;
  evictions := 0;
  drops_left := 0;
  bins_left := 0;
end;

-- The side queue always lets an owed step go on once the export stream drains. A ready step can
-- always be taken, so every visit ends.
liveness "every owed step can go on"
  !owed | evictions = 0;
