#!/usr/bin/env bash
# ==========================================================================
#  proofs.sh : pac_lp module proofs against the frozen RTL
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: lp/checks/proofs.sh --rtl DIR --out DIR --prove CMD --budget S --unit UNIT.." \
         "--cover MODULE:UNIT.. [--tie MODULE:INPUT=NET..] [--drop UNIT:PORT..] [--open UNIT..]" \
         "[--skipped UNIT..] [--as-is UNIT..] [--changed-from FILE..] [--label NAME] [--listed-in FILE]" \
         "FROZEN_RTL.." >&2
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
as_is_units=()
changed_from=()
label=lp-patch-proofs
listed_in=lp/patch_checks.mk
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
        --as-is)   as_is_units+=("$2"); shift 2 ;;
        --changed-from) changed_from+=("$2"); shift 2 ;;
        --label)   label="$2"; shift 2 ;;
        --listed-in) listed_in="$2"; shift 2 ;;
        -*)        usage ;;
        *)         frozen+=("$1"); shift ;;
    esac
done
[ -n "$rtl_dir" ] && [ -n "$out" ] && [ -n "$budget" ] && [ ${#prove[@]} -gt 0 ] || usage
[ ${#covers[@]} -gt 0 ] && [ ${#frozen[@]} -gt 0 ] || usage

fail() {
    echo "$label: FAIL, $*" >&2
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
    echo "$label: no frozen file is named $1" >&2
    return 1
}

# ----------------------------------------------------------------------------
# Changed modules
# ----------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out"
# With --changed-from, the units are the modules that differ from those
# files, and each is proved against the reference given as FROZEN_RTL.
listed_from=("${frozen[@]}")
[ ${#changed_from[@]} -eq 0 ] || listed_from=("${changed_from[@]}")
changed=$(python3 grade/patch_checks.py changed --patched "$rtl_dir" "${listed_from[@]}") \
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

# The top level, a unit with dropped outputs and a unit given with --as-is
# are synthesized as they stand. The lane and its picker are proved as one
# module, and every other unit is wrapped at its frozen ports.
unit_sources() {
    local unit="$1"
    if [ "$unit" = pac ] || listed "$unit" "${drops[@]%%:*}" || listed "$unit" "${as_is_units[@]}"; then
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
        echo "$label: $unit: not proved, skipped, the block lockstep runs stand for it"
        skipped="$skipped $unit"
    fi
done

as_is=()
[ ${#as_is_units[@]} -eq 0 ] || as_is=(LP_PROOF_AS_IS="${as_is_units[*]}")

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
               LP_PROOF_DIR="$out/$unit" LP_PROOF_DROPS="${drops[*]}" "${as_is[@]}" >> "$log" 2>&1; } || status=$?
    checker=$(cat "$out/$unit/checker_exit" 2>/dev/null || true)
    took="$(( $(date +%s) - start )) s"

    case $status:$checker in
        0:0)
            echo "$label: $unit: proved equivalent (exit 0, $took)"
            proved="$proved $unit" ;;
        *:1)
            echo "$label: $unit: not equivalent (exit 1, $took), see $log"
            failed="$failed $unit" ;;
        *:)
            echo "$label: $unit: not proved, the build stopped before the checker, see $log"
            failed="$failed $unit" ;;
        *:*[!0-9]*)
            echo "$label: $unit: not proved, unreadable checker exit '$checker', see $log"
            failed="$failed $unit" ;;
        *)
            # Only a unit listed as open may end without an answer.
            if listed "$unit" "${open_units[@]}"; then
                echo "$label: $unit: no answer within the budget of $budget s" \
                     "(exit $checker, $took), not proved, listed as open"
                open="$open $unit"
            else
                echo "$label: $unit: no answer within the budget of $budget s" \
                     "(exit $checker, $took), not proved, NOT listed as open in $listed_in"
                failed="$failed $unit"
            fi ;;
    esac
done

if [ -n "$failed" ]; then
    fail "not equivalent, not built or not answered:$failed"
fi
echo "$label: no unit is found unequal; proved:${proved:- none};" \
     "no answer, covered by the lockstep runs only:${open:- none};" \
     "skipped:${skipped:- none}"
