#!/usr/bin/env bash
# ==========================================================================
#  assertion_runs.sh : testbench runs with the pac_lp gate assertions
# ==========================================================================

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=""
rtl_dir=""
jobs=4
limit=300
command=""
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --out)     out="$2"; shift 2 ;;
        --rtl)     rtl_dir="$2"; shift 2 ;;
        --jobs)    jobs="$2"; shift 2 ;;
        --limit)   limit="$2"; shift 2 ;;
        --command) command="$2"; shift 2 ;;
        --run)     runs+=("$2"); shift 2 ;;
        *)         echo "usage: lp/gates/assertion_runs.sh --command CMD --rtl DIR --out DIR --run PLUSARGS.." \
                        "[--jobs N] [--limit S]" >&2; exit 2 ;;
    esac
done
[ -n "$command" ] && [ -n "$out" ] || { echo "assertions: FAIL, --command and --out are required" >&2; exit 1; }
[ ${#runs[@]} -gt 0 ] || { echo "assertions: FAIL, no runs given" >&2; exit 1; }

# The rules sit in pac.v behind ifndef SYNTHESIS, so the copy must hold them
# and the command must not define SYNTHESIS.
grep -q 'stopped on an edge' "$rtl_dir/pac.v" 2>/dev/null \
    || { echo "assertions: FAIL, $rtl_dir/pac.v holds no gate rule" >&2; exit 1; }
case " $command " in
    *" -DSYNTHESIS"*|*"+define+SYNTHESIS"*) echo "assertions: FAIL, the command defines SYNTHESIS" >&2; exit 1 ;;
esac

mkdir -p "$out"
rm -f "$out"/run_*.log "$out/results.txt"

# A run passes with exit 0, the bench's own PASS and its closing line, and
# no gate rule message, since a failed rule ends in $error.
run_one() {
    local out="$1" limit="$2" command="$3" plusargs="$4" name log status rules
    name=$(sed -n 's/^+test=//p' <<< "$plusargs")
    log="$out/run_$(tr -c 'A-Za-z0-9=\n' '_' <<< "$plusargs").log"
    status=0
    # shellcheck disable=SC2086
    timeout "$limit" $command $plusargs > "$log" 2>&1 || status=$?
    rules=$(grep -c 'gclk_[a-z]* stopped' "$log")
    if [ "$status" -eq 124 ]; then
        echo "fail $plusargs: stopped after the time limit"
    elif [ "$rules" -ne 0 ]; then
        echo "fail $plusargs: $rules gate rule failures, first: $(grep -m 1 -o 'gclk_[a-z]* stopped.*' "$log")"
    elif [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
        echo "fail $plusargs: $(grep -m 1 'BENCH FAIL' "$log" || echo "no BENCH PASS, simulator exit $status")"
    elif [ -n "$name" ] && ! grep -qE "^run $name: [0-9]+ cycles" "$log"; then
        echo "fail $plusargs: the bench did not reach its end"
    else
        echo "pass $plusargs: $(grep -m 1 -oE "^run $name: [0-9]+ cycles" "$log")"
    fi
}
export -f run_one

start=$(date +%s)
printf '%s\n' "${runs[@]}" \
    | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ "$out" "$limit" "$command" {} > "$out/results.txt"
sort -k 2 "$out/results.txt" | sed 's/^/assertions: /'
passed=$(grep -c '^pass' "$out/results.txt")
failed=$(grep -c '^fail' "$out/results.txt")
echo "assertions: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#runs[@]}" ]
