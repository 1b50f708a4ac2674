#!/usr/bin/env bash
# ==========================================================================
#  gate_rules.sh : testbench runs with the clock gate and busy rules
# ==========================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

rtl_dir=rtl
out=build/gate_rules
jobs=4
bad=0
build=""
while [ $# -gt 0 ]; do
    case "$1" in
        --bad)   bad=1; shift ;;
        --rtl)   rtl_dir="$2"; shift 2 ;;
        --out)   out="$2"; shift 2 ;;
        --jobs)  jobs="$2"; shift 2 ;;
        --build) build="$2"; shift 2 ;;
        *)       echo "usage: tb/gate_rules.sh --build COMMAND [--bad] [--rtl DIR] [--out DIR] [--jobs N]" >&2; exit 2 ;;
    esac
done

# The simulator's compile command, which takes Verilator's options.
[ -n "$build" ] || { echo "gate_rules: FAIL, no --build command given" >&2; exit 1; }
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

# With --bad, a copy of rtl/ whose crossbar gate ignores capture_wake must
# fail on gclk_xbar.
if [ $bad -eq 1 ]; then
    rm -rf "$out/bad_rtl"
    mkdir -p "$out"
    cp -r "$rtl_dir" "$out/bad_rtl"
    rtl_dir="$out/bad_rtl"
    python3 - "$rtl_dir/pac.v" <<'EOF' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
old = "xbar_enable     = reset_enable | capture_wake | capture_busy | sched_busy;"
if text.count(old) != 1:
    sys.exit("gate_rules: FAIL, the crossbar gate enable is not in " + path)
open(path, "w").write(text.replace(old, "xbar_enable     = reset_enable | capture_busy | sched_busy;"))
EOF
fi

# build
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
        -DFUNCTIONAL -DUNIT_DELAY= -DPAC_TB_GATES --x-initial unique --x-assign unique \
        --Mdir "$out/obj" --top-module pac_tb -o bench -Itb -I"$rtl_dir" \
        "${libraries[@]}" "${sources[@]}" tb/pac_tb.sv > "$out/build.log" 2>&1; then
    echo "gate_rules: FAIL, the build stopped, see $out/build.log" >&2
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

if [ $bad -eq 1 ]; then
    if [ "$failed" -gt 0 ] && grep -q 'gclk_xbar stopped while its unit held work' "$out/results.txt"; then
        echo "gate_rules: PASS, the copy without capture_wake in the crossbar gate fails on gclk_xbar"
        echo "1 passed, 0 failed"
        exit 0
    fi
    echo "gate_rules: FAIL, the copy without capture_wake in the crossbar gate was not caught" >&2
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#runs[@]}" ]
