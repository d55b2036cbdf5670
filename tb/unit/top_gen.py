"""Stimulus and expected words for the top-level unit testbenches, from the reference model."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ldpc_model as model

GAIN = 0x1000
ITERATIONS = 2
SECOND_ITERATIONS = 3


def hex_lines(path, values, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def pack(fields, width):
    word = 0
    for index, field in enumerate(fields):
        word |= (int(field) & ((1 << width) - 1)) << (width * index)
    return word


def special_vectors(rng, count):
    """Vectors that reach the corners of the scaling: N = 0, G >= N, exact ties, extremes."""
    samples, coeffs = [], []
    for number in range(count):
        kind = number % 6
        q = np.zeros(8, dtype=np.int64)
        c = rng.integers(-2048, 2048, 8)
        if kind == 0:
            pass                                         # N = 0
        elif kind == 1:
            q = rng.integers(-20, 21, 8)                 # G >= N
        elif kind == 2:
            q[rng.integers(0, 8)] = rng.choice([-128, 128])
            c = 8 * rng.integers(-30, 30, 8) + 4         # D = 2^14, p D a half-odd multiple of 2^24
        elif kind == 3:
            q[rng.integers(0, 8)] = rng.choice([-256, 256])
            c = 16 * rng.integers(-20, 20, 8) + 8        # D = 2^12, ties again
        elif kind == 4:
            q = rng.choice([-2048, 2047], 8)
            c = rng.choice([-2048, 2047], 8)
        else:
            q[rng.integers(0, 8)] = rng.choice([-1, 1])  # N = 1
        samples.append(q)
        coeffs.append(c)
    return np.array(samples), np.array(coeffs)


def code_table(rng, lanes):
    words = []
    for _ in range(model.LAYERS):
        degree = int(rng.integers(1, 4))
        columns = rng.choice(model.CORE_COLUMNS, degree, replace=False)
        for position, column in enumerate(columns):
            words.append(model.table_word(column, rng.integers(0, lanes), position == degree - 1))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lanes = args.lanes
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # FRAME
    vectors = 64 * lanes
    samples = rng.integers(-2048, 2048, (vectors, 8))
    coeffs = rng.integers(-2048, 2048, (vectors, 8))
    spots = rng.choice(vectors, 360, replace=False)
    samples[spots], coeffs[spots] = special_vectors(rng, len(spots))
    syndrome = rng.integers(0, 2, model.LAYERS * lanes)
    core, degree_one = model.front_end(samples, coeffs, GAIN, syndrome, lanes)

    raw = model.front_end_llr(samples, coeffs, GAIN)
    divisor = model.scale_divisor(np.sum(samples * samples, axis=-1), GAIN)
    exact = model.octonion_product(coeffs, samples) * divisor[:, None]
    ties = int(np.sum((np.abs(exact) & ((1 << 24) - 1)) == (1 << 23)))
    norms = np.sum(samples * samples, axis=-1)
    print(f"{vectors} vectors: {int(np.sum(norms == 0))} with N = 0, {int(np.sum(GAIN >= norms))} with G >= N, "
          f"{ties} rounding ties, {int(np.sum(np.abs(raw) > 127))} LLRs beyond 127")

    # PORT BEATS
    hex_lines(os.path.join(args.out, "smp.hex"), [pack(row, 12) for row in samples], 96)
    junk = rng.integers(0, 1 << 32, vectors)
    hex_lines(os.path.join(args.out, "coef.hex"), [pack(row, 12) | (int(j) << 96) for row, j in zip(coeffs, junk)], 128)
    beats = syndrome.reshape(-1, 128)
    hex_lines(os.path.join(args.out, "syn.hex"), [pack(row[:64], 1) | (pack(row[64:], 1) << 64) for row in beats], 128)

    # DECODER WRITES
    hex_lines(os.path.join(args.out, "post.hex"), [pack(core[c], 8) for c in range(64)], 8 * lanes)
    checks = syndrome.reshape(model.LAYERS, lanes)
    load_words, syndrome_words = [], []
    for address in range(model.LAYERS // 2):
        load_word, syndrome_word = 0, 0
        for half in range(2):
            layer = 2 * address + half
            bits = pack(checks[layer], 1) << (256 * half + 192)
            load_word |= (pack(degree_one[layer], 6) << (256 * half)) | bits
            syndrome_word |= bits
        load_words.append(load_word)
        syndrome_words.append(syndrome_word)
    hex_lines(os.path.join(args.out, "deg1.hex"), load_words, 512)
    hex_lines(os.path.join(args.out, "deg1syn.hex"), syndrome_words, 512)

    # DECISIONS AND STATUS
    channel = model.decision_beats((core < 0).astype(np.int64))
    hex_lines(os.path.join(args.out, "beats_channel.hex"), channel, 64)
    table = code_table(rng, lanes)
    result = model.run_frame(table, len(table), samples, coeffs, syndrome, GAIN, ITERATIONS, lanes)
    hex_lines(os.path.join(args.out, "table.hex"), table, 12)
    hex_lines(os.path.join(args.out, "beats_model.hex"), result["beats"], 64)
    second = model.run_frame(table, len(table), samples, coeffs, syndrome, GAIN, SECOND_ITERATIONS, lanes)
    hex_lines(os.path.join(args.out, "beats_model2.hex"), second["beats"], 64)
    with open(os.path.join(args.out, "frame.hex"), "w") as handle:
        handle.write(f"{len(table):08x}\n{GAIN:08x}\n{ITERATIONS:08x}\n{SECOND_ITERATIONS:08x}\n")


if __name__ == "__main__":
    main()
