#!/bin/bash
# Runs each check on the database damaged for it and expects a failure naming the fault.
placed=$1
folder=$2
mkdir -p "$folder"
failed=0
passed=0
expect() {
    local check=$1 fault=$2 text=$3 mode=${4:-impl}
    local log=$folder/$fault.$check.log
    FLOW_FAULT=$fault FLOW_FAULT_DIR=$folder CHECK_DB=$placed \
        openroad -no_init -no_splash -exit scripts/flow_faults.tcl > "$folder/$fault.make.log" 2>&1
    if [ ! -f "$folder/$fault.odb" ]; then
        echo "FAULT $fault: database missing"
        failed=$((failed + 1))
        return
    fi
    CHECK_MODE=$mode CHECK_DB=$folder/$fault.odb openroad -no_init -no_splash -exit scripts/$check.tcl > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -- "$text" "$log"; then
        echo "caught  $fault by $check: $(grep -m1 -- "$text" "$log" | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "MISSED  $fault by $check (exit $status), see $log"
        failed=$((failed + 1))
    fi
}
expect check_floorplan flipped_macro "faces R0, planned MY"
expect check_floorplan pin_on_wrong_edge "s_smp_tdata\[0\] is on 'south', planned west"
expect check_floorplan pin_above_m7 "has a shape on M8"
expect check_floorplan cell_in_notch "lies in the notch"
expect check_slices register_out_of_band "band 3 is"
expect check_slvt slvt_heavy "SLVT share"
expect check_scan broken_chain "forks or breaks"
expect check_scan ungated_scan_out "without the AND gate on scan_en"
expect check_placed open_supply "is not on VDD"
expect check_floorplan cells_removed "placed utilization"

# A constraint that names a missing port, read by check_placed in place of the real SDC.
sed 's/^set_load 4.0 \[all_outputs\]$/&\nset_load 4.0 [get_ports m_dec_tstrb]/' constraints/ldpc_dec.sdc > "$folder/unmatched.sdc"
cp "$placed" "$folder/unmatched_sdc.odb"
CHECK_SDC=$folder/unmatched.sdc CHECK_MODE=func CHECK_DB=$folder/unmatched_sdc.odb \
    openroad -no_init -no_splash -exit scripts/check_placed.tcl > "$folder/unmatched_sdc.check_placed.log" 2>&1
if [ $? -ne 0 ] && grep -q "not found" "$folder/unmatched_sdc.check_placed.log"; then
    echo "caught  unmatched_sdc by check_placed: $(grep -m1 "not found" "$folder/unmatched_sdc.check_placed.log" | sed 's/^ *//')"
    passed=$((passed + 1))
else
    echo "MISSED  unmatched_sdc by check_placed"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
