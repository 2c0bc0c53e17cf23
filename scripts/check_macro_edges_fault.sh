#!/usr/bin/env bash
# The pin-edge check must fail on the final GDS with a planted met4 square,
# and for that reason alone.
set -u
python="${PYTHON_EXE:-python3}"
gds="$1"
output=$("$python" "$(dirname "$0")/check_macro_edges.py" "$gds" --plant 2>&1)
status=$?
echo "$output"
if [ "$status" -eq 1 ] && grep -q "^planted met4" <<< "$output" && grep -q "^FAIL [0-9]* markers at the macros' pin edges" <<< "$output"; then
    echo "PASS the pin-edge check failed on the planted square, as it must"
    exit 0
fi
echo "FAIL the pin-edge check did not fail on the planted square (exit $status)"
exit 1
