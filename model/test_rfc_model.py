import bisect
import collections
import random

import pytest

from rfc_model import (
    BASE_RESET, LEAVES, MASK64, PARTITIONS, SEEDS_RESET, Commit, Entry, FlushStep, Lane, Model, Record, apply_split,
    hash, leaf_of, new_leaf_of, rehash,
)

BASE_INVERSE = pow(BASE_RESET, -1, 1 << 64)


def key_in(partition, low):
    """A key whose base hash is the given partition."""
    return (BASE_INVERSE * ((partition << 57) | low)) & MASK64


# Hash figures

@pytest.mark.parametrize("key, partition, bits", [
    (0x0000000000000000, 0, "00000000"),
    (0x0000000000000001, 79, "11111100"),
    (0x0000000000000002, 30, "00101010"),
    (0x0123456789ABCDEF, 6, "10100001"),
    (0x00000000DEADBEEF, 0, "01101011"),
    (0xFFFFFFFFFFFFFFFF, 48, "00000011"),
])
def test_hash_figures(key, partition, bits):
    assert hash(key) == partition
    assert "".join(str(rehash(key, seed)) for seed in SEEDS_RESET) == bits


def test_entry_layout():
    entry = Entry(1, 1, 0, 5, 6, 0, (3, 131, 130, 0), 2)
    assert entry.pack() == 0x0002_0020_9060_31AB
    assert Entry.unpack(entry.pack()) == entry
    assert Entry.reset(17).pack() == 17 << 12


def test_record_layout():
    record = Record(fill=2, count=0x1234, started=1, epoch=0x155, base=2, held=1)
    assert record.pack() == 0xD558_48D2
    assert Record.unpack(record.pack()) == record
    assert Record.unpack(1 << 18) == Record()


def test_leaf_select():
    entry = Entry(1, 1, 1, 0, 1, 2, (10, 11, 12, 13), 3)
    for low in range(200):
        key = key_in(9, low)
        if rehash(key, SEEDS_RESET[0]) == 0:
            expected = 11 if rehash(key, SEEDS_RESET[1]) else 10
        else:
            expected = 13 if rehash(key, SEEDS_RESET[2]) else 12
        assert leaf_of(entry, key)[0] == expected
        assert leaf_of(entry.pack(), key)[0] == expected


# Seed rule (R8)

def test_seed_rule():
    entry, seed_next = apply_split(Entry.reset(3), 0, 0, 128, 5)
    assert (entry.split1, entry.seed1, entry.leaves, entry.version, seed_next) == (1, 5, (3, 0, 128, 0), 1, 6)

    # the counter comes back to the level-1 seed, so the left child skips it
    left, seed_next = apply_split(entry, 0, 1, 200, 5)
    assert (left.split2_left, left.seed2_left, left.leaves[1], left.version, seed_next) == (1, 6, 200, 2, 7)

    right, seed_next = apply_split(left, 2, 1, 201, 6)
    assert (right.split2_right, right.seed2_right, right.leaves[3], right.version, seed_next) == (1, 6, 201, 3, 7)

    # skipping wraps from 7 to 0
    entry = Entry(split1=1, seed1=7, leaves=(4, 0, 140, 0), version=1)
    left, seed_next = apply_split(entry, 0, 1, 300, 7)
    assert (left.seed2_left, seed_next) == (0, 1)

    with pytest.raises(ValueError):
        apply_split(right, 1, 2, 400, 0)


# Line length and stagger

@pytest.mark.parametrize("leaf", [8, 9, 10, 11])
def test_stagger(leaf):
    lane = Lane()
    counts = []
    for low in range(1 + (leaf & 3) + 12):
        counts += [line.count for line in lane.beat((key_in(leaf, low), low))]
    assert counts == [1 + (leaf & 3), 4, 4, 4]

    # a flush step clears started, so the next line is short again
    lane.beat((key_in(leaf, 99), 99))
    flushed = lane.beat(mark=FlushStep(leaf))
    assert [line.count for line in flushed] == [1]
    counts = []
    for low in range(100, 100 + 1 + (leaf & 3)):
        counts += [line.count for line in lane.beat((key_in(leaf, low), low))]
    assert counts == [1 + (leaf & 3)]


def lengths(lane, beats):
    """Run (leaf, serial) tuples through a lane. Returns the line counts per leaf."""
    counts = collections.defaultdict(list)
    for leaf, serial in beats:
        for line in lane.beat((key_in_leaf(lane, leaf, serial), serial)):
            counts[line.leaf].append(line.count)
    return dict(counts)


def key_in_leaf(lane, leaf, serial):
    """A key that the lane's map sends to a leaf, searched from a serial number."""
    partition = next(p for p, entry in enumerate(lane.map) if leaf in entry.leaves)
    for low in range(serial << 12, (serial + 1) << 12):
        key = key_in(partition, low)
        if leaf_of(lane.map[partition], key, lane.seeds)[0] == leaf:
            return key
    raise AssertionError(f"no key for leaf {leaf}")


def commit(lane, leaf, new_leaf):
    partition = next(p for p, entry in enumerate(lane.map) if leaf in entry.leaves)
    entry = lane.map[partition]
    position = entry.leaves.index(leaf) if entry.split1 else 0
    level = 0 if not entry.split1 else 1
    split, _ = apply_split(entry, position, level, new_leaf, 0)
    return lane.beat(mark=Commit(partition, leaf, split))


def send(lane, leaf, serials):
    """Tuples of one leaf with their serials as payloads. Returns the lines they make."""
    lines = []
    for serial in serials:
        lines += lane.beat((key_in_leaf(lane, leaf, serial), serial))
    return lines


def payloads(line):
    return [payload for _, payload in line.tuples]


def settled(lane, leaf):
    """Record of a leaf once its write has landed."""
    for _ in range(2):
        lane.beat()
    return lane.leaf_state.record(leaf)


@pytest.mark.parametrize("leaf", [8, 9, 10, 11])
def test_no_stagger_after_commit(leaf):
    lane = Lane(threshold=0xFFFF)
    staged = lengths(lane, [(leaf, 0)])
    assert staged == ({leaf: [1]} if leaf & 3 == 0 else {})
    assert commit(lane, leaf, 130) == []

    # after the held tuple, both leaves close every line at four
    counts = lengths(lane, [(leaf, serial) for serial in range(1, 17)] + [(130, serial) for serial in range(17, 29)])
    assert counts == {leaf: ([] if leaf & 3 == 0 else [1]) + [4] * 4, 130: [4] * 3}

    # a flush brings the stagger back for both
    for step in (leaf, 130):
        assert lane.beat(mark=FlushStep(step)) == []
    counts = lengths(lane, [(leaf, serial) for serial in range(40, 48)] + [(130, serial) for serial in range(48, 56)])
    assert counts == {leaf: [1 + (leaf & 3), 4], 130: [3, 4]}


def test_new_leaf_of():
    entry, _ = apply_split(Entry.reset(3), 0, 0, 200, 0)
    assert new_leaf_of(Entry.reset(3), entry) == 200
    left, _ = apply_split(entry, 0, 1, 201, 0)
    assert new_leaf_of(entry, left.pack()) == 201


def test_started_beside_neighbour_in_flight():
    # Leaf 132 is made while tuples of leaf 133, which shares its word, are in flight on both sides of the
    # commit beat. The started bit must survive their whole-word writes.
    lane = Lane(threshold=0xFFFF)
    commit(lane, 5, 133)
    assert lengths(lane, [(133, serial) for serial in range(3)]) == {}
    commit(lane, 7, 132)
    after = lengths(lane, [(133, 3), (132, 4), (133, 5), (132, 6), (132, 7), (133, 8), (132, 9)])
    assert after == {133: [4], 132: [4]}
    assert lane.leaf_state.undefined_reads_used == 0


def test_split_and_new_leaf_in_one_word():
    lane = Lane(threshold=0xFFFF)
    commit(lane, 7, 132)
    assert lengths(lane, [(132, serial) for serial in range(3)]) == {}
    assert [line.count for line in commit(lane, 132, 133)] == [3]
    counts = lengths(lane, [(leaf, serial) for serial, leaf in enumerate([132, 133] * 8, 10)])
    assert counts == {132: [4, 4], 133: [4, 4]}


# Held partial lines

@pytest.mark.parametrize("fill", [1, 2, 3])
def test_commit_holds_one_or_two(fill):
    lane = Lane(threshold=0xFFFF)
    assert send(lane, 7, range(fill)) == []
    held = fill < 3
    lines = commit(lane, 7, 128)
    assert [payloads(line) for line in lines] == ([] if held else [list(range(fill))])
    record = settled(lane, 7)
    assert (record.fill, record.held, record.count, record.started, record.epoch) == (fill * held, held, 0, 1, 0)

    lines = send(lane, 7, [10])
    assert [(line.epoch, payloads(line)) for line in lines] == ([(0, list(range(fill)))] if held else [])
    record = settled(lane, 7)
    assert (record.base, record.fill, record.held, record.count, record.epoch) == (fill % 3, 1, 0, 1, 1)


def test_held_tuples_leave_with_their_epoch():
    lane = Lane(threshold=0xFFFF)
    send(lane, 6, [0, 1])
    commit(lane, 6, 128)

    # tuples of the new leaf leave the held pair alone
    assert send(lane, 128, [2, 3, 4]) == []
    lines = send(lane, 6, [5])
    assert [(line.leaf, line.epoch, line.count, payloads(line)) for line in lines] == [(6, 0, 2, [0, 1])]
    assert all(leaf_of(Entry.reset(6), key)[0] == 6 for key, _ in lines[0].tuples)
    record = settled(lane, 6)
    assert (record.base, record.fill, record.held, record.epoch) == (2, 1, 0, 1)
    assert lane.stage[2 * 2][6][1] == 5

    # the releasing tuple opens the leaf's first line of the new map
    lines = send(lane, 128, [6]) + send(lane, 6, [7, 8, 9])
    expected = [(128, 1, [2, 3, 4, 6]), (6, 1, [5, 7, 8, 9])]
    assert [(line.leaf, line.epoch, payloads(line)) for line in lines] == expected


@pytest.mark.parametrize("base", [1, 2])
def test_lines_oldest_first_from_base(base):
    lane = Lane(threshold=0xFFFF)
    send(lane, 7, range(base))
    commit(lane, 7, 128)
    assert [payloads(line) for line in send(lane, 7, [10])] == [list(range(base))]
    assert settled(lane, 7).base == base

    # lines, commits and flush steps all read the slots from base, wrapping past slot 2
    assert [payloads(line) for line in send(lane, 7, [11, 12, 13])] == [[10, 11, 12, 13]]
    assert send(lane, 7, [20, 21, 22]) == []
    assert [payloads(line) for line in commit(lane, 7, 129)] == [[20, 21, 22]]
    assert send(lane, 7, [30, 31]) == []
    assert [payloads(line) for line in lane.beat(mark=FlushStep(7))] == [[30, 31]]
    assert settled(lane, 7).base == base


def test_second_commit_keeps_held():
    lane = Lane(threshold=0xFFFF)
    send(lane, 6, [0, 1])
    assert commit(lane, 6, 128) == []
    assert send(lane, 128, [2]) == []
    assert commit(lane, 6, 129) == []
    assert lane.epoch == 2
    record = settled(lane, 6)
    assert (record.fill, record.held, record.count, record.started, record.epoch) == (2, 1, 0, 1, 0)

    lines = send(lane, 6, [3])
    assert [(line.leaf, line.epoch, payloads(line)) for line in lines] == [(6, 0, [0, 1])]
    assert settled(lane, 6).base == 2


def test_flush_sends_held():
    lane = Lane(threshold=0xFFFF)
    send(lane, 6, [0])
    assert commit(lane, 6, 128) == []
    lines = lane.beat(mark=FlushStep(6))
    assert [(line.leaf, line.epoch, payloads(line)) for line in lines] == [(6, 0, [0])]
    record = settled(lane, 6)
    assert (record.fill, record.held, record.started) == (0, 0, 0)

    # nothing is left to send, and the first line is short again
    assert lane.beat(mark=FlushStep(6)) == []
    assert [payloads(line) for line in send(lane, 6, [1, 2, 3])] == [[1, 2, 3]]


# Word bypass (R1)

def run_neighbours(sequence, bypass):
    """Run tuples for the leaves in sequence (None is an empty beat). Returns lane, tuples per leaf, lines."""
    lane = Lane(bypass=bypass, threshold=0xFFFF)
    sent = collections.Counter()
    lines = []
    for index, leaf in enumerate(sequence):
        if leaf is None:
            lines += lane.beat()
        else:
            sent[leaf] += 1
            lines += lane.beat((key_in(leaf, index), index))
    for _ in range(3):
        lines += lane.beat()
    return lane, sent, lines


NEIGHBOUR_SEQUENCES = [
    [4, 5, 4, 5] * 8,
    [4, None, 5] * 8,
    [4, 7, 5, 4, 6, 5, 5, 4, 4] * 4,
]


@pytest.mark.parametrize("sequence", NEIGHBOUR_SEQUENCES)
def test_word_bypass(sequence):
    lane, sent, lines = run_neighbours(sequence, "word")
    assert lane.leaf_state.undefined_reads_used == 0
    for leaf, number in sent.items():
        record = lane.leaf_state.record(leaf)
        delivered = sum(line.count for line in lines if line.leaf == leaf)
        assert record.count == number
        assert delivered + record.fill == number


def test_leaf_bypass_loses_neighbour():
    lane, sent, lines = run_neighbours([4, None, 5] * 8, "leaf")
    assert lane.leaf_state.undefined_reads_used > 0
    assert lane.leaf_state.record(5).count != sent[5]


# Whole engine

def random_beat(rng, lanes, valid=0.9):
    return [(rng.getrandbits(64), rng.getrandbits(64)) if rng.random() < valid else None for _ in range(lanes)]


def check_lines(model, taken):
    """Every taken tuple leaves exactly once, in a line of its own leaf under the epoch it was hashed with."""
    where = {}
    for line in model.lines:
        assert 1 <= line.count <= 4
        for key, payload in line.tuples:
            assert payload not in where, "tuple delivered twice"
            where[payload] = line
    assert set(where) == set(taken), "tuple lost"

    maps = {}

    def map_at(epoch):
        if epoch not in maps:
            maps[epoch] = model.map_at(epoch)
        return maps[epoch]

    for payload, (key, lane, cycle) in taken.items():
        line = where[payload]
        assert line.lane == lane
        epoch = bisect.bisect_left(model.commit_cycles, cycle)
        assert line.epoch >= epoch
        for seen in (epoch, line.epoch):
            assert leaf_of(map_at(seen)[hash(key)], key)[0] == line.leaf

    # a leaf of a lane sends its tuples in the order they were taken, held ones included
    order = collections.defaultdict(list)
    for line in model.lines:
        order[line.lane, line.leaf] += [taken[payload][2] for _, payload in line.tuples]
    assert all(cycles == sorted(cycles) for cycles in order.values())


def test_exactly_once_with_flush():
    rng = random.Random(7)
    lanes = 8
    model = Model(lanes=lanes, threshold=24)
    taken = {}
    serial = 0
    for _ in range(3000):
        beat = random_beat(rng, lanes)
        beat = [None if t is None else (t[0], serial + n) for n, t in enumerate(beat)]
        serial += lanes
        cycle = model.offer(beat)
        for n, t in enumerate(beat):
            if t is not None:
                taken[t[1]] = (t[0], n, cycle)
    model.flush()

    assert 50 < model.engine.commits < 384
    assert model.engine.stale_drops > 0
    assert all(lane.epoch == model.engine.commits for lane in model.lanes)
    assert all(lane.map == model.map_at(model.engine.commits) for lane in model.lanes)
    check_lines(model, taken)

    # A new leaf has no first short line. Each split of its own adds one short line, at the commit or with the
    # leaf's next tuple, and the flush adds one, which may carry tuples held since the last commit.
    splits = collections.Counter(commit.leaf for commit in model.commit_log)
    short = collections.Counter((line.lane, line.leaf) for line in model.lines if line.count < 4)
    assert all(number <= splits[leaf] + 1 for (lane, leaf), number in short.items() if leaf >= PARTITIONS)

    # held tuples were released, so staging has moved off slot 0
    bases = collections.Counter(lane.leaf_state.record(leaf).base for lane in model.lanes for leaf in range(LEAVES))
    assert bases[1] and bases[2]


def test_back_to_back_commits():
    # two partitions cross in the same beat in different lanes (R2)
    model = Model(lanes=2, threshold=1)
    model.offer([(key_in(17, 1), 1), (key_in(90, 2), 2)])
    model.settle()
    assert [commit.partition for commit in model.commit_log] == [17, 90]
    assert model.commit_cycles[1] == model.commit_cycles[0] + 1
    for lane in model.lanes:
        assert lane.map[17].split1 and lane.map[90].split1
        assert lane.map[17].leaves[2] == 128 and lane.map[90].leaves[2] == 129


def test_commit_distance_and_overshoot():
    # one lane crosses leaf 17 alone and goes on sending it
    threshold = 16
    model = Model(lanes=1, threshold=threshold)
    beats = [model.offer([(key_in(17, low), low)]) for low in range(threshold + 40)]
    model.settle()

    crossing = beats[threshold - 1]
    assert model.commit_cycles == [crossing + 21]
    assert beats[threshold + 19] == crossing + 20
    assert beats[threshold + 20] == crossing + 22

    # the tuples of the next 20 beats are hashed with the old map, so the old leaf takes 20 past its crossing
    old_epoch = sum(line.count for line in model.lines if line.leaf == 17 and line.epoch == 0)
    assert old_epoch - threshold == 20


def test_pool_exhaustion():
    rng = random.Random(3)
    lanes = 8
    model = Model(lanes=lanes, threshold=2)
    while not model.engine.pool_empty:
        model.offer(random_beat(rng, lanes, valid=1.0))
    model.settle()

    assert model.engine.commits == 384
    assert model.engine.next_leaf == LEAVES
    assert all(lane.pool_empty and lane.epoch == 384 for lane in model.lanes)
    final = model.lanes[0].map
    assert sorted(leaf for entry in final for leaf in entry.leaves) == list(range(LEAVES))
    for entry in final:
        assert entry.split1 and entry.split2_left and entry.split2_right and entry.version == 3
        assert entry.seed2_left != entry.seed1 and entry.seed2_right != entry.seed1

    for _ in range(200):
        model.offer(random_beat(rng, lanes, valid=1.0))
    model.settle()
    assert model.engine.commits == 384
    assert all(lane.report is None for lane in model.lanes)


def test_commit_flushes_old_meaning():
    lane = Lane(threshold=0xFFFF)
    keys = [key_in(6, low) for low in range(2)]
    lines = []
    for low, key in enumerate(keys):
        lines += lane.beat((key, low))
    assert lines == []

    split, _ = apply_split(lane.map[6], 0, 0, 128, 0)
    assert lane.beat(mark=Commit(6, 6, split)) == []
    assert lane.epoch == 1

    # the first tuple of leaf 6 under the new map sends the held pair in its own beat
    lines = []
    held = True
    for low in range(3, 40):
        key = key_in(6, low)
        made = lane.beat((key, low))
        if held and leaf_of(lane.map[6], key)[0] == 6:
            assert [(line.leaf, line.epoch, payloads(line)) for line in made] == [(6, 0, [0, 1])]
            made = []
            held = False
        lines += made
    assert not held
    assert lines and all(line.epoch == 1 and line.leaf in (6, 128) for line in lines)
    assert {line.leaf for line in lines} == {6, 128}
    assert all(line.count == 4 for line in lines)
