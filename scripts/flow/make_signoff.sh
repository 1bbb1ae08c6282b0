#!/bin/bash
# Build release 3.1 at both levels and sign it off
# Usage: scripts/flow/make_signoff.sh OUT_DIR (SIGNOFF_CORES threads for every flow stage, SIGNOFF_ARGS for signoff)
set -o pipefail

out=${1:?usage: make_signoff.sh OUT_DIR}
cores=${SIGNOFF_CORES:?SIGNOFF_CORES is not set}
title="make signoff"
source "$(dirname "$0")/signoff_steps.sh"

# Release 2.0's tree, whose RTL the side-by-side run and the lowered-T bench read
step release-src make --no-print-directory release-src

# The exhaustive multiplier and squarer check needs no layout, so it runs beside the whole build
step arith-exhaustive make --no-print-directory arith-exhaustive ARITH_THREADS=4 &
arith=$!

# Partition to GDS with its abstract, and the top's synthesis beside it
step stage-flow make --no-print-directory -j2 NUM_CORES=$cores cfr_stage-final abstract cfr_top-synth

# Partition sign-off, the top to GDS with its views, and the function checks side by side
step signoff-cfr_stage make --no-print-directory signoff-stage SIGNOFF_ARGS="$SIGNOFF_ARGS" &
stage=$!
step top-flow make --no-print-directory NUM_CORES=$cores cfr_top-final top-views &
top=$!
step function make --no-print-directory -k fourstate proof sidebyside-long lowered-t thresh-apply reset-crossings &
function=$!
wait $stage $top $function

# Top sign-off, which reads the partition's report, beside the stricter antenna deck, then the project's checks on
# the routed databases
step signoff-cfr_top make --no-print-directory signoff-top SIGNOFF_ARGS="$SIGNOFF_ARGS" &
stage=$!
step antenna make --no-print-directory antenna &
top=$!
wait $stage $top
step checks make --no-print-directory -k checks port-budgets port-budgets-fail handoff-readback CHECK_THREADS=4
wait $arith

finish
