"""Flow engine reference model"""

from flow_h3 import H3_MASK, HASH_BITS, KEY_BITS

SHARDS = 8
SUBTABLES = 4
BUCKETS = 256
SLOTS = 2
FP_MASK = 0xFFFF
BACKEND_MASK = 0xFFF
AGE_MAX = 7
TRACKER_ENTRIES = 16
VICTIM_SLOTS = 16
EPOCH_MIN = 65536
RESULT_DELAY = 7
FORM_DELAY = 6

LOOKUP, INSERT, DELETE, CONFIG = 0, 1, 2, 3
STATUS_NONE, STATUS_READ, STATUS_EVICTED = 0, 1, 2
RECORD_READ, RECORD_DEMOTE, RECORD_DELETE, RECORD_REPLACE = 1, 2, 3, 4
CFG_EPOCH, CFG_CONTROL = 0x00, 0x01


# Hash and its fields

def hash_key(key):
    value = 0
    for bit, mask in enumerate(H3_MASK):
        value |= (bin(key & mask).count("1") & 1) << bit
    return value


def shard_of(flow_hash):
    return flow_hash & 0x7


def index_of(flow_hash, sub):
    return (flow_hash >> (3 + 8 * sub)) & 0xFF


def fp_of(flow_hash):
    return (flow_hash >> 35) & FP_MASK


def make_hash(shard, indices, fp):
    value = shard | (fp << 35)
    for sub, index in enumerate(indices):
        value |= index << (3 + 8 * sub)
    return value


class KeySolver:
    """Finds keys with a chosen hash, since H3 is linear over GF(2)"""

    def __init__(self):
        rows = list(H3_MASK)
        combos = [1 << bit for bit in range(HASH_BITS)]
        self.pivots = []
        rank = 0
        for column in range(KEY_BITS):
            found = None
            for row in range(rank, HASH_BITS):
                if rows[row] >> column & 1:
                    found = row
                    break
            if found is None:
                continue
            rows[rank], rows[found] = rows[found], rows[rank]
            combos[rank], combos[found] = combos[found], combos[rank]
            for row in range(HASH_BITS):
                if row != rank and rows[row] >> column & 1:
                    rows[row] ^= rows[rank]
                    combos[row] ^= combos[rank]
            self.pivots.append(column)
            rank += 1
        if rank != HASH_BITS:
            raise ValueError("H3 matrix is not of full rank")
        self.combos = combos

    def key_for(self, flow_hash, rng):
        # start from a random key and correct its pivot bits
        key = rng.getrandbits(KEY_BITS)
        error = hash_key(key) ^ flow_hash
        for row, column in enumerate(self.pivots):
            if bin(self.combos[row] & error).count("1") & 1:
                key ^= 1 << column
        return key


# Entries and records

def make_entry(fp, backend, age=0):
    return (1 << 31) | (fp << 15) | (backend << 3) | age


def entry_valid(entry):
    return entry >> 31 & 1


def entry_fp(entry):
    return entry >> 15 & FP_MASK


def entry_backend(entry):
    return entry >> 3 & BACKEND_MASK


def entry_age(entry):
    return entry & 0x7


def read_record(tag, flow_hash):
    return (RECORD_READ << 124) | (flow_hash << 12) | tag


def demotion_record(shard, sub, index, fp, backend):
    partial = shard | (index << (3 + 8 * sub)) | (fp << 35)
    return (RECORD_DEMOTE << 124) | (backend << 66) | (sub << 64) | (partial << 12)


def delete_record(flow_hash):
    return (RECORD_DELETE << 124) | (flow_hash << 12)


def replacement_record(flow_hash, sub, backend, fp):
    return (RECORD_REPLACE << 124) | (fp << 78) | (backend << 66) | (sub << 64) | (flow_hash << 12)


def record_kind(record):
    return record >> 124


def record_hash(record):
    return record >> 12 & ((1 << HASH_BITS) - 1)


def record_evicted_fp(record):
    # the evicted entry's fingerprint, from a demotion's hash or a replacement's own field
    if record_kind(record) == RECORD_REPLACE:
        return record >> 78 & FP_MASK
    return fp_of(record_hash(record))


class Result:
    def __init__(self, hit=0, backend=0, status=STATUS_NONE):
        self.hit = hit
        self.backend = backend
        self.status = status
        self.blocked = False

    def __eq__(self, other):
        return (self.hit, self.backend, self.status) == (other.hit, other.backend, other.status)

    def __repr__(self):
        return f"Result(hit={self.hit}, backend={self.backend:#x}, status={self.status})"


class TrackerEntry:
    def __init__(self, flow_hash, generation):
        self.hash = flow_hash
        self.generation = generation
        self.stale = False
        self.responded = False
        self.backend = 0


class Engine:
    """Transaction-level engine: operations are applied in admission order"""

    def __init__(self):
        self.host_up = True
        self.reset_both()

    # Resets

    def clear_core(self):
        self.table = [[[[0, 0] for _ in range(BUCKETS)] for _ in range(SUBTABLES)] for _ in range(SHARDS)]
        self.control = 0
        self.epoch = EPOCH_MIN
        self.tracker = [None] * TRACKER_ENTRIES
        self.forming = []

    def reset_core(self):
        # the outbound queue keeps its records through a core reset alone
        self.clear_core()
        self.generation = (self.generation + 1) & 0xFF

    def reset_host(self):
        self.tracker = [None] * TRACKER_ENTRIES
        self.generation = (self.generation + 1) & 0xFF

    def reset_both(self):
        self.clear_core()
        self.records = []
        self.generation = 0

    # Table functions

    def candidates(self, flow_hash):
        shard = shard_of(flow_hash)
        for sub in range(SUBTABLES):
            index = index_of(flow_hash, sub)
            for slot in range(SLOTS):
                yield sub, index, slot, self.table[shard][sub][index][slot]

    def first_match(self, flow_hash):
        fp = fp_of(flow_hash)
        for sub, index, slot, entry in self.candidates(flow_hash):
            if entry_valid(entry) and entry_fp(entry) == fp:
                return sub, index, slot, entry
        return None

    def place(self, flow_hash, backend, cycle, insert=False):
        # fewest valid entries first, lowest sub-table on ties
        shard = shard_of(flow_hash)
        best = None
        for sub in range(SUBTABLES):
            index = index_of(flow_hash, sub)
            used = sum(entry_valid(entry) for entry in self.table[shard][sub][index])
            if best is None or used < best[0]:
                best = (used, sub, index)
        used, sub, index = best
        new_entry = make_entry(fp_of(flow_hash), backend)
        if used < SLOTS:
            bucket = self.table[shard][sub][index]
            slot = 0 if not entry_valid(bucket[0]) else 1
            bucket[slot] = new_entry
            if insert:
                self.emit(cycle, 0, delete_record(flow_hash))
            return False

        # evict the oldest candidate, first in candidate order on ties
        victim = None
        for sub, index, slot, entry in self.candidates(flow_hash):
            if victim is None or entry_age(entry) > entry_age(victim[3]):
                victim = (sub, index, slot, entry)
        sub, index, slot, entry = victim
        self.table[shard][sub][index][slot] = new_entry
        if insert:
            self.emit(cycle, 0, replacement_record(flow_hash, sub, entry_backend(entry), entry_fp(entry)))
        else:
            self.emit(cycle, 0, demotion_record(shard, sub, index, entry_fp(entry), entry_backend(entry)))
        self.mark_demotion(shard, sub, index, entry_fp(entry))
        return True

    def mark_hash(self, flow_hash):
        for entry in self.tracker:
            if entry is not None and entry.hash == flow_hash:
                entry.stale = True

    def mark_demotion(self, shard, sub, index, fp):
        for entry in self.tracker:
            if entry is None:
                continue
            if shard_of(entry.hash) == shard and fp_of(entry.hash) == fp and index_of(entry.hash, sub) == index:
                entry.stale = True

    def emit(self, cycle, order, record):
        # records join the outbound queue at admission + 6, before reads of that cycle
        self.records.append((cycle + FORM_DELAY, order, len(self.records), record))

    # Operations at admission

    def admit(self, cycle, op, key, backend=0):
        flow_hash = hash_key(key)
        if op == CONFIG:
            address = key & 0xFF
            data = key >> 8 & 0xFFFFFFFF
            if address == CFG_EPOCH:
                self.epoch = max(data, EPOCH_MIN)
            elif address == CFG_CONTROL:
                self.control = data & 1
            return Result()

        match = self.first_match(flow_hash)
        hit = 1 if match else 0
        old_backend = entry_backend(match[3]) if match else 0
        if op == LOOKUP:
            result = Result(hit, old_backend)
            self.forming.append((cycle, flow_hash, result))
            return result

        self.mark_hash(flow_hash)
        for pending_cycle, pending_hash, pending in self.forming:
            if pending_hash == flow_hash:
                pending.blocked = True
        shard = shard_of(flow_hash)
        if op == INSERT:
            if match:
                sub, index, slot, entry = match
                self.table[shard][sub][index][slot] = make_entry(fp_of(flow_hash), backend)
                self.emit(cycle, 0, delete_record(flow_hash))
                return Result(hit, old_backend)
            evicted = self.place(flow_hash, backend, cycle, insert=True)
            return Result(0, 0, STATUS_EVICTED if evicted else STATUS_NONE)
        if op == DELETE:
            if match:
                sub, index, slot, entry = match
                self.table[shard][sub][index][slot] = 0
            self.emit(cycle, 0, delete_record(flow_hash))
            return Result(hit, old_backend)
        raise ValueError(f"unknown operation {op}")

    def form(self, cycle):
        # lookups form their result 6 cycles after admission, pipe order
        started = False
        remaining = []
        for admitted, flow_hash, result in self.forming:
            if admitted + FORM_DELAY != cycle:
                remaining.append((admitted, flow_hash, result))
                continue
            if result.hit or started or result.blocked:
                continue
            if not (self.control and self.host_up):
                continue
            if any(entry is not None and entry.hash == flow_hash for entry in self.tracker):
                continue
            if None not in self.tracker:
                continue
            index = self.tracker.index(None)
            self.tracker[index] = TrackerEntry(flow_hash, self.generation)
            result.status = STATUS_READ
            started = True
            self.records.append((cycle, 1, len(self.records), read_record(self.generation << 4 | index, flow_hash)))
        self.forming = remaining

    def promote(self, cycle, flow_hash, backend):
        if self.first_match(flow_hash):
            return
        self.place(flow_hash, backend, cycle)

    def run(self, operations):
        """Applies (cycle, operation, key, backend) in admission order, pipe 0 first in a cycle"""
        results = [None] * len(operations)
        order = sorted(range(len(operations)), key=lambda number: operations[number][0])
        if not order:
            return results
        first = operations[order[0]][0]
        last = operations[order[-1]][0] + FORM_DELAY
        position = 0
        for cycle in range(first, last + 1):
            while position < len(order) and operations[order[position]][0] == cycle:
                number = order[position]
                _, op, key, backend = operations[number]
                results[number] = self.admit(cycle, op, key, backend)
                position += 1
            self.form(cycle)
        return results

    def respond(self, cycle, flow_hash, found, backend, generation_offset=0):
        """Applies the response to the read of flow_hash; a found one is promoted at once"""
        for index, entry in enumerate(self.tracker):
            if entry is None or entry.hash != flow_hash:
                continue
            if (entry.generation + generation_offset) & 0xFF != self.generation:
                return False
            self.tracker[index] = None
            if found and not entry.stale:
                self.promote(cycle, flow_hash, backend)
            return True
        return False

    def sweep(self):
        for shard in self.table:
            for sub in shard:
                for bucket in sub:
                    for slot, entry in enumerate(bucket):
                        if entry_valid(entry) and entry_age(entry) < AGE_MAX:
                            bucket[slot] = entry + 1

    def take_records(self):
        ordered = [item[3] for item in sorted(self.records)]
        self.records = []
        return ordered

    def tracker_count(self):
        return sum(entry is not None for entry in self.tracker)


class HostMemory:
    """The host's table of cold flows, filed by (shard, sub-table, index, fingerprint)"""

    def __init__(self):
        self.flows = {}
        self.filings = 0

    def apply(self, record):
        kind = record_kind(record)
        flow_hash = record_hash(record)
        shard = shard_of(flow_hash)
        fp = fp_of(flow_hash)
        if kind == RECORD_DEMOTE:
            sub = record >> 64 & 0x3
            backend = record >> 66 & BACKEND_MASK
            self.filings += 1
            self.flows[(shard, sub, index_of(flow_hash, sub), fp)] = (self.filings, backend)
        elif kind in (RECORD_DELETE, RECORD_REPLACE):
            for sub in range(SUBTABLES):
                self.flows.pop((shard, sub, index_of(flow_hash, sub), fp), None)
        if kind == RECORD_REPLACE:
            # the evicted entry is filed under the inserted flow's bucket of its sub-table
            sub = record >> 64 & 0x3
            backend = record >> 66 & BACKEND_MASK
            self.filings += 1
            self.flows[(shard, sub, index_of(flow_hash, sub), record_evicted_fp(record))] = (self.filings, backend)

    def answer(self, flow_hash):
        # the copy filed last wins, since a flow demoted twice leaves two copies
        shard = shard_of(flow_hash)
        fp = fp_of(flow_hash)
        copies = [self.flows[place] for place in
                  ((shard, sub, index_of(flow_hash, sub), fp) for sub in range(SUBTABLES)) if place in self.flows]
        if not copies:
            return 0, 0
        return 1, max(copies)[1]
