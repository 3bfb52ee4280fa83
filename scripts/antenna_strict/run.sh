#!/bin/bash
# =============================================================================
# run.sh : antenna ratios of a GDS, with a diode counted from its own layer
# =============================================================================
#
# The sign-off command's antenna check reads the router's view, which holds
# an SRAM pin's gate and metal areas from the macro's LEF and not the wire
# and gates inside the macro. The kit's antenna deck reads the GDS, but
# counts a driver or diode on a net at every layer once any layer joins it.
# This check runs a copy of the kit's deck, made at run time, in which a
# driver or diode protects a gate only from the layer that joins them, and
# fails on every gate that breaks a rule of the deck (Metal1 to TopMetal2
# cumulative ratio 200 without protection).
#
#   run.sh GDS OUT [ODB]      check the top cell chevrotain of GDS; ODB names
#                             the cell over each finding
#   run.sh --selftest OUT     the check on tests/cases/antenna, where it
#                             must find exactly the two unprotected gates
#
# It takes about half an hour or more on the block. ANTENNA_THREADS sets the
# deck's threads (default 4).

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=check
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
  shift
fi

fail() {
  echo "antenna_strict: $*"
  echo "antenna_strict: FAIL"
  exit 1
}

for tool in klayout python3 timeout sed; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no $decks/antenna.drc"

# The strict copy of the kit's deck. Each edit must take exactly once.
make_deck() {
  local deck=$1
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck" || fail "sed failed"
  local edited
  edited=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>')
  [ "$edited" = 4 ] || fail "the kit's deck took $edited of 4 edits; its text has changed"
  grep -q "put('has_diode', 0)" "$deck" || fail "the diode flag is not cleared in $deck"
  grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck" || fail "the layer ratios do not read the diode in $deck"
}

# Runs a deck on a GDS and lists its findings in a table. KLayout writes
# no report to a relative path, so every path is made absolute.
run_deck() {
  local deck gds top=$3 dir name=$5
  deck=$(realpath "$1") && gds=$(realpath "$2") && dir=$(realpath "$4") || fail "no $1, $2 or $4"
  rm -f "$dir/$name.lyrdb" "$dir/$name.txt"
  timeout 10800 klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$dir/$name.lyrdb" \
    -rd threads="${ANTENNA_THREADS:-4}" > "$dir/$name.log" 2>&1 || fail "klayout failed or timed out, see $dir/$name.log"
  grep -q "Executing rule Ant.i" "$dir/$name.log" || fail "the deck did not reach its last rule, see $dir/$name.log"
  [ -f "$dir/$name.lyrdb" ] || fail "the deck wrote no report $dir/$name.lyrdb, see $dir/$name.log"
  python3 scripts/antenna_strict/findings.py "$dir/$name.lyrdb" > "$dir/$name.txt" || fail "could not read $dir/$name.lyrdb"
}

if [ $mode = selftest ]; then
  out=${1:?usage: run.sh --selftest OUT}
  mkdir -p "$out"
  make_deck "$out/strict.drc"
  python3 tests/cases/antenna/antenna_cases.py "$out/cases.gds" || fail "could not write the test layout"
  run_deck "$out/strict.drc" "$out/cases.gds" antenna_cases "$out" strict
  run_deck "$decks/antenna.drc" "$out/cases.gds" antenna_cases "$out" kit
  # Findings as "x y first-layer ratio": the bare gate at x 0 and the gate
  # whose diode joins on Metal4 at x 20, each from Metal3 at 401.25.
  want=$'0.000 0.750 Metal3 401.25\n20.000 0.750 Metal3 401.25'
  got=$(awk '!/^#/ {print $2, $3, $4, $5}' "$out/strict.txt" | sort -n)
  [ "$got" = "$want" ] || fail "the strict deck found '$got', not '$want'"
  got=$(awk '!/^#/ {print $2, $3, $4, $5}' "$out/kit.txt" | sort -n)
  [ "$got" = "0.000 0.750 Metal3 401.25" ] || fail "the kit's deck found '$got', not the bare gate alone"
  if ANTENNA_TOP=antenna_cases "$0" "$out/cases.gds" "$out/check" > "$out/check.log" 2>&1; then
    fail "the check passed on the test layout"
  fi
  grep -q "2 gates break" "$out/check.log" || fail "the check did not report the two gates, see $out/check.log"
  echo "antenna_strict: selftest: the check fails on the test layout's two unprotected gates; the kit's deck sees one"
  echo "antenna_strict: PASS (selftest)"
  exit 0
fi

gds=${1:?usage: run.sh GDS OUT [ODB]}
out=${2:?usage: run.sh GDS OUT [ODB]}
odb=${3:-}
top=${ANTENNA_TOP:-chevrotain}
[ -f "$gds" ] || fail "no $gds"
mkdir -p "$out"
make_deck "$out/strict.drc"
started=$SECONDS
run_deck "$out/strict.drc" "$gds" "$top" "$out" antenna
count=$(grep -vc '^#' "$out/antenna.txt")
if [ "$count" -gt 0 ] && [ -n "$odb" ]; then
  ANTENNA_FINDINGS=$out/antenna.txt ANTENNA_DB=$odb ANTENNA_OUT=$out/antenna_cells.txt \
    timeout 1800 openroad -no_init -no_splash -exit -threads 4 scripts/antenna_strict/cells.tcl \
    > "$out/cells.log" 2>&1 || fail "could not name the cells, see $out/cells.log"
  cp "$out/antenna_cells.txt" "$out/antenna.rpt"
else
  cp "$out/antenna.txt" "$out/antenna.rpt"
fi
echo "antenna_strict: $gds, $((SECONDS - started)) s"
cat "$out/antenna.rpt"
if [ "$count" -gt 0 ]; then
  fail "$count gates break the deck's antenna rules"
fi
echo "antenna_strict: PASS"
