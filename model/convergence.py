import os

# one thread a process, since the runs fan out over processes
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[name] = "1"

import argparse
import math
import multiprocessing
import shlex
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import ldpc_model as model

LANES = 32
VARIANTS = {"revised": "revised", "v1": "first version", "norm": "``N = |q|^2``", "reference": "reference"}
THRESHOLDS = (1, 20, 40)
SHARE_LIMIT = 1.5
SHARE_FLOOR = 1e-5
FRAME_MARGIN = 2


# FLOATING-POINT FRONT ENDS
def round_saturate(llr, syndrome):
    """Round half away from zero, saturate and sign the degree-one LLRs as model.front_end does."""
    llr = llr.reshape(-1)
    rounded = np.sign(llr) * np.floor(np.abs(llr) + 0.5)
    rounded = np.clip(rounded, -(1 << 20), 1 << 20).astype(np.int64)
    core_bits = model.CORE_COLUMNS * LANES
    core = model.sat(rounded[:core_bits], 8).reshape(model.CORE_COLUMNS, LANES)
    degree_one = model.sat(rounded[core_bits:], 6).reshape(model.LAYERS, LANES)
    degree_one = np.where(syndrome.reshape(model.LAYERS, LANES) == 1, -degree_one, degree_one)
    return core, degree_one


def norm_of_samples(frame, variance):
    product = model.octonion_product(frame["coeffs"], frame["samples"]).astype(float)
    norm = np.sum(frame["samples"].astype(float) ** 2, axis=1, keepdims=True)
    llr = 8.0 * norm * product / (math.sqrt(8.0) * variance * gen_cases.K)
    return round_saturate(llr, frame["syndrome"])


def reference(frame, variance):
    y = frame["y"]
    u = (1.0 - 2.0 * frame["bits"].reshape(-1, 8)) / math.sqrt(8.0)
    norm = np.sum(y * y, axis=1, keepdims=True)
    conjugate = y * np.array([1, -1, -1, -1, -1, -1, -1, -1])
    exact = gen_cases.K * gen_cases.octonion_float(u, conjugate) / norm
    product = gen_cases.octonion_float(exact, frame["samples"].astype(float))
    llr = 8.0 * norm * product / (math.sqrt(8.0) * variance * gen_cases.K)
    return round_saturate(llr, frame["syndrome"])


def front_ends(frame, variants, gain, variance):
    result = {}
    for key in variants:
        if key == "revised":
            result[key] = model.front_end(frame["samples"], frame["coeffs"], gain, frame["syndrome"], LANES)
        elif key == "v1":
            result[key] = model.front_end(frame["samples"], frame["coeffs_v1"], gen_cases.GAIN_V1, frame["syndrome"],
                                          LANES, norm_of="samples")
        elif key == "norm":
            result[key] = norm_of_samples(frame, variance)
        else:
            result[key] = reference(frame, variance)
    return result


# BATCH
SETUP = {}


def setup(arguments, variants):
    layers = gen_cases.build_code(lanes=LANES)
    words = gen_cases.code_words(layers)
    SETUP.update(layers=layers, table=model.table_layers(words, len(words)), variants=variants,
                 snr=arguments.snr, weak=arguments.weak, gain=arguments.gain, counts=arguments.counts,
                 variance=gen_cases.noise_variance(arguments.snr))


def statistics(core, degree_one, bits, syndrome):
    """Integer counts of one variant over one frame, degree-one signs taken back to the transmitted bits."""
    core = core.reshape(-1)
    degree_one = (degree_one * np.where(syndrome.reshape(model.LAYERS, LANES) == 1, -1, 1)).reshape(-1)
    core_bits = core.size
    expected = {"core": 1 - 2 * bits[:core_bits], "degree-one": 1 - 2 * bits[core_bits:]}
    counts = {"core values": core.size, "degree-one values": degree_one.size,
              "core sum": int(np.abs(core).sum()), "degree-one sum": int(np.abs(degree_one).sum()),
              "core saturated": int(np.sum(np.abs(core) == 127)),
              "degree-one saturated": int(np.sum(np.abs(degree_one) == 31))}
    for part, values in (("core", core), ("degree-one", degree_one)):
        wrong = values * expected[part] < 0
        for threshold in THRESHOLDS:
            counts[f"{part} wrong {threshold}"] = int(np.sum(wrong & (np.abs(values) >= threshold)))
    return counts


def run_batch(numbers):
    variants, counts = SETUP["variants"], SETUP["counts"]
    cores, degree_ones, truths = [], [], []
    totals = {key: {} for key in variants}
    for number in numbers:
        generator = np.random.default_rng([gen_cases.FRAME_SEED, 2000 + number])
        frame = gen_cases.make_frame(SETUP["layers"], LANES, generator, snr_db=SETUP["snr"], weak=SETUP["weak"])
        llrs = front_ends(frame, variants, SETUP["gain"], SETUP["variance"])
        for key in variants:
            for name, value in statistics(*llrs[key], frame["bits"], frame["syndrome"]).items():
                totals[key][name] = totals[key].get(name, 0) + value
        cores.append([llrs[key][0] for key in variants])
        degree_ones.append([llrs[key][1] for key in variants])
        truths.append(frame["bits"][: model.CORE_COLUMNS * LANES])

    # variants on the leading axis, frames on the second
    cores = np.swapaxes(np.array(cores), 0, 1)
    degree_ones = np.swapaxes(np.array(degree_ones), 0, 1)
    truths = np.array(truths)
    _, history = model.decode(cores, degree_ones, SETUP["table"], max(counts), LANES)
    errors = np.array([np.sum(model.decisions(history[count - 1]) != truths, axis=-1) for count in counts])
    return totals, errors.transpose(1, 0, 2)


# REPORT
def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def share(count, total):
    return f"{count / total:.2e} ({count})" if count else "0"


def main():
    parser = argparse.ArgumentParser(description="front ends of the test code compared on the same frames")
    parser.add_argument("--frames", type=int, default=64)
    parser.add_argument("--snr", type=float, default=gen_cases.SNR_DB)
    parser.add_argument("--gain", type=lambda text: int(text, 0), help="NOISE_GAIN of the revised front end, "
                        "derived from --snr by default")
    parser.add_argument("--iterations", default="1,2,3,5,10,50")
    parser.add_argument("--weak", action="store_true", help="core far-end vectors a quarter of their size, as in weak0")
    parser.add_argument("--variants", default=",".join(VARIANTS), help="subset of " + ",".join(VARIANTS))
    parser.add_argument("--batch", type=int, default=32, help="frames per decode batch")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--check", action="store_true", help="exit 1 unless the acceptance lines pass")
    arguments = parser.parse_args()
    arguments.counts = sorted({int(value) for value in arguments.iterations.split(",")})
    if arguments.gain is None:
        arguments.gain = gen_cases.noise_gain(arguments.snr)
    variants = [key for key in VARIANTS if key in arguments.variants.split(",")]
    unknown = set(arguments.variants.split(",")) - set(VARIANTS)
    if unknown or not variants:
        parser.error(f"unknown variants {sorted(unknown)}, choose from {','.join(VARIANTS)}")
    if arguments.frames < 1 or arguments.batch < 1 or arguments.processes < 1 or arguments.counts[0] < 1:
        parser.error("--frames, --batch, --processes and the iteration counts must be positive")
    if not 0 < arguments.gain < 1 << 16:
        parser.error("--gain must fit NOISE_GAIN's 16 bits")
    start = time.time()

    # frames apart from those in tests/cases
    numbers = list(range(arguments.frames))
    batches = [numbers[first: first + arguments.batch] for first in range(0, len(numbers), arguments.batch)]
    setup(arguments, variants)
    totals = {key: {} for key in variants}
    errors = []
    context = multiprocessing.get_context("fork")
    with context.Pool(min(arguments.processes, len(batches))) as pool:
        for batch_totals, batch_errors in pool.imap(run_batch, batches):
            for key in variants:
                for name, value in batch_totals[key].items():
                    totals[key][name] = totals[key].get(name, 0) + value
            errors.append(batch_errors)
    errors = np.concatenate(errors, axis=2)

    # RUN
    variance = gen_cases.noise_variance(arguments.snr)
    core_bits = arguments.frames * model.CORE_COLUMNS * LANES
    all_values = totals[variants[0]]["core values"] + totals[variants[0]]["degree-one values"]
    print("command: python3 model/convergence.py " + " ".join(shlex.quote(text) for text in sys.argv[1:]))
    print(f"{arguments.frames} frames at {LANES} lanes, SNR {arguments.snr} dB{', weak core vectors' if arguments.weak else ''}, "
          f"sigma^2 {variance:.1f} LSB^2, revised gain {arguments.gain} ({arguments.gain:#06x}), "
          f"first-version gain {gen_cases.GAIN_V1:#06x}")
    print(f"{core_bits} core bits, {all_values} LLRs in all (core and degree-one), "
          f"frame seeds [{gen_cases.FRAME_SEED}, 2000 + frame]")
    print()

    # a simple table needs text in the first cell of its header
    names = [VARIANTS[key] for key in variants]
    rows = [[part] + [f"{totals[key][part + ' sum'] / totals[key][part + ' values']:.2f}" for key in variants]
            for part in ("core", "degree-one")]
    print(table("LLR magnitudes (quarter nats)", ["mean magnitude"] + names, rows))

    rows = [["core at 127"] + [f"{100 * totals[key]['core saturated'] / totals[key]['core values']:.3f} %" for key in variants],
            ["degree-one at 31"]
            + [f"{100 * totals[key]['degree-one saturated'] / totals[key]['degree-one values']:.3f} %" for key in variants]]
    print(table("Saturated LLRs", ["saturated"] + names, rows))

    rows = []
    for threshold in THRESHOLDS:
        for part in ("core", "degree-one", "all"):
            row = [f"{part}, magnitude {threshold} and up"]
            for key in variants:
                wrong = totals[key]
                if part == "all":
                    count, total = wrong[f"core wrong {threshold}"] + wrong[f"degree-one wrong {threshold}"], all_values
                else:
                    count, total = wrong[f"{part} wrong {threshold}"], wrong[f"{part} values"]
                row.append(share(count, total))
            rows.append(row)
    print(table("Wrong-sign LLRs, share of the LLRs of each group (count)", ["wrong sign"] + names, rows))

    rows = [[str(count)] + [str(int(np.sum(errors[v, c] > 0))) for v in range(len(variants))]
            for c, count in enumerate(arguments.counts)]
    print(table(f"Frames with core bit errors (of {arguments.frames})", ["iterations"] + names, rows))
    rows = [[str(count)] + [str(int(np.sum(errors[v, c]))) for v in range(len(variants))]
            for c, count in enumerate(arguments.counts)]
    print(table("Core bit errors", ["iterations"] + names, rows))
    print(f"frames with core bit errors after {arguments.counts[-1]} iterations (frame: errors)")
    for v, key in enumerate(variants):
        failing = np.flatnonzero(errors[v, -1])
        listed = ", ".join(f"{number}: {errors[v, -1, number]}" for number in failing[:12])
        print(f"  {VARIANTS[key]}: {listed or 'none'}{', ...' if len(failing) > 12 else ''}")
    print()

    # ACCEPTANCE
    print("acceptance (revised against reference, wrong-sign shares over all LLRs, core and degree-one)")
    passed = True
    if "revised" not in variants or "reference" not in variants:
        print("FAIL acceptance not evaluated: it needs the revised and reference variants")
        passed = False
    else:
        revised, ideal = totals["revised"], totals["reference"]
        for threshold in THRESHOLDS[1:]:
            ours = (revised[f"core wrong {threshold}"] + revised[f"degree-one wrong {threshold}"]) / all_values
            theirs = (ideal[f"core wrong {threshold}"] + ideal[f"degree-one wrong {threshold}"]) / all_values
            limit = SHARE_LIMIT * theirs if theirs else SHARE_FLOOR
            rule = f"{SHARE_LIMIT} x reference {theirs:.2e}" if theirs else f"{SHARE_FLOOR:.0e} (reference has none)"
            verdict = "PASS" if ours <= limit else "FAIL"
            passed &= verdict == "PASS"
            print(f"{verdict} wrong sign, magnitude {threshold} and up: revised {ours:.2e} <= {rule} = {limit:.2e}")
        last = len(arguments.counts) - 1
        ours = int(np.sum(errors[variants.index("revised"), last] > 0))
        theirs = int(np.sum(errors[variants.index("reference"), last] > 0))
        verdict = "PASS" if ours <= theirs + FRAME_MARGIN else "FAIL"
        passed &= verdict == "PASS"
        print(f"{verdict} frames with core bit errors after {arguments.counts[last]} iterations: "
              f"revised {ours} <= reference {theirs} + {FRAME_MARGIN}")
    print(f"run time {time.time() - start:.0f} s, {min(arguments.processes, len(batches))} processes, "
          f"batches of {arguments.batch} frames")
    return 1 if arguments.check and not passed else 0


if __name__ == "__main__":
    sys.exit(main())
