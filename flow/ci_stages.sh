#!/usr/bin/env bash
# Continuous integration stages
set -uo pipefail

start=$(date +%s)
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Run the stages of one lane in order
run_lane() {
    local stage
    for stage in "$@"; do
        echo "ci: stage $stage started at $(( $(date +%s) - start )) s"

        # Skip packing after a failed synthesis, which left no netlist
        if [ "$stage" = pack ] && [ "$(cat "$logs/synth.result" 2>/dev/null)" = FAIL ]; then
            echo "ci: no netlist from synthesis" > "$logs/$stage.log"
            echo FAIL > "$logs/$stage.result"
            echo "ci: stage pack FAIL, no netlist from synthesis"
            continue
        fi

        if make --no-print-directory "$stage" > "$logs/$stage.log" 2>&1; then
            echo PASS > "$logs/$stage.result"
        else
            echo FAIL > "$logs/$stage.result"
        fi
        echo "ci: stage $stage $(cat "$logs/$stage.result") at $(( $(date +%s) - start )) s"
    done
}

# Each argument is a step, and a step's lanes, separated by "&", run side by
# side. Every stage runs, even after a failure. A stage's log is printed
# once its step ends, so that the logs of parallel lanes do not interleave.
order=()
for step in "$@"; do
    IFS='&' read -r -a lanes <<< "$step"
    pids=()
    for lane in "${lanes[@]}"; do
        read -r -a stages <<< "$lane"
        [ ${#stages[@]} -eq 0 ] && continue
        order+=("${stages[@]}")
        run_lane "${stages[@]}" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid"
    done

    # Print the logs of the step's stages
    for lane in "${lanes[@]}"; do
        read -r -a stages <<< "$lane"
        for stage in "${stages[@]}"; do
            echo "ci: ---- log of stage $stage ----"
            cat "$logs/$stage.log"
        done
    done
done

# Count every stage, and a stage without a result as a failure
passed=0
failed=0
failures=""
for stage in "${order[@]}"; do
    if [ "$(cat "$logs/$stage.result" 2>/dev/null)" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $stage"
    fi
done

echo "ci: finished in $(( $(date +%s) - start )) s${failures:+, failed:$failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
