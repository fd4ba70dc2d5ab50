"""Transaction-level reference model of the Greybull-SAV engine."""

import binascii
import random
import sys

FLOWS = 8192
BUCKETS = 2048
GROUPS = 64
LIST_WORDS = 16

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK120 = (1 << 120) - 1
MASK128 = (1 << 128) - 1

PASS_HOST = 0
PASS_RANGE = 1
PASS_UNVERIFIED = 2
DROP_FLOW = 3
DROP_FAMILY = 4
DROP_NO_MATCH = 5
DROP_ECC = 6
CODE_NAMES = ("PASS_HOST", "PASS_RANGE", "PASS_UNVERIFIED", "DROP_FLOW",
              "DROP_FAMILY", "DROP_NO_MATCH", "DROP_ECC")

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

OP_ADD = 1
OP_DELETE = 2

REASON_FULL = 1
REASON_ECC = 2
REASON_BAD_OP = 3

# register map
STATUS = 0x0000
COMMAND = 0x0001
STAGE0 = 0x0002
STAGE1 = 0x0003
STAGE3 = 0x0005
READBACK0 = 0x0006
READBACK3 = 0x0009
CNT_PASS = 0x0010
CNT_DROP = 0x0011
CNT_CORRECTED = 0x0012
CNT_UNCORRECTABLE = 0x0013
CNT_ADDED = 0x0014
CNT_DELETED = 0x0015
CNT_REFUSED = 0x0016
CNT_BAD_OP = 0x0017
CNT_DELETE_MISS = 0x0018
LOG_INFO = 0x0020
LOG_KEY_LO = 0x0021
LOG_KEY_HI = 0x0022
LOG_DATA = 0x0023
COUNTERS = (CNT_PASS, CNT_DROP, CNT_CORRECTED, CNT_UNCORRECTABLE, CNT_ADDED,
            CNT_DELETED, CNT_REFUSED, CNT_BAD_OP, CNT_DELETE_MISS)

# command opcodes
FLOW_WRITE = 1
FLOW_WRITE_RAW = 2
FLOW_READ = 3
HOST_WRITE = 4
HOST_WRITE_RAW = 5
HOST_READ = 6
RANGE_WRITE = 7
RANGE_READ = 8
COMMIT = 9
GROUP_READ = 10


def parity(value):
    return bin(value).count("1") & 1


def bucket_of(key):
    crc = 0xFFFF
    for i in range(63, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((key >> i) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc & 0x7FF


class SecDed:
    def __init__(self, data_bits, hamming_bits):
        self.data_bits = data_bits
        self.hamming_bits = hamming_bits
        self.last_position = data_bits + hamming_bits
        self.width = self.last_position + 1
        self.positions = [p for p in range(1, self.last_position + 1) if p & (p - 1)]
        assert len(self.positions) == data_bits
        self.data_index = {p: i for i, p in enumerate(self.positions)}

    def hamming(self, data):
        syndrome = 0
        index = 0
        while data:
            if data & 1:
                syndrome ^= self.positions[index]
            data >>= 1
            index += 1
        return syndrome

    def encode(self, data):
        data &= (1 << self.data_bits) - 1
        hamming = self.hamming(data)
        overall = parity(data) ^ parity(hamming)
        check = hamming | overall << self.hamming_bits
        return check << self.data_bits | data

    def decode(self, codeword):
        data = codeword & ((1 << self.data_bits) - 1)
        stored = (codeword >> self.data_bits) & ((1 << self.hamming_bits) - 1)
        syndrome = stored ^ self.hamming(data)
        total = parity(codeword & ((1 << self.width) - 1))
        if syndrome == 0 and total == 0:
            return data, CLEAN
        if total == 0 or syndrome > self.last_position:
            return data, UNCORRECTABLE
        if syndrome in self.data_index:
            data ^= 1 << self.data_index[syndrome]
        return data, CORRECTED


FLOW_CODE = SecDed(32, 6)
HOST_CODE = SecDed(120, 7)


# field packing

def flow_entry(valid=1, modem=0, group=0, verify=1, ipv4=1, ipv6=1, range_search=0, spare=0):
    return (valid | modem << 1 | group << 13 | verify << 19 | ipv4 << 20 | ipv6 << 21
            | range_search << 22 | spare << 23)


def host_entry(key, modem, lease_data=0, valid=1, spare=0):
    return valid | key << 1 | modem << 65 | lease_data << 77 | spare << 95


def descriptor(key, tag, flow):
    return key | tag << 64 | flow << 84


def lease_event(operation, key, modem, lease_data=0):
    return key | modem << 64 | lease_data << 76 | operation << 94


def range_word(low, high):
    return low | high << 64


def make_verdict(tag, group, code, corrected=0, uncorrectable=0):
    passed = 1 if code <= PASS_UNVERIFIED else 0
    return tag | group << 20 | passed << 26 | code << 27 | corrected << 30 | uncorrectable << 31


def verdict_code(verdict):
    return (verdict >> 27) & 7


def binary_search(words, length, key):
    low_index = 0
    high_index = length - 1
    probes = []
    while low_index <= high_index:
        middle = (low_index + high_index) // 2
        probes.append(middle)
        low = words[middle] & MASK64
        high = words[middle] >> 64
        if key < low:
            high_index = middle - 1
        elif key > high:
            low_index = middle + 1
        else:
            return True, probes
    return False, probes


def range_bank(list_number, word):
    return (word + list_number) % 8, list_number << 1 | word >> 3


class SavModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.stage = [0] * 4
        self.readback = [0] * 4
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.command_error = 0
        self.log_valid = 0
        self.log_overrun = 0
        self.log_reason = 0
        self.log_operation = 0
        self.log_modem = 0
        self.log_key = 0
        self.log_lease = 0
        self.clear_tables()

    def clear_tables(self):
        self.flow_map = [0] * FLOWS
        self.host_table = [0] * BUCKETS
        self.range_lists = [[[0] * LIST_WORDS, [0] * LIST_WORDS] for _ in range(GROUPS)]
        self.active = [0] * GROUPS
        self.lengths = [[0, 0] for _ in range(GROUPS)]
        self.epoch = 0

    def count(self, address):
        self.counters[address] = (self.counters[address] + 1) & MASK32

    # lookup

    def lookup(self, desc):
        key = desc & MASK64
        tag = (desc >> 64) & 0xFFFFF
        flow = (desc >> 84) & 0x1FFF
        code, group, statuses = self.evaluate(flow, key)
        corrected = int(CORRECTED in statuses)
        uncorrectable = int(UNCORRECTABLE in statuses)
        verdict = make_verdict(tag, group, code, corrected, uncorrectable)
        self.count(CNT_PASS if code <= PASS_UNVERIFIED else CNT_DROP)
        if corrected:
            self.count(CNT_CORRECTED)
        if uncorrectable:
            self.count(CNT_UNCORRECTABLE)
        return verdict

    def evaluate(self, flow, key):
        data, status = FLOW_CODE.decode(self.flow_map[flow])
        statuses = [status]
        if status == UNCORRECTABLE:
            return DROP_ECC, 0, statuses
        group = (data >> 13) & 0x3F
        if not data & 1:
            return DROP_FLOW, group, statuses
        if not (data >> 19) & 1:
            return PASS_UNVERIFIED, group, statuses
        family_bit = 20 if key >> 32 == 0 else 21
        if not (data >> family_bit) & 1:
            return DROP_FAMILY, group, statuses

        modem = (data >> 1) & 0xFFF
        word = self.host_table[bucket_of(key)]
        matched = False
        for raw in (word & MASK128, word >> 128):
            entry, entry_status = HOST_CODE.decode(raw)
            statuses.append(entry_status)
            if (entry_status != UNCORRECTABLE and entry & 1
                    and (entry >> 1) & MASK64 == key and (entry >> 65) & 0xFFF == modem):
                matched = True
        if matched:
            return PASS_HOST, group, statuses
        if UNCORRECTABLE in statuses[1:]:
            return DROP_ECC, group, statuses
        if not (data >> 22) & 1:
            return DROP_NO_MATCH, group, statuses

        select = self.active[group]
        found, _ = binary_search(self.range_lists[group][select], self.lengths[group][select], key)
        return (PASS_RANGE if found else DROP_NO_MATCH), group, statuses

    # lease events

    def lease(self, event):
        key = event & MASK64
        modem = (event >> 64) & 0xFFF
        lease_data = (event >> 76) & 0x3FFFF
        operation = (event >> 94) & 3
        if operation not in (OP_ADD, OP_DELETE):
            self.count(CNT_BAD_OP)
            self.record_log(REASON_BAD_OP, operation, modem, key, lease_data)
            return "bad_op"

        bucket = bucket_of(key)
        word = self.host_table[bucket]
        raw = [word & MASK128, word >> 128]
        decoded = [HOST_CODE.decode(r) for r in raw]
        usable = [status != UNCORRECTABLE for _, status in decoded]
        damaged = not all(usable)
        valid = [usable[i] and decoded[i][0] & 1 for i in range(2)]
        holds_key = [valid[i] and (decoded[i][0] >> 1) & MASK64 == key for i in range(2)]

        # the outcome table is ordered, so a holder of the key is replaced even beside a damaged
        # entry, and a damaged entry refuses the add even when the other entry is free
        if operation == OP_ADD:
            fresh = HOST_CODE.encode(host_entry(key, modem, lease_data))
            if any(holds_key):
                self.write_host_entry(bucket, holds_key.index(True), fresh)
                self.count(CNT_ADDED)
                return "replaced"
            if damaged:
                self.refuse(REASON_ECC, operation, modem, key, lease_data)
                return "refused_ecc"
            if not all(valid):
                self.write_host_entry(bucket, valid.index(False), fresh)
                self.count(CNT_ADDED)
                return "added"
            self.refuse(REASON_FULL, operation, modem, key, lease_data)
            return "refused_full"

        owned = [holds_key[i] and (decoded[i][0] >> 65) & 0xFFF == modem for i in range(2)]
        if any(owned):
            self.write_host_entry(bucket, owned.index(True), 0)
            self.count(CNT_DELETED)
            return "deleted"
        if damaged:
            self.refuse(REASON_ECC, operation, modem, key, lease_data)
            return "refused_ecc"
        self.count(CNT_DELETE_MISS)
        return "delete_miss"

    def refuse(self, reason, operation, modem, key, lease_data):
        self.count(CNT_REFUSED)
        self.record_log(reason, operation, modem, key, lease_data)

    def record_log(self, reason, operation, modem, key, lease_data):
        if self.log_valid:
            self.log_overrun = 1
            return
        self.log_valid = 1
        self.log_reason = reason
        self.log_operation = operation
        self.log_modem = modem
        self.log_key = key
        self.log_lease = lease_data

    def write_host_entry(self, bucket, entry, codeword):
        word = self.host_table[bucket]
        if entry == 0:
            word = (word & (MASK128 << 128)) | codeword
        else:
            word = (word & MASK128) | codeword << 128
        self.host_table[bucket] = word

    def host_raw(self, bucket, entry):
        return (self.host_table[bucket] >> (128 * entry)) & MASK128

    # register port

    def write(self, address, value):
        value &= MASK32
        if address == STATUS:
            self.command_error = 0
        elif address == COMMAND:
            self.command(value)
        elif STAGE0 <= address <= STAGE3:
            self.stage[address - STAGE0] = value
        elif address in self.counters:
            self.counters[address] = 0
        elif address == LOG_INFO:
            self.log_valid = 0
            self.log_overrun = 0

    def read(self, address):
        if address == STATUS:
            return 1 | self.log_valid << 3 | self.log_overrun << 4 | self.command_error << 5
        if STAGE0 <= address <= STAGE3:
            return self.stage[address - STAGE0]
        if READBACK0 <= address <= READBACK3:
            return self.readback[address - READBACK0]
        if address in self.counters:
            return self.counters[address]
        if address == LOG_INFO:
            return (self.log_valid | self.log_overrun << 1 | self.log_reason << 2
                    | self.log_operation << 4 | self.log_modem << 6)
        if address == LOG_KEY_LO:
            return self.log_key & MASK32
        if address == LOG_KEY_HI:
            return self.log_key >> 32
        if address == LOG_DATA:
            return self.log_lease
        return 0

    def set_readback(self, value):
        self.readback = [(value >> (32 * i)) & MASK32 for i in range(4)]

    def command(self, word):
        opcode = word >> 28
        flow = word & 0x1FFF
        bucket = word & 0x7FF
        entry = (word >> 11) & 1
        group = word & 0x3F
        index = (word >> 6) & 0xF
        staging = sum(value << (32 * i) for i, value in enumerate(self.stage))

        if opcode == FLOW_WRITE:
            self.flow_map[flow] = FLOW_CODE.encode(self.stage[0])
        elif opcode == FLOW_WRITE_RAW:
            self.flow_map[flow] = (self.stage[1] & 0x7F) << 32 | self.stage[0]
        elif opcode == FLOW_READ:
            self.set_readback(self.flow_map[flow])
        elif opcode == HOST_WRITE:
            self.write_host_entry(bucket, entry, HOST_CODE.encode(staging & MASK120))
        elif opcode == HOST_WRITE_RAW:
            self.write_host_entry(bucket, entry, staging)
        elif opcode == HOST_READ:
            self.set_readback(self.host_raw(bucket, entry))
        elif opcode == RANGE_WRITE:
            self.range_lists[group][1 - self.active[group]][index] = staging
        elif opcode == RANGE_READ:
            self.set_readback(self.range_lists[group][(word >> 10) & 1][index])
        elif opcode == COMMIT:
            shadow = 1 - self.active[group]
            self.lengths[group][shadow] = min((word >> 16) & 0x1F, LIST_WORDS)
            self.active[group] = shadow
            self.epoch ^= 1
        elif opcode == GROUP_READ:
            lengths = self.lengths[group]
            self.set_readback(self.active[group] | lengths[0] << 1 | lengths[1] << 6)
        else:
            self.command_error = 1

    # command sequences as the testbench issues them

    def stage_value(self, value, words=4):
        for i in range(words):
            self.write(STAGE0 + i, (value >> (32 * i)) & MASK32)

    def write_flow(self, flow, data):
        self.write(STAGE0, data)
        self.write(COMMAND, FLOW_WRITE << 28 | flow)

    def write_range(self, group, index, low, high):
        self.stage_value(range_word(low, high))
        self.write(COMMAND, RANGE_WRITE << 28 | index << 6 | group)

    def commit(self, group, length):
        self.write(COMMAND, COMMIT << 28 | length << 16 | group)

    def read_counters(self):
        return {address: self.read(address) for address in COUNTERS}


# self-test

def check_codes(results):
    rng = random.Random(39)
    for code, name in ((FLOW_CODE, "flow"), (HOST_CODE, "host")):
        mask = (1 << code.data_bits) - 1
        patterns = [0, mask, 1, 1 << (code.data_bits - 1)] + [rng.getrandbits(code.data_bits) for _ in range(4)]
        failures = 0
        for data in patterns:
            word = code.encode(data)
            if code.decode(word) != (data, CLEAN):
                failures += 1
            for i in range(code.width):
                if code.decode(word ^ 1 << i) != (data, CORRECTED):
                    failures += 1
        results.append((f"{name} code: clean and single-bit errors at all {code.width} positions", failures == 0))

        failures = 0
        for data in patterns[:2] + patterns[4:6]:
            word = code.encode(data)
            for i in range(code.width):
                for j in range(i + 1, code.width):
                    if code.decode(word ^ 1 << i ^ 1 << j)[1] != UNCORRECTABLE:
                        failures += 1
        pairs = code.width * (code.width - 1) // 2
        results.append((f"{name} code: double errors at all {pairs} position pairs", failures == 0))

    # hand-worked codewords
    results.append(("flow data 0x00000001 has check 0x43", FLOW_CODE.encode(1) >> 32 == 0x43))
    results.append(("flow data 0x80000000 has check 0x26", FLOW_CODE.encode(1 << 31) >> 32 == 0x26))
    results.append(("host data bit 0 has check 0x83", HOST_CODE.encode(1) >> 120 == 0x83))
    results.append(("host data bit 119 has check 0x7f", HOST_CODE.encode(1 << 119) >> 120 == 0x7F))
    results.append(("all-zero words are clean", FLOW_CODE.decode(0) == (0, CLEAN) and HOST_CODE.decode(0) == (0, CLEAN)))


def check_hash(results):
    rng = random.Random(16)
    keys = [0, MASK64, 0x0A000001, 0x20010DB800000000] + [rng.getrandbits(64) for _ in range(200)]
    agree = all(bucket_of(k) == binascii.crc_hqx(k.to_bytes(8, "big"), 0xFFFF) & 0x7FF for k in keys)
    results.append(("hash equals the bytewise CRC-16 (0x1021, init 0xffff)", agree))


def run_lookups(model, cases, results):
    for name, desc, expected in cases:
        results.append((f"lookup {name}: {expected:#010x}", model.lookup(desc) == expected))


def check_lookups(results):
    model = SavModel()
    flow_data = flow_entry(modem=0x2A, group=9, range_search=0)
    results.append(("flow entry packs to 0x392055", flow_data == 0x392055))
    model.write_flow(0x105, flow_data)
    model.write_flow(0x106, flow_entry(modem=0x2A, group=12, range_search=1))
    model.write_flow(0x107, flow_entry(modem=0x2A, group=9, verify=0))
    model.write_flow(0x108, flow_entry(modem=0x2A, group=9, ipv6=0))
    model.write_flow(0x109, flow_entry(valid=0, modem=0x2A, group=9))
    model.write_range(12, 0, 0x0A000000, 0x0A0000FF)
    model.write_range(12, 1, 0x0B000000, 0x0B00FFFF)
    model.write_range(12, 2, 0x20010DB800000000, 0x20010DB8FFFFFFFF)
    model.commit(12, 3)
    host_key = 0x0A000001
    outcome = model.lease(lease_event(OP_ADD, host_key, 0x2A, 0x155))

    cases = [
        ("PASS_HOST", descriptor(host_key, 0x12345, 0x105), 0x04912345),
        ("DROP_NO_MATCH, range off", descriptor(0x0A000002, 0x00001, 0x105), 0x28900001),
        ("PASS_RANGE", descriptor(0x0B001234, 0x00002, 0x106), 0x0CC00002),
        ("DROP_NO_MATCH, range miss", descriptor(0x0A000100, 0x00003, 0x106), 0x28C00003),
        ("PASS_RANGE, IPv6", descriptor(0x20010DB812345678, 0x00004, 0x106), 0x0CC00004),
        ("PASS_UNVERIFIED", descriptor(0x0C000001, 0x00005, 0x107), 0x14900005),
        ("DROP_FAMILY", descriptor(0x20010DB800000001, 0x00006, 0x108), 0x20900006),
        ("DROP_FLOW, valid clear", descriptor(host_key, 0x00007, 0x109), 0x18900007),
        ("DROP_FLOW, never written", descriptor(host_key, 0x00008, 0x1FFF), 0x18000008),
    ]
    results.append(("lease add into an empty bucket", outcome == "added"))
    run_lookups(model, cases, results)

    # single-bit flow error
    model.write_flow(0x10A, flow_data)
    model.write(COMMAND, FLOW_READ << 28 | 0x10A)
    model.write(STAGE0, model.read(READBACK0) ^ 1 << 13)
    model.write(STAGE1, model.read(READBACK0 + 1))
    model.write(COMMAND, FLOW_WRITE_RAW << 28 | 0x10A)
    run_lookups(model, [("PASS_HOST, flow corrected", descriptor(host_key, 0x00009, 0x10A), 0x44900009)], results)

    # double-bit flow error
    model.write(STAGE0, flow_data ^ 0x3)
    model.write(STAGE1, FLOW_CODE.encode(flow_data) >> 32)
    model.write(COMMAND, FLOW_WRITE_RAW << 28 | 0x10B)
    run_lookups(model, [("DROP_ECC, flow", descriptor(host_key, 0x0000A, 0x10B), 0xB000000A)], results)

    # damaged second entry beside a match
    bucket = bucket_of(host_key)
    model.stage_value(HOST_CODE.encode(host_entry(0x0A0000AA, 0x2A)) ^ 0x6)
    model.write(COMMAND, HOST_WRITE_RAW << 28 | 1 << 11 | bucket)
    neighbour = next(k for k in range(0x0A000002, 0x0A010000) if bucket_of(k) == bucket)
    in_range = next(k for k in range(0x0B000000, 0x0B010000) if bucket_of(k) == bucket)
    run_lookups(model, [
        ("PASS_HOST, other entry uncorrectable", descriptor(host_key, 0x0000B, 0x105), 0x8490000B),
        ("DROP_ECC, bucket", descriptor(neighbour, 0x0000C, 0x105), 0xB090000C),
        ("DROP_ECC before range search", descriptor(in_range, 0x0000D, 0x106), 0xB0C0000D),
        ("DROP_FAMILY skips the bucket", descriptor(0x20010DB800000001, 0x0000E, 0x108), 0x2090000E),
    ], results)
    counts = [model.read(a) for a in (CNT_PASS, CNT_DROP, CNT_CORRECTED, CNT_UNCORRECTABLE)]
    results.append(("verdict counters 6 9 1 4", counts == [6, 9, 1, 4]))
    return model


def check_leases(results):
    model = SavModel()
    rng = random.Random(2)
    by_bucket = {}
    while True:
        key = rng.getrandbits(32)
        same = by_bucket.setdefault(bucket_of(key), [])
        same.append(key)
        if len(same) == 3:
            break
    first, second, third = same
    bucket = bucket_of(first)
    outcomes = [
        model.lease(lease_event(OP_ADD, first, 0x011, 0x00001)),
        model.lease(lease_event(OP_ADD, second, 0x022, 0x00002)),
        model.lease(lease_event(OP_ADD, third, 0x033, 0x00003)),
        model.lease(lease_event(OP_ADD, first, 0x044, 0x00004)),
        model.lease(lease_event(OP_DELETE, second, 0x011, 0)),
        model.lease(lease_event(OP_DELETE, first, 0x044, 0)),
        model.lease(lease_event(OP_ADD, third, 0x033, 0x00005)),
        model.lease(lease_event(0, third, 0x033, 0)),
    ]
    expected = ["added", "added", "refused_full", "replaced", "delete_miss", "deleted", "added", "bad_op"]
    results.append(("lease outcomes: add, full, replace, delete, miss, bad op", outcomes == expected))
    results.append(("freed entry 0 is reused", (model.host_raw(bucket, 0) >> 1) & MASK64 == third))
    log_info = 1 | 1 << 1 | REASON_FULL << 2 | OP_ADD << 4 | 0x033 << 6
    results.append(("log holds the first refusal, overrun set",
                     model.read(LOG_INFO) == log_info and model.read(LOG_KEY_LO) == third
                     and model.read(LOG_DATA) == 3 and model.read(STATUS) == 0x19))
    counts = [model.read(a) for a in (CNT_ADDED, CNT_DELETED, CNT_REFUSED, CNT_BAD_OP, CNT_DELETE_MISS)]
    results.append(("lease counters 4 1 1 1 1", counts == [4, 1, 1, 1, 1]))

    # damaged entry stays visibly damaged
    damaged = model.host_raw(bucket, 0) ^ (1 << 5) ^ (1 << 77)
    model.stage_value(damaged)
    model.write(COMMAND, HOST_WRITE_RAW << 28 | bucket)
    model.write(LOG_INFO, 0)
    outcome = model.lease(lease_event(OP_ADD, first, 0x011, 0x00006))
    results.append(("add beside an uncorrectable entry is refused (ECC)",
                     outcome == "refused_ecc" and model.host_raw(bucket, 0) == damaged
                     and model.read(LOG_INFO) & 0xF == 1 | REASON_ECC << 2))
    single = HOST_CODE.encode(host_entry(first, 0x011)) ^ 1 << 100
    model.stage_value(single)
    model.write(COMMAND, HOST_WRITE_RAW << 28 | bucket)
    outcome = model.lease(lease_event(OP_DELETE, second, 0x022, 0))
    results.append(("delete keeps the other entry's raw bits",
                     outcome == "deleted" and model.host_raw(bucket, 0) == single and model.host_raw(bucket, 1) == 0))
    model.write(CNT_ADDED, 0x1234)
    results.append(("counter write clears", model.read(CNT_ADDED) == 0))


def check_commands(results):
    model = SavModel()
    model.stage_value(0x0123456789ABCDEF_FEDCBA9876543210)
    model.write(COMMAND, HOST_WRITE_RAW << 28 | 1 << 11 | 0x7FF)
    model.write(COMMAND, HOST_READ << 28 | 0xFFFF000 | 1 << 11 | 0x7FF)
    results.append(("host raw write and read", [model.read(READBACK0 + i) for i in range(4)]
                    == [0x76543210, 0xFEDCBA98, 0x89ABCDEF, 0x01234567]))
    model.write(COMMAND, HOST_WRITE << 28 | 0x7FF)
    model.write(COMMAND, HOST_READ << 28 | 0x7FF)
    expected = HOST_CODE.encode(0x0123456789ABCDEF_FEDCBA9876543210 & MASK120)
    results.append(("host write computes check bits", model.host_raw(0x7FF, 0) == expected
                    and model.read(READBACK3) == expected >> 96))

    model.write(STAGE0, 0xDEADBEEF)
    model.write(STAGE1, 0xFFFFFF55)
    model.write(COMMAND, FLOW_WRITE_RAW << 28 | 0x1FFF)
    model.write(COMMAND, FLOW_READ << 28 | 0x1FFF)
    results.append(("flow raw write keeps 7 check bits", [model.read(READBACK0 + i) for i in range(4)]
                    == [0xDEADBEEF, 0x55, 0, 0]))

    model.write_range(5, 3, 100, 200)
    model.commit(5, 31)
    model.write_range(5, 3, 300, 400)
    model.write(COMMAND, GROUP_READ << 28 | 5)
    group_word = model.read(READBACK0)
    model.write(COMMAND, RANGE_READ << 28 | 1 << 10 | 3 << 6 | 5)
    active_word = model.read(READBACK0) | model.read(READBACK0 + 2) << 64
    model.write(COMMAND, RANGE_READ << 28 | 3 << 6 | 5)
    shadow_word = model.read(READBACK0) | model.read(READBACK0 + 2) << 64
    results.append(("commit clamps 31 to 16 and swaps lists", group_word == 1 | 16 << 6 and model.epoch == 1))
    results.append(("range write goes to the shadow list", active_word == 100 | 200 << 64 and shadow_word == 300 | 400 << 64))

    model.write(COMMAND, 0xB << 28)
    error_set = model.read(STATUS) == 0x21
    model.write(STATUS, 0)
    results.append(("spare opcode sets STATUS[5], write clears it", error_set and model.read(STATUS) == 1))
    results.append(("unlisted and write-only addresses read 0",
                    model.read(COMMAND) == 0 and model.read(0x000A) == 0 and model.read(0x8010) == 0))

    model.reset()
    results.append(("reset clears tables and registers", model.host_table[0x7FF] == 0 and model.flow_map[0x1FFF] == 0
                    and model.read(STAGE0) == 0 and model.lengths[5] == [0, 0]))


def self_test():
    results = []
    check_hash(results)
    check_codes(results)
    check_lookups(results)
    check_leases(results)
    check_commands(results)
    for name, passed in results:
        print(f"{'pass' if passed else 'FAIL'}  {name}")
    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} of {len(results)} checks passed")
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
