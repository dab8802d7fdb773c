#!/usr/bin/env bash
# Both levels to stream and views, their sign-off runs and the project checks

set -uo pipefail
export TMPDIR=/tmp

# Drop what an enclosing make exported, so that each level's make starts from its own settings
if [ -n "${MAKELEVEL:-}" ]; then
  for name in $(sed -n 's/^export \([A-Z_][A-Z0-9_]*\).*/\1/p' Makefile flow/*.mk | sort -u) \
      LEVEL BUILD THREADS OMP_NUM_THREADS MAKEFLAGS MFLAGS MAKELEVEL; do
    [ "$name" = TMPDIR ] || unset "$name"
  done
fi

threads=${SIGNOFF_THREADS:-6}
check_threads=${CHECK_THREADS:-3}
logs=build/checks/signoff
results=()
failed=0

# Create the build folder, which may be a link to a folder that does not exist yet
mkdir -p "$(readlink -m build)" "$logs"
rm -f "$logs"/*.log "$logs/summary.txt"
touch "$logs/started"

# Run one item with its log, and note its result
item() {
  local name=$1
  shift
  local log=$logs/${name//\//_}.log
  local start=$SECONDS
  echo "signoff: $name started, log $log"
  if "$@" > "$log" 2>&1; then
    results+=("PASS    $name ($((SECONDS - start)) s)")
    echo "signoff: $name passed in $((SECONDS - start)) s"
    return 0
  fi
  failed=$((failed + 1))
  results+=("FAIL    $name ($((SECONDS - start)) s, $log)")
  echo "signoff: $name FAILED in $((SECONDS - start)) s; the end of $log:"
  tail -n 15 "$log" | sed 's/^/    /'
  return 1
}

# Note an item that cannot run
not_run() {
  failed=$((failed + 1))
  results+=("FAIL    $1 (not run: $2)")
  echo "signoff: $1 FAILED, not run: $2"
}

# Pass a sign-off run only on SIGNOFF PASS, since OPEN and PARTIAL also exit with 0
signoff_run() {
  local output
  output=$(mktemp)
  signoff run "$@" | tee "$output"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep '^SIGNOFF ' "$output" | tail -n 1)
  rm -f "$output"
  echo "signoff: exit status $status, verdict ${verdict:-none}"
  [ "$status" -eq 0 ] && [[ $verdict == "SIGNOFF PASS"* ]]
}

# List the project checks from the checks target of flow/checks.mk, each group by its members
database=$(make -pq --no-print-directory checks 2>/dev/null)
checks=()
for group in $(sed -n 's/^checks: //p' <<< "$database" | head -n 1); do
  members=$(sed -n "s/^$group: //p" <<< "$database" | head -n 1)
  if [ -n "$members" ] && ! tr ' ' '\n' <<< "$members" | grep -qv "^$group-"; then
    checks+=($members)
  else
    checks+=("$group")
  fi
done
if [ ${#checks[@]} -eq 0 ]; then
  not_run checks "no check found under the checks target of flow/checks.mk"
fi
echo "signoff: project checks: ${checks[*]}"

# Build the channel to its stream and views, ECO included, and sign it off. Its timing models are
# corrected from that sign-off's timing (make LEVEL=pat_channel models), so the top, whose make
# builds them and then finds the channel up to date, is built after it. Both levels take the flow's
# own thread counts, since a run repeats exactly only at the count that it was built with. The top's
# levels check reads the channel's verdict from the default folder, so both runs write there. Last,
# the top's own models are corrected from the top's sign-off.
channel_built=0
top_built=0
if item build/pat_channel make --no-print-directory LEVEL=pat_channel \
    FLOW_SDC=flow/constraints/pat_channel.sdc gds views; then
  channel_built=1
  item signoff/pat_channel signoff_run signoff/pat_channel.toml -D build=build/pat_channel -j "$threads" \
    --out build/signoff/pat_channel
  # The top needs the sign-off's timing of every mode and corner, whatever its verdict, which is counted above
  timing_files=$(ls build/signoff/pat_channel/timing/*/*/sta.tsv 2>/dev/null | wc -l)
  if [ "$timing_files" -eq 12 ]; then
    if item build/vortex_pat make --no-print-directory LEVEL=vortex_pat \
        FLOW_SDC=flow/constraints/vortex_pat.sdc gds views; then
      top_built=1
    fi
  else
    not_run build/vortex_pat "the channel's sign-off left $timing_files of 12 timing tables, and its models are corrected from them"
  fi
else
  not_run signoff/pat_channel "the channel did not build"
  not_run build/vortex_pat "the channel did not build"
fi
if [ $top_built = 1 ]; then
  if item signoff/vortex_pat signoff_run signoff/vortex_pat.toml -D build=build/vortex_pat -D channel=build/pat_channel \
      -j "$threads" --out build/signoff/vortex_pat; then
    item models/vortex_pat make --no-print-directory LEVEL=vortex_pat FLOW_SDC=flow/constraints/vortex_pat.sdc models
  else
    not_run models/vortex_pat "the top was not signed off"
  fi
else
  not_run signoff/vortex_pat "the top did not build"
  not_run models/vortex_pat "the top did not build"
fi

# Run every project check on the final databases, then each once on a bad input
for check in "${checks[@]}"; do
  if [ $channel_built = 0 ] || { [ $top_built = 0 ] && [[ $check != *-channel ]]; }; then
    not_run "$check" "a level did not build"
    continue
  fi
  item "$check" make --no-print-directory CHECK_REQUIRE_FINAL=1 CHECK_THREADS="$check_threads" "$check"
done
if [ $top_built = 1 ]; then
  item check-selftest make --no-print-directory CHECK_REQUIRE_FINAL=1 CHECK_THREADS="$check_threads" check-selftest
else
  not_run check-selftest "a level did not build"
fi

# Renew the recorded figures of each level that passed, and compare the others with theirs
item record python3 scripts/signoff_record.py --csv runs/signoff.csv --newer-than "$logs/started" \
  --summary "$logs/levels.txt" \
  --report pat_channel=build/signoff/pat_channel/report.json \
  --report vortex_pat=build/signoff/vortex_pat/report.json

# Write the draft of the run record
if commit=$(git rev-parse --short HEAD 2>/dev/null); then
  git diff --quiet HEAD || commit="$commit with local changes"
else
  commit=unknown
fi
{
  echo "make signoff on commit $commit"
  echo
  printf '%s\n' "${results[@]}"
  echo
  echo "$(( ${#results[@]} - failed )) of ${#results[@]} items passed"
  echo
  cat "$logs/levels.txt" 2>/dev/null
} > "$logs/summary.txt"

# Print one line per item
echo "signoff: summary, also in $logs/summary.txt"
printf '    %s\n' "${results[@]}"
echo "signoff: $(( ${#results[@]} - failed )) of ${#results[@]} items passed"
[ $failed -eq 0 ]
