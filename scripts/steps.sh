# Counted steps for ci.sh and signoff.sh
# The caller sets label before sourcing this file.

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "== $label: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== $label: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $label: $name FAILED in $((SECONDS - start)) s"
        return 1
    fi
}

# Run a step in the background, with its output in a log of its own
beside_pids=()
beside_names=()
beside_logs=()
step_beside() {
    local name=$1
    shift
    local log=$beside_dir/beside_${#beside_pids[@]}.log
    echo "== $label: $name started in the background, log $log"
    step "$name" "$@" > "$log" 2>&1 &
    beside_pids+=($!)
    beside_names+=("$name")
    beside_logs+=("$log")
}

# Wait for the background steps, print their logs and count them
join_steps() {
    local index
    for index in "${!beside_pids[@]}"; do
        if wait "${beside_pids[$index]}"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("${beside_names[$index]}")
        fi
        cat "${beside_logs[$index]}"
    done
    beside_pids=()
    beside_names=()
    beside_logs=()
}

# List the failed steps and fail if there are any
finish() {
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$label: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
