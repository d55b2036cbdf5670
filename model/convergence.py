import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import ldpc_model as model


def norm_weighted(frame, snr_db, lanes):
    """LLR 8 |y| y_k / (sqrt(8) sigma^2) in quarter nats, with |y| standing in for Bob's |x|."""
    variance = 10.0 ** (-snr_db / 10.0)
    rotated = model.octonion_product(frame["coeffs"], frame["samples"]) / (2047.0 * gen_cases.SCALE)
    norm = np.linalg.norm(frame["samples"], axis=1, keepdims=True) / gen_cases.SCALE
    llr = np.round(8.0 * norm / np.sqrt(8.0) * rotated / variance).astype(np.int64).reshape(-1)
    core = model.sat(llr[: model.CORE_COLUMNS * lanes], 8).reshape(model.CORE_COLUMNS, lanes)
    degree_one = model.sat(llr[model.CORE_COLUMNS * lanes:], 6).reshape(model.LAYERS, lanes)
    degree_one = np.where(frame["syndrome"].reshape(model.LAYERS, lanes) == 1, -degree_one, degree_one)
    return core, degree_one


def main():
    parser = argparse.ArgumentParser(description="core bit errors of the test code against iterations")
    parser.add_argument("--frames", type=int, default=64)
    parser.add_argument("--snr", type=float, default=gen_cases.SNR_DB)
    parser.add_argument("--gain", type=lambda text: int(text, 0), default=gen_cases.GAIN)
    parser.add_argument("--iterations", default="1,2,3,5,10,50")
    parser.add_argument("--weak", action="store_true", help="core coefficients scaled as in weak0")
    parser.add_argument("--norm-weighted", action="store_true",
                        help="LLRs weighted by |q| in floating point in place of the front end, for comparison")
    arguments = parser.parse_args()
    lanes = 32
    counts = [int(value) for value in arguments.iterations.split(",")]

    layers = gen_cases.build_code()
    words = gen_cases.code_words(layers)
    table = model.table_layers(words, len(words))
    scale = gen_cases.WEAK_COEFF_SCALE if arguments.weak else 1.0

    # frames apart from those in tests/cases
    cores, degree_ones, truths = [], [], []
    for number in range(arguments.frames):
        generator = np.random.default_rng([gen_cases.FRAME_SEED, 2000 + number])
        frame = gen_cases.make_frame(layers, lanes, generator, snr_db=arguments.snr, core_coeff_scale=scale)
        if arguments.norm_weighted:
            core, degree_one = norm_weighted(frame, arguments.snr, lanes)
        else:
            core, degree_one = model.front_end(frame["samples"], frame["coeffs"], arguments.gain, frame["syndrome"], lanes)
        cores.append(core)
        degree_ones.append(degree_one)
        truths.append(frame["bits"][: model.CORE_COLUMNS * lanes])
    cores = np.array(cores)
    truths = np.array(truths)
    channel = np.sum((cores.reshape(len(truths), -1) < 0) != truths)

    _, history = model.decode(cores, np.array(degree_ones), table, max(counts), lanes)
    weighting = "norm-weighted LLRs" if arguments.norm_weighted else f"gain {arguments.gain:#06x}"
    print(f"{arguments.frames} frames, SNR {arguments.snr} dB, {weighting}, "
          f"{truths.size} core bits, {channel} wrong core LLR signs")
    print(f"core LLRs: mean magnitude {np.abs(cores).mean():.1f}, zero {np.mean(cores == 0):.3f}, "
          f"saturated {np.mean(np.abs(cores) == 127):.4f}; degree-one LLRs: mean magnitude "
          f"{np.abs(np.array(degree_ones)).mean():.1f}, saturated {np.mean(np.abs(np.array(degree_ones)) == 31):.3f}")
    print("iterations  frames with errors  core bit errors")
    for count in counts:
        errors = np.sum(model.decisions(history[count - 1]) != truths, axis=1)
        print(f"{count:10d}  {int(np.sum(errors > 0)):18d}  {int(np.sum(errors)):15d}")


if __name__ == "__main__":
    main()
