import argparse
import math
import subprocess
import sys
import time

import numpy
import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def kit_rc(path):
    layers, wires, vias = {}, {}, {}
    for line in open(path):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        else:
            kind = words[1].lstrip("-")
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, wires, vias


# ROUTED LENGTHS
# Centreline length per routing layer and cut count per via layer, from the wire encoding.
# After a via the path goes on in the via's other layer.
def routed_lengths(block):
    per_micron = block.getDbUnitsPerMicron()
    nets = {}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths, cuts = {}, {}
        layer, previous = None, None
        decoder.begin(wire)
        op = decoder.next()
        while op != odb.dbWireDecoder.END_DECODE:
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer, previous = decoder.getLayer(), None
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if previous is not None:
                    run = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    lengths[layer.getName()] = lengths.get(layer.getName(), 0) + run / per_micron
                previous = point
            elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                cut = bottom.getUpperLayer().getName()
                cuts[cut] = cuts.get(cut, 0) + 1
                layer = top if layer.getName() == bottom.getName() else bottom
            op = decoder.next()
        nets[net.getName().replace("\\", "")] = (net.getSigType() == "CLOCK", lengths, cuts)
    return nets


# GLOBAL-ROUTE LENGTHS
# The estimator's own length per layer, read back from its SPEF: with unit R on one layer
# and unit C on another (kohm/um and fF/um), a net's resistor sum and total C are its
# lengths there. Three estimates cover M2 to M7, and a fourth with the kit's via resistance
# alone gives the R of the router's own vias.
def global_lengths(database, work, vias):
    pairs = [("M2", "M3"), ("M4", "M5"), ("M6", "M7")]
    lines = ["source $::env(FLOW_ROOT)/flow/lib/flow.tcl",
             "source $::env(FLOW_ROOT)/flow/ldpc_dec/config.tcl",
             "suppress_message STA 1212",
             "flow_read_views slow $place_vts $macro_masters",
             f"read_db {database}"]
    for index, (on_r, on_c) in enumerate(pairs):
        for layer in ["M1"] + LAYERS:
            resistance = 1.0 if layer == on_r else 1e-9
            capacitance = 1.0 if layer == on_c else 1e-9
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {capacitance}")
        for via in range(1, 9):
            lines.append(f"set_layer_rc -via V{via} -resistance 1e-9")
        lines.append(f"estimate_parasitics -global_routing -spef_file {work}/global_{index}.spef")
    for layer in ["M1"] + LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance 1e-9 -capacitance 1e-9")
    for via, resistance in vias.items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance}")
    lines.append(f"estimate_parasitics -global_routing -spef_file {work}/global_vias.spef")
    script = f"{work}/global_lengths.tcl"
    with open(script, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    with open(f"{work}/global_lengths.log", "w") as log:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                       stdout=log, stderr=subprocess.STDOUT, check=True)
    lengths = {}
    for index, (on_r, on_c) in enumerate(pairs):
        for net, (capacitance, resistance) in spef_totals(f"{work}/global_{index}.spef").items():
            lengths.setdefault(net, {})[on_r] = resistance
            lengths[net][on_c] = capacitance
    via_ohms = {net: resistance for net, (capacitance, resistance) in spef_totals(f"{work}/global_vias.spef").items()}
    return lengths, via_ohms


# EXTRACTED TOTALS
# Total capacitance of each D_NET (ground and coupling, no pin caps) and the sum of its
# resistors, in fF and kohm.
def spef_totals(path):
    names, totals = {}, {}
    cap_scale = {"PF": 1e3, "FF": 1.0}
    res_scale = {"OHM": 1e-3, "KOHM": 1.0}
    units = {"C": 1e3, "R": 1e-3}
    section, net = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                units["C"] = float(words[1]) * cap_scale[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                units["R"] = float(words[1]) * res_scale[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                totals[net] = [float(words[2]) * units["C"], 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split(None, 1)
                if len(words) == 1:
                    section = None
                else:
                    names[words[0]] = words[1].strip().replace("\\", "")
            elif section == "res" and line.strip():
                totals[net][1] += float(line.split()[3]) * units["R"]
    return totals


def fit(rows, targets):
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    solution = numpy.linalg.lstsq(matrix, vector, rcond=None)[0]
    predicted = matrix @ solution
    return solution, predicted


def spread(predicted, actual):
    errors = numpy.abs(predicted - actual) / actual
    return {
        "total": predicted.sum() / actual.sum() - 1,
        "median": float(numpy.median(errors)),
        "p90": float(numpy.percentile(errors, 90)),
        "rms": float(math.sqrt(numpy.mean(errors ** 2))),
    }


def percent(value):
    return f"{100 * value:+.1f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--kit-rc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--global-db", help="fit against this database's global routes instead of the routed wires")
    parser.add_argument("--min-length", type=float, default=5.0)
    arguments = parser.parse_args()
    start = time.time()

    kit_layers, kit_wires, kit_vias = kit_rc(arguments.kit_rc)

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    routed = routed_lengths(database.getChip().getBlock())
    print(f"rc_fit: {len(routed)} routed nets read at {time.time() - start:.0f} s")
    if arguments.global_db:
        estimated, global_vias = global_lengths(arguments.global_db, arguments.work, kit_vias)
        print(f"rc_fit: {len(estimated)} globally routed nets read at {time.time() - start:.0f} s")
        routed = {name: (clock, estimated.get(name, {}), global_vias.get(name, 0.0)) for name, (clock, lengths, cuts) in routed.items()}
    extracted = spef_totals(arguments.spef)
    print(f"rc_fit: {len(extracted)} extracted nets read at {time.time() - start:.0f} s")

    # LAYER TOTALS
    layer_totals = {layer: 0.0 for layer in LAYERS}
    for clock, lengths, cuts in routed.values():
        for layer, length in lengths.items():
            if layer in layer_totals:
                layer_totals[layer] += length
    print("rc_fit: fitted um per layer " + " ".join(f"{layer} {length:.0f}" for layer, length in layer_totals.items()))

    # NET SETS
    # Short nets are left out, since their extracted C is mostly fringe at the pins.
    groups = {"signal": [], "clock": []}
    missing = 0
    for name, (clock, lengths, cuts) in routed.items():
        total = sum(lengths.get(layer, 0) for layer in LAYERS)
        if total < arguments.min_length:
            continue
        if name not in extracted:
            missing += 1
            continue
        if isinstance(cuts, dict):
            via_ohms = sum(count * kit_vias.get(cut, 0.0) for cut, count in cuts.items())
        else:
            via_ohms = cuts
        groups["clock" if clock else "signal"].append((name, [lengths.get(layer, 0.0) for layer in LAYERS], total, via_ohms,
                                                        *extracted[name]))
    if missing:
        print(f"rc_fit: {missing} routed nets have no D_NET in the SPEF", file=sys.stderr)
        sys.exit(1)
    if not groups["signal"] or not groups["clock"]:
        print("rc_fit: no signal or no clock nets to fit (CLOCK nets are taken from the database's signal type)", file=sys.stderr)
        sys.exit(1)

    # LEAST SQUARES
    # C and R of each net against its per-layer lengths. R is fitted after the kit's via
    # resistance is taken off, since sign-off extracts with the same cut resistances.
    results = {}
    for group, nets in groups.items():
        lengths = [net[1] for net in nets]
        capacitance = numpy.array([net[4] for net in nets])
        resistance = numpy.array([net[5] for net in nets])
        vias = numpy.array([net[3] for net in nets])
        totals = numpy.array([net[2] for net in nets])
        used = [index for index, layer in enumerate(LAYERS) if sum(row[index] for row in lengths) > 0]
        columns = [[row[index] for index in used] for row in lengths]
        c_solution, c_predicted = fit(columns, capacitance)
        r_solution, r_predicted = fit(columns, resistance - vias)
        kit_c = numpy.array([sum(row[index] * kit_layers[LAYERS[index]][1] for index in used) for row in lengths])
        kit_r = numpy.array([sum(row[index] * kit_layers[LAYERS[index]][0] for index in used) for row in lengths]) + vias
        results[group] = {
            "nets": len(nets),
            "layers": {LAYERS[index]: (r_solution[position], c_solution[position]) for position, index in enumerate(used)},
            "c_fit": spread(c_predicted, capacitance),
            "r_fit": spread(r_predicted + vias, resistance),
            "c_kit": spread(kit_c, capacitance),
            "r_kit": spread(kit_r, resistance),
            "wire": (resistance.sum() / totals.sum(), capacitance.sum() / totals.sum()),
            "wire_kit": kit_wires[group],
            "c_wire": spread(totals * capacitance.sum() / totals.sum(), capacitance),
        }
        print(f"rc_fit: {group}: {len(nets)} nets, {totals.sum():.0f} um")

    # REPORT
    report = []
    for group, result in results.items():
        report.append(f"{group} nets: {result['nets']}")
        report.append(f"  {'layer':6} {'R kit':>10} {'R fit':>10} {'ratio':>6} {'C kit':>10} {'C fit':>10} {'ratio':>6}")
        for layer, (resistance, capacitance) in result["layers"].items():
            kit_r, kit_c = kit_layers[layer]
            report.append(f"  {layer:6} {kit_r:10.4e} {resistance:10.4e} {resistance / kit_r:6.2f} "
                          f"{kit_c:10.4e} {capacitance:10.4e} {capacitance / kit_c:6.2f}")
        for key, label in (("c_kit", "C, kit layers"), ("c_fit", "C, fitted layers"), ("c_wire", "C, fitted wire_rc"),
                           ("r_kit", "R, kit layers"), ("r_fit", "R, fitted layers")):
            figures = result[key]
            report.append(f"  {label:18} total {percent(figures['total'])}  per-net median {100 * figures['median']:.1f}%  "
                          f"p90 {100 * figures['p90']:.1f}%  rms {100 * figures['rms']:.1f}%")
        wire_r, wire_c = result["wire"]
        kit_r, kit_c = result["wire_kit"]
        report.append(f"  set_wire_rc -{group}: R {wire_r:.4e} (kit {kit_r:.4e}), C {wire_c:.4e} (kit {kit_c:.4e}) per um routed")
    text = "\n".join(report)
    print(text)
    with open(f"{arguments.work}/rc_fit.txt", "w") as channel:
        channel.write(text + "\n")

    # RC FILE
    # set_layer_rc has no clock form, so the layers take the signal fit and the clock fit
    # goes into set_wire_rc -clock only.
    layers = results["signal"]["layers"]
    lines = [f"# Generated by scripts/rc_fit.py from {arguments.run}; rerun make rc-fit rather than edit.",
             "# Units as the kit's setRC.tcl: kohm/um and fF/um."]
    resistance, capacitance = kit_layers["M1"]
    lines.append(f"set_layer_rc -layer M1 -resistance {resistance:.5e} -capacitance {capacitance:.5e}")
    for layer in LAYERS:
        resistance, capacitance = layers.get(layer, kit_layers[layer])
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")
    for group in ("signal", "clock"):
        resistance, capacitance = results[group]["wire"]
        lines.append(f"set_wire_rc -{group} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")
    lines.append("")
    for via, resistance in kit_vias.items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance:.5e}")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"rc_fit: wrote {arguments.out} at {time.time() - start:.0f} s")


main()
