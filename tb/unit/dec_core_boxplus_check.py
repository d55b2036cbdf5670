#!/usr/bin/env python3
"""Compare the box-plus bench output with the model's table; prints one closing line."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ldpc_model as model  # noqa: E402

pairs = 0
wrong = 0
for line in open(sys.argv[1]):
    fields = line.split()
    if len(fields) != 4 or not fields[0].lstrip("-").isdigit():
        continue
    a, b, wide, narrow = map(int, fields)
    expected = int(model.boxplus(a, b))
    pairs += 1
    if wide != expected or (abs(a) <= 31 and narrow != expected):
        wrong += 1
        if wrong <= 5:
            print("box-plus {} {}: {} and {}, model {}".format(a, b, wide, narrow, expected))
print("box-plus: {} pairs, {} wrong".format(pairs, wrong))
sys.exit(1 if wrong or pairs != 255 * 255 else 0)
