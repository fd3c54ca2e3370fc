#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
open=0
failed=0
opened=""
failures=""
mkdir -p build/ci

# Run one step into its log, and count it
# Sign-off exits 0 when every failed check is on the pending list, so a step
# whose log shows an OPEN check counts as open, never as passed.
step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "ci: $name ..."
    if "$@" > "$log" 2>&1; then
        if grep -q '^OPEN ' "$log"; then
            open=$((open + 1))
            opened="$opened $name"
            echo "ci: $name open in $((SECONDS - start)) s, checks on the pending list:"
            grep -A 1 '^OPEN ' "$log" | sed 's/^/    /'
        else
            passed=$((passed + 1))
            echo "ci: $name passed in $((SECONDS - start)) s"
        fi
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# Lock, design, benches and coverage at both levels
step slice-function signoff run signoff/zc_slice.toml --only lock,design,bench,coverage --out build/ci/signoff-slice-function
step top-function signoff run signoff/zc_top.toml --only lock,design,bench,coverage --out build/ci/signoff-top-function

# Mutants of the RTL at both levels, under the same benches
step slice-mutants signoff run signoff/zc_slice.toml --only mutants -j 3 --out build/ci/signoff-slice-mutants
step top-mutants signoff run signoff/zc_top.toml --only mutants -j 3 --out build/ci/signoff-top-mutants

# Slice flow at full size and its checks
step slice-flow make ci-slice

# Top flow at full size and its checks
step top-flow make ci-top

echo "ci: open steps:${opened:- none}"
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
