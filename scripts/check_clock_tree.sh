#!/usr/bin/env bash
# ============================================================================
# check_clock_tree.sh : clock tree of the routed design, every mode and corner
# ============================================================================

set -u -o pipefail

INSERTION_NS=4.5
SKEW_NS=0.6
TREE_SLEW_NS=0.6
TREE_CORNER=ss

usage() {
    echo "usage: check_clock_tree.sh --def DEF --spef [CORNER=]SPEF... --sram-lib LIB --lef LEF... \\" >&2
    echo "           --mode NAME=SDC... [--out DIR] [--jobs N]" >&2
    exit 2
}

def_file=""
spef_file=""
declare -A corner_spef=()
sram_lib=""
lefs=()
modes=()
out=build/pac/check_clock_tree
jobs=2

while [ $# -gt 0 ]; do
    case $1 in
        --def)      def_file=$2; shift 2 ;;
        --spef)     case $2 in
                        ss=*|ff=*|tt=*) corner_spef[${2%%=*}]=${2#*=} ;;
                        *)              spef_file=$2 ;;
                    esac
                    shift 2 ;;
        --sram-lib) sram_lib=$2; shift 2 ;;
        --lef)      lefs+=("$2"); shift 2 ;;
        --mode)     modes+=("$2"); shift 2 ;;
        --out)      out=$2; shift 2 ;;
        --jobs)     jobs=$2; shift 2 ;;
        *)          usage ;;
    esac
done
[ -n "$def_file" ] && [ -n "$sram_lib" ] || usage
[ ${#lefs[@]} -gt 0 ] && [ ${#modes[@]} -gt 0 ] || usage

# One SPEF serves every corner unless a corner is given its own.
for corner in ss ff tt; do
    if [ -z "${corner_spef[$corner]:-}" ]; then
        [ -n "$spef_file" ] || usage
        corner_spef[$corner]=$spef_file
    fi
done

for file in "$def_file" "${corner_spef[@]}" "$sram_lib" "${lefs[@]}"; do
    if [ ! -r "$file" ]; then
        echo "check_clock_tree: $file cannot be read" >&2
        exit 2
    fi
done
if ! command -v openroad > /dev/null; then
    echo "check_clock_tree: openroad is not on PATH" >&2
    exit 2
fi

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAM has a typical view only, which every corner reads.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
declare -A corner_lib=(
    [ss]=$cells/sky130_fd_sc_hd__ss_100C_1v60.lib
    [ff]=$cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
    [tt]=$cells/sky130_fd_sc_hd__tt_025C_1v80.lib
)

# ----------------------------------------------------------------------------
# One session for each mode and corner
# ----------------------------------------------------------------------------

mkdir -p "$out"
script=$(dirname "$0")/check_clock_tree.tcl
main_mode=${modes[0]%%=*}

runs=()
for entry in "${modes[@]}"; do
    for corner in ss ff tt; do
        runs+=("${entry%%=*} ${entry#*=} $corner")
    done
done

run_one() {
    local mode=$1 sdc=$2 corner=$3
    CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SDC=$sdc \
    CHECK_DEF=$def_file CHECK_SPEF=${corner_spef[$corner]} \
    CHECK_LEFS="${lefs[*]}" CHECK_LIBS="${corner_lib[$corner]} $sram_lib" \
    CHECK_TREE_SLEW=$TREE_SLEW_NS CHECK_INSERTION=$INSERTION_NS CHECK_SKEW=$SKEW_NS \
    CHECK_TREE_CORNER=$TREE_CORNER CHECK_MAIN_MODE=$main_mode \
        timeout 1800 openroad -exit -no_init -no_splash "$script" \
        > "$out/${mode}_${corner}.log" 2>&1
    echo $? > "$out/${mode}_${corner}.status"
}

rm -f "$out"/*.status
for run in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one $run &
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

failed=0
for run in "${runs[@]}"; do
    read -r mode sdc corner <<< "$run"
    log=$out/${mode}_${corner}.log
    status=$(cat "$out/${mode}_${corner}.status" 2>/dev/null || echo missing)
    grep '^clock_tree:' "$log" 2>/dev/null
    if [ "$status" != 0 ] || ! grep -q "^clock_tree: $mode $corner PASS" "$log"; then
        echo "check_clock_tree: $mode at $corner did not pass (exit $status), see $log"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "check_clock_tree: FAIL"
    exit 1
fi
echo "check_clock_tree: PASS"
