#!/bin/bash
# =============================================================================
# clock_bounds_selftest.sh : clock release goals against bad inputs
# =============================================================================

set -u
database=${LATENCY_DB:-${BUILD:-build}/final/final.odb}
parasitics=${LATENCY_SPEF:-$(dirname "$database")/chevrotain.slow.spef}
logs=${LATENCY_LOGS:-$(dirname "$database")}

for file in "$database" "$parasitics"; do
  if [ ! -f "$file" ]; then
    echo "clock_bounds_selftest: no file $file"
    exit 1
  fi
done
mkdir -p "$logs" || exit 1

# The bad inputs are set against the release goals, the report's defaults.
unset CLOCK_MEAN_MAX_NS CLOCK_SPREAD_MAX_NS CLOCK_OFFSET_MAX_NS

# Runs the report with extra settings and expects it to fail on exactly one
# goal, the given one, with the given number of other goals passed.
expect_only() {
  local case=$1
  local expected=$2
  local passes=$3
  shift 3
  local log=$logs/clock_bounds_selftest.$case.log
  env LATENCY_DB="$database" LATENCY_SPEF="$parasitics" "$@" timeout 900 \
    openroad -no_init -no_splash -exit -threads 4 scripts/clock_latency.tcl > "$log" 2>&1
  if [ $? -eq 0 ]; then
    echo "clock_bounds_selftest: the check passed $case"
    exit 1
  fi
  if ! grep -q "^FAIL $expected" "$log" || [ "$(grep -c "^FAIL" "$log")" -ne 1 ]; then
    echo "clock_bounds_selftest: the check failed $case for another reason, see $log"
    exit 1
  fi
  if [ "$(grep -c "^PASS" "$log")" -ne "$passes" ]; then
    echo "clock_bounds_selftest: the check did not judge the other goals of $case, see $log"
    exit 1
  fi
  echo "clock_bounds_selftest: $case fails on $expected"
}

# A bound with a unit is refused before the database is read.
expect_only unparsed "CLOCK_SPREAD_MAX_NS is not a positive number" 0 \
  CLOCK_SPREAD_MAX_NS=0.5ns

# Each bad input misses one goal and keeps the other two.
expect_only late "clk register mean " 2 \
  LATENCY_SDC=tests/cases/clock_bounds_late.sdc
expect_only slow_leaf "clk register spread " 2 \
  LATENCY_SDC=tests/cases/clock_bounds_slow_leaf.sdc
expect_only axil_late "axil_clk mean after clk " 2 \
  LATENCY_SDC=tests/cases/clock_bounds_axil_late.sdc

echo "clock_bounds_selftest: the check rejects an unparsed bound, late clocks, a slow leaf and a late axil_clk"
