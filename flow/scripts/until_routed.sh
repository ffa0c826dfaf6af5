#!/usr/bin/env bash
# Runs a post-route stage, and runs it again while it stops with status 3: its
# incremental detailed route met a pin without an access point (DRT-1231), and
# reroute_changes (flow/scripts/eco_route.tcl) listed that pin's net in
# LIST_FILE, to be routed again from its own guides in the next run. The list
# starts empty; at most 12 runs.
#   until_routed.sh LIST_FILE COMMAND...
set -uo pipefail
list=$1
shift
rm -f "$list"
export ECO_RESTORE_NETS=$list
for run in $(seq 1 12); do
    "$@"
    status=$?
    if (( status != 3 )); then
        exit "$status"
    fi
    echo "until_routed: run $run stopped on a pin without an access point; nets listed: $(tr '\n' ' ' <"$list")"
done
echo "until_routed: 12 runs stopped on pins without an access point"
exit 3
