#!/usr/bin/env bash
# ==========================================================================
#  reset_proof.sh : pac_lp mutant 106 picker proof under long resets
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: lp/checks/reset_proof.sh [--test] --prove CMD --out DIR" \
         "(--mutant-patch FILE | --mutant-rtl DIR) --patch FILE.. FROZEN_RTL.." >&2
    exit 2
}

label=lp-mutant-106-proof
prove=()
out=""
mutant_patch=""
mutant_rtl=""
patches=()
frozen=()
while [ $# -gt 0 ]; do
    case "$1" in
        --test)         label=test-lp-mutant-106-proof; shift ;;
        --prove)        read -r -a prove <<< "$2"; shift 2 ;;
        --out)          out="$2"; shift 2 ;;
        --mutant-patch) mutant_patch="$2"; shift 2 ;;
        --mutant-rtl)   mutant_rtl="$2"; shift 2 ;;
        --patch)        patches+=("$2"); shift 2 ;;
        -*)             usage ;;
        *)              frozen+=("$1"); shift ;;
    esac
done
[ ${#prove[@]} -gt 0 ] && [ -n "$out" ] && [ ${#patches[@]} -gt 0 ] && [ ${#frozen[@]} -gt 0 ] || usage
[ -n "$mutant_patch" ] || [ -n "$mutant_rtl" ] || usage
[ -z "$mutant_patch" ] || [ -z "$mutant_rtl" ] || usage

fail() {
    echo "$label: FAIL, $*" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Pickers
# ----------------------------------------------------------------------------

if [ -n "$mutant_rtl" ]; then
    mutant_picker="$mutant_rtl/pac_peak.v"
else
    mutant_picker="$out/sources/mutant/pac_peak.v"
fi
for file in "${patches[@]}" "${frozen[@]}" ${mutant_patch:+"$mutant_patch"} ${mutant_rtl:+"$mutant_picker"}; do
    [ -f "$file" ] || fail "$file is missing"
done

patch_arguments=()
for patch in "${patches[@]}"; do
    patch_arguments+=(--patch "$patch")
done

rm -rf "$out"
mkdir -p "$out/sources"
log="$out/sources.log"
python3 scripts/grade_sources.py rtl --out "$out/sources/revision" "${patch_arguments[@]}" "${frozen[@]}" \
    > "$log" 2>&1 || fail "the revision's copy could not be written, see $log"
if [ -n "$mutant_patch" ]; then
    python3 scripts/grade_sources.py rtl --out "$out/sources/mutant" "${patch_arguments[@]}" \
            --patch "$mutant_patch" "${frozen[@]}" >> "$log" 2>&1 \
        || fail "$mutant_patch does not apply on top of lp/rtl, see $log"
fi

# A mutant that leaves the picker as it is has nothing to prove here.
if cmp -s "$out/sources/revision/pac_peak.v" "$mutant_picker"; then
    fail "$mutant_picker equals the revision's picker, so the mutant does not change pac_peak.v"
fi
python3 grade/patch_checks.py prefix --prefix revision_ --out "$out/sources/prefixed/revision" \
        "$out/sources/revision/pac_peak.v" >> "$log" 2>&1 \
    && python3 grade/patch_checks.py prefix --prefix mutant_ --out "$out/sources/prefixed/mutant" \
           "$mutant_picker" >> "$log" 2>&1 \
    || fail "the prefixed pickers could not be written, see $log"

# ----------------------------------------------------------------------------
# Tasks
# ----------------------------------------------------------------------------

# Each task prints one line, 'TASK: VERDICT (exit N, T s)', and only the
# verdict listed here for it passes.
expected() {
    case "$1" in
        "spec: proved (exit 0,"*) ;;
        "covers: reached: after_reset busy_in_reset (exit 0,"*) ;;
        "short: counterexample, failed: "*port_*"(exit 2,"*) ;;
        *) return 1 ;;
    esac
}

# $1 task, $2 what a different verdict means
reasons=()
run_task() {
    local line
    line=$("${prove[@]}" LP_RESET_TASK="$1" LP_RESET_TASK_DIR="$out/$1" \
               LP_RESET_REVISION_PICKER="$out/sources/prefixed/revision/pac_peak.v" \
               LP_RESET_MUTANT_PICKER="$out/sources/prefixed/mutant/pac_peak.v" 2> "$out/$1.log" \
               | grep -m 1 "^$1: ") || true
    echo "$label: ${line:-$1: no verdict, see $out/$1.log}"
    expected "$line" || reasons+=("$2, see $out/$1")
}

if [ "$label" = lp-mutant-106-proof ]; then
    run_task spec "mutant 106 is not proved equivalent"
    run_task covers "the covers were not both reached"
else
    run_task short "a short reset gave no counterexample at a port"
fi

if [ ${#reasons[@]} -gt 0 ]; then
    for reason in "${reasons[@]}"; do
        echo "$label: FAIL, $reason" >&2
    done
    exit 1
fi
if [ "$label" = lp-mutant-106-proof ]; then
    echo "$label: PASS, mutant 106 is equivalent to the revision at the picker's ports" \
         "under resets of at least 16 clock edges, with busy read as the block reads it"
else
    echo "$label: PASS, a reset that ends before its first clock edge lets mutant 106 through"
fi
