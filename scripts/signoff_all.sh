#!/usr/bin/env bash
# Builds both levels to GDS, runs the sign-off command on each and the project's
# own checks, and prints one line per step. Steps of one phase run side by side,
# and a failed step does not stop the rest.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"

run_step() {
  local step=$1
  shift
  local start verdict
  start=$(date +%s)
  if make --no-print-directory "$step" "$@" >"$logs/$step.log" 2>&1; then
    verdict=$(grep -ho '^SIGNOFF [A-Z]*' "$logs/$step.log" | tail -1)
    echo "PASS $step ($(( $(date +%s) - start )) s)${verdict:+, $verdict}"
  else
    echo "FAIL $step ($(( $(date +%s) - start )) s), last lines of $logs/$step.log:"
    tail -n 15 "$logs/$step.log" | sed 's/^/    /'
    return 1
  fi
}

steps=0
failed=0
phase() {
  local pids=() names=() step
  for step in "$@"; do
    read -r -a words <<<"$step"
    run_step "${words[@]}" >"$logs/${words[0]}.line" &
    pids+=($!)
    names+=("${words[0]}")
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || failed=$(( failed + 1 ))
    steps=$(( steps + 1 ))
    cat "$logs/${names[$index]}.line"
  done
}

# The tile's own sign-off run comes before the top's, whose levels check reads
# it. Cores: the top flow takes 8 threads (12 in detailed routing) and the
# tile's run 7; the top's run then takes 14, mostly for DRC, beside three
# short single-threaded checks.
# A later phase would make a missing database again, several steps at once,
# so a failed build step ends the run.
stop_unless_built() {
  local step
  for step in "$@"; do
    if ! grep -q "^PASS $step " "$logs/$step.line"; then
      echo "$(( steps - failed )) of $steps steps passed; later phases not run, since $step failed"
      exit 1
    fi
  done
}

phase tile
stop_unless_built tile
phase top "signoff-tile SIGNOFF_CORES=7" scan-sim-tile xcheck-tile xcheck-top formal
stop_unless_built top
phase "signoff-top SIGNOFF_CORES=14" scan-sim-top top-clocks flat-timing
phase ir-tiles size-report

echo "$(( steps - failed )) of $steps steps passed"
(( failed == 0 ))
