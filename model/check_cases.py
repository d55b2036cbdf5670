import argparse
import glob
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import ldpc_model as model

HERE = os.path.dirname(os.path.abspath(__file__))


def words(path):
    return [int(line, 16) for line in open(path).read().split()]


def signed12(word, count):
    values = [(word >> (12 * k)) & 0xFFF for k in range(count)]
    return [value - 4096 if value & 0x800 else value for value in values]


def main():
    parser = argparse.ArgumentParser(description="decode tests/cases from its own files and compare with the expected files")
    parser.add_argument("--cases", default=os.path.join(HERE, "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=gen_cases.LANES)
    arguments = parser.parse_args()
    cases, lanes = arguments.cases, arguments.lanes
    gains = {"": words(os.path.join(cases, "gain.hex"))[0], ".g2": words(os.path.join(cases, "gain2.hex"))[0]}
    checked, failed = 0, []
    reached = {}

    # DECISIONS
    for path in sorted(glob.glob(os.path.join(cases, "*.dec.hex"))):
        match = re.match(r"(\w+)\.i(\d+)(\.g2)?\.dec\.hex", os.path.basename(path))
        name, iterations, gain = match.group(1), int(match.group(2)), match.group(3) or ""
        table = "small" if name.startswith(("s", "edge")) else "code"
        table_words = words(os.path.join(cases, f"{table}.table.hex"))
        count = words(os.path.join(cases, f"{table}.count.hex"))[0]
        syndrome_words = words(os.path.join(cases, f"{name}.syndrome.hex"))
        syndrome = [(beat >> bit) & 1 for beat in syndrome_words for bit in range(128)]
        samples = np.array([signed12(word, 8) for word in words(os.path.join(cases, f"{name}.samples.hex"))])
        coeff_words = words(os.path.join(cases, f"{name}.coeffs.hex"))
        coeffs = np.array([signed12(word, 8) for word in coeff_words])
        if len(table_words) != 2048 or len(syndrome_words) != 7 * lanes // 2 or len(samples) != 64 * lanes \
                or any(word >> 96 for word in coeff_words):
            failed.append(f"{os.path.basename(path)}: input files of the wrong size")
            continue
        result = model.run_frame(table_words, count, samples, coeffs, syndrome, gains[gain], iterations, lanes)
        if name.startswith("edge") and name not in reached:
            # the edge frame must reach every boundary of the front end
            reached[name] = gen_cases.edge_reach(samples, coeffs, gains[gain], lanes)
            for label, number in reached[name].items():
                print(f"{name} {label}: {number}")
                if not number:
                    failed.append(f"{name}: never reaches {label}")
            checked += 1
        if result["beats"] != words(path):
            failed.append(f"{os.path.basename(path)}: decisions differ from the model")
        checked += 1

    # TABLE ERRORS
    for path in sorted(glob.glob(os.path.join(cases, "*.expect.hex"))):
        name = os.path.basename(path)[: -len(".expect.hex")]
        table_words = words(os.path.join(cases, f"{name}.table.hex"))
        count = words(os.path.join(cases, f"{name}.count.hex"))[0]
        expect = words(path)[0]
        if model.check_table(table_words, count, lanes) != (expect >> 12, expect & 0x1FF):
            failed.append(f"{name}: table check differs from {expect:04x}")
        checked += 1

    for line in failed:
        print("FAIL " + line)
    print(f"{checked - len(failed)} passed, {len(failed)} failed")
    if not reached:
        print("FAIL no edge frame found")
        return 1
    return 1 if failed or not checked else 0


if __name__ == "__main__":
    sys.exit(main())
