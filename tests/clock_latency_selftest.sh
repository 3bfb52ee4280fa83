#!/bin/bash
# =============================================================================
# clock_latency_selftest.sh : latency report against its bad input
# =============================================================================

set -u
database=${LATENCY_DB:-${BUILD:-build}/final/final.odb}
parasitics=${LATENCY_SPEF:-$(dirname "$database")/chevrotain.slow.spef}
log=${LATENCY_LOG:-$(dirname "$database")/clock_latency_selftest.log}

for file in "$database" "$parasitics"; do
  if [ ! -f "$file" ]; then
    echo "clock_latency_selftest: no file $file"
    exit 1
  fi
done

# The bad input is set against the release goals, the report's defaults.
unset CLOCK_MEAN_MAX_NS CLOCK_SPREAD_MAX_NS CLOCK_OFFSET_MAX_NS

# A clock declared without its port must fail the report, and the offset
# between the clocks, which then has no figure, must fail too.
LATENCY_DB=$database LATENCY_SPEF=$parasitics LATENCY_SDC=tests/cases/clock_latency_virtual.sdc \
  openroad -no_init -no_splash -exit -threads 4 scripts/clock_latency.tcl > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "clock_latency_selftest: the report passed tests/cases/clock_latency_virtual.sdc"
  exit 1
fi
if ! grep -q "^FAIL axil_clk has no source port" "$log"; then
  echo "clock_latency_selftest: the report failed for another reason, see $log"
  exit 1
fi
if ! grep -q "^FAIL axil_clk mean after clk not measured" "$log"; then
  echo "clock_latency_selftest: the offset between the clocks passed without a figure, see $log"
  exit 1
fi
if [ "$(grep -c "^FAIL" "$log")" -ne 2 ] || ! grep -q "^  registers  *[1-9]" "$log"; then
  echo "clock_latency_selftest: clk was not reported in full, see $log"
  exit 1
fi
echo "clock_latency_selftest: the report rejects tests/cases/clock_latency_virtual.sdc"
