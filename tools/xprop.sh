#!/usr/bin/env bash
# Four-state run of the testbench

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tools/xprop.sh DESIGN_JSON WORK_DIR [+test=NAME ...]"
design=${1:?$usage}
work=${2:?$usage}
shift 2
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
[ -s "$design" ] || { echo "xprop: FAIL $design is missing or empty"; exit 1; }
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

# Read the sources, the runs and the clock period from the design description
python3 - "$design" "$work" "$@" <<'EOF'
import json, sys
design, work, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
data = json.load(open(design))
bench = data["bench"]
models = [path for macro in data["macros"] for path in macro["model"]]
if not data["macros"]:
    sys.exit(f"xprop: FAIL {design} lists no macros")
open(f"{work}/macros.txt", "w").write("\n".join(macro["name"] for macro in data["macros"]) + "\n")
open(f"{work}/design.f", "w").write("\n".join(data["files"]) + "\n")
open(f"{work}/models.f", "w").write("\n".join(models) + "\n")
open(f"{work}/bench.f", "w").write("\n".join(bench["files"]) + "\n")
open(f"{work}/runs.txt", "w").write("\n".join(runs or bench["plusargs"]) + "\n")
open(f"{work}/settings", "w").write(f"top={data['top']}\nbench_top={bench['top']}\n"
                                    f"period_ns={data['clocks'][0]['period_ns']}\n")
EOF
source "$work/settings"
echo "xprop: $design, top $top, bench $bench_top, $(wc -l < "$work/runs.txt") runs at $period_ns ns"
echo "xprop: SRAM types $(tr '\n' ' ' < "$work/macros.txt")"

# Build the clock-gate models
bash "$root/tb/scan/cell_models.sh" "$work/cells" > "$work/cells.log" 2>&1 \
  || { cat "$work/cells.log"; echo "xprop: FAIL no cell models"; exit 1; }

# Write the register sampler from the elaborated design
echo "xprop: listing the registers of $top"
yosys -q -l "$work/registers.log" -p "read_slang --ignore-assertions --top $top $(tr '\n' ' ' < "$work/design.f") \
  $(tr '\n' ' ' < "$work/models.f") $work/cells/clock_gates.v; hierarchy -top $top; proc; \
  write_json $work/registers.json" > /dev/null \
  || { tail -n 20 "$work/registers.log"; echo "xprop: FAIL the design was not read"; exit 1; }
python3 "$root/tb/xprop/registers.py" "$work/registers.json" "$work/registers.sv" --top "$top" \
  $(sed 's/^/--model /' "$work/models.f") || { echo "xprop: FAIL no register sampler"; exit 1; }

# Run every bench run from the project root, as the sign-off bench check does
status=0
while read -r run; do
  [ -n "$run" ] || continue
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$work/run.$name.log"
  echo "xprop: running $run"
  start=$(date +%s)
  sim_status=0
  timeout 1500 "${SIM:-poppy}" sim --threads "$threads" --seed 1 --top "$bench_top" \
    -f "$work/design.f" -f "$work/models.f" "$work/cells/clock_gates.v" -f "$work/bench.f" \
    "$root/tb/xprop/cfr_xprop_ports.sv" "$root/tb/xprop/cfr_xprop_sram.sv" "$work/registers.sv" \
    $run "+period_ns=$period_ns" < /dev/null > "$log" 2>&1 || sim_status=$?
  echo "xprop: $run ended with exit $sim_status after $(( $(date +%s) - start )) s, log in $log"
  grep -E '^\[[0-9]+\] xprop: ' "$log" | grep -v 'unknown again after it was known' | head -n 20 || true
  python3 "$root/tb/xprop/judge.py" "$log" --allowed "$root/tb/xprop/idle_data.txt" \
    $(sed 's/^/--macro /' "$work/macros.txt") || status=1
  if [ "$sim_status" -ne 0 ]; then
    grep -m 5 -E '^(ERROR|BENCH FAIL)' "$log" || tail -n 20 "$log"
    echo "xprop: FAIL $run, the simulator ended with exit $sim_status"
    status=1
  fi
done < "$work/runs.txt"

[ "$status" -eq 0 ] || { echo "xprop: FAIL"; exit 1; }
echo "xprop: PASS, no unknown value reaches a port, an SRAM write or an unlisted register"
