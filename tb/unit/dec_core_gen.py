#!/usr/bin/env python3
"""Stimulus and expected decisions for the dec_core unit testbench."""
import argparse
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import ldpc_model as model  # noqa: E402

LAYERS = model.LAYERS
CASES = os.path.join(ROOT, "tests", "cases")
DEGREE_ONE_MEAN = (5.0, 20.0)
DEGREE_ONE_CLIPPED = 0.15


# TABLES
def layers_from_degrees(degrees, generator, lanes, columns_for):
    layers = []
    for number, degree in enumerate(degrees):
        columns = columns_for(number, degree)
        shifts = generator.integers(0, lanes, size=degree).tolist()
        layers.append(list(zip(columns, shifts)))
    return layers


def words_of(layers):
    words = []
    for layer in layers:
        for k, (column, shift) in enumerate(layer):
            words.append(model.table_word(column, shift, k == len(layer) - 1))
    return words


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def case_table(name):
    """A committed table and its CIRCULANTS value (tests/cases, Z = 32)."""
    words = read_hex(os.path.join(CASES, name + ".table.hex"))
    count = read_hex(os.path.join(CASES, name + ".count.hex"))[0]
    return words[:max(count, 1)] if count <= 2048 else words, count


def case_lanes():
    """The LANES value that the committed cases were generated for."""
    with open(os.path.join(CASES, "README")) as handle:
        return int(handle.readline().split("=")[-1])


def test_code(lanes):
    if lanes == case_lanes():
        return case_table("code")[0]
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import gen_cases
    return gen_cases.code_words(gen_cases.build_code(lanes=lanes))


def disjoint_layers(degrees, generator, lanes):
    """Consecutive layers share no column (the stack-half rule carries the load)."""
    previous = set()

    def columns_for(number, degree):
        nonlocal previous
        pool = [c for c in range(64) if c not in previous]
        chosen = generator.choice(pool, size=degree, replace=False).tolist()
        previous = set(chosen)
        return chosen

    return layers_from_degrees(degrees, generator, lanes, columns_for)


def shared_layers(degrees, generator, lanes, first):
    """Each layer shares one column with the next: last and first, or last and second."""
    previous_last = None

    def columns_for(number, degree):
        nonlocal previous_last
        chosen = []
        if previous_last is not None:
            chosen.append(previous_last)
        pool = [c for c in range(64) if c not in chosen]
        extra = generator.choice(pool, size=degree - len(chosen), replace=False).tolist()
        chosen += extra
        if previous_last is not None and not first and degree > 1:
            chosen[0], chosen[1] = chosen[1], chosen[0]
        previous_last = chosen[-1]
        return chosen

    return layers_from_degrees(degrees, generator, lanes, columns_for)


def pattern(degrees, count=LAYERS):
    return [degrees[i % len(degrees)] for i in range(count)]


def build_table(case, generator, lanes):
    """Return (words, count written to the table, CIRCULANTS value)."""
    if case == "code":
        words = test_code(lanes)
        return words, len(words)
    if case.startswith("err_") or case == "small":
        words, count = case_table(case)
        return words, len(words), count
    if case == "stack":
        layers = disjoint_layers(pattern([8, 4, 4, 1, 1, 1, 1]), generator, lanes)
    elif case == "stack2":
        layers = disjoint_layers(pattern([8, 1, 2, 8, 2, 1, 7, 3]), generator, lanes)
    elif case == "random":
        degrees = generator.integers(1, 9, size=LAYERS)
        while degrees.sum() > 2048:
            degrees[generator.integers(0, LAYERS)] = 1
        layers = disjoint_layers(degrees.tolist(), generator, lanes)
    elif case == "mixed":
        # random sizes, each layer sharing 0 to 2 columns with the previous one at random places
        degrees = generator.integers(1, 9, size=LAYERS)
        while degrees.sum() > 2048:
            degrees[generator.integers(0, LAYERS)] = 1
        previous = []

        def columns_for(number, degree):
            nonlocal previous
            shared = [c for c in previous if generator.random() < 0.3][:degree]
            pool = [c for c in range(64) if c not in shared and c not in previous]
            chosen = shared + generator.choice(pool, size=degree - len(shared), replace=False).tolist()
            generator.shuffle(chosen)
            previous = chosen
            return chosen

        layers = layers_from_degrees(degrees.tolist(), generator, lanes, columns_for)
    elif case == "shared_first":
        layers = shared_layers(pattern([3, 2, 4, 1, 5, 3, 2, 8, 2]), generator, lanes, first=True)
    elif case == "shared_second":
        layers = shared_layers(pattern([3, 2, 4, 2, 5, 3, 2, 8, 2]), generator, lanes, first=False)
    elif case.startswith("error"):
        layers = disjoint_layers(pattern([3, 4, 2, 5]), generator, lanes)
        words = words_of(layers)
        count = len(words)
        place = 600
        if case == "error1":
            # repeat the first column of a layer at its third circulant
            start = sum(len(layer) for layer in layers[:151])
            column = words[start] & 0x3F
            words[start + 2] = (words[start + 2] & ~0x3F) | column
        elif case == "error2":
            # merge two layers into one of nine circulants
            start = sum(len(layer) for layer in layers[:101])
            merged = layers[101] + layers[102] + layers[103][:3]
            used, new_layer = set(), []
            for column, shift in merged:
                while column in used:
                    column = (column + 1) % 64
                used.add(column)
                new_layer.append((column, shift))
            words = words_of(layers[:101] + [new_layer[:9]] + layers[104:])
            count = len(words)
        elif case == "error3":
            # a shift of 31 is Z or more for every Z below 32
            if lanes == 32:
                raise SystemExit("error3 needs LANES below 32")
            words[place] |= 0x1F << 6
        elif case == "error4_count":
            return words, count, 0
        elif case == "error4_extra":
            words.append(model.table_word(5, 1, 1))
            count = len(words)
        elif case == "error4_short":
            words = words[:-4]
            count = len(words)
        elif case == "error4_final":
            words[-1] &= ~(1 << 11)
        return words, count, count
    words = words_of(layers)
    return words, len(words), len(words)


# FRAME DATA
def case_frame(name, lanes):
    """Core and degree-one LLRs of a committed frame, through the model's front end."""
    samples = read_hex(os.path.join(CASES, name + ".samples.hex"))
    coeffs = read_hex(os.path.join(CASES, name + ".coeffs.hex"))
    beats = read_hex(os.path.join(CASES, name + ".syndrome.hex"))
    gain = read_hex(os.path.join(CASES, "gain.hex"))[0]

    def fields(word):
        values = [(word >> (12 * k)) & 0xFFF for k in range(8)]
        return [v - 4096 if v & 0x800 else v for v in values]

    quadratures = np.array([fields(word) for word in samples])
    coefficients = np.array([fields(word) for word in coeffs])
    syndrome = [(beats[n // 128] >> (n % 128)) & 1 for n in range(LAYERS * lanes)]
    core, signed = model.front_end(quadratures, coefficients, gain, syndrome, lanes)
    syndrome = np.array(syndrome).reshape(LAYERS, lanes)
    degree_one = np.where(syndrome == 1, -signed, signed)

    # The degree-one vectors of the channel frames (not edge0) are ordinary, so their LLRs show
    # whether the coefficients and the gain follow one convention. At 1.0 dB they average about
    # 11 with a few percent at +-31, and a gain or coefficient set of another convention moves
    # them far from that (near 1 for the first version's coefficients, near 30 at G = 0xFFFF).
    mean = float(np.abs(degree_one).mean())
    clipped = float(np.mean(np.abs(degree_one) == 31))
    print("{}: G = {}, mean |core LLR| {:.2f}, mean |degree-one LLR| {:.2f}, {:.1%} at +-31".format(
        name, gain, float(np.abs(core).mean()), mean, clipped))
    if not (DEGREE_ONE_MEAN[0] <= mean <= DEGREE_ONE_MEAN[1] and clipped <= DEGREE_ONE_CLIPPED):
        raise SystemExit("{}: degree-one LLRs out of the range of the channel".format(name))
    return core, degree_one, syndrome


def frame_data(generator, lanes):
    core = generator.integers(-60, 61, size=(64, lanes))
    strong = generator.random(size=(64, lanes)) < 0.1
    core = np.where(strong, generator.choice([-127, 127, -1, 0, 1], size=(64, lanes)), core)
    degree_one = generator.integers(-31, 32, size=(LAYERS, lanes))
    syndrome = generator.integers(0, 2, size=(LAYERS, lanes))
    return core, degree_one, syndrome


def hex_words(values, width):
    digits = (width + 3) // 4
    return [format(v, "0{}x".format(digits)) for v in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="code")
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ready", type=int, default=0, help="percent of cycles with column_ready low")
    parser.add_argument("--frame", default="", help="committed frame for the LLRs, random otherwise")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lanes = args.lanes
    generator = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    result = build_table(args.case, generator, lanes)
    if len(result) == 2:
        words, count = result
        circulants = count
    else:
        words, count, circulants = result
    if args.frame:
        core, degree_one, syndrome = case_frame(args.frame, lanes)
    else:
        core, degree_one, syndrome = frame_data(generator, lanes)

    code, layer = model.check_table(words, circulants, lanes)
    if code:
        decided = np.zeros((64, lanes), dtype=np.int64)
        done = 0
    else:
        signed = np.where(syndrome == 1, -degree_one, degree_one)
        posterior, _ = model.decode(core, signed, model.table_layers(words, circulants), args.iterations, lanes)
        decided = (posterior < 0).astype(np.int64)
        done = args.iterations

    # posterior words: lane t in bits 8t+7:8t
    post = [sum((int(core[c][t]) & 0xFF) << (8 * t) for t in range(lanes)) for c in range(64)]
    deg1 = []
    for address in range(LAYERS // 2):
        word = 0
        for half in range(2):
            number = 2 * address + half
            for t in range(lanes):
                llr = -degree_one[number][t] if syndrome[number][t] else degree_one[number][t]
                word |= (int(llr) & 0x3F) << (256 * half + 6 * t)
                word |= int(syndrome[number][t]) << (256 * half + 192 + t)
        deg1.append(word)
    expect = [sum(int(decided[c][t]) << t for t in range(lanes)) for c in range(64)]

    with open(os.path.join(args.out, "table.hex"), "w") as handle:
        handle.write("\n".join(hex_words(words, 12)) + "\n")
    with open(os.path.join(args.out, "post.hex"), "w") as handle:
        handle.write("\n".join(hex_words(post, 8 * lanes)) + "\n")
    with open(os.path.join(args.out, "deg1.hex"), "w") as handle:
        handle.write("\n".join(hex_words(deg1, 512)) + "\n")
    with open(os.path.join(args.out, "expect.hex"), "w") as handle:
        handle.write("\n".join(hex_words(expect, lanes)) + "\n")
    config = [len(words), circulants, args.iterations, code, layer, done, args.ready, args.seed]
    with open(os.path.join(args.out, "config.hex"), "w") as handle:
        handle.write("\n".join(format(v, "08x") for v in config) + "\n")
    print("case {} words {} circulants {} code {} layer {}".format(args.case, len(words), circulants, code, layer))


if __name__ == "__main__":
    main()
