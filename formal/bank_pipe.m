-- SIZES
const
  ROWS: 2;                      -- row[0] selects the bucket macro, so one row per macro here
  BUCKETS: 2;
  SLOTS: 3;
  KEYS: 4;                      -- keys 0 to 2 have home row 0, key 3 home row 1
  CHILDREN: 6;
  BUFFER_SIZE: 4;               -- insert buffer
  QUEUE_SIZE: 4;                -- reduce queue
  REPLAY_SIZE: 3;
  FEAT_MAX: 7;                  -- saturation value of the reduced sum
  STALE: 5;                     -- feature row left by the previous tile

-- FIXES
-- Each one set to false reproduces one fault of the pipeline.
  ROW_HAZARD_CHECK: true;       -- false: L0 and L1 ignore the row image in L2
  KEY_CHECK: true;              -- false: no key compare against the lookup directly ahead
  PROBE_SQUASH: true;           -- false: a probe lets the younger lookups resolve first
  WAIT_FREE: true;              -- false: a follower of a miss or probe waits for an insert into its row
  WRITE_FIRST: true;            -- false: a feature read and write share the pair port in one cycle

type
  row_t: 0..ROWS-1;
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  key_t: 0..KEYS-1;
  child_t: 0..CHILDREN-1;
  count_t: 0..CHILDREN;
  feat_t: 0..FEAT_MAX;
  probe_t: 0..1;
  outcome_t: enum { HIT, INSERT, FULL, PROBE, NEXT_ROW };

  bucket: record
    valid: boolean;
    key: key_t;
    slot: slot_t;
  end;

  image: array [bucket_t] of bucket;

  lookup: record
    valid: boolean;
    child: child_t;
    key: key_t;
    row: row_t;
    probes: probe_t;
    image: image;               -- L1: newest row image taken at L0; L2: row after this lookup
    outcome: outcome_t;
    bucket: bucket_t;
    slot: slot_t;
  end;

  beat: record
    valid: boolean;
    slot: slot_t;
    new: boolean;
    data: feat_t;
  end;

  buffer_entry: record
    valid: boolean;
    data: image;
  end;

  expected: record
    outcome: outcome_t;
    slot: slot_t;
  end;

var
  probe_limit: probe_t;

  -- TABLES
  bucket_table: array [row_t] of image;
  insert_buffer: array [row_t] of buffer_entry;   -- entries of one row merge
  feature_table: array [slot_t] of feat_t;
  next_slot: slot_count_t;

  -- LOOKUP
  l0: lookup;
  l1: lookup;
  l2: lookup;
  replay: array [0..REPLAY_SIZE-1] of lookup;
  replay_count: 0..REPLAY_SIZE;
  wait_valid: boolean;          -- only without WAIT_FREE
  wait_row: row_t;

  -- REDUCE
  queue: array [0..QUEUE_SIZE-1] of beat;
  queue_count: 0..QUEUE_SIZE;
  r0: beat;
  compute: beat;
  write: beat;

  -- STREAM
  sent: count_t;
  resolved: count_t;

  -- REFERENCE
  reference_table: array [row_t] of image;
  reference_features: array [slot_t] of feat_t;
  reference_next: slot_count_t;
  reference_result: array [child_t] of expected;

-- HELPERS
function home_row(k: key_t): row_t;
begin
  if k = KEYS - 1 then
    return 1;
  end;
  return 0;
end;

function saturate(v: 0..FEAT_MAX+1): feat_t;
begin
  if v > FEAT_MAX then
    return FEAT_MAX;
  end;
  return v;
end;

function newest_image(r: row_t): image;
begin
  if insert_buffer[r].valid then
    return insert_buffer[r].data;
  end;
  return bucket_table[r];
end;

procedure clear_lookup(var l: lookup);
begin
  undefine l;
  l.valid := false;
end;

procedure park(var parked: array [0..REPLAY_SIZE-1] of lookup; var count: 0..REPLAY_SIZE; l: lookup);
begin
  parked[count] := l;
  undefine parked[count].image;
  undefine parked[count].outcome;
  undefine parked[count].bucket;
  undefine parked[count].slot;
  count := count + 1;
end;

procedure clear_beat(var b: beat);
begin
  undefine b;
  b.valid := false;
end;

-- Atomic lookup and reduce of one child in child order.
procedure reference_lookup(c: child_t; k: key_t);
var r: row_t;
var done: boolean;
var e: expected;
begin
  r := home_row(k);
  done := false;
  undefine e;
  for p: probe_t do
    if !done then
      for b: bucket_t do
        if !done & reference_table[r][b].valid & reference_table[r][b].key = k then
          e.outcome := HIT;
          e.slot := reference_table[r][b].slot;
          reference_features[e.slot] := saturate(reference_features[e.slot] + 1);
          done := true;
        end;
      end;
      for b: bucket_t do
        if !done & !reference_table[r][b].valid then
          if reference_next = SLOTS then
            e.outcome := FULL;
          else
            e.outcome := INSERT;
            e.slot := reference_next;
            reference_table[r][b].valid := true;
            reference_table[r][b].key := k;
            reference_table[r][b].slot := reference_next;
            reference_features[reference_next] := 1;
            reference_next := reference_next + 1;
          end;
          done := true;
        end;
      end;
      if !done & p = probe_limit then
        e.outcome := PROBE;
        done := true;
      end;
      r := (r + 1) % ROWS;
    end;
  end;
  reference_result[c] := e;
end;

-- RESET
procedure tile_reset();
begin
  for r: row_t do
    for b: bucket_t do
      undefine bucket_table[r][b];
      bucket_table[r][b].valid := false;
      undefine reference_table[r][b];
      reference_table[r][b].valid := false;
    end;
    undefine insert_buffer[r];
    insert_buffer[r].valid := false;
  end;
  for s: slot_t do
    feature_table[s] := STALE;
  end;
  undefine reference_features;
  undefine reference_result;
  next_slot := 0;
  reference_next := 0;
  clear_lookup(l0);
  clear_lookup(l1);
  clear_lookup(l2);
  undefine replay;
  replay_count := 0;
  wait_valid := false;
  undefine wait_row;
  undefine queue;
  queue_count := 0;
  clear_beat(r0);
  clear_beat(compute);
  clear_beat(write);
  sent := 0;
  resolved := 0;
end;

ruleset limit: probe_t do
  startstate "reset"
    probe_limit := limit;
    tile_reset();
  end;
end;

-- CYCLE
-- One rule is one clock edge and its parameter is the key offered to the bank, KEYS for none.
-- Every stage reads the registers as they were before the edge and writes the next_ copies.
ruleset offer: 0..KEYS do
  rule "cycle"
    offer = KEYS | sent < CHILDREN
  ==>
  var next_l0: lookup;
  var next_l1: lookup;
  var next_l2: lookup;
  var next_replay: array [0..REPLAY_SIZE-1] of lookup;
  var next_replay_count: 0..REPLAY_SIZE;
  var next_queue: array [0..QUEUE_SIZE-1] of beat;
  var next_queue_count: 0..QUEUE_SIZE;
  var next_r0: beat;
  var next_compute: beat;
  var next_write: beat;
  var next_buffer: array [row_t] of buffer_entry;
  var next_table: array [row_t] of image;
  var next_features: array [slot_t] of feat_t;
  var next_next_slot: slot_count_t;
  var pushed: array [row_t] of boolean;
  var result: feat_t;
  var hold: boolean;
  var squash: boolean;
  var mapped: beat;
  var current: image;
  var found: boolean;
  var issue: boolean;
  var occupancy: 0..ROWS;
  var l: lookup;
  var b: beat;
  begin
    next_buffer := insert_buffer;
    next_table := bucket_table;
    next_features := feature_table;
    next_next_slot := next_slot;
    next_queue := queue;
    next_queue_count := queue_count;
    next_replay := replay;
    next_replay_count := replay_count;
    for row: row_t do
      pushed[row] := false;
    end;

    -- WRITE
    if write.valid then
      next_features[write.slot] := write.data;
    end;

    -- COMPUTE
    undefine result;
    next_write := compute;
    if compute.valid then
      if compute.new then
        result := 1;
      else
        result := saturate(compute.data + 1);
      end;
      next_write.data := result;
    end;

    -- R0
    -- The source of the old row is chosen as the beat leaves, newest first.
    hold := false;
    clear_beat(next_compute);
    if r0.valid then
      b := r0;
      if compute.valid & compute.slot = b.slot then
        b.data := result;
      elsif write.valid & write.slot = b.slot then
        b.data := write.data;
      elsif b.new then
        undefine b.data;
      elsif write.valid & write.slot % 2 = b.slot % 2 then
        -- One port per pair: the write goes first and the read waits a cycle.
        if WRITE_FIRST then
          hold := true;
        else
          b.data := feature_table[write.slot];   -- old word at the write address
        end;
      else
        b.data := feature_table[b.slot];
      end;
      if !hold then
        next_compute := b;
      end;
    end;

    -- L2
    squash := false;
    clear_beat(mapped);
    clear_lookup(next_l2);
    if l2.valid then
      if l2.outcome = NEXT_ROW then
        squash := PROBE_SQUASH;
      else
        if l2.outcome = INSERT then
          for row: row_t do
            current := newest_image(row);
            for k: bucket_t do
              if current[k].valid & current[k].key = l2.key then
                error "key inserted twice";
              end;
            end;
          end;
          current := newest_image(l2.row);
          if current[l2.bucket].valid then
            error "two new keys in one bucket";
          end;
          next_buffer[l2.row].valid := true;
          next_buffer[l2.row].data := l2.image;
          pushed[l2.row] := true;
        end;
        if l2.outcome != reference_result[l2.child].outcome
           | (l2.outcome = HIT | l2.outcome = INSERT) & l2.slot != reference_result[l2.child].slot then
          error "slot or status differs from child-order reference";
        end;
        if l2.outcome = HIT | l2.outcome = INSERT then
          mapped.valid := true;
          mapped.slot := l2.slot;
          mapped.new := (l2.outcome = INSERT);
        end;
        resolved := resolved + 1;
      end;

      -- Variant: a follower on the row of a miss or probe is parked until an insert writes that row.
      if !WAIT_FREE & l2.outcome != HIT
         & (l1.valid & l1.row = l2.row | l0.valid & l0.row = l2.row) then
        squash := true;
        wait_valid := true;
        wait_row := l2.row;
      end;
    end;

    -- L1
    if l1.valid & !squash then
      l := l1;
      current := l1.image;
      if ROW_HAZARD_CHECK & l2.valid & l2.row = l1.row & l2.outcome = INSERT then
        current := l2.image;
      end;
      if KEY_CHECK & l2.valid & l2.key = l1.key & l2.outcome != NEXT_ROW then
        l.outcome := l2.outcome;
        if l2.outcome = INSERT | l2.outcome = HIT then
          l.outcome := HIT;
          l.slot := l2.slot;
        end;
        l.row := l2.row;
      else
        found := false;
        for k: bucket_t do
          if !found & current[k].valid & current[k].key = l1.key then
            found := true;
            l.outcome := HIT;
            l.slot := current[k].slot;
          end;
        end;
        for k: bucket_t do
          if !found & !current[k].valid then
            found := true;
            if next_slot = SLOTS then
              l.outcome := FULL;
            else
              l.outcome := INSERT;
              l.slot := next_slot;
              l.bucket := k;
              current[k].valid := true;
              current[k].key := l1.key;
              current[k].slot := next_slot;
              next_next_slot := next_slot + 1;
            end;
          end;
        end;
        if !found then
          if l1.probes = probe_limit then
            l.outcome := PROBE;
          else
            l.outcome := NEXT_ROW;
          end;
        end;
      end;
      if l.outcome = INSERT then
        l.image := current;
      else
        undefine l.image;
      end;
      if l.outcome != INSERT then
        undefine l.bucket;
      end;
      if l.outcome != INSERT & l.outcome != HIT then
        undefine l.slot;
      end;
      next_l2 := l;
    end;

    -- L0
    -- The newest row image is taken here: the L2 image, else the insert buffer, else the SRAM.
    clear_lookup(next_l1);
    if l0.valid & !squash then
      l := l0;
      if ROW_HAZARD_CHECK & l2.valid & l2.row = l0.row & l2.outcome = INSERT then
        l.image := l2.image;
      elsif insert_buffer[l0.row].valid then
        l.image := insert_buffer[l0.row].data;
      else
        l.image := bucket_table[l0.row];
      end;
      next_l1 := l;
    end;

    -- SQUASH
    -- Squashed lookups go to the front of the replay queue, in child order.
    if squash then
      undefine next_replay;
      next_replay_count := 0;
      if l1.valid then
        park(next_replay, next_replay_count, l1);
      end;
      if l0.valid then
        park(next_replay, next_replay_count, l0);
      end;
      for i: 0..REPLAY_SIZE-1 do
        if i < replay_count then
          park(next_replay, next_replay_count, replay[i]);
        end;
      end;
    end;

    -- INSERT BUFFER WRITE
    -- An entry is written only while L0 does not read its macro, so a row that L0 matched is
    -- still in the buffer a cycle later.
    for row: row_t do
      if insert_buffer[row].valid & !(l0.valid & l0.row = row) then
        next_table[row] := insert_buffer[row].data;
        if !pushed[row] then
          undefine next_buffer[row];
          next_buffer[row].valid := false;
        end;
      end;
      if wait_valid & pushed[row] & wait_row = row then
        wait_valid := false;
        undefine wait_row;
      end;
    end;

    -- ISSUE
    -- A probing lookup reloads L0 with the next row itself, and nothing else issues then.
    clear_lookup(next_l0);
    if l2.valid & l2.outcome = NEXT_ROW then
      next_l0 := l2;
      next_l0.row := (l2.row + 1) % ROWS;
      next_l0.probes := l2.probes + 1;
      undefine next_l0.image;
      undefine next_l0.outcome;
    else
      occupancy := 0;
      for row: row_t do
        if next_buffer[row].valid then
          occupancy := occupancy + 1;
        end;
      end;
      issue := !wait_valid
               & occupancy + (l1.valid ? 1 : 0) + (l0.valid ? 1 : 0) + 1 <= BUFFER_SIZE
               & queue_count + (r0.valid ? 1 : 0) + (l2.valid ? 1 : 0) + (l1.valid ? 1 : 0)
                 + (l0.valid ? 1 : 0) <= QUEUE_SIZE;
      if issue & next_replay_count > 0 then
        next_l0 := next_replay[0];
        for i: 0..REPLAY_SIZE-2 do
          next_replay[i] := next_replay[i + 1];
        end;
        undefine next_replay[REPLAY_SIZE-1];
        next_replay_count := next_replay_count - 1;
      elsif issue & offer < KEYS then
        reference_lookup(sent, offer);
        next_l0.valid := true;
        next_l0.child := sent;
        next_l0.key := offer;
        next_l0.row := home_row(offer);
        next_l0.probes := 0;
        sent := sent + 1;
      end;
    end;

    -- REDUCE QUEUE
    -- L2 bypasses the queue when it is empty and R0 moves on.
    clear_beat(next_r0);
    if hold then
      next_r0 := r0;
    elsif next_queue_count > 0 then
      next_r0 := next_queue[0];
      for i: 0..QUEUE_SIZE-2 do
        next_queue[i] := next_queue[i + 1];
      end;
      clear_beat(next_queue[QUEUE_SIZE-1]);
      next_queue_count := next_queue_count - 1;
    elsif mapped.valid then
      next_r0 := mapped;
      clear_beat(mapped);
    end;
    if mapped.valid then
      next_queue[next_queue_count] := mapped;
      next_queue_count := next_queue_count + 1;
    end;

    -- COMMIT
    l0 := next_l0;
    l1 := next_l1;
    l2 := next_l2;
    replay := next_replay;
    replay_count := next_replay_count;
    queue := next_queue;
    queue_count := next_queue_count;
    r0 := next_r0;
    compute := next_compute;
    write := next_write;
    insert_buffer := next_buffer;
    bucket_table := next_table;
    feature_table := next_features;
    next_slot := next_next_slot;
  end;
end;

-- TILE END
rule "tile end"
  sent = CHILDREN & resolved = CHILDREN & queue_count = 0
  & !r0.valid & !compute.valid & !write.valid
  & forall r: row_t do !insert_buffer[r].valid end
==>
  for s: slot_t do
    if s < next_slot & feature_table[s] != reference_features[s] then
      error "reduced feature row differs from reference";
    end;
  end;
  tile_reset();
end;

-- PROPERTIES
liveness "every lookup resolves"
  resolved = CHILDREN;
