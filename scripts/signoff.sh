#!/usr/bin/env bash
# Sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

step_label=signoff
step_dir=build/signoff-steps
source scripts/steps.sh

# Rebuild both levels, stopping here if a layout cannot be built
make final-slice views-slice final-top || { echo "signoff: layouts did not build"; exit 1; }

# Sign-off of the slice, then of the top, which reads the slice's verdict
step slice signoff run signoff/zc_slice.toml -j 4 --out build/signoff/zc_slice
step top signoff run signoff/zc_top.toml -j 4 --out build/signoff/zc_top

# Flat timing of both levels at SS and FF in both modes, with the core clock's insertion and spread
step flat-timing make flat-top

# Scan shift through every chain, and control outputs after reset from an unknown state
step scan-slice make scan-slice
step scan-top make scan-top
step reset-slice make xreset-slice
step reset-top make xreset-top

# Targets that sign-off does not measure
step floorplan-slice make check-slice
step targets-slice make targets-slice
step targets-top make targets-top
step clock-slice make clock-slice
step clock-outputs make clock-outputs-top
step ir-sum make ir-sum

summary
