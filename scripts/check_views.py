import os
import re
import sys

import klayout.db as db

# VIEWS AND WHAT EACH MUST CONTAIN
folder, design = sys.argv[1], sys.argv[2]
views = {
    f"{design}.def": [rf"^DESIGN {design} ;", r"^DIEAREA"],
    f"{design}.gds": [],
    f"{design}.lef": [rf"^MACRO {design}$", r"^\s*SIZE "],
    f"{design}.v": [rf"^module {design} ", r"^endmodule"],
    f"{design}.sdc": [r"^create_clock -name clk ", r"^create_clock -name clk_reg "],
    f"{design}_ss.lib": [rf"^library \({design}_ss\)", rf'^\s*cell \("{design}"\)'],
    f"{design}_ff.lib": [rf"^library \({design}_ff\)", rf'^\s*cell \("{design}"\)'],
    f"{design}_ss.spef": [rf'^\*DESIGN "{design}"', r"^\*D_NET "],
    f"{design}_ff.spef": [rf'^\*DESIGN "{design}"', r"^\*D_NET "],
}
failures = []
texts = {}

for name, patterns in views.items():
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        failures.append(f"{name} was not written")
        continue
    if os.path.getsize(path) == 0:
        failures.append(f"{name} is empty")
        continue
    if name.endswith(".gds"):
        continue
    with open(path, errors="replace") as stream:
        texts[name] = stream.read()
    for pattern in patterns:
        if not re.search(pattern, texts[name], re.M):
            failures.append(f"{name} has no line matching '{pattern}'")

# DIE FROM THE DEF
die = None
if f"{design}.def" in texts:
    text = texts[f"{design}.def"]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    area = re.search(r"^DIEAREA(.*);", text, re.M).group(1)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    outline = db.DPolygon([db.DPoint(x / units, y / units) for x, y in points])
    die = outline.bbox()
    print(f"check_views: die {die.width():.3f} x {die.height():.3f} um from {design}.def")

# GDS TOP CELL
gds = os.path.join(folder, f"{design}.gds")
if die is not None and os.path.isfile(gds) and os.path.getsize(gds) > 0:
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        failures.append(f"{design}.gds has top cells {tops}, expected only {design}")
    elif layout.top_cell().dbbox() != die:
        failures.append(f"{design}.gds top cell spans {layout.top_cell().dbbox()}, the DEF's die is {die}")
    else:
        top = layout.top_cell()
        boundary = db.Region(top.begin_shapes_rec(layout.layer(235, 0)))
        drawn = db.Region(outline.to_itype(layout.dbu))
        if (boundary ^ drawn).is_empty():
            print(f"check_views: {design}.gds top cell {design} matches the die and its outline")
        else:
            failures.append(f"{design}.gds outline on 235/0 differs from the DEF's DIEAREA")

# ABSTRACT
# The LEF's size is the die's, and the supplies are pins on M9.
lef = texts.get(f"{design}.lef", "")
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M)
if die is not None and size:
    width, height = float(size.group(1)), float(size.group(2))
    if abs(width - die.width()) > 1e-3 or abs(height - die.height()) > 1e-3:
        failures.append(f"{design}.lef SIZE {width} BY {height} differs from the die")
for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if not lef:
        break
    pin = re.search(rf"^\s*PIN {supply}\n(.*?)^\s*END {supply}", lef, re.M | re.S)
    if not pin or f"USE {use} ;" not in pin.group(1) or not re.search(r"LAYER M9 ;", pin.group(1)):
        failures.append(f"{design}.lef has no {use} pin {supply} on M9")

for message in failures:
    print(f"check_views: FAIL {message}")
if failures:
    print(f"check_views: FAILED ({len(failures)})")
    sys.exit(1)
print(f"check_views: {len(views)} views in {folder} passed")
