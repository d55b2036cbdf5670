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
# The far end holds y = SCALE x with x of unit variance per component, and sends
# c = K u y^-1, so that |c|^2 = K^2 / |y|^2 and c y = K u.
SNR_DB = 1.0
SCALE = 256
K = 1 << 18
WEAK_Y_SCALE = 0.25
ROUND_STEP = 1 << 23
EDGE_SEED = 300


def noise_variance(snr_db=SNR_DB, scale=SCALE):
    """Noise variance of one quadrature in sample units squared."""
    return scale * scale * 10.0 ** (-snr_db / 10.0)


def noise_gain(snr_db=SNR_DB, scale=SCALE, k=K):
    """NOISE_GAIN on the quarter-nat scale: LLR_k = 8 K p_k / (sqrt(8) sigma^2 M) = p_k G / (2^8 M)."""
    return int(round(2.0 ** 11 * k / (math.sqrt(8.0) * noise_variance(snr_db, scale))))


GAIN = noise_gain()
GAIN2 = 0x0100
GAIN_V1 = 0x1800
# frame0 is drawn 2 dB below the operating point, so that its decisions still change after
# the first iteration
FRAME0_SNR_DB = -1.0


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


def far_end_coefficients(u, y, k=K):
    """c = K u y^-1, rounded half away from zero and saturated to 12 bits."""
    conjugate = y * np.array([1, -1, -1, -1, -1, -1, -1, -1])
    exact = k * octonion_float(u, conjugate) / np.sum(y * y, axis=1, keepdims=True)
    rounded = np.sign(exact) * np.floor(np.abs(exact) + 0.5)
    return np.clip(rounded, -2047, 2047).astype(np.int64)


def make_frame(layers, lanes, generator, snr_db=SNR_DB, scale=SCALE, weak=False):
    """Random frame bits, the far end's coefficients and the noisy quadratures.

    One draw of bits, x and noise gives both coefficient conventions: "coeffs" carry the far
    end's squared norm, "coeffs_v1" are the first version's unit rotations times 2047.
    """
    vectors = 64 * lanes
    bits = generator.integers(0, 2, size=8 * vectors)
    x = generator.normal(size=(vectors, 8))
    noise = generator.normal(size=(vectors, 8)) * 10.0 ** (-snr_db / 20.0)
    # weak core vectors: the far end's vector a quarter of its size, so core LLRs near 0
    if weak:
        x[: 8 * lanes] *= WEAK_Y_SCALE

    u = (1.0 - 2.0 * bits.reshape(vectors, 8)) / math.sqrt(8.0)
    y = scale * x
    coeffs = far_end_coefficients(u, y)
    conjugate = x * np.array([1, -1, -1, -1, -1, -1, -1, -1])
    rotation = octonion_float(u, conjugate) / np.linalg.norm(x, axis=1, keepdims=True)
    coeffs_v1 = np.clip(np.round(2047.0 * rotation), -2047, 2047).astype(np.int64)
    samples = np.clip(np.round(scale * (x + noise)), -2047, 2047).astype(np.int64)
    return {"bits": bits, "syndrome": syndrome_bits(layers, bits, lanes), "samples": samples, "coeffs": coeffs,
            "coeffs_v1": coeffs_v1, "y": y}


# EDGE FRAME
def right_matrix(q):
    """Integer matrix A with c q = A c for the quadratures q."""
    matrix = np.zeros((8, 8), dtype=np.int64)
    for i in range(8):
        for j in range(8):
            matrix[model.OCT_INDEX[i][j], i] += model.OCT_SIGN[i][j] * q[j]
    return matrix


def negative_targets(q, magnitudes):
    """Coefficients with p = c q = -s m for a quadrature vector q with one nonzero entry of size s."""
    size = int(np.abs(q).max())
    targets = -size * np.asarray(magnitudes, dtype=np.int64)
    return right_matrix(q).T @ targets // (size * size)


def sum_of_squares(total, generator):
    """Eight integers whose squares add up to total."""
    while True:
        values = []
        rest = total
        for k in range(7):
            top = int(math.isqrt(rest))
            value = int(generator.integers(0, top + 1)) if k < 4 else top
            values.append(value)
            rest -= value * value
        root = math.isqrt(rest)
        if root * root == rest:
            values.append(root)
            return np.array(values) * generator.choice([-1, 1], size=8)


def edge_vector(kind, generator, gain):
    """Quadratures and coefficients of one core vector at a boundary of the front end."""
    if kind == "step":
        # one quadrature of size s and p_k = -s m_k, with m_k on both sides of the step of
        # rnd(p_k D, 24) between 0 and -1 for the D that m itself gives
        size = int(generator.choice([8, 16, 32, 96, 128, 256]))
        q = np.zeros(8, dtype=np.int64)
        q[generator.integers(0, 8)] = size * generator.choice([-1, 1])
        for _ in range(10000):
            base = int(round(size * gain / 1024.0)) + int(generator.integers(-8, 9))
            magnitudes = base + generator.integers(0, 2, size=8)
            coeffs = negative_targets(q, magnitudes)
            llr = model.front_end_llr(q[None], coeffs[None], gain)[0]
            if np.any(llr == 0) and np.any(llr == -1) and np.all(llr >= -1):
                return q, coeffs
        raise RuntimeError(f"no step vector for a quadrature of {size}")
    if kind == "saturate":
        # |c|^2 at most G, so D = 65535, and every term of p_0 adds: the largest p_k D of the
        # operating gain, clipped at +-127
        limit = int(math.isqrt(gain // 8))
        q = generator.choice([-2048, 2047], size=8)
        sign = generator.choice([-1, 1])
        coeffs = -sign * limit * np.sign(q)
        coeffs[0] = -coeffs[0]
        return q, coeffs
    if kind in ("at_gain", "above_gain"):
        # |c|^2 = G gives D = 65535, and |c|^2 = G + 1 the largest D below it
        coeffs = sum_of_squares(gain + (kind == "above_gain"), generator)
        return generator.integers(-400, 401, size=8), coeffs
    if kind == "extreme":
        q = generator.choice([-2048, 2047, 0], size=8, p=[0.45, 0.45, 0.1])
        return q, generator.choice([-2048, 2047], size=8)
    if kind == "blank":
        # M = 0, so D = 65535 and every LLR is 0
        return generator.integers(-2047, 2048, size=8), np.zeros(8, dtype=np.int64)
    if kind == "zero":
        return np.zeros(8, dtype=np.int64), generator.integers(-2047, 2048, size=8)
    raise ValueError(kind)


EDGE_KINDS = ["step"] * 10 + ["saturate"] * 2 + ["at_gain", "above_gain", "extreme", "blank", "zero"]
EDGE_CLIP_COLUMNS = (60, 61, 62, 63)


def edge_frame(layers, lanes, generator, gain=GAIN):
    """Core LLRs on the boundaries of the front end, degree-one LLRs 0 or clipped.

    The small table has one circulant a layer, so a layer whose degree-one LLRs are 0 sends
    R = 0, and a column reached only by such layers keeps its core LLR as its posterior: its
    decisions show the sign of every core LLR for any iteration count. The layers of the
    columns in EDGE_CLIP_COLUMNS get degree-one LLRs that clip at +-31, and those columns get
    ordinary core vectors.
    """
    vectors = 64 * lanes
    core_vectors = 8 * lanes
    samples = np.zeros((vectors, 8), dtype=np.int64)
    coeffs = np.zeros((vectors, 8), dtype=np.int64)
    bits = generator.integers(0, 2, size=8 * vectors)
    u = (1.0 - 2.0 * bits.reshape(vectors, 8)) / math.sqrt(8.0)
    x = generator.normal(size=(vectors, 8))
    ordinary = far_end_coefficients(u, SCALE * x)
    noisy = np.clip(np.round(SCALE * (x + generator.normal(size=(vectors, 8)) * 10.0 ** (-SNR_DB / 20.0))),
                    -2047, 2047).astype(np.int64)

    clip_layers = {number for number, layer in enumerate(layers) if any(column in EDGE_CLIP_COLUMNS for column, _ in layer)}
    index = np.arange(8 * vectors).reshape(vectors, 8)
    clip_core = np.any(np.isin(index // lanes, EDGE_CLIP_COLUMNS), axis=1) & (np.arange(vectors) < core_vectors)
    degree_one_layer = (index - 8 * core_vectors) // lanes
    clip_degree_one = np.any(np.isin(degree_one_layer, list(clip_layers)), axis=1) & (np.arange(vectors) >= core_vectors)

    kind_number = 0
    for v in range(vectors):
        if clip_core[v]:
            samples[v], coeffs[v] = noisy[v], ordinary[v]
        elif v < core_vectors:
            samples[v], coeffs[v] = edge_vector(EDGE_KINDS[kind_number % len(EDGE_KINDS)], generator, gain)
            kind_number += 1
        elif clip_degree_one[v]:
            # |c|^2 under G and full-scale quadratures: D = 65535 and |LLR| far above 31
            samples[v] = generator.choice([-2047, 2047], size=8)
            coeffs[v] = generator.choice([-8, 8], size=8)
        else:
            samples[v] = noisy[v]
    assert np.abs(coeffs).max() <= 2048 and np.abs(samples).max() <= 2048
    return {"bits": bits, "syndrome": syndrome_bits(layers, bits, lanes), "samples": samples, "coeffs": coeffs}


def edge_reach(samples, coeffs, gain, lanes):
    """Counts of the front-end boundaries that a frame reaches."""
    samples = np.asarray(samples, dtype=np.int64)
    coeffs = np.asarray(coeffs, dtype=np.int64)
    norm = np.sum(coeffs * coeffs, axis=1)
    divisor = model.scale_divisor(norm, gain)
    product = model.octonion_product(coeffs, samples)
    raw = model.front_end_llr(samples, coeffs, gain)
    scaled = np.abs(product * divisor[:, None])
    core = np.arange(len(samples)) < 8 * lanes
    near = ROUND_STEP >> 4
    step_zero = (product < 0) & (scaled >= ROUND_STEP - near) & (scaled < ROUND_STEP)
    step_one = (product < 0) & (scaled >= ROUND_STEP) & (scaled < ROUND_STEP + near)
    return {
        "M = 0": int(np.sum(norm == 0)),
        "M = G, D = 65535": int(np.sum((norm == gain) & (divisor == 65535))),
        "M = G + 1, D < 65535": int(np.sum((norm == gain + 1) & (divisor < 65535))),
        "D = 65535, p != 0": int(np.sum((divisor == 65535) & np.any(product != 0, axis=1))),
        "core LLR 0, |p_k D| within 2^19 below 2^23": int(np.sum(step_zero[core])),
        "core LLR -1, |p_k D| within 2^19 from 2^23": int(np.sum(step_one[core])),
        "core LLR clipped at +127": int(np.sum(raw[core] > 127)),
        "core LLR clipped at -127": int(np.sum(raw[core] < -127)),
        "degree-one LLR clipped at +31": int(np.sum(raw[~core] > 31)),
        "degree-one LLR clipped at -31": int(np.sum(raw[~core] < -31)),
    }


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


def result_posterior(layers, frame, iterations, lanes):
    core, degree_one = model.front_end(frame["samples"], frame["coeffs"], GAIN, frame["syndrome"], lanes)
    words = code_words(layers)
    posterior, _ = model.decode(core, degree_one, model.table_layers(words, len(words)), iterations, lanes)
    return posterior


def first_slow_seed(layers, lanes):
    """First frame seed whose decisions change after the first iteration and with the second gain."""
    for seed in range(1000, 1100):
        frame = make_frame(layers, lanes, np.random.default_rng([FRAME_SEED, seed]), snr_db=FRAME0_SNR_DB)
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
        if name.startswith("edge"):
            frame = edge_frame(code, lanes, generator)
        else:
            snr_db = FRAME0_SNR_DB if name == "frame0" else SNR_DB
            frame = make_frame(code, lanes, generator, snr_db=snr_db, weak=name.startswith("weak"))
        beats, samples, coeffs = frame_lines(frame, lanes)
        write_lines(out, f"{name}.syndrome.hex", beats)
        write_lines(out, f"{name}.samples.hex", samples)
        write_lines(out, f"{name}.coeffs.hex", coeffs)
        truth = model.decision_beats(frame["bits"][: model.CORE_COLUMNS * lanes])
        core, _ = model.front_end(frame["samples"], frame["coeffs"], GAIN, frame["syndrome"], lanes)
        summary.append(f"{name}: core LLRs 0 {np.sum(core == 0)}, +-1 {np.sum(np.abs(core) == 1)} of {core.size}")
        if name.startswith("edge"):
            reach = edge_reach(frame["samples"], frame["coeffs"], GAIN, lanes)
            summary.extend(f"{name} reaches {label}: {count}" for label, count in reach.items())
            if not all(reach.values()):
                print("\n".join(summary)); sys.exit(f"{name} misses a front-end boundary")
        for iterations in counts:
            result = decode_frame(code, frame, GAIN, iterations, lanes)
            write_lines(out, f"{name}.i{iterations}.dec.hex", [f"{beat:016x}" for beat in result["beats"]])
            errors = sum(bin(a ^ b).count("1") for a, b in zip(result["beats"], truth))
            summary.append(f"{name} i{iterations}: {errors} core bit errors")
            if name.startswith("edge"):
                decided = np.array(model.decisions(np.array(result_posterior(code, frame, iterations, lanes))))
                kept = ~np.isin(np.arange(core.size) // lanes, EDGE_CLIP_COLUMNS)
                if np.any(decided[kept] != (core.reshape(-1) < 0)[kept]):
                    sys.exit(f"{name}: the decisions of the unclipped columns are not the signs of the core LLRs")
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
