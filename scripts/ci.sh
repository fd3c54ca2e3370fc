#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

step_label=ci
step_dir=build/ci
source scripts/steps.sh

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

# Scan flush and four-state reset of both levels' routed netlists, and the flush of damaged slices
step netlist make scan-slice scan-bad xreset-slice scan-top xreset-top

summary
