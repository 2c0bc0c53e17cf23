#!/usr/bin/env bash
# Fault runs of the rule check. A fault planted in a copy of the database must
# raise its rule's count by exactly one, and the check must name it:
#   reserved_met4  a met4 wire on the first reserved track east of the macros
#                  (rules/plant_reserved_wire.tcl)
#   clock_layers   a met2 detour on a clock trunk net (rules/plant_clock_detour.tcl)
# The counts are read whether or not the check passes on the design, since a
# rule may stand as a listed miss there.
# Usage: scripts/check_rules_fault.sh RULE DB FAULT_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/check_rules_fault.sh reserved_met4|clock_layers DB FAULT_DIR"
rule=${1:?$usage}
db=${2:?$usage}
dir=${3:?$usage}
case "$rule" in
    reserved_met4) plant=rules/plant_reserved_wire.tcl; fault=reserved_wire; named="planted_reserved_wire wire at" ;;
    clock_layers) plant=rules/plant_clock_detour.tcl; fault=clock_detour; named="met2 at" ;;
    *) echo "$usage" >&2; exit 1 ;;
esac
[ -f "$db" ] || { echo "missing database: $db" >&2; exit 1; }
mkdir -p "$dir"

# The rule's count on a database; the check's report is kept beside it
count() {
    local out n
    out=$(RULES_DB=$1 openroad -no_init -no_splash -exit rules/check_rules.tcl 2>&1 || true)
    printf '%s\n' "$out" > "$2"
    grep -q -E "^(rule check passed on|Error: .*rule check failed on) " "$2" ||
        { echo "the rule check did not finish on $1" >&2; exit 1; }
    n=$(sed -n "s/^rule $rule *\([0-9]*\) violations.*/\1/p" "$2")
    [ -n "$n" ] || { echo "no $rule count for $1" >&2; exit 1; }
    echo "$n"
}

clean=$(count "$db" "$dir/$fault.clean.rpt")
RULES_DB=$db FAULT_DB=$dir/$fault.odb openroad -no_init -no_splash -exit "$plant"
planted=$(count "$dir/$fault.odb" "$dir/$fault.planted.rpt")
echo "$rule: $clean on the design, $planted with the planted $fault"
if [ "$planted" -ne $((clean + 1)) ]; then
    echo "the rule check missed the planted $fault"
    exit 1
fi
if ! grep -q "^  .*$named" "$dir/$fault.planted.rpt"; then
    echo "the rule check counted one more $rule violation but did not name the planted $fault"
    exit 1
fi
grep "^  .*$named" "$dir/$fault.planted.rpt" | head -3
echo "the rule check counted the planted $fault"
