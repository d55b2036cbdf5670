import argparse
import collections
import os
import re
import sys

import klayout.db as db

VTS = ("L", "R", "SL")
KEYWORDS = {"NEW", "DO", "BY", "STEP", "MASK", "VIRTUAL", "RECT"}


def fail(message):
    print(f"gds_merge: {message}")
    sys.exit(1)


def kit_paths():
    home = os.environ.get("FLOW_HOME", "")
    if not home:
        fail("FLOW_HOME is not set")
    kit = os.path.join(home, "platforms", "asap7")
    paths = {
        "lyt": os.path.join(kit, "KLayout", "asap7.lyt"),
        "tech_lef": os.path.join(kit, "lef", "asap7_tech_1x_201209.lef"),
        "cell_lefs": [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS],
        "cell_gds": [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS],
        "lef_dir": os.path.join(kit, "lef"),
    }
    for key in ("lyt", "tech_lef", "cell_lefs", "cell_gds"):
        for path in paths[key] if isinstance(paths[key], list) else [paths[key]]:
            if not os.path.isfile(path):
                fail(f"kit file {path} does not exist")
    return paths


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        fail(f"DEF section {name} has no end")
    return text[start.end():end]


# DEF CONTENTS
# Only what the checks need: design name, die outline, masters and the vias that the
# wiring uses.
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not (design and units and die):
        fail(f"{path} has no DESIGN, UNITS or DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section(text, "COMPONENTS"), re.M))
    defined = set(re.findall(r"^\s*-\s+(\S+)", section(text, "VIAS"), re.M))
    used = collections.Counter()
    for name in ("NETS", "SPECIALNETS"):
        for via in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", section(text, name)):
            if via not in KEYWORDS:
                used[via] += 1
    return {
        "design": design.group(1),
        "units": int(units.group(1)),
        "die": points,
        "masters": masters,
        "defined_vias": defined,
        "used_vias": used,
    }


def lef_names(paths, keyword):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(rf"^\s*{keyword}\s+(\S+)", stream.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Streams a DEF to GDS with the ASAP7 cell layouts merged in.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("gds_path", metavar="GDS")
    parser.add_argument("--black-box", default=r"fakeram7_.*",
                        help="masters that may have no layout (regular expression, whole name)")
    args = parser.parse_args()

    kit = kit_paths()
    design = read_def(args.def_path)
    top_name = design["design"]
    black_box = re.compile(args.black_box)
    errors = []

    # LEF SET
    # Every LEF path is absolute. The kit's .lyt names its LEF relative to the DEF's
    # folder, and a DEF read without them keeps its cells but drops LEF vias with
    # only a warning.
    cell_lefs = list(kit["cell_lefs"])
    for master in sorted(design["masters"]):
        path = os.path.join(kit["lef_dir"], master + ".lef")
        if os.path.isfile(path):
            cell_lefs.append(path)
    macros = lef_names(cell_lefs, "MACRO")
    lef_vias = lef_names([kit["tech_lef"]], "VIA")
    for master in sorted(design["masters"]):
        if master not in macros:
            errors.append(f"master {master} is in no LEF ({design['masters'][master]} instances)")
    for via in sorted(design["used_vias"]):
        if via not in design["defined_vias"] and via not in lef_vias:
            errors.append(f"via {via} is defined neither in the DEF nor in the technology LEF")

    # DEF READ
    technology = db.Technology()
    technology.load(kit["lyt"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [kit["tech_lef"]] + cell_lefs
    config.read_lef_with_def = False
    # Regions and placement blockages would land on made-up layer numbers.
    config.produce_regions = False
    config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    if not layout.has_cell(top_name):
        fail(f"no cell {top_name} after reading {args.def_path}")
    top = layout.cell(top_name)

    # DEF HELD TO LAYOUT
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    for master, count in sorted(design["masters"].items()):
        if placed[master] != count:
            errors.append(f"master {master}: {count} instances in the DEF, {placed[master]} read")
    for via, count in sorted(design["used_vias"].items()):
        cell = layout.cell("VIA_" + via) if layout.has_cell("VIA_" + via) else None
        if cell is None or cell.bbox().empty():
            errors.append(f"via {via} ({count} uses) has no geometry after reading the DEF")

    # CELL LAYOUTS
    # Cells other than the top and the DEF's vias are emptied and filled from the
    # kit's GDS, which KLayout merges by cell name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in kit["cell_gds"]:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(top)

    black_boxes = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or cell.name.startswith("VIA_") or not cell.is_empty():
            continue
        if black_box.fullmatch(cell.name):
            black_boxes.append(cell.name)
        else:
            errors.append(f"master {cell.name} has no layout in the kit's GDS ({placed[cell.name]} instances)")

    # DIE
    dbu_per_def = 1.0 / (design["units"] * merged.dbu)
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    die = db.Box(round(min(xs) * dbu_per_def), round(min(ys) * dbu_per_def),
                 round(max(xs) * dbu_per_def), round(max(ys) * dbu_per_def))
    if merged_top.bbox() != die:
        errors.append(f"top cell spans {merged_top.dbbox()}, die is {die.to_dtype(merged.dbu)}")

    print(f"gds_merge: {args.def_path}: {sum(design['masters'].values())} instances of "
          f"{len(design['masters'])} masters, {len(design['used_vias'])} vias "
          f"({sum(design['used_vias'].values())} uses)")
    for name in sorted(black_boxes):
        print(f"gds_merge: black box {name} ({placed[name]} instances), no layout in the kit")
    if errors:
        for message in errors[:50]:
            print(f"gds_merge: ERROR {message}")
        if len(errors) > 50:
            print(f"gds_merge: ... {len(errors) - 50} more")
        fail(f"{len(errors)} errors, {args.gds_path} not written")

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    temporary = args.gds_path + ".tmp"
    merged.write(temporary, save)
    os.replace(temporary, args.gds_path)
    print(f"gds_merge: wrote {args.gds_path}, top cell {top_name}, "
          f"{merged_top.dbbox().width():.3f} x {merged_top.dbbox().height():.3f} um")


if __name__ == "__main__":
    main()
