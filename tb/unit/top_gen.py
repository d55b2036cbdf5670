import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases
import ldpc_model as model

ITERATIONS = 2
SECOND_ITERATIONS = 3
FULL_GAIN = 0xFFFF
STEP = 1 << 23

# Channel SNR and NOISE_GAIN of each frame. The first runs on the reset value of NOISE_GAIN,
# so it must stay gen_cases.GAIN.
FRAMES = (
    (gen_cases.SNR_DB, gen_cases.GAIN),
    (gen_cases.SNR_DB, FULL_GAIN),
    (0.0, gen_cases.noise_gain(0.0)),
)

# p_k as (multiple, offset) of h = 2^(23 - s) for D = 2^s, so that p_k D sits on a rounding
# step (multiple odd) or one D below it
TARGETS = {
    "step -1": (-1, 0),
    "step 0 below -1": (-1, 1),
    "step +1": (1, 0),
    "step 0 below +1": (1, -1),
    "raw +128": (255, 0),
    "raw +127": (255, -1),
    "raw -128": (-255, 0),
    "raw -127": (-255, 1),
    "raw +32": (63, 0),
    "raw +31": (63, -1),
    "raw -32": (-63, 0),
    "raw -31": (-63, 1),
}

COMMON_KINDS = ["blank", "zero", "at gain", "above gain", "two above gain", "saturated", "saturated",
                "extreme", "largest", "step -1", "step 0 below -1", "step +1", "step 0 below +1"]
CORE_KINDS = COMMON_KINDS + ["largest", "raw +128", "raw +127", "raw -128", "raw -127"]
DEGREE_ONE_KINDS = COMMON_KINDS + ["raw +32", "raw +31", "raw -32", "raw -31"]


def hex_lines(path, values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & mask:0{digits}x}\n")


def pack(fields, width):
    word = 0
    for index, field in enumerate(fields):
        word |= (int(field) & ((1 << width) - 1)) << (width * index)
    return word


def code_table(rng, lanes):
    words = []
    for _ in range(model.LAYERS):
        degree = int(rng.integers(1, 4))
        columns = rng.choice(model.CORE_COLUMNS, degree, replace=False)
        for position, column in enumerate(columns):
            words.append(model.table_word(column, rng.integers(0, lanes), position == degree - 1))
    return words


# BOUNDARY VECTORS
def left_matrix(coeffs):
    """Integer matrix L with c q = L q."""
    return model.octonion_product(np.asarray(coeffs)[None], np.eye(8, dtype=np.int64)).T


def largest_magnitudes(gain):
    """Eight magnitudes with the largest sum whose squares add up to at most G."""
    base = math.isqrt(gain // 8)
    raised = min(8, (gain - 8 * base * base) // (2 * base + 1))
    return np.array([base + 1] * raised + [base] * (8 - raised))


def target_vector(name, rng, gain):
    """q and c with D = 2^s and one p_k exactly on the target of TARGETS."""
    multiple, offset = TARGETS[name]
    for _ in range(200):
        shift = int(rng.integers(13, 16))
        norm = gain << (16 - shift)
        value = multiple * (1 << (23 - shift)) + offset
        coeffs = gen_cases.sum_of_squares(norm, rng)
        row = left_matrix(coeffs)[int(rng.integers(0, 8))]
        base = np.rint(value * row / norm).astype(np.int64)
        trials = base + rng.integers(-4, 5, size=(4096, 8))
        hits = trials[(trials @ row == value) & (np.abs(trials).max(axis=1) <= 2047)]
        if len(hits):
            return hits[0], coeffs
    raise RuntimeError(f"no vector for {name} at G = {gain}")


def boundary_vector(kind, rng, gain, snr_db):
    if kind in TARGETS:
        return target_vector(kind, rng, gain)
    if kind == "blank":
        return rng.integers(-2047, 2048, 8), np.zeros(8, dtype=np.int64)
    if kind == "zero":
        return np.zeros(8, dtype=np.int64), rng.integers(-2047, 2048, 8)
    if kind in ("at gain", "above gain", "two above gain"):
        extra = {"at gain": 0, "above gain": 1, "two above gain": 2}[kind]
        return rng.integers(-400, 401, 8), gen_cases.sum_of_squares(gain + extra, rng)
    if kind == "saturated":
        # a far-end vector shorter than 128 sample units needs |c| above 2047
        while True:
            x = rng.normal(size=(1, 8))
            y = x / np.linalg.norm(x) * rng.uniform(20.0, 110.0)
            u = rng.choice([-1.0, 1.0], size=(1, 8)) / math.sqrt(8.0)
            coeffs = gen_cases.far_end_coefficients(u, y)[0]
            if np.any(np.abs(coeffs) == 2047):
                noise = rng.normal(size=8) * math.sqrt(gen_cases.noise_variance(snr_db))
                return np.clip(np.round(y[0] + noise), -2047, 2047).astype(np.int64), coeffs
    if kind == "extreme":
        return rng.choice([-2048, 2047], 8), rng.choice([-2048, 2047], 8)
    if kind == "largest":
        # |c|^2 <= G gives D = 65535, and every term of p_k adds at full scale
        samples = np.full(8, -2048, dtype=np.int64)
        component = int(rng.integers(0, 8))
        signs = np.sign(gen_cases.right_matrix(samples)[component]) * rng.choice([-1, 1])
        return samples, signs * rng.permutation(largest_magnitudes(gain))
    raise ValueError(kind)


def place_boundaries(samples, coeffs, rng, gain, snr_db, lanes):
    core_vectors = 8 * lanes
    spots = list(zip(rng.choice(core_vectors, len(CORE_KINDS), replace=False), CORE_KINDS))
    spots += zip(rng.choice(np.arange(core_vectors, 64 * lanes), len(DEGREE_ONE_KINDS), replace=False),
                 DEGREE_ONE_KINDS)
    for vector, kind in spots:
        samples[vector], coeffs[vector] = boundary_vector(kind, rng, gain, snr_db)
    return sorted((int(vector), kind) for vector, kind in spots)


def reach(samples, coeffs, gain, lanes):
    norm = np.sum(coeffs * coeffs, axis=1)
    divisor = model.scale_divisor(norm, gain)
    product = model.octonion_product(coeffs, samples)
    scaled = product * divisor[:, None]
    raw = model.front_end_llr(samples, coeffs, gain)
    core = np.repeat((np.arange(len(samples)) < 8 * lanes)[:, None], 8, axis=1)
    largest = 2048 * int(largest_magnitudes(gain).sum()) * 65535
    below = (np.abs(scaled) < STEP) & (np.abs(scaled) >= STEP - divisor[:, None])
    above_one = int(model.scale_divisor(gain + 1, gain))
    above_two = int(model.scale_divisor(gain + 2, gain))
    counts = {
        "M = 0": np.sum(norm == 0),
        "M = G, D = 65535": np.sum((norm == gain) & (divisor == 65535)),
        f"M = G + 1, D = {above_one}": np.sum(norm == gain + 1),
        f"M = G + 2, D = {above_two}": np.sum(norm == gain + 2),
        "D = 65535 with p != 0": np.sum((divisor == 65535) & np.any(product != 0, axis=1)),
        "coefficient at +-2047": np.sum(np.any(np.abs(coeffs) == 2047, axis=1)),
        "c and q at -2048": np.sum(np.any(coeffs == -2048, axis=1) & np.any(samples == -2048, axis=1)),
        f"|p_k D| = {largest}, the largest": np.sum(np.abs(scaled) == largest),
        "p_k D = -2^23, LLR -1": np.sum(scaled == -STEP),
        "p_k D within D above -2^23, LLR 0": np.sum(below & (scaled < 0)),
        "p_k D = +2^23, LLR +1": np.sum(scaled == STEP),
        "p_k D within D below +2^23, LLR 0": np.sum(below & (scaled > 0)),
    }
    for value in (127, 128, -127, -128):
        counts[f"core raw {value:+d}"] = np.sum(core & (raw == value))
    counts["core raw beyond +-128"] = np.sum(core & (np.abs(raw) > 128))
    for value in (31, 32, -31, -32):
        counts[f"degree-one raw {value:+d}"] = np.sum(~core & (raw == value))
    counts["degree-one raw beyond +-32"] = np.sum(~core & (np.abs(raw) > 32))
    return {label: int(count) for label, count in counts.items()}


# FRAMES
def make_frame(rng, layers, lanes, snr_db, gain):
    frame = gen_cases.make_frame(layers, lanes, rng, snr_db=snr_db)
    samples, coeffs = frame["samples"].copy(), frame["coeffs"].copy()
    spots = place_boundaries(samples, coeffs, rng, gain, snr_db, lanes)
    return samples, coeffs, frame["syndrome"], spots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lanes = args.lanes
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    table = code_table(rng, lanes)
    layers = [[(column, shift) for _, column, shift in layer] for layer in model.table_layers(table, len(table))]

    stimulus = {name: [] for name in ("smp", "coef", "syn", "post", "deg1", "deg1syn", "beats_model",
                                      "beats_channel", "factor", "product", "llr")}
    boundaries, reached, missed = [], [], []
    for number, (snr_db, gain) in enumerate(FRAMES):
        samples, coeffs, syndrome, spots = make_frame(rng, layers, lanes, snr_db, gain)
        boundaries += [f"{number} {vector} {kind}" for vector, kind in spots]

        # PORT BEATS
        junk = rng.integers(0, 1 << 32, len(samples))
        stimulus["smp"] += [pack(row, 12) for row in samples]
        stimulus["coef"] += [pack(row, 12) | (int(j) << 96) for row, j in zip(coeffs, junk)]
        beats = syndrome.reshape(-1, 128)
        stimulus["syn"] += [pack(row[:64], 1) | (pack(row[64:], 1) << 64) for row in beats]

        # FRONT END
        # fe_scale's LLRs do not carry the syndrome sign yet
        core, degree_one = model.front_end(samples, coeffs, gain, syndrome, lanes)
        checks = syndrome.reshape(model.LAYERS, lanes)
        stimulus["factor"] += model.scale_divisor(np.sum(coeffs * coeffs, axis=1), gain).tolist()
        stimulus["product"] += model.octonion_product(coeffs, samples).reshape(-1).tolist()
        unsigned = np.where(checks == 1, -degree_one, degree_one)
        stimulus["llr"] += core.reshape(-1).tolist() + unsigned.reshape(-1).tolist()

        # DECODER WRITES
        stimulus["post"] += [pack(core[c], 8) for c in range(64)]
        for address in range(model.LAYERS // 2):
            load_word, syndrome_word = 0, 0
            for half in range(2):
                layer = 2 * address + half
                bits = pack(checks[layer], 1) << (256 * half + 192)
                load_word |= (pack(degree_one[layer], 6) << (256 * half)) | bits
                syndrome_word |= bits
            stimulus["deg1"].append(load_word)
            stimulus["deg1syn"].append(syndrome_word)

        # DECISIONS
        stimulus["beats_channel"] += model.decision_beats((core < 0).astype(np.int64))
        iterations = ITERATIONS if number == 0 else SECOND_ITERATIONS
        result = model.run_frame(table, len(table), samples, coeffs, syndrome, gain, iterations, lanes)
        stimulus["beats_model"] += result["beats"]

        counts = reach(samples, coeffs, gain, lanes)
        summary = (f"frame {number}: G = {gain} (0x{gain:04x}), {snr_db:.1f} dB channel, {len(samples)} vectors, "
                   f"{len(spots)} on boundaries, mean |core LLR| {np.abs(core).mean():.1f}")
        print(summary)
        reached.append(summary)
        reached += [f"  {label}: {count}" for label, count in counts.items()]
        missed += [f"frame {number} {label}" for label, count in counts.items() if count == 0]

    widths = {"smp": 96, "coef": 128, "syn": 128, "post": 8 * lanes, "deg1": 512, "deg1syn": 512,
              "beats_model": 64, "beats_channel": 64, "factor": 16, "product": 27, "llr": 8}
    for name, values in stimulus.items():
        hex_lines(os.path.join(args.out, name + ".hex"), values, widths[name])
    hex_lines(os.path.join(args.out, "table.hex"), table, 12)
    hex_lines(os.path.join(args.out, "frame.hex"),
              [len(table), ITERATIONS, SECOND_ITERATIONS] + [gain for _, gain in FRAMES], 32)
    with open(os.path.join(args.out, "boundaries.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in boundaries))
    with open(os.path.join(args.out, "reach.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in reached))

    if missed:
        sys.exit("boundaries not reached: " + "; ".join(missed))


if __name__ == "__main__":
    main()
