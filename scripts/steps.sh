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
    fi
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
