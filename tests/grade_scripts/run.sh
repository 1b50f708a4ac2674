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

# A pin table with two west pins in each other's place must not match the
# DEF that it was written from.
def=$out/pins.def
cat > "$def" <<'DEF'
VERSION 5.8 ;
DESIGN pins ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 200000 ) ;
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 50000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 60000 ) N ;
    - c + NET c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 30000 199757 ) N ;
END PINS
END DESIGN
DEF
python3 scripts/pin_table.py write --def "$def" --source test --out "$out/pins.tsv" > "$out/pins_write.log" 2>&1 \
    || { echo "test-grade-scripts: FAIL, the pin table of a good DEF was not written"; failed=1; }
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "a" { $5 = 60000 } $1 == "b" { $5 = 50000 } { print }' \
    "$out/pins.tsv" > "$out/pins_swapped.tsv"
expect_failure swapped_pins "differs from the pins" \
    python3 scripts/pin_table.py compare --def "$def" --source test --table "$out/pins_swapped.tsv" \
        --out "$out/pins_again.tsv"

# A pin off every die edge
sed 's/PLACED ( 400 60000 )/PLACED ( 5000 60000 )/' "$def" > "$out/pins_inside.def"
expect_failure pin_inside "lies on no die edge" \
    python3 scripts/pin_table.py write --def "$out/pins_inside.def" --source test --out "$out/pins_inside.tsv"

if [ $failed -ne 0 ]; then
    echo "test-grade-scripts: FAIL"
    exit 1
fi
echo "test-grade-scripts: PASS, every bad input fails"
