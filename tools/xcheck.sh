#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tools/xcheck.sh NETLIST WORK_DIR [+scan_chains_stitched] [+stopped_event] [+core_reset_cycles=N] [+cfg_reset_cycles=N]"
netlist=${1:?$usage}
work=${2:?$usage}
shift 2
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
[ -s "$netlist" ] || { echo "xcheck: FAIL $netlist is missing or empty"; exit 1; }
mkdir -p "$work"

# Build the cell models
bash "$root/tb/scan/cell_models.sh" "$work/cells" || { echo "xcheck: FAIL no cell models"; exit 1; }

# Start from all-X, with the kit's functions and the project's SRAM models
echo "xcheck: simulating $netlist, log in $work/sim.log"
status=0
timeout 1800 "${SIM:-poppy}" sim --threads "$threads" --seed 1 -nospecify --top cfr_xcheck_tb \
  "$root/tb/xcheck/cfr_xcheck_tb.sv" "$netlist" "$work/cells/cells.v" "$work/cells/clock_gates.v" \
  "$work/cells/physical.v" "$root"/tb/macros/*.sv "$@" > "$work/sim.log" 2>&1 || status=$?
grep '^xcheck: ' "$work/sim.log" | grep -vE '^xcheck: [0-9]+ passed' || true
summary=$(grep -E '^xcheck: [0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1 || true)
judged=$(sed -n 's/^xcheck: judged: //p' "$work/sim.log" | tail -n 1)
left_out=$(sed -n 's/^xcheck: left out: \([a-z_]*\),.*/\1/p' "$work/sim.log" | paste -sd ' ')
unknown=$(sed -n 's/^xcheck: unknown after reset: //p' "$work/sim.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$summary" != "xcheck: 8 passed, 0 failed" ] || [ -z "$judged" ]; then
  [ -z "$summary" ] && tail -n 20 "$work/sim.log"
  echo "xcheck: FAIL (exit $status): ${summary:-no result}, unknown after reset: ${unknown:-none named}"
  exit 1
fi
echo "xcheck: PASS, known after every reset: $judged, left out: ${left_out:-none}"
