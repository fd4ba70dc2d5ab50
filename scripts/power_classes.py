"""Cell power by class and component from sign-off's per-instance power table (power/instances.tsv, the workload's
activity at TT), with the sign-off figures of the same run beside it.

usage: python3 scripts/power_classes.py <instances.tsv> <report.json>
"""
import csv
import json
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: power_classes.py <instances.tsv> <report.json>")

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPAIR = {"place": "placement repair buffers", "wire": "wire repair buffers", "load_slew": "slew and fan-out repair buffers",
          "rebuffer": "placement repair buffers", "split": "placement repair buffers"}
PORT = {"input", "output"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# class of an instance, by its master and by the names that the flow gives
def class_of(name, cell):
    leaf = name.rsplit(".", 1)[-1]
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and tap cells"
    if cell.startswith("fakeram"):
        return "macros"
    # the mgmt_clk tree is built by the stock tree builder, whose dummy loads are named clkload
    if "mgmt_clk" in name or re.fullmatch(r"clkload\d+", name):
        return "clock tree, mgmt_clk"
    match = re.match(r"clkbuf_([a-z]+)_", name)
    if match:
        return f"clock tree, {match.group(1)}"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF")):
        return "registers"
    match = re.fullmatch(r"([a-z_]+?)_?(\d+)", leaf)
    if match and not leaf.startswith("_"):
        prefix = match.group(1)
        if prefix == "hold":
            return "hold buffers"
        if prefix in PORT or prefix == "scan_in_buffer":
            return "port buffers"
        if prefix in REPAIR:
            return REPAIR[prefix]
        fail(f"instance {name} ({cell}) has the unknown repair prefix {prefix}")
    return "logic"


classes = {}
total = [0.0, 0.0, 0.0, 0.0]
rows = 0
with open(sys.argv[1]) as table:
    reader = csv.DictReader(table, delimiter="\t")
    missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{sys.argv[1]} lacks the columns {missing}")
    for row in reader:
        if None in row.values() or None in row:
            fail(f"short or long row at instance {row.get('instance')!r}")
        try:
            values = [float(row[column]) for column in COLUMNS[2:]]
        except ValueError:
            fail(f"unparsed power in the row of {row['instance']}")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9) + 1e-15:
            fail(f"components of {row['instance']} do not add up to its total")
        name = row["instance"]
        entry = classes.setdefault(class_of(name, row["cell"]), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
            total[index] += value
        rows += 1
if rows == 0:
    fail(f"{sys.argv[1]} has no instance")

with open(sys.argv[2]) as handle:
    figures = json.load(handle).get("figures", {})
for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
    if not isinstance(figures.get(key), (int, float)):
        fail(f"{sys.argv[2]} has no figure {key}")
if abs(1e3 * total[3] - (figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"])) > 0.05:
    fail("the table's total differs from the report's internal, switching and leakage figures")

macros = classes.get("macros", [0, 0.0, 0.0, 0.0, 0.0])
stated = figures["macro_power_mw"] - 1e3 * macros[4]
cells = 1e3 * (total[3] - macros[4])
print(f"{'class':<34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
order = sorted((name for name in classes if name not in ("macros", "fill and tap cells")),
               key=lambda name: (not name.startswith("clock tree"), name))
for name in order:
    count, internal, switching, leakage, watts = classes[name]
    print(f"{name:<34} {count:>7} {1e3 * internal:>9.3f} {1e3 * switching:>9.3f} {1e3 * leakage:>8.3f} "
          f"{1e3 * watts:>8.3f} {100e3 * watts / cells:>5.1f}%")
tree = [sum(classes[name][index] for name in classes if name.startswith("clock tree")) for index in range(5)]
print(f"{'clock tree, all parts':<34} {tree[0]:>7} {1e3 * tree[1]:>9.3f} {1e3 * tree[2]:>9.3f} {1e3 * tree[3]:>8.3f} "
      f"{1e3 * tree[4]:>8.3f} {100e3 * tree[4] / cells:>5.1f}%")
placed = sum(classes[name][0] for name in classes if name not in ("macros", "fill and tap cells"))
print(f"{'cells, all classes':<34} {placed:>7} {'':>9} {'':>9} {'':>8} {cells:>8.3f}")
print(f"{'macros, Liberty power':<34} {macros[0]:>7} {1e3 * macros[1]:>9.3f} {1e3 * macros[2]:>9.3f} "
      f"{1e3 * macros[3]:>8.3f} {1e3 * macros[4]:>8.3f}")
print(f"{'macros, stated power added':<34} {'':>7} {'':>9} {'':>9} {'':>8} {stated:>8.3f}")
print(f"{'sign-off power_mw':<34} {'':>7} {'':>9} {'':>9} {'':>8} {figures['power_mw']:>8.3f}")
if abs(cells + 1e3 * macros[4] + stated - figures["power_mw"]) > 0.05:
    fail("cells and macros do not add up to sign-off's power_mw")
