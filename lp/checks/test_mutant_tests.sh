#!/usr/bin/env bash
# ==========================================================================
#  test_mutant_tests.sh : pac_lp mutant tests on each survivor
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: lp/checks/test_mutant_tests.sh --make CMD --out DIR [--mutant NUMBER=PATCH..]" \
         "--patch FILE.. FROZEN_RTL.." >&2
    exit 2
}

# Survivors of the revision's mutant draw and the checks of each
mutants=(21 95 106)
declare -A mutant_checks=([21]=sched_bench [95]=proof [106]=reset_proof)
declare -A mutant_patch=()
for number in "${mutants[@]}"; do
    mutant_patch[$number]="tests/cases/lp_mutant_$number.patch"
done

make_command=()
out=""
patches=()
frozen=()
while [ $# -gt 0 ]; do
    case "$1" in
        --make)   read -r -a make_command <<< "$2"; shift 2 ;;
        --out)    out="$2"; shift 2 ;;
        --mutant) mutant_patch[${2%%=*}]="${2#*=}"; shift 2 ;;
        --patch)  patches+=(--patch "$2"); shift 2 ;;
        -*)       usage ;;
        *)        frozen+=("$1"); shift ;;
    esac
done
[ ${#make_command[@]} -gt 0 ] && [ -n "$out" ] && [ ${#patches[@]} -gt 0 ] && [ ${#frozen[@]} -gt 0 ] || usage
for number in "${!mutant_patch[@]}"; do
    [ -n "${mutant_checks[$number]:-}" ] || { echo "test-lp-mutant-tests: no mutant numbered $number" >&2; exit 2; }
done

# ----------------------------------------------------------------------------
# Kills
# ----------------------------------------------------------------------------

# Only a failure of the check's own comparison or rule counts as a kill.
# Mutants 95 and 106 must be proved equivalent instead.
kill_pattern() {
    case "$1" in
        sched_bench) echo '^sched-bench: lane_phase' ;;
        proof)       echo '^lp-patch-proofs: pac_aperture: proved equivalent (exit 0' ;;
        reset_proof) echo '^lp-mutant-106-proof: PASS, ' ;;
        *)           echo "test-lp-mutant-tests: no check named $1" >&2; return 2 ;;
    esac
}

proves() {
    case "$1" in
        proof | reset_proof) return 0 ;;
    esac
    return 1
}

# Make composes the call of a check on a copy, as its own target runs it.
# The proof covers the aperture, where mutant 95 sits.
# $1 check, $2 copy, $3 results, $4 log
run_check() {
    local call
    call=$("${make_command[@]}" lp-check-command LP_CHECK="$1" LP_CHECK_RTL="$2" LP_CHECK_OUT="$3" \
               LP_PROOF_UNITS=pac_aperture 2> "$4") && [ -n "$call" ] \
        || { echo "test-lp-mutant-tests: the call of $1 could not be composed" >> "$4"; return 3; }
    bash -o pipefail -c "$call" > "$4" 2>&1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

start=$(date +%s)
failed=""
for number in "${mutants[@]}"; do
    patch="${mutant_patch[$number]}"
    dir="$out/mutant_$number"
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! python3 scripts/grade_sources.py rtl --out "$dir/rtl" "${patches[@]}" --patch "$patch" \
            "${frozen[@]}" > "$dir/sources.log" 2>&1; then
        echo "test-lp-mutant-tests: mutant $number: FAIL, $patch does not apply on lp/rtl"
        failed="$failed $number"
        continue
    fi

    verdicts=""
    missed=""
    for check in ${mutant_checks[$number]}; do
        log="$dir/$check.log"
        pattern=$(kill_pattern "$check")
        began=$(date +%s)
        status=0
        run_check "$check" "$dir/rtl" "$dir/$check" "$log" || status=$?
        took="$(( $(date +%s) - began )) s"
        if proves "$check" && [ "$status" -eq 0 ] && grep -q -- "$pattern" "$log"; then
            verdicts="$verdicts, proved equivalent by $check ($took)"
        elif ! proves "$check" && [ "$status" -ne 0 ] && [ "$status" -ne 124 ] \
                && grep -q -- "$pattern" "$log" && ! grep -q 'watchdog' "$log"; then
            verdicts="$verdicts, killed by $check ($took): $(grep -m 1 -- "$pattern" "$log" | cut -c 1-200)"
        else
            proves "$check" && expected="proved equivalent" || expected="killed"
            verdicts="$verdicts, NOT $expected by $check (exit $status, $took), see $log"
            missed="$missed $check"
        fi
    done
    echo "test-lp-mutant-tests: mutant $number$verdicts"
    [ -z "$missed" ] || failed="$failed $number"
done

echo "test-lp-mutant-tests: $(( $(date +%s) - start )) s"
if [ -n "$failed" ]; then
    echo "test-lp-mutant-tests: FAIL, not killed or not proved:$failed" >&2
    exit 1
fi
echo "test-lp-mutant-tests: PASS, every survivor is killed or proved equivalent: ${mutants[*]}"
