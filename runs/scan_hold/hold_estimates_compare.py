#!/usr/bin/env python3
"""Compare the hold slacks that runs/scan_hold/hold_estimates.tcl wrote for two databases."""

import argparse
import re
import statistics
import sys

CORNERS = ("fast", "slow")
FIELDS = ("pin", "class", "master", "slack_fast", "slack_slow", "launch_fast", "driver", "path_holds_fast", "cone_holds")


def read_rows(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if tuple(header) != FIELDS:
            sys.exit(f"hold_estimates_compare: {path} has header {header}, expected {list(FIELDS)}")
        for number, line in enumerate(table, start=2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(FIELDS):
                sys.exit(f"hold_estimates_compare: {path} line {number} has {len(values)} fields")
            rows[values[0]] = dict(zip(FIELDS, values))
    if not rows:
        sys.exit(f"hold_estimates_compare: {path} holds no rows")
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def holds(text):
    return set() if text == "-" else set(text.split("+"))


def path_delays(text):
    if text == "-":
        return {}
    return {name: float(delay) for name, delay in (item.split(":") for item in text.split("+"))}


def buffer_number(name):
    return int(re.fullmatch(r"hold(\d+)", name).group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate", help="table of the tree stage's database")
    parser.add_argument("signoff", help="table of the final database on its extraction")
    parser.add_argument("--last-tree-buffer", type=int, required=True,
                        help="highest hold buffer number made by the tree stage")
    parser.add_argument("--near", type=float, default=30.0,
                        help="estimate (ps) under which an endpoint is counted as near the margin")
    parser.add_argument("--csv", help="write the compared endpoints here")
    arguments = parser.parse_args()

    estimate = read_rows(arguments.estimate)
    signoff = read_rows(arguments.signoff)
    shared = sorted(set(estimate) & set(signoff))
    print(f"endpoints: {len(estimate)} estimated, {len(signoff)} signed off, {len(shared)} in both")

    # Unchanged cone: the same hold buffers upstream in both databases
    compared = []
    changed = []
    tally = {"cone changed": 0, "proxy changed": 0, "proxy misses cone": 0, "class differs": 0, "no slack": 0}
    for pin in shared:
        old, new = estimate[pin], signoff[pin]
        if old["class"] != new["class"]:
            tally["class differs"] += 1
            continue
        cone_same = holds(old["cone_holds"]) == holds(new["cone_holds"])
        late = [name for name in path_delays(new["path_holds_fast"]) if buffer_number(name) > arguments.last_tree_buffer]
        proxy_same = old["driver"] == new["driver"] and not late
        tally["cone changed"] += not cone_same
        tally["proxy changed"] += not proxy_same
        tally["proxy misses cone"] += proxy_same and not cone_same
        if not cone_same:
            changed.append((pin, old, new))
            continue
        if "NA" in (old["slack_fast"], old["slack_slow"], new["slack_fast"], new["slack_slow"]):
            tally["no slack"] += 1
            continue
        row = {"pin": pin, "class": new["class"], "master": new["master"],
               "launch": "port" if "port" in (old["launch_fast"], new["launch_fast"]) else "register"}
        for corner in CORNERS:
            row[f"estimate_{corner}"] = float(old[f"slack_{corner}"])
            row[f"final_{corner}"] = float(new[f"slack_{corner}"])
            row[f"delta_{corner}"] = row[f"final_{corner}"] - row[f"estimate_{corner}"]
        compared.append(row)
    for name, count in tally.items():
        print(f"{name}: {count}")
    print(f"compared (cone unchanged): {len(compared)}")

    if arguments.csv:
        with open(arguments.csv, "w") as table:
            keys = list(compared[0])
            table.write(",".join(keys) + "\n")
            for row in compared:
                table.write(",".join(str(row[key]) for key in keys) + "\n")

    # Final minus estimate per class and corner
    groups = [("SI", lambda row: row["class"] == "SI"),
              ("SI reg-reg", lambda row: row["class"] == "SI" and row["launch"] == "register"),
              ("functional", lambda row: row["class"] == "functional"),
              ("func reg-reg", lambda row: row["class"] == "functional" and row["launch"] == "register"),
              ("func from port", lambda row: row["class"] == "functional" and row["launch"] == "port")]
    for corner in CORNERS:
        print()
        print(f"final minus tree-stage estimate at {corner} (ps)")
        print(f"{'class':<16} {'subset':<10} {'count':>6} {'mean':>7} {'sd':>6} {'p1':>7} {'p5':>7} {'p50':>7} "
              f"{'p95':>7} {'p99':>7} {'worst':>7} {'m99':>6} {'m100':>6}  worst pin")
        for name, test in groups:
            members = [row for row in compared if test(row)]
            near = [row for row in members if row[f"estimate_{corner}"] < arguments.near]
            for subset, rows in (("all", members), (f"<{arguments.near:g}ps", near)):
                if len(rows) < 2:
                    print(f"{name:<16} {subset:<10} {len(rows):>6}  too few to compare")
                    continue
                deltas = [row[f"delta_{corner}"] for row in rows]
                worst = min(rows, key=lambda row: row[f"delta_{corner}"])
                margin_99 = max(0.0, -percentile(deltas, 0.01))
                margin_all = max(0.0, -worst[f"delta_{corner}"])
                print(f"{name:<16} {subset:<10} {len(rows):>6} {statistics.mean(deltas):>7.2f} "
                      f"{statistics.stdev(deltas):>6.2f} "
                      + " ".join(f"{percentile(deltas, q):>7.2f}" for q in (0.01, 0.05, 0.5, 0.95, 0.99))
                      + f" {worst[f'delta_{corner}']:>7.2f} {margin_99:>6.2f} {margin_all:>6.2f}  {worst['pin']}"
                      f" ({worst['master']}, {worst[f'estimate_{corner}']:.2f} -> {worst[f'final_{corner}']:.2f})")

    # The later rounds buffered exactly the endpoints whose estimates turned out worst, so the
    # unchanged set leaves them out. Their later buffers are taken back out here by subtracting
    # those buffers' cell delays on the final worst path, which ignores the wires they split.
    print()
    print("endpoints with later hold buffers, final fast slack less their delays, minus the estimate (ps)")
    backed = []
    unmatched = 0
    for pin, old, new in changed:
        added = holds(new["cone_holds"]) - holds(old["cone_holds"])
        on_path = path_delays(new["path_holds_fast"])
        if holds(old["cone_holds"]) - holds(new["cone_holds"]) or not added <= set(on_path) \
                or any(buffer_number(name) <= arguments.last_tree_buffer for name in added):
            unmatched += 1
            continue
        without = float(new["slack_fast"]) - sum(on_path[name] for name in added)
        backed.append({"pin": pin, "class": new["class"],
                       "launch": "port" if "port" in (old["launch_fast"], new["launch_fast"]) else "register",
                       "estimate_fast": float(old["slack_fast"]), "final_fast": without,
                       "delta_fast": without - float(old["slack_fast"])})
    print(f"left out (cone lost a buffer, or a later buffer off the worst path): {unmatched}")
    print_table(groups, backed, "delta_fast", arguments.near)

    print()
    print("unchanged and backed-out endpoints together, fast corner (ps)")
    print_table(groups, compared + backed, "delta_fast", arguments.near)


def print_table(groups, rows, key, near):
    print(f"{'class':<16} {'subset':<10} {'count':>6} {'mean':>7} {'sd':>6} {'p1':>7} {'p5':>7} {'p50':>7} {'p95':>7} "
          f"{'p99':>7} {'worst':>7} {'m99':>6} {'m100':>6}  worst pin")
    for name, test in groups:
        members = [row for row in rows if test(row)]
        close = [row for row in members if row["estimate_fast"] < near]
        for subset, chosen in (("all", members), (f"<{near:g}ps", close)):
            if len(chosen) < 2:
                print(f"{name:<16} {subset:<10} {len(chosen):>6}  too few to compare")
                continue
            deltas = [row[key] for row in chosen]
            worst = min(chosen, key=lambda row: row[key])
            print(f"{name:<16} {subset:<10} {len(chosen):>6} {statistics.mean(deltas):>7.2f} "
                  f"{statistics.stdev(deltas):>6.2f} "
                  + " ".join(f"{percentile(deltas, q):>7.2f}" for q in (0.01, 0.05, 0.5, 0.95, 0.99))
                  + f" {worst[key]:>7.2f} {max(0.0, -percentile(deltas, 0.01)):>6.2f} {max(0.0, -worst[key]):>6.2f}"
                  f"  {worst['pin']} ({worst['estimate_fast']:.2f} -> {worst['final_fast']:.2f})")


if __name__ == "__main__":
    main()
