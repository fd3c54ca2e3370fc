#!/usr/bin/env bash
# Sign-off of both levels
#
# Order: the slice's layout and views, the slice's sign-off (the top's 'levels' check reads its
# verdict), the top's layout, the project's own checks, and then the top's sign-off alone, because
# it takes most of the machine's memory (a run of six cores beside the project's checks and a slice
# run was killed for memory). The IR sum comes last, since it reads both sign-off reports.
set -uo pipefail
cd "$(dirname "$0")/.."

step_label=signoff
step_dir=build/signoff-steps
source scripts/steps.sh

# Cores for each sign-off run. The top's DRC runs some 990 windows of about two minutes and 0.45 GB each,
# some 32 hours of one core, so the top runs on twelve. Run so06 on twelve had DRC done after 3.7 hours
# and 43.7 GB in use at its peak, while two equivalence proofs of some 9 GB each ran beside the run's
# own 11 to 16 GB. Its timing audits, one core for each mode, run through every port one by one, some
# 33 ports a minute; in run so07 they reached their 180-minute time-out at about 6,000 of 7,196 pins,
# so the top's configuration has patience 5. A whole top run takes over six hours.
SLICE_CORES="${SIGNOFF_SLICE_CORES:-6}"
TOP_CORES="${SIGNOFF_TOP_CORES:-12}"

# The slice's layout and views, stopping here if they cannot be built
make final-slice views-slice || { echo "signoff: the slice's layout did not build"; exit 1; }

# Sign-off of the slice
step slice signoff run signoff/zc_slice.toml -j "$SLICE_CORES" --out build/signoff/zc_slice

# The top's layout, stopping here if it cannot be built
make final-top || { echo "signoff: the top's layout did not build"; exit 1; }

# Flat timing of both levels at SS and FF in both modes, with the core clock's insertion and spread
step flat-timing make flat-top

# Scan shift through every chain, and control outputs after reset from an unknown state
step scan-slice make scan-slice
step scan-top make scan-top
step scan-bad make scan-bad
step reset-slice make xreset-slice
step reset-top make xreset-top

# Targets that sign-off does not measure
step floorplan-slice make check-slice
step targets-slice make targets-slice
step targets-top make targets-top
step sources-top make sources-top
step clock-slice make clock-slice
step clock-outputs make clock-outputs-top

# Sign-off of the top, then the IR sum of both levels
step top signoff run signoff/zc_top.toml -j "$TOP_CORES" --out build/signoff/zc_top
step ir-sum make ir-sum

summary
