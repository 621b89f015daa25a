-- Flow join messages

const
  WAY_COUNT: 1;
  FLOW_COUNT: 2;

  -- Time count of 16 steps, each step standing for 2^20 core cycles
  TIME_COUNT: 16;
  AGE_LIMIT: 2;
  IDLE_LIMIT: 8;
  SCRUB_PERIOD: 4;
  NEGATIVE_LIMIT: 14;
  LAG_LIMIT: 1;
  AGE_CAP: 31;

  -- Scaled regression limits
  GAP_LIMIT: 1;
  SAMPLE_LIMIT: 2;
  MIN_SAMPLES: 2;
  THRESHOLD_RESET: 256;

  -- Export FIFO entries that this set may fill
  RECORD_DEPTH: 2;

  -- Message mix
  WITH_CE: true;
  WITH_TRACKED: true;
  WITH_CNP: true;
  WITH_CONFIG: true;
  SCRUB_HELD_OFF: false;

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
  since_scrub: 0..SCRUB_PERIOD;
  records: Records;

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
    assert d <= NEGATIVE_LIMIT "CE time read past the wrap bound";
    if d > AGE_LIMIT then
      r.ce_valid := false;
      undefine r.ce_age;
    end;
  end;
  if r.cnp_valid then
    d := exact(r.cnp_age, m.lag);
    assert d <= NEGATIVE_LIMIT "CNP time read past the wrap bound";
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
      assert truth[f].last_age <= IDLE_LIMIT + SCRUB_PERIOD "entry older than three quarters of the count";
    end;
  end;
end;

procedure drop_truth(f: Flow);
begin
  undefine truth[f];
  truth[f].present := false;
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
      -- Age the ways against the current count, not the event stamp. A stamp can be older than the
      -- last time of a flow granted just before it, and that flow would then look the oldest.
      way := 0;
      for w: Way do
        if distance(0, table[w].last_time) > distance(0, table[way].last_time) then
          way := w;
        end;
      end;

      -- The reference picks by exact age
      best := 0;
      for w: Way do
        if truth[table[w].tag].last_age > truth[table[best].tag].last_age then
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

-- Send messages

ruleset f: Flow; ce: boolean; tracked: boolean; lag: Lag do
  rule "data"
    (ce | tracked) & (!ce | WITH_CE) & (!tracked | WITH_TRACKED) & records < RECORD_DEPTH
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
    WITH_CNP & records < RECORD_DEPTH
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

ruleset low: boolean do
  rule "configuration"
    WITH_CONFIG
  ==>
  begin
    if low then
      threshold := 0;
    else
      threshold := THRESHOLD_RESET;
    end;
  end;
end;

rule "scrub"
  since_scrub = SCRUB_PERIOD & records + WAY_COUNT <= RECORD_DEPTH
==>
begin
  for w: Way do
    if table[w].valid then
      assert truth[table[w].tag].present "scrub found a flow without an entry";
      if distance(0, table[w].last_time) > IDLE_LIMIT then
        assert truth[table[w].tag].last_age > IDLE_LIMIT "scrub evicted a flow that is not idle";
        drop_truth(table[w].tag);
        undefine table[w];
        table[w].valid := false;
        records := records + 1;
      else
        assert truth[table[w].tag].last_age <= IDLE_LIMIT "scrub kept an idle flow";
      end;
    end;
  end;
  since_scrub := 0;
  check_table();
end;

-- Hold the count while the scrub is due. With SCRUB_HELD_OFF the count runs on while a full
-- export FIFO keeps the scrub out, as the hardware count does.
rule "tick"
  since_scrub < SCRUB_PERIOD | (SCRUB_HELD_OFF & records + WAY_COUNT > RECORD_DEPTH)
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
  if since_scrub < SCRUB_PERIOD then
    since_scrub := since_scrub + 1;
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
  since_scrub := 0;
  records := 0;
end;
