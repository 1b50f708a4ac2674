#!/usr/bin/env bash
# ============================================================================
# run.sh : the power breakdown must fail on damaged inputs
# ============================================================================
set -u
out="${1:-build/power/test_power_by_unit}"
cases=tests/cases/power_by_unit
script=scripts/power_by_unit.py
mkdir -p "$out"
status=0

breakdown() {
    python3 "$script" --power-dir "$cases/$1/power" --activity "$cases/$1/activity/activity.tcl" "${@:2}"
}

# Exit 2 with the script's own message, never a pass or a crash
expect_failure() {
    local name="$1" log="$out/$1.log" code
    shift
    "$@" > "$log" 2>&1
    code=$?
    if [ "$code" -eq 2 ] && grep -q "power_by_unit: ERROR" "$log"; then
        echo "PASS  $name fails: $(grep -m1 'power_by_unit: ERROR' "$log" | sed 's/power_by_unit: ERROR //')"
    else
        echo "FAIL  $name ended with exit $code, see $log"
        status=1
    fi
}

# Good designs
for name in good good_inferred; do
    if breakdown "$name" --csv "$out/$name.csv" > "$out/$name.log" 2>&1; then
        echo "PASS  $name passes"
    else
        echo "FAIL  $name fails, see $out/$name.log"
        status=1
    fi
done
if grep -q "^power_by_unit: 5 clock gates below the unit gates" "$out/good_inferred.log"; then
    echo "PASS  good_inferred places its 5 inferred gates in the lanes"
else
    echo "FAIL  good_inferred does not count its 5 inferred gates"
    status=1
fi
if python3 "$script" --compare "$out/good.csv" "$out/good_inferred.csv" > "$out/compare.log" 2>&1 \
        && grep -q "^lane 0 .* +0.02 *\$" "$out/compare.log"; then
    echo "PASS  compare gives the lanes' added gates"
else
    echo "FAIL  compare, see $out/compare.log"
    status=1
fi

# Damaged inputs
for name in missing_netlist missing_activity activity_line instance_line netlist_statement \
            groups_cut unknown_instance dangling_clock missing_gate flop_activity; do
    expect_failure "$name" breakdown "$name"
done
expect_failure compare_missing python3 "$script" --compare "$out/good.csv" "$cases/none.csv"
expect_failure compare_line python3 "$script" --compare "$out/good.csv" "$cases/compare_line.csv"
exit $status
