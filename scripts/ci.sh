#!/usr/bin/env bash
# ==============================================================================
# ci.sh
# CI steps in four lanes, each with its own log
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# One step: its own log and a status file that the summary reads
step() {
  local name=$1
  shift
  local file=$log_dir/${name// /_}
  local start=$SECONDS
  echo "ci: start $name"
  "$@" > "$file.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "$file.status"
  echo "ci: end $name, status $status after $((SECONDS - start)) s"
  return $status
}

# A step whose input is missing fails without running.
skip() {
  local name=$1
  local reason=$2
  local file=$log_dir/${name// /_}
  echo "ci: $name not run: $reason" > "$file.log"
  echo "1 0" > "$file.status"
  echo "ci: $name not run: $reason"
}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# The checks on the placed database take it as it stands (make -o). Every
# make call that reaches the database would otherwise rewrite the stage
# stamps of the flow, and calls side by side would race on them.
flow_lane() {
  local placed=build/flow/3_2_detail.odb
  if step "flow to placement" make place; then
    step "early sign-off" make -o "$placed" early &
    step "floorplan check" make -o "$placed" check-floorplan &
    step "floorplan check on a damaged copy" make -o "$placed" check-floorplan-fault &
    wait
  else
    skip "early sign-off" "flow to placement failed"
    skip "floorplan check" "flow to placement failed"
    skip "floorplan check on a damaged copy" "flow to placement failed"
  fi
}

# Sign-off command on the sources
function_lane() {
  step "bench and mutants" make function
}

coverage_lane() {
  step "coverage" make coverage
  step "bench on a deeper color pipeline" make bench-depth-fault
}

# Clock gates against release 1.0, and the TAP request across a core reset
proof_lane() {
  step "gate equivalence" make check-gate-equivalence
  step "gate equivalence, enable dropped" make check-gate-equivalence-fault
  step "TAP reset" make check-tap-reset
  step "TAP reset, unmended handshake" make check-tap-reset-fault
  step "TAP reset, held acknowledge" make check-tap-reset-held-fault
}

steps=(
  "flow to placement"
  "early sign-off"
  "floorplan check"
  "floorplan check on a damaged copy"
  "bench and mutants"
  "coverage"
  "bench on a deeper color pipeline"
  "gate equivalence"
  "gate equivalence, enable dropped"
  "TAP reset"
  "TAP reset, unmended handshake"
  "TAP reset, held acknowledge"
)

flow_lane &
flow_pid=$!
function_lane &
function_pid=$!
coverage_lane &
coverage_pid=$!
proof_lane &
proof_pid=$!
wait "$flow_pid" "$function_pid" "$coverage_pid" "$proof_pid"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  file=$log_dir/${name// /_}
  if [ -f "$file.status" ]; then
    read -r status seconds < "$file.status"
  else
    status=missing
    seconds=0
  fi
  if [ "$status" = "0" ]; then
    passed=$((passed + 1))
    printf 'ci: PASS  %-36s %5s s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'ci: FAIL  %-36s %5s s  (status %s)\n' "$name" "$seconds" "$status"
  fi
done

for name in "${failures[@]}"; do
  echo "ci: failed: $name, last lines of $log_dir/${name// /_}.log"
  tail -n 15 "$log_dir/${name// /_}.log" 2>/dev/null | sed 's/^/    /'
done
echo "ci: $passed passed, $failed failed, $SECONDS s"
[ "$failed" -eq 0 ]
