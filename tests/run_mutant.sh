#!/usr/bin/env bash
# usage: tests/run_mutant.sh PATCH RUN [RUN ...]
#
# Applies PATCH, a one-line fault in the RTL, to a copy of the design and the
# bench in build/mutants/<patch name>/, runs the top-level bench there on the
# named runs, and passes only when every named run ends in BENCH FAIL with at
# least one output beat that differs from the model's. A patch that does not
# apply, a bench that does not build, or a named run that passes on the fault
# fails the check.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
    echo "usage: tests/run_mutant.sh PATCH RUN [RUN ...]" >&2
    exit 2
fi
patch_file=$1
shift
[ -f "$patch_file" ] || { echo "no patch $patch_file" >&2; exit 2; }

name=$(basename "$patch_file" .patch)
copy=build/mutants/$name
rm -rf "$copy"
mkdir -p "$copy/tests/cases"
cp -r rtl tb design.json "$copy/"
cp tests/run_bench.sh "$copy/tests/"
for run in "$@"; do
    [ -d "tests/cases/$run" ] || { echo "no vector folder tests/cases/$run" >&2; exit 2; }
    cp -r "tests/cases/$run" "$copy/tests/cases/"
done

if ! patch -p1 --forward --no-backup-if-mismatch -d "$copy" < "$patch_file"; then
    echo "MUTANT CHECK FAIL: $patch_file does not apply" >&2
    exit 1
fi
if diff -rq rtl "$copy/rtl" > /dev/null; then
    echo "MUTANT CHECK FAIL: $patch_file changes no RTL file" >&2
    exit 1
fi

set +e
bash "$copy/tests/run_bench.sh" "$@" > "$copy/bench.txt" 2>&1
set -e
cat "$copy/bench.txt"

failed=0
for run in "$@"; do
    line=$(grep -E "^test=$run[[:space:]]" "$copy/bench.txt" || true)
    log="$copy/build/tb/test=$run.log"
    if [ -z "$line" ] || [ ! -f "$log" ]; then
        echo "MUTANT CHECK FAIL: run $run did not run (bench build or run script failed)"
        failed=1
    elif ! echo "$line" | grep -q "BENCH FAIL"; then
        echo "MUTANT CHECK FAIL: run $run passes on $name"
        failed=1
    elif ! grep -qE "beat [0-9]+ of symbol [0-9]+ differs" "$log"; then
        echo "MUTANT CHECK FAIL: run $run fails on $name, but with no output beat that differs"
        failed=1
    else
        echo "caught: run $run fails on $name, first at: $(grep -m1 -E "beat [0-9]+ of symbol [0-9]+ differs" "$log")"
    fi
done
[ $failed -eq 0 ] && echo "MUTANT CHECK PASS: $name caught"
exit $failed
