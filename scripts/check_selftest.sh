#!/usr/bin/env bash
# Bad inputs of the project checks

set -uo pipefail
make_command=${MAKE:-make}
root=build/checks/cases
channel_odb=${CHANNEL_ODB:?CHANNEL_ODB is not set}
top_odb=${TOP_ODB:?TOP_ODB is not set}
channel_inputs=${CHANNEL_INPUTS:?CHANNEL_INPUTS is not set}
top_work=${TOP_WORK:?TOP_WORK is not set}
threads=${CHECK_THREADS:-3}
passed=0
failed=0
missed=()

# Run a check on a bad input and require its failure and the stated lines of its output
expect_failure() {
  local name=$1
  local expected=tests/cases/$name.expected
  shift
  local log=$root/$name/check.log
  mkdir -p "$root/$name"
  echo "check_selftest: $name"
  "$@" > "$log" 2>&1
  local status=$?
  local missing=0
  if [ ! -f "$expected" ]; then
    echo "check_selftest: $name FAILED: no $expected"
    missing=1
  elif [ $status -eq 0 ]; then
    echo "check_selftest: $name FAILED: the check passed on the bad input, see $log"
    missing=1
  else
    while IFS= read -r line; do
      [ -z "$line" ] && continue
      if ! grep -qF -- "$line" "$log"; then
        echo "check_selftest: $name FAILED: missing from the output: $line"
        missing=1
      fi
    done < "$expected"
  fi
  if [ $missing -eq 0 ]; then
    passed=$((passed + 1))
    echo "check_selftest: $name failed as expected:"
    grep -F -f "$expected" "$log" | head -n 3 | sed 's/^/    /'
  else
    failed=$((failed + 1))
    missed+=("$name")
  fi
}

# Make a bad database from a good one
bad_database() {
  local script=$1 source=$2 output=$3
  mkdir -p "$(dirname "$output")"
  ODB=$source OUT=$output openroad -no_init -no_splash -threads "$threads" -exit "$script"
}

# Run a make target of the checks
check() {
  "$make_command" --no-print-directory "$@"
}
export -f bad_database check
export make_command threads root

# 1. A clock gate whose test enable is tied low stops its flops in shift
expect_failure scan_gate_off bash -c "
  bad_database tests/cases/scan_gate_off.tcl $channel_odb $root/scan_gate_off/bad.odb &&
  check check-scan-channel CHANNEL_ODB=$root/scan_gate_off/bad.odb CHANNEL_WORK=$root/scan_gate_off"

# 2. A read data flop fed by its macro captures an unknown in test mode
expect_failure xprop_macro_capture bash -c "
  bad_database tests/cases/xprop_macro_capture.tcl $channel_odb $root/xprop_macro_capture/bad.odb &&
  check check-xprop-channel CHANNEL_ODB=$root/xprop_macro_capture/bad.odb CHANNEL_WORK=$root/xprop_macro_capture"

# 3. A channel clocked 3 ns late breaks flat hold
expect_failure flat_timing_late_clock bash -c "
  check check-netlist-channel check-netlist-top CHANNEL_WORK=$root/flat_timing_late_clock/pat_channel \
    TOP_WORK=$root/flat_timing_late_clock/vortex_pat &&
  python3 scripts/check_flat_timing.py --netlist $root/flat_timing_late_clock/vortex_pat/netlist.v \
    $root/flat_timing_late_clock/pat_channel/netlist.v --sdc tests/cases/flat_timing_late_clock.sdc \
    --slow-libs $CHECK_SLOW_LIBS --fast-libs $CHECK_FAST_LIBS --modes func \
    --out $root/flat_timing_late_clock/timing --threads $threads"

# 4. A stuck BIST data bit fails March C- on the netlist, and the guard catches an access beside A_BIST_EN
expect_failure mbist_stuck_bit bash -c "
  bad_database tests/cases/mbist_stuck_bit.tcl $channel_odb $root/mbist_stuck_bit/bad.odb &&
  check check-mbist CHANNEL_ODB=$root/mbist_stuck_bit/bad.odb CHANNEL_WORK=$root/mbist_stuck_bit/pat_channel \
    TOP_WORK=$root/mbist_stuck_bit/vortex_pat"
expect_failure mbist_guard_toggle bash -c "
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DCHECK_RESET=mbist_guard_toggle.rst_n \
    --top-module mbist_guard_toggle --Mdir $root/mbist_guard_toggle/obj -o sim $KIT_MACRO_GUARD_MODELS \
    scripts/check_macro_guard.sv tests/cases/mbist_guard_toggle.sv && $root/mbist_guard_toggle/obj/sim"

# 5. A partition moved north widens its channel
expect_failure layout_wide_channel bash -c "
  bad_database tests/cases/layout_wide_channel.tcl $top_odb $root/layout_wide_channel/bad.odb &&
  check check-layout-top TOP_ODB=$root/layout_wide_channel/bad.odb TOP_WORK=$root/layout_wide_channel"

# 6. A wide TopMetal2 line with a neighbour too close, and a clock-path slew limit that the clock nets exceed
expect_failure tm2_spacing bash -c "
  $PYTHON_EXE tests/cases/tm2_spacing.py $root/tm2_spacing/tm2_spacing.gds &&
  $PYTHON_EXE scripts/check_tm2.py --layout $root/tm2_spacing/tm2_spacing.gds"
expect_failure clock_slew_limit bash -c "
  python3 scripts/check_clock_slew.py --odb $channel_odb --sdc tests/cases/clock_slew_limit.sdc \
    --slow-libs $CHECK_SLOW_LIBS --fast-libs $CHECK_FAST_LIBS --typ-libs $CHECK_TYP_LIBS --rc-tcl $KIT_RC_TCL \
    --modes func --corners slow --out $root/clock_slew_limit/slew --threads 1"

# 7. A run of 3% of chain 0's flops moved into chain 1 breaks the balance of the chains
expect_failure scan_short_chain bash -c "
  ODB=$channel_odb TRACE=$(dirname "$channel_inputs")/trace.txt OUT=$root/scan_short_chain/bad.odb \
    openroad -no_init -no_splash -threads $threads -exit tests/cases/scan_short_chain.tcl &&
  check check-scan-channel CHANNEL_ODB=$root/scan_short_chain/bad.odb CHANNEL_WORK=$root/scan_short_chain"

# 8. Delay cells named as hold buffers over a tenth of the cell area
expect_failure layout_hold_buffers bash -c "
  bad_database tests/cases/layout_hold_buffers.tcl $channel_odb $root/layout_hold_buffers/bad.odb &&
  check check-layout-channel CHANNEL_ODB=$root/layout_hold_buffers/bad.odb CHANNEL_WORK=$root/layout_hold_buffers"

# 9. A view SPEF older than the final database it stands beside
expect_failure inputs_stale_spef bash -c "
  rm -rf $root/inputs_stale_spef/build && mkdir -p $root/inputs_stale_spef/build/views &&
  echo database > $root/inputs_stale_spef/build/pat_channel.odb &&
  echo parasitics > $root/inputs_stale_spef/build/views/pat_channel_slow.spef &&
  touch -d '1 hour ago' $root/inputs_stale_spef/build/views/pat_channel_slow.spef &&
  python3 scripts/check_inputs.py --level pat_channel --build $root/inputs_stale_spef/build \
    --out $root/inputs_stale_spef/inputs.txt"

# 10. A channel SPEF with one net renamed, as if taken from another database, stops flat timing
expect_failure spef_foreign bash -c "
  python3 tests/cases/spef_foreign.py $channel_inputs $root/spef_foreign &&
  python3 scripts/check_flat_timing.py --netlist $top_work/netlist_timing.v \
    $(dirname "$channel_inputs")/netlist_timing.v --sdc flow/constraints/vortex_pat.sdc \
    --slow-libs $CHECK_SLOW_LIBS --fast-libs $CHECK_FAST_LIBS --modes func \
    --top-inputs $top_work/inputs.txt --block-inputs $root/spef_foreign/inputs.txt \
    --out $root/spef_foreign/timing --threads $threads"

# 11. MBIST activity twenty times the recorded one puts MBIST above the workload
expect_failure power_mbist_heavy bash -c "
  python3 tests/cases/power_mbist_heavy.py $top_work/power $root/power_mbist_heavy &&
  python3 scripts/check_power.py --design designs/vortex_pat.json --reuse \
    --netlist $top_work/netlist.v $(dirname "$channel_inputs")/netlist.v \
    --timing-netlist $top_work/netlist_timing.v $(dirname "$channel_inputs")/netlist_timing.v \
    --models $CHECK_MODELS --libs $CHECK_TYP_LIBS --sdc flow/constraints/vortex_pat.sdc \
    --top-spef \"$(sed -n 's/^spef_typ //p' $top_work/inputs.txt)\" \
    --block-spef \"$(sed -n 's/^spef_typ //p' $channel_inputs)\" \
    --out $root/power_mbist_heavy --threads $threads"

# 12. Gates under long Metal1 whose diode is missing or joined only by Metal2
expect_failure antenna_late_diode bash -c "
  $PYTHON_EXE tests/cases/antenna_late_diode.py $root/antenna_late_diode/antenna_late_diode.gds &&
  $PYTHON_EXE scripts/check_antenna.py --layout $root/antenna_late_diode/antenna_late_diode.gds \
    --top antenna_late_diode --work $root/antenna_late_diode/work --threads $threads"

if [ ${#missed[@]} -gt 0 ]; then
  echo "check_selftest: cases that did not fail as expected: ${missed[*]}"
fi
echo "check_selftest: $passed of $((passed + failed)) bad inputs failed as expected"
[ $failed -eq 0 ]
