#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
export TMPDIR=/tmp

# Drop what an enclosing make exported, so that each level's make starts from its own settings
if [ -n "${MAKELEVEL:-}" ]; then
  for name in $(sed -n 's/^export \([A-Z_][A-Z0-9_]*\).*/\1/p' Makefile flow/*.mk | sort -u) \
      LEVEL BUILD THREADS OMP_NUM_THREADS MAKEFLAGS MFLAGS MAKELEVEL; do
    [ "$name" = TMPDIR ] || unset "$name"
  done
fi

threads=${CI_THREADS:-12}
root=${CI_BUILD:-build}
logs=$root/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
missed=()

# Run one step and count it
step() {
  local name=$1
  shift
  local log=$logs/${name//\//_}.log
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
    return 0
  fi
  failed=$((failed + 1))
  missed+=("$name")
  echo "ci: $name FAILED in $((SECONDS - start)) s; the end of $log:"
  tail -n 25 "$log" | sed 's/^/    /'
  return 1
}

# Count a step that cannot run
skip() {
  failed=$((failed + 1))
  missed+=("$1")
  echo "ci: $1 FAILED, not run: $2"
}

# Run a check on a bad input and require its stated failures
expect_failure() {
  local expected=$1
  shift
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output"
  if [ $status -eq 0 ]; then
    echo "expected a failure, but the check passed"
    return 1
  fi
  local missing=0
  while IFS= read -r line; do
    [ -z "$line" ] && continue
    if ! grep -qF -- "$line" <<< "$output"; then
      echo "missing from the output: $line"
      missing=1
    fi
  done < "$expected"
  return $missing
}

channel_odb=$root/pat_channel/5_global_place.odb
top_netlist=$root/vortex_pat/1_synth.v

# Split the cores between the channel's flow and the checks beside it
flow_threads=$(( threads / 4 > 2 ? threads / 4 : 2 ))
check_threads=$(( threads - flow_threads > 1 ? threads - flow_threads : 1 ))

# Start the channel's flow through global placement
echo "ci: flow/pat_channel started with $flow_threads threads"
flow_start=$SECONDS
(
  make LEVEL=pat_channel BUILD="$root/pat_channel" THREADS="$flow_threads" \
    FLOW_SDC=flow/constraints/pat_channel.sdc global_place > "$logs/flow_pat_channel.log" 2>&1
  echo "$? $((SECONDS - flow_start))" > "$logs/flow_pat_channel.status"
) &
flow_job=$!

# Compare the locked limits
step lock signoff lock

# Run the channel's directed tests
step bench/channel make --no-print-directory BENCH_CHANNEL_BUILD="$root/bench/channel" bench-channel

# Say whether the bench check of a sign-off run passed
bench_passed() {
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")' \
    "$1/report.json" 2> /dev/null
}

# Check the design, bench and coverage of each level, then the mutants. Coverage runs beside the
# bench in the same sign-off run, so it adds little time.
for level in pat_channel vortex_pat; do
  function_out=$logs/signoff/$level-function
  step "function/$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage -j "$check_threads" \
    --out "$function_out"
  if bench_passed "$function_out"; then
    step "mutants/$level" signoff run "signoff/$level.toml" --only mutants -j "$check_threads" \
      --out "$logs/signoff/$level-mutants"
  else
    skip "mutants/$level" "the bench does not pass"
  fi
done

# Run the antenna check on gates whose diode is missing or joined too late
step antenna/bad_case expect_failure tests/cases/antenna_late_diode.expected \
  bash -c "$PYTHON_EXE tests/cases/antenna_late_diode.py $logs/antenna_late_diode.gds && \
    $PYTHON_EXE scripts/check_antenna.py --layout $logs/antenna_late_diode.gds --top antenna_late_diode \
      --work $logs/antenna_late_diode --threads 2"

# Wait for the channel's flow
wait "$flow_job"
read -r flow_status flow_seconds < "$logs/flow_pat_channel.status" || flow_status=1
if [ "$flow_status" = 0 ]; then
  passed=$((passed + 1))
  echo "ci: flow/pat_channel passed in ${flow_seconds} s"
else
  failed=$((failed + 1))
  missed+=(flow/pat_channel)
  echo "ci: flow/pat_channel FAILED; the end of $logs/flow_pat_channel.log:"
  tail -n 25 "$logs/flow_pat_channel.log" | sed 's/^/    /'
fi

# Hold the placed channel to its constraints and floorplan
if [ "$flow_status" = 0 ]; then
  step early/pat_channel signoff run signoff/pat_channel.toml --early "$channel_odb" -j "$threads" \
    --out "$logs/signoff/pat_channel-early"
  step floorplan/pat_channel env LEVEL=pat_channel ODB="$channel_odb" STAGE=global \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  step floorplan/bad_case expect_failure tests/cases/floorplan_bad.expected \
    bash -c "ODB=$channel_odb OUT=$logs/floorplan_bad.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl && \
      LEVEL=pat_channel ODB=$logs/floorplan_bad.odb STAGE=global openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
else
  skip early/pat_channel "no placed channel"
  skip floorplan/pat_channel "no placed channel"
  skip floorplan/bad_case "no placed channel"
fi

# Synthesize the top and hold its constraints to the limits
if step synth/vortex_pat make LEVEL=vortex_pat BUILD="$root/vortex_pat" THREADS="$threads" FLOW_SDC=flow/constraints/vortex_pat.sdc synth; then
  step early/vortex_pat signoff run signoff/vortex_pat.toml --early "$top_netlist" -D channel="$root/pat_channel" -j "$threads" \
    --out "$logs/signoff/vortex_pat-early"
else
  skip early/vortex_pat "no top netlist"
fi

if [ ${#missed[@]} -gt 0 ]; then
  echo "ci: failed steps: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
