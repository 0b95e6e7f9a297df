#!/usr/bin/env bash
# Transform unit testbench run

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-rtl}
build=$root/build/transform_tb
cd "$root"

# Find the sources
sources=()
[ -f "$rtl/cfr_pkg.sv" ] && sources+=("$rtl/cfr_pkg.sv")
for file in "$rtl"/cfr_transform*.sv; do
  [ -f "$file" ] && sources+=("$file")
done
if [ ! -f "$rtl/cfr_transform.sv" ]; then
  echo "run_transform_tb: $rtl/cfr_transform.sv is missing" >&2
  exit 1
fi

# Connect the test enable only where the module has one
defines=()
if sed -n '/^module cfr_transform\b/,/);/p' "$rtl/cfr_transform.sv" | grep -qw scan_en; then
  defines+=(+define+TRANSFORM_SCAN_EN)
fi

# Write a latch model for each clock-gate cell of the kit that the RTL uses
mkdir -p "$build"
cells=$(grep -ohE '\bICGx[0-9A-Za-z]+_ASAP7_75t_[A-Z]+\b' "$rtl"/*.sv 2>/dev/null | sort -u || true)
for cell in $cells; do
  cat > "$build/$cell.sv" <<MODEL
// Clock-gate cell model for simulation, written by scripts/run_transform_tb.sh
module $cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
  sources+=("$build/$cell.sv")
done

# Build
echo "building the transform testbench in $build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module cfr_transform_tb -Mdir "$build/obj" -o cfr_transform_tb \
  -y "$rtl" +libext+.sv "${defines[@]}" "${sources[@]}" tb/cfr_transform_tb.sv \
  > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; echo "run_transform_tb: build failed" >&2; exit 1; }

# Run from the project root, where the case files are
echo "running; arguments go to the testbench, +stride=7 for every 7th position and bin"
status=0
timeout 900 "$build/obj/cfr_transform_tb" +verilator+quiet "$@" 2>&1 | tee "$build/run.log" || status=$?
if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$build/run.log" \
   || [ "$(grep -E '^BENCH (PASS|FAIL)$' "$build/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "run_transform_tb: failed (exit $status), log in $build/run.log" >&2
  exit 1
fi
echo "run_transform_tb: passed"
