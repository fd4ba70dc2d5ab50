"""Register clock power by clock gate and RTL register, from the netlist, sign-off's workload activity and its
per-instance power, with the costing of the RTL clock gates that could be added.

usage: python3 scripts/register_gating.py <final.v> <activity.tcl> <instances.tsv> <output.txt>
"""
import collections
import math
import os
import re
import sys

import numpy as np

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}
CORE_CLOCK = 1e9
MGMT_CLOCK = 1e8
FULL_RATE = 2e9
# the flow places one ICG clone for about every ten registers of a gate
PER_CLONE = 10
# fixed per-sink leaf and per-clone ICG figures, kept beside the measured model for comparison
FLAT_LEAF = 0.31e-6
FLAT_ICG = 1.6e-6

RTL_FILES = [("u_lane", "sav_lane.sv"), ("u_verdict_queue", "verdict_queue.sv"), ("u_learn_unit", "learn_unit.sv"),
             ("u_return", "xbar_return.sv"), ("u_bank", "xbar_bank.sv"), ("u_desc_ingress", "desc_ingress.sv"),
             ("u_verdict_egress", "verdict_egress.sv"), ("u_group_table", "group_table.sv"),
             ("u_ctl_port", "ctl_port.sv"), ("u_ctl_regs", "ctl_regs.sv")]

# reason shown for registers that no enable would serve, by register name
NOT_COSTED = {
    "pre_key": "none: pre_valid is 1 on {pre_valid}",
    "s1_key": "none: s1_valid is 1 on {s1_valid}",
    "s1_flow_word": "none: s1_valid is 1 on {s1_valid}",
    "record_context": "none: loads every cycle",
    "record_table": "none: loads every cycle",
    "slot": "none: slot counter, changes every cycle",
    "pre_bucket": "none: loads every cycle",
    "s1_bucket": "none: loads every cycle",
    "bank_owner": "none: needs reset and changes with every grant",
    "station_valid": "none: is the enable itself",
    "served": "none: needs reset",
    "req_row": "none: request register, loads on every pick",
    "state": "allocate||pick||refuse||writeback||retire||rst; not costed",
    "rd_entry": "none in RTL: rd_entry loads every cycle, no read strobe exists",
    "epoch_count": "none",
    "verdict_data": "output_free && (spare_valid||pipe_send) (SDFFE): small",
    "pipe_data": "merge: small",
    "s1_modem": "none: pipeline",
    "pre_modem": "none: pipeline",
    "bucket_value": "none: pipeline",
    "above": "arbiter pointer, needs reset",
    "ret_data": "split: see H",
    "bank_data": "already gated on the bank read; each read returns new data",
    "s1_entry_key": "already gated on host return; data needed on each",
    "hash_key": "already gated on accept",
    "key": "already gated on allocate",
    "tag": "already gated on allocate",
}

# control path registers that idle on the workload, with the load condition already in their RTL
CONTROL_PATH = [
    ("u_ctl_regs.cmd_data", "rst || write_strobe && sel_stage[w] (stage_q)"),
    ("u_ctl_regs.readback_q", "rst || (state_q==R_READ && read_done) || state_q==R_GROUP_CAPTURE"),
    ("u_ctl_regs.log_key_q", "rst || log_valid && (!log_valid_q || log_clear)"),
    ("u_ctl_regs.log_data_q", "same as log_key_q"),
    ("u_ctl_regs.log_modem_q", "same as log_key_q"),
    ("u_ctl_regs.wdata_q", "accept"),
    ("u_ctl_regs.addr_q", "accept"),
    ("u_ctl_port.core_rdata_q", "(load of core_rdata_q in ctl_port.sv)"),
    ("u_verdict_egress.spare_data", "!output_free && pipe_send"),
]
COUNTERS = ["pass", "drop", "corrected", "uncorrectable", "added", "deleted", "refused", "bad_op", "delete_miss"]
CONTEXT_PROBE = ["next_table", "next_bank", "next_row", "corrected", "uncorrectable", "lo", "hi", "mid", "select",
                 "epoch", "code"]
CONTEXT_LOOKUP = ["bucket", "modem", "group", "range_on"]
TABLES = [("flow", 4), ("host", 8), ("range", 8)]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def strip_escape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def generic(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def register_of(flop):
    parts = re.sub(r"\$.*$", "", flop).split(".")
    return ".".join(parts[:-1] + [re.sub(r"(\[\d+\])+$", "", parts[-1])])


def gate_of(root):
    if root.startswith("port:"):
        return f"none({root[5:]})"
    return re.sub(r"\.u_icg(_clone_\d+)?$", "", root)


def rtl_file(register):
    for part in reversed(register.split(".")):
        base = re.sub(r"\[.*", "", part)
        if "sync" in base:
            return "sync_cell.sv"
        if "arbiter" in base:
            return "round_robin_arbiter.sv"
        for instance, file in RTL_FILES:
            if base == instance:
                return file
    return "sav.sv"


if len(sys.argv) != 5:
    sys.exit("usage: register_gating.py <final.v> <activity.tcl> <instances.tsv> <output.txt>")
netlist_path, activity_path, power_path, output_path = sys.argv[1:]
for path in (netlist_path, activity_path, power_path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# netlist
text = open(netlist_path).read()
start = text.find("module sav")
if start < 0:
    fail(f"{netlist_path} has no module sav")
body = text[start:]
input_ports = set()
cells = {}
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
for statement in body.split(";"):
    statement = statement.strip()
    if statement.startswith("input"):
        input_ports.update(strip_escape(port) for port in statement.split()[-1].split(","))
        continue
    if not statement or statement.startswith(("wire", "output", "assign", "module", "endmodule", "//", "/*")):
        continue
    match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        continue
    pins = {pin: strip_escape(net) for pin, net in pin_pattern.findall(match.group(3))}
    cells[strip_escape(match.group(2))] = (match.group(1), pins)
if not cells:
    fail(f"{netlist_path} has no cell instance")

# activity
activity = {}
activity_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(activity_path) as lines:
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        # the loop at the end applies the values and carries none
        if line.startswith("foreach"):
            break
        match = activity_pattern.match(line)
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            fail(f"{activity_path} line {number} is not an activity: {line[:120]!r}")
if not activity:
    fail(f"{activity_path} has no activity")

# power
power = {}
with open(power_path) as lines:
    header = lines.readline().rstrip("\n").split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{power_path} lacks the columns {missing}")
    index = [header.index(column) for column in COLUMNS]
    for number, line in enumerate(lines, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            values = tuple(float(fields[i]) for i in index[2:])
            if not all(math.isfinite(value) for value in values):
                raise ValueError
            power[fields[index[0]]] = (fields[index[1]],) + values
        except (IndexError, ValueError):
            fail(f"{power_path} line {number} is not a power row: {line[:120]!r}")
if not power:
    fail(f"{power_path} has no instance")


def pin_activity(pin):
    if pin not in activity:
        fail(f"no activity for {pin}")
    return activity[pin]


def instance_power(name):
    if name not in power:
        fail(f"no power for {name}")
    return power[name]


# clock of every flop
driver = {}
for name, (cell, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = name
flops = [name for name, (cell, pins) in cells.items() if cell.startswith(("SDF", "DFF"))]
if not flops:
    fail(f"{netlist_path} has no flop")
root = {}
path = {}
for flop in flops:
    net = cells[flop][1].get("CLK")
    buffers = []
    while True:
        if net is None:
            fail(f"the clock of {flop} stops at {buffers[-1] if buffers else flop} with no input pin")
        source = driver.get(net)
        if source is None:
            if net not in input_ports:
                fail(f"the clock of {flop} stops at the undriven net {net}")
            root[flop] = "port:" + net
            break
        if cells[source][0].startswith("ICG"):
            root[flop] = source
            break
        buffers.append(source)
        net = cells[source][1].get("A")
    path[flop] = buffers
leaf = {flop: path[flop][0] if path[flop] else root[flop] for flop in flops}
sinks = collections.Counter(leaf.values())

# clock pin energy
fit_flops = [flop for flop in flops if cells[flop][0] == "SDFHx1_ASAP7_75t_L"]
if not fit_flops:
    fail("no SDFHx1_ASAP7_75t_L flop to fit the clock pin energy")
fit = np.array([[instance_power(flop)[1]] + [pin_activity(f"{flop}.{pin}")[0] for pin in ("CLK", "QN", "D", "SI")]
                for flop in fit_flops])
internal = fit[:, 0]
coefficients = np.linalg.lstsq(fit[:, 1:], internal, rcond=None)[0]
predicted = fit[:, 1:] @ coefficients
clock_fit_r2 = 1 - ((internal - predicted) ** 2).sum() / ((internal - internal.mean()) ** 2).sum()
clock_energy = coefficients[0]
clock_power = clock_energy * FULL_RATE

# leaves of the ungated core flops
ungated = [flop for flop in flops if root[flop] == "port:core_clk"]
ungated_leaves = sorted({leaf[flop] for flop in ungated})
leaf_total = sum(instance_power(name)[4] for name in ungated_leaves)
leaf_per_sink = leaf_total / len(ungated)
sinks_per_leaf = len(ungated) / len(ungated_leaves)
leaf_cells = collections.Counter(cells[name][0] for name in ungated_leaves)
leaf_fanout = np.array([sinks[name] for name in ungated_leaves])
leaf_switching = np.array([instance_power(name)[2] for name in ungated_leaves])
terms = np.c_[np.ones(len(ungated_leaves)), leaf_fanout]
leaf_switching_per_sink = np.linalg.lstsq(terms, leaf_switching, rcond=None)[0][1]

# ICG clone power against enable and fan-out
clones = [name for name in sinks if cells[name][0].startswith("ICG")]
if not clones:
    fail("no flop hangs directly on an ICG clone")
enable = np.array([pin_activity(name + ".GCLK")[0] / FULL_RATE for name in clones])
fanout = np.array([sinks[name] for name in clones])
clone_power = np.array([instance_power(name)[4] for name in clones])
terms = np.c_[np.ones(len(clones)), enable, enable * fanout]
icg_fixed, icg_clone, icg_sink = np.linalg.lstsq(terms, clone_power, rcond=None)[0]
predicted = terms @ [icg_fixed, icg_clone, icg_sink]
icg_fit_r2 = 1 - ((clone_power - predicted) ** 2).sum() / ((clone_power - clone_power.mean()) ** 2).sum()

# taps above the core leaves
core_leaves = {leaf[flop] for flop in flops if root[flop] != "port:mgmt_clk"}
taps = collections.Counter()
for name in core_leaves:
    pins = cells[name][1]
    taps[driver.get(pins.get("A") or pins.get("CLK"))] += 1
tap_power = sum(instance_power(tap)[4] for tap in taps if tap)
tap_per_leaf = tap_power / len(core_leaves)

# registers by gate and register
groups = {}
for flop in flops:
    frequency = MGMT_CLOCK if root[flop] == "port:mgmt_clk" else CORE_CLOCK
    group = groups.setdefault((gate_of(root[flop]), register_of(flop)),
                              dict(n=0, total=0.0, clock_pin=0.0, d=0.0, q=0.0, clock=0.0, mapped=set()))
    clock_rate = pin_activity(flop + ".CLK")[0]
    group["n"] += 1
    group["total"] += instance_power(flop)[4]
    group["clock_pin"] += clock_energy * clock_rate
    group["d"] += pin_activity(flop + ".D")[0] / frequency
    group["q"] += pin_activity(flop + ".QN")[0] / frequency
    group["clock"] += clock_rate / (2 * frequency)
    mapped = re.search(r"\$_(\w+?)_", flop)
    group["mapped"].add(mapped.group(1) if mapped else "-")

# enable of every RTL gate, as the mean over its clones
enables = collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    if cell.startswith("ICG"):
        enables[gate_of(name)].append(pin_activity(name + ".GCLK")[0] / FULL_RATE)
gate_on = {gate: (float(np.mean(values)), len(values)) for gate, values in enables.items()}

merged = {}
for (gate, register), group in groups.items():
    entry = merged.setdefault((generic(gate), generic(register)),
                              dict(n=0, total=0.0, clock=0.0, q=0.0, instances=set()))
    for key in ("n", "total", "clock", "q"):
        entry[key] += group[key]
    entry["instances"].add(register)

# enable fractions of the candidate gates
by_register = collections.defaultdict(list)
for flop in flops:
    by_register[register_of(flop)].append(flop)


def single(pattern):
    found = [name for name in cells if cells[name][0].startswith("SDF") and re.search(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} flops match {pattern}, expected exactly one")
    return found[0]


def high(name):
    return 1 - pin_activity(name + ".QN")[1]


def toggles(name):
    return pin_activity(name + ".QN")[0] / CORE_CLOCK


def gate_enable(gate):
    if gate not in gate_on:
        fail(f"the netlist has no clock gate {gate}")
    return gate_on[gate][0]


def registers(*names):
    found = []
    for name in names:
        if name not in by_register:
            fail(f"the netlist has no register {name}")
        found += by_register[name]
    return found


def bit(flop, register):
    return int(re.search(re.escape(register) + r"\[(\d+)\]", flop).group(1))


lane_allocate = {lane: sum(gate_enable(f"g_lane[{lane}].u_lane.g_context[{context}].u_payload_gate")
                           for context in range(12)) / 12 for lane in (0, 1)}
lane_writeback = {lane: high(single(rf"g_lane\[{lane}\]\.u_lane\.s1_valid\$")) / 12 for lane in (0, 1)}
lane_bucket = {lane: high(single(rf"g_lane\[{lane}\]\.u_lane\.bucket_valid\$")) / 12 for lane in (0, 1)}
commit = toggles(single(r"u_group_table\.epoch\$"))
counter_rate = [toggles(single(rf"u_ctl_regs\.count_q\[{32 * counter}\]\$")) for counter in range(9)]
queue_push = {lane: toggles(single(rf"g_lane\[{lane}\]\.u_lane\.u_verdict_queue\.write_pointer\[0\]\$"))
              for lane in (0, 1)}
ingress_push = toggles(single(r"u_desc_ingress\.write_pointer\$"))
ingress_ready = high(single(r"u_desc_ingress\.desc_ready\$"))


def duty(register):
    values = [high(single(rf"g_lane\[{lane}\]\.u_lane\.{register}\$")) for lane in (0, 1)]
    if min(values) == 1.0:
        return "every workload cycle"
    return f"{min(values) * 100:.1f}-{max(values):.1%} of cycles"


pre_valid = duty("pre_valid")
s1_valid = duty("s1_valid")


def station(bank, row):
    return high(single(re.escape(bank) + rf"\.u_bank\.station_valid\[{row}\]\$"))


return_mix = {lane: {table: sum(station(f"g_{table}[{bank}]", lane) for bank in range(banks))
                     for table, banks in TABLES} for lane in (0, 1)}

# candidate gates, each with the fixed RTL enable text of its register group
candidates = []
lengths = registers("u_group_table.length0", "u_group_table.length1")
candidates.append(("A group table", f"rst || commit_valid (commits: {commit:.4f}/cycle)", lengths, commit, 1.0))
candidates.append(("A group table", "rst || commit_valid", registers("u_group_table.active"), commit, 1.0))

for lane in (0, 1):
    for context in range(12):
        prefix = f"g_lane[{lane}].u_lane.g_context[{context}]."
        candidates.append(("B lane contexts", "allocate[c] || writeback[c]",
                           registers(*[prefix + name for name in CONTEXT_PROBE]),
                           lane_allocate[lane] + lane_writeback[lane], 1.0))
        candidates.append(("B lane contexts", "(bucket_valid && bucket_context==c) || (writeback[c] && wb_flow)",
                           registers(*[prefix + name for name in CONTEXT_LOOKUP]),
                           lane_bucket[lane] + lane_allocate[lane], 1.0))

counts = sorted(registers("u_ctl_regs.count_q"), key=lambda flop: bit(flop, "count_q"))
for counter in range(9):
    candidates.append(("C counters", "rst || (write_strobe && sel_counter[i]) || events[i]",
                       counts[32 * counter:32 * counter + 32], counter_rate[counter], 1.0))

for table, banks in TABLES:
    for bank in range(banks):
        rows = registers(f"g_{table}[{bank}].u_bank.station_row")
        width = len(rows) // 4
        for row in range(4):
            selected = [flop for flop in rows if row * width <= bit(flop, "station_row") < (row + 1) * width]
            candidates.append(("D bank stations", "match[r]", selected, station(f"g_{table}[{bank}]", row), 1.0))

for lane in (0, 1):
    entries = registers(f"g_lane[{lane}].u_lane.u_verdict_queue.entry")
    for entry in range(4):
        selected = [flop for flop in entries if bit(flop, "entry") == entry]
        candidates.append(("E verdict queues", "push && write_pointer==i", selected, queue_push[lane] / 4, 1.0))

buffers = registers("u_desc_ingress.buffer")
for entry in range(2):
    selected = [flop for flop in buffers if bit(flop, "buffer") == entry]
    candidates.append(("F ingress", "push && write_pointer==i", selected, ingress_push / 2, 1.0))
candidates.append(("F ingress", "desc_valid && desc_ready (no enable in RTL today)",
                   registers("u_desc_ingress.capture_data"), ingress_ready, 1.0))

# the spare register loads with spare_valid, and its data bits toggle too rarely to show it
for register, condition in CONTROL_PATH:
    selected = registers(register)
    if register == "u_verdict_egress.spare_data":
        rate = high(single(r"u_verdict_egress\.spare_valid\$"))
    else:
        rate = max(toggles(flop) for flop in selected)
    candidates.append(("G control path", condition, selected, rate, 1.0))

# bits above the flow word load only on host and range returns, bits 255 to 128 only on host returns
for lane in (0, 1):
    data = registers(f"g_return[{lane}].u_return.ret_data")
    split = gate_enable(f"g_return[{lane}].u_return.u_data_gate")
    upper = [flop for flop in data if bit(flop, "ret_data") >= 128]
    middle = [flop for flop in data if 39 <= bit(flop, "ret_data") < 128]
    candidates.append(("H return split", "host_mine != 0", upper, return_mix[lane]["host"], split))
    candidates.append(("H return split", "host_mine != 0 || range_mine != 0", middle,
                       return_mix[lane]["host"] + return_mix[lane]["range"], split))


def cost(selected, rate, split):
    n = len(selected)
    icgs = math.ceil(n / PER_CLONE)
    flop_saving = sum(clock_power * (pin_activity(flop + ".CLK")[0] / FULL_RATE - rate) for flop in selected)
    if split >= 1.0:
        leaf_saving = n * leaf_per_sink - icgs * icg_fixed - rate * (icgs * icg_clone + n * icg_sink)
        tap_saving = -max(0, icgs - n / sinks_per_leaf) * tap_per_leaf
        flat = flop_saving + n * FLAT_LEAF - icgs * FLAT_ICG
    else:
        # the moved sinks stay on clones, which now switch less, and one more ICG root is needed
        leaf_saving = (split - rate) * (icgs * icg_clone + n * icg_sink) - icg_fixed
        tap_saving = -tap_per_leaf
        flat = flop_saving - FLAT_ICG
    return n, icgs, flop_saving, leaf_saving, tap_saving, flat


changes = {}
per_flop = {}
for change, condition, selected, rate, split in candidates:
    if not selected:
        fail(f"change {change} ({condition}) has no flop")
    n, icgs, flop_saving, leaf_saving, tap_saving, flat = cost(selected, rate, split)
    entry = changes.setdefault(change, [0, 0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for position, value in enumerate((n, 1, icgs, flop_saving, leaf_saving, tap_saving, flat,
                                      sum(instance_power(flop)[4] for flop in selected))):
        entry[position] += value
    for flop in selected:
        per_flop[flop] = (condition, rate, (flop_saving + leaf_saving + tap_saving) / n, flat / n, icgs / n)

# report
output = []
write = output.append
write("Greybull-SAV register clock gating, workload at TT (sign-off instances.tsv and activity.tcl)\n")
write(f"Netlist {os.path.basename(netlist_path)}.  Change fractions are toggles per cycle of the pin "
      "(core: per 1 ns, mgmt: per 10 ns).\n\n")

clock_part = (fit[:, 1] * clock_energy).sum()
write("MODEL (measured on this netlist)\n")
write(f"  flop clock pin: {clock_energy:.3e} J/transition (SDFHx1_ASAP7_75t_L, fit over {len(fit_flops):,} flops, "
      f"R2 {clock_fit_r2:.3f}) -> {clock_power * 1e6:.3f} uW per flop clocked every cycle; "
      f"{clock_part * 1e3:.2f} of {internal.sum() * 1e3:.2f} mW flop internal power\n")
leaf_list = ", ".join(f"{count} {cell}" for cell, count in leaf_cells.most_common())
write(f"  ungated core flops {len(ungated):,} sit under {leaf_list} leaves = {leaf_total * 1e3:.3f} mW, "
      f"i.e. {leaf_per_sink * 1e6:.3f} uW per ungated sink (not {FLAT_LEAF * 1e6:.2f}: gated flops hang on "
      "ICG clones, class \"clock gates\")\n")
write(f"  ICG clone = {icg_fixed * 1e6:.2f} uW + f*({icg_clone * 1e6:.2f} uW + {icg_sink * 1e6:.3f} uW per sink), "
      f"fit over {len(clones)} clones, R2 {icg_fit_r2:.2f} (mean {clone_power.mean() * 1e6:.2f} uW at mean enable "
      f"{enable.mean():.3f}); one clone per {PER_CLONE} flops as the flow does\n")
write(f"  taps: {len(taps)} at {tap_power / len(taps) * 1e6:.1f} uW, {len(core_leaves) / len(taps):.1f} leaves each "
      f"-> {tap_per_leaf * 1e6:.2f} uW charged per extra leaf (clones beyond the ungated leaves removed)\n")
write(f"  flat model: flops*{clock_power * 1e6:.3f}uW*(1-f) + flops*{FLAT_LEAF * 1e6:.2f}uW "
      f"- clones*{FLAT_ICG * 1e6:.1f}uW\n\n")

# by gate
by_gate = {}
for (gate, register), group in groups.items():
    entry = by_gate.setdefault(generic(gate), [0, 0.0, 0.0, 0.0, 0.0])
    for position, key in enumerate(("n", "total", "clock", "q", "d")):
        entry[position] += group[key]
total_flops = sum(group["n"] for group in groups.values())
total_power = sum(group["total"] for group in groups.values())
write(f"1. REGISTERS BY CLOCK GATE ({total_flops:,} flops, {total_power * 1e3:.3f} mW)\n")
write("%-46s %6s %9s %9s %9s %9s\n" % ("gate (RTL clock_gate, clones merged)", "flops", "reg_mW", "clk_on", "Q_chg",
                                        "D_chg"))
for gate, (n, total, clock, q, d) in sorted(by_gate.items(), key=lambda item: -item[1][1]):
    write("%-46s %6d %9.4f %9.4f %9.4f %9.4f\n" % (gate, n, total * 1e3, clock / n, q / n, d / n))

# top groups
write("\n2. TOP 30 GROUPS: ungated, or gated with enable far above data change; largest register power first "
      "(generate indices merged as [*])\n")
write("%-44s %-14s %-17s %5s %7s %6s %6s %6s %-58s %6s %7s %7s\n" % (
    "register", "gate", "file", "flops", "reg_mW", "clk_on", "Q_chg", "f_new", "enable that would serve (already in RTL)",
    "ICGs", "save_mW", "flat"))
top = []
for (gate, register), entry in merged.items():
    clock = entry["clock"] / entry["n"]
    q = entry["q"] / entry["n"]
    if gate.startswith("none") or (clock > 3 * q and clock - q > 0.1):
        top.append((entry["total"], gate, register, entry))
top.sort(key=lambda row: -row[0])
if not top:
    fail("no register group is ungated or gated far above its data")
costed_saving = 0.0
costed_flat = 0.0
for total, gate, register, entry in top[:30]:
    n = entry["n"]
    gate_name = "none" if gate.startswith("none") else gate.split(".")[-1]
    selected = [flop for instance in sorted(entry["instances"]) for flop in by_register[instance]]
    hits = [per_flop[flop] for flop in selected if flop in per_flop]
    prefix = "%-44s %-14s %-17s %5d %7.4f %6.3f %6.3f" % (register[:44], gate_name, rtl_file(register), n,
                                                        total * 1e3, entry["clock"] / n, entry["q"] / n)
    if hits:
        condition = collections.Counter(hit[0] for hit in hits).most_common(1)[0][0]
        if len(hits) < n:
            condition += f" ({len(hits)} of {n} bits)"
        saving = sum(hit[2] for hit in hits)
        flat = sum(hit[3] for hit in hits)
        costed_saving += saving
        costed_flat += flat
        write("%s %6.3f %-58s %6.0f %7.3f %7.3f\n" % (prefix, sum(hit[1] for hit in hits) / len(hits), condition[:58],
                                                     sum(hit[4] for hit in hits), saving * 1e3, flat * 1e3))
    else:
        reason = NOT_COSTED.get(register.split(".")[-1], "no load condition in RTL")
        reason = reason.format(pre_valid=pre_valid, s1_valid=s1_valid)
        write("%s %6s %-58s %6s %7s %7s\n" % (prefix, "-", reason[:58], "-", "~0", "-"))
write(f"sum of costed rows above: {costed_saving * 1e3:.3f} mW measured model, {costed_flat * 1e3:.3f} mW flat model\n")

# candidate changes
write("\n3. CANDIDATE CHANGES (all gates of each change; includes groups below the top 30)\n")
write("%-20s %6s %6s %5s %8s %9s %9s %8s %9s %9s %9s\n" % (
    "change", "flops", "gates", "ICGs", "reg_mW", "flop_save", "leaf-ICG", "tap", "TOTAL_mW", "flat_mW", "conserv."))
for change, (n, count, icgs, flop_saving, leaf_saving, tap_saving, flat, register_power) in changes.items():
    saving = flop_saving + leaf_saving + tap_saving
    conservative = saving - (0 if change.startswith("H") else n * (leaf_per_sink - leaf_switching_per_sink))
    write("%-20s %6d %6d %5d %8.3f %9.3f %9.3f %8.3f %9.3f %9.3f %9.3f\n" % (
        change, n, count, icgs, register_power * 1e3, flop_saving * 1e3, leaf_saving * 1e3, tap_saving * 1e3,
        saving * 1e3, flat * 1e3, conservative * 1e3))
write(f"conserv. = leaves keep their fixed internal power (only {leaf_switching_per_sink * 1e6:.3f} uW/sink switching "
      "saved), i.e. the tree is not re-clustered.\n")
write("\nenable fractions used: lane allocate/context %s, writeback/context %s, bucket load/context %s, "
      "commits %.4f/cycle, counters %s,\n  verdict queue push %s, ingress push %.4f, desc_ready %.3f, "
      "return mix per lane %s\n" % (
          {lane: round(value, 4) for lane, value in lane_allocate.items()},
          {lane: round(value, 4) for lane, value in lane_writeback.items()},
          {lane: round(value, 4) for lane, value in lane_bucket.items()},
          commit, dict(zip(COUNTERS, counter_rate)), queue_push, ingress_push, ingress_ready,
          {lane: {table: round(value, 3) for table, value in mix.items()} for lane, mix in return_mix.items()}))

# every group
write(f"\n4. ALL GROUPS (gate x register, bit indices stripped; {len(groups)} rows)\n")
widths = (46, 52, 18, 6, 13, 14, 14, 14, 14, 15, 10, 10)
header = ["gate", "register", "file", "flops", "reg_power_mW", "clkpin_int_mW", "D_change_frac", "Q_change_frac",
          "clock_on_frac", "gate_enable_on", "icg_cells", "yosys_map"]
write("  ".join(field.ljust(width) for field, width in zip(header, widths)) + "\n")
for (gate, register), group in sorted(groups.items(), key=lambda item: -item[1]["total"]):
    n = group["n"]
    on, count = gate_on.get(gate, (None, 0))
    fields = [gate, register, rtl_file(register), str(n), "%.4f" % (group["total"] * 1e3),
              "%.4f" % (group["clock_pin"] * 1e3), "%.4f" % (group["d"] / n), "%.4f" % (group["q"] / n),
              "%.4f" % (group["clock"] / n), "-" if on is None else "%.4f" % on, str(count),
              "/".join(sorted(group["mapped"]))]
    write("  ".join(field.ljust(width) for field, width in zip(fields, widths)) + "\n")

with open(output_path, "w") as report:
    report.write("".join(output))
