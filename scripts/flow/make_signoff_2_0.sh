#!/bin/bash
# Rebuild release 2.0 from its commit and sign it off at both levels
# Usage: scripts/flow/make_signoff_2_0.sh OUT_DIR (SIGNOFF_CORES threads for every flow stage, SIGNOFF_ARGS for signoff)
set -o pipefail

out=${1:?usage: make_signoff_2_0.sh OUT_DIR}
cores=${SIGNOFF_CORES:?SIGNOFF_CORES is not set}
title="make signoff-2.0"
source "$(dirname "$0")/signoff_steps.sh"

# Run the release's own Makefile in its tree. Its release-src target needs a repository, which the tree lacks, so
# make takes it as done: the first step below has extracted release 1.1's tree in its place. MAKEFLAGS is dropped so
# that no variable given to the mainline's make reaches the release's.
release_make() {
  env -u MAKEFLAGS make --no-print-directory -C build/release-2.0 -o release-src NUM_CORES=$cores "$@"
}

# Write a level's plain SDC views, then compare its files with the release run's digests
level_layouts() {
  release_make build/flow/$1/abstract/$1_func.sdc build/flow/$1/abstract/$1_shift.sdc \
    && make --no-print-directory release-layouts LAYOUTS_UNDER=build/flow/$1
}

# Release 2.0's tree from its commit, with release 1.1's inside it and ECO 1's patched copy
step release-src make --no-print-directory release-2.0-src

# Partition to GDS with its abstract, and the top's synthesis beside it
step stage-flow release_make -j2 cfr_stage-final abstract cfr_top-synth
step stage-layouts level_layouts cfr_stage

# Partition sign-off, the top to GDS with its views, and the release's function checks side by side. The long
# side-by-side run compares release 2.0's RTL with release 1.1's, as in the release run.
step signoff-cfr_stage release_make signoff-stage SIGNOFF_ARGS="$SIGNOFF_ARGS" &
step top-flow release_make cfr_top-final top-views &
step function release_make -k fourstate proof sidebyside-long lowered-t &
wait
step top-layouts level_layouts cfr_top

# Top sign-off, which reads the partition's report, beside the stricter antenna deck, then the release's checks on
# the routed databases
step signoff-cfr_top release_make signoff-top SIGNOFF_ARGS="$SIGNOFF_ARGS" &
step antenna release_make antenna &
wait
step checks release_make -k checks handoff-readback CHECK_THREADS=4

# Show the comparison failing on the rebuilt tree with one file changed
step layouts-damaged make --no-print-directory release-layouts-damaged

finish
