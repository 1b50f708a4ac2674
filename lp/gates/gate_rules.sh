#!/usr/bin/env bash
# ==========================================================================
#  gate_rules.sh : testbench runs with the pac_lp clock gate rules
# ==========================================================================

set -u -o pipefail
cd "$(dirname "$0")/../.."

rtl_dir=""
out=build/pac_lp_verify/gate_rules
jobs=4
build=""
bench=tb
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)   rtl_dir="$2"; shift 2 ;;
        --out)   out="$2"; shift 2 ;;
        --jobs)  jobs="$2"; shift 2 ;;
        --build) build="$2"; shift 2 ;;
        --bench) bench="$2"; shift 2 ;;
        *)       echo "usage: lp/gates/gate_rules.sh --build COMMAND --rtl DIR [--out DIR] [--jobs N] [--bench DIR]" >&2
                 exit 2 ;;
    esac
done

# The simulator's compile command, which takes Verilator's options.
[ -n "$build" ] || { echo "gate_rules: FAIL, no --build command given" >&2; exit 1; }
[ -f "$rtl_dir/pac.v" ] || { echo "gate_rules: FAIL, no patched copy of the RTL in '$rtl_dir'" >&2; exit 1; }
[ -f "$bench/pac_tb.sv" ] || { echo "gate_rules: FAIL, no testbench pac_tb.sv in '$bench'" >&2; exit 1; }
read -r -a build_command <<< "$build"

kit="${PDK_ROOT:-/opt/pdk}/${PDK:-sky130A}/libs.ref"
models=("$kit/sky130_fd_sc_hd/verilog/primitives.v"
        "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
        "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "gate_rules: FAIL, $model is missing" >&2; exit 1; }
done
command -v "${build_command[0]}" >/dev/null \
    || { echo "gate_rules: FAIL, ${build_command[0]} is not installed" >&2; exit 1; }

# build, with SYNTHESIS defined to take out the gate assertions of pac.v,
# because a failed assertion stops the run before these rules are judged
mkdir -p "$out"
rm -rf "$out/obj" "$out"/run_*.log
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources=()
for file in $files; do
    sources+=("$rtl_dir/$(basename "$file")")
done
libraries=()
for model in "${models[@]}"; do
    libraries+=(-v "$model")
done
if ! "${build_command[@]}" --binary --timing --timescale 1ns/1ps -j "$jobs" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= -DPAC_TB_GATES -DSYNTHESIS --x-initial unique --x-assign unique \
        --Mdir "$out/obj" --top-module pac_tb -o bench -Ilp/gates -I"$bench" -I"$rtl_dir" \
        "${libraries[@]}" "${sources[@]}" "$bench/pac_tb.sv" > "$out/build.log" 2>&1; then
    echo "gate_rules: FAIL, the build stopped, see $out/build.log" >&2
    exit 1
fi

# The revision's rules name aperture_active, which the base's do not, so the
# build must hold that name or it read the base's rules from tb.
if ! grep -rqsF '"aperture_active"' "$out/obj"; then
    echo "gate_rules: FAIL, the build did not read lp/gates/pac_tb_gates.svh" >&2
    exit 1
fi

# runs, as many at once as --jobs
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
run_one() {
    local plusargs="$1" log
    log="$2/run_$(echo "$plusargs" | tr -c 'A-Za-z0-9=\n' '_').log"
    # shellcheck disable=SC2086
    if timeout 120 "$2/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $plusargs +period_ns=10 \
            > "$log" 2>&1 && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        echo "pass $plusargs"
    else
        echo "fail $plusargs: $(grep -m 1 'BENCH FAIL' "$log" || echo 'no BENCH PASS')"
    fi
}
export -f run_one
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1" "$2"' _ {} "$out" > "$out/results.txt"
sort "$out/results.txt"
passed=$(grep -c '^pass' "$out/results.txt")
failed=$(grep -c '^fail' "$out/results.txt")

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#runs[@]}" ]
