#!/usr/bin/env bash
# ==============================================================================
# signoff.sh
# Full build to GDS, sign-off run and own checks
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

final_odb=build/flow/6_final.odb
verdicts=()
failed=0

check() {
  local name=$1
  shift
  echo "signoff.sh: $name"
  if "$@"; then
    verdicts+=("PASS  $name")
  else
    verdicts+=("FAIL  $name")
    failed=$((failed + 1))
  fi
}

# Layout and the reference netlist of the current RTL
if ! make gds rtl-synth; then
  echo "signoff.sh: the flow stopped before GDS"
  exit 1
fi

# The sign-off command and the own checks run side by side: in run F4 the
# command spent its last 44 minutes on DRC alone, and the own checks, run
# after it, took about an hour more. The own checks run in four groups side
# by side, since in run R3 the two runs of the strict antenna deck came
# after more than two hours of the others, one after the other: each group
# runs its checks in turn in the background and writes its verdicts to a
# file of its own.
# The checks take the databases as they stand. A make call that reaches one
# would otherwise hash every stage's inputs again, and calls side by side
# would race on the stamps.
make_built() {
  make -o build/flow/6_final.odb -o build/final/meadowfoam.odb -o build/flow/3_2_detail.odb -o build/flow/4_cts.odb "$@"
}

own_dir=build/ownchecks
mkdir -p build/signoff "$own_dir"
rm -f "$own_dir"/verdicts*

own_checks_main() {
  check "gate equivalence"         make_built check-gate-equivalence
  check "gate equivalence, enable dropped" make_built check-gate-equivalence-fault
  check "reset X"                  make_built check-resets
  check "reset X, damaged RTL"     make_built check-resets-fault
  check "scan shift"               make_built check-scan SCAN_ODB=$final_odb
  check "scan shift, offset clocks" make_built check-scan-offset SCAN_ODB=$final_odb
  check "scan shift, reverse offsets" make_built check-scan-offset-reverse SCAN_ODB=$final_odb
  check "scan shift, stated reverse skew" make_built check-scan-offset-stated-reverse SCAN_ODB=$final_odb
  check "scan shift, cut chain"    make_built check-scan-fault SCAN_ODB=$final_odb
  check "scan shift, enable dropped" make_built check-scan-enable-fault SCAN_ODB=$final_odb
  check "netlist MBIST"            make_built check-mbist SCAN_ODB=$final_odb
  check "netlist MBIST, faults"    make_built check-mbist-fault SCAN_ODB=$final_odb
  check "clock report"             make_built clock-report CLOCK_ODB=$final_odb
  check "peak power"               make_built peak-power
  check "peak power, damaged copy" make_built peak-power-fault
  check "peak power, damaged parasitics" make_built peak-power-spef-fault
  check "IR drop and density"      make_built ir-check
  check "IR drop and density, MBIST" env IR_CASE=mbist IR_DIR=build/power/ir_mbist make ir-check
  check "IR drop, missing tap"     make_built ir-check-fault
  check "IR drop, estimated powers" make_built ir-check-spef-fault
  check "hand-off views"           make_built views
  check "hand-off views, damaged"  make_built views-fault
  check "clock pair skew"          make_built clock-pair-skew CLOCK_ODB=build/final/meadowfoam.odb
  check "clock pair window"        make_built check-clock-pair-window
  check "clock pair window, release 1.0 bounds" make_built check-clock-pair-window-fault
  check "tap currents"             make_built tap-currents
  check "tap currents, no VSS taps" make_built tap-currents-fault
  check "tap currents, estimated load" make_built tap-currents-spef-fault
  check "scan shift, head enable"  make_built check-scan-head-enable SCAN_ODB=$final_odb
  check "scan shift, head unlatched" make_built check-scan-head-fault SCAN_ODB=$final_odb
  check "scan shift, register unchained" make_built check-scan-unchained-fault SCAN_ODB=$final_odb
  check "floorplan check, scan faults" make_built check-scan-floorplan-fault SCAN_ODB=$final_odb
  check "line buffers"             make_built check-linebuf
  check "line buffers, damaged copies" make_built check-linebuf-fault
  check "TAP reset"                make_built check-tap-reset
  check "TAP reset, unmended handshake" make_built check-tap-reset-fault
  check "TAP reset, held acknowledge"  make_built check-tap-reset-held-fault
  check "power split"              make_built power-split
  check "power split, damaged copy" make_built power-split-fault
  check "power split, damaged parasitics" make_built power-split-spef-fault
  check "tree timing"              make_built tree-timing CLOCK_ODB=build/flow/4_cts.odb
  check "tree timing, no database" make_built tree-timing-fault
  check "fast parasitics"          make_built adjust-rc-report
  check "fast parasitics, no nets" make_built adjust-rc-report-fault
  check "flow timing of the final database" make_built view-timing
  printf '%s\n' "${verdicts[@]}" > "$own_dir/verdicts_main"
}

# Detailed placement and the tree stage run again from their inputs
own_checks_repeat() {
  check "placement repeat"         make_built place-repeat
  check "placement repeat, input against output" make_built place-repeat-fault
  check "tree stage repeat"        make_built cts-repeat
  check "tree stage repeat, input against output" make_built cts-repeat-fault
  printf '%s\n' "${verdicts[@]}" > "$own_dir/verdicts_repeat"
}

own_checks_density() {
  check "metal density"            make_built metal-density
  check "metal density, dense Metal5" make_built metal-density-fault
  printf '%s\n' "${verdicts[@]}" > "$own_dir/verdicts_density"
}

own_checks_antenna() {
  check "antenna, strict deck"     make_built check-antenna-strict
  printf '%s\n' "${verdicts[@]}" > "$own_dir/verdicts_antenna"
}

own_checks_antenna_fault() {
  check "antenna, strict deck, no diodes" make_built check-antenna-strict-fault
  printf '%s\n' "${verdicts[@]}" > "$own_dir/verdicts_antenna_fault"
}

own_checks_registers() {
  check "netlist registers"        make_built check-registers SCAN_ODB=$final_odb
  printf '%s\n' "${verdicts[@]}" > "$own_dir/verdicts_registers"
}

groups=(main antenna antenna_fault density registers repeat)
pids=()
for group in "${groups[@]}"; do
  "own_checks_$group" > "$own_dir/own_checks_$group.log" 2>&1 &
  pids+=($!)
done

# Sign-off command
signoff run signoff/meadowfoam.toml --out build/signoff/meadowfoam --record 2>&1 | tee build/signoff/meadowfoam.log
status=${PIPESTATUS[0]}
verdict=$(grep "^SIGNOFF " build/signoff/meadowfoam.log | tail -n 1)

wait "${pids[@]}"
for group in "${groups[@]}"; do
  cat "$own_dir/own_checks_$group.log"
done

# A missing verdict file means a group died before its end, which counts as
# a failure of every check in it.
failed=0
verdicts=()
for group in "${groups[@]}"; do
  if [ ! -s "$own_dir/verdicts_$group" ]; then
    echo "signoff.sh: the own checks of group $group wrote no verdicts"
    failed=$((failed + 1))
  else
    mapfile -t -O "${#verdicts[@]}" verdicts < "$own_dir/verdicts_$group"
    failed=$((failed + $(grep -c "^FAIL" "$own_dir/verdicts_$group")))
  fi
done

echo "signoff.sh: sign-off command: ${verdict:-no verdict} (exit status $status)"
for line in "${verdicts[@]}"; do
  echo "signoff.sh: $line"
done
[ "$failed" -eq 0 ] && [ "$status" -eq 0 ]
