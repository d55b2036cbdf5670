#!/bin/bash
# Damages a copy of the hand-off views, or the DEF that the GDS is streamed from, and
# expects the merge or the view check to fail and name the fault.
handoff=$1
folder=$2
design=ldpc_dec
python=${PYTHON_EXE:-python3}
shopt -s nullglob
rm -rf "$folder"
mkdir -p "$folder"
failed=0
passed=0

expect() {
    local fault=$1 text=$2 status=$3 log=$4
    if [ "$status" -ne 0 ] && grep -q -- "$text" "$log"; then
        echo "caught  $fault: $(grep -m1 -- "$text" "$log" | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "MISSED  $fault (exit $status), see $log"
        failed=$((failed + 1))
    fi
}

merge() {
    local fault=$1 text=$2
    shift 2
    "$python" scripts/gds_merge.py "$@" "$folder/$fault.gds" > "$folder/$fault.log" 2>&1
    local status=$?
    if [ -e "$folder/$fault.gds" ]; then
        echo "MISSED  $fault: a GDS was written"
        failed=$((failed + 1))
        return
    fi
    expect "$fault" "$text" $status "$folder/$fault.log"
}

views() {
    local fault=$1 text=$2
    "$python" scripts/check_views.py "$folder/$fault" $design > "$folder/$fault.log" 2>&1
    expect "$fault" "$text" $? "$folder/$fault.log"
}

# Links to every view but the damaged one, which is written afresh.
copy_views() {
    local fault=$1 damaged=$2
    mkdir -p "$folder/$fault"
    for view in "$handoff"/$design.* "$handoff"/${design}_*.*; do
        [ "$(basename "$view")" = "$damaged" ] || ln -s "$(realpath "$view")" "$folder/$fault/"
    done
}

if [ ! -s "$handoff/$design.def" ]; then
    echo "check_views: no $handoff/$design.def to damage"
    exit 1
fi

# MERGE
# A component whose master has neither LEF nor layout.
sed '0,/ INVx1_ASAP7_75t_L + /s// INVx1_ASAP7_75t_Q + /' "$handoff/$design.def" > "$folder/unknown_master.def"
merge unknown_master "master INVx1_ASAP7_75t_Q has no layout" "$folder/unknown_master.def"

# The SRAMs have LEF and no layout: with no black boxes allowed they must stop the merge.
merge no_black_box "master fakeram7_2048x39 has no layout" "$handoff/$design.def" --black-box ''

# A via that the wiring names but neither the DEF nor the technology LEF defines, as
# when the LEF is not found.
sed '0,/) VIA23_1_3_36_36$/s//) VIA23_UNDEFINED/' "$handoff/$design.def" > "$folder/lost_via.def"
merge lost_via "via VIA23_UNDEFINED (1 uses) has no geometry" "$folder/lost_via.def"

# A kit that is not where FLOW_HOME points.
FLOW_HOME=$folder/no_kit "$python" scripts/gds_merge.py "$handoff/$design.def" "$folder/no_kit.gds" > "$folder/no_kit.log" 2>&1
expect no_kit "kit file .* does not exist" $? "$folder/no_kit.log"

# VIEWS
copy_views empty_lef $design.lef
: > "$folder/empty_lef/$design.lef"
views empty_lef "$design.lef is empty"

copy_views missing_lib ${design}_ff.lib
views missing_lib "${design}_ff.lib was not written"

# A DEF whose die reaches 1.08 um further east than the layout streamed from it.
copy_views wider_die $design.def
awk '/^DIEAREA/ { east = 0; for (i = 1; i <= NF; i++) if ($i == "(" && $(i + 1) > east) east = $(i + 1)
    for (i = 1; i <= NF; i++) if ($(i - 1) == "(" && $i == east) $i = east + 1080 } { print }' \
    "$handoff/$design.def" > "$folder/wider_die/$design.def"
views wider_die "top cell spans"

copy_views no_supply_pins $design.lef
sed '/^  PIN VDD$/,/^  END VDD$/s/LAYER M9 ;/LAYER M8 ;/' "$handoff/$design.lef" > "$folder/no_supply_pins/$design.lef"
views no_supply_pins "has no POWER pin VDD on M9"

# ABSTRACT
# clk moved 1 um into the die, off the south edge.
copy_views pin_off_edge $design.lef
awk '/^  PIN clk$/ { pin = 1 } pin && /^ *RECT / { $3 += 1; $5 += 1; pin = 0; $0 = "        " $0 } { print }' \
    "$handoff/$design.lef" > "$folder/pin_off_edge/$design.lef"
views pin_off_edge "pin clk M5 .* does not lie on the die edge"

copy_views pin_layer $design.lef
sed '/^  PIN clk$/,/^  END clk$/s/LAYER M5 ;/LAYER M4 ;/' "$handoff/$design.lef" > "$folder/pin_layer/$design.lef"
views pin_layer "pin clk is on M4, the horizontal edges take M5"

# The notch obstructed on M5, as write_abstract_lef leaves it.
copy_views notch_obstructed $design.lef
awk '/^  OBS$/ { obs = 1 } obs && /^    LAYER M5 ;$/ { print; print "     RECT  182.412 142.29 356.184 275.94 ;"; next } { print }' \
    "$handoff/$design.lef" > "$folder/notch_obstructed/$design.lef"
views notch_obstructed "obstructs the notch on M5"

# The west arm's obstruction dropped on M7.
copy_views arm_open $design.lef
awk '/^  OBS$/ { obs = 1 } obs && /^    LAYER/ { layer = $2 } obs && layer == "M7" && /RECT  0 142.29 / { next } { print }' \
    "$handoff/$design.lef" > "$folder/arm_open/$design.lef"
views arm_open "leaves part of the L unobstructed on M7"

# NETLISTS
copy_views no_taps $design.v
grep -v '^ TAPCELL_' "$handoff/$design.v" > "$folder/no_taps/$design.v"
views no_taps "$design.v differs from the DEF in 1 masters, such as TAPCELL_ASAP7_75t_L"

copy_views filler_in_sim ${design}_sim.v
sed 's/^endmodule$/ FILLER_ASAP7_75t_R FILLER_EXTRA ();\n&/' "$handoff/${design}_sim.v" > "$folder/filler_in_sim/${design}_sim.v"
views filler_in_sim "${design}_sim.v has physical-only cells"

# CONSTRAINTS
copy_views no_shift_sdc ${design}_shift.sdc
views no_shift_sdc "${design}_shift.sdc was not written"

copy_views shift_as_func ${design}_shift.sdc
ln -s "$(realpath "$handoff/${design}_func.sdc")" "$folder/shift_as_func/${design}_shift.sdc"
views shift_as_func "${design}_shift.sdc has clk at 1000.0000 ps"

echo "$passed caught, $failed missed"
[ $failed -eq 0 ]
