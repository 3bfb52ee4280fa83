#!/bin/bash
# =============================================================================
# run.sh : unit testbench of the MER unit's power sums
# =============================================================================
# run.sh [OUT] runs the bench on rtl/; run.sh --selftest [OUT] runs it on two
# edited copies of rtl/chevrotain_mer_power.sv, on each of which it must fail.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=check
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
  shift
fi
out=${1:-build/mer_power}

fail() {
  echo "mer_power: $*"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in verilator timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
verilator --version 2>/dev/null | grep -q "^Verilator 5\." || fail "Verilator 5 is required"

unit=chevrotain_mer_power.sv
design="rtl/chevrotain_clock_gate.sv rtl/$unit"
bench=tests/mer_power/mer_power_tb.sv
for file in $design $bench; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$out" || fail "cannot make $out"

# Builds and runs the bench on the design files in folder $2, and leaves the
# simulator's exit status in $status and its log in $out/$1/run.log.
run() {
  local name=$1
  local folder=$2
  local sources=""
  local file
  for file in $design; do
    sources="$sources $folder/$(basename "$file")"
  done
  rm -rf "$out/$name/obj"
  mkdir -p "$out/$name"
  if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps \
      --x-assign unique --x-initial unique --build-jobs 4 -Wno-fatal \
      --top-module mer_power_tb -Mdir "$out/$name/obj" -o mer_power_tb \
      $sources $bench > "$out/$name/compile.log" 2>&1; then
    grep -E "%Error" "$out/$name/compile.log" | head -20
    fail "compile of $name failed, see $out/$name/compile.log"
  fi
  [ -x "$out/$name/obj/mer_power_tb" ] || fail "no simulator built for $name"
  timeout 120 "$out/$name/obj/mer_power_tb" +verilator+seed+1 +verilator+rand+reset+2 \
    > "$out/$name/run.log" 2>&1
  status=$?
}

if [ $mode = check ]; then
  run rtl rtl
  grep -E "^(COUNT|ERROR) " "$out/rtl/run.log" | head -5
  if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$out/rtl/run.log" \
      && ! grep -qE "%Error|%Fatal" "$out/rtl/run.log"; then
    echo "PASS power sums"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "FAIL power sums: status $status, see $out/rtl/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Runs the bench on a copy of the unit edited by the sed script $2, which
# must give a line matching $3; the bench must fail on it.
mutant() {
  local name=$1
  local script=$2
  local changed=$3
  local copy=$out/$name/rtl
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/chevrotain_clock_gate.sv "$copy/"
  sed -e "$script" rtl/$unit > "$copy/$unit"
  if cmp -s rtl/$unit "$copy/$unit"; then
    fail "the $name edit changed nothing in rtl/$unit"
  fi
  grep -qE "$changed" "$copy/$unit" || fail "the $name edit did not give the line $changed"
  diff rtl/$unit "$copy/$unit" | grep "^[<>]"
  run $name "$copy"
  grep "^ERROR " "$out/$name/run.log" | head -2
  if grep -q "^BENCH FAIL" "$out/$name/run.log" && ! grep -q "^BENCH PASS$" "$out/$name/run.log" \
      && [ $status -ne 0 ]; then
    echo "PASS selftest $name: the bench fails, $(grep "^BENCH FAIL" "$out/$name/run.log")"
    return 0
  fi
  echo "FAIL selftest $name: the bench did not fail on it, status $status, see $out/$name/run.log"
  return 1
}

passed=0
failed=0

# Bit 6 of the ideal sum's low half inverted where it enters the adder, as
# sign-off's mutant 2 of the default draw inverts it
if mutant ideal_bit6 \
    's/^\( *assign ideal_low_next = {1.b0, \)ideal_low}/\1ideal_low ^ 16'"'"'d64}/' \
    'assign ideal_low_next = \{1.b0, ideal_low \^ 16.d64\}'; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# The error sum's carry into its high half dropped
if mutant error_carry \
    's/^\( *error_high  <= error_high + 17.(error_added\[23:17\])\) + 17.(error_carry);/\1;/' \
    'error_high  <= error_high \+ 17.\(error_added\[23:17\]\);'; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
