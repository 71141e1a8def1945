#!/usr/bin/env bash
# usage: flow/slot.sh DIR SLOTS COMMAND...; runs the command once it holds one of SLOTS lock files in DIR,
# trying the highest first, so that runs given fewer slots find the low ones free more often
set -u
dir=$1
slots=$2
shift 2
mkdir -p "$dir"
while :; do
    for ((slot = slots - 1; slot >= 0; slot--)); do
        exec {lock}>"$dir/slot$slot"
        if flock -n "$lock"; then
            "$@"
            exit $?
        fi
        exec {lock}>&-
    done
    sleep 10
done
