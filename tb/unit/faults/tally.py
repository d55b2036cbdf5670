# Tally the front-end ERROR lines of a bench log by the boundary kind of their vector.
import collections
import re
import sys

log, boundaries = sys.argv[1], sys.argv[2]
kinds = {}
for line in open(boundaries):
    frame, vector, kind = line.split(" ", 2)
    kinds[(int(frame), int(vector))] = kind.strip()
tally = collections.Counter()
for line in open(log):
    match = re.match(r"ERROR (.+) of frame (\d+) vector (\d+) component", line)
    if match:
        tally[(match.group(1), kinds.get((int(match.group(2)), int(match.group(3))), "random vector"))] += 1
for (check, kind), count in sorted(tally.items()):
    print(f"    {check} at {kind}: {count}")
