#!/usr/bin/env bash
# ==========================================================================
#  lockstep_runs.sh : testbench runs of the frozen and patched block
# ==========================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

mode=plain
out=""
jobs=4
limit=30
command=""
plain=""
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --mode)    mode="$2"; shift 2 ;;
        --out)     out="$2"; shift 2 ;;
        --jobs)    jobs="$2"; shift 2 ;;
        --limit)   limit="$2"; shift 2 ;;
        --command) command="$2"; shift 2 ;;
        --run)     runs+=("$2"); shift 2 ;;
        --plain)   plain="$2"; shift 2 ;;
        *)         echo "usage: grade/lockstep_runs.sh --mode plain|preload --command CMD --out DIR --run PLUSARGS.." \
                        "[--plain DIR] [--jobs N] [--limit S]" >&2; exit 2 ;;
    esac
done
[ -n "$command" ] && [ -n "$out" ] || { echo "lockstep: FAIL, --command and --out are required" >&2; exit 1; }
[ ${#runs[@]} -gt 0 ] || { echo "lockstep: FAIL, no runs given" >&2; exit 1; }
[ "$mode" = plain ] || [ -n "$plain" ] || { echo "lockstep: FAIL, a preloaded run needs --plain DIR" >&2; exit 1; }
case "$mode" in plain|preload) ;; *) echo "lockstep: FAIL, unknown mode $mode" >&2; exit 1 ;; esac

mkdir -p "$out"
rm -f "$out"/run_*.log "$out/results.txt"

# A plain run passes with the bench's own PASS and no mismatch. A preloaded
# run is judged by the comparison alone, since the bench's expected counts
# no longer hold, but it must load the counters and run exactly as many clk
# cycles as the plain run, so that the bench gave no part of its stimulus up.
judge() {
    local mode="$1" log="$2" status="$3" plain_log="$5" name summary mismatches cycles plain_cycles
    name=$(sed -n 's/^+test=//p' <<< "$4")
    summary=$(grep -m 1 '^lockstep summary:' "$log")
    if [ "$status" -eq 124 ]; then
        echo "stopped after the time limit"; return 1
    elif [ "$status" -ne 0 ] && [ "$mode" = preload ]; then
        echo "simulator exit $status"; return 1
    elif [ -z "$summary" ]; then
        echo "no lockstep summary (simulator exit $status)"; return 1
    fi
    mismatches=$(sed -E 's/.*, ([0-9]+) mismatches$/\1/' <<< "$summary")
    if ! [[ "$mismatches" =~ ^[0-9]+$ ]]; then
        echo "unreadable summary: $summary"; return 1
    elif [ "$mismatches" -ne 0 ]; then
        echo "$mismatches mismatches, first: $(grep -m 1 -o 'lockstep: mismatch.*' "$log")"; return 1
    elif ! grep -qE '^lockstep summary: [1-9][0-9]* clk cycles' "$log"; then
        echo "no clk cycle was compared"; return 1
    elif grep -q 'watchdog:' "$log"; then
        echo "the bench's watchdog ended the run"; return 1
    elif [ -n "$name" ] && ! grep -qE "^run $name: [0-9]+ cycles" "$log"; then
        echo "the bench did not reach its end"; return 1
    fi
    if [ "$mode" = plain ]; then
        if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
            echo "bench: $(grep -m 1 'BENCH FAIL' "$log" || echo "no BENCH PASS, simulator exit $status")"; return 1
        fi
    elif ! grep -q '^lockstep: counters loaded' "$log"; then
        echo "the counters were never loaded"; return 1
    else
        cycles=$(sed -E 's/^lockstep summary: ([0-9]+) clk cycles.*/\1/' <<< "$summary")
        plain_cycles=$(grep -m 1 '^lockstep summary:' "$plain_log" 2>/dev/null \
                       | sed -E 's/^lockstep summary: ([0-9]+) clk cycles.*/\1/')
        if [ "$cycles" != "$plain_cycles" ]; then
            echo "ran $cycles clk cycles, the plain run ${plain_cycles:-none}"; return 1
        fi
    fi
    echo "${summary#lockstep summary: }"
}

run_one() {
    local mode="$1" out="$2" limit="$3" command="$4" plain="$5" plusargs="$6" name log status verdict
    name="run_$(tr -c 'A-Za-z0-9=\n' '_' <<< "$plusargs").log"
    log="$out/$name"
    status=0
    # shellcheck disable=SC2086
    timeout "$limit" $command $plusargs > "$log" 2>&1 || status=$?
    if verdict=$(judge "$mode" "$log" "$status" "$plusargs" "$plain/$name"); then
        echo "pass $plusargs: $verdict"
    else
        echo "fail $plusargs: $verdict"
    fi
}
export -f judge run_one

label=$(basename "$out")
start=$(date +%s)
printf '%s\n' "${runs[@]}" \
    | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ "$mode" "$out" "$limit" "$command" "$plain" {} \
    > "$out/results.txt"
sort -k 2 "$out/results.txt" | sed "s/^/lockstep $label: /"
passed=$(grep -c '^pass' "$out/results.txt")
failed=$(grep -c '^fail' "$out/results.txt")
echo "lockstep $label: $(( $(date +%s) - start )) s"
echo "lockstep $label: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#runs[@]}" ]
