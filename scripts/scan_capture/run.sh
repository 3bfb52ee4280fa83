#!/bin/bash
# =============================================================================
# run.sh : scan capture simulation of the netlist of a database
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=check
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
  shift
fi
folder=${1:-${BUILD:-build}}
folder=${folder%/}
stage=${2:-final}
description=${SCAN_DESCRIPTION:-views/chevrotain.scan.json}
patterns=5

fail() {
  echo "scan_capture: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# =============================================================================
# Tools and inputs
# =============================================================================

for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
source scripts/scan_models.sh

database=$folder/$stage/$stage.odb
[ -f "$database" ] || fail "no database $database"
[ -f "$description" ] || fail "no scan description $description"

out=build/scan_capture/$(echo "$folder" | tr / _)_$stage
[ $mode = selftest ] && out=${out}_selftest
mkdir -p "$out"
rm -rf "$out"/*.log "$out"/*.v "$out"/capture "$out"/swapped "$out"/blocked

scan_models "$out"

# =============================================================================
# Netlists
# =============================================================================

netlist=$out/chevrotain_scan.v
scan_netlist "$database" "$netlist" "$out/write_netlist.log"

# The reference copy is the same netlist under another module name, so that
# the self-test can load a changed netlist beside it.
reference=$out/chevrotain_reference.v
sed 's/^module chevrotain (/module chevrotain_reference (/' "$netlist" > "$reference"
[ "$(grep -c "^module " "$reference")" -eq 1 ] && grep -q "^module chevrotain_reference (" "$reference" \
  || fail "$netlist is not one module chevrotain"

# =============================================================================
# Simulation
# =============================================================================

# simulate NAME NETLIST DESCRIPTION PATTERNS writes $out/NAME/results, one
# PASS or FAIL line a pattern and one for the load.
simulate() {
  local name=$1
  local loaded=$2
  local order=$3
  local count=$4
  local work=$out/$name
  local started=$SECONDS
  mkdir -p "$work"
  python3 scripts/scan_capture/write_flops.py "$order" "$loaded" "$work" > "$work/write_flops.log" 2>&1 \
    || fail "$(tail -1 "$work/write_flops.log")"
  if ! iverilog -g2012 -DFUNCTIONAL -I "$work" -s scan_capture_tb -o "$work/capture.vvp" \
      scripts/scan_capture/scan_capture_tb.sv "$loaded" "$reference" $simulation_models \
      > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -20
    fail "compile of $name failed, see $work/compile.log"
  fi
  timeout 1800 vvp -n "$work/capture.vvp" +patterns=$count > "$work/sim.log" 2>&1
  local status=$?
  [ $status -eq 0 ] || fail "simulation of $name ended with status $status, see $work/sim.log"
  grep -E "^(PASS|FAIL) " "$work/sim.log" > "$work/results"
  grep -qE "^CAPTURE [0-9]+ flip-flops, $count patterns, [0-9]+ mismatches$" "$work/sim.log" \
    || fail "no closing line in $work/sim.log"
  [ "$(wc -l < "$work/results")" -eq $((count + 1)) ] \
    || fail "$(wc -l < "$work/results") results in $work/sim.log, $((count + 1)) expected"
  echo "$name: $(grep "^CAPTURE " "$work/sim.log"), $((SECONDS - started)) s"
}

if [ $mode = check ]; then
  echo "scan description $description"
  simulate capture "$netlist" "$description" $patterns
  grep -E "^(load|capture) " "$out/capture/sim.log"
  cat "$out/capture/results"
  passed=$(grep -c "^PASS" "$out/capture/results")
  failed=$(grep -c "^FAIL" "$out/capture/results")
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# =============================================================================
# Self-test
# =============================================================================

# Two bad inputs, simulated side by side with two patterns each. A swap of
# two neighbours in the description must fail the load at exactly those two
# flip-flops, and the capture. A flip-flop whose D is tied to its own Q in
# the loaded copy alone must be the only capture mismatch. Each of the named
# flip-flops changes on the capture edge of both patterns, so that a capture
# mismatch can be seen there.
selftest_patterns=2
swap_chain=0
swap_position=1029
blocked_flop='s_axil_wready$_DFF_PN0_'

swapped_description=$out/swapped.scan.json
python3 tests/cases/scan_capture_bad/swap_order.py "$description" "$swapped_description" \
  $swap_chain $swap_position > "$out/swap_order.log" 2>&1 || fail "$(tail -1 "$out/swap_order.log")"
cat "$out/swap_order.log"
swapped=$(sed -nE 's/^swap_order: chain [0-9]+ swaps (.+) and (.+)$/\1\n\2/p' "$out/swap_order.log" | sort)
[ "$(echo "$swapped" | grep -c .)" -eq 2 ] || fail "no swapped names in $out/swap_order.log"

blocked_netlist=$out/chevrotain_blocked.v
SCAN_DB=$database SCAN_NETLIST=$blocked_netlist SCAN_BLOCKED_FLOP=$blocked_flop \
  openroad -no_init -no_splash -exit -threads 2 tests/cases/scan_capture_bad/block_capture.tcl \
  > "$out/block_capture.log" 2>&1 || fail "blocked netlist not written, see $out/block_capture.log"
grep "^block_capture:" "$out/block_capture.log"

simulate swapped "$netlist" "$swapped_description" $selftest_patterns > "$out/swapped.log" 2>&1 &
swapped_job=$!
simulate blocked "$blocked_netlist" "$description" $selftest_patterns > "$out/blocked.log" 2>&1 &
blocked_job=$!
wait $swapped_job
swapped_status=$?
wait $blocked_job
blocked_status=$?
cat "$out/swapped.log" "$out/blocked.log"
[ $swapped_status -eq 0 ] && [ $blocked_status -eq 0 ] || fail "a self-test simulation did not complete"

passed=0
failed=0

# Order
grep -E "^(load|capture) " "$out/swapped/sim.log" | head -12
cat "$out/swapped/results"
load_names=$(sed -nE 's/^load [a-z0-9 ]+: (.*) \(chain [0-9]+, position [0-9]+\) holds .*/\1/p' "$out/swapped/sim.log" | sort -u)
if grep -q "^FAIL load" "$out/swapped/results" && [ "$load_names" = "$swapped" ] \
    && grep -q "^FAIL pattern" "$out/swapped/results"; then
  echo "selftest: the swapped description fails the capture, and the load at exactly the two swapped flip-flops"
  passed=$((passed + 1))
else
  echo "selftest: the swapped description did not fail both the capture and the load at exactly the two swapped flip-flops"
  failed=$((failed + 1))
fi

# Blocked capture
grep -E "^(load|capture) " "$out/blocked/sim.log"
cat "$out/blocked/results"
capture_names=$(sed -nE 's/^capture [a-z0-9 ]+: (.*) \(chain [0-9]+, position [0-9]+\) unloaded .*/\1/p' "$out/blocked/sim.log" | sort -u)
capture_lines=$(grep -c "^capture " "$out/blocked/sim.log")
mismatches=$(sed -nE 's/^CAPTURE .* ([0-9]+) mismatches$/\1/p' "$out/blocked/sim.log")
if grep -q "^PASS load" "$out/blocked/results" && [ "$capture_names" = "$blocked_flop" ] \
    && [ "$mismatches" -ge 1 ] && [ "$mismatches" -eq "$capture_lines" ]; then
  echo "selftest: the blocked flip-flop is the only capture mismatch ($mismatches of $selftest_patterns patterns)"
  passed=$((passed + 1))
else
  echo "selftest: the blocked netlist did not fail at the blocked flip-flop alone"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
