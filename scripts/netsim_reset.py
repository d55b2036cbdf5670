#!/usr/bin/env python3
"""Four-state reset run of the ldpc_dec netlist in functional mode, in Icarus."""

import argparse
import os
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tb", "netsim"))
import netlist as nl  # noqa: E402

SYNCHRONIZER = "u_reset_core.sync_n"


def log(message):
    print(f"netsim-reset: {message}", flush=True)


# FAULT CASES
# The reset synchronizer flops are DFFASRHQN cells with SETN tied high. A fault ties RESETN
# high as well, so the flop no longer resets.
def inject(netlist, fault):
    stages = sorted((inst for inst in netlist.instances
                     if inst.name.startswith(SYNCHRONIZER) and inst.cell.startswith("DFFASRHQN")),
                    key=lambda inst: inst.name)
    if len(stages) != 2:
        raise nl.NetlistError(f"expected two {SYNCHRONIZER} flops, found {len(stages)}")
    tie = stages[0].pins.get("SETN", "")
    if not tie:
        raise nl.NetlistError(f"{stages[0].name} has no SETN net")
    victims = stages if fault == "sync" else stages[-1:]
    for inst in victims:
        netlist.reconnect(inst, "RESETN", tie)
    return "RESETN tied high on " + ", ".join(inst.name for inst in victims)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final/ldpc_dec.v")
    parser.add_argument("--out", default="build/netsim/reset")
    parser.add_argument("--fault", choices=["sync", "stage"])
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    started = time.time()
    nl.fresh(args.out)

    try:
        netlist = nl.Netlist(args.netlist)
        log(f"{args.netlist}: {len(netlist.instances)} instances, {netlist.dropped} physical cells left out, "
            f"{netlist.renamed} renamed")
        if args.fault:
            log("fault: " + inject(netlist, args.fault))
        design = os.path.join(args.out, "netlist.v")
        netlist.write(design)
        models = nl.cell_models(netlist.cells(), args.out, log)
        nl.check_cells(netlist.cells(), models, args.out, log)
        passed = nl.simulate("reset_tb", args.out, [os.path.join(ROOT, "tb", "netsim", "reset_tb.sv")] + models
                             + [design], [], args.timeout, "RESET", log)
    except (nl.NetlistError, OSError) as error:
        log(f"FAILED, {error}")
        return 1
    log(f"{'passed' if passed else 'FAILED'} in {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
