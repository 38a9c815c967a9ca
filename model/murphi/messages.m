-- Split protocol of two lanes and the engine: crossing reports, version table, commit beats, flush steps, leaf pool

const
  LANES: 2;
  PARTS: 2;
  POOL: 3;
  LEAVES: PARTS + POOL;
  SPLITS: POOL;
  DEPTH: 2;

type
  lane_t: 0..LANES-1;
  part_t: 0..PARTS-1;
  leaf_t: 0..LEAVES-1;
  pos_t: 0..3;
  bits_t: 0..3;
  level_t: 0..2;
  version_t: 0..3;
  epoch_t: 0..SPLITS;
  seq_t: 1..SPLITS;
  next_t: PARTS..LEAVES;
  step_t: 0..LEAVES;
  choice_t: 0..PARTS*4;
  offset_t: 0..2;
  fill_t: 0..3;

  entry_t: record
    split1: boolean;
    split2_left: boolean;
    split2_right: boolean;
    leaf: array [pos_t] of leaf_t;
    version: version_t;
  end;

  kind_t: enum { IDLE, TUPLES, COMMIT, FLUSH };

  beat_t: record
    kind: kind_t;
    part: part_t;
    leaf: leaf_t;
    entry: entry_t;
    seq: seq_t;
  end;

  report_t: record
    valid: boolean;
    part: part_t;
    leaf: leaf_t;
    pos: pos_t;
    entry: entry_t;
  end;

  lane_state_t: record
    map: array [part_t] of entry_t;
    epoch: epoch_t;
    above: array [leaf_t] of boolean;
    report: report_t;
    pool_empty: boolean;
  end;

  engine_t: record
    version: array [part_t] of version_t;
    next_leaf: next_t;
    seq: epoch_t;
    pointer: lane_t;
    pending: beat_t;
    announced: boolean;
  end;

  where_t: enum { FREE, STAGED };

  -- The followed tuple, with the staging record of its leaf in its lane (fill, held, newest). The record's base
  -- slot is kept at 0 and the tuple's slot is counted from it (offset), which saves three rotations of every state.
  tracked_t: record
    where: where_t;
    lane: lane_t;
    leaf: leaf_t;
    part: part_t;
    bits: bits_t;
    epoch: epoch_t;
    offset: offset_t;
    fill: fill_t;
    held: boolean;
    newest: epoch_t;
  end;

var
  active: 1..PARTS;
  tracking: boolean;
  limit: next_t;
  phase: 0..LANES;
  lanes: array [lane_t] of lane_state_t;
  ingress: array [0..DEPTH-1] of beat_t;
  top_reports: array [lane_t] of report_t;
  engine: engine_t;
  pool_write: boolean;
  flushing: boolean;
  flush_next: step_t;
  tracked: tracked_t;
  history: array [epoch_t] of array [part_t] of entry_t;

-- Map entries

function position(e: entry_t; bits: bits_t): pos_t;
begin
  if !e.split1 then
    return 0;
  elsif bits / 2 = 0 then
    if e.split2_left then return bits % 2; else return 0; end;
  else
    if e.split2_right then return 2 + bits % 2; else return 2; end;
  end;
end;

function level(e: entry_t; pos: pos_t): level_t;
begin
  if pos = 1 | pos = 3 then
    return 2;
  elsif !e.split1 then
    return 0;
  elsif pos = 0 then
    if e.split2_left then return 2; else return 1; end;
  else
    if e.split2_right then return 2; else return 1; end;
  end;
end;

function new_position(e: entry_t; pos: pos_t): pos_t;
begin
  if level(e, pos) = 0 then return 2; else return pos + 1; end;
end;

function split(e: entry_t; pos: pos_t; new_leaf: leaf_t): entry_t;
var
  n: entry_t;
begin
  n := e;
  if level(e, pos) = 0 then
    n.split1 := true;
  elsif pos = 0 then
    n.split2_left := true;
  else
    n.split2_right := true;
  end;
  n.leaf[new_position(e, pos)] := new_leaf;
  n.version := (e.version + 1) % 4;
  return n;
end;

procedure clear_report(var r: report_t);
begin
  r.valid := false;
  undefine r.part;
  undefine r.leaf;
  undefine r.pos;
  undefine r.entry;
end;

procedure idle_beat(var b: beat_t);
begin
  undefine b;
  b.kind := IDLE;
end;

-- Tracked tuple

-- One tuple at a time is followed from its lane to its line, and the lanes keep no other staged data. Its line is
-- checked against the map history at the epoch it was hashed with and at the epoch of the line's tag, and the
-- leaf must cover the same keys at both.

function owner(e: epoch_t; bits: bits_t): leaf_t;
begin
  return history[e][tracked.part].leaf[position(history[e][tracked.part], bits)];
end;

function same_meaning(older: epoch_t; newer: epoch_t): boolean;
begin
  for b: bits_t do
    if (owner(older, b) = tracked.leaf) != (owner(newer, b) = tracked.leaf) then
      return false;
    end;
  end;
  return true;
end;

-- first epoch after the newest staged tuple in which the leaf was split
function split_after(upto: epoch_t): epoch_t;
begin
  for e: epoch_t do
    if e > tracked.newest & e <= upto then
      if !same_meaning(tracked.newest, e) then
        return e;
      end;
    end;
  end;
  return upto;
end;

procedure deliver(tag: epoch_t);
begin
  assert tag >= tracked.epoch "line tagged older than its tuple";
  assert owner(tracked.epoch, tracked.bits) = tracked.leaf "tuple staged outside its leaf";
  assert same_meaning(tracked.epoch, tag) "line holds a tuple of another meaning of its leaf";
  undefine tracked;
  tracked.where := FREE;
end;

-- A line reads the staged slots from the base, so the followed tuple is in it. Called after the record update,
-- which moved the base by shift slots, and the tuple's slot must then be free.
procedure send(tag: epoch_t; shift: fill_t);
begin
  assert (tracked.offset + 3 - shift) % 3 >= tracked.fill "sent tuple still staged";
  deliver(tag);
end;

procedure flush_leaf(n: lane_t; leaf: leaf_t);
var
  sent: boolean;
begin
  if tracked.where = STAGED & tracked.lane = n & tracked.leaf = leaf then
    alias t: tracked do
      cover "a flush step sends held tuples" t.held;
      sent := t.fill != 0;
      t.fill := 0;
      t.held := false;
      if sent then send(t.newest, 0); end;
    end;
  end;
end;

-- Three staged tuples leave at the commit, and one or two are held for the leaf's next tuple in the lane. The
-- record's epoch stays, so held tuples keep the epoch of the newest of them.
procedure commit_leaf(n: lane_t; leaf: leaf_t; new_leaf: leaf_t);
var
  hold: boolean;
  sent: boolean;
begin
  if tracked.where = STAGED & tracked.lane = n then
    assert tracked.leaf != new_leaf "new leaf holds staged tuples";
    if tracked.leaf = leaf then
      alias t: tracked do
        cover "a held leaf splits again" t.held;
        hold := !t.held & (t.fill = 1 | t.fill = 2);
        sent := !t.held & t.fill = 3;
        cover "a commit holds the followed tuple" hold;
        cover "a commit sends the followed tuple" sent;
        if !t.held & !hold then t.fill := 0; end;
        t.held := t.held | hold;
        if sent then send(t.newest, 0); end;
      end;
    end;
  end;
end;

function leaf_of(n: lane_t; choice: choice_t): leaf_t;
var
  e: entry_t;
begin
  e := lanes[n].map[(choice - 1) / 4];
  return e.leaf[position(e, (choice - 1) % 4)];
end;

function splittable(n: lane_t; choice: choice_t): boolean;
var
  e: entry_t;
begin
  e := lanes[n].map[(choice - 1) / 4];
  return level(e, position(e, (choice - 1) % 4)) < 2;
end;

function staged_here(n: lane_t; choice: choice_t): boolean;
begin
  return tracked.where = STAGED & tracked.lane = n & tracked.leaf = leaf_of(n, choice);
end;

-- Start

procedure reset(parts: 1..PARTS; pool: next_t; track: boolean);
begin
  active := parts;
  tracking := track;
  limit := pool;
  phase := 0;
  undefine lanes;
  undefine history;
  for p: part_t do
    history[0][p].split1 := false;
    history[0][p].split2_left := false;
    history[0][p].split2_right := false;
    history[0][p].leaf[0] := p;
    history[0][p].version := 0;
  end;
  for n: lane_t do
    lanes[n].map := history[0];
    lanes[n].epoch := 0;
    for l: leaf_t do lanes[n].above[l] := false; end;
    clear_report(lanes[n].report);
    lanes[n].pool_empty := false;
    clear_report(top_reports[n]);
  end;
  for s: 0..DEPTH-1 do idle_beat(ingress[s]); end;
  for p: part_t do engine.version[p] := 0; end;
  engine.next_leaf := PARTS;
  engine.seq := 0;
  engine.pointer := 0;
  idle_beat(engine.pending);
  engine.announced := false;
  pool_write := false;
  flushing := false;
  undefine flush_next;
  undefine tracked;
  tracked.where := FREE;
end;

-- One partition with enough leaves for all its splits, so the pool empties only when every leaf is at level 2.
-- Two partitions share a pool of two leaves, so commits of both meet and the pool can empty under a crossed leaf.
-- The second follows no tuple, because that takes it past 3.5 million states.
startstate "one partition"
  reset(1, PARTS + 3, true);
end;

startstate "two partitions"
  reset(2, PARTS + 2, false);
end;

-- Lane beats, one lane a phase

ruleset n: lane_t do
  rule "lane idle"
    phase = n & ingress[DEPTH-1].kind = IDLE
  ==>
  begin
    phase := phase + 1;
  end;

  rule "lane commit"
    phase = n & ingress[DEPTH-1].kind = COMMIT
  ==>
  var
    old: entry_t;
    pos: pos_t;
    found: boolean;
  begin
    alias b: ingress[DEPTH-1]; ln: lanes[n] do
      old := ln.map[b.part];
      assert b.seq = ln.epoch + 1 "commit out of order";
      assert b.entry.version = (old.version + 1) % 4 "commit does not follow the lane's entry";
      found := false;
      for p: pos_t do
        if !found & !isundefined(old.leaf[p]) then
          if old.leaf[p] = b.leaf then
            found := true;
            pos := p;
          end;
        end;
      end;
      assert found "commit names a leaf outside its partition";
      assert level(old, pos) < 2 "commit splits a level-2 leaf";
      assert split(old, pos, b.entry.leaf[new_position(old, pos)]) = b.entry "commit entry is not a split of the lane's";
      assert !ln.above[b.entry.leaf[new_position(old, pos)]] "new leaf already counted";
      ln.map[b.part] := b.entry;
      ln.epoch := b.seq;
      ln.above[b.leaf] := false;
      clear_report(ln.report);
      commit_leaf(n, b.leaf, b.entry.leaf[new_position(old, pos)]);
    end;
    phase := phase + 1;
  end;

  rule "lane flush step"
    phase = n & ingress[DEPTH-1].kind = FLUSH
  ==>
  begin
    flush_leaf(n, ingress[DEPTH-1].leaf);
    phase := phase + 1;
  end;

  -- Choice 0 is an empty lane, otherwise partition (choice - 1) / 4 and rehash bits (choice - 1) % 4. A running
  -- count is only its above-threshold bit, and cross lets any tuple of a splittable leaf set it. The followed
  -- tuple may find up to two tuples of its leaf staged ahead of it. Without the stagger of first lines, a tuple
  -- may complete a line at any fill and must at three.
  ruleset choice: choice_t; cross: boolean; track: boolean; complete: boolean; ahead: offset_t do
    rule "lane tuple"
      phase = n & ingress[DEPTH-1].kind = TUPLES
      & (choice = 0 -> !cross & !track & !complete)
      & (!track -> ahead = 0)
      & (choice - 1) / 4 < active
      & (choice != 0 -> (cross -> splittable(n, choice) & !lanes[n].above[leaf_of(n, choice)])
                       & (track -> tracking & tracked.where = FREE & !complete)
                       & (complete -> staged_here(n, choice) & !tracked.held)
                       & (staged_here(n, choice) & !tracked.held & tracked.fill = 3 -> complete))
    ==>
    var
      e: entry_t;
      pos: pos_t;
      leaf: leaf_t;
      tag: epoch_t;
      shift: fill_t;
    begin
      alias ln: lanes[n] do
        if choice != 0 then
          e := ln.map[(choice - 1) / 4];
          pos := position(e, (choice - 1) % 4);
          leaf := e.leaf[pos];

          if track then
            tracked.where := STAGED;
            tracked.lane := n;
            tracked.leaf := leaf;
            tracked.part := (choice - 1) / 4;
            tracked.bits := (choice - 1) % 4;
            tracked.epoch := ln.epoch;
            tracked.offset := ahead;
            tracked.fill := ahead + 1;
            tracked.held := false;
            tracked.newest := ln.epoch;
          elsif staged_here(n, choice) then
            alias t: tracked do
              if t.held then
                -- held tuples leave with their own epoch, and this tuple takes the slot after them as the base
                cover "held tuples leave before any later commit" split_after(ln.epoch) = ln.epoch;
                cover "held tuples leave after a later commit" split_after(ln.epoch) < ln.epoch;
                tag := t.newest;
                shift := t.fill;
                t.held := false;
                t.fill := 1;
                t.newest := ln.epoch;
                send(tag, shift);
              elsif complete then
                t.fill := 0;
                send(ln.epoch, 0);
              else
                t.fill := t.fill + 1;
                t.newest := ln.epoch;
              end;
            end;
          end;

          if cross then ln.above[leaf] := true; end;
          if ln.above[leaf] & level(e, pos) < 2 & !ln.pool_empty then
            ln.report.valid := true;
            ln.report.part := (choice - 1) / 4;
            ln.report.leaf := leaf;
            ln.report.pos := pos;
            ln.report.entry := e;
          end;
        end;
      end;
      phase := phase + 1;
    end;
  end;
end;

-- Clock edge: ingress, engine, report stage, broadcast

procedure engine_step();
var
  n: lane_t;
  found: boolean;
  e: entry_t;
begin
  found := false;
  for i: lane_t do
    if !found & top_reports[(engine.pointer + i) % LANES].valid then
      found := true;
      n := (engine.pointer + i) % LANES;
    end;
  end;
  if !found then return; end;
  engine.pointer := (n + 1) % LANES;

  alias r: top_reports[n] do
    assert r.entry.leaf[r.pos] = r.leaf & level(r.entry, r.pos) < 2 "report names a leaf that can't split";
    if engine.next_leaf = limit then
      return;
    end;
    if r.entry.version != engine.version[r.part] then
      return;
    end;
    assert r.entry = history[engine.seq][r.part] "fresh report carries an old entry";

    e := split(r.entry, r.pos, engine.next_leaf);
    engine.version[r.part] := e.version;
    engine.next_leaf := engine.next_leaf + 1;
    engine.seq := engine.seq + 1;
    history[engine.seq] := history[engine.seq - 1];
    history[engine.seq][r.part] := e;
    engine.pending.kind := COMMIT;
    engine.pending.part := r.part;
    engine.pending.leaf := r.leaf;
    engine.pending.entry := e;
    engine.pending.seq := engine.seq;
  end;
end;

ruleset hold: boolean; start_flush: boolean do
  rule "clock"
    phase = LANES & (start_flush -> !flushing)
  ==>
  var
    flush_in_flight: boolean;
  begin
    for s := DEPTH-1 to 1 by -1 do ingress[s] := ingress[s - 1]; end;

    -- commits win over flush steps, and both over tuples
    idle_beat(ingress[0]);
    if !hold then
      if engine.pending.kind = COMMIT then
        ingress[0] := engine.pending;
        idle_beat(engine.pending);
      elsif flushing & flush_next < LEAVES then
        ingress[0].kind := FLUSH;
        ingress[0].leaf := flush_next;
        flush_next := flush_next + 1;
      elsif !flushing then
        ingress[0].kind := TUPLES;
      end;
    end;

    if engine.pending.kind = IDLE then
      engine_step();
    end;

    for n: lane_t do top_reports[n] := lanes[n].report; end;

    if pool_write then
      for n: lane_t do
        assert !lanes[n].pool_empty "pool empty written twice";
        lanes[n].pool_empty := true;
      end;
      pool_write := false;
    end;
    if engine.next_leaf = limit & !engine.announced then
      engine.announced := true;
      pool_write := true;
    end;

    flush_in_flight := false;
    for s: 0..DEPTH-1 do
      if ingress[s].kind = FLUSH then flush_in_flight := true; end;
    end;
    if flushing & flush_next = LEAVES & !flush_in_flight then
      flushing := false;
      undefine flush_next;
    end;
    if start_flush then
      flushing := true;
      flush_next := 0;
    end;

    phase := 0;
  end;
end;

-- Properties

function younger_commits(s: 0..DEPTH): 0..DEPTH+1;
var
  count: 0..DEPTH+1;
begin
  count := 0;
  if engine.pending.kind = COMMIT then count := count + 1; end;
  for t: 0..DEPTH-1 do
    if t < s & ingress[t].kind = COMMIT then count := count + 1; end;
  end;
  return count;
end;

invariant "map entries agree in every lane"
  phase = 0 -> forall n: lane_t do
    lanes[n].epoch = lanes[0].epoch & lanes[n].map = history[lanes[n].epoch]
  end;

invariant "commits in flight are in order"
  phase = 0 -> forall s: 0..DEPTH-1 do
    ingress[s].kind = COMMIT -> ingress[s].seq = engine.seq - younger_commits(s)
  end;

invariant "lanes trail the engine by the commits in flight"
  phase = 0 -> lanes[0].epoch = engine.seq - younger_commits(DEPTH);

invariant "engine versions match its last entries"
  forall p: part_t do engine.version[p] = history[engine.seq][p].version end;

invariant "lanes learn of an empty pool after the engine"
  forall n: lane_t do lanes[n].pool_empty -> engine.next_leaf = limit end;

invariant "a staged tuple stays in its leaf's staging"
  tracked.where = STAGED -> tracked.offset < tracked.fill;

invariant "a lane holds one or two tuples of a split leaf"
  tracked.where = STAGED & tracked.held -> tracked.fill <= 2;

liveness "the ingress pipeline drains"
  !flushing & engine.pending.kind = IDLE
  & forall s: 0..DEPTH-1 do ingress[s].kind != COMMIT & ingress[s].kind != FLUSH end;

liveness "a crossed leaf splits unless the pool is empty"
  engine.next_leaf = limit | forall n: lane_t do forall l: leaf_t do !lanes[n].above[l] end end;

liveness "a staged tuple leaves"
  tracked.where = FREE;
