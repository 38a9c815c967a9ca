-- Leaf-state read-modify-write of one lane, cycle by cycle: read at L10, write at L12, whole-word bypass, no stall

-- Leaves 4 and 5 share word 2 of macro 0, and leaves 260 and 261 share word 2 of macro 1, so a compare of
-- leaf[7:1] without the macro bit would mix the two words. A record keeps its fill and running count modulo 2,
-- which is enough to show the first lost or doubled update.

const
  LEAVES: 4;

type
  leaf_t: 0..LEAVES-1;
  word_t: 0..1;
  half_t: 0..1;

  record_t: record
    fill: 0..1;
    count: 0..1;
  end;

  word_data_t: array [half_t] of record_t;

  kind_t: enum { NONE, TUPLE, COMMIT, FLUSH };

  beat_t: record
    kind: kind_t;
    leaf: leaf_t;
    data: word_data_t;
  end;

var
  memory: array [word_t] of word_data_t;
  at_read: beat_t;
  at_modify: beat_t;
  at_write: beat_t;
  written: beat_t;
  reference: array [leaf_t] of record_t;

function leaf_id(l: leaf_t): 0..511;
begin
  if l < 2 then return 4 + l; else return 258 + l; end;
end;

function word_of(l: leaf_t): word_t;
begin
  return l / 2;
end;

function half_of(l: leaf_t): half_t;
begin
  return l % 2;
end;

function matches(b: beat_t; l: leaf_t): boolean;
begin
  return b.kind != NONE & word_of(b.leaf) = word_of(l);
end;

procedure idle(var b: beat_t);
begin
  undefine b;
  b.kind := NONE;
end;

-- Sequential behaviour of one beat on its leaf's record
function apply(kind: kind_t; l: leaf_t; r: record_t): record_t;
var
  n: record_t;
begin
  n := r;
  switch kind
  case TUPLE:
    n.fill := (r.fill + 1) % 2;
    n.count := (r.count + 1) % 2;
  case COMMIT:
    n.fill := 0;
    n.count := 0;
  case FLUSH:
    n.fill := 0;
  end;
  return n;
end;

startstate
begin
  for w: word_t do
    for h: half_t do
      memory[w][h].fill := 0;
      memory[w][h].count := 0;
    end;
  end;
  for l: leaf_t do reference[l] := memory[0][0]; end;
  idle(at_read);
  idle(at_modify);
  idle(at_write);
  idle(written);
end;

-- One clock edge. A new beat enters L10 with any kind and leaf.
ruleset kind: kind_t; leaf: leaf_t do
  rule "clock"
    kind != NONE | leaf = 0
  ==>
  var
    word: word_data_t;
    next_modify: beat_t;
    next_write: beat_t;
  begin
    -- L11: bypass the newest whole word in flight, then modify
    idle(next_write);
    if at_modify.kind != NONE then
      if matches(at_write, at_modify.leaf) then
        word := at_write.data;
      elsif matches(written, at_modify.leaf) then
        word := written.data;
      else
        word := at_modify.data;
      end;
      alias l: at_modify.leaf; r: word[half_of(at_modify.leaf)] do
        assert r = reference[l] "leaf record lost or doubled an update";
        r := apply(at_modify.kind, l, r);
        reference[l] := r;
      end;
      next_write.kind := at_modify.kind;
      next_write.leaf := at_modify.leaf;
      next_write.data := word;
    end;

    -- L10: the read sees the memory before this edge's write, and a read of the word being written is undefined.
    -- Read data that the bypass will replace is dropped too, so that dead copies don't multiply the states.
    idle(next_modify);
    if at_read.kind != NONE then
      next_modify := at_read;
      if matches(at_write, at_read.leaf) | matches(next_write, at_read.leaf) then
        undefine next_modify.data;
      else
        next_modify.data := memory[word_of(at_read.leaf)];
      end;
    end;

    -- L12: the write lands, all 64 bits
    if at_write.kind != NONE then
      memory[word_of(at_write.leaf)] := at_write.data;
    end;

    written := at_write;
    if next_modify.kind = NONE then
      idle(written);
    elsif !matches(written, next_modify.leaf) | matches(next_write, next_modify.leaf) then
      idle(written);
    end;
    at_write := next_write;
    at_modify := next_modify;
    idle(at_read);
    if kind != NONE then
      at_read.kind := kind;
      at_read.leaf := leaf;
    end;
  end;
end;

-- Properties

invariant "settled words match the records"
  forall l: leaf_t do
    matches(at_write, l) | memory[word_of(l)][half_of(l)] = reference[l]
  end;

invariant "the newest write in flight holds the records"
  at_write.kind != NONE -> forall h: half_t do
    at_write.data[h] = reference[word_of(at_write.leaf) * 2 + h]
  end;

cover "leaf 5 reads while leaf 4 writes its word"
  at_read.kind = TUPLE & at_read.leaf = 1 & at_write.kind = TUPLE & at_write.leaf = 0;

cover "leaf 5 modifies right behind leaf 4"
  at_modify.kind = TUPLE & at_modify.leaf = 1 & at_write.kind = TUPLE & at_write.leaf = 0;

cover "a tuple of leaf 5 follows a commit of leaf 4"
  at_modify.kind = TUPLE & at_modify.leaf = 1 & at_write.kind = COMMIT & at_write.leaf = 0;
