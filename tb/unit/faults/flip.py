# Flip one expected value at every boundary vector of a top_gen.py folder; write the ERROR
# prefixes that the bench must print.
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "unit"))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ldpc_model as model
import top_gen

source, target, lanes = sys.argv[1], sys.argv[2], int(sys.argv[3])
vectors = 64 * lanes


def read(name):
    with open(os.path.join(source, name)) as handle:
        return [int(line, 16) for line in handle]


def fields(word):
    values = [(word >> (12 * k)) & 0xFFF for k in range(8)]
    return [v - 4096 if v & 0x800 else v for v in values]


files = {name: read(name + ".hex") for name in ("factor", "llr", "product", "post", "deg1", "beats_model",
                                                 "smp", "coef", "syn", "deg1syn", "beats_channel", "table",
                                                 "frame")}
gains = files["frame"][3:6]
samples = np.array([fields(w) for w in files["smp"]])
coeffs = np.array([fields(w & ((1 << 96) - 1)) for w in files["coef"]])
expect = []
for line in open(os.path.join(source, "boundaries.txt")):
    frame, vector, kind = line.split(" ", 2)
    frame, vector, kind = int(frame), int(vector), kind.strip()
    gain = gains[frame]
    index = frame * vectors + vector
    q, c = samples[index], coeffs[index]
    norm = int(np.sum(c * c))
    divisor = int(model.scale_divisor(norm, gain))
    product = model.octonion_product(c, q)
    scaled = product * divisor
    raw = model.front_end_llr(q[None], c[None], gain)[0]
    step = 1 << 23
    if kind in ("blank", "zero", "at gain", "above gain", "two above gain", "saturated", "extreme"):
        files["factor"][index] ^= 1
        expect.append(f"ERROR factor D of frame {frame} vector {vector} component 0:")
        continue
    if kind == "largest":
        hit = np.abs(scaled) == 2048 * int(top_gen.largest_magnitudes(gain).sum()) * 65535
    elif kind == "step -1":
        hit = scaled == -step
    elif kind == "step +1":
        hit = scaled == step
    elif kind == "step 0 below -1":
        hit = (scaled < 0) & (-scaled < step) & (-scaled >= step - divisor)
    elif kind == "step 0 below +1":
        hit = (scaled > 0) & (scaled < step) & (scaled >= step - divisor)
    else:
        hit = raw == int(kind.split()[1])
    component = int(np.flatnonzero(hit)[0])
    files["llr"][8 * index + component] ^= 1
    expect.append(f"ERROR LLR of frame {frame} vector {vector} component {component}:")

# one product, one posterior word, one degree-one word and one decision beat of later frames
files["product"][8 * (2 * vectors + 5) + 3] ^= 1
expect.append("ERROR product p of frame 2 vector 5 component 3:")
files["post"][64 * 2 + 7] ^= 1
expect.append("ERROR posterior word 7 of frame 2")
files["deg1"][224 * 1 + 9] ^= 1
expect.append("ERROR degree-one word 9 of frame 1")
files["beats_model"][2 * lanes + 4] ^= 1
expect.append(f"ERROR decision beat {2 * lanes + 4} got")

os.makedirs(target, exist_ok=True)
widths = {"smp": 96, "coef": 128, "syn": 128, "post": 8 * lanes, "deg1": 512, "deg1syn": 512, "beats_model": 64,
          "beats_channel": 64, "factor": 16, "product": 27, "llr": 8, "table": 12, "frame": 32}
for name, values in files.items():
    top_gen.hex_lines(os.path.join(target, name + ".hex"), values, widths[name])
with open(os.path.join(target, "expect.txt"), "w") as handle:
    handle.write("".join(line + "\n" for line in expect))
print(f"{len(expect)} expected values flipped")
