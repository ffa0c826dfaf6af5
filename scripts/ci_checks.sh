#!/usr/bin/env bash
# Runs the landing checks, two streams side by side, and prints one line per check.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"

function_checks=(ci-function-tile ci-function-top)
flow_checks=(tile-gpl check-floorplan ci-placed-tile ci-early-tile ci-early-top ci-floorplan-top ci-placed-top check-floorplan-top ci-image)

run_stream() {
    for target in "$@"; do
        start=$(date +%s)
        if make --no-print-directory "$target" >"$logs/$target.log" 2>&1; then
            echo "$target $(( $(date +%s) - start ))" >>"$logs/passed"
        else
            echo "$target $(( $(date +%s) - start ))" >>"$logs/failed"
        fi
    done
}

run_stream "${function_checks[@]}" &
run_stream "${flow_checks[@]}" &
wait

touch "$logs/passed" "$logs/failed"
while read -r target seconds; do
    echo "PASS $target (${seconds} s)"
done <"$logs/passed"
while read -r target seconds; do
    echo "FAIL $target (${seconds} s), last lines of $logs/$target.log:"
    tail -n 25 "$logs/$target.log" | sed 's/^/    /'
done <"$logs/failed"

passed=$(wc -l <"$logs/passed")
failed=$(wc -l <"$logs/failed")
expected=$(( ${#function_checks[@]} + ${#flow_checks[@]} ))
if (( passed + failed != expected )); then
    echo "ci: $(( expected - passed - failed )) checks left no verdict"
    failed=$(( expected - passed ))
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
