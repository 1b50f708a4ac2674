#!/usr/bin/env bash
# ==========================================================================
#  test_patch_checks.sh : pac_lp patch checks on the wrong patches
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: lp/checks/test_patch_checks.sh --make CMD --out DIR --patch FILE.. FROZEN_RTL.." >&2
    exit 2
}

make_command=()
out=""
patches=()
frozen=()
while [ $# -gt 0 ]; do
    case "$1" in
        --make)  read -r -a make_command <<< "$2"; shift 2 ;;
        --out)   out="$2"; shift 2 ;;
        --patch) patches+=(--patch "$2"); shift 2 ;;
        -*)      usage ;;
        *)       frozen+=("$1"); shift ;;
    esac
done
[ ${#make_command[@]} -gt 0 ] && [ -n "$out" ] && [ ${#patches[@]} -gt 0 ] && [ ${#frozen[@]} -gt 0 ] || usage

# ----------------------------------------------------------------------------
# Wrong patches
# ----------------------------------------------------------------------------

# Each wrong patch is applied on top of lp/rtl, and each check listed for it
# must fail on that copy.
cases=(update_held_beat capture_drain grant_narrowed lane_acc_start grant_rotation)
declare -A must_fail=(
    [update_held_beat]="lockstep_bench lockstep_random gate_rules assertions"
    [capture_drain]="lockstep_bench lockstep_random gate_rules assertions"
    [grant_narrowed]="lockstep_bench lockstep_random gate_rules assertions"
    [lane_acc_start]="lockstep_bench pair_lockstep"
    [grant_rotation]="lockstep_bench lockstep_random proof"
)

# The proof of the pair on the wrong lane is expected to give no answer, so
# its result is only shown.
declare -A shown=([lane_acc_start]=proof)

# The proofs of a wrong patch cover the units of the module it changes.
declare -A proof_units=([lane_acc_start]=pac_lane_pair [grant_rotation]=pac_aperture)

# A check counts as failing only where its own comparison or rule gives the
# failure, not where the bench's checks or a build stop.
failure_pattern() {
    case "$1" in
        lockstep_bench)  echo '^lockstep bench: fail .* mismatches, first' ;;
        lockstep_random) echo '^lockstep random: fail .* mismatches, first' ;;
        pair_lockstep)   echo '^lp-pair-lockstep: fail, exit [0-9]*, .*[1-9][0-9]* mismatches' ;;
        proof)           echo ': not equivalent (exit 1' ;;
        gate_rules)      echo 'gclk_[a-z]*\(\[[0-9]\]\)\? \(stopped while\|ran [0-9]* cycles into\)' ;;
        assertions)      echo 'gate rule failures, first: gclk_' ;;
        *)               echo "test-lp-patch-checks: no pattern for the check $1" >&2; return 1 ;;
    esac
}

# Make composes the call of a check on a copy, as its own target runs it.
# $1 case, $2 check, $3 log
run_check() {
    local call units=()
    [ "$2" != proof ] || units=(LP_PROOF_UNITS="${proof_units[$1]:-}")
    call=$("${make_command[@]}" lp-check-command LP_CHECK="$2" LP_CHECK_RTL="$out/$1/rtl" \
               LP_CHECK_OUT="$out/$1/$2" "${units[@]}" 2> "$3") && [ -n "$call" ] \
        || { echo "test-lp-patch-checks: the call of $2 could not be composed" >> "$3"; return 3; }
    bash -o pipefail -c "$call" > "$3" 2>&1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

rm -rf "$out"
passed=0
failed=0
start=$(date +%s)
for case in "${cases[@]}"; do
    patch="tests/cases/lp_$case.patch"
    mkdir -p "$out/$case"
    if ! python3 scripts/grade_sources.py rtl --out "$out/$case/rtl" "${patches[@]}" --patch "$patch" \
            "${frozen[@]}" > "$out/$case/sources.log" 2>&1; then
        echo "test-lp-patch-checks: FAIL, $patch does not apply on lp/rtl"
        failed=$((failed + 1))
        continue
    fi

    for check in ${must_fail[$case]}; do
        log="$out/$case/$check.log"
        pattern=$(failure_pattern "$check")
        status=0
        run_check "$case" "$check" "$log" || status=$?
        if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log"; then
            echo "test-lp-patch-checks: pass, $check fails on $case: $(grep -m 1 -- "$pattern" "$log" | cut -c 1-240)"
            passed=$((passed + 1))
        else
            echo "test-lp-patch-checks: FAIL, $check gave exit $status on $case without '$pattern', see $log"
            failed=$((failed + 1))
        fi
    done

    for check in ${shown[$case]:-}; do
        status=0
        run_check "$case" "$check" "$out/$case/$check.log" || status=$?
        echo "test-lp-patch-checks: shown only, $check on $case (exit $status):" \
             "$(grep -h -- '^lp-patch-proofs: pac_[a-z_]*:' "$out/$case/$check.log" | paste -sd ' ')"
    done
done

echo "test-lp-patch-checks: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
