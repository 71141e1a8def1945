#!/usr/bin/env bash
# usage: runs/ci_budget/measure.sh CLONE OUT; runs bash .ci/run in CLONE and times every make call into OUT
set -uo pipefail
clone=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out/bin" "$out/time"
: > "$out/calls.tsv"

# a make in front of the real one on PATH; it keeps the name make, so that every $(MAKE) of the recipes
# comes back through it, and writes nothing to the terminal, because the flow reads print-* targets
cat > "$out/bin/make" <<EOF
#!/usr/bin/env bash
id=\$(date +%s%N)-\$\$
begin=\$(date +%s.%N)
load=\$(cut -d' ' -f1-3 /proc/loadavg)
/usr/bin/time -v -o "$out/time/\$id.txt" bash -c 'exec -a make /usr/bin/make "\$@"' make "\$@"
status=\$?
printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "\$id" "\${MAKELEVEL:-0}" "\$begin" "\$(date +%s.%N)" "\$status" \\
  "\$load" "\$(cut -d' ' -f1-3 /proc/loadavg)" "\$PWD" "\$*" >> "$out/calls.tsv"
exit \$status
EOF
chmod +x "$out/bin/make"

# load of the machine every 30 s, and its busiest processes every 5 minutes
(
    count=0
    while :; do
        echo "$(date +%s) $(cat /proc/loadavg)" >> "$out/load.txt"
        if [ $((count % 10)) -eq 0 ]; then
            { date +%s; ps -eo pcpu,nlwp,rss,args --sort=-pcpu | head -12 | cut -c1-200; } >> "$out/processes.txt"
        fi
        count=$((count + 1))
        sleep 30
    done
) &
sampler=$!

home=$(mktemp -d)
begin=$(date +%s)
cd "$clone"
env HOME="$home" PATH="$out/bin:$PATH" bash .ci/run 2>&1 \
  | gawk '{ print strftime("%H:%M:%S"), $0; fflush() }' > "$out/ci.log"
status=${PIPESTATUS[0]}
end=$(date +%s)
kill "$sampler"
echo "begin $begin end $end minutes $(( (end - begin) / 60 )) status $status" | tee "$out/total.txt"

# the checkout's own make calls down to the steps of ci and the band, and those of the planted faults' copies,
# in order of their start; then the load over the run
sort -t$'\t' -k3,3n "$out/calls.tsv" \
  | gawk -F'\t' -v clone="$clone" -v zero="$begin" \
    '($8 == clone && $2 <= 3) || (index($8, clone "/build/faults/") == 1 && $2 == 0) {
      printf "%d\t%6.1f\t%6.1f\t%s\t%s\t%s\n", $2, ($3 - zero) / 60, ($4 - $3) / 60, $5, substr($8, length(clone) + 2), $9 }' \
  > "$out/steps.tsv"
gawk '{ sum += $2; if ($2 > peak) peak = $2; count++ }
  END { if (count) printf "load over %d samples: mean %.1f, peak %.1f\n", count, sum / count, peak }' "$out/load.txt" \
  | tee -a "$out/total.txt"
exit "$status"
