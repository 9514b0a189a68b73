#!/bin/bash
# Bad inputs for two of the project's own checks: each doctored database must
# make its check fail. Not part of CI or make signoff. Needs the placed
# databases of both levels and the partition's final database in BUILD.
set -uo pipefail
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build}
OUT=$BUILD/bad_inputs
mkdir -p $OUT
status=0

expect_fail() {
  local what=$1 log=$2 pattern=$3 code=$4
  if [ "$code" -ne 0 ] && grep -q "$pattern" "$log"; then
    echo "BAD INPUT CAUGHT: $what"
    grep "$pattern" "$log"
  else
    echo "BAD INPUT MISSED: $what (exit $code, see $log)"
    status=1
  fi
}

# UTILIZATION
# Half of the top's standard cells removed: the figure falls under 50%.
env ODB=$BUILD/caf_top/4_place.odb ODB_OUT=$OUT/caf_top_util_low.odb \
  openroad -no_init -exit tests/bad_inputs/util_low.tcl > $OUT/util_low_make.log 2>&1 \
  || { echo "BAD INPUT MISSED: could not write the utilization input"; tail -5 $OUT/util_low_make.log; exit 1; }
code=0
env LEVEL=caf_top ODB=$OUT/caf_top_util_low.odb PART_ODB=$BUILD/caf_part/4_place.odb NO_CHAINS=1 \
  openroad -no_init -exit flow/check_floorplan.tcl > $OUT/util_low.log 2>&1 || code=$?
expect_fail "utilization under its bound" $OUT/util_low.log '^FAIL  utilization' $code

# The same check without a partition database must fail, not skip.
code=0
env LEVEL=caf_top ODB=$BUILD/caf_top/4_place.odb PART_ODB=$OUT/missing.odb NO_CHAINS=1 \
  openroad -no_init -exit flow/check_floorplan.tcl > $OUT/util_missing.log 2>&1 || code=$?
expect_fail "utilization without a partition database" $OUT/util_missing.log '^FAIL  utilization' $code

# HOLD CELLS
# Delay cells under the delay-cell step's name and under their own names push
# the hold share over 10%.
env ODB=$BUILD/caf_part/6_final.odb ODB_OUT=$OUT/caf_part_hold_high.odb \
  openroad -no_init -exit tests/bad_inputs/hold_high.tcl > $OUT/hold_high_make.log 2>&1 \
  || { echo "BAD INPUT MISSED: could not write the hold input"; tail -5 $OUT/hold_high_make.log; exit 1; }
grep -E '^renamed' $OUT/hold_high_make.log
code=0
env LEVEL=caf_part CORNER=slow LEVEL_ODB=$OUT/caf_part_hold_high.odb LEVEL_SPEF= \
  openroad -no_init -exit flow/report_level.tcl > $OUT/hold_high.log 2>&1 || code=$?
grep -E '^hold cells' $OUT/hold_high.log
expect_fail "hold share over 10%" $OUT/hold_high.log '^FAIL  hold buffers' $code

exit $status
