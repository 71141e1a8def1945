#!/usr/bin/env bash
# usage: tests/known_misses.sh LOG; passes only if the step's failure is a miss that tests/known_misses.tsv lists
set -uo pipefail
log=$1
list=$(dirname "${BASH_SOURCE[0]}")/known_misses.tsv

[ -s "$log" ] || { echo "known misses: no log $log"; exit 1; }
failure=$(grep -E "^[A-Za-z0-9_/]+: " "$log" | grep -v "^make" | tail -1)
[ -n "$failure" ] || { echo "known misses: the log names no failure"; exit 1; }

while IFS=$'\t' read -r pattern reason; do
    [ -z "$pattern" ] || [ "${pattern:0:1}" = "#" ] && continue
    if [[ "$failure" =~ ^${pattern}$ ]]; then
        echo "KNOWN MISS: $failure"
        echo "  listed because $reason"
        exit 0
    fi
done < "$list"
echo "known misses: not a listed miss: $failure"
exit 1
