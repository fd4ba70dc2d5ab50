"""Writes the directed scenario tests/cases/vectors.mem from the reference model."""

import random
import sys
from collections import Counter
from pathlib import Path

from model.sav_model import (
    CNT_ADDED, CNT_BAD_OP, CNT_DELETE_MISS, CNT_DELETED, CNT_REFUSED, CODE_NAMES, HOST_CODE, MASK64, MASK128,
    OP_ADD, OP_DELETE, SavModel, binary_search, bucket_of, descriptor, flow_entry, lease_event,
    range_word, verdict_code,
)

SEED = 1021
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "vectors.mem"

KIND_FLOW = 0x01
KIND_LEASE = 0x02
KIND_RANGE = 0x03
KIND_COMMIT = 0x04
KIND_DESC = 0x05
KIND_BARRIER = 0x06
KIND_COUNTERS = 0x07
KIND_END = 0xFF
KIND_NAMES = {KIND_FLOW: "FLOW", KIND_LEASE: "LEASE", KIND_RANGE: "RANGE", KIND_COMMIT: "COMMIT",
              KIND_DESC: "DESC", KIND_BARRIER: "BARRIER", KIND_COUNTERS: "COUNTERS", KIND_END: "END"}

COMMAND_LIMIT = 300
IPV4 = 4
IPV6 = 6


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.model = SavModel()
        self.records = []
        self.commands = 0
        self.codes = Counter()
        self.outcomes = Counter()
        self.next_tag = self.rng.getrandbits(20)
        self.used_keys = set()
        self.used_flows = set()

    def emit(self, kind, fields=0):
        self.records.append(kind << 248 | fields)

    # records

    def flow(self, flow, data):
        self.model.write_flow(flow, data)
        self.used_flows.add(flow)
        self.commands += 2
        self.emit(KIND_FLOW, flow << 128 | data)

    def lease(self, operation, key, modem, expect):
        event = lease_event(operation, key, modem, self.rng.getrandbits(18))
        outcome = self.model.lease(event)
        assert outcome == expect, (hex(key), outcome, expect)
        self.outcomes[outcome] += 1
        self.emit(KIND_LEASE, event)

    def range(self, group, index, low, high):
        self.model.write_range(group, index, low, high)
        self.commands += 5
        self.emit(KIND_RANGE, group << 132 | index << 128 | range_word(low, high))

    def commit(self, group, length):
        self.model.commit(group, length)
        self.commands += 1
        self.emit(KIND_COMMIT, group << 128 | length)

    def lookups(self, pairs):
        pairs = list(pairs)
        self.rng.shuffle(pairs)
        for key, flow in pairs:
            # an odd stride keeps tags unique over 2**20 lookups and toggles every tag bit
            tag = self.next_tag
            self.next_tag = (self.next_tag + 0x9E3B) & 0xFFFFF
            desc = descriptor(key, tag, flow)
            verdict = self.model.lookup(desc)
            self.codes[verdict_code(verdict)] += 1
            self.emit(KIND_DESC, verdict << 128 | desc)

    def barrier(self):
        self.emit(KIND_BARRIER)

    def counters(self):
        values = [self.model.read(a) for a in (CNT_ADDED, CNT_DELETED, CNT_REFUSED, CNT_DELETE_MISS, CNT_BAD_OP)]
        self.commands += 5
        self.emit(KIND_COUNTERS, sum(v << (32 * i) for i, v in enumerate(values)))

    # keys

    def key(self, family, bucket=None):
        while True:
            if family == IPV4:
                key = self.rng.getrandbits(32)
            else:
                key = self.rng.getrandbits(64) | 1 << (32 + self.rng.randrange(32))
            if key in self.used_keys:
                continue
            if bucket is not None and bucket_of(key) != bucket:
                continue
            if bucket is None and self.model.host_table[bucket_of(key)]:
                continue
            self.used_keys.add(key)
            return key

    def in_list(self, group, key):
        model = self.model
        select = model.active[group]
        return binary_search(model.range_lists[group][select], model.lengths[group][select], key)[0]

    def miss_key(self, group, family):
        while True:
            key = self.key(family)
            if not self.in_list(group, key):
                return key


def sorted_values(rng, count, low, high):
    values = set()
    while len(values) < count:
        values.add(rng.randrange(low, high))
    return sorted(values)


def pairs_of(values):
    return [(values[i], values[i + 1]) for i in range(0, len(values), 2)]


def full_list(rng):
    ipv4 = pairs_of(sorted_values(rng, 12, 1 << 8, 1 << 32))
    ipv6 = pairs_of(sorted_values(rng, 9, 1 << 32, 1 << 63) + sorted_values(rng, 11, 1 << 63, 1 << 64))
    ranges = ipv4 + ipv6

    # one single-address range and one pair of touching ranges
    low, _ = ranges[2]
    ranges[2] = (low, low)
    ranges[4] = (ranges[3][1] + 1, ranges[4][1])
    return ranges


def short_list(rng, count):
    values = sorted_values(rng, count * 2 - 2, 1 << 32, 1 << 64)
    return pairs_of(sorted_values(rng, 2, 1 << 8, 1 << 32) + values)


def range_sweep(rng, ranges, every_edge):
    keys = []
    for i, (low, high) in enumerate(ranges):
        keys += [low, high]
        if every_edge or i % 4 == 1:
            keys += [low - 1, high + 1]
    gaps = [(0, ranges[0][0] - 1)]
    gaps += [(ranges[i][1] + 1, ranges[i + 1][0] - 1) for i in range(len(ranges) - 1)]
    gaps.append((ranges[-1][1] + 1, MASK64))
    keys += [rng.randint(low, high) for low, high in gaps if low <= high]
    return sorted(k for k in set(keys) if 0 <= k <= MASK64)


def build(seed):
    scenario = Scenario(seed)
    rng = scenario.rng
    g16, g5, g1, g0, g_unused = rng.sample(range(64), 5)

    flow_ids = rng.sample(range(1, 8191), 40)
    flow_ids[0] = 0
    flow_ids[1] = 8191
    modems = rng.sample(range(1, 4096), len(flow_ids))

    # every flag combination
    combos = []
    for bits in range(32):
        flags = dict(valid=bits & 1, verify=bits >> 1 & 1, ipv4=bits >> 2 & 1, ipv6=bits >> 3 & 1,
                     range_search=bits >> 4 & 1)
        group = g16 if flags["range_search"] else rng.randrange(64)
        spare = rng.getrandbits(9) if bits % 3 == 0 else 0
        flow = flow_ids[bits]
        modem = modems[bits]
        scenario.flow(flow, flow_entry(modem=modem, group=group, spare=spare, **flags))
        combos.append((flow, modem))
    flow_a, modem_a = combos[31]
    flow_c, modem_c = combos[15]

    # extra flows with every flag set
    extra = {}
    for name, group, index in (("b", g16, 32), ("g5", g5, 33), ("g1", g1, 34), ("g0", g0, 35), ("unused", g_unused, 36)):
        scenario.flow(flow_ids[index], flow_entry(modem=modems[index], group=group, range_search=1))
        extra[name] = (flow_ids[index], modems[index])
    flow_b, modem_b = extra["b"]
    unwritten = flow_ids[37:40]

    # range lists
    list16 = full_list(rng)
    list5 = short_list(rng, 5)
    list1 = short_list(rng, 1)
    for group, ranges in ((g16, list16), (g5, list5), (g1, list1)):
        for index, (low, high) in enumerate(ranges):
            scenario.range(group, index, low, high)
    for group, length in ((g16, 16), (g5, 5), (g1, 1), (g0, 0)):
        scenario.commit(group, length)

    # one host per family for every combination flow
    combo_keys = []
    for flow, modem in combos:
        ipv4 = scenario.key(IPV4)
        ipv6 = scenario.key(IPV6)
        scenario.lease(OP_ADD, ipv4, modem, "added")
        scenario.lease(OP_ADD, ipv6, modem, "added")
        combo_keys.append((ipv4, ipv6))

    # a bucket filled past its two entries
    fill_bucket = bucket_of(scenario.key(IPV4))
    k1, k3 = (scenario.key(IPV4, fill_bucket) for _ in range(2))
    k2, k4 = (scenario.key(IPV6, fill_bucket) for _ in range(2))
    scenario.lease(OP_ADD, k1, modem_a, "added")
    scenario.lease(OP_ADD, k2, modem_b, "added")
    scenario.lease(OP_ADD, k3, modem_a, "refused_full")
    scenario.lease(OP_ADD, k4, modem_c, "refused_full")
    scenario.lease(OP_DELETE, k1, modem_b, "delete_miss")
    scenario.lease(OP_DELETE, scenario.key(IPV6), modem_a, "delete_miss")
    scenario.lease(0, scenario.key(IPV4), modem_a, "bad_op")
    scenario.lease(3, k1, modem_a, "bad_op")

    # lease events and control commands may pass each other and the lookups, so every lookup batch
    # and every counter read is fenced by barriers
    scenario.barrier()
    scenario.counters()

    # lookups on the first tables
    pairs = []
    hit16 = [rng.randint(low, high) for low, high in list16]
    for (flow, _), (ipv4, ipv6), bits in zip(combos, combo_keys, range(32)):
        if not bits & 1:
            pairs.append((rng.choice((ipv4, ipv6)), flow))
        elif not bits & 2:
            pairs += [(ipv4, flow), (ipv6, flow)]
        else:
            miss = scenario.miss_key(g16, IPV6 if bits & 4 else IPV4)
            pairs += [(ipv4, flow), (ipv6, flow), (hit16[bits % 16], flow), (miss, flow)]
    pairs += [(key, flow_a) for key in range_sweep(rng, list16, False)]
    pairs += [(key, extra["g5"][0]) for key in range_sweep(rng, list5, False)]
    pairs += [(key, extra["g1"][0]) for key in range_sweep(rng, list1, True)]
    pairs += [(key, extra[name][0]) for name in ("g0", "unused") for key in (hit16[0], hit16[9], list5[1][0])]
    pairs += [(k1, flow_a), (k1, flow_b), (k2, flow_b), (k3, flow_a), (k4, flow_c)]
    pairs += [(rng.choice((k1, k2, hit16[3])), flow) for flow in unwritten]
    scenario.lookups(pairs)
    scenario.barrier()

    # second list written to the shadow of the full list's group
    second = [(hit16[1] - 5, hit16[1] + 5)]
    second += [(list16[i][1] + 1, list16[i + 1][0] - 1) for i in (5, 9) if list16[i][1] + 1 < list16[i + 1][0]]
    second += [(list16[12][0], list16[13][1]), (list16[15][1] + 1, MASK64)]
    assert len(second) == 5
    for index, (low, high) in enumerate(second):
        scenario.range(g16, index, low, high)

    # replacement, delete and reuse
    scenario.lease(OP_ADD, k1, modem_c, "replaced")
    scenario.lease(OP_DELETE, k2, modem_b, "deleted")
    scenario.lease(OP_ADD, k3, modem_a, "added")
    scenario.lease(OP_ADD, k4, modem_c, "refused_full")
    scenario.lease(OP_DELETE, k1, modem_a, "delete_miss")
    scenario.lease(OP_ADD, k3, modem_a, "replaced")
    for (flow, modem), (ipv4, ipv6) in list(zip(combos, combo_keys))[27:]:
        scenario.lease(OP_DELETE, ipv4, modem, "deleted")
        scenario.lease(OP_DELETE, ipv6, modems[0], "delete_miss")
    scenario.barrier()
    scenario.counters()

    # lookups before and after the commit
    switch_keys = [hit16[1], hit16[6], hit16[12], hit16[13], hit16[15]]
    switch_keys += [low for low, _ in second] + [high for _, high in second]
    switch_keys += [rng.randint(low, high) for low, high in second]
    host_pairs = [(k1, flow_a), (k1, flow_c), (k2, flow_b), (k3, flow_a), (k4, flow_c)]
    host_pairs += [(key, flow) for (flow, _), keys in list(zip(combos, combo_keys))[27:] for key in keys]
    scenario.lookups(host_pairs + [(key, flow_a) for key in switch_keys])
    scenario.barrier()
    scenario.commit(g16, len(second))
    scenario.barrier()
    scenario.lookups([(key, flow_a) for key in switch_keys] + [(key, flow_b) for key in hit16[::3]])
    scenario.barrier()

    # entry 0 freed and reused
    scenario.lease(OP_DELETE, k1, modem_c, "deleted")
    scenario.lease(OP_ADD, k4, modem_c, "added")
    scenario.lease(OP_ADD, k2, modem_b, "refused_full")
    scenario.barrier()
    scenario.counters()
    scenario.lookups([(k1, flow_c), (k2, flow_b), (k3, flow_a), (k4, flow_c), (k4, flow_a)])
    scenario.barrier()
    scenario.emit(KIND_END)

    word = scenario.model.host_table[fill_bucket]
    assert [(HOST_CODE.decode((word >> shift) & MASK128)[0] >> 1) & MASK64 for shift in (0, 128)] == [k4, k3]
    return scenario


def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else OUTPUT
    scenario = build(SEED)
    kinds = Counter(record >> 248 for record in scenario.records)
    descs = [r for r in scenario.records if r >> 248 == KIND_DESC]
    tags = [(r >> 64) & 0xFFFFF for r in descs]
    assert len(set(tags)) == len(tags), "tags repeat"
    assert scenario.commands < COMMAND_LIMIT, scenario.commands
    missing = [CODE_NAMES[c] for c in range(6) if not scenario.codes[c]]
    assert not missing, missing

    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open("w") as out:
        out.write("// generated by model/gen_cases.py, do not edit\n")
        out.write(f"// seed {SEED}, {len(scenario.records)} records, {scenario.commands} control-port accesses\n")
        for record in scenario.records:
            out.write(f"{record:064x}\n")

    print(f"wrote {output}")
    print("records: " + ", ".join(f"{KIND_NAMES[k]} {kinds[k]}" for k in sorted(kinds)))
    print("verdicts: " + ", ".join(f"{CODE_NAMES[c]} {scenario.codes[c]}" for c in range(7)))
    print("lease outcomes: " + ", ".join(f"{name} {count}" for name, count in sorted(scenario.outcomes.items())))
    print(f"control-port accesses: {scenario.commands}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
