#!/bin/bash
# =============================================================================
# run.sh : the block's Liberty models against its flat timing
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
export BUILD=$folder
views=$folder/views
out=$views/timing
mkdir -p "$out"

fail() {
  echo "views_timing: $*"
  echo "views_timing: FAIL"
  exit 1
}

for tool in openroad sta tclsh timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
declare -A liberty=([slow]=chevrotain_slow_1p08V_125C.lib [fast]=chevrotain_fast_1p32V_m40C.lib)
for file in "${liberty[@]}" chevrotain.func.sdc chevrotain.shift.sdc chevrotain.capture.sdc; do
  [ -f "$views/$file" ] || fail "no view $views/$file"
done

# Port slacks of the final database, with the committed or the hand-off SDC
flat() {
  local timing_mode=$1 corner=$2 constraints=$3
  local table=$out/$constraints.$timing_mode.$corner.txt
  rm -f "$table"
  TIMING_MODE=$timing_mode TIMING_CORNER=$corner TIMING_CONSTRAINTS=$constraints TIMING_OUT=$table \
    timeout 1800 openroad -no_init -no_splash -exit -threads 4 scripts/views_timing/flat.tcl \
    > "${table%.txt}.log" 2>&1 || fail "flat timing failed, see ${table%.txt}.log"
}

# Port slacks of a Liberty model under the hand-off SDC
model() {
  local timing_mode=$1 corner=$2 lib=$3 table=$4
  rm -f "$table"
  TIMING_MODE=$timing_mode TIMING_CORNER=$corner TIMING_LIBERTY=$lib \
    TIMING_SDC=$views/chevrotain.$timing_mode.sdc TIMING_OUT=$table \
    timeout 600 sta -no_init -no_splash -exit -threads 4 scripts/views_timing/model.tcl \
    > "${table%.txt}.log" 2>&1 || fail "model timing failed, see ${table%.txt}.log"
}

if [ $mode = check ]; then
  cases=""
  for timing_mode in func shift capture; do
    for corner in slow fast; do
      started=$SECONDS
      flat $timing_mode $corner committed
      flat $timing_mode $corner handoff
      model $timing_mode $corner "$views/${liberty[$corner]}" "$out/model.$timing_mode.$corner.txt"
      echo "views_timing: $timing_mode $corner timed in $((SECONDS - started)) s"
      cases="$cases $timing_mode:$corner"
    done
  done
  tclsh scripts/views_timing/compare.tcl "$out" "$views" $cases
  exit
fi

# =============================================================================
# Self-test
# =============================================================================

# s_axil_bready is renamed in a copy of the slow model, so the comparison
# must fail on that port alone, once on each side.
bad=$out/selftest
mkdir -p "$bad"
tclsh tests/cases/views_timing_bad/rename_pin.tcl "$views/${liberty[slow]}" "$bad/model_renamed.lib" \
  s_axil_bready s_axil_bready_renamed || fail "selftest: the bad model was not written"
for constraints in committed handoff; do
  if [ ! -f "$out/$constraints.func.slow.txt" ]; then
    flat func slow $constraints
  fi
  cp "$out/$constraints.func.slow.txt" "$bad/"
done
model func slow "$bad/model_renamed.lib" "$bad/model.func.slow.txt"
tclsh scripts/views_timing/compare.tcl "$bad" "$views" func:slow > "$bad/compare.log" 2>&1
status=$?
cat "$bad/compare.log"
[ $status -ne 0 ] || fail "selftest: the comparison passed a model without s_axil_bready"
grep -q "^FAIL func slow: port s_axil_bready is in the flat timing, not in the model timing" "$bad/compare.log" \
  || fail "selftest: no failure for the missing s_axil_bready"
grep -q "^FAIL func slow: port s_axil_bready_renamed is in the model timing, not in the flat timing" "$bad/compare.log" \
  || fail "selftest: no failure for the extra port"
[ "$(grep -c '^FAIL func' "$bad/compare.log")" -eq 2 ] || fail "selftest: failures beyond the renamed port"
echo "views_timing: selftest PASS, the model without s_axil_bready fails"

# The setup and hold values of frame_time[0] are lowered by 0.25 ns in a copy
# of the slow model, so the comparison must fail on that port alone, once for
# each check.
optimistic=$out/selftest_optimistic
mkdir -p "$optimistic"
awk -v pin='    pin("frame_time[0]") {' '
  $0 == pin { inside = 1 }
  inside && /_constraint\(scalar\)/ { constraint = 1 }
  inside && constraint && /values\("-?[0-9.]+"\)/ {
    match($0, /-?[0-9.]+/)
    value = substr($0, RSTART, RLENGTH)
    sub(/-?[0-9.]+/, sprintf("%.5f", value - 0.25))
    constraint = 0
    lowered++
  }
  inside && $0 == "    }" { inside = 0 }
  { print }
  END { exit lowered != 4 }' "$views/${liberty[slow]}" > "$optimistic/model_optimistic.lib" \
  || fail "selftest: the optimistic model was not written"
cp "$out/committed.func.slow.txt" "$out/handoff.func.slow.txt" "$optimistic/"
model func slow "$optimistic/model_optimistic.lib" "$optimistic/model.func.slow.txt"
tclsh scripts/views_timing/compare.tcl "$optimistic" "$views" func:slow > "$optimistic/compare.log" 2>&1
status=$?
cat "$optimistic/compare.log"
[ $status -ne 0 ] || fail "selftest: the comparison passed a model 0.25 ns optimistic at frame_time[0]"
for check in setup hold; do
  grep -q "^FAIL func slow: frame_time\[0\] reads +0\.[0-9]* ns more $check slack" "$optimistic/compare.log" \
    || fail "selftest: no $check failure for frame_time[0]"
done
[ "$(grep -c '^FAIL func' "$optimistic/compare.log")" -eq 2 ] || fail "selftest: failures beyond frame_time[0]"
echo "views_timing: selftest PASS, the model 0.25 ns optimistic at frame_time[0] fails"
