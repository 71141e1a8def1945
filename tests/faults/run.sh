#!/usr/bin/env bash
# usage: tests/faults/run.sh [ID...]; runs every row of tests/faults/table.tsv by default
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
table=$root/tests/faults/table.tsv
work=$root/build/faults
mkdir -p "$work"

[ -s "$table" ] || { echo "faults: no table at $table"; exit 1; }

caught=0
missed=0
id=0
while IFS=$'\t' read -r group file line operator original faulty; do
    [ "${group:0:1}" = "#" ] && continue
    [ -z "$group" ] && continue
    id=$((id + 1))
    if [ $# -gt 0 ] && [[ ! " $* " =~ " $id " ]]; then
        continue
    fi
    copy=$work/$id
    rm -rf "$copy"
    mkdir -p "$copy"
    rsync -a --exclude /build --exclude /.git "$root/" "$copy/"
    mkdir -p "$copy/build"

    # the line must still be there, as drawn
    current=$(sed -n "${line}p" "$copy/$file")
    if [ "$current" != "$original" ]; then
        echo "fault $id: line $line of $file is gone or changed; the row may leave the table"
        missed=$((missed + 1))
        continue
    fi
    FAULTY="$faulty" awk -v target="$line" 'NR == target { print ENVIRON["FAULTY"]; next } { print }' \
        "$root/$file" > "$copy/$file"

    # checks that read the routed reduced block share its database
    log=$work/$id.log
    case $group in
        unit)
            if ! (cd "$copy" && make --no-print-directory engine) > "$log" 2>&1; then
                echo "fault $id does not build; the row may leave the table"
                missed=$((missed + 1))
                continue
            fi
            # the listed misses fail with or without the fault, so only another failure catches it
            if (cd "$copy" && make --no-print-directory test-unit) >> "$log" 2>&1; then
                true
            else
                bash "$root/tests/known_misses.sh" --tests "$log" > "$log.misses" 2>&1
            fi ;;
        grid)
            ln -s "$root/build/orfs" "$copy/build/orfs"
            (cd "$copy" && make --no-print-directory test-grid) > "$log" 2>&1 ;;
        timing)
            ln -s "$root/build/orfs" "$copy/build/orfs"
            (cd "$copy" && signoff run signoff/image_pipeline_reduced.toml --only timing,record \
                --out build/faults-timing) > "$log" 2>&1 ;;
        floorplan)
            (cd "$copy" && make --no-print-directory floorplan-reduced) > "$log" 2>&1 ;;
        *)
            echo "fault $id: unknown group $group" > "$log"; false ;;
    esac
    status=$?
    if [ $status -ne 0 ]; then
        echo "fault $id caught ($group, $operator at $file:$line)"
        caught=$((caught + 1))
    else
        echo "fault $id MISSED ($group, $operator at $file:$line); log $log"
        missed=$((missed + 1))
    fi
done < "$table"

echo "faults: $caught caught, $missed missed"
[ $missed -eq 0 ] && [ $caught -ge 3 ]
