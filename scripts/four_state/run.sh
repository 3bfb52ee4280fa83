#!/bin/bash
# =============================================================================
# run.sh : four-state simulation of the RTL through the power-up reset
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=check
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
fi
# A patched design is simulated from its own design.json, which names its
# files from the root.
design=${FOUR_STATE_DESIGN:-design.json}
out=${FOUR_STATE_OUT:-build/four_state}
outputs=9
accesses=6

fail() {
  echo "four_state: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# =============================================================================
# Tools and inputs
# =============================================================================

for tool in iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
iverilog -V 2>/dev/null | head -1 | grep -q "version 13\." || fail "Icarus Verilog 13 is required"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
for model in $models; do
  [ -f "$model" ] || fail "no SRAM model $model"
done

[ -f "$design" ] || fail "no $design"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "no file list in $design"
[ -n "$files" ] || fail "empty file list in $design"
for file in $files; do
  [ -f "$file" ] || fail "no RTL file $file"
done

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/*.results

# =============================================================================
# Simulation
# =============================================================================

# Compiles the design files found under folder $2 and runs the bench. The
# SRAM models are taken in their functional form, since the timing form
# needs specify blocks that Icarus leaves out. Icarus drops the RTL's
# concurrent assertions.
simulate() {
  local name=$1
  local folder=$2
  local required_accesses=$3
  local sources=""
  local file
  for file in $files; do
    sources="$sources $folder/$file"
  done
  local started=$SECONDS
  if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o "$out/$name.vvp" \
      $models $sources scripts/four_state/four_state_tb.sv > "$out/$name.compile.log" 2>&1; then
    grep -E "error|sorry" "$out/$name.compile.log" | head -20
    fail "compile failed, see $out/$name.compile.log"
  fi
  timeout 300 vvp -n "$out/$name.vvp" > "$out/$name.sim.log" 2>&1
  local status=$?
  [ $status -eq 0 ] || fail "simulation ended with status $status, see $out/$name.sim.log"
  grep -q "^DONE$" "$out/$name.sim.log" || fail "no closing line in $out/$name.sim.log"
  grep -E "^(PASS|FAIL) " "$out/$name.sim.log" > "$out/$name.results"
  [ "$(grep -cEv "^(PASS|FAIL) access " "$out/$name.results")" -eq $outputs ] \
    || fail "not $outputs output results in $out/$name.sim.log"
  [ "$(grep -cE "^(PASS|FAIL) access " "$out/$name.results")" -ge $required_accesses ] \
    || fail "fewer than $required_accesses access results in $out/$name.sim.log"
  grep "^RUN " "$out/$name.sim.log"
  echo "$name: $((SECONDS - started)) s"
}

if [ $mode = check ]; then
  simulate rtl "$root" $accesses
  cat "$out/rtl.results"
  passed=$(grep -c "^PASS" "$out/rtl.results")
  failed=$(grep -c "^FAIL" "$out/rtl.results")
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# =============================================================================
# Self-test
# =============================================================================

# A copy of the design without the reset of bvalid must fail on
# s_axil_bvalid.
copy=$out/selftest
rm -rf "$copy"
mkdir -p "$copy"
for file in $files; do
  mkdir -p "$copy/$(dirname "$file")"
  cp "$file" "$copy/$file"
done
sed -f tests/cases/four_state_bad/remove_bvalid_reset.sed rtl/chevrotain_axil.sv > "$copy/rtl/chevrotain_axil.sv"
if cmp -s rtl/chevrotain_axil.sv "$copy/rtl/chevrotain_axil.sv"; then
  fail "the bad input removed no reset from rtl/chevrotain_axil.sv"
fi
# The first write of the bad design never sees a known bvalid, so the run
# ends before any access result.
simulate bad "$copy" 0
cat "$out/bad.results"
if grep -q "^FAIL s_axil_bvalid:" "$out/bad.results"; then
  echo "selftest: s_axil_bvalid is unknown without its reset"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "selftest: the design without the reset of bvalid passed"
echo "0 passed, 1 failed"
exit 1
