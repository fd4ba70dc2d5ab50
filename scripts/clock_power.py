"""Clock tree power from the per-instance power table that sign-off's power item writes (instances.tsv, the workload's
activity at TT). Prints one row per part of the core_clk tree, by the instance names that the tree stage gives
(clkbuf_<part>_...), then the clock gates, the mgmt_clk tree and the total of the table.

usage: python3 scripts/clock_power.py <instances.tsv>
"""
import csv
import re
import sys
from collections import Counter, defaultdict

if len(sys.argv) != 2:
    sys.exit("usage: clock_power.py <instances.tsv>")
power = defaultdict(float)
count = Counter()
total = 0.0
rows = 0
with open(sys.argv[1]) as table:
    reader = csv.DictReader(table, delimiter="\t")
    missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
    if missing:
        sys.exit(f"FAIL {sys.argv[1]} lacks the columns {sorted(missing)}")
    for row in reader:
        try:
            watts = float(row["total_w"])
        except (TypeError, ValueError):
            sys.exit(f"FAIL unparsed power {row['total_w']!r} of {row['instance']}")
        rows += 1
        total += watts
        name = row["instance"]
        if "mgmt_clk" in name:
            part = "mgmt_clk tree"
        elif re.match(r"clkbuf_([a-z]+)", name):
            part = "core_clk " + re.match(r"clkbuf_([a-z]+)", name).group(1)
        elif row["cell"].startswith("ICG"):
            part = "clock gates"
        else:
            continue
        power[part] += watts
        count[part] += 1
if rows == 0:
    sys.exit(f"FAIL {sys.argv[1]} has no instance")
tree = sum(watts for part, watts in power.items() if part.startswith("core_clk"))
print(f"{'part':<20} {'cells':>6} {'mW':>8}")
for part in sorted(power):
    print(f"{part:<20} {count[part]:>6} {1e3 * power[part]:>8.3f}")
print(f"{'core_clk buffers':<20} {sum(c for p, c in count.items() if p.startswith('core_clk')):>6} {1e3 * tree:>8.3f}")
print(f"{'all instances':<20} {rows:>6} {1e3 * total:>8.3f}")
