#!/bin/bash
# =============================================================================
# clock_cell_slew_selftest.sh : clock cell slew report against its bad input
# =============================================================================

set -u
database=${CLOCK_SLEW_DB:-${BUILD:-build}/final/final.odb}
parasitics=${CLOCK_SLEW_SPEF:-$(dirname "$database")/chevrotain.slow.spef}
log=${CLOCK_SLEW_LOG:-$(dirname "$database")/clock_cell_slew_selftest.log}

for file in "$database" "$parasitics"; do
  if [ ! -f "$file" ]; then
    echo "clock_cell_slew_selftest: no file $file"
    exit 1
  fi
done

# A clock declared without its port reaches no clock cell, which must fail
# the report rather than leave that clock out.
CLOCK_SLEW_DB=$database CLOCK_SLEW_SPEF=$parasitics CLOCK_SLEW_SDC=tests/cases/clock_latency_virtual.sdc \
  timeout 900 openroad -no_init -no_splash -exit -threads 4 scripts/clock_cell_slew.tcl > "$log" 2>&1
if [ $? -eq 0 ]; then
  echo "clock_cell_slew_selftest: the report passed tests/cases/clock_latency_virtual.sdc"
  exit 1
fi
if ! grep -q "^FAIL axil_clk reaches no clock cell" "$log" || [ "$(grep -c "^FAIL" "$log")" -ne 1 ]; then
  echo "clock_cell_slew_selftest: the report failed for another reason, see $log"
  exit 1
fi
if ! grep -q "^  sg13g2_[a-z0-9_]*  *[1-9]" "$log"; then
  echo "clock_cell_slew_selftest: clk was not reported in full, see $log"
  exit 1
fi
echo "clock_cell_slew_selftest: the report rejects tests/cases/clock_latency_virtual.sdc"
