#!/usr/bin/env python3
"""Scan shift through every chain of the ldpc_dec netlist, in Icarus with the Liberty cell models."""

import argparse
import os
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tb", "netsim"))
import netlist as nl  # noqa: E402

CHAINS = 16
EXTRA_BITS = 128
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L"}
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINVDC")
# Repair can string well over 32 buffers on the scan enable's tree.
MAX_DEPTH = 256


def log(message):
    print(f"netsim-scan: {message}", flush=True)


# CHAIN TRACE
def drivers_of(netlist):
    table = {}
    for inst in netlist.instances:
        for pin, net in inst.pins.items():
            if net and pin in OUTPUTS:
                table[netlist.resolve(net)] = (inst, pin)
    return table


def from_port(netlist, drivers, net, port, depth=0):
    """True when net is the port itself or a buffered copy of it."""
    net = netlist.resolve(net)
    if net == netlist.resolve(port):
        return True
    driver = drivers.get(net)
    if driver is None or depth > MAX_DEPTH or not driver[0].cell.startswith(BUFFERS):
        return False
    return from_port(netlist, drivers, driver[0].pins.get("A", ""), port, depth + 1)


def reach(netlist, loads, drivers, ports, net, inverted=False, gated=False, depth=0):
    """Where the chain goes from net: [(kind, target, inverted, gated)].

    Buffers and inverters are looked through, since repair may put them between stages,
    and a buffer tree that reaches no scan input adds nothing. The AND gate with scan_en
    in front of a port is looked through as well.
    """
    found = []
    if net in ports:
        found.append(("port", ports[net], inverted, gated))
    if depth > MAX_DEPTH:
        return found
    for inst, pin in loads.get(net, []):
        cell = inst.cell
        output = netlist.resolve(inst.pins.get("Y", ""))
        if cell.startswith("SDFH") and pin == "SI":
            found.append(("flop", inst, inverted, gated))
        elif cell.startswith(BUFFERS) and pin == "A" and output:
            found += reach(netlist, loads, drivers, ports, output, inverted, gated, depth + 1)
        elif cell.startswith(INVERTERS) and pin == "A" and output:
            found += reach(netlist, loads, drivers, ports, output, not inverted, gated, depth + 1)
        elif cell.startswith("AND2") and pin in ("A", "B") and output and not gated:
            other = inst.pins.get("B" if pin == "A" else "A", "")
            if from_port(netlist, drivers, other, "scan_en"):
                found += reach(netlist, loads, drivers, ports, output, inverted, True, depth + 1)
    return found


def trace(netlist):
    loads = netlist.loads()
    drivers = drivers_of(netlist)
    ports = {}
    for chain in range(CHAINS):
        ports.setdefault(netlist.resolve(f"scan_out[{chain}]"), []).append(chain)
    chains = []
    errors = []
    for chain in range(CHAINS):
        net = netlist.resolve(f"scan_in[{chain}]")
        inversions = 0
        last = f"scan_in[{chain}]"
        flops = []
        while len(flops) < 200000:
            stages = reach(netlist, loads, drivers, ports, net)
            if len(stages) != 1:
                what = "forks" if stages else "breaks"
                errors.append(f"chain {chain} {what} after {last}")
                break
            kind, target, inverted, gated = stages[0]
            inversions += inverted
            if kind == "port":
                if target != [chain]:
                    errors.append(f"chain {chain} ends at scan_out{target}, not scan_out[{chain}]")
                elif not gated:
                    errors.append(f"chain {chain} reaches scan_out[{chain}] without the AND gate on scan_en")
                elif not flops:
                    errors.append(f"chain {chain} holds no flop")
                else:
                    chains.append({"chain": chain, "length": len(flops), "invert": inversions % 2,
                                   "flops": flops})
                break
            if gated:
                errors.append(f"chain {chain} continues past its scan_en gate into {target.name}")
                break
            flops.append(target)
            inversions += 1
            last = target.name
            net = netlist.resolve(target.pins.get("QN", ""))
            if not net:
                errors.append(f"chain {chain}: {target.name} has no QN net")
                break
    return chains, errors


# FAULT CASES
def inject(netlist, fault, chains):
    """Damages the netlist copy. Each fault is one that a scan shift must catch."""
    victim = [item for item in chains if item["chain"] == 3]
    if not victim:
        raise nl.NetlistError("chain 3 was not traced, so no fault can be placed in it")
    middle = victim[0]["flops"][len(victim[0]["flops"]) // 2]
    if fault == "cut":
        # SI left open, so the chain breaks in the middle of chain 3.
        netlist.reconnect(middle, "SI", "")
        return f"SI of {middle.name} (chain 3) left open"
    if fault == "enable":
        # SE tied low, which the trace does not see: the flop takes D while the chain shifts.
        netlist.add("TIELOx1_ASAP7_75t_L", "netsim_fault_tie", {"L": "netsim_fault_low"})
        netlist.reconnect(middle, "SE", "netsim_fault_low")
        return f"SE of {middle.name} (chain 3) tied low"
    raise nl.NetlistError(f"unknown fault '{fault}'")


# BENCH INCLUDE
def write_chains(chains, path):
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/netsim_scan.py from the netlist's scan chains.\n")
        for item in chains:
            handle.write(f"chain_length[{item['chain']}] = {item['length']}; "
                         f"chain_invert[{item['chain']}] = {item['invert']};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final/ldpc_dec.v")
    parser.add_argument("--out", default="build/netsim/scan")
    parser.add_argument("--fault", choices=["cut", "enable", "model"])
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()
    nl.fresh(args.out)

    try:
        netlist = nl.Netlist(args.netlist)
        log(f"{args.netlist}: {len(netlist.instances)} instances, {netlist.dropped} physical cells left out, "
            f"{netlist.renamed} renamed")
        chains, errors = trace(netlist)
        if args.fault in ("cut", "enable"):
            log("fault: " + inject(netlist, args.fault, chains))
            chains, errors = trace(netlist)
        with open(os.path.join(args.out, "chains.txt"), "w") as handle:
            for item in chains:
                handle.write(f"{item['chain']} {item['length']} {item['invert']} "
                             f"{item['flops'][0].name} {item['flops'][-1].name}\n")
        for error in errors:
            log("FAIL " + error)
        if errors or len(chains) != CHAINS:
            log(f"FAILED, {len(chains)} of {CHAINS} chains traced")
            return 1
        log("chains (length, inversion): " + " ".join(f"{c['chain']}:{c['length']}/{c['invert']}" for c in chains))
        write_chains(chains, os.path.join(args.out, "chains.svh"))
        design = os.path.join(args.out, "netlist.v")
        netlist.write(design)
        models = nl.cell_models(netlist.cells(), args.out, log, damage=args.fault == "model")
        nl.check_cells(netlist.cells(), models, args.out, log)
        shift = max(item["length"] for item in chains) + EXTRA_BITS
        log(f"shifting {shift} cycles")
        passed = nl.simulate("scan_tb", args.out, [os.path.join(ROOT, "tb", "netsim", "scan_tb.sv")] + models
                             + [design], [f"+shift={shift}"], args.timeout, "SCAN", log)
    except (nl.NetlistError, OSError) as error:
        log(f"FAILED, {error}")
        return 1
    log(f"{'passed' if passed else 'FAILED'} in {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
