#!/usr/bin/env bash
# ==========================================================================
#  pair_lockstep.sh : pac_lp lane and picker against the frozen pair
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: lp/checks/pair_lockstep.sh --rtl DIR --out DIR --command CMD --seeds 'N ..' --cycles N" \
         "--resets N [--limit S] FROZEN_RTL.." >&2
    exit 2
}

rtl_dir=""
out=""
command=""
seeds=""
cycles=""
resets=""
limit=120
frozen=()
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)     rtl_dir="$2"; shift 2 ;;
        --out)     out="$2"; shift 2 ;;
        --command) command="$2"; shift 2 ;;
        --seeds)   seeds="$2"; shift 2 ;;
        --cycles)  cycles="$2"; shift 2 ;;
        --resets)  resets="$2"; shift 2 ;;
        --limit)   limit="$2"; shift 2 ;;
        -*)        usage ;;
        *)         frozen+=("$1"); shift ;;
    esac
done
[ -n "$rtl_dir" ] && [ -n "$out" ] && [ -n "$command" ] && [ -n "$seeds" ] && [ -n "$cycles" ] \
    && [ -n "$resets" ] || usage
[ ${#frozen[@]} -gt 0 ] || usage

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

patched=()
for file in "${frozen[@]}"; do
    patched+=("$rtl_dir/$(basename "$file")")
done
for file in "${frozen[@]}" "${patched[@]}"; do
    [ -f "$file" ] || { echo "lp-pair-lockstep: FAIL, $file is missing" >&2; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
python3 grade/patch_checks.py prefix --prefix frozen_ --out "$out/frozen" "${frozen[@]}" \
    && python3 grade/patch_checks.py prefix --prefix patched_ --out "$out/patched" "${patched[@]}" \
    || { echo "lp-pair-lockstep: FAIL, the pair sources could not be written" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each line gives how many mid-run resets the bench drew, and a run that
# reports none has not tested them, so it fails.
failed=""
for seed in $seeds; do
    log="$out/seed_$seed.log"
    status=0
    # shellcheck disable=SC2086
    timeout "$limit" $command "+seed=$seed" "+cycles=$cycles" "+resets=$resets" > "$log" 2>&1 || status=$?
    summary=$(grep -m 1 '^pair_lockstep: seed' "$log" || true)
    drawn=$(grep -o '[0-9]* mid-run resets, [0-9]* of them between two rising edges' "$log" || true)
    if [ "$status" -eq 0 ] && [ -n "$summary" ] && [ -n "$drawn" ] && grep -q '^pair_lockstep: PASS$' "$log"; then
        echo "lp-pair-lockstep: pass, $summary, $drawn"
    else
        echo "lp-pair-lockstep: fail, exit $status, $(grep -m 1 'mismatch at' "$log" || true)," \
             "${summary:-no summary}, ${drawn:-no resets}"
        failed="$failed $seed"
    fi
done

if [ -n "$failed" ]; then
    echo "lp-pair-lockstep: FAIL on the seeds:$failed" >&2
    exit 1
fi
echo "lp-pair-lockstep: PASS, the patched pair matches the frozen pair at every edge"
