#!/bin/bash
# Build and sign off both levels
# Usage: scripts/flow/make_signoff.sh OUT_DIR (SIGNOFF_CORES threads for every flow stage, SIGNOFF_ARGS for signoff)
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
  printf '%-16s %-4s %6s min  %s\n' "$name" "$result" "$minutes" "$verdict" >> "$summary"
  echo "== make signoff: $name $result after $minutes min $verdict"
  [ $status -eq 0 ] || tail -20 "$out/$name.log"
  return $status
}

# Partition to GDS with its abstract, and the top's synthesis beside it
step stage-flow make --no-print-directory -j2 NUM_CORES=$cores cfr_stage-final abstract cfr_top-synth

# Partition sign-off, the top to GDS and the four-state simulation side by side
step signoff-cfr_stage signoff run signoff/cfr_stage.toml $SIGNOFF_ARGS &
step top-flow make --no-print-directory NUM_CORES=$cores cfr_top-final &
step fourstate make --no-print-directory fourstate &
wait

# Top sign-off, which reads the partition's report, then the project's checks on the routed databases
step signoff-cfr_top signoff run signoff/cfr_top.toml $SIGNOFF_ARGS
step checks make --no-print-directory -k checks CHECK_THREADS=4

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
