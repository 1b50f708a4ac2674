#!/usr/bin/env bash
# ==========================================================================
#  test_checks.sh : pac_v2 stack checks on the wrong stacks
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: v2/checks/test_checks.sh --make CMD --out DIR --check NAME.. --patch FILE.. FROZEN_RTL.." >&2
    exit 2
}

make_command=()
out=""
checks=()
patches=()
frozen=()
while [ $# -gt 0 ]; do
    case "$1" in
        --make)  read -r -a make_command <<< "$2"; shift 2 ;;
        --out)   out="$2"; shift 2 ;;
        --check) checks+=("$2"); shift 2 ;;
        --patch) patches+=(--patch "$2"); shift 2 ;;
        -*)      usage ;;
        *)       frozen+=("$1"); shift ;;
    esac
done
[ ${#make_command[@]} -gt 0 ] && [ -n "$out" ] && [ ${#checks[@]} -gt 0 ] || usage
[ ${#patches[@]} -gt 0 ] && [ ${#frozen[@]} -gt 0 ] || usage

# ----------------------------------------------------------------------------
# Wrong stacks
# ----------------------------------------------------------------------------

# Each wrong patch is applied on top of the stack, and each check listed for
# it must fail on that copy.
cases=(update_enable_lost rejected_late status_set_short id_lanes_moved)
declare -A must_fail=(
    [update_enable_lost]="proof"
    [rejected_late]="proof rejected"
    [status_set_short]="lockstep_bench lockstep_random"
    [id_lanes_moved]="lockstep_bench lockstep_random"
)

# The proof of a wrong stack covers the module that it changes.
declare -A proof_units=([update_enable_lost]=pac_update [rejected_late]=pac_regs)

# A check counts as failing only where its own comparison gives the
# failure, not where a build stops or a case is missing.
failure_pattern() {
    case "$1" in
        proof)           echo ": ${proof_units[$2]}: not equivalent (exit 1" ;;
        lockstep_bench)  echo '^lockstep bench: fail .* mismatches, first: lockstep: mismatch on reg_rdata' ;;
        lockstep_random) echo '^lockstep random: fail .* mismatches, first: lockstep: mismatch on reg_rdata' ;;
        rejected)        echo '^v2-rejected: fail +test=[a-z]*: BENCH FAIL' ;;
        *)               echo "test-v2-checks: no pattern for the check $1" >&2; return 1 ;;
    esac
}

for check in "${checks[@]}"; do
    case "$check" in
        proof|lockstep_bench|lockstep_random|rejected) ;;
        *) echo "test-v2-checks: no wrong stack is listed for the check $check" >&2; exit 2 ;;
    esac
done

selected() {
    case " ${checks[*]} " in *" $1 "*) return 0 ;; esac
    return 1
}

# Make composes the call of a check on a copy, as its own target runs it.
# $1 case, $2 check, $3 log
run_check() {
    local call units=()
    [ "$2" != proof ] || units=(V2_PROOF_UNITS="${proof_units[$1]}")
    call=$("${make_command[@]}" v2-check-command V2_CHECK="$2" V2_CHECK_RTL="$out/$1/rtl" \
               V2_CHECK_OUT="$out/$1/$2" "${units[@]}" 2> "$3") && [ -n "$call" ] \
        || { echo "test-v2-checks: the call of $2 could not be composed" >> "$3"; return 3; }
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
    wanted=""
    for check in ${must_fail[$case]}; do
        selected "$check" && wanted="$wanted $check"
    done
    [ -n "$wanted" ] || continue

    patch="tests/cases/v2_$case.patch"
    mkdir -p "$out/$case"
    if ! python3 scripts/grade_sources.py rtl --out "$out/$case/rtl" "${patches[@]}" --patch "$patch" \
            "${frozen[@]}" > "$out/$case/sources.log" 2>&1; then
        echo "test-v2-checks: FAIL, $patch does not apply on the stack"
        failed=$((failed + 1))
        continue
    fi

    for check in $wanted; do
        log="$out/$case/$check.log"
        pattern=$(failure_pattern "$check" "$case")
        status=0
        run_check "$case" "$check" "$log" || status=$?
        if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log"; then
            echo "test-v2-checks: pass, $check fails on $case: $(grep -m 1 -- "$pattern" "$log" | cut -c 1-200)"
            passed=$((passed + 1))
        else
            echo "test-v2-checks: FAIL, $check gave exit $status on $case without '$pattern', see $log"
            failed=$((failed + 1))
        fi
    done
done

echo "test-v2-checks: $(( $(date +%s) - start )) s, $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
