#!/bin/bash
# Top-level bench runner
set -uo pipefail

cd "$(dirname "$0")/.." || exit 1

# read the bench description
if [ ! -f design.json ]; then
  echo "run_bench: design.json not found" >&2
  exit 1
fi
description=$(python3 - <<'EOF'
import glob, json, shlex
design = json.load(open("design.json"))
bench = design["bench"]
rtl = list(design["files"])
rtl += [path for path in sorted(glob.glob("rtl/*.sv")) if path not in rtl]
models = [path for macro in design.get("macros") or [] for path in macro.get("model") or []]
models += sorted(glob.glob("tb/macros/*.sv")) + sorted(glob.glob("tb/cells/*.sv"))
models = list(dict.fromkeys(models))
sources = rtl + [path for path in models if path not in rtl] + list(bench["files"])
includes = ["-I" + path for path in (design.get("inc") or []) + (bench.get("inc") or [])]
defines = []
for table in (design.get("defines"), bench.get("defines")):
    if isinstance(table, dict):
        defines += ["-D%s=%s" % (name, value) for name, value in table.items()]
    else:
        defines += ["-D" + name for name in table or []]
clocks = design.get("clocks") or []
period = clocks[0].get("period_ns") if clocks else None
print("top=" + shlex.quote(bench["top"]))
print("timescale=" + shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("period=" + shlex.quote(str(period or 0.889)))
print("sources=(" + " ".join(shlex.quote(path) for path in sources) + ")")
print("options=(" + " ".join(shlex.quote(word) for word in includes + defines) + ")")
print("runs=(" + " ".join(shlex.quote(entry) for entry in bench["plusargs"]) + ")")
EOF
) || { echo "run_bench: design.json has no usable bench entry" >&2; exit 1; }
eval "$description"

for path in "${sources[@]}"; do
  if [ ! -f "$path" ]; then
    echo "run_bench: missing source $path" >&2
    exit 1
  fi
done

# build the bench
folder=build/bench
rm -rf "$folder"
mkdir -p "$folder"
echo "run_bench: building $top from ${#sources[@]} files into $folder"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
    --top-module "$top" --Mdir "$folder/obj" -o "$top" \
    "${options[@]}" "${sources[@]}" > "$folder/build.log" 2>&1; then
  grep -m 10 -E "^%Error" "$folder/build.log" >&2
  echo "run_bench: build failed, see $folder/build.log" >&2
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - start )) s"

# run each entry, from random register and memory contents if RANDOM_START=N
start_words=()
if [ -n "${RANDOM_START:-}" ]; then
  start_words=(+verilator+rand+reset+2 "+verilator+seed+$RANDOM_START")
fi
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  read -r -a words <<< "$entry"
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$folder/$(echo "$name" | tr '/=,' '___').log"
  run_start=$(date +%s.%N)
  timeout 300 "$folder/obj/$top" "${start_words[@]}" "${words[@]}" "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v -E "^- " "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|^%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ $code -eq 124 ] && last="time-out after 300 s"
  fi
  printf "%-24s %7.2f s  %s\n" "$name" "$seconds" "$last"
done
printf "run_bench: all runs took %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
