#!/usr/bin/env bash
# =============================================================================
# measurement_targets_selftest.sh : measurements never start a stage
# =============================================================================
# make clock-latency, make scan-enable, make check-clocks and make
# clock-cell-slew read the final database that they are given. With a build
# folder that holds none, each must fail within a minute with a message that
# names the missing database, and leave no stage folder behind.
set -uo pipefail
cd "$(dirname "$0")/.."

empty=$(mktemp -d)
trap 'rm -rf "$empty"' EXIT
failures=0
for target in clock-latency scan-enable check-clocks clock-cell-slew; do
    before=$failures
    # A target that starts a stage would run for an hour: it is stopped
    # after a minute, with everything that it started.
    setsid make --no-print-directory BUILD="$empty" "$target" >"$empty/$target.out" 2>&1 &
    pid=$!
    for _ in $(seq 60); do
        kill -0 "$pid" 2>/dev/null || break
        sleep 1
    done
    status=0
    if kill -0 "$pid" 2>/dev/null; then
        kill -- -"$pid" 2>/dev/null
        wait "$pid" 2>/dev/null
        echo "FAIL $target still ran after 60 s"
        failures=$((failures + 1))
        status=1
    else
        wait "$pid" || status=$?
        if [ "$status" -eq 0 ]; then
            echo "FAIL $target passed without a final database"
            failures=$((failures + 1))
        elif ! grep -q "^$target: no $empty/final/final.odb" "$empty/$target.out"; then
            echo "FAIL $target failed without naming the missing database:"
            sed 's/^/    /' "$empty/$target.out"
            failures=$((failures + 1))
        fi
    fi
    for stage in setup synth floorplan place cts grt route eco final; do
        if [ -e "$empty/$stage" ]; then
            echo "FAIL $target created $stage/ in an empty build folder"
            failures=$((failures + 1))
        fi
        rm -rf "${empty:?}/$stage"
    done
    if [ "$failures" -eq "$before" ]; then
        echo "ok   $target fails plainly without a final database"
    fi
done
[ "$failures" -eq 0 ]
