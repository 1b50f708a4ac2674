#!/usr/bin/env bash
# ==========================================================================
#  sched_bench.sh : scheduler bench run on a pac_lp copy
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: lp/checks/sched_bench.sh --command CMD --out DIR [--limit S]" >&2
    exit 2
}

command=""
out=""
limit=60
while [ $# -gt 0 ]; do
    case "$1" in
        --command) command="$2"; shift 2 ;;
        --out)     out="$2"; shift 2 ;;
        --limit)   limit="$2"; shift 2 ;;
        *)         usage ;;
    esac
done
[ -n "$command" ] && [ -n "$out" ] || usage

# The run's exit is the verdict. A run that prints no line of the bench did
# not get as far as the bench, so it fails even with exit 0.
mkdir -p "$out"
status=0
# shellcheck disable=SC2086
timeout "$limit" $command > "$out/bench.log" 2>&1 || status=$?
if ! grep -q '^sched-bench:' "$out/bench.log"; then
    echo "sched-bench: no line of the bench (exit $status), see $out/bench.log"
    [ "$status" -ne 0 ] || status=1
fi
grep '^sched-bench:' "$out/bench.log" | head -n 3 || true
exit "$status"
