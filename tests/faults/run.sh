#!/usr/bin/env bash
# usage: tests/faults/run.sh [--group GROUP]... [ID...]; runs every row of tests/faults/table.tsv by default.
# tests/faults/run.sh --verdict passes only if every row of the table was caught by earlier runs, at least three
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
table=$root/tests/faults/table.tsv
work=$root/build/faults
mkdir -p "$work"

[ -s "$table" ] || { echo "faults: no table at $table"; exit 1; }

groups=()
while [ $# -gt 0 ]; do
    case $1 in
        --group)
            groups+=("$2")
            shift 2 ;;
        --verdict)
            caught=0
            missed=0
            id=0
            while IFS=$'\t' read -r group file line operator original faulty; do
                [ "${group:0:1}" = "#" ] && continue
                [ -z "$group" ] && continue
                id=$((id + 1))
                verdict=$(cat "$work/$id.verdict" 2>/dev/null)
                if [ "$verdict" = caught ]; then
                    caught=$((caught + 1))
                else
                    echo "fault $id (${group}, $operator at $file:$line): ${verdict:-not run}"
                    missed=$((missed + 1))
                fi
            done < "$table"
            echo "faults: $caught caught, $missed missed or not run"
            [ $missed -eq 0 ] && [ $caught -ge 3 ]
            exit $? ;;
        *)
            break ;;
    esac
done
selected=0

# each copy builds on its own, outside any make that called this script
unset MAKEFLAGS MFLAGS MAKELEVEL
routed=$root/build/orfs/reduced/results/asap7/image_pipeline_reduced/base/6_final.odb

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
    if [ ${#groups[@]} -gt 0 ] && [[ ! " ${groups[*]} " =~ " $group " ]]; then
        continue
    fi
    selected=$((selected + 1))
    rm -f "$work/$id.verdict"
    copy=$work/$id
    rm -rf "$copy"
    mkdir -p "$copy"
    rsync -a --exclude /build --exclude /.git "$root/" "$copy/"
    mkdir -p "$copy/build"

    # the line must still be there, as drawn
    current=$(sed -n "${line}p" "$copy/$file")
    if [ "$current" != "$original" ]; then
        echo "fault $id: line $line of $file is gone or changed; the row may leave the table"
        echo "line gone or changed" > "$work/$id.verdict"
        missed=$((missed + 1))
        continue
    fi
    FAULTY="$faulty" awk -v target="$line" 'NR == target { print ENVIRON["FAULTY"]; next } { print }' \
        "$root/$file" > "$copy/$file"

    # checks that read the routed reduced block share its database and workload, made before this script;
    # without them such a check would fail for that reason alone
    log=$work/$id.log
    if [[ $group =~ ^(grid|timing)$ ]] && [ ! -s "$routed" ]; then
        echo "fault $id not run: no routed reduced block at $routed"
        echo "not run, no routed block" > "$work/$id.verdict"
        missed=$((missed + 1))
        continue
    fi
    case $group in
        unit)
            if ! (cd "$copy" && make --no-print-directory engine) > "$log" 2>&1; then
                echo "fault $id does not build; the row may leave the table"
                echo "does not build" > "$work/$id.verdict"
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
            ln -s "$root/build/workload" "$copy/build/workload"
            (cd "$copy" && make --no-print-directory test-grid GRID_TEST_TARGET=) > "$log" 2>&1 ;;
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
        echo caught > "$work/$id.verdict"
        caught=$((caught + 1))
    else
        echo "fault $id MISSED ($group, $operator at $file:$line); log $log"
        echo "missed" > "$work/$id.verdict"
        missed=$((missed + 1))
    fi
done < "$table"

echo "faults: $caught caught, $missed missed"
[ $selected -gt 0 ] || { echo "faults: no row of the table was selected"; exit 1; }

# a part of the table answers for its own rows; --verdict counts them all
if [ $# -gt 0 ] || [ ${#groups[@]} -gt 0 ]; then
    [ $missed -eq 0 ]
else
    [ $missed -eq 0 ] && [ $caught -ge 3 ]
fi
