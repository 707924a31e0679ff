#!/usr/bin/env bash
# tests/run_mutant.sh on three bad inputs, on each of which it must fail: the fault of
# bfly_inner_count.patch against a run that does not catch it (sizes), a patch that
# changes a comment only, and a patch that does not apply.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/mutants/bad
rm -rf $build
mkdir -p $build
missed=0

expect_failure() {
    local name=$1
    shift
    if "$@" > $build/$name.log 2>&1; then
        echo "$name: passed on a bad input (MISSED, $build/$name.log)"
        missed=1
    else
        echo "$name: failed on a bad input, as it must ($(grep -m1 'MUTANT CHECK FAIL' $build/$name.log))"
    fi
}

expect_failure run_not_catching bash tests/run_mutant.sh tests/mutants/bfly_inner_count.patch sizes

sed 's/Inverted terms are completed/Inverted terms are made whole/' rtl/ucix_bfly.sv > $build/ucix_bfly.sv
cmp -s rtl/ucix_bfly.sv $build/ucix_bfly.sv && { echo "could not change the comment"; exit 1; }
diff -u --label a/rtl/ucix_bfly.sv --label b/rtl/ucix_bfly.sv rtl/ucix_bfly.sv $build/ucix_bfly.sv \
    > $build/comment_only.patch
expect_failure comment_only bash tests/run_mutant.sh $build/comment_only.patch rounding

sed 's/outer_flip) - 2/outer_flip) * 2/; s/outer_flip) + 2/outer_flip) ^ 2/' \
    tests/mutants/bfly_inner_count.patch > $build/not_applying.patch
expect_failure not_applying bash tests/run_mutant.sh $build/not_applying.patch rounding

[ $missed -eq 0 ] && echo "mutant check bad inputs: every one failed"
exit $missed
