#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist in Icarus and check each flop and scan output."""

import os
import random
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
MACRO_MODELS = ["sim/fakeram7_2048x39.sv", "sim/fakeram7_256x256.sv", "sim/fakeram_256x128.sv"]
PERIOD_NS = 10
EXTRA_CYCLES = 24


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            header = dict(zip(fields[0::2], fields[1::2]))
            chains.append({"in": header["in"], "out": header["out"], "length": int(header["length"]), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip())
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan_shift: {chain['in']} lists {len(chain['flops'])} flops, header says {chain['length']}")
    return chains


# The kit's models have no delay, and neither has the clock tree in this simulation, so every clock pin sees the edge
# at the same time, but in an order set by the number of buffers on its path. Without a delay at the flops' outputs, a
# flop behind a longer delay chain took its neighbour's new bit instead of its old one: on release 1.1's build, chain 3
# at position 95, whose clock passes 16 cells against 10 for the flop before it. A clock-to-output delay of 100 ps in
# each flop model puts every flop's new value after all the edges, as the timing of the shift mode, checked by
# sign-off with its hold checks, does on silicon.
CLOCK_TO_OUTPUT_NS = 0.1


def delayed_flops(text):
    """Give the output buffer of each flip-flop model (DFF*, SDF*) a clock-to-output delay; latches and clock gates
    keep theirs at zero."""
    count = 0

    def delay(module):
        nonlocal count
        body, changes = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                                rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, \2);", module.group(0))
        count += changes
        return body

    text = re.sub(r"\bmodule\s+(?:S?DFF|SDF)\w*.*?\bendmodule\b", delay, text, flags=re.S)
    return text, count


def cell_models(out_dir):
    # the kit ships behavioural models of its RVT cells only; the LVT and SLVT cells have the same function
    files = []
    seen = set()
    delayed = 0
    for source in sorted(CELL_DIR.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text, count = delayed_flops(source.read_text())
        delayed += count
        for flavour in ("R", "L", "SL"):
            copy = text if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            # each primitive is defined once over all the files
            def keep_first(match):
                name = match.group(1)
                if name in seen:
                    return ""
                seen.add(name)
                return match.group(0)
            copy = re.sub(r"\bprimitive\s+(\w+).*?\bendprimitive\b", keep_first, copy, flags=re.S)
            target = out_dir / f"{source.stem}_{flavour}.v"
            target.write_text(copy)
            files.append(str(target))
    if delayed == 0:
        sys.exit(f"scan_shift: no flip-flop output found to delay in the models of {CELL_DIR}")
    return files


def escaped(name):
    return "\\" + name + " "


def bench(chains, cycles, seed):
    rng = random.Random(seed)
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    lines.append("  logic core_clk = 1'b0;")
    lines.append("  logic mgmt_clk = 1'b0;")
    lines.append("  logic [16:0] scan_in = '0;")
    lines.append("  logic [16:0] scan_out;")
    lines.append("  int errors = 0;")
    lines.append("  sav dut (.core_clk(core_clk), .core_rst_n(1'b1), .mgmt_clk(mgmt_clk), .mgmt_rst_n(1'b1),")
    lines.append("    .desc_valid(1'b0), .desc_ready(), .desc_data('0), .verdict_valid(), .verdict_ready(1'b1), .verdict_data(),")
    lines.append("    .lease_valid(1'b0), .lease_ready(), .lease_data('0), .ctl_req(1'b0), .ctl_ack(), .ctl_write(1'b0),")
    lines.append("    .ctl_addr('0), .ctl_wdata('0), .ctl_rdata(), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));")
    patterns = {}
    for chain in chains:
        index = int(re.search(r"\[(\d+)\]", chain["in"]).group(1))
        patterns[index] = [rng.getrandbits(1) for _ in range(cycles)]
    lines.append("  initial begin")
    for cycle in range(cycles):
        bits = 0
        for index, pattern in patterns.items():
            bits |= pattern[cycle] << index
        lines.append(f"    scan_in = 17'h{bits:05x};")
        lines.append(f"    #{PERIOD_NS / 2} core_clk = 1'b1; mgmt_clk = 1'b1;")
        lines.append(f"    #{PERIOD_NS / 2} core_clk = 1'b0; mgmt_clk = 1'b0;")
        # scan_out after edge number cycle shows the last flop, whose Q took the bit of edge cycle - (length - 1)
        for chain in chains:
            index = int(re.search(r"\[(\d+)\]", chain["in"]).group(1))
            out_index = int(re.search(r"\[(\d+)\]", chain["out"]).group(1))
            length = chain["length"]
            source = cycle - (length - 1)
            if source >= 0:
                expected = patterns[index][source] ^ (length % 2)
                lines.append(f"    if (scan_out[{out_index}] !== 1'b{expected}) begin errors++; "
                             f"if (errors < 20) $display(\"SCAN mismatch at {chain['out']} after edge {cycle}\"); end")
    # every flop after the last edge: flop k took the bit of edge cycles-1-k, inverted k times
    for chain in chains:
        index = int(re.search(r"\[(\d+)\]", chain["in"]).group(1))
        for position, flop in enumerate(chain["flops"]):
            expected_q = patterns[index][cycles - 1 - position] ^ (position % 2)
            lines.append(f"    if (dut.{escaped(flop)}.QN !== 1'b{1 - expected_q}) begin errors++; "
                         f"if (errors < 20) $display(\"SCAN flop {position} of {chain['in']} holds the wrong bit\"); end")
    lines.append("    if (errors == 0) $display(\"SCAN PASS\");")
    lines.append("    else $display(\"SCAN FAIL %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_shift.py NETLIST CHAINS OUT_DIR")
    netlist, chains_file, out_dir = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    out_dir.mkdir(parents=True, exist_ok=True)
    chains = read_chains(chains_file)
    if len(chains) != 17:
        sys.exit(f"scan_shift: {len(chains)} chains listed, 17 expected")
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    (out_dir / "scan_shift_tb.sv").write_text(bench(chains, cycles, seed=7))
    command = ["iverilog", "-g2012", "-o", str(out_dir / "shift.vvp"), "-s", "scan_shift_tb",
               str(out_dir / "scan_shift_tb.sv"), netlist, *MACRO_MODELS, *cell_models(out_dir)]
    build = subprocess.run(command, capture_output=True, text=True)
    (out_dir / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-2000:])
        sys.exit("scan_shift: the netlist did not compile")
    run = subprocess.run(["vvp", "-n", str(out_dir / "shift.vvp")], capture_output=True, text=True, timeout=3600)
    (out_dir / "run.log").write_text(run.stdout + run.stderr)
    results = [line for line in run.stdout.splitlines() if line.startswith("SCAN")]
    print("\n".join(results[-25:]))
    total = sum(chain["length"] for chain in chains)
    if results and results[-1] == "SCAN PASS":
        print(f"scan_shift: {len(chains)} chains, {total} flops, {cycles} shift cycles: pass")
        return 0
    print(f"scan_shift: {len(chains)} chains, {total} flops: fail")
    return 1


if __name__ == "__main__":
    sys.exit(main())
