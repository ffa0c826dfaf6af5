#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model
threads=4
limit_seconds=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes from the apt package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$work"

# set_constant FILE NAME VALUE, in a copy of a model that holds NAME once
set_constant() {
  local file=$1 name=$2 value=$3
  if [ "$(grep -c "^  $name: " "$file")" != 1 ]; then
    echo "model: constant $name not found once in $file" >&2
    exit 1
  fi
  sed -i "s/^  $name: .*;/  $name: $value;/" "$file"
}

# run NAME EXPECT [expected failure text]
run() {
  local name=$1 expect=$2 failure=${3:-}
  local log=$work/$name.log
  local shown=${log#"$root"/}
  local status=0
  local count=$threads

  # one thread gives the shortest counterexample, and the same one in every run
  if [ "$expect" = fail ]; then
    count=1
  fi

  rumur --threads "$count" --deadlock-detection stuck --output "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1 || {
    echo "$name: FAIL, rumur did not translate the model (see ${shown%.log}.rumur.log)"
    return 1
  }
  cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1 || {
    echo "$name: FAIL, the verifier did not compile (see ${shown%.log}.cc.log)"
    return 1
  }

  timeout "$limit_seconds" "$work/$name" > "$log" 2>&1 || status=$?
  local explored
  explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//') || true

  if [ "$status" = 124 ]; then
    echo "$name: FAIL, no result within $limit_seconds s"
    return 1
  fi
  if [ -z "$explored" ]; then
    echo "$name: FAIL, no state count in $shown (exit $status)"
    return 1
  fi

  if [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
      echo "$name: PASS, $explored"
      return 0
    fi
    echo "$name: FAIL, $(grep -m 1 -E 'failed|violated|deadlock' "$log" | sed 's/^[[:space:]]*//') (see $shown)"
    return 1
  fi

  if [ "$status" = 1 ] && grep -q "$failure" "$log"; then
    echo "$name: FAILS AS EXPECTED, $failure, $explored (trace in $shown)"
    return 0
  fi
  echo "$name: FAIL, the expected counterexample ($failure) was not found (exit $status, see $shown)"
  return 1
}

result=0
mismatch="lookup result differs from the committed view"

cp "$root/model/tsu_messages.m" "$work/messages.m"
run messages pass || result=1

cp "$root/model/tsu_messages.m" "$work/messages_reset.m"
set_constant "$work/messages_reset.m" CORE_RESETS true
set_constant "$work/messages_reset.m" CHECK_IDLE_REACHABLE false
run messages_reset pass || result=1

cp "$root/model/tsu_messages.m" "$work/messages_delete_early.m"
set_constant "$work/messages_delete_early.m" DELETE_WAITS false
run messages_delete_early fail "$mismatch" || result=1

drain=$(sed -n 's/^ *localparam int DRAIN_CYCLES = \([0-9]*\);/\1/p' "$root/rtl/tsu_pkg.sv")
model_drain=$(sed -n 's/^  DRAIN_CYCLES: \([0-9]*\);/\1/p' "$root/model/tsu_pipeline.m")
if [ -z "$drain" ] || [ "$model_drain" != "$drain" ]; then
  echo "pipeline: FAIL, DRAIN_CYCLES of the model differs from tsu_pkg (${drain:-missing})"
  exit 1
fi

cp "$root/model/tsu_pipeline.m" "$work/pipeline.m"
run pipeline pass || result=1

cp "$root/model/tsu_pipeline.m" "$work/pipeline_short_drain.m"
set_constant "$work/pipeline_short_drain.m" DRAIN_CYCLES $((drain - 1))
run pipeline_short_drain fail "$mismatch" || result=1

# a delete alone needs 45 cycles (tile 0 invalidated, tile 7 deleted), so 44 must fail
cp "$root/model/tsu_pipeline.m" "$work/pipeline_short_delete_wait.m"
set_constant "$work/pipeline_short_delete_wait.m" DELETE_DRAIN_CYCLES 44
run pipeline_short_delete_wait fail "$mismatch" || result=1

exit "$result"
