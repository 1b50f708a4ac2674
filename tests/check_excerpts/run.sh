#!/usr/bin/env bash
# ============================================================================
# run.sh : the excerpt check must reject outside paths
# ============================================================================
set -u
out="$1"
shift
mkdir -p "$out"
status=0

# Each case adds one bad line to a copy of the first excerpt
cases=(
    "N/A   lock         there is no ../elsewhere/lock, so nothing was compared"
    "PASS  drc          see /var/cache/build/signoff/drc.log"
    "note: read from ~/build/pac_final.def"
)
index=0
for line in "${cases[@]}"; do
    index=$((index + 1))
    bad="$out/bad_$index.txt"
    { cat "$1"; echo "$line"; } > "$bad"
    if python3 scripts/check_excerpts.py "$bad" > "$out/bad_$index.log"; then
        echo "FAIL  case $index passed: $line"
        status=1
    else
        echo "PASS  case $index fails: $line"
    fi
done

# The committed excerpts themselves
if python3 scripts/check_excerpts.py "$@" > "$out/good.log"; then
    echo "PASS  the committed excerpts pass"
else
    echo "FAIL  the committed excerpts fail, see $out/good.log"
    status=1
fi
exit $status
