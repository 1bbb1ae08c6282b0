#!/bin/bash
# Build release 1.0 and ECO 1, and sign off the ECO at both levels
# Usage: scripts/flow/make_signoff.sh OUT_DIR (SIGNOFF_CORES threads for every flow stage, SIGNOFF_ARGS
# for signoff, SIGNOFF_RELEASE_1_0=1 to sign off release 1.0's levels too)
set -o pipefail

out=${1:?usage: make_signoff.sh OUT_DIR}
cores=${SIGNOFF_CORES:?SIGNOFF_CORES is not set}
mkdir -p "$out"
summary=$out/summary.txt
commit=$(git rev-parse --short HEAD) || exit 1
echo "make signoff at commit $commit, $(git status --porcelain --untracked-files=no | wc -l) tracked files modified," \
  "$cores threads, signoff run ${SIGNOFF_ARGS:-whole}, started $(date -u '+%F %T') UTC" > "$summary"
cat "$summary"

# Prefix each line with the time of day
stamp() {
  while IFS= read -r line; do printf '%s %s\n' "$(date -u +%T)" "$line"; done
}

# Run one step, log it and add its result to the summary. A sign-off step passes only on SIGNOFF PASS.
step() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "== make signoff: $name started"
  "$@" 2>&1 | stamp > "$out/$name.log"
  local status=$?
  local verdict=""
  if [[ $name == signoff-* ]]; then
    verdict=$(grep -oE 'SIGNOFF [A-Z]+' "$out/$name.log" | tail -1)
    [ "$verdict" = "SIGNOFF PASS" ] || status=1
  fi
  local result=$([ $status -eq 0 ] && echo pass || echo FAIL)
  local minutes=$(awk -v s=$((SECONDS - begin)) 'BEGIN { printf "%.1f", s / 60 }')
  printf '%-22s %-4s %6s min  %s\n' "$name" "$result" "$minutes" "$verdict" >> "$summary"
  echo "== make signoff: $name $result after $minutes min $verdict"
  [ $status -eq 0 ] || tail -20 "$out/$name.log"
  return $status
}

# Release 1.0's partition to GDS with its abstract, and beside it the top's synthesis, the ECO's patched sources and
# their synthesis
step stage-flow make --no-print-directory -j3 NUM_CORES=$cores cfr_stage-final abstract cfr_top-synth eco1-src \
  build/flow/cfr_stage-eco1/synth.v

# Release 1.0's top to GDS, and ECO 1 on the partition's routed database, side by side in one make, so that the
# partition's checksum files are read by one process only
step top-flow-eco1 make --no-print-directory -j2 NUM_CORES=$cores cfr_top-final eco1-stage

# Release 1.0's own sign-off, only when asked for: its layouts are those of its own run
if [ "${SIGNOFF_RELEASE_1_0:-0}" = 1 ]; then
  step signoff-cfr_stage signoff run signoff/cfr_stage.toml $SIGNOFF_ARGS
  step signoff-cfr_top signoff run signoff/cfr_top.toml $SIGNOFF_ARGS
fi

# The ECO's top GDS and both levels' views, then the ECO partition's sign-off beside the stricter antenna deck
step eco1-top make --no-print-directory -j2 NUM_CORES=$cores eco1-top eco1-views
step signoff-cfr_stage-eco1 signoff run signoff/cfr_stage-eco1.toml $SIGNOFF_ARGS &
step antenna make --no-print-directory eco1-antenna &
wait

# The top's sign-off, which reads the partition's report, then the project's checks, whose flat timing reads both
# sign-off runs' netlists and parasitics
step signoff-cfr_top-eco1 signoff run signoff/cfr_top-eco1.toml $SIGNOFF_ARGS
step checks make --no-print-directory -k eco1-checks CHECK_THREADS=4

echo "finished $(date -u '+%F %T') UTC, $(awk -v s=$SECONDS 'BEGIN { printf "%.1f", s / 60 }') min" >> "$summary"

# Keep every run's summary, since a rerun finds the built stages current and builds nothing
cat "$summary" >> "$out/history.txt"
echo "== make signoff: summary"
cat "$summary"
if grep -qE '^[a-z_-]+ +FAIL' "$summary"; then
  echo "make signoff: FAIL"
  exit 1
fi
echo "make signoff: PASS"
