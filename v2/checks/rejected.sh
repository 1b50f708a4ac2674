#!/usr/bin/env bash
# ==========================================================================
#  rejected.sh : metal change's bench runs on the pac_v2 stack
# ==========================================================================

set -u -o pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: v2/checks/rejected.sh --command CMD --out DIR --run PLUSARGS.. --mark TEST=TEXT.." \
         "[--jobs N] [--limit S]" >&2
    exit 2
}

command=""
out=""
jobs=4
limit=300
runs=()
marks=()
while [ $# -gt 0 ]; do
    case "$1" in
        --command) command="$2"; shift 2 ;;
        --out)     out="$2"; shift 2 ;;
        --run)     runs+=("$2"); shift 2 ;;
        --mark)    marks+=("$2"); shift 2 ;;
        --jobs)    jobs="$2"; shift 2 ;;
        --limit)   limit="$2"; shift 2 ;;
        *)         usage ;;
    esac
done
[ -n "$command" ] && [ -n "$out" ] && [ ${#runs[@]} -gt 0 ] && [ ${#marks[@]} -gt 0 ] || usage

# Every run must carry at least one case of the metal change.
for plusargs in "${runs[@]}"; do
    name=$(sed -n 's/^+test=//p' <<< "$plusargs")
    [ -n "$name" ] || { echo "v2-rejected: FAIL, '$plusargs' names no +test run" >&2; exit 1; }
    printf '%s\n' "${marks[@]}" | grep -q "^$name=" \
        || { echo "v2-rejected: FAIL, no --mark is given for the run $name" >&2; exit 1; }
done

mkdir -p "$out"
rm -f "$out"/run_*.log "$out/results.txt"

# A run passes with exit 0, the bench's PASS, its closing line and every
# line that the metal change's cases print in it.
run_one() {
    local out="$1" limit="$2" command="$3" marks="$4" plusargs="$5" name log status mark missing
    name=$(sed -n 's/^+test=//p' <<< "$plusargs")
    log="$out/run_$(tr -c 'A-Za-z0-9=\n' '_' <<< "$plusargs").log"
    status=0
    # shellcheck disable=SC2086
    timeout "$limit" $command $plusargs > "$log" 2>&1 || status=$?
    missing=""
    while IFS= read -r mark; do
        [ "${mark%%=*}" = "$name" ] || continue
        grep -qF -- "${mark#*=}" "$log" || missing="$missing '${mark#*=}'"
    done <<< "$marks"
    if [ "$status" -eq 124 ]; then
        echo "fail $plusargs: stopped after the time limit"
    elif grep -q 'BENCH FAIL' "$log"; then
        echo "fail $plusargs: $(grep -m 1 'BENCH FAIL' "$log")"
    elif [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log"; then
        echo "fail $plusargs: no BENCH PASS, simulator exit $status"
    elif ! grep -qE "^run $name: [0-9]+ cycles" "$log"; then
        echo "fail $plusargs: the bench did not reach its end"
    elif [ -n "$missing" ]; then
        echo "fail $plusargs: the metal change's cases did not run, no line$missing"
    else
        echo "pass $plusargs: $(grep -m 1 -oE "^run $name: [0-9]+ cycles" "$log")"
    fi
}
export -f run_one

start=$(date +%s)
printf '%s\n' "${runs[@]}" \
    | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ "$out" "$limit" "$command" "$(printf '%s\n' "${marks[@]}")" {} \
    > "$out/results.txt"
sort -k 2 "$out/results.txt" | sed 's/^/v2-rejected: /'
passed=$(grep -c '^pass' "$out/results.txt")
failed=$(grep -c '^fail' "$out/results.txt")
echo "v2-rejected: $(( $(date +%s) - start )) s, $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -ne "${#runs[@]}" ]; then
    echo "v2-rejected: FAIL" >&2
    exit 1
fi
echo "v2-rejected: PASS, the metal change's bench passes on the stacked RTL with its cases in every run"
