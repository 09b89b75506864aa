-- one rule firing is one sys_clk cycle; every register is computed from the
-- values of the previous cycle.  buckets are held as ages and the directory is
-- rotated as the current bucket advances, as in the message model

const
  PARTS: 2;
  DEPTH: 4;
  BIN_WORDS: 2;
  CLOSE_AGE: 2;
  LEAD: 0;
  ANN_DELAY: 3;

  -- a hit of the close age is still taken while its phase lies above the
  -- current phase, so the walker closes a bucket one age later
  CLOSE_POINT: CLOSE_AGE + 1;

  -- a hit that waited is judged against the later of its arrival and the
  -- walker's time; the walker follows the write stage's judging time, and
  -- the closed-through bucket waits for every partition's walker
  ENTRY_WAIT_COUNTS: true;
  WALKER_FOLLOWS: true;
  WALKER_TERM: true;

  -- a hit that waited and whose bucket starts after its arrival is dropped
  -- as early; without that drop it is taken, and with OWN_BUCKET_TERM it is
  -- judged at its own bucket
  AHEAD_EARLY: true;
  OWN_BUCKET_TERM: false;

  -- hits are offered in the order of their arrival
  ARRIVAL_ORDER: true;

  -- a wait this long counts in full, and the walker no longer follows it
  WAIT_LIMIT: DEPTH;

  -- youngest age of a new hit at its arrival; a hit below 0 lies ahead of
  -- its arrival, as one with a wrong timestamp does, and lies outside the
  -- budget
  MIN_AGE: 0;

  -- the framer either takes one word a cycle or has stopped for good; a run
  -- may leave one of the two out
  OUTPUT_RUNS: true;
  OUTPUT_STOPS: true;

  QUEUE_PARTS: 2;
  STROBE_PERIOD: 4;
  HIT_SPACING: 4;
  QUEUE_DEPTH: 4;
  BUFFER_WORDS: 3;
  MAX_AGE: 15;
  MAX_LAG: 3;

  -- a walker term this young never holds the grant back, even after a
  -- capture on its way to the decision
  WALKER_FLOOR: CLOSE_POINT + ANN_DELAY - 2;

type
  part_t: 0..PARTS-1;
  entry_t: 0..DEPTH-1;
  age_t: -LEAD-2..MAX_AGE+2;
  lag_t: 0..2*MAX_LAG+2;
  count_t: 0..BIN_WORDS;
  word_t: 1..BIN_WORDS;
  words_t: 0..BUFFER_WORDS;
  entry_state_t: enum { FREE, OPEN, CLOSED, MERGING };

  directory_entry_t: record
    state: entry_state_t;
    tag: age_t;
    count: count_t;
    bin: array [word_t] of age_t;
  end;

  announcement_t: record
    valid: boolean;
    bucket: age_t;
    count: word_t;
  end;

  hit_t: record
    valid: boolean;
    bucket: age_t;
    word: word_t;
    last: boolean;
  end;

  grant_t: record
    valid: boolean;
    drop: boolean;
  end;

  partition_t: record
    directory: array [entry_t] of directory_entry_t;
    walker_lag: lag_t;
    head: 0..MAX_LAG+2;
    queue_valid: boolean;
    queue_bucket: age_t;
    queue_delay: 0..MAX_LAG+2;
    hit_valid: boolean;
    hit_bucket: age_t;
    hit_delay: 0..MAX_LAG+2;
    next_close: age_t;
    announcement: announcement_t;
    closed: array [0..QUEUE_DEPTH-1] of entry_t;
    closed_count: 0..QUEUE_DEPTH;
    grant: grant_t;
    read_active: boolean;
    read_entry: entry_t;
    read_word: word_t;
    read_tag: age_t;
    read_count: word_t;
    merge_hit: hit_t;
  end;

  arbiter_queue_t: record
    input: announcement_t;
    items: array [0..QUEUE_DEPTH-1] of announcement_t;
    count: 0..QUEUE_DEPTH;
    grant: grant_t;
  end;

var
  strobe: 0..STROBE_PERIOD-1;
  part: array [part_t] of partition_t;
  queue: array [part_t] of arbiter_queue_t;
  slot_wait: 0..BIN_WORDS-1;
  write_hit: hit_t;
  write_part: part_t;
  used: words_t;
  written: words_t;
  output_runs: boolean;
  closed_input: age_t;
  walker_through: age_t;

function entry_of(age: age_t): entry_t;
begin
  return (age + 4 * DEPTH) % DEPTH;
end;

function bin_size(p: part_t): word_t;
begin
  if p = 0 then
    return BIN_WORDS;
  end;
  return 1;
end;

function older(a: age_t; p: part_t; b: age_t; q: part_t): boolean;
begin
  return a > b | (a = b & p < q);
end;

-- buckets that a waiting hit's wait takes off its age
function waited(delay: 0..MAX_LAG+2): 0..MAX_LAG+2;
begin
  if delay >= WAIT_LIMIT then
    return 0;
  end;
  return delay;
end;

-- lag of the walker's time behind the current bucket, as the walker sees it
function due_lag(p: part_t): lag_t;
begin
  if WALKER_FOLLOWS then
    return part[p].walker_lag;
  end;
  return 0;
end;

procedure grow(var age: age_t; step: 0..2);
begin
  if !isundefined(age) then
    assert age + step <= MAX_AGE + 2 "live bucket outside the modelled range";
    age := age + step;
  end;
end;

-- the walker's last bucket on its way to the arbiter; a value that cannot
-- reach the decision older than the NCO term is kept at the floor
procedure grow_walker_term(var age: age_t; step: 0..2);
begin
  if !isundefined(age) then
    if age + step <= CLOSE_POINT + ANN_DELAY then
      age := WALKER_FLOOR;
    else
      age := age + step;
    end;
  end;
end;

procedure clear_hit(var h: hit_t);
begin
  h.valid := false;
  undefine h.bucket;
  undefine h.word;
  undefine h.last;
end;

procedure clear_announcement(var a: announcement_t);
begin
  a.valid := false;
  undefine a.bucket;
  undefine a.count;
end;

procedure clear_grant(var g: grant_t);
begin
  g.valid := false;
  undefine g.drop;
end;

procedure free_entry(var entry: directory_entry_t);
begin
  entry.state := FREE;
  undefine entry.tag;
  entry.count := 0;
  undefine entry.bin;
end;

-- a window not yet granted, at the partition or on its way to the arbiter
function ungranted_older(a: age_t; p: part_t): boolean;
begin
  for q: part_t do
    for e: entry_t do
      if part[q].directory[e].state = OPEN then
        if older(part[q].directory[e].tag, q, a, p) then
          return true;
        end;
      end;
    end;
    if part[q].announcement.valid then
      if older(part[q].announcement.bucket, q, a, p) then
        return true;
      end;
    end;
    if queue[q].input.valid then
      if older(queue[q].input.bucket, q, a, p) then
        return true;
      end;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[q].count then
        if older(queue[q].items[i].bucket, q, a, p) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- a hit at its link's output with nothing in front of it is taken in the
-- next slot, since the sorter waits only while it is busy
function stranded(p: part_t): boolean;
begin
  return !isundefined(part[p].head) & !part[p].hit_valid & !part[p].queue_valid;
end;

ruleset runs: boolean do startstate
begin
  output_runs := (runs & OUTPUT_RUNS) | !OUTPUT_STOPS;
  strobe := 0;
  for p: part_t do
    for e: entry_t do
      free_entry(part[p].directory[e]);
    end;
    part[p].walker_lag := 0;
    undefine part[p].head;
    part[p].queue_valid := false;
    undefine part[p].queue_bucket;
    undefine part[p].queue_delay;
    part[p].hit_valid := false;
    undefine part[p].hit_bucket;
    undefine part[p].hit_delay;
    part[p].next_close := CLOSE_AGE;
    clear_announcement(part[p].announcement);
    undefine part[p].closed;
    part[p].closed_count := 0;
    clear_grant(part[p].grant);
    part[p].read_active := false;
    undefine part[p].read_entry;
    undefine part[p].read_word;
    undefine part[p].read_tag;
    undefine part[p].read_count;
    clear_hit(part[p].merge_hit);
    clear_announcement(queue[p].input);
    undefine queue[p].items;
    queue[p].count := 0;
    clear_grant(queue[p].grant);
  end;
  if WALKER_TERM then
    if CLOSE_POINT > WALKER_FLOOR then
      closed_input := CLOSE_POINT;
      walker_through := CLOSE_POINT;
    else
      closed_input := WALKER_FLOOR;
      walker_through := WALKER_FLOOR;
    end;
  else
    undefine closed_input;
    undefine walker_through;
  end;
  slot_wait := 0;
  clear_hit(write_hit);
  undefine write_part;
  used := 0;
  written := 0;
end end;

-- one new event every HIT_SPACING cycles at most, which keeps the input below
-- the merge's rate as the links do; a source of PARTS means none.  kind 0 is
-- a hit that reaches the write stage or the queue as it arrives, kind 1 the
-- hit that has waited at its link's output since head buckets ago, and kind 2
-- a hit that arrives and waits at its link's output.  a hit is no older than
-- the close age and no younger than MIN_AGE at its arrival, which is taken
-- as the time it would reach the write stage without a wait; with arrival
-- order, a hit never overtakes the one waiting at the link (the message model
-- covers late and early hits)
ruleset source: 0..PARTS; kind: 0..2; arrival_age: MIN_AGE..CLOSE_AGE; advance: 1..2 do
  rule "cycle"
    (strobe = 2 | advance = 1)
    & (source < PARTS | (kind = 0 & arrival_age = MIN_AGE))
    & (source = PARTS | strobe % HIT_SPACING = 1)
    & (kind != 2 | arrival_age = MIN_AGE)
    & (arrival_age >= 0 | arrival_age = MIN_AGE)
    & (source = PARTS
       | (kind = 1 & !isundefined(part[source].head))
       | (kind = 2 & isundefined(part[source].head))
       | (kind = 0 & (isundefined(part[source].head) | !ARRIVAL_ORDER)))
    & (strobe % HIT_SPACING != 1
       | (source < PARTS & kind = 1 & stranded(source))
       | forall p: part_t do !stranded(p) end)
  ==>
  var grant_in: array [part_t] of grant_t;
      announcement_in: array [part_t] of announcement_t;
      hit_in: array [part_t] of hit_t;
      holds: array [part_t] of boolean;
      follow: array [part_t] of lag_t;
      blocked: array [part_t] of boolean;
      offered: boolean;
      in_budget: boolean;
      ahead: boolean;
      delay: 0..MAX_LAG+2;
      judge_lag: lag_t;
      chosen: part_t;
      found: boolean;
      head: announcement_t;
      through: age_t;
      step: 0..2;
      rotated: array [entry_t] of directory_entry_t;
      e: entry_t;
      w: word_t;
      reading: boolean;
      age: age_t;
      judged_age: -LEAD-2-MAX_LAG-2..MAX_AGE+2;
  begin
    -- the walker is live while its partition holds no word
    for p: part_t do
      holds[p] := part[p].hit_valid | part[p].queue_valid | !isundefined(part[p].head);
      follow[p] := part[p].walker_lag;
    end;

    for p: part_t do
      grant_in[p] := queue[p].grant;
      announcement_in[p] := part[p].announcement;
      hit_in[p] := part[p].merge_hit;
    end;

    -- bucket buffer write
    if write_hit.valid then
      assert written < BUFFER_WORDS "bucket buffer overflow";
      written := written + 1;
    end;
    if output_runs & written > 0 then
      written := written - 1;
      used := used - 1;
    end;

    -- top input register of the hit stream
    assert !(hit_in[0].valid & hit_in[1].valid) "hit streams collide";
    clear_hit(write_hit);
    undefine write_part;
    for p: part_t do
      if hit_in[p].valid then
        write_hit := hit_in[p];
        write_part := p;
      end;
    end;

    -- closed-through bucket, the older of the NCO term and every walker
    through := CLOSE_POINT + ANN_DELAY;
    if WALKER_TERM then
      if walker_through > through then
        through := walker_through;
      end;
    end;

    -- grant decision
    found := false;
    for p: part_t do
      clear_grant(queue[p].grant);
      if queue[p].count > 0 then
        if queue[p].items[0].bucket >= through then
          if !found then
            found := true;
            chosen := p;
          elsif older(queue[p].items[0].bucket, p, queue[chosen].items[0].bucket, chosen) then
            chosen := p;
          end;
        end;
      end;
    end;
    if slot_wait > 0 then
      slot_wait := slot_wait - 1;
    elsif found then
      head := queue[chosen].items[0];
      queue[chosen].count := queue[chosen].count - 1;
      for i: 0..QUEUE_DEPTH-1 do
        if i < queue[chosen].count then
          queue[chosen].items[i] := queue[chosen].items[i+1];
        else
          undefine queue[chosen].items[i];
        end;
      end;
      assert !ungranted_older(head.bucket, chosen) "grant passes an older window";
      queue[chosen].grant.valid := true;
      if BUFFER_WORDS - used < head.count then
        queue[chosen].grant.drop := true;
      else
        queue[chosen].grant.drop := false;
        used := used + head.count;
        slot_wait := head.count - 1;
      end;
    end;

    -- announcement queues
    for p: part_t do
      if queue[p].input.valid then
        assert queue[p].input.bucket < through
          "announcement arrives after the arbiter passed its bucket";
        assert queue[p].count < QUEUE_DEPTH "announcement queue overflow";
        queue[p].items[queue[p].count] := queue[p].input;
        queue[p].count := queue[p].count + 1;
      end;
      queue[p].input := announcement_in[p];
    end;

    -- mrg_closed_bucket input registers; both stages take the oldest
    -- walker, which is where the arbiter combines them
    if WALKER_TERM then
      walker_through := closed_input;
      closed_input := WALKER_FLOOR;
      for p: part_t do
        if part[p].next_close + 1 > closed_input then
          closed_input := part[p].next_close + 1;
        end;
      end;
    end;

    for p: part_t do
      alias q: part[p] do

        -- read-out
        reading := false;
        clear_hit(q.merge_hit);
        if q.grant.valid then
          assert q.closed_count > 0 "grant finds an empty closed queue";
          assert !q.read_active "grant while the read-out is busy";
          e := q.closed[0];
          q.closed_count := q.closed_count - 1;
          for i: 0..QUEUE_DEPTH-1 do
            if i < q.closed_count then
              q.closed[i] := q.closed[i+1];
            else
              undefine q.closed[i];
            end;
          end;
          assert q.directory[e].state = CLOSED "grant for an entry that is not closed";
          if q.grant.drop then
            free_entry(q.directory[e]);
          else
            q.read_active := true;
            q.read_entry := e;
            q.read_word := 1;
            q.read_tag := q.directory[e].tag;
            q.read_count := q.directory[e].count;
            q.directory[e].state := MERGING;
          end;
        end;
        if q.read_active then
          e := q.read_entry;
          w := q.read_word;
          reading := true;
          assert q.directory[e].bin[w] = q.read_tag "hit read from a reused entry";
          q.merge_hit.valid := true;
          q.merge_hit.bucket := q.read_tag;
          q.merge_hit.word := w;
          q.merge_hit.last := w = q.read_count;
          if w = q.read_count then
            q.read_active := false;
            undefine q.read_entry;
            undefine q.read_word;
            undefine q.read_tag;
            undefine q.read_count;
            free_entry(q.directory[e]);
          else
            q.read_word := w + 1;
          end;
        end;
        q.grant := grant_in[p];

        -- closing walker
        clear_announcement(q.announcement);
        if q.next_close - due_lag(p) >= CLOSE_POINT then
          age := q.next_close;
          e := entry_of(age);
          if q.directory[e].state = OPEN & q.directory[e].tag = age then
            q.directory[e].state := CLOSED;
            assert q.closed_count < QUEUE_DEPTH "closed queue overflow";
            q.closed[q.closed_count] := e;
            q.closed_count := q.closed_count + 1;
            q.announcement.valid := true;
            q.announcement.bucket := age;
            q.announcement.count := q.directory[e].count;
          end;
          q.next_close := age - 1;
        end;

        -- sorter write stage, judged in every cycle
        blocked[p] := false;
        if q.hit_valid then
          age := q.hit_bucket;
          e := entry_of(age);
          judge_lag := waited(q.hit_delay);
          if WALKER_FOLLOWS & q.walker_lag < judge_lag then
            judge_lag := q.walker_lag;
          end;
          ahead := AHEAD_EARLY & age >= 0 & age < waited(q.hit_delay);
          if OWN_BUCKET_TERM & age >= 0 & age < judge_lag then
            judge_lag := age;
          end;
          follow[p] := judge_lag;
          judged_age := age - judge_lag;
          in_budget := age - q.hit_delay >= 0;
          if age < -LEAD | ahead then
            assert !in_budget "hit inside the budget dropped as early";
            q.hit_valid := false;
          elsif judged_age > CLOSE_AGE then
            error "accepted hit dropped as late";
          else
            assert age <= q.next_close "hit taken into a window the walker has passed";
            if q.directory[e].state = FREE then
              if !reading then
                q.directory[e].state := OPEN;
                q.directory[e].tag := age;
                q.directory[e].count := 1;
                q.directory[e].bin[1] := age;
                q.hit_valid := false;
              end;
            elsif q.directory[e].state = OPEN & q.directory[e].tag = age then
              if q.directory[e].count = bin_size(p) then
                q.hit_valid := false;
              elsif !reading then
                q.directory[e].count := q.directory[e].count + 1;
                q.directory[e].bin[q.directory[e].count] := age;
                q.hit_valid := false;
              end;
            else
              assert q.directory[e].tag >= age "a hit finds its entry held by a younger window";

              -- the walker gets no further than the hit's judging time while
              -- the hit waits
              assert !WALKER_FOLLOWS | q.directory[e].state != OPEN
                | q.directory[e].tag - judge_lag >= CLOSE_POINT
                "a hit waits for a window that never falls due";
              blocked[p] := true;
            end;
          end;
          if !q.hit_valid then
            undefine q.hit_bucket;
            undefine q.hit_delay;
          end;
        end;

        -- queue in front of the write stage
        if !q.hit_valid & q.queue_valid then
          q.hit_valid := true;
          q.hit_bucket := q.queue_bucket;
          q.hit_delay := q.queue_delay;
          q.queue_valid := false;
          undefine q.queue_bucket;
          undefine q.queue_delay;
        end;
      end;
    end;

    offered := false;
    if source < PARTS & kind != 2 then
      offered := !part[source].hit_valid | (!part[source].queue_valid & source < QUEUE_PARTS);
    end;

    -- mapping capture, two cycles after the strobe
    if strobe = 2 then
      step := advance;
    else
      step := 0;
    end;
    strobe := (strobe + 1) % STROBE_PERIOD;

    -- the walker takes the write stage's judging time, which is never
    -- earlier than its own, and stands still while only later words wait
    for p: part_t do
      alias q: part[p] do
        if holds[p] then
          q.walker_lag := follow[p] + step;
        else
          q.walker_lag := step;
        end;
        if q.hit_valid & (ENTRY_WAIT_COUNTS | !blocked[p] | q.hit_delay > 0) then
          q.hit_delay := q.hit_delay + step;
        end;
        if q.queue_valid then
          q.queue_delay := q.queue_delay + step;
        end;
        if !isundefined(q.head) then
          q.head := q.head + step;
        end;
      end;
    end;

    if step > 0 then
      for p: part_t do
        alias q: part[p] do
          rotated := q.directory;
          for k: entry_t do
            q.directory[k] := rotated[(k + 2 * DEPTH - step) % DEPTH];
          end;
          for i: 0..QUEUE_DEPTH-1 do
            if i < q.closed_count then
              q.closed[i] := (q.closed[i] + step) % DEPTH;
            end;
          end;
          if q.read_active then
            q.read_entry := (q.read_entry + step) % DEPTH;
            grow(q.read_tag, step);
          end;
          for k: entry_t do
            grow(q.directory[k].tag, step);
            for v: word_t do
              grow(q.directory[k].bin[v], step);
            end;
          end;
          grow(q.queue_bucket, step);
          grow(q.hit_bucket, step);
          grow(q.next_close, step);
          grow(q.announcement.bucket, step);
          grow(q.merge_hit.bucket, step);
          grow(queue[p].input.bucket, step);
          for i: 0..QUEUE_DEPTH-1 do
            grow(queue[p].items[i].bucket, step);
          end;
        end;
      end;
      grow(write_hit.bucket, step);
      grow_walker_term(closed_input, step);
      grow_walker_term(walker_through, step);
    end;

    -- new hits from the remap, at their age in the next cycle
    if source < PARTS then
      alias q: part[source] do
        if kind = 2 then
          q.head := 0;
        elsif offered then
          if kind = 1 then
            delay := q.head;
            undefine q.head;
          else
            delay := 0;
          end;
          if !q.hit_valid then
            q.hit_valid := true;
            q.hit_bucket := arrival_age + delay;
            q.hit_delay := delay;
          else
            q.queue_valid := true;
            q.queue_bucket := arrival_age + delay;
            q.queue_delay := delay;
          end;
        end;
      end;
    end;
  end;
end;

-- paths on which a hit waits longer than MAX_LAG are not followed
assume "waits inside the modelled range"
  forall p: part_t do
    (!part[p].hit_valid | part[p].hit_delay <= MAX_LAG)
    & (!part[p].queue_valid | part[p].queue_delay <= MAX_LAG)
    & (isundefined(part[p].head) | part[p].head <= MAX_LAG)
  end;

-- after a jump of its time the walker catches up one bucket a cycle
invariant "walker keeps up with its own time"
  forall p: part_t do part[p].next_close - part[p].walker_lag <= CLOSE_POINT + 1 + 2 * MAX_LAG + 2 end;
