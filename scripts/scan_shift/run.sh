#!/bin/bash
# =============================================================================
# run.sh : scan shift simulation of the placed netlist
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
stage=${2:-place}
broken_chain=7

fail() {
  echo "scan_shift: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# =============================================================================
# Tools and inputs
# =============================================================================

for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
source scripts/scan_models.sh

# Chains are stitched at placement, so a later stage keeps their report.
database=$folder/$stage/$stage.odb
report=$folder/place/scan_chains.rpt
[ -f "$database" ] || fail "no database $database"
[ -f "$report" ] || fail "no chain report $report"

out=build/scan_shift/$(echo "$folder" | tr / _)_$stage
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp

# =============================================================================
# Chain lengths
# =============================================================================

plusargs=""
total=0
chains=0
while read -r index clock length rest; do
  [ "$index" = "chain" ] && continue
  if ! [[ "$index" =~ ^[0-7]$ && "$clock" =~ ^(clk|axil_clk)$ && "$length" =~ ^[0-9]+$ ]]; then
    fail "unparsed line in $report: $index $clock $length $rest"
  fi
  [[ " $plusargs " == *" +length$index="* ]] && fail "chain $index twice in $report"
  plusargs="$plusargs +length$index=$length"
  total=$((total + length))
  chains=$((chains + 1))
  echo "chain $index on $clock: $length flip-flops"
done < "$report"
[ $chains -eq 8 ] || fail "$chains chains in $report, 8 expected"

# =============================================================================
# Cell models
# =============================================================================

scan_models "$out"

# =============================================================================
# Simulation
# =============================================================================

# Writes results to $out/$1.results: one PASS or FAIL line a chain.
simulate() {
  local name=$1
  local netlist=$2
  local started=$SECONDS
  if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/$name.vvp" \
      scripts/scan_shift/scan_shift_tb.sv "$netlist" $simulation_models \
      > "$out/$name.compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/$name.compile.log" | head -20
    fail "compile of $netlist failed, see $out/$name.compile.log"
  fi
  timeout 1800 vvp -n "$out/$name.vvp" $plusargs > "$out/$name.sim.log" 2>&1
  local status=$?
  [ $status -eq 0 ] || fail "simulation of $netlist ended with status $status, see $out/$name.sim.log"
  grep -E "^(PASS|FAIL) chain " "$out/$name.sim.log" > "$out/$name.results"
  grep -E "^chain [0-9]+: bit " "$out/$name.sim.log"
  grep -q "^SHIFTS " "$out/$name.sim.log" || fail "no closing line in $out/$name.sim.log"
  [ "$(wc -l < "$out/$name.results")" -eq 8 ] || fail "$(wc -l < "$out/$name.results") chain results in $out/$name.sim.log"
  echo "$name: $(grep "^SHIFTS " "$out/$name.sim.log"), $((SECONDS - started)) s"
}

if [ $mode = check ]; then
  netlist=$out/chevrotain_scan.v
  scan_netlist "$database" "$netlist" "$out/write_netlist.log"
  passed=0
  failed=0

  # Every flip-flop of the netlist is a scan flip-flop on a chain.
  flops=$(grep -cE "^ *sg13g2_s?df[a-z0-9_]+ " "$netlist")
  if [ "$flops" -eq "$total" ]; then
    echo "PASS $flops flip-flops, all on the chains"
    passed=$((passed + 1))
  else
    echo "FAIL $flops flip-flops, $total on the chains"
    failed=$((failed + 1))
  fi

  simulate shift "$netlist"
  cat "$out/shift.results"
  passed=$((passed + $(grep -c "^PASS" "$out/shift.results")))
  failed=$((failed + $(grep -c "^FAIL" "$out/shift.results")))
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# =============================================================================
# Self-test
# =============================================================================

# One flip-flop of chain 7 is dropped from a copy of the netlist: chain 7
# must fail and every other chain must pass.
broken=$out/chevrotain_scan_broken.v
SCAN_DB=$database SCAN_NETLIST=$broken SCAN_BROKEN_CHAIN=$broken_chain \
  openroad -no_init -no_splash -exit -threads 2 tests/cases/scan_shift_bad/break_chain.tcl \
  > "$out/break_chain.log" 2>&1 || fail "broken netlist not written, see $out/break_chain.log"
grep "^break_chain:" "$out/break_chain.log"
simulate broken "$broken"
cat "$out/broken.results"
if grep -q "^FAIL chain $broken_chain " "$out/broken.results" \
    && [ "$(grep -c "^FAIL" "$out/broken.results")" -eq 1 ]; then
  echo "selftest: chain $broken_chain fails with one flip-flop dropped, the others pass"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "selftest: the broken netlist did not fail on chain $broken_chain alone"
echo "0 passed, 1 failed"
exit 1
