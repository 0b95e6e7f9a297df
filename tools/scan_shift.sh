#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tools/scan_shift.sh NETLIST CHAIN_LIST WORK_DIR"
netlist=${1:?$usage}
chains=${2:?$usage}
work=${3:?$usage}
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
for file in "$netlist" "$chains"; do
  [ -s "$file" ] || { echo "scan_shift: FAIL $file is missing or empty"; exit 1; }
done
mkdir -p "$work"

# Build the cell models and trace the chains
bash "$root/tb/scan/cell_models.sh" "$work/cells" || { echo "scan_shift: FAIL no cell models"; exit 1; }
trace=0
python3 "$root/tb/scan/trace_chains.py" "$netlist" "$chains" "$work/plusargs.txt" || trace=$?
if [ ! -s "$work/plusargs.txt" ]; then
  echo "scan_shift: FAIL the trace wrote no chain lengths"
  exit 1
fi

# Shift a random pattern through every chain, four-state and without delays
echo "scan_shift: simulating $netlist, log in $work/sim.log"
status=0
timeout 1800 "${SIM:-poppy}" sim --threads "$threads" --seed 1 -nospecify --top cfr_scan_tb \
  "$root/tb/scan/cfr_scan_tb.sv" "$netlist" "$work/cells/cells.v" "$work/cells/clock_gates.v" \
  "$work/cells/physical.v" "$root"/tb/macros/*.sv -f "$work/plusargs.txt" > "$work/sim.log" 2>&1 || status=$?
grep '^scan_shift: chain .* \(PASS\|FAIL\)\|scan_shift: chain [0-9]*, cycle' "$work/sim.log" || true
summary=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$work/sim.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ] || [ "$summary" != "scan_shift: 8 passed, 0 failed" ]; then
  [ -z "$summary" ] && tail -n 20 "$work/sim.log"
  echo "scan_shift: FAIL the simulation (exit $status): ${summary:-no result}"
  exit 1
fi
if [ "$trace" -ne 0 ]; then
  echo "scan_shift: FAIL the chains in the netlist differ from $chains"
  exit 1
fi
echo "scan_shift: PASS, 8 chains shift their pattern"
