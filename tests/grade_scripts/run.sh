#!/usr/bin/env bash
# ============================================================================
# run.sh : bad inputs for the grade's source and report scripts
# ============================================================================

set -u -o pipefail

out=${1:?usage: run.sh OUT}
rm -rf "$out"
mkdir -p "$out"
failed=0

# $1 name, $2 text the failure must print, rest the command
expect_failure() {
    local name=$1 text=$2
    shift 2
    if "$@" > "$out/$name.log" 2>&1; then
        echo "test-grade-scripts: FAIL, $name passed on a bad input"
        failed=1
    elif ! grep -q "$text" "$out/$name.log"; then
        echo "test-grade-scripts: FAIL, $name failed without '$text'"
        cat "$out/$name.log"
        failed=1
    else
        echo "test-grade-scripts: $name fails as it must"
    fi
}

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# A patch whose context does not match the frozen RTL
expect_failure stale_patch "does not apply" \
    python3 scripts/grade_sources.py rtl --out "$out/rtl" --patch tests/cases/grade_stale.patch $rtl

# A substitution that the ECO's make include does not hold
expect_failure missing_substitution "does not hold" \
    python3 scripts/grade_sources.py eco --out "$out/scripts" --flow-common flow/common.tcl \
        --settings grade/eco_settings.tcl --substitute constraints/pac_missing_ constraints/pac_125_

# A path report with a line that is not an endpoint
printf '# stage 5_place\n   0.482 a/D b/CLK\nunexpected text\n' > "$out/paths.rpt"
expect_failure unparsed_report "unparsed line" python3 grade/path_classes.py "$out/paths.rpt"

# A path report without an endpoint
printf '# stage 5_place\n' > "$out/empty.rpt"
expect_failure empty_report "no endpoint" python3 grade/path_classes.py "$out/empty.rpt"

if [ $failed -ne 0 ]; then
    echo "test-grade-scripts: FAIL"
    exit 1
fi
echo "test-grade-scripts: PASS, every bad input fails"
