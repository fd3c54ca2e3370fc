# Step runner for the integration and sign-off scripts

passed=0
open=0
failed=0
opened=""
failures=""
step_dir="${step_dir:-build/ci}"
mkdir -p "$step_dir"

# Judge a finished step from its exit code and its log
# Sign-off exits 0 when every failed check is on the pending list, so a step
# whose log shows an OPEN check counts as open, never as passed.
judge() {
    local name="$1" code="$2" start="$3"
    local log="$step_dir/$name.log"
    if [ "$code" -eq 0 ]; then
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

# Run one step into its log, and count it
step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "$step_label: $name ..."
    "$@" > "$step_dir/$name.log" 2>&1
    judge "$name" $? "$start"
}

# Start one step in the background; step_wait counts it
declare -A step_pids step_starts
step_start() {
    local name="$1"
    shift
    echo "$step_label: $name started in the background ..."
    "$@" > "$step_dir/$name.log" 2>&1 &
    step_pids[$name]=$!
    step_starts[$name]=$SECONDS
}

step_wait() {
    local name="$1"
    local code
    if [ -z "${step_pids[$name]:-}" ]; then
        echo "$step_label: $name was never started"
        failed=$((failed + 1))
        failures="$failures $name"
        return
    fi
    wait "${step_pids[$name]}"
    code=$?
    judge "$name" "$code" "${step_starts[$name]}"
}

# Print the counts, and fail if any step failed
summary() {
    echo "$step_label: open steps:${opened:- none}"
    echo "$step_label: failed steps:${failures:- none}"
    echo "$passed passed, $open open, $failed failed"
    [ "$failed" -eq 0 ]
}
