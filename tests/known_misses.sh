#!/usr/bin/env bash
# usage: tests/known_misses.sh LOG, or tests/known_misses.sh --tests LOG; passes only if the step's failure,
# or with --tests every failed test of the log, is a miss that tests/known_misses.tsv lists
set -uo pipefail
mode=round
if [ "${1:-}" = "--tests" ]; then
    mode=tests
    shift
fi
log=$1
list=$(dirname "${BASH_SOURCE[0]}")/known_misses.tsv

[ -s "$log" ] || { echo "known misses: no log $log"; exit 1; }

listed() {
    local failure=$1 pattern reason
    while IFS=$'\t' read -r pattern reason; do
        [ -z "$pattern" ] || [ "${pattern:0:1}" = "#" ] && continue
        if [[ "$failure" =~ ^${pattern}$ ]]; then
            echo "KNOWN MISS: $failure"
            echo "  listed because $reason"
            return 0
        fi
    done < "$list"
    echo "known misses: not a listed miss: $failure"
    return 1
}

if [ "$mode" = round ]; then
    failure=$(grep -E "^[A-Za-z0-9_/]+: " "$log" | grep -v "^make" | tail -1)
    [ -n "$failure" ] || { echo "known misses: the log names no failure"; exit 1; }
    listed "$failure"
    exit $?
fi

# every failed test must be listed, and the runner's count must match the failures read
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
[ -n "$summary" ] || { echo "known misses: the log has no test summary"; exit 1; }
count=$(echo "$summary" | awk '{print $3}')
names=$(grep -E "^FAIL [^ :]+:" "$log" | sed -E 's/^FAIL ([^ :]+):.*/\1/')
[ "$(echo -n "$names" | grep -c .)" -eq "$count" ] || { echo "known misses: $count failed, but the log names $(echo -n "$names" | grep -c .)"; exit 1; }
[ "$count" -gt 0 ] || { echo "known misses: no test failed"; exit 1; }
status=0
for name in $names; do
    listed "test $name" || status=1
done
exit $status
