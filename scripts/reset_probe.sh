#!/bin/bash
# Reset edges of the top's RTL (the tables of the integration notes' "Resets and
# the first transfer") at four phases of ring_clk against clk, and a shift of
# every tile chain with both resets held low, on the final tile netlist that
# scripts/scan_shift_sim tile leaves in build/checks/scan_tile.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/integration_resets
mkdir -p $out/scan_in_reset
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module reset_probe_tb -Mdir $out/obj \
  $(jq -r '.files[]' design.json) tests/cases/icg_model.v tests/probe/reset_probe_tb.sv > $out/build.log 2>&1
status=0
for phase in 137 1999 3333 4871; do
  $out/obj/Vreset_probe_tb +ring_phase=$phase > $out/run_phase$phase.log 2>&1 || status=1
  grep -Eq 'RESET PROBE +MATCH, 0 mismatches' $out/run_phase$phase.log || status=1
  grep 'RESET PROBE' $out/run_phase$phase.log || echo "RESET PROBE phase $phase: no result line"
done
scan=build/checks/scan_tile
iverilog -g2005 -DDUT=tsu_tile -Pscan_shift_tb.PORTS=21 -Pscan_shift_tb.RESET_LEVEL=0 -s scan_shift_tb -o $out/scan_in_reset/sim.vvp \
  tests/cases/scan_shift_tb.v tests/cases/icg_model.v $scan/cells.v $scan/tile.v > $out/scan_in_reset/compile.log 2>&1
vvp -n $out/scan_in_reset/sim.vvp +chains=$scan/chains.txt > $out/scan_in_reset/sim.log 2>&1 || status=1
grep -q 'failed chains 0$' $out/scan_in_reset/sim.log || status=1
grep 'shift cycles' $out/scan_in_reset/sim.log || echo "SCAN SHIFT WITH RESETS LOW: no result line"
exit $status
