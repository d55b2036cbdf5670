import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ldpc_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CODE_TABLE = os.path.join(HERE, "..", "tests", "cases", "code.table.hex")

CYCLES_PER_CIRCULANT_LIMIT = 2.4
RETURN_LIMIT = 13


class Circulant:
    __slots__ = ("number", "iteration", "layer", "position", "column", "first", "last", "message_read",
                 "post_read", "word", "from_memory", "writer", "pop", "data", "issue", "message_write")

    def __init__(self, number, iteration, layer, position, column, degree):
        self.number = number
        self.iteration = iteration
        self.layer = layer
        self.position = position
        self.column = column
        self.first = position == 0
        self.last = position == degree - 1
        self.message_read = self.post_read = self.word = None
        self.from_memory = None
        self.writer = None
        self.pop = self.data = self.issue = self.message_write = None


class Layer:
    def __init__(self, number, edges):
        self.number = number
        self.edges = edges
        self.ready = None        # first cycle the last Q is in its register
        self.next_edge = None    # next edge for the backward unit
        self.next_ready = None
        self.last_started = None


def simulate(sequence, iterations, halves=2, stack_rule=True):
    """Run the decoder pipeline over the layers of sequence (lists of columns) for a number of iterations."""
    circulants, layers = [], []
    for iteration in range(iterations):
        for layer_index, columns in enumerate(sequence):
            layer = Layer(len(layers), [])
            for position, column in enumerate(columns):
                circulant = Circulant(len(circulants), iteration, layer.number, position, column, len(columns))
                circulants.append(circulant)
                layer.edges.append(circulant)
            layers.append(layer)
    per_iteration = sum(len(columns) for columns in sequence)

    stalls = {"scoreboard": 0, "stack half": 0}
    write_waits = {"bank read": 0, "write port": 0}
    bypass = {"in time": 0, "after a wait": 0, "queued write": 0}
    last_writer = {}
    pending_writes = []
    message_queue = []
    deepest = {"posterior writes": 0, "messages": 0}
    in_flight = []
    arrivals = {}
    next_ready_layer = 0
    waiting = None
    next_issue = 0
    returns = {}
    iteration_start = []
    cycle = 0
    written = 0
    message_written = 0
    total = len(circulants)

    while written < total or message_written < total:
        bank_read = None

        # LAST Q OF A LAYER, DIRECT EDGE
        while next_ready_layer < len(layers):
            layer = layers[next_ready_layer]
            last = layer.edges[-1]
            if last.word is None:
                break
            layer.ready = last.word + 3
            last.pop = layer.ready
            last.data = layer.ready + 1
            arrivals.setdefault(last.data, []).append(last)
            if len(layer.edges) == 1:
                layer.last_started = layer.ready
            else:
                layer.next_edge = len(layer.edges) - 2
                layer.next_ready = layer.ready
                in_flight.append(layer)
            if layer.number >= halves:
                older = layers[layer.number - halves]
                for new, old in zip(layer.edges, older.edges):
                    assert old.pop is not None and new.word + 3 > old.pop, \
                        f"layer {layer.number} overwrites the stack entry of layer {older.number}"
            next_ready_layer += 1

        # POSTERIOR WORD, BYPASS
        if waiting is not None and waiting.writer.data is not None:
            waiting.word = max(waiting.post_read + 1, waiting.writer.data)
            bypass["in time" if waiting.word == waiting.post_read + 1 else "after a wait"] += 1
            waiting = None

        # POSTERIOR READ, SCOREBOARD
        if cycle % 2 == 1 and next_issue > 0:
            circulant = circulants[next_issue - 1]
            if circulant.post_read == cycle:
                writer = last_writer.get(circulant.column)
                if writer is not None and (writer.issue is None or writer.issue >= cycle):
                    circulant.writer = writer
                    circulant.from_memory = False
                    if writer.data is not None and writer.data <= cycle:
                        circulant.word = cycle + 1
                        bypass["queued write"] += 1
                    elif writer.data is not None:
                        circulant.word = max(cycle + 1, writer.data)
                        bypass["in time" if writer.data == cycle + 1 else "after a wait"] += 1
                    else:
                        waiting = circulant
                else:
                    circulant.from_memory = True
                    circulant.word = cycle + 1
                    bank_read = circulant.column % 2
                last_writer[circulant.column] = circulant

        # MESSAGE READ
        if cycle % 2 == 0 and next_issue < total:
            circulant = circulants[next_issue]
            previous = circulants[next_issue - 1] if next_issue else None
            blocked = None
            if previous is not None and (previous.word is None or previous.word > cycle):
                blocked = "scoreboard"
            if stack_rule and circulant.first and circulant.layer >= halves:
                older = layers[circulant.layer - halves]
                if older.last_started is None or older.last_started > cycle:
                    blocked = "stack half"
            if blocked:
                stalls[blocked] += 2
            else:
                circulant.message_read = cycle
                circulant.post_read = cycle + 1
                if circulant.first and circulant.layer % len(sequence) == 0:
                    iteration_start.append(cycle)
                if circulant.iteration > 0:
                    earlier = circulants[circulant.number - per_iteration]
                    assert earlier.message_write is not None and earlier.message_write < cycle, "message read before write"
                next_issue += 1

        # BACKWARD AND EXTRINSIC UNIT, ONE EDGE A CYCLE, OLDEST LAYER FIRST
        for layer in in_flight:
            if layer.next_ready > cycle:
                continue
            edge = layer.edges[layer.next_edge]
            edge.pop = cycle
            edge.data = cycle + 3
            arrivals.setdefault(edge.data, []).append(edge)
            if layer.next_edge == 0:
                layer.last_started = cycle
                in_flight.remove(layer)
            else:
                layer.next_edge -= 1
                layer.next_ready = cycle + 2
            break
        assert len(in_flight) <= halves, "more backward passes in flight than stack halves"

        # new results enter the write and message queues
        for edge in arrivals.pop(cycle, []):
            pending_writes.append(edge)
            message_queue.append(edge)

        # POSTERIOR WRITE
        candidates = [edge for edge in pending_writes if edge.data <= cycle]
        order = sorted(candidates, key=lambda edge: (not edge.last, edge.data, edge.number))
        chosen = None
        for edge in order:
            if edge.column % 2 == bank_read:
                continue
            older = [other for other in pending_writes if other.column == edge.column and other.number < edge.number]
            if older:
                continue
            chosen = edge
            break
        for edge in candidates:
            if edge is chosen:
                continue
            write_waits["bank read" if edge.column % 2 == bank_read else "write port"] += 1
        if chosen is not None:
            chosen.issue = cycle
            pending_writes.remove(chosen)
            written += 1
            if chosen.last:
                layer = layers[chosen.layer]
                returns[chosen.layer] = cycle - layer.edges[-1].post_read
        deepest["posterior writes"] = max(deepest["posterior writes"], len(pending_writes))

        # MESSAGE WRITE
        if cycle % 2 == 1 and message_queue:
            edge = message_queue.pop(0)
            edge.message_write = cycle
            message_written += 1
        deepest["messages"] = max(deepest["messages"], len(message_queue))

        cycle += 1
        assert cycle < 100 * total + 1000, "pipeline deadlock"

    end = max(edge.issue for edge in circulants)
    periods = [b - a for a, b in zip(iteration_start, iteration_start[1:])]
    return {
        "circulants": per_iteration,
        "iterations": iterations,
        "periods": periods,
        "decode cycles": end + 1,
        "stalls": stalls,
        "write waits": write_waits,
        "bypass": bypass,
        "depth": deepest,
        "returns": returns,
        "circulant list": circulants,
    }


def read_table(path):
    words = [int(line, 16) for line in open(path).read().split()]
    count = int(open(path.replace(".table.hex", ".count.hex")).read().split()[0], 16)
    return [[column for _, column, _ in layer] for layer in model.table_layers(words, count)]


def summary(name, result):
    periods = result["periods"]
    steady = periods[1:] if len(periods) > 1 else periods
    per_circulant = sum(steady) / len(steady) / result["circulants"] if steady else float("nan")
    overall = result["decode cycles"] / (result["iterations"] * result["circulants"])
    worst_layer = max(result["returns"], key=result["returns"].get)
    worst = result["returns"][worst_layer]
    layers = len(result["returns"]) // result["iterations"]
    lines = [
        f"{name}: {result['circulants']} circulants, {result['iterations']} iterations",
        f"  cycles per iteration        {' '.join(str(period) for period in periods) or '-'}",
        f"  cycles per circulant        {per_circulant:.3f} per iteration, {overall:.3f} over the decode ({result['decode cycles']} cycles)",
        f"  read stalls (cycles)        " + ", ".join(f"{kind} {count}" for kind, count in result["stalls"].items()),
        f"  write waits (write-cycles)  " + ", ".join(f"{kind} {count}" for kind, count in result["write waits"].items()),
        f"  bypasses                    " + ", ".join(f"{kind} {count}" for kind, count in result["bypass"].items()),
        f"  deepest queues              " + ", ".join(f"{kind} {count}" for kind, count in result["depth"].items()),
        f"  worst first-posterior return {worst} cycles (layer {worst_layer % layers}, iteration {worst_layer // layers})",
    ]
    return "\n".join(lines), max(per_circulant, overall) if steady else overall, worst


def synthetic(degrees, repeats, shared):
    """Layers of the given degrees, repeated, sharing a column with the next layer where the ordering allows."""
    pattern = list(degrees) * repeats
    fresh = iter(range(10 ** 6))
    sequence = []
    for number, degree in enumerate(pattern):
        incoming = None
        if shared == "early" and sequence:
            incoming = sequence[-1][0]
        elif shared == "first" and sequence:
            incoming = sequence[-1][-1]
        elif shared and sequence and degree >= 2:
            incoming = sequence[-1][-1]
        columns = []
        taken = set(sequence[-1]) if sequence else set()
        while len(columns) < degree - (1 if incoming is not None else 0):
            column = next(fresh) % model.CORE_COLUMNS
            if column not in taken and column not in columns:
                columns.append(column)
        if shared in ("first", "early") and incoming is not None:
            columns.insert(0, incoming)
        elif incoming is not None:
            # the worst place for the shared column is right after the first
            columns.insert(1, incoming)
            if degree == 2:
                columns = [columns[0], incoming]
        sequence.append(columns)
    for before, after in zip(sequence, sequence[1:]):
        common = set(before) & set(after)
        assert len(common) <= 1
        assert shared in ("first", "early") or not common or (before[-1] in common and after[0] not in common)
    return sequence


SEQUENCES = [
    ("8, 4, 4 without shared columns", (8, 4, 4), 1, False, 1),
    ("8, 2 alternating, shared columns", (8, 2), 20, True, 3),
    ("8, 2 alternating, no shared columns", (8, 2), 20, False, 3),
    ("8, 1, 1, 8 alternating, shared columns", (8, 1, 1, 8), 10, True, 3),
]

# tables outside the ordering rule, reported but not held to the return limit
OUTSIDE_RULE = [
    ("8, 1 alternating, shared column first in the later layer", (8, 1), 20, "first", 3),
    ("8, 1 alternating, shared column first in both layers", (8, 1), 20, "early", 3),
]


def main():
    parser = argparse.ArgumentParser(description="cycle count of the ldpc_dec decoder pipeline")
    parser.add_argument("--table", default=CODE_TABLE)
    parser.add_argument("--iterations", type=int, default=5)
    parser.add_argument("--sequence", help="layer degrees, for example 8,2, in place of the table")
    parser.add_argument("--repeat", type=int, default=20)
    parser.add_argument("--shared", choices=("rule", "none", "first", "early"), default="rule",
                        help="how a --sequence shares columns: by the ordering rule, not at all, "
                             "first in the later layer, or first in both layers")
    parser.add_argument("--no-extra", action="store_true", help="skip the fixed layer sequences")
    parser.add_argument("--halves", type=int, default=2, help="edge stack halves, 2 in the specification")
    arguments = parser.parse_args()

    if arguments.sequence:
        degrees = [int(value) for value in arguments.sequence.split(",")]
        shared = {"rule": True, "none": False}.get(arguments.shared, arguments.shared)
        sequence = synthetic(degrees, arguments.repeat, shared)
        name = f"sequence {arguments.sequence} x {arguments.repeat}"
    else:
        sequence = read_table(arguments.table)
        name = os.path.relpath(arguments.table)
    text, per_circulant, worst = summary(name, simulate(sequence, arguments.iterations, arguments.halves))
    print(text)
    failed = []
    if per_circulant > CYCLES_PER_CIRCULANT_LIMIT:
        failed.append(f"{per_circulant:.3f} cycles per circulant exceeds {CYCLES_PER_CIRCULANT_LIMIT}")
    if worst > RETURN_LIMIT:
        failed.append(f"first-posterior return of {worst} cycles exceeds {RETURN_LIMIT}")

    if not arguments.sequence and not arguments.no_extra:
        for label, degrees, repeats, shared, iterations in SEQUENCES:
            result = simulate(synthetic(degrees, repeats, shared), iterations, arguments.halves)
            text, _, worst = summary(label, result)
            print(text)
            if worst > RETURN_LIMIT:
                failed.append(f"{label}: first-posterior return of {worst} cycles exceeds {RETURN_LIMIT}")
        for label, degrees, repeats, shared, iterations in OUTSIDE_RULE:
            result = simulate(synthetic(degrees, repeats, shared), iterations, arguments.halves)
            print(summary(label + " (outside the ordering rule, not checked)", result)[0])

    for line in failed:
        print("FAIL " + line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
