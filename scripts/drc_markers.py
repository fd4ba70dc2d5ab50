import json
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# Each marker of a failed DRC rule is judged again on the whole GDS around it, with the kit's deck on a clip that
# reaches HALO beyond the marker, and stands only if the same rule fires within NEAR of it.
HALO = 2.0
NEAR = 0.1
MAX_MARKERS = 5000

gds_file, report_dir, deck, out_file = sys.argv[1:5]
report_dir = Path(report_dir)
report = json.loads((report_dir / "report.json").read_text())
drc = report["checks"]["drc"]
rules = [item["name"].split("/", 1)[1] for item in drc["items"]
         if item["name"].startswith("rule/") and item["status"] == "fail"]

markers = []
windows = sorted((report_dir / "drc").glob("window*.lyrdb"))
if drc["status"] == "fail" and not windows:
    sys.exit(f"FAIL no marker database in {report_dir / 'drc'}")
for window in windows:
    database = rdb.ReportDatabase("")
    database.load(str(window))
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        if rule not in rules:
            continue
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                sys.exit(f"FAIL unread marker value {value} in {window.name}")
            markers.append((rule, window.name, box))

lines = [f"failed rules: {' '.join(rules) if rules else 'none'}", f"markers of those rules: {len(markers)}"]
if len(markers) > MAX_MARKERS:
    Path(out_file).write_text("\n".join(lines) + "\n")
    sys.exit(f"FAIL {len(markers)} markers are more than {MAX_MARKERS} to judge again")

# clips of the whole layout around every marker
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
area = db.Region()
for rule, window, box in markers:
    area.insert(box.enlarged(HALO, HALO).to_itype(layout.dbu))
area.merge()
clip = db.Layout()
clip.dbu = layout.dbu
clip_top = clip.create_cell(top.name)
for index in layout.layer_indexes():
    shapes = db.Region(top.begin_shapes_rec(index)) & area
    clip_top.shapes(clip.layer(layout.get_info(index))).insert(shapes)

verdicts = []
confirmed = 0
with tempfile.TemporaryDirectory() as work:
    clip_file = Path(work) / "clip.gds"
    clip_report = Path(work) / "clip.lyrdb"
    if markers:
        clip.write(str(clip_file))
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip_file}", "-rd",
                              f"report_file={clip_report}"], capture_output=True, text=True)
        if run.returncode != 0 or not clip_report.exists():
            sys.exit(f"FAIL the deck did not run on the clips:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        found = {}
        database = rdb.ReportDatabase("")
        database.load(str(clip_report))
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            for value in item.each_value():
                if value.is_polygon():
                    found.setdefault(rule, []).append(value.polygon().bbox())
                elif value.is_edge_pair():
                    found.setdefault(rule, []).append(value.edge_pair().bbox())
                elif value.is_box():
                    found.setdefault(rule, []).append(value.box())
                elif value.is_edge():
                    found.setdefault(rule, []).append(value.edge().bbox())
        for rule, window, box in markers:
            near = box.enlarged(NEAR, NEAR)
            stands = any(near.overlaps(other) or near.contains(other.center()) for other in found.get(rule, []))
            confirmed += stands
            verdicts.append(f"{'stands  ' if stands else 'cleared '} {rule:12s} {window:16s} {box}")

lines += verdicts
lines.append(f"markers that stand on the whole layout: {confirmed} of {len(markers)}")
Path(out_file).write_text("\n".join(lines) + "\n")
print("\n".join(lines[:2] + lines[-1:]))
if drc["status"] == "fail" and not rules:
    sys.exit("FAIL the DRC check failed on no rule that can be judged again")
if confirmed:
    sys.exit(f"FAIL {confirmed} markers stand on the whole layout")
print("PASS every marker clears on the whole layout")
