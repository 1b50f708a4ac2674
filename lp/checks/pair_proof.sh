#!/usr/bin/env bash
# ==========================================================================
#  pair_proof.sh : pac_lp lane and picker proof against the frozen pair
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: lp/checks/pair_proof.sh [--wrong PATCH] --prove CMD --out DIR [--patch FILE..] FROZEN_RTL.." >&2
    exit 2
}

wrong=""
prove=()
out=""
patches=()
frozen=()
while [ $# -gt 0 ]; do
    case "$1" in
        --wrong) wrong="$2"; shift 2 ;;
        --prove) read -r -a prove <<< "$2"; shift 2 ;;
        --out)   out="$2"; shift 2 ;;
        --patch) patches+=(--patch "$2"); shift 2 ;;
        -*)      usage ;;
        *)       frozen+=("$1"); shift ;;
    esac
done
[ ${#prove[@]} -gt 0 ] && [ -n "$out" ] && [ ${#frozen[@]} -gt 0 ] || usage

pair_files=(pac_lane.v pac_peak.v)

# ----------------------------------------------------------------------------
# Wrong patch
# ----------------------------------------------------------------------------

# The wrong patch is proved in a run of its own on top of the others, and
# passes the test only where that run ends with a difference found.
if [ -n "$wrong" ]; then
    name=$(basename "$wrong" .patch)
    name=${name#lp_}
    mkdir -p "$out"
    status=0
    lp/checks/pair_proof.sh --prove "${prove[*]}" --out "$out/$name" "${patches[@]}" --patch "$wrong" \
        "${frozen[@]}" > "$out/$name.log" 2>&1 || status=$?
    verdict=$(grep -m 1 '^lp-pair-proof: ' "$out/$name.log" || true)
    if [ "$status" -ne 0 ] && [[ $verdict == "lp-pair-proof: not equivalent"* ]]; then
        echo "test-lp-pair-proof: pass, $(basename "$wrong") fails the proof: ${verdict#lp-pair-proof: }"
        exit 0
    fi
    echo "test-lp-pair-proof: FAIL, exit $status on $(basename "$wrong"):" \
         "${verdict:-no verdict, see $out/$name.log}"
    exit 1
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The frozen pair as given and the patched pair from a patched copy, each
# with its module names prefixed, and the miter that holds both.
frozen_sources=()
for name in "${pair_files[@]}"; do
    found=()
    for file in "${frozen[@]}"; do
        [ "$(basename "$file")" != "$name" ] || found+=("$file")
    done
    if [ ${#found[@]} -ne 1 ] || [ ! -f "${found[0]}" ]; then
        echo "lp-pair-proof: undecided, the frozen RTL lacks $name or names it twice"
        exit 1
    fi
    frozen_sources+=("${found[0]}")
done

rm -rf "$out"
mkdir -p "$out"
frozen_pair=("${pair_files[@]/#/$out/frozen/}")
patched_pair=("${pair_files[@]/#/$out/patched/}")

if ! { python3 scripts/grade_sources.py rtl --out "$out/rtl" "${patches[@]}" "${frozen[@]}" \
        && python3 grade/patch_checks.py prefix --prefix frozen_ --out "$out/frozen" "${frozen_sources[@]}" \
        && python3 grade/patch_checks.py prefix --prefix patched_ --out "$out/patched" \
               "${pair_files[@]/#/$out/rtl/}" \
        && python3 lp/lockstep/lp_checks.py pair --name frozen_pair --prefix frozen_ \
               --out "$out/frozen_pair.v" "${frozen_pair[@]}" \
        && python3 lp/lockstep/lp_checks.py pair --name patched_pair --prefix patched_ \
               --out "$out/patched_pair.v" "${patched_pair[@]}" \
        && python3 lp/proofs/pair_miter.py --frozen-top frozen_pair --patched-top patched_pair \
               --frozen "${frozen_pair[@]}" "$out/frozen_pair.v" \
               --patched "${patched_pair[@]}" "$out/patched_pair.v" \
               --out "$out/pair_miter.sv"; } > "$out/sources.log" 2>&1; then
    echo "lp-pair-proof: undecided, the sources of the proof could not be written, see $out/sources.log"
    exit 1
fi

# ----------------------------------------------------------------------------
# Tasks
# ----------------------------------------------------------------------------

start=$(date +%s)
took() {
    echo "$(( $(date +%s) - start )) s"
}

# Runs a task of the job and sets task_status, task_engine, task_depth, and
# task_line and task_step where an assertion failed. A call that prints no
# result line counts as ERROR.
run_task() {
    local result pattern="^$1: ([A-Z]+)( at line ([0-9]+) step ([0-9]+))?( \\(([^,)]*)(, depth ([0-9]+))?\\))?\$"
    result=$("${prove[@]}" LP_PAIR_PROOF_TASK="$1" LP_PAIR_PROOF_TASK_DIR="$out" 2> "$out/$1.call.log" \
                 | grep -m 1 "^$1: ") || true
    task_status=ERROR task_engine="" task_depth="" task_line="" task_step=""
    if [[ $result =~ $pattern ]]; then
        task_status=${BASH_REMATCH[1]}
        task_line=${BASH_REMATCH[3]}
        task_step=${BASH_REMATCH[4]}
        task_engine=${BASH_REMATCH[6]}
        task_depth=${BASH_REMATCH[8]}
    fi
    if [ "$task_status" = UNWRITTEN ]; then
        echo "lp-pair-proof: undecided, the job could not be written"
        exit 1
    fi
}

# The name of the check on a line of the miter: the patched register of a
# relation, or the output of a port comparison.
check_name() {
    sed -n "$1s/.*assert (patched_\([a-z_]*\) ==.*/port \1/p; $1s/.*assert (related\[[0-9]*\]); *\/\/ */relation of /p" \
        "$out/pair_miter.sv"
}

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The induction on the miter's relation decides a correct patch. Where it
# does not close, a short run from reset names the first register that
# leaves the relation, and the port search looks for a difference at the
# ports.
run_task prove
prove_status=$task_status
if [ "$prove_status" = PASS ]; then
    echo "lp-pair-proof: proved, the patched pair equals the frozen pair from reset (induction, $(took))"
    exit 0
fi
if [ "$prove_status" = ERROR ]; then
    log="$out/prove.log"
    [ -f "$log" ] || log="$out/prove.call.log"
    echo "lp-pair-proof: undecided after $(took), the proof could not run, see $log"
    exit 1
fi

run_task relation
relation_status=$task_status
relation_depth=${task_depth:-?}
broken=""
if [ "$task_status" = FAIL ] && [ -n "$task_line" ]; then
    broken="the $(check_name "$task_line") breaks at step $task_step from reset"
fi

run_task outputs
if [ "$task_status" = FAIL ] && [ -n "$task_line" ]; then
    echo "lp-pair-proof: not equivalent, the $(check_name "$task_line") differs at step $task_step" \
         "from reset ($task_engine, $(took))"
    exit 1
fi
if [ "$task_status" = PASS ]; then
    echo "lp-pair-proof: proved, the ports of the pairs agree from reset ($task_engine, $(took))"
    exit 0
fi

if [ -n "$broken" ]; then
    echo "lp-pair-proof: not equivalent in state, $broken, and no port difference was found" \
         "(induction $prove_status, port search $task_status, $(took))"
else
    echo "lp-pair-proof: undecided after $(took), induction $prove_status, relation from reset" \
         "$relation_status for $relation_depth steps, port search $task_status"
fi
exit 1
