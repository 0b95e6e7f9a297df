#!/usr/bin/env bash
# Run the CI steps in lanes that run side by side, each lane's steps one after another.
#
#   ci_lanes.sh LOG_DIR "STEPS_AFTER_FLOW" "LANE 1 STEPS" "LANE 2 STEPS" ...
#
# Each step is a make target whose output goes to LOG_DIR/STEP.log. A line reports each step as it ends. When every
# lane has ended, each step's log and time are printed in lane order, then the tally. A step that ran and
# failed, a step with no status and a step listed after the flow in a lane whose ci-flow failed each count as
# failed. The exit status is 0 only when every step passed.
set -u

log_dir=$1
after_flow=" $2 "
shift 2
all_steps=$(printf '%s\n' $* | sort)
if [ -n "$(printf '%s\n' "$all_steps" | uniq -d)" ]; then
    echo "ci: FAIL, a step is listed twice: $(printf '%s\n' "$all_steps" | uniq -d | tr '\n' ' ')"
    exit 1
fi
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.status "$log_dir"/*.seconds

run_lane() {
    local flow=ok step start status
    for step in $1; do
        start=$(date +%s)
        if [ "$flow" != ok ] && [[ "$after_flow" == *" $step "* ]]; then
            echo "$step: FAIL, not run because the flow failed" > "$log_dir/$step.log"
            status=1
        else
            make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1
            status=$?
        fi
        echo $(( $(date +%s) - start )) > "$log_dir/$step.seconds"
        echo "$status" > "$log_dir/$step.status"
        if [ "$status" -eq 0 ]; then echo "ci: $step passed"; else echo "ci: $step FAILED"; fi
        if [ "$status" -ne 0 ] && [ "$step" = ci-flow ]; then flow=failed; fi
    done
}

pids=()
for lane in "$@"; do
    run_lane "$lane" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

passed=0
failed=0
failures=""
for lane in "$@"; do
    for step in $lane; do
        echo "----- $step"
        cat "$log_dir/$step.log" 2> /dev/null || echo "$step: FAIL, no log"
        status=$(cat "$log_dir/$step.status" 2> /dev/null || echo missing)
        echo "$step: $(cat "$log_dir/$step.seconds" 2> /dev/null || echo '?') s"
        if [ "$status" = 0 ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures="$failures $step"
        fi
    done
done
if [ "$failed" -gt 0 ]; then echo "ci: failed:$failures"; fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
