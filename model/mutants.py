import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# WRONG MODELS
MODEL_MUTANTS = [
    ("round half down", "magnitude = (np.abs(x) + (1 << (k - 1))) >> k",
     "magnitude = (np.abs(x) + (1 << (k - 1)) - 1) >> k"),
    ("round half up", "    return np.where(x < 0, -magnitude, magnitude)",
     "    return (x + (1 << (k - 1))) >> k"),
    ("asymmetric saturation", "return np.clip(x, -limit, limit)", "return np.clip(x, -limit - 1, limit)"),
    ("triple (3, 5, 6)", "(3, 4, 7), (3, 6, 5))", "(3, 4, 7), (3, 5, 6))"),
    ("e_i e_i = -e_i", "sign[i][i], index[i][i] = -1, 0", "sign[i][i], index[i][i] = -1, i"),
    ("reversed products not negated", "sign[b][a], index[b][a] = -1, c", "sign[b][a], index[b][a] = 1, c"),
    ("samples on the left", "product = octonion_product(coeffs, samples)", "product = octonion_product(samples, coeffs)"),
    ("D = 65535 only when G > N", "return np.where(gain >= norm, 65535, quotient)",
     "return np.where(gain > norm, 65535, quotient)"),
    ("D rounded", "quotient = (np.int64(gain) << 16) // np.maximum(norm, 1)",
     "quotient = ((np.int64(gain) << 16) + norm // 2) // np.maximum(norm, 1)"),
    ("scaling by 2^-23", "return rnd(product * divisor[..., None], 24)", "return rnd(product * divisor[..., None], 23)"),
    ("no syndrome sign", "degree_one = np.where(syndrome == 1, -degree_one, degree_one)", "pass"),
    ("degree-one LLR 8 bits", "degree_one = sat(raw[core_bits:], 6)", "degree_one = sat(raw[core_bits:], 8)"),
    ("f(3) = 1", "CORRECTION = np.array([3, 2, 2, 2, 1,", "CORRECTION = np.array([3, 2, 2, 1, 1,"),
    ("f(9) = 1", "1, 1, 1, 1, 1] + [0] * 247", "1, 1, 1, 1, 1, 1] + [0] * 246"),
    ("no sign product", "return np.where(negative, -magnitude, magnitude)", "return magnitude"),
    ("old message added", "q = sat(posterior[..., column, gather] - messages[..., index, :], 8)",
     "q = sat(posterior[..., column, gather] + messages[..., index, :], 8)"),
    ("Q not saturated", "q = sat(posterior[..., column, gather] - messages[..., index, :], 8)",
     "q = posterior[..., column, gather] - messages[..., index, :]"),
    ("last extrinsic is the layer total", "extrinsic = forward[k]\n", "extrinsic = forward[k + 1]\n"),
    ("extrinsic from the total", "extrinsic = boxplus(forward[k], backward)",
     "extrinsic = boxplus(forward[degree], edges[k])"),
    ("backward total misses Q", "backward = boxplus(edges[k], backward)", "backward = backward"),
    ("message 6 bits", "message = sat(extrinsic, 5)", "message = sat(extrinsic, 6)"),
    ("posterior not saturated", "posterior[..., column, gather] = sat(edges[k] + message, 8)",
     "posterior[..., column, gather] = edges[k] + message"),
    ("shift the other way", "(lane + shift) % lanes", "(lane - shift) % lanes"),
    ("messages shared by the frames of a batch",
     "messages = np.zeros(posterior.shape[:-2] + (circulants, lanes), dtype=np.int64)",
     "messages = np.zeros((circulants, lanes), dtype=np.int64)"),
    ("zero decides 1", "return (np.asarray(posterior) < 0)", "return (np.asarray(posterior) <= 0)"),
    ("beats bit-reversed", "weights = [1 << i for i in range(64)]", "weights = [1 << (63 - i) for i in range(64)]"),
    ("count of 2048 rejected", "if count == 0 or count > MAX_CIRCULANTS:", "if count == 0 or count >= MAX_CIRCULANTS:"),
    ("nine circulants allowed", "if len(columns) == MAX_LAYER_DEGREE:", "if len(columns) > MAX_LAYER_DEGREE:"),
    ("shift of Z allowed", "if shift >= lanes:", "if shift > lanes:"),
    ("449th mark allowed", "if mark and layer == LAYERS:", "if False:"),
    ("final mark not checked", "if final and (not mark or layer != LAYERS - 1):", "if final and layer != LAYERS - 1:"),
    ("highest code wins", "return min(codes), layer", "return max(codes), layer"),
    ("layer counted after the mark", "            layer += 1\n            columns = set()\n",
     "            layer += 1\n            columns = set()\n            layer += index == 0\n"),
    ("decisions kept on error", "beats = [0] * lanes\n", "beats = [1] * lanes\n"),
    ("iterations reported on error", '"iterations": 0}', '"iterations": iterations}'),
    ("status layer field at bit 31", 'word |= result["layer"] << 32', 'word |= result["layer"] << 31'),
    ("norm of the samples", 'def front_end_llr(samples, coeffs, gain, norm_of="coeffs"):',
     'def front_end_llr(samples, coeffs, gain, norm_of="samples"):'),
    ("frame norm of the samples", 'def front_end(samples, coeffs, gain, syndrome, lanes, norm_of="coeffs"):',
     'def front_end(samples, coeffs, gain, syndrome, lanes, norm_of="samples"):'),
    ("D not capped at 65535", "return np.where(gain >= norm, 65535, quotient)", "return quotient"),
]

# WRONG FAR END
CASE_MUTANTS = [
    ("gain in nats", "2.0 ** 11 * k", "2.0 ** 9 * k"),
    ("noise variance from amplitude dB", "10.0 ** (-snr_db / 10.0)", "10.0 ** (-snr_db / 20.0)"),
    ("coefficients rounded toward zero", "rounded = np.sign(exact) * np.floor(np.abs(exact) + 0.5)",
     "rounded = np.trunc(exact)"),
    ("coefficients clipped at -2048", "np.clip(rounded, -2047, 2047)", "np.clip(rounded, -2048, 2047)"),
    ("coefficients K y^-1 u", "exact = k * octonion_float(u, conjugate)", "exact = k * octonion_float(conjugate, u)"),
    ("coefficients K u conj(y)", " / np.sum(y * y, axis=1, keepdims=True)\n", "\n"),
]

# RTL WIDTHS SEEN BY THE MODEL TESTS
RTL_MUTANTS = [
    ("fe_scale.sv", "scaled product 36 bits", "logic [41:0]       total;", "logic [35:0]       total;"),
    ("fe_scale.sv", "rounded LLR 12 bits", "logic [17:0]       rounded;", "logic [11:0]       rounded;"),
    ("fe_scale.sv", "factor 15 bits", "input  logic [15:0]        factor,", "input  logic [14:0]        factor,"),
    ("fe_oct.sv", "octonion product 26 bits", "output logic signed [26:0] product", "output logic signed [25:0] product"),
    ("reg_file.sv", "gain reset 0x0100", "GAIN_RESET         = 16'h0e3e;", "GAIN_RESET         = 16'h0100;"),
]

CYCLE_MUTANTS = [
    ("last edge written a cycle late", "last.data = layer.ready + 1", "last.data = layer.ready + 2"),
    ("backward pass one edge a cycle", "layer.next_ready = cycle + 2", "layer.next_ready = cycle + 1"),
    ("extrinsic result a cycle early", "edge.data = cycle + 3", "edge.data = cycle + 2"),
    ("stack rule on the previous layer", "older = layers[circulant.layer - halves]",
     "older = layers[circulant.layer - halves + 1]"),
    ("writes ignore bank reads", "if edge.column % 2 == bank_read:", "if False:"),
    ("no bypass while waiting", "waiting.word = max(waiting.post_read + 1, waiting.writer.data)",
     "waiting.word = max(waiting.post_read + 1, waiting.writer.data + 2)"),
    ("no first-write priority", "key=lambda edge: (not edge.last, edge.data, edge.number)",
     "key=lambda edge: (edge.data, edge.number)"),
    ("scoreboard ignores its own layer", "if writer is not None and (writer.issue is None or writer.issue >= cycle):",
     "if writer is not None and writer.layer != circulant.layer and (writer.issue is None or writer.issue >= cycle):"),
    ("best return reported", "worst_layer = max(result[\"returns\"], key=result[\"returns\"].get)",
     "worst_layer = min(result[\"returns\"], key=result[\"returns\"].get)"),
]

MUTANTS = [("ldpc_model.py",) + mutant for mutant in MODEL_MUTANTS] + \
          [("gen_cases.py",) + mutant for mutant in CASE_MUTANTS] + \
          [("rtl/" + name,) + tuple(mutant) for name, *mutant in RTL_MUTANTS] + \
          [("cycle_model.py",) + mutant for mutant in CYCLE_MUTANTS]
SOURCES = ("ldpc_model.py", "gen_cases.py", "cycle_model.py")
RTL = os.path.join(HERE, "..", "rtl")
TESTS = ("test_model.py", "test_cycle_model.py")


def run_tests(directory, rtl=RTL):
    environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1", MKL_NUM_THREADS="1",
                       LDPC_DEC_RTL=os.path.abspath(rtl))
    failed, names, code = set(), set(), 0
    for test in TESTS:
        process = subprocess.run([sys.executable, test, "-v"], cwd=directory, env=environment,
                                 capture_output=True, text=True, timeout=600)
        code |= process.returncode
        for line in process.stderr.splitlines():
            match = re.match(r"(test_\w+) \(\S+\) \.\.\. (FAIL|ERROR)", line)
            if match:
                failed.add(match.group(1))
        names |= set(re.findall(r"^(test_\w+) \(", process.stderr, re.MULTILINE))
    return code, failed, names


def main():
    parser = argparse.ArgumentParser(description="run the model's unit tests on deliberately wrong models")
    parser.add_argument("--work", default=os.path.join(HERE, "..", "build", "model", "mutants"))
    arguments = parser.parse_args()

    sources = {name: open(os.path.join(HERE, name)).read() for name in SOURCES}
    for target in sorted({mutant[0] for mutant in MUTANTS if mutant[0].startswith("rtl/")}):
        sources[target] = open(os.path.join(RTL, os.path.basename(target))).read()
    code, failed, names = run_tests(HERE)
    if code != 0 or failed or not names:
        print("unit tests fail on the model itself")
        return 1

    # each test must fail on at least one mutant, each mutant must fail a test
    caught = {name: [] for name in names}
    escaped = []
    for number, (target, label, old, new) in enumerate(MUTANTS):
        if sources[target].count(old) != 1:
            print(f"mutant {number} ({label}): pattern found {sources[target].count(old)} times in {target}")
            return 1
        directory = os.path.join(arguments.work, f"m{number:02d}")
        os.makedirs(directory, exist_ok=True)
        rtl = RTL
        if target.startswith("rtl/"):
            # the tests read a damaged copy of the whole RTL folder
            rtl = os.path.join(directory, "rtl")
            shutil.copytree(RTL, rtl, dirs_exist_ok=True)
        for name, text in sources.items():
            if name.startswith("rtl/") and rtl == RTL:
                continue
            with open(os.path.join(directory, name), "w") as handle:
                handle.write(text.replace(old, new) if name == target else text)
        for test in TESTS:
            shutil.copy(os.path.join(HERE, test), directory)
        code, failed, _ = run_tests(directory, rtl)
        print(f"{number:2d} {label:34s} {len(failed):2d} failing  {' '.join(sorted(failed))}")
        if code == 0:
            escaped.append(label)
        for name in failed:
            caught.setdefault(name, []).append(number)

    never = sorted(name for name, numbers in caught.items() if not numbers)
    print(f"{len(MUTANTS)} mutants, {len(MUTANTS) - len(escaped)} caught; {len(names)} tests, {len(names) - len(never)} seen to fail")
    for label in escaped:
        print(f"mutant not caught: {label}")
    for name in never:
        print(f"test never failed: {name}")
    return 1 if escaped or never else 0


if __name__ == "__main__":
    sys.exit(main())
