#!/bin/bash
# Each new check of the front-end and register benches, seen to fail on a bad input.
# Run from the project root: bash tb/unit/faults/run.sh
set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
scripts=tb/unit/faults
demo=build/unit_faults
mkdir -p $demo
lanes=24
verilate="verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH"
results=()

record() {   # name, status
  results+=("$1: $2")
  echo "== $1: $2"
}

expect_fail() {   # name, log, pattern...
  local name=$1 log=$2
  shift 2
  local status="caught"
  grep -q '^FAIL' "$log" || status="NOT CAUGHT (no FAIL line)"
  for pattern in "$@"; do
    grep -q -- "$pattern" "$log" || status="NOT CAUGHT (missing: $pattern)"
  done
  record "$name" "$status"
  grep -E '^(FAIL|front end)' "$log" | head -3
}

build_fe() {   # folder, rtl folder
  mkdir -p "$1"
  $verilate --top-module top_fe_tb -GLANES=$lanes -GDIR="\"$1/z$lanes\"" --Mdir "$1/obj" \
    tb/unit/top_fe_tb.sv $2/*.sv models/*.sv > "$1/build.log" 2>&1 || { echo "build failed: $1"; exit 1; }
}

mutant_rtl() {   # folder, file, python replace old, new
  rm -rf "$1/rtl"
  mkdir -p "$1"
  cp -r rtl "$1/rtl"
  python3 - "$1/rtl/$2" "$3" "$4" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
assert text.count(old) == 1, old
open(path, "w").write(text.replace(old, new))
PY
}

# GOOD BINARY AND VECTORS
python3 tb/unit/top_gen.py --lanes $lanes --seed $lanes --out $demo/good/z$lanes > $demo/good.gen.log || exit 1
build_fe $demo/good rtl
$demo/good/obj/Vtop_fe_tb +full > $demo/good/run.log
grep -q '^PASS' $demo/good/run.log && record "good RTL and vectors" "PASS" || record "good RTL and vectors" "FAIL"

# FLIPPED EXPECTED VALUES, ONE AT EVERY BOUNDARY VECTOR
python3 $scripts/flip.py $demo/good/z$lanes $demo/flip/z$lanes $lanes
$demo/good/obj/Vtop_fe_tb +full +dir=$demo/flip/z$lanes +reports=100000 > $demo/flip/run.log
missing=0
while read -r line; do
  grep -qF -- "$line" $demo/flip/run.log || { echo "not reported: $line"; missing=$((missing + 1)); }
done < $demo/flip/z$lanes/expect.txt
total=$(wc -l < $demo/flip/z$lanes/expect.txt)
if grep -q '^FAIL' $demo/flip/run.log && [ $missing = 0 ]; then
  record "flipped expected values" "caught, $total of $total reported"
else
  record "flipped expected values" "NOT CAUGHT, $missing of $total not reported"
fi

# MODEL MUTANTS
model_mutant() {   # name, old, new
  local folder=$demo/model_$1
  rm -rf $folder
  mkdir -p $folder/tb/unit
  cp -r model $folder/model
  cp tb/unit/top_gen.py $folder/tb/unit/
  python3 - $folder/model/ldpc_model.py "$2" "$3" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
assert text.count(old) == 1, old
open(path, "w").write(text.replace(old, new))
PY
  # The generator writes every file before its reach gate, so the bench runs on them either way.
  python3 $folder/tb/unit/top_gen.py --lanes $lanes --seed $lanes --out $folder/z$lanes > $folder/gen.log 2>&1
  local gate=$?
  [ $gate != 0 ] && echo "    reach gate of the mutant generator: $(tail -1 $folder/gen.log | cut -c1-160)"
  [ -f $folder/z$lanes/boundaries.txt ] || { record "model mutant $1" "NOT CAUGHT (generator crashed)"; return; }
  $demo/good/obj/Vtop_fe_tb +full +dir=$folder/z$lanes +reports=100000 > $folder/run.log
  expect_fail "model mutant $1 (generator exit $gate)" $folder/run.log "ERROR"
  python3 $scripts/tally.py $folder/run.log $folder/z$lanes/boundaries.txt
}

model_mutant blank_d0 "return np.where(gain >= norm, 65535, quotient)" \
  "return np.where(norm == 0, 0, np.where(gain >= norm, 65535, quotient))"
model_mutant at_gain "return np.where(gain >= norm, 65535, quotient)" \
  "return np.where(gain > norm, 65535, quotient)"
model_mutant above_gain "return np.where(gain >= norm, 65535, quotient)" \
  "return np.where(gain + 1 >= norm, 65535, quotient)"
model_mutant narrow_norm "norm = np.sum(source * source, axis=-1)" \
  "norm = np.sum(np.clip(source, -2046, 2046) ** 2, axis=-1)"
model_mutant q_2048 "product = octonion_product(coeffs, samples)" \
  "product = octonion_product(coeffs, np.maximum(samples, -2047))"
model_mutant ties_to_zero "magnitude = (np.abs(x) + (1 << (k - 1))) >> k" \
  "magnitude = (np.abs(x) + (1 << (k - 1)) - 1) >> k"
model_mutant early_step "magnitude = (np.abs(x) + (1 << (k - 1))) >> k" \
  "magnitude = (np.abs(x) + (1 << (k - 1)) + (1 << 15)) >> k"
model_mutant core_clip_asymmetric "core = sat(raw[:core_bits], 8)" "core = np.clip(raw[:core_bits], -128, 127)"
model_mutant degree_one_clip_7 "degree_one = sat(raw[core_bits:], 6)" "degree_one = sat(raw[core_bits:], 7)"

# RTL MUTANTS
mutant_rtl $demo/rtl_gain_reset reg_file.sv "GAIN_RESET         = 16'h0e3e;" "GAIN_RESET         = 16'h0100;"
build_fe $demo/rtl_gain_reset $demo/rtl_gain_reset/rtl
cp -r $demo/good/z$lanes $demo/rtl_gain_reset/
$demo/rtl_gain_reset/obj/Vtop_fe_tb +full +reports=100000 > $demo/rtl_gain_reset/run.log
expect_fail "RTL NOISE_GAIN reset 0x0100, top_fe" $demo/rtl_gain_reset/run.log \
  "ERROR read 0003: got 00000100, want 00000e3e" "ERROR factor D of frame 0"
python3 $scripts/tally.py $demo/rtl_gain_reset/run.log $demo/good/z$lanes/boundaries.txt | grep -v "random vector" | head -12
grep -E "^ERROR read" $demo/rtl_gain_reset/run.log
mkdir -p $demo/rtl_gain_reset/reg
$verilate --top-module top_reg_tb -GLANES=$lanes -GREG_HALF=2.5 --Mdir $demo/rtl_gain_reset/reg/obj \
  tb/unit/top_reg_tb.sv $demo/rtl_gain_reset/rtl/*.sv models/*.sv > $demo/rtl_gain_reset/reg/build.log 2>&1
$demo/rtl_gain_reset/reg/obj/Vtop_reg_tb > $demo/rtl_gain_reset/reg/run.log
expect_fail "RTL NOISE_GAIN reset 0x0100, top_reg" $demo/rtl_gain_reset/reg/run.log \
  "ERROR read 0003: got 00000100, want 00000e3e"
echo "    $(grep -c '^ERROR read 0003' $demo/rtl_gain_reset/reg/run.log) reads of 0003 wrong"

mutant_rtl $demo/rtl_unlatched reg_file.sv "      if (frame_start) begin
        frame_iterations <= iterations;
        frame_gain       <= gain;" "      frame_gain <= gain;
      if (frame_start) begin
        frame_iterations <= iterations;"
build_fe $demo/rtl_unlatched $demo/rtl_unlatched/rtl
cp -r $demo/good/z$lanes $demo/rtl_unlatched/
$demo/rtl_unlatched/obj/Vtop_fe_tb +full +reports=100000 > $demo/rtl_unlatched/run.log
grep -m1 "ERROR factor D of frame 0" $demo/rtl_unlatched/run.log
expect_fail "RTL gain not latched at frame start" $demo/rtl_unlatched/run.log "ERROR factor D of frame 0"

mutant_rtl $demo/rtl_core_flag fe_oct.sv "product_core <= token_core[4];" "product_core <= token_core[4] ^ first_half[0];"
build_fe $demo/rtl_core_flag $demo/rtl_core_flag/rtl
cp -r $demo/good/z$lanes $demo/rtl_core_flag/
timeout 300 $demo/rtl_core_flag/obj/Vtop_fe_tb +full > $demo/rtl_core_flag/run.log
expect_fail "RTL core flag" $demo/rtl_core_flag/run.log "ERROR core flag of product" "ERROR core flag of LLR"

# BENCH WHOSE PRODUCT MONITOR STOPS AFTER 100 PRODUCTS
mkdir -p $demo/bench_blind
sed 's/      if (dut.product_valid) begin/      if (dut.product_valid \&\& products < 100) begin/' tb/unit/top_fe_tb.sv \
  > $demo/bench_blind/top_fe_tb.sv
grep -c "products < 100" $demo/bench_blind/top_fe_tb.sv
$verilate --top-module top_fe_tb -GLANES=$lanes -GDIR="\"$demo/good/z$lanes\"" --Mdir $demo/bench_blind/obj \
  $demo/bench_blind/top_fe_tb.sv rtl/*.sv models/*.sv > $demo/bench_blind/build.log 2>&1
$demo/bench_blind/obj/Vtop_fe_tb +full > $demo/bench_blind/run.log
expect_fail "bench product monitor blind after 100" $demo/bench_blind/run.log "ERROR front-end counts"

mutant_rtl $demo/rtl_frame_number reg_file.sv "frame_number <= frame_number + 16'd1;" "frame_number <= frame_number + 16'd2;"
build_fe $demo/rtl_frame_number $demo/rtl_frame_number/rtl
cp -r $demo/good/z$lanes $demo/rtl_frame_number/
$demo/rtl_frame_number/obj/Vtop_fe_tb +full > $demo/rtl_frame_number/run.log
expect_fail "RTL frame number" $demo/rtl_frame_number/run.log "ERROR second status" "ERROR third status"
grep "^ERROR" $demo/rtl_frame_number/run.log

# GENERATOR GATE: A BOUNDARY NOT REACHED
rm -rf $demo/gate
mkdir -p $demo/gate/tb/unit
ln -s $root/model $demo/gate/model
sed 's/"extreme", "largest", "step -1"/"extreme", "step -1"/; s/COMMON_KINDS + \["largest", /COMMON_KINDS + [/' \
  tb/unit/top_gen.py > $demo/gate/tb/unit/top_gen.py
python3 $demo/gate/tb/unit/top_gen.py --lanes $lanes --seed $lanes --out $demo/gate/z$lanes > $demo/gate/gen.log 2>&1
status=$?
tail -1 $demo/gate/gen.log | cut -c1-200
[ $status != 0 ] && grep -q "boundaries not reached: .*the largest" $demo/gate/gen.log \
  && record "top_gen.py without the largest vectors" "caught, exit $status" \
  || record "top_gen.py without the largest vectors" "NOT CAUGHT"

# DEC_CORE_GEN GUARD: GAIN OF ANOTHER CONVENTION
rm -rf $demo/dec_tree
mkdir -p $demo/dec_tree/tests $demo/dec_tree/tb/unit
ln -s $root/model $demo/dec_tree/model
cp tb/unit/dec_core_gen.py $demo/dec_tree/tb/unit/
cp -r tests/cases $demo/dec_tree/tests/cases
echo 0100 > $demo/dec_tree/tests/cases/gain.hex
python3 $demo/dec_tree/tb/unit/dec_core_gen.py --lanes $lanes --case code --frame frame0 --iterations 5 \
  --out $demo/dec_tree/out > $demo/dec_tree/gen.log 2>&1
status=$?
cat $demo/dec_tree/gen.log
[ $status != 0 ] && grep -q "out of the range" $demo/dec_tree/gen.log \
  && record "dec_core_gen.py with NOISE_GAIN 0x0100" "caught, exit $status" \
  || record "dec_core_gen.py with NOISE_GAIN 0x0100" "NOT CAUGHT"

echo
printf '%s\n' "${results[@]}"
! printf '%s\n' "${results[@]}" | grep -q "NOT CAUGHT"
