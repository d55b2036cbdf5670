import collections
import os
import re
import sys

import klayout.db as db

# VIEWS AND WHAT EACH MUST CONTAIN
folder, design = sys.argv[1], sys.argv[2]
views = {
    f"{design}.def": [rf"^DESIGN {design} ;", r"^DIEAREA"],
    f"{design}.gds": [],
    f"{design}.lef": [rf"^MACRO {design}$", r"^\s*SIZE ", r"^\s*OBS$"],
    f"{design}.v": [rf"^module {design} ", r"^endmodule", r"\.VDD\(VDD\)"],
    f"{design}_sim.v": [rf"^module {design} ", r"^endmodule"],
}
for mode in ("func", "shift"):
    views[f"{design}_{mode}.sdc"] = [r"^create_clock -name clk ", r"^create_clock -name clk_reg ", r"-reference_pin "]
for corner in ("ss", "ff", "tt"):
    views[f"{design}_{corner}.lib"] = [rf"^library \({design}_{corner}\)", rf'^\s*cell \("{design}"\)']
    views[f"{design}_{corner}.spef"] = [rf'^\*DESIGN "{design}"', r"^\*D_NET "]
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
outline = None
components = collections.Counter()
macros = []
def_pins = set()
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
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for master, rest in re.findall(r"^\s*- \S+ (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        components[master] += 1
        if master.startswith("fakeram7_"):
            place = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", rest)
            macros.append((master, int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    def_pins = set(re.findall(r"^\s*- (\S+) \+ NET", section.group(1) if section else "", re.M))
    if not components or not def_pins:
        failures.append(f"{design}.def has no COMPONENTS or no PINS")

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
# SIZE is the die's bounding box. The supplies are pins on M9, and the signal pins sit on
# the L's edges, M4 on the vertical ones and M5 on the horizontal ones.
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

DBU = 1000


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if match:
            x0, y0, x1, y1 = (round(float(value) * DBU) for value in match.groups())
            found.append((layer, db.Box(x0, y0, x1, y1)))
    return found


def on_edge(box, edge):
    low_x, high_x = sorted((edge.p1.x, edge.p2.x))
    low_y, high_y = sorted((edge.p1.y, edge.p2.y))
    if edge.dx() == 0:
        return low_x in (box.left, box.right) and low_y <= box.bottom and box.top <= high_y
    return low_y in (box.bottom, box.top) and low_x <= box.left and box.right <= high_x


if lef and outline is not None:
    shape = db.Region(outline.to_itype(1.0 / DBU))
    edges = db.Edges(outline.to_itype(1.0 / DBU))
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S))
    signals = {name for name, body in pins.items() if "USE SIGNAL" in body or "USE CLOCK" in body}
    if def_pins and set(pins) != def_pins:
        failures.append(f"{design}.lef pins differ from the DEF's: {sorted(set(pins) ^ def_pins)[:5]}")
    placed = 0
    for name in sorted(signals):
        rects = shapes(pins[name])
        if not rects:
            failures.append(f"{design}.lef pin {name} has no shape")
        for layer, box in rects:
            touching = [edge for edge in edges.each() if on_edge(box, edge)]
            if not (db.Region(box) - shape).is_empty() or not touching:
                failures.append(f"{design}.lef pin {name} {layer} {box} does not lie on the die edge")
                continue
            vertical = touching[0].dx() == 0
            wanted = "M4" if vertical else "M5"
            if layer != wanted:
                failures.append(f"{design}.lef pin {name} is on {layer}, the {'vertical' if vertical else 'horizontal'} edges take {wanted}")
                continue
            placed += 1
    print(f"check_views: {placed} signal pin shapes of {design}.lef lie on the die edge")

    # OBSTRUCTIONS
    # Every routing layer is obstructed over the L and nowhere in the notch.
    block = re.search(r"^  OBS\n(.*?)^  END$", lef, re.M | re.S)
    obstructions = collections.defaultdict(db.Region)
    for layer, box in shapes(block.group(1) if block else ""):
        obstructions[layer].insert(box)
    notch = db.Region(db.Box(round(die.left * DBU), round(die.bottom * DBU), round(die.right * DBU), round(die.top * DBU))) - shape
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
        region = obstructions.get(layer, db.Region()).merged()
        if not (region & notch).is_empty():
            failures.append(f"{design}.lef obstructs the notch on {layer}")
        if not (shape - region).is_empty():
            failures.append(f"{design}.lef leaves part of the L unobstructed on {layer}")
    for layer, region in obstructions.items():
        if not (region & notch).is_empty() and layer not in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
            failures.append(f"{design}.lef obstructs the notch on {layer}")
    print(f"check_views: {design}.lef obstructs the L on {len(obstructions)} layers and leaves the notch "
          f"{notch.bbox().to_dtype(1.0 / DBU)} free")

    # Each SRAM's footprint is obstructed on the layers that its own LEF obstructs.
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    for master in sorted({macro[0] for macro in macros}):
        path = os.path.join(kit, f"{master}.lef")
        if not os.path.isfile(path):
            failures.append(f"kit LEF {path} does not exist (set FLOW_HOME)")
            continue
        with open(path) as stream:
            text = stream.read()
        width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
        layers = set(re.findall(r"LAYER (\S+) ;", re.search(r"^\s*OBS\n(.*?)^\s*END", text, re.M | re.S).group(1)))
        for name, x, y, orient in (macro for macro in macros if macro[0] == master):
            across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            footprint = db.Region(db.Box(round(x * DBU), round(y * DBU), round((x + across) * DBU), round((y + up) * DBU)))
            for layer in sorted(layers):
                if not (footprint - obstructions.get(layer, db.Region())).is_empty():
                    failures.append(f"{design}.lef leaves {master} at ({x}, {y}) unobstructed on {layer}")
    print(f"check_views: {len(macros)} SRAM footprints checked against the obstructions")

# NETLISTS
# The full netlist holds every component of the DEF. The simulation netlist holds the
# same cells less the physical-only ones (taps, fillers, decaps) and nothing else.
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def instances(text):
    found = collections.Counter()
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            found[master] += 1
    return found


full = instances(texts.get(f"{design}.v", ""))
simulation = instances(texts.get(f"{design}_sim.v", ""))
if components and full:
    if full != components:
        differ = sorted(master for master in set(full) | set(components) if full[master] != components[master])
        failures.append(f"{design}.v differs from the DEF in {len(differ)} masters, such as {differ[0]}"
                        f" ({full[differ[0]]} against {components[differ[0]]})")
    else:
        print(f"check_views: {design}.v has the DEF's {sum(full.values())} instances")
if components and simulation:
    left_in = sorted(master for master in simulation if physical.match(master))
    if left_in:
        failures.append(f"{design}_sim.v has physical-only cells: {left_in}")
    wanted = collections.Counter({master: count for master, count in components.items() if not physical.match(master)})
    if simulation != wanted and not left_in:
        differ = sorted(master for master in set(simulation) | set(wanted) if simulation[master] != wanted[master])
        failures.append(f"{design}_sim.v differs from the DEF's logic in {len(differ)} masters, such as {differ[0]}")
    elif not left_in:
        print(f"check_views: {design}_sim.v has the DEF's {sum(wanted.values())} instances less "
              f"{sum(components.values()) - sum(wanted.values())} physical-only ones")

# CONSTRAINTS BY MODE
# func runs clk at 1 ns and clk_reg at 5 ns with the test controls at 0, shift runs both
# at 10 ns with the controls at 1 (times in ps).
for mode, periods, value in (("func", {"clk": 1000, "clk_reg": 5000}, 0), ("shift", {"clk": 10000, "clk_reg": 10000}, 1)):
    text = texts.get(f"{design}_{mode}.sdc")
    if text is None:
        continue
    for clock, period in periods.items():
        found = re.search(rf"^create_clock -name {clock} -period ([\d.]+)", text, re.M)
        if found and abs(float(found.group(1)) - period) > 1e-6:
            failures.append(f"{design}_{mode}.sdc has {clock} at {found.group(1)} ps, mode {mode} needs {period}")
    for port in ("scan_en", "test_mode"):
        if not re.search(rf"^set_case_analysis {value} \[get_ports {{{port}}}\]", text, re.M):
            failures.append(f"{design}_{mode}.sdc does not hold {port} at {value}")

for message in failures:
    print(f"check_views: FAIL {message}")
if failures:
    print(f"check_views: FAILED ({len(failures)})")
    sys.exit(1)
print(f"check_views: {len(views)} views in {folder} passed")
