# Layer by layer comparison of two streams of the same chip, as a list of the masks that
# differ. Run in KLayout's batch mode:
#   klayout -b -r scripts/compare_masks.py -rd before=A.gds -rd after=B.gds -rd report=R.txt \
#       -rd allowed=8,19,10
# Each layer and datatype of either stream is flattened and XORed in deep mode. Every pair
# is reported, with the area that differs, so a layer that was read is never left out. A
# difference on a layer number outside "allowed" fails the run.

import sys

import klayout.db as db

before_path = globals().get("before")
after_path = globals().get("after")
report_path = globals().get("report")
allowed = {int(value) for value in str(globals().get("allowed", "")).split(",") if value.strip()}
if not (before_path and after_path and report_path):
    sys.exit("compare_masks.py needs -rd before=... -rd after=... -rd report=...")

before = db.Layout()
before.read(before_path)
after = db.Layout()
after.read(after_path)
if before.dbu != after.dbu:
    sys.exit("the two streams have different database units")

top_before = before.top_cell()
top_after = after.top_cell()


def layer_map(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


map_before = layer_map(before)
map_after = layer_map(after)
store_before = db.DeepShapeStore()
store_after = db.DeepShapeStore()
for store in (store_before, store_after):
    store.threads = 4

lines = []
changed = 0
failed = 0
for key in sorted(set(map_before) | set(map_after)):
    if key in map_before:
        region_before = db.Region(top_before.begin_shapes_rec(map_before[key]), store_before)
    else:
        region_before = db.Region()
    if key in map_after:
        region_after = db.Region(top_after.begin_shapes_rec(map_after[key]), store_after)
    else:
        region_after = db.Region()
    difference = region_before.flatten() ^ region_after.flatten()
    area = difference.area() * before.dbu * before.dbu
    verdict = "same" if difference.is_empty() else "differs"
    if not difference.is_empty():
        changed += 1
        if key[0] not in allowed:
            verdict = "FAIL"
            failed += 1
    lines.append(f"{key[0]:4d}/{key[1]:<4d} {verdict:8s} {area:14.3f} um2")

with open(report_path, "w") as out:
    out.write(f"# {before_path} against {after_path}\n")
    out.write("# layer/datatype, verdict, area of the XOR\n")
    out.write("\n".join(lines) + "\n")
    out.write(f"{changed} of {len(lines)} layer/datatype pairs differ, {failed} outside the allowed layers\n")
print(f"{changed} of {len(lines)} layer/datatype pairs differ, {failed} outside the allowed layers")
if failed:
    sys.exit(1)
