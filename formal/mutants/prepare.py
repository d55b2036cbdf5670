#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# MUTATIONS
# Each edit names a line of the original file and a text that must occur on it exactly once,
# so a moved or rewritten line stops the job instead of mutating the wrong expression.
MUTANTS = {
    "10": {
        "file": "rtl/fe_norm.sv",
        "module": "fe_norm",
        "edits": [(39, "square_step == 3'd6", "square_step == 3'd7")],
        "differ": ["square_step", "norm"],
    },
    "22": {
        "file": "rtl/frame_seq.sv",
        "module": "frame_seq",
        "edits": [(114, "slot != 4'd15", "{slot[3:1], ~slot[0]} != 4'd15")],
        "differ": ["slot", "slot_run"],
    },
    "90": {
        "file": "rtl/reg_file.sv",
        "module": "reg_file",
        "edits": [(176, "!table_blocked", "!1'b0")],
        "differ": ["table_wait"],
    },
    "103": {
        "file": "rtl/frame_seq.sv",
        "module": "frame_seq",
        "edits": [
            (65, "phase == DECODE;", "phase == DECODE;\n  logic load_start_unused;"),
            (69, "load_start <= 1'b0;", "load_start_unused <= 1'b0;"),
            (71, "load_start <= phase_syndrome & syndrome_done;",
             "load_start_unused <= phase_syndrome & syndrome_done;"),
            (73, "end", "end\n\n  assign load_start = 1'b1;"),
        ],
    },
    "104": {
        "file": "rtl/dec_ctrl.sv",
        "module": "dec_ctrl",
        "edits": [(520, " || rst;", ";")],
        "differ": ["g_ctrl.u_dec_ctrl.msg_indexes", "g_ctrl.u_dec_ctrl.msg_fields", "u_lane.msg_queue"],
    },
    # not equivalent: the slot counter stops at 13, so oct_start never comes
    "fault": {
        "file": "rtl/frame_seq.sv",
        "module": "frame_seq",
        "edits": [(114, "slot != 4'd15", "{slot[3:2], ~slot[1], slot[0]} != 4'd15")],
        "differ": ["slot", "slot_run"],
    },
}


def mutate(mutant, out_dir):
    source = (ROOT / mutant["file"]).read_text().split("\n")
    for number, old, new in mutant["edits"]:
        line = source[number - 1]
        if line.count(old) != 1:
            sys.exit(f"prepare: '{old}' not found exactly once on {mutant['file']}:{number}")
        source[number - 1] = line.replace(old, new) if new or old != line.strip() else ""
    text = "\n".join(source)
    name = mutant["module"]
    text, count = re.subn(rf"^module {name}\b", f"module {name}_mutant", text, flags=re.M)
    if count != 1:
        sys.exit(f"prepare: module {name} not found in {mutant['file']}")
    path = out_dir / f"{name}_mutant.sv"
    path.write_text(text)
    return path


# STATE PAIRING
# The two copies must start from one power-up state. Every flop of the gold copy is paired with
# the flop of the same name in the gate copy, and the pairs are connected to the state_equal
# checker after flattening, which assumes them equal in the first cycle.
def pair_state(sby_file, out_dir, differ):
    script = []
    files = []
    section = None
    reading = True
    for line in Path(sby_file).read_text().split("\n"):
        if line.startswith("["):
            section = line.strip()
            continue
        if section == "[script]" and reading:
            reading = not line.startswith(("script ", "prep", "connect "))
            if reading:
                script.append(line)
        elif section == "[files]" and line.strip():
            files.append(line.split()[-1])
    sby_dir = Path(sby_file).resolve().parent
    listing = out_dir / "state.json"
    reads = []
    for line in script:
        words = []
        for word in line.split():
            candidate = (sby_dir / word)
            if word.endswith(".sv") and candidate.exists():
                word = str(candidate.resolve())
            elif word.endswith(".sv"):
                match = [f for f in files if Path(f).name == word]
                if match:
                    word = str((sby_dir / match[0]).resolve())
            words.append(word)
        reads.append(" ".join(words))
    commands = "; ".join(line for line in reads if line.strip())
    top_name = re.search(r"--top (\S+)", commands).group(1)
    commands += "; hierarchy -top " + top_name + "; proc; flatten; opt_clean; write_json " + str(listing)
    result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("prepare: state listing failed")

    design = json.loads(listing.read_text())
    top = [m for m in design["modules"].values() if m["attributes"].get("top")]
    if len(top) != 1:
        sys.exit("prepare: no single top in the listing")
    module = top[0]
    module_name = [n for n, m in design["modules"].items() if m is module][0]
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index, len(net["bits"]), net.get("offset", 0)))

    state_bits = set()
    for cell in module["cells"].values():
        if re.match(r"\$(a|s|al)?(ff|dff)(sr)?(c)?e?$", cell["type"]):
            state_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))

    # Prefer a wire made of flop outputs only (norm rather than norm_rows).
    def bit_name(bit, prefix):
        candidates = [c for c in names.get(bit, []) if c[0].startswith(prefix)]
        candidates.sort(key=lambda c: (not all(b in state_bits for b in module["netnames"][c[0]]["bits"]),
                                       len(c[0]), c[0]))
        return candidates[0] if candidates else None

    gold = []
    gate = []
    unpaired = []
    unnamed = []
    for cell in module["cells"].values():
        if not re.match(r"\$(a|s|al)?(ff|dff)(sr)?(c)?e?$", cell["type"]):
            continue
        for bit in cell["connections"]["Q"]:
            named = bit_name(bit, "gold.") or bit_name(bit, "gate.")
            if named is None:
                unnamed.extend(n for n in names.get(bit, []) if "gold." in n or "gate." in n)
                continue
            name, index, width, offset = named
            copy, local = name.split(".", 1)
            partner = ("gate." if copy == "gold" else "gold.") + local
            partner_bits = module["netnames"].get(partner, {}).get("bits", [])
            if len(partner_bits) != width or partner_bits[index] not in state_bits:
                unpaired.append(name)
            elif copy == "gold":
                gold.append((name, index + offset, width))
                gate.append((partner, index + offset, width))

    if not gold:
        sys.exit("prepare: no flops of the gold copy found")

    def bit(name, index, width):
        return f"\\{name}[{index}]" if width > 1 else f"\\{name}"

    # Flops outside the differ list must stay equal, which also serves as the induction invariant.
    tied = [n for n, (name, _, _) in enumerate(gold) if name[len("gold."):] not in differ]
    bits = len(gold)
    declarations = f"  logic [{bits - 1}:0] gold;\n  logic [{bits - 1}:0] gate;\n"
    check = "    assert (1'b1);\n"
    if tied:
        declarations += f"  logic [{len(tied) - 1}:0] gold_tied;\n  logic [{len(tied) - 1}:0] gate_tied;\n"
        check = "    assert (gold_tied == gate_tied);\n"
    (out_dir / "state_equal.sv").write_text(
        "module state_equal (\n  input logic clk\n);\n\n"
        + declarations +
        "  logic first = 1'b1;\n\n"
        "  always_ff @(posedge clk) first <= 1'b0;\n\n"
        "  always_comb begin\n"
        "    if (first) assume (gold == gate);\n"
        + check +
        "  end\n\n"
        "endmodule\n")

    def bit(name, index, width):
        return f"\\{name}[{index}]" if width > 1 else f"\\{name}"

    lines = [f"cd {module_name}"]
    for position, (g, t) in enumerate(zip(gold, gate)):
        lines.append(f"connect -set u_state_equal.gold[{position}] {bit(*g)}")
        lines.append(f"connect -set u_state_equal.gate[{position}] {bit(*t)}")
    for position, n in enumerate(tied):
        lines.append(f"connect -set u_state_equal.gold_tied[{position}] {bit(*gold[n])}")
        lines.append(f"connect -set u_state_equal.gate_tied[{position}] {bit(*gate[n])}")
    lines.append("cd ..")
    (out_dir / "state_equal.ys").write_text("\n".join(lines) + "\n")
    (out_dir / "state_pairs.txt").write_text(
        "".join(f"{g[0]}[{g[1]}] {t[0]}[{t[1]}]\n" for g, t in zip(gold, gate))
        + "".join(f"unpaired {name}\n" for name in sorted(set(unpaired) | set(unnamed))))
    return bits, sorted(set(unpaired) | set(unnamed))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--sby", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    path = mutate(MUTANTS[args.mutant], out_dir)
    (out_dir / "state_equal.sv").write_text("module state_equal (input logic clk);\nendmodule\n")
    bits, unpaired = pair_state(args.sby, out_dir, MUTANTS[args.mutant].get("differ", []))
    print(f"prepare: {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}, "
          f"{bits} flop bits paired, {len(unpaired)} unpaired")


if __name__ == "__main__":
    main()
