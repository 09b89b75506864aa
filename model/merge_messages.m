-- every bucket is held as its age (current bucket less the bucket), and the
-- directory is rotated as the current bucket advances, so that entry k holds
-- the buckets whose age is k modulo DEPTH; the protocol compares buckets only
-- by difference, so this loses nothing but the 16-bit wrap

const
  PARTS: 2;
  DEPTH: 2;
  BIN_WORDS: 1;
  CLOSE_AGE: 1;
  LEAD: 0;
  ANN_DELAY: 2;

  -- a hit of the close age is still taken while its phase lies above the
  -- current phase, so the walker closes a bucket one age later
  CLOSE_POINT: CLOSE_AGE + 1;

  -- an announcement reaches the arbiter's queue before its age exceeds
  -- CLOSE_POINT + ANN_LATENCY; the pipeline model checks the bound cycle by cycle
  ANN_LATENCY: 1;

  -- the merge is assumed never to fall further behind the closed-through
  -- bucket than this; the pipeline model has no such assumption
  MERGE_LAG: 1;

  -- a hit that waited is judged against the later of its arrival and the
  -- walker's time, and the walker follows the write stage's judging time;
  -- the model follows waits up to MAX_LAG
  MAX_LAG: 2;
  ENTRY_WAIT_COUNTS: true;
  WALKER_TERM: true;

  -- a hit that waited and whose bucket starts after its arrival is dropped
  -- as early; without that drop it is taken, and with OWN_BUCKET_TERM it is
  -- judged at its own bucket
  AHEAD_EARLY: true;
  OWN_BUCKET_TERM: false;

  -- youngest age at its arrival of a hit that waits before the write stage;
  -- below 0 the hit lies ahead of its arrival, as one with a wrong timestamp
  MIN_ARRIVAL_AGE: 0;

  -- partitions in which a hit waits at its link's output
  HEAD_PARTS: 1;

  MAX_AGE: CLOSE_POINT + ANN_DELAY + MERGE_LAG + MAX_LAG;
  BUFFER_WORDS: 3;
  BOUNDARY_DEPTH: 2;
  QUEUE_DEPTH: DEPTH;
  GRANT_DEPTH: 1;

  -- set to free an entry when its grant arrives instead of after its last read
  FREE_AT_GRANT: false;

  -- false checks that a framer which has stopped for good leads only to drops
  OUTPUT_RUNS: true;

  -- the drain check takes too long with the framer running, so it is made
  -- only with the framer stopped
  DRAIN_CHECK: false;

type
  part_t: 0..PARTS-1;
  entry_t: 0..DEPTH-1;
  age_t: -LEAD-1..MAX_AGE+1;
  count_t: 0..BIN_WORDS;
  word_t: 1..BIN_WORDS;
  words_t: 0..BUFFER_WORDS;
  entry_state_t: enum { FREE, OPEN, CLOSED, MERGING };
  boundary_kind_t: enum { WINDOW, DROP };

  directory_entry_t: record
    state: entry_state_t;
    tag: age_t;
    count: count_t;
    bin: array [word_t] of age_t;
  end;

  announcement_t: record
    bucket: age_t;
    count: word_t;
  end;

  partition_t: record
    directory: array [entry_t] of directory_entry_t;
    walker_lag: 0..MAX_LAG;
    head: 0..MAX_LAG;
    hit_valid: boolean;
    hit_bucket: age_t;
    hit_delay: 0..MAX_LAG;
    next_close: age_t;
    closed: array [0..QUEUE_DEPTH-1] of entry_t;
    closed_count: 0..QUEUE_DEPTH;
    grants: array [0..GRANT_DEPTH-1] of boolean;
    grant_count: 0..GRANT_DEPTH;
    read_active: boolean;
    read_entry: entry_t;
    read_word: word_t;
    read_count: word_t;
    announcements: array [0..QUEUE_DEPTH-1] of announcement_t;
    announcement_count: 0..QUEUE_DEPTH;
    arrived: 0..QUEUE_DEPTH;
  end;

  boundary_t: record
    kind: boundary_kind_t;
    count: word_t;
  end;

var
  part: array [part_t] of partition_t;
  busy: boolean;
  busy_part: part_t;
  busy_bucket: age_t;
  busy_count: word_t;
  busy_word: word_t;
  written: words_t;
  boundary: array [0..BOUNDARY_DEPTH-1] of boundary_t;
  boundary_count: 0..BOUNDARY_DEPTH;
  drop_pending: boolean;

-- BIN_WORDS sets partition 0's bins; partition 1 has bins of one word
function bin_size(p: part_t): word_t;
begin
  if p = 0 then
    return BIN_WORDS;
  end;
  return 1;
end;

function entry_of(age: age_t): entry_t;
begin
  return (age + 2 * DEPTH) % DEPTH;
end;

function older(a: age_t; p: part_t; b: age_t; q: part_t): boolean;
begin
  return a > b | (a = b & p < q);
end;

function early(p: part_t): boolean;
begin
  return part[p].hit_bucket < -LEAD
       | (AHEAD_EARLY & part[p].hit_bucket >= 0 & part[p].hit_bucket < part[p].hit_delay);
end;

-- buckets that a wait takes off a hit's age
function lag_of(age: age_t; delay: 0..MAX_LAG; walker: 0..MAX_LAG): 0..MAX_LAG;
var lag: 0..MAX_LAG;
begin
  lag := delay;
  if walker < lag then
    lag := walker;
  end;
  if OWN_BUCKET_TERM & age >= 0 & age < lag then
    lag := age;
  end;
  return lag;
end;

function judge_lag(p: part_t): 0..MAX_LAG;
begin
  return lag_of(part[p].hit_bucket, part[p].hit_delay, part[p].walker_lag);
end;

-- Phases are not modelled, so the rule that decides a hit of the close age
-- chooses whether it lies above the phase it is judged against. That time
-- stands still while the hit waits, so the hit keeps its verdict.
function dropped(p: part_t; above: boolean): boolean;
var age: -LEAD-1-MAX_LAG..MAX_AGE+1;
begin
  age := part[p].hit_bucket - judge_lag(p);
  return age > CLOSE_AGE | (age = CLOSE_AGE & !above) | early(p);
end;

function sorter_can_write(p: part_t; above: boolean): boolean;
var age: age_t;
begin
  if !part[p].hit_valid then
    return false;
  end;
  age := part[p].hit_bucket;
  if dropped(p, above) then
    return true;
  end;
  alias entry: part[p].directory[entry_of(age)] do
    return entry.state = FREE | (entry.state = OPEN & entry.tag = age);
  end;
end;

function entry_blocked(p: part_t): boolean;
begin
  alias entry: part[p].directory[entry_of(part[p].hit_bucket)] do
    return entry.state != FREE & !(entry.state = OPEN & entry.tag = part[p].hit_bucket);
  end;
end;

-- delay of the partition's oldest waiting hit
function pending(p: part_t): 0..MAX_LAG;
var oldest: 0..MAX_LAG;
begin
  oldest := 0;
  if part[p].hit_valid then
    oldest := part[p].hit_delay;
  end;
  if !isundefined(part[p].head) then
    if part[p].head > oldest then
      oldest := part[p].head;
    end;
  end;
  return oldest;
end;

-- The arbiter sees each walker's last bucket through the same registers as
-- the announcements, so at best as far as the oldest announcement still on
-- its way. The result is an age; the oldest bucket has the highest.
function closed_through(): age_t;
var through: age_t;
begin
  through := CLOSE_POINT + ANN_DELAY;
  if WALKER_TERM then
    for q: part_t do
      if part[q].next_close + 1 > through then
        through := part[q].next_close + 1;
      end;
      if part[q].arrived < part[q].announcement_count then
        if part[q].announcements[part[q].arrived].bucket + 1 > through then
          through := part[q].announcements[part[q].arrived].bucket + 1;
        end;
      end;
    end;
  end;
  return through;
end;

function eligible(p: part_t): boolean;
begin
  return part[p].arrived > 0
       & part[p].announcements[0].bucket >= closed_through();
end;

function tick_allowed(): boolean;
begin
  for p: part_t do
    if part[p].next_close - part[p].walker_lag >= CLOSE_POINT + ANN_LATENCY then
      return false;
    end;
    if pending(p) = MAX_LAG then
      return false;
    end;
    -- the sorter leaves a hit at its link only while it is busy
    if !isundefined(part[p].head) & !part[p].hit_valid then
      return false;
    end;
    if part[p].hit_valid | !isundefined(part[p].head) then
      if part[p].next_close - part[p].walker_lag >= CLOSE_POINT then
        return false;
      end;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i >= part[p].arrived & i < part[p].announcement_count then
        if part[p].announcements[i].bucket - part[p].walker_lag >= CLOSE_POINT + ANN_LATENCY then
          return false;
        end;
      end;
    end;
    for e: entry_t do
      if part[p].directory[e].state != FREE
         & part[p].directory[e].tag >= closed_through() + MERGE_LAG then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure grow(var age: age_t);
begin
  if !isundefined(age) then
    if age <= MAX_AGE then
      age := age + 1;
    end;
  end;
end;

procedure free_entry(p: part_t; e: entry_t);
begin
  assert part[p].directory[e].state = MERGING "entry free for an entry that is not merging";
  part[p].directory[e].state := FREE;
  undefine part[p].directory[e].tag;
  part[p].directory[e].count := 0;
  undefine part[p].directory[e].bin;
end;

procedure sorter_write(p: part_t; above: boolean);
var age: age_t;
begin
  age := part[p].hit_bucket;
  alias entry: part[p].directory[entry_of(age)] do
    if dropped(p, above) then
    else
      assert age <= part[p].next_close "hit taken into a window the walker has passed";
      if entry.state = FREE then
        entry.state := OPEN;
        entry.tag := age;
        entry.count := 1;
        entry.bin[1] := age;
      elsif entry.count < bin_size(p) then
        entry.count := entry.count + 1;
        entry.bin[entry.count] := age;
      end;
    end;
  end;
  part[p].hit_valid := false;
  undefine part[p].hit_bucket;
  undefine part[p].hit_delay;
  if isundefined(part[p].head) then
    part[p].walker_lag := 0;
  end;
end;

-- with the own-bucket term a wait past the hit's own bucket changes
-- nothing and is not held
function own_delay(age: age_t; delay: 0..MAX_LAG): 0..MAX_LAG;
begin
  if OWN_BUCKET_TERM & age >= 0 & age < delay then
    return age;
  end;
  return delay;
end;

-- a hit that the sorter keeps finds its entry free, its own or older, and
-- an older open window in it is due against the hit's judging time
procedure check_entry(p: part_t; above: boolean);
begin
  if !dropped(p, above) then
    alias entry: part[p].directory[entry_of(part[p].hit_bucket)] do
      assert entry.state = FREE | entry.tag >= part[p].hit_bucket
        "a hit finds its entry held by a younger window";
      assert entry.state != OPEN | entry.tag = part[p].hit_bucket
        | entry.tag - judge_lag(p) >= CLOSE_POINT
        "a hit waits for a window that never falls due";
    end;
  end;
end;

startstate
begin
  for p: part_t do
    for e: entry_t do
      part[p].directory[e].state := FREE;
      undefine part[p].directory[e].tag;
      part[p].directory[e].count := 0;
      undefine part[p].directory[e].bin;
    end;
    part[p].walker_lag := 0;
    undefine part[p].head;
    part[p].hit_valid := false;
    undefine part[p].hit_bucket;
    undefine part[p].hit_delay;
    part[p].next_close := CLOSE_AGE;
    undefine part[p].closed;
    part[p].closed_count := 0;
    undefine part[p].grants;
    part[p].grant_count := 0;
    part[p].read_active := false;
    undefine part[p].read_entry;
    undefine part[p].read_word;
    undefine part[p].read_count;
    undefine part[p].announcements;
    part[p].announcement_count := 0;
    part[p].arrived := 0;
  end;
  busy := false;
  undefine busy_part;
  undefine busy_bucket;
  undefine busy_count;
  undefine busy_word;
  written := 0;
  undefine boundary;
  boundary_count := 0;
  drop_pending := false;
end;

-- mapping

rule "current bucket advances"
  tick_allowed()
==>
var rotated: array [entry_t] of directory_entry_t;
    counts: boolean;
begin
  for p: part_t do
    alias q: part[p] do
      counts := q.hit_valid & (ENTRY_WAIT_COUNTS | !entry_blocked(p) | q.hit_delay > 0);
      rotated := q.directory;
      for e: entry_t do
        q.directory[e] := rotated[(e + DEPTH - 1) % DEPTH];
      end;
      for i: 0..QUEUE_DEPTH-1 do
        if i < q.closed_count then
          q.closed[i] := (q.closed[i] + 1) % DEPTH;
        end;
      end;
      if q.read_active then
        q.read_entry := (q.read_entry + 1) % DEPTH;
      end;
      for e: entry_t do
        grow(q.directory[e].tag);
        for w: word_t do
          grow(q.directory[e].bin[w]);
        end;
      end;
      if counts then
        q.hit_delay := q.hit_delay + 1;
      end;

      if !isundefined(q.head) then
        q.head := q.head + 1;
      end;
      grow(q.hit_bucket);
      if q.hit_valid then
        q.hit_delay := own_delay(q.hit_bucket, q.hit_delay);
      end;

      -- the walker follows the write stage's judging time, and is live
      -- while the partition holds no hit
      if q.hit_valid then
        q.walker_lag := q.walker_lag + 1;
        q.walker_lag := judge_lag(p);
      else
        q.walker_lag := 0;
      end;
      grow(q.next_close);
      for i: 0..QUEUE_DEPTH-1 do
        grow(q.announcements[i].bucket);
      end;
    end;
  end;
  grow(busy_bucket);
end;

-- partition side

-- a hit comes as it arrives, or after a wait at its link's output; one that
-- can be written may also wait while its partition reads a bin.  a hit that
-- passes the one waiting at its link is at least as old at its arrival as
-- that hit's wait
ruleset p: part_t; age: -LEAD-1..CLOSE_POINT+MAX_LAG; above: boolean; read_wait: boolean;
        from_head: boolean do
  rule "hit reaches the write stage"
    !part[p].hit_valid
    & (!from_head | !isundefined(part[p].head))
    & (from_head | isundefined(part[p].head) | age >= part[p].head)
    & (!from_head | age - part[p].head >= MIN_ARRIVAL_AGE)
    & (!read_wait | part[p].read_active)
    & (above | age - (from_head ? lag_of(age, part[p].head, part[p].walker_lag) : 0) = CLOSE_AGE)
  ==>
  var in_budget: boolean;
  begin
    in_budget := age - (from_head ? part[p].head : 0) >= 0;
    part[p].hit_valid := true;
    part[p].hit_bucket := age;
    if from_head then
      part[p].hit_delay := own_delay(age, part[p].head);
      undefine part[p].head;
    else
      part[p].hit_delay := 0;
    end;
    part[p].walker_lag := judge_lag(p);
    assert !in_budget | !early(p) "hit inside the budget dropped as early";
    check_entry(p, above);
    if !sorter_can_write(p, above) then
    elsif read_wait & !dropped(p, above) then
    else
      sorter_write(p, above);
    end;
  end;
end;

ruleset p: part_t do
  rule "hit waits at its link"
    p < HEAD_PARTS & isundefined(part[p].head) & part[p].hit_valid
  ==>
  begin
    part[p].head := 0;
  end;
end;

-- the time a waiting hit is judged against stands still, so the hit is taken
-- as if its phase lay above that time's phase, as it was when it arrived
ruleset p: part_t; above: boolean do
  rule "sorter write after a stall"
    part[p].hit_valid & sorter_can_write(p, above) & (above | !ENTRY_WAIT_COUNTS)
  ==>
  begin
    assert !early(p) "accepted hit dropped as early";
    assert !dropped(p, above) "accepted hit dropped as late";
    sorter_write(p, above);
  end;
end;

ruleset p: part_t do
  rule "walker closes a bucket"
    part[p].next_close - part[p].walker_lag >= CLOSE_POINT
  ==>
  var age: age_t;
  begin
    age := part[p].next_close;
    alias entry: part[p].directory[entry_of(age)] do
      if entry.state = OPEN & entry.tag = age then
        entry.state := CLOSED;
        assert part[p].closed_count < QUEUE_DEPTH "closed queue overflow";
        part[p].closed[part[p].closed_count] := entry_of(age);
        part[p].closed_count := part[p].closed_count + 1;
        assert part[p].announcement_count < QUEUE_DEPTH "announcement queue overflow";
        part[p].announcements[part[p].announcement_count].bucket := age;
        part[p].announcements[part[p].announcement_count].count := entry.count;
        part[p].announcement_count := part[p].announcement_count + 1;
      end;
    end;
    part[p].next_close := age - 1;
  end;

  rule "announcement arrives"
    part[p].arrived < part[p].announcement_count
  ==>
  begin
    assert part[p].announcements[part[p].arrived].bucket < closed_through()
      "announcement arrives after the closed-through bucket passed it";
    part[p].arrived := part[p].arrived + 1;
  end;

  rule "partition takes a grant"
    part[p].grant_count > 0 & !part[p].read_active
  ==>
  var e: entry_t;
      drop: boolean;
  begin
    assert part[p].closed_count > 0 "grant finds an empty closed queue";
    drop := part[p].grants[0];
    part[p].grant_count := part[p].grant_count - 1;
    for i: 0..GRANT_DEPTH-1 do
      if i < part[p].grant_count then
        part[p].grants[i] := part[p].grants[i+1];
      else
        undefine part[p].grants[i];
      end;
    end;

    e := part[p].closed[0];
    part[p].closed_count := part[p].closed_count - 1;
    for i: 0..QUEUE_DEPTH-1 do
      if i < part[p].closed_count then
        part[p].closed[i] := part[p].closed[i+1];
      else
        undefine part[p].closed[i];
      end;
    end;

    assert part[p].directory[e].state = CLOSED "grant for an entry that is not closed";
    part[p].directory[e].state := MERGING;
    if drop then
      free_entry(p, e);
    else
      part[p].read_active := true;
      part[p].read_entry := e;
      part[p].read_word := 1;
      part[p].read_count := part[p].directory[e].count;
      if FREE_AT_GRANT then
        free_entry(p, e);
      end;
    end;
  end;

  rule "bin read and hit write"
    part[p].read_active
  ==>
  var e: entry_t;
      w: word_t;
  begin
    e := part[p].read_entry;
    w := part[p].read_word;
    assert busy & busy_part = p "hit without a grant";
    assert !isundefined(part[p].directory[e].bin[w]) & part[p].directory[e].bin[w] = busy_bucket
      "hit read from a freed or reused entry";
    assert w = busy_word "hit out of order within its window";
    assert written < BUFFER_WORDS "bucket buffer overflow";
    written := written + 1;
    if w = busy_count then
      busy := false;
      undefine busy_part;
      undefine busy_bucket;
      undefine busy_count;
      undefine busy_word;
    else
      busy_word := busy_word + 1;
    end;
    if w = part[p].read_count then
      part[p].read_active := false;
      undefine part[p].read_entry;
      undefine part[p].read_word;
      undefine part[p].read_count;
      if !FREE_AT_GRANT then
        free_entry(p, e);
      end;
    else
      part[p].read_word := w + 1;
    end;
  end;
end;

-- arbiter side

ruleset p: part_t do
  rule "arbiter grants"
    !busy & eligible(p) & part[p].grant_count < GRANT_DEPTH
    & forall q: part_t do
        q = p | !eligible(q)
        | older(part[p].announcements[0].bucket, p, part[q].announcements[0].bucket, q)
      end
  ==>
  var a: announcement_t;
      drop: boolean;
  begin
    a := part[p].announcements[0];
    part[p].announcement_count := part[p].announcement_count - 1;
    part[p].arrived := part[p].arrived - 1;
    for i: 0..QUEUE_DEPTH-1 do
      if i < part[p].announcement_count then
        part[p].announcements[i] := part[p].announcements[i+1];
      else
        undefine part[p].announcements[i];
      end;
    end;

    for q: part_t do
      if part[q].announcement_count > 0 then
        assert !older(part[q].announcements[0].bucket, q, a.bucket, p)
          "grant passes an older announcement";
      end;
    end;

    drop := BUFFER_WORDS - written < a.count | boundary_count = BOUNDARY_DEPTH;
    assert part[p].grant_count < GRANT_DEPTH "grant channel overflow";
    part[p].grants[part[p].grant_count] := drop;
    part[p].grant_count := part[p].grant_count + 1;
    if drop then
      drop_pending := true;
    else
      busy := true;
      busy_part := p;
      busy_bucket := a.bucket;
      busy_count := a.count;
      busy_word := 1;
      boundary[boundary_count].kind := WINDOW;
      boundary[boundary_count].count := a.count;
      boundary_count := boundary_count + 1;
    end;
  end;
end;

rule "drop record"
  drop_pending & boundary_count < BOUNDARY_DEPTH
==>
begin
  boundary[boundary_count].kind := DROP;
  undefine boundary[boundary_count].count;
  boundary_count := boundary_count + 1;
  drop_pending := false;
end;

rule "framer sends an entry"
  OUTPUT_RUNS & boundary_count > 0
  & (boundary[0].kind = DROP | written >= boundary[0].count)
==>
begin
  if boundary[0].kind = WINDOW then
    written := written - boundary[0].count;
  end;
  boundary_count := boundary_count - 1;
  for i: 0..BOUNDARY_DEPTH-1 do
    if i < boundary_count then
      boundary[i] := boundary[i+1];
    else
      undefine boundary[i];
    end;
  end;
end;

invariant "every open window is closed in time"
  forall p: part_t do forall e: entry_t do
    part[p].directory[e].state != OPEN
    | (part[p].directory[e].tag < part[p].next_close + 1
       & part[p].directory[e].tag - part[p].walker_lag <= CLOSE_POINT + ANN_LATENCY)
  end end;

invariant "live buckets stay inside the modelled range"
  forall p: part_t do forall e: entry_t do
    part[p].directory[e].state = FREE | part[p].directory[e].tag <= MAX_AGE
  end end;

-- quiescence can be reached from every state, with the output stopped too,
-- so the current bucket keeps advancing and no hit or window waits forever
liveness "merge drains and the current bucket advances"
  !DRAIN_CHECK
  | tick_allowed() & !busy
  & forall p: part_t do
    !part[p].hit_valid & isundefined(part[p].head) & part[p].closed_count = 0 & part[p].announcement_count = 0
    & part[p].grant_count = 0 & !part[p].read_active
  end;
