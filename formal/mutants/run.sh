#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")"

job=$1
limit=$2
mutant=${3:-}
sby_file=${SBY_FILE:-$job.sby}
out=../../build/formal/$job
mkdir -p "$out"

# MUTATED COPY AND STATE PAIRS
if [ -n "$mutant" ]; then
    if ! python3 prepare.py "$mutant" --sby "$sby_file" --out "$out" > "$out/prepare.log" 2>&1; then
        echo "$job: failed, mutant not prepared ($out/prepare.log)"
        exit 1
    fi
fi

# FLOPS THE MUTATION CHANGES
# A job may name such flops in <job>.differ (or DIFFER_FILE), one name a line as in
# state_pairs.txt. Their pairs still start equal, but their tied comparison takes the gold flop
# on both sides.
differ_file=${DIFFER_FILE:-$job.differ}
if [ -n "$mutant" ] && [ -f "$differ_file" ]; then
    awk -v list="$differ_file" '
        BEGIN { while ((getline name < list) > 0) if (name != "") differ[name] = 1 }
        $1 == "connect" && $3 ~ /^u_state_equal\.gate_tied\[/ {
            name = substr($4, 7)
            sub(/\[[0-9]+\]$/, "", name)
            if (name in differ) { sub(/^\\gate\./, "\\gold.", $4); count++ }
        }
        { print }
        END { print count + 0 > "/dev/stderr" }' "$out/state_equal.ys" > "$out/state_equal.tmp" 2> "$out/differ.log"
    if [ ! -s "$out/state_equal.tmp" ] || [ "$(cat "$out/differ.log")" = "0" ]; then
        echo "$job: failed, no tied pair of $differ_file found in $out/state_equal.ys"
        exit 1
    fi
    mv "$out/state_equal.tmp" "$out/state_equal.ys"
fi

# PROOF
start=$(date +%s)
timeout "$limit" sby -f -d "$out/job" "$sby_file" > "$out/sby.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# A pairing that yosys turned into x would leave the start states unconstrained.
if [ -n "$mutant" ] && grep -q "connect .u_state_equal\.g.* [0-9]*'x" "$out/job/model/design.il" 2>/dev/null; then
    echo "$job: failed, state pairing lost in $out/job/model/design.il"
    exit 1
fi

# An opt pass ahead of the pairing folds the undriven comparison in state_equal to a constant.
if [ -n "$mutant" ] && [ "$code" -eq 0 ] && [ ! -f "$out/job/model/design_prep.il" ]; then
    echo "$job: failed, no design_prep.il to check the start-state assumption"
    exit 1
fi
if [ -n "$mutant" ] && grep -A3 '^  attribute .src "state_equal\.sv' "$out/job/model/design_prep.il" 2>/dev/null \
        | grep -A1 'cell .assume' | grep -q "connect .A 1'1"; then
    echo "$job: failed, start-state assumption folded to a constant in $out/job/model/design_prep.il"
    exit 1
fi

done_line=$(grep -E "DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)" "$out/sby.log" | tail -1)
trace=$(grep -oE "counterexample trace[^:]*: [^ ]+" "$out/sby.log" | head -1 | sed 's/.*: //')
failed=$(grep -oE "failed assertion [^ ]+ at [^ ]+" "$out/sby.log" | head -1)
if [ "$code" -eq 124 ]; then
    echo "$job: undecided, timed out after ${limit}s"
    exit 1
elif [ "$code" -eq 0 ] && [[ "$done_line" == *"DONE (PASS, rc=0)"* ]]; then
    echo "$job: proved in ${seconds}s"
    exit 0
elif [[ "$done_line" == *"UNKNOWN"* ]]; then
    echo "$job: undecided after ${seconds}s, induction failed (${failed:-assertion}, ${trace:-no trace written})"
    exit 1
elif [[ "$done_line" == *"FAIL"* ]] || { [ -n "$failed" ] && [ -n "$trace" ]; }; then
    echo "$job: failed with a counterexample in ${seconds}s (${failed:-assertion}, ${trace:-no trace written})"
    exit 2
elif grep -q "returned FAIL" "$out/sby.log"; then
    echo "$job: failed, engine found a counterexample but wrote no trace (${seconds}s)"
    exit 2
else
    echo "$job: undecided after ${seconds}s (${done_line:-no status from sby})"
    exit 1
fi
