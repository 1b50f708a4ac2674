#!/usr/bin/env bash
# ==========================================================================
#  mutant_tests.sh : pac_lp mutant tests on the revision
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: lp/checks/mutant_tests.sh --make CMD --out DIR --patch FILE.. FROZEN_RTL.." >&2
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
# Checks
# ----------------------------------------------------------------------------

# The survivors' checks that must pass on the revision. The reset proof of
# mutant 106 needs a changed picker, so it is not run here.
checks=(sched_bench proof)

pass_pattern() {
    case "$1" in
        sched_bench) echo '^sched-bench: PASS$' ;;
        proof)       echo '^lp-patch-proofs: pac_aperture: proved equivalent (exit 0' ;;
        *)           echo "lp-mutant-tests: no check named $1" >&2; return 2 ;;
    esac
}

# Make composes the call of a check on a copy, as its own target runs it.
# The proof covers the aperture, where mutant 95 sits.
# $1 check, $2 copy, $3 results, $4 log
run_check() {
    local call
    call=$("${make_command[@]}" lp-check-command LP_CHECK="$1" LP_CHECK_RTL="$2" LP_CHECK_OUT="$3" \
               LP_PROOF_UNITS=pac_aperture 2> "$4") && [ -n "$call" ] \
        || { echo "lp-mutant-tests: the call of $1 could not be composed" >> "$4"; return 3; }
    bash -o pipefail -c "$call" > "$4" 2>&1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)
python3 scripts/grade_sources.py rtl --out "$out/rtl" "${patches[@]}" "${frozen[@]}" > "$out/sources.log" 2>&1 \
    || { echo "lp-mutant-tests: FAIL, the patches of lp/rtl do not apply" >&2; exit 1; }

failed=""
for check in "${checks[@]}"; do
    log="$out/$check.log"
    pattern=$(pass_pattern "$check")
    began=$(date +%s)
    status=0
    run_check "$check" "$out/rtl" "$out/$check" "$log" || status=$?
    took="$(( $(date +%s) - began )) s"
    if [ "$status" -eq 0 ] && grep -q -- "$pattern" "$log"; then
        echo "lp-mutant-tests: pass, $check on the revision ($took)"
    else
        echo "lp-mutant-tests: FAIL, $check gave exit $status on the revision without '$pattern', see $log"
        failed="$failed $check"
    fi
done

echo "lp-mutant-tests: $(( $(date +%s) - start )) s"
if [ -n "$failed" ]; then
    echo "lp-mutant-tests: FAIL:$failed" >&2
    exit 1
fi
echo "lp-mutant-tests: PASS, every mutant test passes on the revision"
