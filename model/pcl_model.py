import random

# SIZES
FIELD_WIDTHS = (32, 32, 16, 16, 8)
FIELD_LSBS = (72, 40, 24, 8, 0)
FIELDS = 5
RANGE_FIELDS = 4
SLICES = 4
POSITIONS = 8
RULES_PER_POSITION = 64
RULES_PER_SLICE = 512
RULES = 2048
RULE_BITS = 11
BANKS = 8
CHUNKS = 2048
TREE_WORDS = 64
TREE_USED_WORDS = 36
NODE_KEYS = 7
ROOT_KEYS = 3
BOUNDARIES = 255
INTERVALS = 256
LANES = 3

# TABLE TARGETS
TARGET_TREE = 0
TARGET_RECORD = 4
TARGET_ROOT = 9
TARGET_BANK = 16

CHUNK_MASK = (1 << 64) - 1

# PARTS
PART_IDS = {4: 0x50434C03, 8: 0x50434C83}


def use_slices(count):
    """Sizes of the part with the given slice count, 4 for Malinau-PCL and 8 for Malinau-PCL 4K."""
    global SLICES, RULES, RULE_BITS
    if count not in PART_IDS:
        raise ValueError("a part has 4 or 8 slices, not %d" % count)
    SLICES = count
    RULES = RULES_PER_SLICE * count
    RULE_BITS = RULES.bit_length() - 1


def bank_target(slice_index, bank):
    return TARGET_BANK + BANKS * slice_index + bank


def field_max(field):
    return (1 << FIELD_WIDTHS[field]) - 1


def split_key(key):
    return [(key >> FIELD_LSBS[f]) & field_max(f) for f in range(FIELDS)]


def join_key(values):
    key = 0
    for f in range(FIELDS):
        key |= (values[f] & field_max(f)) << FIELD_LSBS[f]
    return key


def popcount(value):
    return bin(value).count("1")


class Rule:
    def __init__(self, number, ranges, proto):
        self.number = number
        self.ranges = [tuple(r) for r in ranges]
        self.proto = proto

    def matches(self, values):
        for f in range(RANGE_FIELDS):
            low, high = self.ranges[f]
            if not low <= values[f] <= high:
                return False
        return self.proto is None or self.proto == values[4]


def brute_force(rules, key):
    values = split_key(key)
    return sorted(r.number for r in rules if r.matches(values))


class CompileError(Exception):
    pass


class Tables:
    """Table contents as the APB loads them, plus the compiler's bookkeeping."""

    def __init__(self):
        self.roots = [[0] * ROOT_KEYS for _ in range(RANGE_FIELDS)]
        self.trees = [[None] * TREE_WORDS for _ in range(RANGE_FIELDS)]
        self.records = [[0] * INTERVALS for _ in range(FIELDS)]
        self.chunks = [[None] * CHUNKS for _ in range(SLICES)]
        self.boundary_count = [0] * RANGE_FIELDS
        self.reachable = [[True] * INTERVALS for _ in range(FIELDS)]

    def copy(self):
        other = Tables()
        other.roots = [list(r) for r in self.roots]
        other.trees = [list(t) for t in self.trees]
        other.records = [list(r) for r in self.records]
        other.chunks = [list(c) for c in self.chunks]
        other.boundary_count = list(self.boundary_count)
        other.reachable = [list(r) for r in self.reachable]
        return other

    # LOOKUP THROUGH THE TABLES
    def interval(self, field, value):
        if field == 4:
            return value
        width = FIELD_WIDTHS[field]
        mask = field_max(field)
        root = sum(1 for b in self.roots[field] if b <= value)
        word = self.trees[field][root]
        if word is None:
            raise CompileError("level-one word %d of field %d not loaded" % (root, field))
        first = sum(1 for k in range(NODE_KEYS) if ((word >> (k * width)) & mask) <= value)
        word = self.trees[field][4 + 8 * root + first]
        if word is None:
            raise CompileError("level-two word of field %d not loaded" % field)
        second = sum(1 for k in range(NODE_KEYS) if ((word >> (k * width)) & mask) <= value)
        return 64 * root + 8 * first + second

    def slice_reads(self, key, slice_index):
        """Surviving positions and, for each, the chunk address of every field."""
        values = split_key(key)
        summaries = []
        pointers = []
        for f in range(FIELDS):
            record = self.records[f][self.interval(f, values[f])]
            word = (record >> (32 * slice_index)) & 0xFFFFFFFF
            summaries.append(word & 0xFF)
            pointers.append((word >> 8) & 0x7FF)
        surviving = 0xFF
        for s in summaries:
            surviving &= s
        reads = []
        for c in range(POSITIONS):
            if surviving >> c & 1:
                addresses = []
                for f in range(FIELDS):
                    rank = popcount(summaries[f] & ((1 << c) - 1))
                    addresses.append((pointers[f] + rank) % CHUNKS)
                reads.append((c, addresses))
        return reads

    def lookup(self, key):
        hits = []
        for s in range(SLICES):
            for c, addresses in self.slice_reads(key, s):
                chunk = CHUNK_MASK
                for a in addresses:
                    value = self.chunks[s][a]
                    if value is None:
                        raise CompileError("slice %d chunk %d read but not loaded" % (s, a))
                    chunk &= value
                for j in range(RULES_PER_POSITION):
                    if chunk >> j & 1:
                        hits.append(RULES_PER_SLICE * s + RULES_PER_POSITION * c + j)
        return hits

    def slice_time(self, key, slice_index, lanes=LANES):
        """Cycles of the passes of a lookup in one slice, 0 without survivors."""
        reads = self.slice_reads(key, slice_index)
        cycles = 0
        for start in range(0, len(reads), lanes):
            load = [0] * BANKS
            for _, addresses in reads[start:start + lanes]:
                for a in addresses:
                    load[a % BANKS] += 1
            cycles += max(2, max(load))
        return cycles

    def extra_cycles(self, key, lanes=LANES):
        """Cycles that the passes of a lookup spend beyond two, summed over the slices."""
        return sum(max(self.slice_time(key, s, lanes) - 2, 0) for s in range(SLICES))

    def bank_load(self, key):
        """Busiest bank of the first pass, over the slices."""
        worst = 0
        for s in range(SLICES):
            load = [0] * BANKS
            for _, addresses in self.slice_reads(key, s)[:LANES]:
                for a in addresses:
                    load[a % BANKS] += 1
            worst = max(worst, max(load))
        return worst

    # APB WORDS
    def entries(self):
        """(target, addr, data, optional) in load order, optional where no lookup can read the word."""
        result = []
        for f in range(RANGE_FIELDS):
            for k in range(ROOT_KEYS):
                result.append((TARGET_ROOT + f, k, self.roots[f][k], False))
        for f in range(RANGE_FIELDS):
            for w in range(TREE_WORDS):
                if self.trees[f][w] is None:
                    continue
                result.append((TARGET_TREE + f, w, self.trees[f][w], w >= TREE_USED_WORDS))
        for f in range(FIELDS):
            for i in range(INTERVALS):
                result.append((TARGET_RECORD + f, i, self.records[f][i], not self.reachable[f][i]))
        for s in range(SLICES):
            for a in range(CHUNKS):
                if self.chunks[s][a] is not None:
                    result.append((bank_target(s, a % BANKS), a // BANKS, self.chunks[s][a], False))
        return result


class ChunkStore:
    """Chunk addresses of one slice, filled field by field."""

    def __init__(self, base):
        self.base = base
        self.slots = []
        self.owner = []
        self.index = {}

    def address(self, index):
        return (self.base + index) % CHUNKS

    def find(self, field, run):
        """Indexes where the field's own chunks already hold the run."""
        found = []
        length = len(run)
        for start in self.index.get((field, run[0]), []):
            if start + length > len(self.slots):
                continue
            if all(self.owner[start + k] == field and self.slots[start + k] == run[k] for k in range(length)):
                found.append(start)
        return found

    def overlap(self, field, run):
        """Longest tail of the store, owned by the field, that starts the run."""
        best = 0
        for size in range(1, min(len(run), len(self.slots)) + 1):
            tail = len(self.slots) - size
            if all(self.owner[tail + k] == field and self.slots[tail + k] == run[k] for k in range(size)):
                best = size
        return best

    def place(self, field, run, pad=0, share=True):
        for _ in range(pad):
            self.slots.append(None)
            self.owner.append(None)
        shared = self.overlap(field, run) if share and not pad else 0
        start = len(self.slots) - shared
        for chunk in run[shared:]:
            self.index.setdefault((field, chunk), []).append(len(self.slots))
            self.slots.append(chunk)
            self.owner.append(field)
        if len(self.slots) > CHUNKS:
            raise CompileError("more than %d chunks in a slice" % CHUNKS)
        return start


def field_boundaries(rules, field):
    maximum = field_max(field)
    values = set()
    for r in rules:
        low, high = r.ranges[field]
        if low > 0:
            values.add(low)
        if high < maximum:
            values.add(high + 1)
    boundaries = sorted(values)
    if len(boundaries) > BOUNDARIES:
        raise CompileError("field %d needs %d boundaries" % (field, len(boundaries)))
    return boundaries


def interval_members(rules, field, boundaries):
    """Rule bit masks (bit r for rule r) of every record address of a field."""
    if field == 4:
        members = [0] * INTERVALS
        for r in rules:
            if r.proto is None:
                for v in range(INTERVALS):
                    members[v] |= 1 << r.number
            else:
                members[r.proto] |= 1 << r.number
        return members
    count = len(boundaries)
    starts = [0] + boundaries
    real = [0] * (count + 1)
    for r in rules:
        low, high = r.ranges[field]
        for i in range(count + 1):
            if low <= starts[i] <= high:
                real[i] |= 1 << r.number
    return [real[min(i, count)] for i in range(INTERVALS)]


def build_tree(tables, field, boundaries, rng, spare):
    width = FIELD_WIDTHS[field]
    maximum = field_max(field)
    padded = boundaries + [maximum] * (BOUNDARIES - len(boundaries))
    tables.boundary_count[field] = len(boundaries)
    tables.roots[field] = [padded[63], padded[127], padded[191]]
    spare_lsb = NODE_KEYS * width

    def node(keys):
        word = 0
        for k, value in enumerate(keys):
            word |= value << (k * width)
        if spare:
            word |= rng.getrandbits(256 - spare_lsb) << spare_lsb
        return word

    for r in range(4):
        tables.trees[field][r] = node([padded[64 * r + 8 * k + 7] for k in range(NODE_KEYS)])
        for a in range(8):
            tables.trees[field][4 + 8 * r + a] = node([padded[64 * r + 8 * a + k] for k in range(NODE_KEYS)])
    count = len(boundaries)
    for i in range(INTERVALS):
        tables.reachable[field][i] = i <= count or i == INTERVALS - 1


def compile_rules(rules, seed=0, base=0, spread_keys=None, crowd=False, spare=True, empty_chunks=0.0):
    """Compile rules into the root, tree, record and chunk tables.

    spread_keys: keys whose first-pass reads must stay at two or fewer per bank.
    crowd: start every run on bank 0 so that the fields of a position share a bank.
    empty_chunks: chance that a summary also marks a position without a matching rule.
    """
    rng = random.Random(seed)
    numbers = [r.number for r in rules]
    if len(set(numbers)) != len(numbers) or any(not 0 <= n < RULES for n in numbers):
        raise CompileError("rule numbers must be unique and below %d" % RULES)
    tables = Tables()
    members = []
    for f in range(FIELDS):
        boundaries = field_boundaries(rules, f) if f < RANGE_FIELDS else []
        if f < RANGE_FIELDS:
            build_tree(tables, f, boundaries, rng, spare)
        members.append(interval_members(rules, f, boundaries))

    # SUMMARIES AND RUNS
    summaries = [[[0] * INTERVALS for _ in range(FIELDS)] for _ in range(SLICES)]
    runs = [[[()] * INTERVALS for _ in range(FIELDS)] for _ in range(SLICES)]
    for s in range(SLICES):
        for f in range(FIELDS):
            cache = {}
            for i in range(INTERVALS):
                bits = (members[f][i] >> (RULES_PER_SLICE * s)) & ((1 << RULES_PER_SLICE) - 1)
                if bits not in cache:
                    summary = 0
                    run = []
                    for c in range(POSITIONS):
                        chunk = (bits >> (RULES_PER_POSITION * c)) & CHUNK_MASK
                        if chunk or (empty_chunks and rng.random() < empty_chunks):
                            summary |= 1 << c
                            run.append(chunk)
                    cache[bits] = (summary, tuple(run))
                summaries[s][f][i], runs[s][f][i] = cache[bits]

    # KEYS THAT NEED SPREAD READS
    users = {}
    key_runs = []
    if spread_keys:
        for index, key in enumerate(spread_keys):
            values = split_key(key)
            chosen = [tables.interval(f, values[f]) for f in range(FIELDS)]
            key_runs.append(chosen)
            for f in range(FIELDS):
                users.setdefault((f, chosen[f]), []).append(index)

    # CHUNK PLACEMENT
    pointers = [[[None] * INTERVALS for _ in range(FIELDS)] for _ in range(SLICES)]
    for s in range(SLICES):
        store = ChunkStore(base)
        placed = {}
        # The protocol run is shared by most keys, so it goes first.
        for f in (4, 0, 1, 2, 3):
            order = list(range(INTERVALS))
            if f < RANGE_FIELDS:
                order = [i for i in order if tables.reachable[f][i]] + [i for i in order if not tables.reachable[f][i]]
            for i in order:
                run = runs[s][f][i]
                if not run:
                    pointers[s][f][i] = rng.randrange(CHUNKS)
                    continue
                if (f, run) in placed and not (spread_keys and (f, i) in users):
                    pointers[s][f][i] = placed[(f, run)]
                    continue
                if spread_keys and (f, i) in users:
                    start = place_spread(store, s, f, i, run, users[(f, i)], key_runs, summaries[s], pointers[s])
                elif crowd:
                    pad = (-(store.base + len(store.slots))) % BANKS
                    start = store.place(f, run, pad, share=False)
                else:
                    found = store.find(f, run)
                    start = found[0] if found else store.place(f, run)
                pointers[s][f][i] = store.address(start)
                placed.setdefault((f, run), store.address(start))
        for index, chunk in enumerate(store.slots):
            if chunk is not None:
                tables.chunks[s][store.address(index)] = chunk

    # RECORDS
    for f in range(FIELDS):
        for i in range(INTERVALS):
            record = 0
            for s in range(SLICES):
                word = summaries[s][f][i] | (pointers[s][f][i] << 8)
                if spare:
                    word |= rng.getrandbits(13) << 19
                record |= word << (32 * s)
            tables.records[f][i] = record

    if spread_keys:
        for key in spread_keys:
            if tables.bank_load(key) > 2:
                raise CompileError("key %x reads a bank more than twice" % key)
    return tables


def place_spread(store, s, f, i, run, key_indexes, key_runs, summaries, pointers):
    """Place a run where the keys that read it load no bank more than twice."""

    def cost(start):
        worst = 0
        spread = 0
        for index in key_indexes:
            chosen = key_runs[index]
            load = [0] * BANKS
            surviving = 0xFF
            for g in range(FIELDS):
                surviving &= summaries[g][chosen[g]]
            positions = [c for c in range(POSITIONS) if surviving >> c & 1][:LANES]
            for g in range(FIELDS):
                pointer = store.address(start) if g == f else pointers[g][chosen[g]]
                if pointer is None:
                    continue
                for c in positions:
                    rank = popcount(summaries[g][chosen[g]] & ((1 << c) - 1))
                    load[(pointer + rank) % BANKS] += 1
            worst = max(worst, max(load))
            spread += sum(n * n for n in load)
        return max(worst, 2), spread

    candidates = [(cost(start), 0, start, None, True) for start in store.find(f, run)]
    end = len(store.slots)
    shared = store.overlap(f, run)
    if shared:
        candidates.append((cost(end - shared), len(run) - shared, end - shared, 0, True))
    for pad in range(BANKS):
        candidates.append((cost(end + pad), len(run) + pad, end + pad, pad, False))
    candidates.sort(key=lambda item: (item[0], item[1]))
    _, _, start, pad, share = candidates[0]
    if pad is None:
        return start
    return store.place(f, run, pad, share=share)
