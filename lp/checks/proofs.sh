#!/usr/bin/env bash
# ==========================================================================
#  proofs.sh : pac_lp module proofs against the frozen RTL
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: lp/checks/proofs.sh --rtl DIR --out DIR --prove CMD --budget S --unit UNIT.." \
         "--cover MODULE:UNIT.. [--tie MODULE:INPUT=NET..] [--drop UNIT:PORT..] [--open UNIT..]" \
         "[--skipped UNIT..] FROZEN_RTL.." >&2
    exit 2
}

rtl_dir=""
out=""
budget=""
prove=()
units=()
covers=()
ties=()
drops=()
open_units=()
skipped_units=()
frozen=()
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)     rtl_dir="$2"; shift 2 ;;
        --out)     out="$2"; shift 2 ;;
        --prove)   read -r -a prove <<< "$2"; shift 2 ;;
        --budget)  budget="$2"; shift 2 ;;
        --unit)    units+=("$2"); shift 2 ;;
        --cover)   covers+=("$2"); shift 2 ;;
        --tie)     ties+=(--tie "$2"); shift 2 ;;
        --drop)    drops+=("$2"); shift 2 ;;
        --open)    open_units+=("$2"); shift 2 ;;
        --skipped) skipped_units+=("$2"); shift 2 ;;
        -*)        usage ;;
        *)         frozen+=("$1"); shift ;;
    esac
done
[ -n "$rtl_dir" ] && [ -n "$out" ] && [ -n "$budget" ] && [ ${#prove[@]} -gt 0 ] || usage
[ ${#covers[@]} -gt 0 ] && [ ${#frozen[@]} -gt 0 ] || usage

fail() {
    echo "lp-patch-proofs: FAIL, $*" >&2
    exit 1
}

listed() {
    local word="$1"
    shift
    case " $* " in *" $word "*) return 0 ;; esac
    return 1
}

frozen_file() {
    local file
    for file in "${frozen[@]}"; do
        if [ "$(basename "$file")" = "$1" ]; then
            echo "$file"
            return 0
        fi
    done
    echo "lp-patch-proofs: no frozen file is named $1" >&2
    return 1
}

# ----------------------------------------------------------------------------
# Changed modules
# ----------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out"
changed=$(python3 grade/patch_checks.py changed --patched "$rtl_dir" "${frozen[@]}") \
    || fail "the patched modules could not be listed"
for module in $changed; do
    listed "$module" "${covers[@]%%:*}" || fail "$module is patched and no unit proves it"
done

copies=()
patched=()
for file in "${frozen[@]}"; do
    copies+=("$rtl_dir/$(basename "$file")")
    patched+=("$out/patched/$(basename "$file")")
done
python3 grade/patch_checks.py prefix --prefix patched_ --out "$out/patched" "${copies[@]}" \
    || fail "the prefixed copy could not be written"

# ----------------------------------------------------------------------------
# Unit sources
# ----------------------------------------------------------------------------

# The top level and a unit with dropped outputs are synthesized as they
# stand. The lane and its picker are proved as one module, and every other
# unit is wrapped at its frozen ports.
unit_sources() {
    local unit="$1"
    if [ "$unit" = pac ] || listed "$unit" "${drops[@]%%:*}"; then
        return 0
    elif [ "$unit" = pac_lane_pair ]; then
        python3 lp/lockstep/lp_checks.py pair --name "$unit" --out "$out/frozen_pair.v" \
                "$(frozen_file pac_lane.v)" "$(frozen_file pac_peak.v)" \
            && python3 lp/lockstep/lp_checks.py pair --name "$unit" --prefix patched_ \
                   --out "$out/units/$unit.v" "$out/patched/pac_lane.v" "$out/patched/pac_peak.v"
    else
        python3 lp/lockstep/lp_checks.py wrapper --module "$unit" --prefix patched_ \
            --frozen "${frozen[@]}" --patched "${patched[@]}" "${ties[@]}" --out "$out/units/$unit.v"
    fi
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

skipped=""
for unit in "${skipped_units[@]}"; do
    if ! listed "$unit" "${units[@]}"; then
        echo "lp-patch-proofs: $unit: not proved, skipped, the block lockstep runs stand for it"
        skipped="$skipped $unit"
    fi
done

# A unit is proved only where a changed module maps to it.
proved=""
open=""
failed=""
for unit in "${units[@]}"; do
    covered=""
    for module in $changed; do
        if listed "$module:$unit" "${covers[@]}"; then
            covered=yes
        fi
    done
    [ -n "$covered" ] || continue

    log="$out/$unit.log"
    start=$(date +%s)
    status=0
    { unit_sources "$unit" > "$log" 2>&1 \
        && "${prove[@]}" LP_PROOF_UNIT="$unit" LP_PROOF_RTL_DIR="$rtl_dir" LP_PROOF_SOURCES="$out" \
               LP_PROOF_DIR="$out/$unit" LP_PROOF_DROPS="${drops[*]}" >> "$log" 2>&1; } || status=$?
    checker=$(cat "$out/$unit/checker_exit" 2>/dev/null || true)
    took="$(( $(date +%s) - start )) s"

    case $status:$checker in
        0:0)
            echo "lp-patch-proofs: $unit: proved equivalent (exit 0, $took)"
            proved="$proved $unit" ;;
        *:1)
            echo "lp-patch-proofs: $unit: not equivalent (exit 1, $took), see $log"
            failed="$failed $unit" ;;
        *:)
            echo "lp-patch-proofs: $unit: not proved, the build stopped before the checker, see $log"
            failed="$failed $unit" ;;
        *:*[!0-9]*)
            echo "lp-patch-proofs: $unit: not proved, unreadable checker exit '$checker', see $log"
            failed="$failed $unit" ;;
        *)
            # Only a unit listed as open may end without an answer.
            if listed "$unit" "${open_units[@]}"; then
                echo "lp-patch-proofs: $unit: no answer within the budget of $budget s" \
                     "(exit $checker, $took), not proved, listed as open"
                open="$open $unit"
            else
                echo "lp-patch-proofs: $unit: no answer within the budget of $budget s" \
                     "(exit $checker, $took), not proved, NOT listed as open in lp/patch_checks.mk"
                failed="$failed $unit"
            fi ;;
    esac
done

if [ -n "$failed" ]; then
    fail "not equivalent, not built or not answered:$failed"
fi
echo "lp-patch-proofs: no unit is found unequal; proved:${proved:- none};" \
     "no answer, covered by the lockstep runs only:${open:- none};" \
     "skipped:${skipped:- none}"
