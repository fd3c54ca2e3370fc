# Step runner for the integration and sign-off scripts

passed=0
open=0
failed=0
opened=""
failures=""
step_dir="${step_dir:-build/ci}"
mkdir -p "$step_dir"

# Run one step into its log, and count it
# Sign-off exits 0 when every failed check is on the pending list, so a step
# whose log shows an OPEN check counts as open, never as passed.
step() {
    local name="$1"
    shift
    local log="$step_dir/$name.log"
    local start=$SECONDS
    echo "$step_label: $name ..."
    if "$@" > "$log" 2>&1; then
        if grep -q '^OPEN ' "$log"; then
            open=$((open + 1))
            opened="$opened $name"
            echo "$step_label: $name open in $((SECONDS - start)) s, checks on the pending list:"
            grep -A 1 '^OPEN ' "$log" | sed 's/^/    /'
        else
            passed=$((passed + 1))
            echo "$step_label: $name passed in $((SECONDS - start)) s"
        fi
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "$step_label: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# Print the counts, and fail if any step failed
summary() {
    echo "$step_label: open steps:${opened:- none}"
    echo "$step_label: failed steps:${failures:- none}"
    echo "$passed passed, $open open, $failed failed"
    [ "$failed" -eq 0 ]
}
