#!/bin/bash
# Build the dec_core unit bench for each LANES value and run every case.
set -u
cd "$(dirname "$0")/../.."
export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

out=build/dec/unit
lanes_list=${LANES_LIST:-"24 32"}
iterations=${ITERATIONS:-3}
mkdir -p "$out"

sources="tb/unit/dec_core_tb.sv rtl/dec_core.sv rtl/dec_ctrl.sv rtl/lane.sv rtl/shifter.sv rtl/box_plus.sv
  rtl/msg_mem.sv rtl/post_mem.sv rtl/deg1_mem.sv rtl/clock_gate.sv
  models/ICGx1_ASAP7_75t_R.sv models/fakeram7_2048x39.sv models/fakeram7_64x256.sv models/fakeram7_256x256.sv"

case_lanes=$(head -1 tests/cases/README | sed 's/.*= *//')
passed=0
failed=0
failures=""

run_case() {
  local lanes=$1 name=$2
  shift 2
  local dir=$out/z$lanes/$name
  if ! python3 tb/unit/dec_core_gen.py --lanes "$lanes" --out "$dir" "$@" > "$dir.gen.log" 2>&1; then
    failed=$((failed + 1))
    failures="$failures z$lanes/$name(generator)"
    return
  fi
  "$out/z$lanes/obj/sim" +case="$dir" > "$dir.log" 2>&1
  if grep -q "^PASS" "$dir.log" && ! grep -q "%Error" "$dir.log"; then
    passed=$((passed + 1))
    echo "PASS z$lanes $name $(grep -h 'iteration_cycles' "$dir.log" | tail -1 | sed 's/FIGURE //')"
  else
    failed=$((failed + 1))
    failures="$failures z$lanes/$name"
    echo "FAIL z$lanes $name"
    grep -E "ERROR|%Error" "$dir.log" | head -5
  fi
}

# BOX-PLUS, EVERY OPERAND PAIR
mkdir -p "$out/boxplus"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dec_core_boxplus_tb \
    -Mdir "$out/boxplus/obj" -o sim tb/unit/dec_core_boxplus_tb.sv rtl/box_plus.sv > "$out/boxplus/build.log" 2>&1 \
    && "$out/boxplus/obj/sim" > "$out/boxplus/out.txt" 2>&1 \
    && python3 tb/unit/dec_core_boxplus_check.py "$out/boxplus/out.txt"; then
  passed=$((passed + 1))
  echo "PASS boxplus"
else
  failed=$((failed + 1))
  failures="$failures boxplus"
  echo "FAIL boxplus"
fi

for lanes in $lanes_list; do
  mkdir -p "$out/z$lanes"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -GLANES="$lanes" \
      --top-module dec_core_tb -Mdir "$out/z$lanes/obj" -o sim -j 3 $sources > "$out/z$lanes/build.log" 2>&1; then
    echo "FAIL z$lanes build"
    tail -20 "$out/z$lanes/build.log"
    failed=$((failed + 1))
    continue
  fi

  # REGULAR TABLES
  run_case "$lanes" code --case code --iterations "$iterations" --ready 20
  run_case "$lanes" stack --case stack --iterations "$iterations" --ready 0
  run_case "$lanes" stack2 --case stack2 --iterations "$iterations" --ready 50
  run_case "$lanes" random --case random --iterations "$iterations" --seed 7
  run_case "$lanes" shared_first --case shared_first --iterations "$iterations"
  run_case "$lanes" shared_second --case shared_second --iterations "$iterations" --ready 30
  if [ "$lanes" = "$case_lanes" ]; then
    run_case "$lanes" frame0_i5 --case code --frame frame0 --iterations 5
    run_case "$lanes" weak0_i5 --case code --frame weak0 --iterations 5
  fi

  # TABLE ERRORS
  for name in error1 error2 error4_count error4_extra error4_short error4_final; do
    run_case "$lanes" "$name" --case "$name" --iterations 2 --ready 40
  done
  if [ "$lanes" = "$case_lanes" ]; then
    for name in $(ls tests/cases | sed -n 's/^\(err_[a-z0-9]*\)\.table\.hex$/\1/p'); do
      run_case "$lanes" "$name" --case "$name" --iterations 2
    done
  fi
  if [ "$lanes" != 32 ]; then
    run_case "$lanes" error3 --case error3 --iterations 2
  fi
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
