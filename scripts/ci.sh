#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# Run one step into its log, and count it
step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "ci: $name ..."
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# Lock, design and benches at both levels
step slice-function signoff run signoff/zc_slice.toml --only lock,design,bench --out build/ci/signoff-slice-function
step top-function signoff run signoff/zc_top.toml --only lock,design,bench --out build/ci/signoff-top-function

# Slice flow at full size and its checks
step slice-flow make ci-slice

# Top flow at full size and its checks
step top-flow make ci-top

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
