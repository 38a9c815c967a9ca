"""Reference model of the exchange engine, beat by beat."""

from collections import deque
from dataclasses import dataclass, replace
import random

MASK64 = (1 << 64) - 1

PARTITIONS = 128
LEAVES = 512
EPOCHS = 512
SEED_COUNT = 8
COUNT_MAX = 65535
LINE_TUPLES = 4

BASE_RESET = 0x9E3779B97F4A7C15
SEEDS_RESET = (
    0xBF58476D1CE4E5B9,
    0x94D049BB133111EB,
    0xD6E8FEB86659FD93,
    0xA0761D6478BD642F,
    0xE7037ED1A0B428DB,
    0x8EBC6AF09C88C6E3,
    0x589965CC75374CC3,
    0x1D8E4E27C47D124F,
)
THRESHOLD_RESET = 4096

# Beats from a crossing tuple at the ingress port until the engine checks its report, then until the commit
# beat is at the ingress port. The report register at L10 is 14 beats from the port, and the three top stages
# and the engine's pick and check registers add 5. The commit register and the registered in_ready make the
# other 2, so the commit beat follows the crossing tuple by 21 beats.
REPORT_LAG = 14 + 5
COMMIT_LAG = 2


# Hashing

def hash(key, base=BASE_RESET):
    """Base partition of a key."""
    return ((base * key) & MASK64) >> 57


def rehash(key, seed):
    """Rehash bit of a key under one seed multiplier."""
    return ((seed * key) & MASK64) >> 63


# Map entry

@dataclass(frozen=True)
class Entry:
    split1: int = 0
    split2_left: int = 0
    split2_right: int = 0
    seed1: int = 0
    seed2_left: int = 0
    seed2_right: int = 0
    leaves: tuple = (0, 0, 0, 0)
    version: int = 0

    @classmethod
    def reset(cls, partition):
        return cls(leaves=(partition, 0, 0, 0))

    @classmethod
    def unpack(cls, word):
        return cls(
            split1=word & 1,
            split2_left=(word >> 1) & 1,
            split2_right=(word >> 2) & 1,
            seed1=(word >> 3) & 7,
            seed2_left=(word >> 6) & 7,
            seed2_right=(word >> 9) & 7,
            leaves=tuple((word >> (12 + 9 * i)) & 0x1FF for i in range(4)),
            version=(word >> 48) & 3,
        )

    def pack(self):
        word = self.split1 | self.split2_left << 1 | self.split2_right << 2
        word |= self.seed1 << 3 | self.seed2_left << 6 | self.seed2_right << 9
        for i, leaf in enumerate(self.leaves):
            word |= leaf << (12 + 9 * i)
        return word | self.version << 48


def new_leaf_of(old, new):
    """The leaf that a commit adds to an entry, at the one position whose leaf changes."""
    changed = [leaf for leaf, before in zip(_entry(new).leaves, _entry(old).leaves) if leaf != before]
    assert len(changed) == 1, "a commit adds exactly one leaf"
    return changed[0]


def _entry(entry):
    return entry if isinstance(entry, Entry) else Entry.unpack(entry)


def leaf_of(entry, key, seeds=SEEDS_RESET):
    """Leaf, position and level of a key in a map entry (an Entry or its 64-bit word)."""
    entry = _entry(entry)
    if not entry.split1:
        position, level = 0, 0
    elif not rehash(key, seeds[entry.seed1]):
        if entry.split2_left:
            position, level = rehash(key, seeds[entry.seed2_left]), 2
        else:
            position, level = 0, 1
    else:
        if entry.split2_right:
            position, level = 2 + rehash(key, seeds[entry.seed2_right]), 2
        else:
            position, level = 2, 1
    return entry.leaves[position], position, level


def level_of(entry, position):
    entry = _entry(entry)
    if position in (1, 3):
        return 2
    if not entry.split1:
        return 0 if position == 0 else None
    if position == 0:
        return 2 if entry.split2_left else 1
    return 2 if entry.split2_right else 1


def apply_split(entry, position, level, new_leaf, seed_next):
    """Split the leaf at a position. Returns the new entry and the next value of the seed counter."""
    entry = _entry(entry)
    leaves = list(entry.leaves)
    if level == 0:
        assert position == 0
        chosen = seed_next
        new = replace(entry, split1=1, seed1=chosen)
        leaves[2] = new_leaf
    elif level == 1:
        chosen = (seed_next + 1) % SEED_COUNT if seed_next == entry.seed1 else seed_next
        if position == 0:
            new = replace(entry, split2_left=1, seed2_left=chosen)
            leaves[1] = new_leaf
        elif position == 2:
            new = replace(entry, split2_right=1, seed2_right=chosen)
            leaves[3] = new_leaf
        else:
            raise ValueError("a level-1 leaf sits at position 0 or 2")
    else:
        raise ValueError("a level-2 leaf can't split")
    new = replace(new, leaves=tuple(leaves), version=(entry.version + 1) % 4)
    return new, (chosen + 1) % SEED_COUNT


# Leaf-state record

@dataclass
class Record:
    fill: int = 0
    count: int = 0
    started: int = 0
    epoch: int = 0
    base: int = 0
    held: int = 0

    @classmethod
    def unpack(cls, half):
        return cls(half & 3, (half >> 2) & 0xFFFF, (half >> 19) & 1, (half >> 20) & 0x1FF, (half >> 29) & 3,
                   (half >> 31) & 1)

    def pack(self):
        word = self.fill | self.count << 2 | self.started << 19 | self.epoch << 20
        return word | self.base << 29 | self.held << 31


def line_length(leaf, started):
    return LINE_TUPLES if started else 1 + (leaf & 3)


class LeafStatePipe:
    """The two 1R1W leaf-state macros with the read at L10 and the write two beats later.

    With bypass "word" (the plan) the bypass compares leaf[8:1] and forwards whole words, and every write
    writes all 64 bits. Bypass "leaf" is the design before review finding R1, which compared leaf ids and wrote
    its own half: a neighbour leaf two beats behind then reads during the write.
    """

    def __init__(self, bypass="word", rng=None):
        assert bypass in ("word", "leaf")
        self.bypass = bypass
        self.rng = rng or random.Random(1)
        self.words = [[0] * 128 for _ in range(2)]
        self.flight = deque([None, None])
        self.undefined_reads_used = 0

    def cycle(self, leaf, update):
        """Advance one beat. With a leaf, update(record) returns the new record and the read record is returned."""
        older, newer = self.flight
        result = None
        write = None
        if leaf is not None:
            macro, address, half = leaf >> 8, (leaf >> 1) & 127, leaf & 1
            undefined = older is not None and older[0] == macro and older[1] == address
            if undefined:
                word = self.rng.getrandbits(64)
            else:
                word = self.words[macro][address]
            from_read = True
            if self.bypass == "word":
                for pending in (newer, older):
                    if pending is not None and pending[0] == macro and pending[1] == address:
                        word = pending[3]
                        from_read = False
                        break
            else:
                for pending in (newer, older):
                    if pending is not None and pending[4] == leaf:
                        mask = 0xFFFFFFFF << (32 * half)
                        word = (word & ~mask) | (pending[3] & mask)
                        from_read = False
                        break
            if undefined and from_read:
                self.undefined_reads_used += 1
            record = Record.unpack((word >> (32 * half)) & 0xFFFFFFFF)
            new_record = update(replace(record))
            mask = 0xFFFFFFFF << (32 * half)
            new_word = (word & ~mask) | (new_record.pack() << (32 * half))
            write = (macro, address, half, new_word, leaf)
            result = record

        if older is not None:
            macro, address, half, value, _ = older
            if self.bypass == "word":
                self.words[macro][address] = value
            else:
                mask = 0xFFFFFFFF << (32 * half)
                self.words[macro][address] = (self.words[macro][address] & ~mask) | (value & mask)
        self.flight.popleft()
        self.flight.append(write)
        return result

    def start(self, leaf):
        """Set the started bit of a leaf outside its read-modify-write, in the macro and in every word in flight."""
        macro, address, half = leaf >> 8, (leaf >> 1) & 127, leaf & 1
        started = 1 << (32 * half + 19)
        self.words[macro][address] |= started
        for index, pending in enumerate(self.flight):
            if pending is not None and pending[0] == macro and pending[1] == address:
                self.flight[index] = pending[:3] + (pending[3] | started,) + pending[4:]

    def record(self, leaf):
        """Settled record of a leaf, after the pipe has drained."""
        word = self.words[leaf >> 8][(leaf >> 1) & 127]
        return Record.unpack((word >> (32 * (leaf & 1))) & 0xFFFFFFFF)


# Beats, reports and lines

@dataclass(frozen=True)
class Commit:
    partition: int
    leaf: int
    entry: Entry


@dataclass(frozen=True)
class FlushStep:
    leaf: int


@dataclass(frozen=True)
class Report:
    lane: int
    partition: int
    leaf: int
    position: int
    entry: Entry


@dataclass(frozen=True)
class Line:
    leaf: int
    epoch: int
    tuples: tuple
    lane: int = 0

    @property
    def count(self):
        return len(self.tuples)

    def tag(self):
        return self.leaf | self.epoch << 9 | (self.count - 1) << 18

    def egress_word(self):
        """The 536-bit egress word. Slots past the count are don't-care and given as zero."""
        word = 0
        for i, (key, payload) in enumerate(self.tuples):
            word |= (key | payload << 64) << (128 * i)
        return word | self.tag() << 512 | self.lane << 532


# Lane

class Lane:
    def __init__(self, number=0, threshold=THRESHOLD_RESET, base=BASE_RESET, seeds=SEEDS_RESET,
                 bypass="word", rng=None):
        self.number = number
        self.threshold = threshold
        self.base = base | 1
        self.seeds = tuple(s | 1 for s in seeds)
        self.pool_empty = False
        self.map = [Entry.reset(p) for p in range(PARTITIONS)]
        self.epoch = 0
        self.leaf_state = LeafStatePipe(bypass, rng)
        self.stage = [[None] * 256 for _ in range(6)]
        self.report = None

    def broadcast(self, address, data):
        if address == 0:
            self.base = data | 1
        elif address == 1:
            self.threshold = data & 0xFFFF
        elif address == 2:
            self.pool_empty = bool(data & 1)
        elif 8 <= address <= 15:
            seeds = list(self.seeds)
            seeds[address - 8] = data | 1
            self.seeds = tuple(seeds)

    def _staged(self, leaf, record):
        """Staged tuples of a leaf, oldest first from slot base on."""
        return tuple(self.stage[2 * ((record.base + k) % 3) + (leaf >> 8)][leaf & 0xFF] for k in range(record.fill))

    def _partial(self, leaf, record):
        return Line(leaf, record.epoch, self._staged(leaf, record), self.number)

    def beat(self, tuple_=None, mark=None):
        """One beat: a (key, payload) tuple, a Commit or FlushStep mark, or neither. Returns the lines it makes."""
        lines = []

        # A commit restarts both leaves of the split at full lines. Only a reset or a flush restarts leaves in
        # step, so only those bring back the stagger of first lines.
        if isinstance(mark, Commit):
            new_leaf = new_leaf_of(self.map[mark.partition], mark.entry)
            self.map[mark.partition] = mark.entry
            self.epoch = (self.epoch + 1) % EPOCHS
            self._mark(mark.leaf, lines, commit=True)
            self.leaf_state.start(new_leaf)
            self.report = None
            return lines

        if isinstance(mark, FlushStep):
            self._mark(mark.leaf, lines, commit=False)
            return lines

        if tuple_ is None:
            self.leaf_state.cycle(None, None)
            return lines

        key, payload = tuple_
        partition = hash(key, self.base)
        entry = self.map[partition]
        leaf, position, level = leaf_of(entry, key, self.seeds)
        epoch = self.epoch
        outcome = {}

        def update(record):
            outcome["record"] = replace(record)
            if record.held:
                record.base = (record.base + record.fill) % 3
                record.fill = 1
                record.held = 0
            elif record.fill == line_length(leaf, record.started) - 1:
                outcome["line"] = True
                record.fill = 0
                record.started = 1
            else:
                record.fill += 1
            record.epoch = epoch
            record.count = min(record.count + 1, COUNT_MAX)
            outcome["count"] = record.count
            return record

        self.leaf_state.cycle(leaf, update)
        before = outcome["record"]

        # held tuples leave ahead of the tuple, which takes the slot after them
        if before.held:
            lines.append(self._partial(leaf, before))
        if "line" in outcome:
            lines.append(Line(leaf, epoch, self._staged(leaf, before) + ((key, payload),), self.number))
        else:
            slot = (before.base + before.fill) % 3
            self.stage[2 * slot + (leaf >> 8)][leaf & 0xFF] = (key, payload)

        if level < 2 and outcome["count"] >= self.threshold and not self.pool_empty:
            self.report = Report(self.number, partition, leaf, position, entry)
        return lines

    def _mark(self, leaf, lines, commit):
        seen = {}

        # A commit holds one or two staged tuples for the leaf's next tuple to send, which spreads the partial
        # lines of a wave of commits. Three leave at once, since the next tuple would find no free slot.
        def update(record):
            seen["before"] = replace(record)
            if commit:
                if record.fill == 3 and not record.held:
                    record.fill = 0
                elif record.fill:
                    record.held = 1
                record.count = 0
                record.started = 1
            else:
                record.fill = 0
                record.held = 0
                record.started = 0
            seen["after"] = replace(record)
            return record

        self.leaf_state.cycle(leaf, update)
        before, after = seen["before"], seen["after"]
        if before.fill and not after.fill:
            lines.append(self._partial(leaf, before))


# Split engine

class SplitEngine:
    def __init__(self):
        self.version = [0] * PARTITIONS
        self.next_leaf = PARTITIONS
        self.seed_next = 0
        self.pointer = 0
        self.commits = 0
        self.stale_drops = 0
        self.empty_drops = 0

    @property
    def pool_empty(self):
        return self.next_leaf >= LEAVES

    def take(self, reports):
        """One engine cycle over the reports it sees, one per lane or None. Returns a Commit or None."""
        lanes = len(reports)
        for step in range(lanes):
            n = (self.pointer + step) % lanes
            if reports[n] is not None:
                self.pointer = (n + 1) % lanes
                return self.decide(reports[n])
        return None

    def decide(self, report):
        if self.pool_empty:
            self.empty_drops += 1
            return None
        if report.entry.version != self.version[report.partition]:
            self.stale_drops += 1
            return None
        level = level_of(report.entry, report.position)
        assert level is not None and level < 2, "a report names a leaf that can't split"
        entry, self.seed_next = apply_split(report.entry, report.position, level, self.next_leaf, self.seed_next)
        self.version[report.partition] = entry.version
        self.next_leaf += 1
        self.commits += 1
        return Commit(report.partition, report.leaf, entry)


# Whole engine

class Model:
    """Lanes, split engine and ingress marks. cycle() takes one offered ingress beat and says if it was taken.

    Every lane handles each beat whole and in order, which is what its never-stalling pipeline amounts to. The
    engine sees the report registers report_lag beats late and puts its commit beat at the ingress commit_lag
    beats after that, so stale reports and back-to-back commits occur as in the design, though not at the
    exact cycle. Egress back-pressure and the arbiter order across lanes are left out.
    """

    def __init__(self, lanes=8, threshold=THRESHOLD_RESET, base=BASE_RESET, seeds=SEEDS_RESET,
                 report_lag=REPORT_LAG, commit_lag=COMMIT_LAG, bypass="word", seed=1):
        rng = random.Random(seed)
        self.lanes = [Lane(n, threshold, base, seeds, bypass, rng) for n in range(lanes)]
        self.engine = SplitEngine()
        self.report_lag = report_lag
        self.commit_lag = commit_lag
        self.reports_seen = deque([[None] * lanes] * report_lag)
        self.commits_due = deque()
        self.commit_log = []
        self.commit_cycles = []
        self.flush_next = None
        self.flush_done = False
        self.now = 0
        self.lines = []
        self.pool_broadcast = False

    def broadcast(self, address, data):
        for lane in self.lanes:
            lane.broadcast(address, data)

    def cycle(self, offer=None):
        """offer is a list of (key, payload) or None per lane, or None. Returns True when the offer was taken."""
        taken = False
        mark = None
        if self.commits_due and self.commits_due[0][0] <= self.now:
            mark = self.commits_due.popleft()[1]
            self.commit_log.append(mark)
            self.commit_cycles.append(self.now)
        elif self.flush_next is not None:
            mark = FlushStep(self.flush_next)
            self.flush_next = self.flush_next + 1 if self.flush_next + 1 < LEAVES else None
            self.flush_done = self.flush_next is None
        elif offer is not None:
            taken = True

        for n, lane in enumerate(self.lanes):
            tuple_ = offer[n] if taken else None
            self.lines.extend(lane.beat(tuple_, mark))

        self.reports_seen.append([lane.report for lane in self.lanes])
        commit = self.engine.take(self.reports_seen.popleft())
        if commit is not None:
            self.commits_due.append((self.now + self.commit_lag, commit))
        if self.engine.pool_empty and not self.pool_broadcast:
            self.broadcast(2, 1)
            self.pool_broadcast = True

        self.now += 1
        return taken

    def offer(self, beat):
        """Offer one beat until it is taken, and return the cycle that took it."""
        while not self.cycle(beat):
            pass
        return self.now - 1

    def run(self, beats):
        for beat in beats:
            self.offer(beat)

    def settle(self):
        """Idle until no report or commit is in flight."""
        for _ in range(self.report_lag + self.commit_lag + 2):
            self.cycle()
        while self.commits_due:
            self.cycle()

    def flush(self):
        """Run a whole flush, 512 steps with commits taking precedence, then settle."""
        self.flush_next = 0
        self.flush_done = False
        while not self.flush_done:
            self.cycle()
        self.settle()

    def take_lines(self):
        lines, self.lines = self.lines, []
        return lines

    def map_at(self, epoch):
        """Map entries as they stood at an epoch, rebuilt from the commit log."""
        entries = [Entry.reset(p) for p in range(PARTITIONS)]
        for commit in self.commit_log[:epoch]:
            entries[commit.partition] = commit.entry
        return entries
