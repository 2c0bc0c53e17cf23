#!/usr/bin/env bash
# The whole sign-off run on the routed design, then the project's own checks.
# A check of our own whose key stands in signoff/pending counts as open.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}
FLOW_DIR=${FLOW_DIR:-build/flow}
THREADS=${THREADS:-8}
OUT=${SIGNOFF_OUT:-build/signoff/sbd}
LOGS=build/signoff/own
mkdir -p "$LOGS"

passed=0
open=0
failed=0
summary=""

check() {
    local key="$1"
    shift
    local log="$LOGS/$key.log"
    local state
    echo "=== $key: $*"
    if "$@" > "$log" 2>&1; then
        state=pass
        passed=$((passed + 1))
    elif grep -q "^$key[[:space:]]" signoff/pending; then
        state=open
        open=$((open + 1))
    else
        state=FAIL
        failed=$((failed + 1))
    fi
    tail -n 12 "$log"
    echo "=== $key: $state"
    summary="$summary$(printf '%-16s %s' "$key" "$state")"$'\n'
}

# The command runs in the background while the project's own checks run.
# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run's figures, and
# SIGNOFF_RELEASE=1 applies the release bars, under which an open item fails.
# The command compares a release with the record, so it takes the two in
# separate runs: record first, then release on the committed record.
if [ "${SIGNOFF_RECORD:-0}" = 1 ] && [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    echo "FAIL SIGNOFF_RECORD and SIGNOFF_RELEASE go in separate runs: record, commit runs/signoff.csv, then release"
    exit 1
fi
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record+=(--record)
fi
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    record+=(--release)
fi
echo "=== signoff: signoff run signoff/sbd.toml --out $OUT ${record[*]}"
signoff run signoff/sbd.toml --out "$OUT" -j "$THREADS" "${record[@]}" > "$LOGS/signoff.log" 2>&1 &
signoff_pid=$!

check rules scripts/check_rules.sh "$FLOW_DIR/final.odb"
check rules_reserved_fault scripts/check_rules_fault.sh reserved_met4 "$FLOW_DIR/final.odb" "$FLOW_DIR/faults"
check rules_clock_fault scripts/check_rules_fault.sh clock_layers "$FLOW_DIR/final.odb" "$FLOW_DIR/faults"
check scan_shift python3 scripts/scan_shift.py "$FLOW_DIR/final.v" --whole --build "$LOGS/scan"
check scan_shift_fault python3 scripts/scan_shift.py "$FLOW_DIR/final.v" --fault --build "$LOGS/scan_fault"
check reset_4state python3 scripts/reset_4state.py --build "$LOGS/reset"
check reset_4state_fault python3 scripts/reset_4state.py --fault --build "$LOGS/reset_fault"
OPENROAD=(openroad -no_init -no_splash -threads "$THREADS" -exit)
check clock_targets env CLOCK_DB="$FLOW_DIR/final.odb" FINAL_SPEF="$FLOW_DIR/final.spef" "${OPENROAD[@]}" scripts/clock_targets.tcl
check clock_targets_fault env NUM_CORES="$THREADS" FAULT_DIR="$FLOW_DIR/faults" scripts/clock_targets_fault.sh
check utilization "${OPENROAD[@]}" scripts/utilization.tcl
check utilization_fault env NUM_CORES="$THREADS" FAULT_DIR="$FLOW_DIR/faults" scripts/utilization_fault.sh
check idle_power env POWER_DB="$FLOW_DIR/final.odb" FINAL_SPEF="$FLOW_DIR/final.spef" NUM_CORES="$THREADS" \
    POWER_BUILD=build/power scripts/idle_power.sh
check idle_power_fault env POWER_DB="$FLOW_DIR/final.odb" FINAL_SPEF="$FLOW_DIR/final.spef" NUM_CORES="$THREADS" \
    POWER_BUILD=build/power-fault scripts/idle_power.sh --fault
check macro_edges "${PYTHON_EXE:-python3}" scripts/check_macro_edges.py "$FLOW_DIR/final.gds"
check macro_edges_fault scripts/check_macro_edges_fault.sh "$FLOW_DIR/final.gds"
check lef "${PYTHON_EXE:-python3}" scripts/handoff/check_lef.py "$FLOW_DIR/views/sbd.lef" "$FLOW_DIR/views/sbd.gds"
check lef_fault env PYTHON_EXE="${PYTHON_EXE:-python3}" scripts/handoff/check_lef_fault.sh "$FLOW_DIR/views/sbd.lef" \
    "$FLOW_DIR/views/sbd.gds" "$FLOW_DIR/view_checks"

# The command's own verdict. OPEN means that every miss is on the pending list.
wait "$signoff_pid"
check liberty "${PYTHON_EXE:-python3}" scripts/handoff/check_liberty.py --views "$FLOW_DIR/views" --signoff "$OUT"
check liberty_fault env PYTHON_EXE="${PYTHON_EXE:-python3}" scripts/handoff/check_liberty_fault.sh "$FLOW_DIR/views" "$OUT" \
    "$FLOW_DIR/view_checks"
verdict=$(grep -o 'SIGNOFF [A-Z]*' "$LOGS/signoff.log" | tail -n 1)
tail -n 40 "$LOGS/signoff.log"
case "$verdict" in
    "SIGNOFF PASS") passed=$((passed + 1)); state=pass ;;
    "SIGNOFF OPEN") open=$((open + 1)); state=open ;;
    *) failed=$((failed + 1)); state=FAIL ;;
esac
echo "=== signoff: ${verdict:-no verdict}"
summary="$summary$(printf '%-16s %s' signoff "$state")"$'\n'

echo
printf '%s' "$summary"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
