#!/usr/bin/env bash
# Each own check is run once on a damaged copy of its input and must fail there.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/checks/bad
netlist=${NETLIST:-build/flow/final.v}
odb=${CHECK_ODB:-build/flow/final.odb}
clones=${CHECK_CLONES:-build/flow/clones.rpt}
mkdir -p $build
missed=0

expect_failure() {
    local name=$1
    shift
    if "$@" > $build/$name.log 2>&1; then
        echo "$name: passed on a bad input (MISSED, $build/$name.log)"
        missed=1
    else
        echo "$name: failed on a bad input, as it must ($(grep -m1 -E 'FAIL|ERROR|Error' $build/$name.log))"
    fi
}

for input in $netlist $odb $clones; do
    [[ -f $input ]] || { echo "missing $input"; exit 1; }
done

# scan shift with one flop's scan input cut from the chain
# A spare flop's scan input is on its group's tie net already, so the first other one is cut.
scan_input='\.SI\((?!spare_g\d+_tie_lo\))[^()]*\)'
first_si=$(grep -o -m1 -P "$scan_input" $netlist)
grep -q scan_out_gate_0 $netlist || { echo "no scan_out_gate_0 in $netlist"; exit 1; }
perl -0pe "s/$scan_input/.SI(1'b0)/" $netlist > $build/cut_chain.v
cmp -s $netlist $build/cut_chain.v && { echo "could not cut $first_si"; exit 1; }
expect_failure scan_shift python3 scripts/scan_shift.py --netlist $build/cut_chain.v --build $build/scan_shift

# four-state with one scan_out gate held open
perl -0pe 's/(scan_out_gate_0 \(.*?\.B\()[^()]*\)/${1}1\x27b1)/s' $netlist > $build/open_gate.v
cmp -s $netlist $build/open_gate.v && { echo "could not open scan_out_gate_0"; exit 1; }
expect_failure four_state python3 scripts/four_state.py --netlist $build/open_gate.v --build $build/four_state

# floorplan check against a core sized for 30%
expect_failure floorplan env CHECK_DB=$odb UTILIZATION=0.30 $OPENROAD scripts/check_floorplan.tcl

# floorplan check against its start with one SRAM moved by a site; the comparison itself
# must be the check that fails
env CHECK_DB=$odb MOVED_DB=$build/sram_moved.odb $OPENROAD tests/own_checks/sram_moved.tcl > $build/sram_moved_write.log 2>&1 \
    || { echo "could not write $build/sram_moved.odb"; exit 1; }
expect_failure floorplan_sram_moved env CHECK_DB=$build/sram_moved.odb FLOORPLAN_REFERENCE=$odb $OPENROAD scripts/check_floorplan.tcl
grep -q '^FAIL: SRAM places and M5 and M6 grid' $build/floorplan_sram_moved.log \
    || { echo "floorplan_sram_moved: the comparison with the start did not fail (MISSED)"; missed=1; }

# floorplan check with one spare group removed, and with one spare output driving another
# spare's input. The second copy keeps the function whole, so only the spare lines can see
# it. A database without spare cells gets no copies, and these cases are left out.
spare_reference=${SPARE_REFERENCE:-$odb}
spare_cases=(
    "spare_group_removed:spare cells of [0-9]* groups as in"
    "spare_output_connected:[0-9]* of [0-9]* spare outputs open"
)
for spare_case in "${spare_cases[@]}"; do
    name=${spare_case%%:*}
    line=${spare_case#*:}
    rm -f $build/$name.odb
    env CHECK_DB=$odb DAMAGED_DB=$build/$name.odb $OPENROAD tests/own_checks/$name.tcl > $build/${name}_write.log 2>&1 \
        || { echo "could not write $build/$name.odb"; exit 1; }
    if [[ ! -f $build/$name.odb ]]; then
        grep -q '^no spare cells' $build/${name}_write.log || { echo "$name: no copy and no reason ($build/${name}_write.log)"; exit 1; }
        echo "no spare cells in $odb, spare cases left out"
        break
    fi
    expect_failure floorplan_$name env CHECK_DB=$build/$name.odb SPARE_REFERENCE=$spare_reference $OPENROAD scripts/check_floorplan.tcl
    grep -q "^FAIL: .*$line" $build/floorplan_$name.log \
        || { echo "floorplan_$name: the spare line did not fail (MISSED)"; missed=1; }
done

# SLVT share against a limit of 1%
expect_failure vt_share env CHECK_DB=$odb SLVT_LIMIT=1 $OPENROAD scripts/vt_share.tcl

# clone report with one negative slack, one cut short, and one bit spread wide but not cloned
clone_limits="--span 60 --slack 150"
awk 'NR == 2 { $6 = "-3.0" } { print }' $clones > $build/negative_clones.rpt
expect_failure clones_slack python3 scripts/check_clones.py $build/negative_clones.rpt $clone_limits
head -n 3 $clones > $build/short_clones.rpt
expect_failure clones_short python3 scripts/check_clones.py $build/short_clones.rpt $clone_limits
awk 'NR == 2 { $5 = "10.0-90.0"; $6 = "20.0" } { print }' $clones > $build/spread_clones.rpt
expect_failure clones_spread python3 scripts/check_clones.py $build/spread_clones.rpt $clone_limits

# ECO flavour swaps: a swap that changes the cell's size, an unparsed line, and a change
# that is not a flavour swap
mkdir -p $build/eco
cp $odb $build/eco/eco.odb
inst=$(grep -o -m1 '^ *INVx1_ASAP7_75t_[LRS]* *[^ ]*' $netlist | awk '{print $2}')
[[ -n $inst ]] || { echo "no INVx1 instance in $netlist"; exit 1; }
echo "$inst INVx3_ASAP7_75t_SL" > $build/eco/eco_swaps.txt
expect_failure eco_swap_size env FLOW_BUILD=$build/eco $OPENROAD flow/eco_apply.tcl
echo "$inst INVx1_ASAP7_75t_SL extra" > $build/eco/eco_swaps.txt
expect_failure eco_swap_line env FLOW_BUILD=$build/eco $OPENROAD flow/eco_apply.tcl
expect_failure eco_swap_kind env CHECK_DB=$odb SWAPS=$build/eco/kind_swaps.txt $OPENROAD tests/own_checks/eco_flavour_bad.tcl

# ECO slew step: a line of the slew report that it cannot read
expect_failure eco_slew_line $OPENROAD tests/own_checks/eco_slew_bad.tcl

exit $missed
