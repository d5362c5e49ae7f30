#!/usr/bin/env python3
"""Serial test vectors for the flow engine testbench"""

import copy
import pathlib
import random
import sys

import flow_model as fm

# Line kinds
KIND_REQUEST = 0x01
KIND_RECORD = 0x02
KIND_RESPOND = 0x03
KIND_END = 0x04
KIND_NAME = 0x05
KIND_CORE_RESET = 0x06
KIND_HOST_RESET = 0x07
KIND_FINISH = 0xFF

LATENCY = 9
SETTLE = 40
SEED = 20250101


class Scheduler:
    """Admission cycles of a short burst, from the stall rules of the interface"""

    def __init__(self, requests):
        self.requests = requests

    def branches(self):
        found = []
        self.explore(0, {}, found)
        return found

    def explore(self, cycle, admitted, found):
        if len(admitted) == len(self.requests):
            found.append(dict(admitted))
            return
        if cycle > 400:
            raise RuntimeError("burst does not drain")

        # head request of each pipe and the cycle it reaches the hash register
        heads = []
        for pipe in (0, 1):
            previous = None
            for number, request in enumerate(self.requests):
                if request["pipe"] != pipe:
                    continue
                if number in admitted:
                    previous = admitted[number]
                    continue
                ready = request["offset"] + 2
                if previous is not None:
                    ready = max(ready, previous + 1)
                if ready <= cycle:
                    heads.append(number)
                break

        # requests that may go in this cycle, each on its own
        allowed = [number for number in heads if self.admissible(number, cycle, admitted)]
        choices = []
        if len(allowed) == 2:
            first, second = allowed
            if self.conflict(first, second):
                choices = [[first], [second]]
            else:
                choices = [[first, second]]
        else:
            choices = [allowed]
        for choice in choices:
            branch = dict(admitted)
            for number in choice:
                branch[number] = cycle
            self.explore(cycle + 1, branch, found)

    def shard(self, number):
        request = self.requests[number]
        if request["op"] == fm.CONFIG:
            return None
        return fm.shard_of(fm.hash_key(request["key"]))

    def rmw(self, number):
        return self.requests[number]["op"] in (fm.INSERT, fm.DELETE)

    def admissible(self, number, cycle, admitted):
        shard = self.shard(number)
        if shard is None:
            return True
        for other, other_cycle in admitted.items():
            if not self.rmw(other) or self.shard(other) != shard:
                continue
            if other_cycle == cycle - 4:
                return False
            if self.rmw(number) and other_cycle == cycle - 1:
                return False
        return True

    def conflict(self, first, second):
        if self.rmw(first) and self.rmw(second):
            return True
        shard = self.shard(first)
        return shard is not None and shard == self.shard(second)


class CaseWriter:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.solver = fm.KeySolver()
        self.engine = fm.Engine()
        self.host = fm.HostMemory()
        self.lines = []
        self.tag = 0
        self.used = set()
        self.cycle = 1000
        self.steps = 0
        self.cycles_since_epoch = 0
        self.last_results = []

    # Flows with chosen hash fields

    def flow(self, shard=None, indices=None, fp=None):
        while True:
            chosen_shard = self.rng.randrange(fm.SHARDS) if shard is None else shard
            chosen = [self.rng.randrange(fm.BUCKETS) for _ in range(fm.SUBTABLES)]
            if indices is not None:
                chosen = [value if value is not None else chosen[sub] for sub, value in enumerate(indices)]
            chosen_fp = self.rng.randrange(1 << 16) if fp is None else fp
            if fp is None and (chosen_shard, chosen_fp) in self.used:
                continue
            self.used.add((chosen_shard, chosen_fp))
            flow_hash = fm.make_hash(chosen_shard, chosen, chosen_fp)
            return self.solver.key_for(flow_hash, self.rng)

    def backend(self):
        return self.rng.randrange(1, 1 << 12)

    # Vector lines

    def line(self, kind, body):
        self.lines.append(f"{(kind << 248) | body:064x}")

    def name(self, text):
        print(f"case {text}")
        data = text.encode("ascii")[:31].ljust(31, b" ")
        self.line(KIND_NAME, int.from_bytes(data, "big"))

    def core_reset(self, hold=20):
        self.line(KIND_CORE_RESET, hold)
        self.engine.reset_core()
        self.cycle += 1000
        self.cycles_since_epoch = 0

    def host_reset(self, hold=6):
        self.line(KIND_HOST_RESET, hold)
        self.engine.reset_host()
        self.cycle += 1000

    def step(self, requests, responses=(), settle=SETTLE):
        """Offers a burst, then sends responses; returns the results in request order"""
        for number, request in enumerate(requests):
            request.setdefault("backend", 0)
            request.setdefault("offset", 0)
            request["tag"] = self.tag
            request["number"] = number
            self.tag = (self.tag + 1) & 0xFF

        # admission cycles of every order the arbiter may choose
        outcomes = []
        for branch in Scheduler(requests).branches():
            engine = copy.deepcopy(self.engine)
            ordered = sorted(range(len(requests)), key=lambda number: (branch[number], requests[number]["pipe"]))
            operations = [(self.cycle + branch[number], requests[number]["op"], requests[number]["key"],
                           requests[number]["backend"]) for number in ordered]
            results = engine.run(operations)
            by_request = [None] * len(requests)
            for position, number in enumerate(ordered):
                by_request[number] = results[position]
            outcomes.append((branch, engine, by_request, engine.take_records()))
        branch, engine, results, records = outcomes[0]
        group = set()
        unordered = set()
        for other in outcomes[1:]:
            if other[3] != records:
                # records that only change places are matched as a set, if the host ends the same
                if sorted(other[3]) != sorted(records) or self.host_after(other[3]) != self.host_after(records):
                    raise RuntimeError("records depend on the arbiter's choice")
                unordered |= {position for position in range(len(records)) if other[3][position] != records[position]}
            group |= {number for number in range(len(requests)) if other[2][number] != results[number]}
        if unordered:
            unordered = set(range(min(unordered), max(unordered) + 1))
        if group:
            # results that only swap between two requests are matched in admission order
            for option in outcomes:
                ranked = sorted(group, key=lambda number: option[0][number])
                if [option[2][number] for number in ranked] != [results[number] for number in
                                                               sorted(group, key=lambda number: branch[number])]:
                    raise RuntimeError("burst outcome depends on the arbiter's choice")
        self.engine = engine

        # requests with their expected results and latency range
        for number, request in enumerate(requests):
            latencies = [option[0][number] + fm.RESULT_DELAY - request["offset"] for option in outcomes]
            result = results[number]
            in_group = 1 if number in group else 0
            rank = sorted(group, key=lambda member: branch[member]).index(number) if in_group else 0
            body = (in_group << 66) | (rank << 62) | (request["pipe"] << 240) | (request["offset"] << 224) | (request["op"] << 222)
            body |= (request["key"] << 118) | (request["backend"] << 106) | (request["tag"] << 98)
            body |= (result.hit << 97) | (result.backend << 85) | (result.status << 83)
            body |= (min(latencies) << 75) | (max(latencies) << 67)
            self.line(KIND_REQUEST, body)
        self.deliver(records, unordered)

        # host responses and what their promotions send back
        for response in responses:
            self.respond(**response)

        self.line(KIND_END, settle)
        self.steps += 1
        span = 80 + settle + 10 * len(requests)
        self.cycle += 1000
        self.cycles_since_epoch += span
        self.last_results = results
        return results

    def host_after(self, records):
        host = copy.deepcopy(self.host)
        for record in records:
            host.apply(record)
        return host.flows

    def deliver(self, records, unordered=()):
        for position, record in enumerate(records):
            is_read = 1 if fm.record_kind(record) == fm.RECORD_READ else 0
            in_set = 1 if position in unordered else 0
            self.line(KIND_RECORD, (in_set << 241) | (is_read << 240) | record)
            self.host.apply(record)

    def respond(self, key=None, flow_hash=None, found=None, backend=None, generation_offset=0):
        flow_hash = fm.hash_key(key) if flow_hash is None else flow_hash
        if found is None:
            found, backend = self.host.answer(flow_hash)
        backend = backend or 0
        body = (found << 240) | (backend << 228) | ((generation_offset & 0xFF) << 220) | flow_hash
        self.line(KIND_RESPOND, body)
        self.engine.respond(self.cycle, flow_hash, found, backend, generation_offset)
        self.cycle += 100
        self.deliver(self.engine.take_records())

    def end(self, settle=SETTLE):
        self.line(KIND_END, settle)
        self.cycle += 1000
        self.cycles_since_epoch += 100 + settle

    def drain(self):
        # answer every read still waiting, one at a time
        for entry in list(self.engine.tracker):
            if entry is not None:
                self.answer(flow_hash=entry.hash)

    def answer(self, **response):
        self.respond(**response)
        self.end()

    def single(self, op, key, backend=0, pipe=0, responses=(), settle=SETTLE):
        return self.step([dict(pipe=pipe, op=op, key=key, backend=backend)], responses, settle)[0]

    def config(self, address, data, pipe=0, extra=0):
        key = (extra << 40) | ((data & 0xFFFFFFFF) << 8) | address
        return self.single(fm.CONFIG, key, pipe=pipe)

    def keep_epoch(self):
        # rewrite EPOCH so that no sweep starts during the serial run
        if self.cycles_since_epoch > 40000:
            self.config(fm.CFG_EPOCH, fm.EPOCH_MIN)
            self.cycles_since_epoch = 0

    def finish(self, path, generator):
        self.line(KIND_FINISH, 0)
        header = [
            f"// Flow engine serial test vectors, generated by {generator}; do not edit",
            "// One 256-bit word per line: [255:248] kind, fields as the generator writes them",
        ]
        path.write_text("\n".join(header + self.lines) + "\n")


# Cases

def case_basic(writer):
    writer.name("basic operations")
    flow = writer.flow()
    first, second = writer.backend(), writer.backend()
    results = [
        writer.single(fm.LOOKUP, flow),
        writer.single(fm.INSERT, flow, first),
        writer.single(fm.LOOKUP, flow, pipe=1),
        writer.single(fm.INSERT, flow, second, pipe=1),
        writer.single(fm.LOOKUP, flow),
        writer.single(fm.DELETE, flow),
        writer.single(fm.LOOKUP, flow),
        writer.single(fm.DELETE, flow, pipe=1),
    ]
    expected = [(0, 0, 0), (0, 0, 0), (1, first, 0), (1, first, 0), (1, second, 0), (1, second, 0),
                (0, 0, 0), (0, 0, 0)]
    if [(item.hit, item.backend, item.status) for item in results] != expected:
        raise RuntimeError(f"model disagrees with the operation table: {results}")


def case_placement(writer):
    writer.name("placement and eviction")
    shard = 5
    indices = [17, 200, 3, 128]
    flows = [writer.flow(shard, indices) for _ in range(10)]
    for flow in flows[:8]:
        writer.single(fm.INSERT, flow, writer.backend())
    expected = [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (1, 1), (2, 1), (3, 1)]
    for flow, (sub, slot) in zip(flows, expected):
        entry = writer.engine.table[shard][sub][indices[sub]][slot]
        if fm.entry_fp(entry) != fm.fp_of(fm.hash_key(flow)):
            raise RuntimeError("placement order differs from the interface")

    # all eight candidates valid with age 0: the first one goes
    result = writer.single(fm.INSERT, flows[8], writer.backend())
    if result.status != fm.STATUS_EVICTED:
        raise RuntimeError("full candidates did not evict")
    writer.single(fm.LOOKUP, flows[0])
    writer.single(fm.LOOKUP, flows[8], pipe=1)

    # a hole in slot 0 is filled before slot 1
    writer.single(fm.DELETE, flows[4])
    writer.single(fm.DELETE, flows[8])
    writer.single(fm.INSERT, flows[9], writer.backend())
    writer.single(fm.INSERT, flows[0], writer.backend(), pipe=1)
    for flow in flows:
        writer.single(fm.LOOKUP, flow, pipe=writer.rng.randrange(2))


def case_churn(writer, count):
    writer.name("churn in a small index space")
    writer.config(fm.CFG_CONTROL, 1)
    shards = [1, 6]
    flows = [writer.flow(writer.rng.choice(shards), [writer.rng.randrange(3) for _ in range(4)])
             for _ in range(64)]
    for _ in range(count):
        flow = writer.rng.choice(flows)
        op = writer.rng.choices([fm.INSERT, fm.LOOKUP, fm.DELETE], [5, 4, 1])[0]
        result = writer.single(op, flow, writer.backend(), pipe=writer.rng.randrange(2), settle=12)
        if result.status == fm.STATUS_READ:
            writer.answer(key=flow)
        writer.keep_epoch()


def case_bursts(writer):
    writer.name("back-to-back on one bucket")
    shard = 2
    indices = [9, 9, 9, 9]
    group = [writer.flow(shard, indices) for _ in range(12)]
    other = writer.flow(3)

    # fill seven slots, leaving one free
    for flow in group[:7]:
        writer.single(fm.INSERT, flow, writer.backend())

    # two inserts one cycle apart: the second sees the first's write
    writer.step([dict(pipe=0, offset=0, op=fm.INSERT, key=group[7], backend=writer.backend()),
                 dict(pipe=0, offset=1, op=fm.INSERT, key=group[8], backend=writer.backend())])
    writer.step([dict(pipe=0, offset=0, op=fm.INSERT, key=group[9], backend=writer.backend()),
                 dict(pipe=1, offset=1, op=fm.INSERT, key=group[10], backend=writer.backend())])

    # lookups 1 to 5 cycles after an insert of the same flow
    for gap in range(1, 6):
        flow = group[gap % len(group)]
        backend = writer.backend()
        writer.step([dict(pipe=0, offset=0, op=fm.INSERT, key=flow, backend=backend),
                     dict(pipe=1, offset=gap, op=fm.LOOKUP, key=flow)])

    # insert then delete, delete then lookup, delete then insert
    for gap in (1, 2, 3):
        flow = group[11]
        writer.step([dict(pipe=0, offset=0, op=fm.INSERT, key=flow, backend=writer.backend()),
                     dict(pipe=1, offset=gap, op=fm.DELETE, key=flow)])
        writer.step([dict(pipe=1, offset=0, op=fm.DELETE, key=group[gap]),
                     dict(pipe=0, offset=gap, op=fm.LOOKUP, key=group[gap])])
        writer.step([dict(pipe=0, offset=0, op=fm.DELETE, key=group[gap + 3]),
                     dict(pipe=0, offset=1, op=fm.INSERT, key=group[gap + 3], backend=writer.backend())])

    # read-modify-writes at k, k+2 and k+3, and a lookup stalled by the write cycle
    writer.step([dict(pipe=0, offset=0, op=fm.INSERT, key=group[0], backend=writer.backend()),
                 dict(pipe=1, offset=2, op=fm.INSERT, key=group[1], backend=writer.backend()),
                 dict(pipe=0, offset=3, op=fm.DELETE, key=group[2]),
                 dict(pipe=1, offset=4, op=fm.LOOKUP, key=group[2])])
    writer.step([dict(pipe=0, offset=0, op=fm.INSERT, key=group[4], backend=writer.backend()),
                 dict(pipe=1, offset=4, op=fm.LOOKUP, key=group[4]),
                 dict(pipe=0, offset=1, op=fm.LOOKUP, key=other)])

    # both pipes on one shard, and both pipes inserting in one cycle
    writer.step([dict(pipe=0, offset=0, op=fm.LOOKUP, key=group[5]),
                 dict(pipe=1, offset=0, op=fm.LOOKUP, key=group[6])])
    writer.step([dict(pipe=0, offset=0, op=fm.INSERT, key=other, backend=writer.backend()),
                 dict(pipe=1, offset=0, op=fm.INSERT, key=writer.flow(4), backend=writer.backend())])
    for flow in group:
        writer.single(fm.LOOKUP, flow, pipe=1)


def case_config(writer):
    writer.name("configuration writes")
    absent = writer.flow()

    # reads stay off until CONTROL bit 0 is set, other bits are ignored
    writer.single(fm.LOOKUP, absent)
    writer.config(fm.CFG_CONTROL, 0xFFFFFFFE)
    writer.single(fm.LOOKUP, absent)
    writer.config(0x02, 1)
    writer.config(0x81, 1)
    writer.single(fm.LOOKUP, absent)
    writer.config(fm.CFG_CONTROL, 1, extra=0x123456789ABCDEF)
    result = writer.single(fm.LOOKUP, absent)
    if result.status != fm.STATUS_READ:
        raise RuntimeError("reads not enabled")
    writer.answer(key=absent, found=0)

    # both pipes in one cycle: pipe 1's value remains
    def both(first, second):
        writer.step([dict(pipe=0, offset=0, op=fm.CONFIG, key=(first << 8) | fm.CFG_CONTROL),
                     dict(pipe=1, offset=0, op=fm.CONFIG, key=(second << 8) | fm.CFG_CONTROL)])

    both(1, 0)
    writer.single(fm.LOOKUP, writer.flow())
    both(0, 1)
    result = writer.single(fm.LOOKUP, absent, pipe=1)
    writer.answer(key=absent, found=0)

    # a lookup reads CONTROL when its result is formed
    writer.config(fm.CFG_CONTROL, 0)
    late = writer.flow()
    writer.step([dict(pipe=0, offset=0, op=fm.LOOKUP, key=late),
                 dict(pipe=0, offset=1, op=fm.CONFIG, key=(1 << 8) | fm.CFG_CONTROL)])
    writer.answer(key=late, found=0)
    writer.step([dict(pipe=1, offset=0, op=fm.LOOKUP, key=late),
                 dict(pipe=0, offset=2, op=fm.CONFIG, key=(0 << 8) | fm.CFG_CONTROL)])
    writer.config(fm.CFG_EPOCH, 1000, pipe=1)
    writer.config(fm.CFG_CONTROL, 1, pipe=1)
    writer.drain()


def fill_candidates(writer, flow, count):
    """Inserts flows that share every bucket index of flow, so they take its free candidates"""
    flow_hash = fm.hash_key(flow)
    shard = fm.shard_of(flow_hash)
    indices = [fm.index_of(flow_hash, sub) for sub in range(fm.SUBTABLES)]
    fillers = [writer.flow(shard, indices) for _ in range(count)]
    for filler in fillers:
        writer.single(fm.INSERT, filler, writer.backend(), pipe=writer.rng.randrange(2), settle=12)
    return fillers


def case_promotion(writer):
    writer.name("demotion and promotion")
    writer.config(fm.CFG_CONTROL, 1)
    shard = 7
    indices = [40, 41, 42, 43]
    group = [writer.flow(shard, indices) for _ in range(9)]
    for flow in group:
        writer.single(fm.INSERT, flow, writer.backend())

    # the evicted flow is read back from the host and promoted, evicting another
    evicted = group[0]
    result = writer.single(fm.LOOKUP, evicted)
    if result.status != fm.STATUS_READ:
        raise RuntimeError("evicted flow did not start a read")
    writer.answer(key=evicted)
    writer.single(fm.LOOKUP, evicted, pipe=1)
    writer.single(fm.LOOKUP, group[1])

    # a promoted flow goes to a free slot when one exists
    writer.single(fm.DELETE, group[3])
    result = writer.single(fm.LOOKUP, group[8], pipe=1)
    if result.status != fm.STATUS_READ:
        raise RuntimeError("flow evicted by the promotion did not start a read")
    writer.answer(key=group[8])
    for flow in group:
        writer.single(fm.LOOKUP, flow, pipe=writer.rng.randrange(2))

    # the host answers a read of an unknown flow with found = 0
    unknown = writer.flow()
    writer.single(fm.LOOKUP, unknown)
    writer.answer(key=unknown)
    result = writer.single(fm.LOOKUP, unknown, pipe=1)
    if result.status != fm.STATUS_READ:
        raise RuntimeError("found = 0 did not free the entry")
    writer.answer(key=unknown)

    # a deleted flow is gone from the host too
    writer.single(fm.DELETE, evicted)
    writer.single(fm.LOOKUP, evicted)
    writer.answer(key=evicted)
    writer.single(fm.LOOKUP, evicted)
    writer.drain()


def case_races(writer):
    writer.name("tracker races")
    writer.config(fm.CFG_CONTROL, 1)

    # lookup misses, then an insert of the flow before the response
    flow = writer.flow()
    writer.single(fm.LOOKUP, flow)
    writer.single(fm.INSERT, flow, 0x111, pipe=1)
    writer.answer(key=flow, found=1, backend=0x222)
    result = writer.single(fm.LOOKUP, flow)
    if (result.hit, result.backend) != (1, 0x111):
        raise RuntimeError("stale promotion was applied")

    # insert admitted 1 to 6 cycles after the lookup: no read
    for gap in range(1, 8):
        flow = writer.flow()
        pipe = gap % 2
        results = writer.step([dict(pipe=0, offset=0, op=fm.LOOKUP, key=flow),
                               dict(pipe=pipe, offset=gap, op=fm.INSERT, key=flow, backend=writer.backend())])
        if results[0].status == fm.STATUS_READ:
            writer.answer(key=flow, found=1, backend=0x333)
        writer.single(fm.LOOKUP, flow, pipe=1 - pipe)

    # delete while the read is in flight
    flow = writer.flow()
    writer.single(fm.LOOKUP, flow)
    writer.single(fm.DELETE, flow)
    writer.answer(key=flow, found=1, backend=0x444)
    writer.single(fm.LOOKUP, flow, pipe=1)
    writer.answer(key=flow)

    # delete of a flow, then a lookup of it: the host sees the delete record first
    flow = writer.flow()
    writer.single(fm.INSERT, flow, writer.backend())
    writer.step([dict(pipe=0, offset=0, op=fm.DELETE, key=flow),
                 dict(pipe=1, offset=1, op=fm.LOOKUP, key=flow)])
    writer.answer(key=flow)

    # eviction of a flow that the host confuses with the one being read
    flow = writer.flow()
    flow_hash = fm.hash_key(flow)
    shard = fm.shard_of(flow_hash)
    twin = writer.flow(shard, [fm.index_of(flow_hash, 0), None, None, None], fp=fm.fp_of(flow_hash))
    if fm.hash_key(twin) == flow_hash:
        raise RuntimeError("twin equals the flow")
    writer.single(fm.LOOKUP, flow)
    writer.single(fm.INSERT, twin, 0x555)
    twin_hash = fm.hash_key(twin)
    sub = next(sub for sub in range(4) if any(
        fm.entry_valid(entry) and fm.entry_fp(entry) == fm.fp_of(twin_hash)
        for entry in writer.engine.table[shard][sub][fm.index_of(twin_hash, sub)]))
    if sub != 0:
        raise RuntimeError("twin not placed in the shared bucket")
    fillers = fill_candidates(writer, twin, 8)
    if writer.last_results[0].status != fm.STATUS_EVICTED:
        raise RuntimeError("twin was not evicted")
    writer.answer(key=flow)
    result = writer.single(fm.LOOKUP, flow)
    if result.hit:
        raise RuntimeError("stale promotion by demotion was applied")
    writer.answer(key=flow, found=0)

    # promotion of a flow that already matches a candidate writes nothing
    flow = writer.flow()
    flow_hash = fm.hash_key(flow)
    twin = writer.flow(fm.shard_of(flow_hash), [fm.index_of(flow_hash, 0), None, None, None], fp=fm.fp_of(flow_hash))
    writer.single(fm.LOOKUP, flow)
    writer.single(fm.INSERT, twin, 0x666)
    writer.answer(key=flow, found=1, backend=0x777)
    writer.single(fm.LOOKUP, flow)
    writer.single(fm.DELETE, twin)
    result = writer.single(fm.LOOKUP, flow)
    if result.hit:
        raise RuntimeError("promotion wrote a second copy")
    writer.answer(key=flow, found=0)

    # two lookups of one absent flow in one cycle: one read
    flow = writer.flow()
    results = writer.step([dict(pipe=0, offset=0, op=fm.LOOKUP, key=flow),
                           dict(pipe=1, offset=0, op=fm.LOOKUP, key=flow)])
    if sorted(item.status for item in results) != [0, 1]:
        raise RuntimeError("duplicate misses did not start exactly one read")
    writer.answer(key=flow, found=1, backend=0x888)
    writer.single(fm.LOOKUP, flow)

    # two lookups of different absent flows in one cycle: one read a cycle, pipe 0 first
    first, second = writer.flow(0), writer.flow(1)
    writer.step([dict(pipe=0, offset=0, op=fm.LOOKUP, key=first),
                 dict(pipe=1, offset=0, op=fm.LOOKUP, key=second)])
    writer.answer(key=first, found=0)

    # a response to an answered read, and one with another generation, are dropped
    flow = writer.flow()
    writer.single(fm.LOOKUP, flow)
    writer.respond(key=flow, found=0)
    if writer.engine.tracker_count():
        raise RuntimeError("tracker not empty")
    writer.answer(key=flow, found=1, backend=0x999)
    writer.single(fm.LOOKUP, flow)
    writer.answer(key=flow, found=1, backend=0xAAA, generation_offset=1)
    writer.single(fm.LOOKUP, flow, pipe=1)
    writer.answer(key=flow, found=0)
    writer.drain()


def case_tracker_full(writer):
    writer.name("tracker full")
    writer.config(fm.CFG_CONTROL, 1)
    flows = [writer.flow() for _ in range(18)]
    for flow in flows[:16]:
        writer.single(fm.LOOKUP, flow, pipe=writer.rng.randrange(2), settle=10)
    if writer.engine.tracker_count() != 16:
        raise RuntimeError("tracker not full")
    result = writer.single(fm.LOOKUP, flows[16])
    if result.status != fm.STATUS_NONE:
        raise RuntimeError("read started on a full tracker")
    writer.answer(key=flows[3], found=0)
    writer.single(fm.LOOKUP, flows[17])
    for flow in flows[:3] + flows[4:16] + flows[17:]:
        writer.answer(key=flow, found=0)
    writer.drain()


def case_resets(writer):
    writer.name("reset of one domain")
    writer.config(fm.CFG_CONTROL, 1)
    flow = writer.flow()
    writer.single(fm.INSERT, flow, 0x123)
    waiting = writer.flow()
    writer.single(fm.LOOKUP, waiting)

    # a host reset frees the tracker and advances the generation
    writer.host_reset()
    writer.single(fm.LOOKUP, flow)
    writer.answer(key=waiting, found=1, backend=0x321)
    result = writer.single(fm.LOOKUP, waiting)
    if result.status != fm.STATUS_READ:
        raise RuntimeError("host reset did not free the tracker")
    writer.answer(key=waiting, found=0)

    # a core reset clears the table, disables reads and advances the generation
    writer.single(fm.LOOKUP, waiting)
    writer.core_reset()
    writer.single(fm.LOOKUP, flow)
    writer.config(fm.CFG_CONTROL, 1)
    writer.answer(key=waiting, found=1, backend=0x456)
    writer.single(fm.LOOKUP, flow, pipe=1)
    writer.answer(key=flow, found=0)
    result = writer.single(fm.LOOKUP, waiting)
    if result.status != fm.STATUS_READ:
        raise RuntimeError("late response after a core reset was taken")
    writer.answer(key=waiting, found=0)
    writer.drain()


def case_aliases(writer):
    writer.name("flows that share a fingerprint")
    shard = 6
    while True:
        fp = writer.rng.randrange(1 << 16)
        if (shard, fp) not in writer.used:
            break

    # the first flow takes sub-table 0, and the second, whose sub-table 0 bucket is taken, the sub-table 1 bucket
    # that the first flow also reads
    first = writer.flow(shard, [60, 61, 62, 63], fp)
    blocker = writer.flow(shard, [70, 71, 72, 73])
    second = writer.flow(shard, [70, 61, 82, 83], fp)
    first_backend, second_backend, new_backend = writer.backend(), writer.backend(), writer.backend()
    for flow in (first, second, blocker):
        for sub in range(fm.SUBTABLES):
            index = fm.index_of(fm.hash_key(flow), sub)
            if any(fm.entry_valid(entry) for entry in writer.engine.table[shard][sub][index]):
                raise RuntimeError("alias buckets are not empty")
    writer.single(fm.INSERT, first, first_backend)
    writer.single(fm.INSERT, blocker, writer.backend(), pipe=1)
    writer.single(fm.INSERT, second, second_backend)
    table = writer.engine.table[shard]
    if fm.entry_fp(table[0][60][0]) != fp or fm.entry_fp(table[1][61][0]) != fp:
        raise RuntimeError("aliased flows are not in sub-tables 0 and 1")

    # both entries match the first flow, and only the first match may change
    results = [
        writer.single(fm.LOOKUP, first),
        writer.single(fm.LOOKUP, second, pipe=1),
        writer.single(fm.INSERT, first, new_backend),
        writer.single(fm.LOOKUP, second),
        writer.single(fm.LOOKUP, first, pipe=1),
        writer.single(fm.DELETE, first),
        writer.single(fm.LOOKUP, second, pipe=1),
        writer.single(fm.LOOKUP, first),
        writer.single(fm.DELETE, first, pipe=1),
        writer.single(fm.LOOKUP, second),
    ]
    expected = [(1, first_backend), (1, second_backend), (1, first_backend), (1, second_backend), (1, new_backend),
                (1, new_backend), (1, second_backend), (1, second_backend), (1, second_backend), (0, 0)]
    if [(item.hit, item.backend) for item in results] != expected:
        raise RuntimeError(f"model disagrees with the first-match rule: {results}")
    writer.drain()


def check_aging(writer):
    # ages saturate at 7, and the oldest candidate goes first once ages differ
    engine = copy.deepcopy(writer.engine)
    engine.reset_both()
    shard, indices = 4, [1, 2, 3, 4]
    flows = [writer.flow(shard, indices) for _ in range(9)]
    engine.admit(0, fm.INSERT, flows[0], 1)
    for _ in range(9):
        engine.sweep()
    for flow in flows[1:8]:
        engine.admit(0, fm.INSERT, flow, 1)
    if fm.entry_age(engine.table[shard][0][indices[0]][0]) != fm.AGE_MAX:
        raise RuntimeError("age does not saturate")
    engine.sweep()
    engine.take_records()
    engine.admit(0, fm.INSERT, flows[8], 1)
    record = engine.take_records()[0]
    if fm.record_kind(record) != fm.RECORD_REPLACE:
        raise RuntimeError("evicting insert sent no replacement record")
    if fm.record_evicted_fp(record) != fm.fp_of(fm.hash_key(flows[0])):
        raise RuntimeError("eviction did not take the oldest entry")


def main():
    root = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ".")
    writer = CaseWriter(SEED)
    check_aging(CaseWriter(SEED + 1))
    case_basic(writer)
    case_placement(writer)
    case_bursts(writer)
    case_config(writer)
    case_promotion(writer)
    case_races(writer)
    case_tracker_full(writer)
    case_churn(writer, 300)
    case_resets(writer)
    case_aliases(writer)
    path = root / "tests" / "cases" / "serial.hex"
    writer.finish(path, "model/gen_cases.py")
    print(f"wrote {len(writer.lines)} lines, {writer.steps} steps to {path}")


if __name__ == "__main__":
    main()
