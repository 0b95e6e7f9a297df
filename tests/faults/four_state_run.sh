#!/usr/bin/env bash
# Four-state bench run with its failures

set -uo pipefail

usage="usage: tests/faults/four_state_run.sh DESIGN_JSON WORK_DIR +test=NAME"
design=${1:?$usage}
work=${2:?$usage}
run=${3:?$usage}
name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
log="$work/run.$name.log"

# Run the bench in four states
echo "four-state run: $run of $design"
rm -f "$log"
bash tools/xprop.sh "$design" "$work" "$run"
status=$?

# Show what the bench itself reported, since the script shows it only on a crash
if [ ! -s "$log" ]; then
  echo "four-state run: FAIL, no log at $log"
  exit 1
fi
grep -E '^BENCH (PASS|FAIL)' "$log" | head -n 40
echo "four-state run: exit $status"
exit $status
