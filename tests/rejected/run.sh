#!/usr/bin/env bash
# ============================================================================
# run.sh : the metal bench must fail on wrong REJECTED RTL
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/rejected/run.sh --build COMMAND --out DIR [--jobs N] [PATCH...]"
out=""
build=""
jobs=4
while [ $# -gt 0 ]; do
    case "$1" in
        --out)   out="$2"; shift 2 ;;
        --build) build="$2"; shift 2 ;;
        --jobs)  jobs="$2"; shift 2 ;;
        --*)     echo "$usage" >&2; exit 2 ;;
        *)       break ;;
    esac
done
[ -n "$out" ] && [ -n "$build" ] || { echo "$usage" >&2; exit 2; }
read -r -a build_command <<< "$build"
command -v "${build_command[0]}" >/dev/null \
    || { echo "test-rejected: FAIL, ${build_command[0]} is not installed"; exit 1; }

if [ $# -gt 0 ]; then
    cases=("$@")
else
    mapfile -t cases < <(ls tests/cases/rejected_*.patch 2>/dev/null)
fi
if [ ${#cases[@]} -eq 0 ]; then
    echo "test-rejected: FAIL, no tests/cases/rejected_*.patch found"
    exit 1
fi

kit="${PDK_ROOT:-/opt/pdk}/${PDK:-sky130A}/libs.ref"
models=("$kit/sky130_fd_sc_hd/verilog/primitives.v"
        "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
        "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")
libraries=()
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "test-rejected: FAIL, $model is missing"; exit 1; }
    libraries+=(-v "$model")
done

rm -rf "$out"
mkdir -p "$out"
failed=0
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('designs/pac_metal_eco.json'))['bench']['plusargs']))")

# Patched bench
if ! python3 scripts/grade_sources.py rtl --out "$out/tb" --patch eco/metal/tb.patch \
        tb/*.sv tb/*.svh > "$out/tb.log" 2>&1; then
    echo "test-rejected: FAIL, eco/metal/tb.patch does not apply, see $out/tb.log"
    exit 1
fi

# $1 case name, rest the patches on top of the released RTL. Prints pass,
# fail with the runs that failed, or error.
bench_verdict() {
    local name=$1 dir=$out/$1
    shift
    local patches=() sources=() failures=()
    for patch in "$@"; do
        patches+=(--patch "$patch")
    done
    mkdir -p "$dir"
    # shellcheck disable=SC2086
    if ! python3 scripts/grade_sources.py rtl --out "$dir/rtl" "${patches[@]}" $rtl \
            > "$dir/sources.log" 2>&1; then
        echo "error: the patches do not apply, see $dir/sources.log"
        return
    fi
    for file in $rtl; do
        sources+=("$dir/rtl/$(basename "$file")")
    done
    if ! "${build_command[@]}" --binary --timing --timescale 1ns/1ps -j "$jobs" \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
            -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
            --Mdir "$dir/obj" --top-module pac_tb -o bench -I"$out/tb" -I"$dir/rtl" \
            "${libraries[@]}" "${sources[@]}" "$out/tb/pac_tb.sv" \
            > "$dir/build.log" 2>&1; then
        echo "error: the build stopped, see $dir/build.log"
        return
    fi
    for plusargs in "${runs[@]}"; do
        local log="$dir/run_$(echo "$plusargs" | tr -c 'A-Za-z0-9=\n' '_').log"
        # shellcheck disable=SC2086
        if ! timeout 120 "$dir/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $plusargs +period_ns=10 \
                > "$log" 2>&1 || ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
            failures+=("${plusargs#+test=}")
        fi
    done
    if [ ${#failures[@]} -eq 0 ]; then
        echo "pass"
    else
        echo "fail ${failures[*]}"
    fi
}

# The released metal RTL must pass, or every failure below means nothing.
verdict=$(bench_verdict released eco/metal/rtl.patch)
if [ "${verdict%% *}" = pass ]; then
    echo "PASS  released: the bench passes on eco/metal/rtl.patch"
else
    echo "FAIL  released: $verdict"
    failed=1
fi

# Every wrong copy must fail
for patch in "${cases[@]}"; do
    name=$(basename "$patch" .patch)
    verdict=$(bench_verdict "$name" eco/metal/rtl.patch "$patch")
    case "${verdict%% *}" in
        fail) echo "PASS  $name: the bench fails in ${verdict#fail }" ;;
        pass) echo "FAIL  $name: the bench passes"; failed=1 ;;
        *)    echo "FAIL  $name: $verdict"; failed=1 ;;
    esac
done

if [ $failed -ne 0 ]; then
    echo "test-rejected: FAIL"
    exit 1
fi
echo "test-rejected: PASS, the bench fails on all ${#cases[@]} wrong copies"
