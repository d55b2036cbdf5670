import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ldpc_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
# LANES of the RTL top; the committed cases are for it
LANES = 24

CIRCULANTS = 1536
CODE_SEED = 20
SMALL_SEED = 30
FRAME_SEED = 40

# LAYER DEGREES AND COLUMN DEGREES
LAYER_DEGREES = {2: 100, 3: 142, 4: 158, 5: 26, 6: 12, 7: 4, 8: 6}
HIGH_COLUMNS = 16
HIGH_DEGREE = 30
LOW_DEGREE = 22

# CHANNEL
SNR_DB = 1.0
SCALE = 256
GAIN = 0x1800
GAIN2 = 0x0400
WEAK_COEFF_SCALE = 1.0 / 16.0
ROUND_STEP = 1 << 23
EDGE_SEED = 300


def layer_degree_sequence(generator):
    degrees = [d for d, count in LAYER_DEGREES.items() for _ in range(count)]
    assert len(degrees) == model.LAYERS and sum(degrees) == CIRCULANTS
    generator.shuffle(degrees)
    return degrees


def column_targets():
    targets = np.full(model.CORE_COLUMNS, LOW_DEGREE)
    targets[:HIGH_COLUMNS] = HIGH_DEGREE
    assert targets.sum() == CIRCULANTS
    return targets


def weighted_column(generator, remaining, excluded):
    weights = np.maximum(remaining, 0).astype(float) + 0.05
    for column in excluded:
        weights[column] = 0.0
    return int(generator.choice(model.CORE_COLUMNS, p=weights / weights.sum()))


def shared_chain(generator, degrees, remaining):
    """Column shared by layer l with layer l + 1, for every l, the wrap included."""
    count = len(degrees)
    while True:
        chain = []
        for number, degree in enumerate(degrees):
            # a two-circulant layer can only pass on the column it received
            if number > 0 and (degree == 2 or generator.random() < 0.1):
                chain.append(chain[-1])
                continue
            excluded = set(chain[-2:])
            chain.append(weighted_column(generator, remaining, excluded))
        if all(chain[(n + 1) % count] != chain[n - 1] or chain[n] == chain[n - 1] for n in range(count)):
            if degrees[0] > 2 or chain[0] == chain[-1]:
                return chain


def build_code(seed=CODE_SEED, lanes=32):
    """Layers of (column, shift), each sharing exactly one column with the next, cyclically."""
    generator = np.random.default_rng(seed)
    degrees = layer_degree_sequence(generator)
    count = len(degrees)
    remaining = column_targets().copy()

    chain = shared_chain(generator, degrees, remaining)
    members = [{chain[n - 1], chain[n]} for n in range(count)]
    for layer in members:
        for column in layer:
            remaining[column] -= 1

    # the other columns of a layer stay out of both neighbours
    others = [None] * count
    for number in range(count):
        excluded = set(members[number]) | members[(number + 1) % count] | members[number - 1]
        for neighbour in (number - 1, (number + 1) % count):
            if others[neighbour]:
                excluded |= set(others[neighbour])
        chosen = []
        for _ in range(degrees[number] - len(members[number])):
            column = weighted_column(generator, remaining, excluded | set(chosen))
            chosen.append(column)
            remaining[column] -= 1
        others[number] = chosen

    # the received column goes anywhere but first, the passed-on column last
    columns = []
    for number in range(count):
        body = list(others[number])
        generator.shuffle(body)
        incoming, outgoing = chain[number - 1], chain[number]
        if incoming != outgoing:
            body.insert(1 + int(generator.integers(0, len(body))), incoming)
        columns.append(body + [outgoing])

    shifts = assign_shifts(generator, columns, lanes)
    return [list(zip(layer, layer_shifts)) for layer, layer_shifts in zip(columns, shifts)]


def pair_difference(layer, shifts, a, b, lanes):
    if layer[a] > layer[b]:
        a, b = b, a
    return (layer[a], layer[b]), (shifts[a] - shifts[b]) % lanes


def assign_shifts(generator, columns, lanes):
    """Random shifts, avoiding repeated shift differences (four-cycles) where it can."""
    differences = {}
    result = []
    for layer in columns:
        pairs = [(a, b) for a in range(len(layer)) for b in range(a + 1, len(layer))]
        best, best_clashes = None, None
        for _ in range(200):
            shifts = generator.integers(0, lanes, size=len(layer)).tolist()
            clashes = 0
            for a, b in pairs:
                key, delta = pair_difference(layer, shifts, a, b, lanes)
                clashes += delta in differences.get(key, set())
            if best is None or clashes < best_clashes:
                best, best_clashes = shifts, clashes
            if clashes == 0:
                break
        for a, b in pairs:
            key, delta = pair_difference(layer, best, a, b, lanes)
            differences.setdefault(key, set()).add(delta)
        result.append(best)
    return result


def code_words(layers):
    words = []
    for layer in layers:
        for k, (column, shift) in enumerate(layer):
            words.append(model.table_word(column, shift, k == len(layer) - 1))
    return words


def check_ordering(layers):
    """Every boundary, the wrap included, shares one column, last before and not first after."""
    problems = []
    count = len(layers)
    for number in range(count):
        here = [column for column, _ in layers[number]]
        after = [column for column, _ in layers[(number + 1) % count]]
        shared = set(here) & set(after)
        if len(shared) != 1:
            problems.append(f"layers {number} and {(number + 1) % count} share {len(shared)} columns")
            continue
        column = shared.pop()
        if here[-1] != column or after[0] == column:
            problems.append(f"layers {number} and {(number + 1) % count}: shared column {column} out of place")
    return problems


# FRAMES
def octonion_float(left, right):
    product = np.zeros(np.broadcast_shapes(left.shape, right.shape))
    for i in range(8):
        for j in range(8):
            product[..., model.OCT_INDEX[i][j]] += model.OCT_SIGN[i][j] * left[..., i] * right[..., j]
    return product


def syndrome_bits(layers, bits, lanes):
    lane = np.arange(lanes)
    syndrome = np.zeros((model.LAYERS, lanes), dtype=np.int64)
    for number, layer in enumerate(layers):
        parity = bits[model.CORE_COLUMNS * lanes + number * lanes + lane].copy()
        for column, shift in layer:
            parity ^= bits[column * lanes + (lane + shift) % lanes]
        syndrome[number] = parity
    return syndrome.reshape(-1)


def make_frame(layers, lanes, generator, snr_db=SNR_DB, scale=SCALE, core_coeff_scale=1.0):
    """Random frame bits, Bob's rotation coefficients and Alice's noisy quadratures."""
    vectors = 64 * lanes
    bits = generator.integers(0, 2, size=8 * vectors)
    x = generator.normal(size=(vectors, 8))
    noise = generator.normal(size=(vectors, 8)) * 10.0 ** (-snr_db / 20.0)

    u = (1.0 - 2.0 * bits.reshape(vectors, 8)) / math.sqrt(8.0)
    conjugate = x * np.array([1, -1, -1, -1, -1, -1, -1, -1])
    rotation = octonion_float(u, conjugate) / np.linalg.norm(x, axis=1, keepdims=True)
    # a smaller core coefficient gives core LLRs near 0
    amplitude = np.full((vectors, 1), 2047.0)
    amplitude[: 8 * lanes] *= core_coeff_scale
    coeffs = np.clip(np.round(amplitude * rotation), -2047, 2047).astype(np.int64)
    samples = np.clip(np.round(scale * (x + noise)), -2047, 2047).astype(np.int64)
    return {"bits": bits, "syndrome": syndrome_bits(layers, bits, lanes), "samples": samples, "coeffs": coeffs}


# EDGE FRAME
def right_matrix(q):
    """Integer matrix A with c q = A c for the quadratures q."""
    matrix = np.zeros((8, 8), dtype=np.int64)
    for i in range(8):
        for j in range(8):
            matrix[model.OCT_INDEX[i][j], i] += model.OCT_SIGN[i][j] * q[j]
    return matrix


def step_products(divisor, spacing):
    """Magnitudes of p_k, multiples of spacing, just below and at or above the step of
    rnd(p_k D, 24) from 0 to 1."""
    below = (ROUND_STEP - 1) // (divisor * spacing) * spacing
    return below, below + spacing


def edge_vector(kind, generator, gain):
    """Quadratures and coefficients of one core vector whose components sit on a rounding step."""
    if kind == "signs":
        # q of +-1, so D saturates; c = A^T t / 8 is exact for targets that are multiples of 8
        q = generator.choice([-1, 1], size=8)
        targets = generator.choice([-128, -136], size=8)
        return q, right_matrix(q).T @ targets // 8
    if kind == "extreme":
        q = generator.choice([-2048, 2047, 0], size=8, p=[0.45, 0.45, 0.1])
        return q, generator.choice([-2048, 2047], size=8)
    if kind == "large":
        # N stays below the gain, so D saturates and the LLRs clip at 127
        return generator.integers(-27, 28, size=8), generator.choice([-2048, -2047, 2047], size=8)
    if kind == "zero":
        return np.zeros(8, dtype=np.int64), generator.integers(-2047, 2048, size=8)

    # one quadrature of size s, so each component is s times a signed coefficient
    size = int(generator.choice([1, 2, 8, 96, 128, 256, 2047]))
    q = np.zeros(8, dtype=np.int64)
    q[generator.integers(0, 8)] = size * generator.choice([-1, 1])
    divisor = model.scale_divisor(size * size, gain)
    targets = -np.array([generator.choice(step_products(int(divisor), size)) for _ in range(8)])
    return q, right_matrix(q).T @ targets // (size * size)


def edge_frame(layers, lanes, generator, gain=GAIN):
    """Core LLRs on the step between 0 and -1, degree-one LLRs all 0.

    With every degree-one LLR 0 each check sends R = 0, so the posteriors stay at the core LLRs
    and the decisions show the sign of every core LLR, whatever the table or iteration count.
    """
    vectors = 64 * lanes
    kinds = ["signs"] * 8 + ["single"] * 4 + ["extreme"] * 2 + ["large", "zero"]
    samples = np.zeros((vectors, 8), dtype=np.int64)
    coeffs = np.zeros((vectors, 8), dtype=np.int64)
    for v in range(8 * lanes):
        samples[v], coeffs[v] = edge_vector(kinds[v % len(kinds)], generator, gain)
    samples[8 * lanes:] = np.clip(np.round(SCALE * generator.normal(size=(vectors - 8 * lanes, 8))), -2047, 2047)
    bits = generator.integers(0, 2, size=8 * vectors)
    assert np.abs(coeffs).max() <= 2048 and np.abs(samples).max() <= 2048
    return {"bits": bits, "syndrome": syndrome_bits(layers, bits, lanes), "samples": samples, "coeffs": coeffs}


# SMALL TABLE
def small_code(lanes=32, seed=SMALL_SEED):
    """One circulant a layer, neighbouring layers on different columns."""
    generator = np.random.default_rng(seed)
    shifts = generator.integers(0, lanes, size=model.LAYERS)
    return [[((9 * number) % model.CORE_COLUMNS, int(shifts[number]))] for number in range(model.LAYERS)]


# MALFORMED TABLES
def malformed_tables(small, lanes):
    """(name, words, count, code, layer) for each table error."""
    words = code_words(small)
    cases = []

    repeat = words[:5] + [model.table_word(1, 3, 0), model.table_word(2, 4, 0), model.table_word(1, 5, 1)] + words[6:8]
    cases.append(("err_repeat", repeat, len(repeat), 1, 5))

    nine = [model.table_word(10 + k, k, k == 8) for k in range(9)]
    long_layer = words[:3] + nine + words[4:6]
    cases.append(("err_long", long_layer, len(long_layer), 2, 3))

    repeat_ninth = words[:3] + [model.table_word(10 + k, k, 0) for k in range(8)] + [model.table_word(12, 9, 1)] + words[4:6]
    cases.append(("err_repeat9", repeat_ninth, len(repeat_ninth), 1, 3))

    merged = list(words)
    merged[100] &= 0x7FF
    cases.append(("err_marks447", merged, len(merged), 4, 446))

    extra = list(words) + [model.table_word(5, 1, 1), model.table_word(6, 2, 0)]
    cases.append(("err_marks449", extra, len(extra), 4, 448))

    unmarked = list(words)
    unmarked[-1] &= 0x7FF
    cases.append(("err_nomark", unmarked, len(unmarked), 4, 447))

    cases.append(("err_short", words[:6], 6, 4, 5))
    cases.append(("err_count0", words, 0, 4, 0))
    cases.append(("err_count2049", words, 2049, 4, 0))

    if lanes < 32:
        shifted = words[:3] + [model.table_word(7, lanes, 1)] + words[4:6]
        cases.append(("err_shift", shifted, len(shifted), 3, 3))
    return cases


# FILES
def write_lines(directory, name, lines):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def table_lines(words):
    padded = list(words) + [0] * (model.MAX_CIRCULANTS - len(words))
    return [f"{word:03x}" for word in padded[: model.MAX_CIRCULANTS]]


def frame_lines(frame, lanes):
    syndrome = frame["syndrome"]
    beats = []
    for beat in range(len(syndrome) // 128):
        value = 0
        for bit, flag in enumerate(syndrome[128 * beat: 128 * beat + 128].tolist()):
            value |= flag << bit
        beats.append(f"{value:032x}")
    samples = [f"{pack12(row):024x}" for row in frame["samples"].tolist()]
    coeffs = [f"{pack12(row):032x}" for row in frame["coeffs"].tolist()]
    return beats, samples, coeffs


def pack12(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * k)
    return word


def decode_frame(layers, frame, gain, iterations, lanes):
    words = code_words(layers)
    return model.run_frame(words, len(words), frame["samples"], frame["coeffs"], frame["syndrome"], gain, iterations, lanes)


def first_slow_seed(layers, lanes):
    """First frame seed whose decisions change after the first iteration and with the second gain."""
    for seed in range(1000, 1100):
        frame = make_frame(layers, lanes, np.random.default_rng([FRAME_SEED, seed]))
        five = decode_frame(layers, frame, GAIN, 5, lanes)["beats"]
        if decode_frame(layers, frame, GAIN, 1, lanes)["beats"] != five != decode_frame(layers, frame, GAIN2, 5, lanes)["beats"]:
            return seed
    sys.exit("no frame seed changes its decisions after the first iteration")


def main():
    parser = argparse.ArgumentParser(description="write the test cases of ldpc_dec")
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--out", help=f"output folder, tests/cases at {LANES} lanes")
    arguments = parser.parse_args()
    lanes = arguments.lanes
    if lanes < 24 or lanes > 32 or lanes % 2:
        parser.error("--lanes must be even, 24 to 32")
    out = arguments.out or (CASES if lanes == LANES else os.path.join(HERE, "..", "build", "model", f"cases_z{lanes}"))
    os.makedirs(out, exist_ok=True)

    # a file that is no longer generated must show up as deleted
    for name in os.listdir(out):
        if name.endswith(".hex"):
            os.remove(os.path.join(out, name))

    # CODE TABLES
    layers = build_code(lanes=lanes)
    problems = check_ordering(layers)
    words = code_words(layers)
    if problems or model.check_table(words, len(words), lanes) != (0, 0) or len(words) != CIRCULANTS:
        sys.exit("test code is not well formed: " + "; ".join(problems))
    write_lines(out, "code.table.hex", table_lines(words))
    write_lines(out, "code.count.hex", [f"{len(words):03x}"])

    small = small_code(lanes)
    small_words = code_words(small)
    if model.check_table(small_words, len(small_words), lanes) != (0, 0):
        sys.exit("small table is not well formed")
    write_lines(out, "small.table.hex", table_lines(small_words))
    write_lines(out, "small.count.hex", [f"{len(small_words):03x}"])
    write_lines(out, "gain.hex", [f"{GAIN:04x}"])
    write_lines(out, "gain2.hex", [f"{GAIN2:04x}"])

    # FRAMES
    frame0_seed = first_slow_seed(layers, lanes)
    frames = [("frame0", layers, frame0_seed, (1, 5, 50)), ("frame1", layers, 1, (5,)), ("frame2", layers, 2, (5,)),
              ("frame3", layers, 3, (5,)), ("s0", small, 100, (1, 50, 500)), ("weak0", layers, 200, (1, 5)),
              ("edge0", small, EDGE_SEED, (1,))]
    summary = [f"frame0 seed {frame0_seed}"]
    for name, code, seed, counts in frames:
        generator = np.random.default_rng([FRAME_SEED, seed])
        scale = WEAK_COEFF_SCALE if name.startswith("weak") else 1.0
        if name.startswith("edge"):
            frame = edge_frame(code, lanes, generator)
        else:
            frame = make_frame(code, lanes, generator, core_coeff_scale=scale)
        beats, samples, coeffs = frame_lines(frame, lanes)
        write_lines(out, f"{name}.syndrome.hex", beats)
        write_lines(out, f"{name}.samples.hex", samples)
        write_lines(out, f"{name}.coeffs.hex", coeffs)
        truth = model.decision_beats(frame["bits"][: model.CORE_COLUMNS * lanes])
        core, _ = model.front_end(frame["samples"], frame["coeffs"], GAIN, frame["syndrome"], lanes)
        summary.append(f"{name}: core LLRs 0 {np.sum(core == 0)}, +-1 {np.sum(np.abs(core) == 1)} of {core.size}")
        for iterations in counts:
            result = decode_frame(code, frame, GAIN, iterations, lanes)
            write_lines(out, f"{name}.i{iterations}.dec.hex", [f"{beat:016x}" for beat in result["beats"]])
            errors = sum(bin(a ^ b).count("1") for a, b in zip(result["beats"], truth))
            summary.append(f"{name} i{iterations}: {errors} core bit errors")
            if name.startswith("edge") and result["beats"] != model.decision_beats((core < 0).reshape(-1)):
                sys.exit(f"{name}: the decisions are not the signs of the core LLRs")
        if name == "frame0":
            result = decode_frame(code, frame, GAIN2, 5, lanes)
            write_lines(out, "frame0.i5.g2.dec.hex", [f"{beat:016x}" for beat in result["beats"]])
            errors = sum(bin(a ^ b).count("1") for a, b in zip(result["beats"], truth))
            summary.append(f"frame0 i5 gain2: {errors} core bit errors")
            if result["beats"] == decode_frame(code, frame, GAIN, 5, lanes)["beats"]:
                sys.exit("the second gain does not change frame0's decisions")

    # MALFORMED TABLES
    for name, table, count, code, layer in malformed_tables(small, lanes):
        if model.check_table(table + [0] * (model.MAX_CIRCULANTS - len(table)), count, lanes) != (code, layer):
            sys.exit(f"{name}: model finds {model.check_table(table, count, lanes)}, expected {(code, layer)}")
        write_lines(out, f"{name}.table.hex", table_lines(table))
        write_lines(out, f"{name}.count.hex", [f"{count:03x}"])
        write_lines(out, f"{name}.expect.hex", [f"{(code << 12) | layer:04x}"])
        summary.append(f"{name}: code {code} layer {layer}")

    print("\n".join(summary))


if __name__ == "__main__":
    main()
