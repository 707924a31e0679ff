#!/usr/bin/env bash
# The checks of a metal-only change, each run once on a bad input where it must fail:
# the base hash, the floorplan check's spare lines with and without the list of used spares,
# and the DRC window coverage. Run by make metal-checks-bad after make signoff-metal, which
# runs the floorplan cases in a make with the change's settings and the others without.
# Arguments: the parts to run (base, spare, floorplan, drc); all of them if none is given.
set -uo pipefail
cd "$(dirname "$0")/../.."

metal=${METAL_BUILD:-build/metal_trial}
base_build=${BASE_BUILD:-build/upright_2_2}
draw=${METAL_DRAW:-build/signoff/metal_trial}
build=$metal/checks/bad
mkdir -p $build
missed=0
parts=${*:-base spare floorplan drc}
part() { [[ " $parts " == *" $1 "* ]]; }

expect_failure() {
    local name=$1
    shift
    if "$@" > $build/$name.log 2>&1; then
        echo "$name: passed on a bad input (MISSED, $build/$name.log)"
        missed=1
    else
        echo "$name: failed on a bad input, as it must ($(grep -m1 -E 'FAIL|ERROR|Error|metal:|not drawn' $build/$name.log))"
    fi
}

for input in $metal/final.odb $metal/final.gds $metal/metal_spares.txt $base_build/spares.odb $draw/drc; do
    [[ -e $input ]] || { echo "missing $input"; exit 1; }
done

# base: another hash than release 2.2's manifest gives
part base && expect_failure metal_base make --no-print-directory metal-base METAL_BASE_SHA256=$(printf '0%.0s' {1..64})

# the edit's helper on bad uses, on a copy in memory of the base
if ! part spare; then
    :
elif env CHECK_DB=$base_build/final.odb BAD_BUILD=$build $OPENROAD tests/own_checks/metal_spare_bad.tcl > $build/spare_connect.log 2>&1; then
    echo "spare_connect: refused every bad use, as it must ($(grep -c '^refused' $build/spare_connect.log) of 3)"
else
    echo "spare_connect: took a bad use (MISSED, $build/spare_connect.log)"
    missed=1
fi

# floorplan check of the change without its list of used spares: their outputs drive nets
if part floorplan; then
expect_failure floorplan_unlisted env CHECK_DB=$metal/final.odb SPARE_REFERENCE=$base_build/spares.odb SPARE_USED= \
    $OPENROAD scripts/check_floorplan.tcl
grep -q '^FAIL: .*spare outputs open' $build/floorplan_unlisted.log \
    || { echo "floorplan_unlisted: the outputs line did not fail (MISSED)"; missed=1; }

# the list with one more cell, which the change does not use
first=$(head -n 1 $metal/metal_spares.txt)
idle=${first%_*}
idle=${idle%_inv}_nand2_0
{ cat $metal/metal_spares.txt; echo $idle; } > $build/used_extra.txt
expect_failure floorplan_used_extra env CHECK_DB=$metal/final.odb SPARE_REFERENCE=$base_build/spares.odb \
    SPARE_USED=$build/used_extra.txt $OPENROAD scripts/check_floorplan.tcl
grep -q "^FAIL: .*used spare cells drive a load $idle" $build/floorplan_used_extra.log \
    || { echo "floorplan_used_extra: the used-cells line did not fail on $idle (MISSED)"; missed=1; }
fi

# DRC windows: the change's GDS with one more M3 rectangle in a window that the draw left out
part drc || exit $missed
$PYTHON_EXE scripts/drc_windows.py --base $metal/final.gds --change $metal/final.gds --top ucix --draws $draw \
    --list-drawn > $build/drawn.txt || { echo "could not list the windows of $draw"; exit 1; }
$PYTHON_EXE - $metal/final.gds $build/extra_shape.gds $build/drawn.txt <<'EOF' > $build/extra_shape_write.log 2>&1 \
    || { echo "could not write $build/extra_shape.gds"; exit 1; }
import math, sys
import klayout.db as db
source, target, listing = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell("ucix")
die = top.dbbox()
columns, rows = math.ceil(die.width() / 10 - 1e-9), math.ceil(die.height() / 10 - 1e-9)
px, py = die.width() / columns, die.height() / rows
drawn = {tuple(int(v) for v in line.split()[1:]) for line in open(listing) if line.startswith("drawn ")}
if not drawn:
    raise SystemExit("no drawn windows listed")
free = [(i, j) for j in range(1, rows - 1) for i in range(1, columns - 1) if (i, j) not in drawn]
i, j = free[len(free) // 2]
x, y = (i + 0.4) * px, (j + 0.4) * py
top.shapes(layout.layer(30, 0)).insert(db.DBox(x, y, x + 0.5, y + 0.024))
layout.write(target)
print(f"M3 rectangle at {x:.2f} {y:.2f} um, window ({i}, {j})")
EOF
expect_failure drc_windows_missed $PYTHON_EXE scripts/drc_windows.py --base $metal/final.gds --change $build/extra_shape.gds \
    --top ucix --draws $draw
grep -q '^not drawn: ' $build/drc_windows_missed.log \
    || { echo "drc_windows_missed: no window reported as not drawn (MISSED)"; missed=1; }

exit $missed
