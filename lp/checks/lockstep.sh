#!/usr/bin/env bash
# ==========================================================================
#  lockstep.sh : pac_lp block lockstep against the frozen block
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: lp/checks/lockstep.sh --rtl DIR --out DIR --top NAME --timescale UNIT/PRECISION --clock PORT.." \
         "[--value NAME=VALUE..] [--bench-command CMD --bench-run PLUSARGS..]" \
         "[--random-command CMD --seeds 'N ..' --lines N] [--jobs N] [--limit S]" \
         "[--ignore PORT[MSB:LSB]:CONDITION..] [--label NAME] FROZEN_RTL.." >&2
    exit 2
}

rtl_dir=""
out=""
top=""
timescale=""
bench_command=""
random_command=""
seeds=""
lines=""
jobs=4
limit=120
label=lp-lockstep
clocks=()
values=()
bench_runs=()
ignores=()
frozen=()
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)            rtl_dir="$2"; shift 2 ;;
        --out)            out="$2"; shift 2 ;;
        --top)            top="$2"; shift 2 ;;
        --timescale)      timescale="$2"; shift 2 ;;
        --clock)          clocks+=("$2"); shift 2 ;;
        --value)          values+=(--value "$2"); shift 2 ;;
        --bench-command)  bench_command="$2"; shift 2 ;;
        --bench-run)      bench_runs+=(--run "$2"); shift 2 ;;
        --random-command) random_command="$2"; shift 2 ;;
        --seeds)          seeds="$2"; shift 2 ;;
        --lines)          lines="$2"; shift 2 ;;
        --jobs)           jobs="$2"; shift 2 ;;
        --limit)          limit="$2"; shift 2 ;;
        --ignore)         ignores+=(--ignore "$2"); shift 2 ;;
        --label)          label="$2"; shift 2 ;;
        -*)               usage ;;
        *)                frozen+=("$1"); shift ;;
    esac
done

fail() {
    echo "$label: FAIL, $*" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -n "$rtl_dir" ] && [ -n "$out" ] && [ -n "$top" ] && [ -n "$timescale" ] || usage
[ ${#clocks[@]} -gt 0 ] && [ ${#frozen[@]} -gt 0 ] || usage
[ -n "$bench_command$random_command" ] || fail "neither --bench-command nor --random-command is given"
if [ -n "$bench_command" ] && [ ${#bench_runs[@]} -eq 0 ]; then
    fail "--bench-command is given without --bench-run"
fi
if [ -n "$random_command" ] && { [ -z "$seeds" ] || [ -z "$lines" ]; }; then
    fail "--random-command is given without --seeds and --lines"
fi

top_file=""
patched=()
for file in "${frozen[@]}"; do
    [ -f "$file" ] || fail "the frozen file $file is missing"
    [ -f "$rtl_dir/$(basename "$file")" ] || fail "the patched copy $rtl_dir/$(basename "$file") is missing"
    patched+=("$rtl_dir/$(basename "$file")")
    if [ "$(basename "$file")" = "$top.v" ]; then
        top_file="$file"
    fi
done
[ -n "$top_file" ] || fail "no frozen file is named $top.v"

# Units under narrowed gates, whose registers are compared as well
units=(u_capture:pac_capture u_xbar:pac_xbar u_aperture:pac_aperture u_update:pac_update)

# A data register that loads on every edge of its clock is compared only
# where the valid bit that travels with it is set in the frozen copy, because
# a gate that stops earlier leaves an older value in it that nothing reads.
# emit_count is cleared by the patched aperture clock outside EMIT, where the
# frozen one may hold 64.
qualifiers=(
    "u_capture.data_q:write_q"          "u_capture.sample_q:wr_en"
    "u_xbar.g_bank.din_q:~csb_q&~web_q"
    "u_aperture.b_sum:b_valid"          "u_aperture.b_count:b_valid"
    "u_aperture.c_sum:c_valid"          "u_aperture.c_count:c_valid"
    "u_aperture.d_sum:d_valid"          "u_aperture.d_count:d_valid"
    "u_aperture.d_above:d_valid"        "u_aperture.d_magnitude:d_valid"
    "u_aperture.d_negative:d_valid"
    "u_aperture.e_sum:e_valid"          "u_aperture.e_count:e_valid"
    "u_aperture.e_quotient:e_valid"     "u_aperture.e_tens:e_valid"
    "u_aperture.e_rest:e_valid"         "u_aperture.e_negative:e_valid"
    "u_aperture.f_sum:f_valid"          "u_aperture.f_count:f_valid"
    "u_aperture.f_quotient:f_valid"     "u_aperture.f_negative:f_valid"
    "u_aperture.emit_count:state==2'd3"
)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The simulator commands compile the copies written here: OUT/frozen,
# OUT/patched and the wrapper with its register comparison in OUT/top.
rm -rf "$out"
wrapper_args=(--top "$top" --top-file "$top_file" --timescale "$timescale"
              --frozen-prefix frozen_ --patched-prefix patched_)
for clock in "${clocks[@]}"; do
    wrapper_args+=(--clock "$clock")
done
state_args=("${values[@]}")
for unit in "${units[@]}"; do
    state_args+=(--unit "$unit")
done
for qualifier in "${qualifiers[@]}"; do
    state_args+=(--qualify "$qualifier")
done

python3 grade/patch_checks.py prefix --prefix frozen_ --out "$out/frozen" "${frozen[@]}" \
    && python3 grade/patch_checks.py prefix --prefix patched_ --out "$out/patched" "${patched[@]}" \
    && python3 grade/patch_checks.py wrapper "${wrapper_args[@]}" --out "$out/ports/$top.v" \
    && python3 lp/lockstep/lp_checks.py state --wrapper "$out/ports/$top.v" "${state_args[@]}" "${ignores[@]}" \
           --out "$out/top/$top.v" "${frozen[@]}" \
    || fail "the lockstep sources could not be written"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=""
if [ -n "$bench_command" ]; then
    grade/lockstep_runs.sh --mode plain --out "$out/bench" --jobs "$jobs" --limit "$limit" \
        --command "$bench_command" "${bench_runs[@]}" || failed="$failed bench"
fi

if [ -n "$random_command" ]; then
    random_runs=()
    for seed in $seeds; do
        random_runs+=(--run "+seed=$seed +lines=$lines")
    done
    grade/lockstep_runs.sh --mode plain --out "$out/random" --jobs "$jobs" --limit "$limit" \
        --command "$random_command" "${random_runs[@]}" || failed="$failed random"
fi

if [ -n "$failed" ]; then
    echo "$label: FAIL in the runs:$failed" >&2
    exit 1
fi
if [ ${#ignores[@]} -gt 0 ]; then
    echo "$label: PASS, the patched block matches the frozen one at every output and edge" \
         "outside the ignored bits, and the narrowed units' registers at every clk edge"
else
    echo "$label: PASS, the patched block matches the frozen one at every output and edge," \
         "and the narrowed units' registers at every clk edge"
fi
