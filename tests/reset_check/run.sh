#!/usr/bin/env bash
# usage: tests/reset_check/run.sh WORK [SCRIPT]; passes only if the reset crossing check catches every
# planted crossing and refuses every bad input
set -uo pipefail
here=$(dirname "${BASH_SOURCE[0]}")
work=$1
script=${2:-flow/reset_crossings.py}
mkdir -p "$work"
rm -f "$work"/*.json "$work"/*.tsv "$work"/*.out "$work"/*.err
failed=0
passed=0

# read_slang flattens unless told to keep the hierarchy
synthesize() {
    local name=$1 top=$2 source=$3 flatten=${4:-yes}
    local read_options=() synth_options=(-flatten)
    [ "$flatten" = no ] && read_options=(--keep-hierarchy) && synth_options=()
    yosys -q -l "$work/$name.log" -p "read_slang --compat=vcs --ignore-assertions ${read_options[*]} --top $top $source; \
      synth ${synth_options[*]} -noabc -top $top; write_json $work/$name.json" \
      || { echo "FAIL synthesis of $source: $work/$name.log"; exit 1; }
}

# runs the check and compares its exit code; the remaining arguments are lines the output must hold
expect() {
    local name=$1 code=$2 netlist=$3 top=$4 allowlist=$5
    shift 5
    local arguments=("$netlist" --top "$top")
    [ -n "$allowlist" ] && arguments+=(--allowlist "$allowlist")
    python3 "$script" "${arguments[@]}" > "$work/$name.out" 2> "$work/$name.err"
    local status=$? ok=1 line
    if [ "$status" -ne "$code" ]; then
        echo "FAIL $name: exit $status, expected $code"
        ok=0
    fi
    for line in "$@"; do
        if ! grep -qxF -- "$line" "$work/$name.out" "$work/$name.err"; then
            echo "FAIL $name: no line '$line'"
            ok=0
        fi
    done
    if [ $ok -eq 1 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        sed 's/^/  | /' "$work/$name.out" "$work/$name.err" | head -30
    fi
}

refuse() {
    local name=$1 netlist=$2 top=$3 allowlist=$4 message=$5
    local before=$failed
    expect "$name" 2 "$netlist" "$top" "$allowlist" "RESET CHECK FAIL"
    if [ "$failed" -eq "$before" ] && ! grep -qF -- "$message" "$work/$name.err"; then
        echo "FAIL $name: no message '$message'"
        passed=$((passed - 1))
        failed=$((failed + 1))
    fi
}

tab=$'\t'
synthesize crossing crossing "$here/crossing.sv"
synthesize hierarchy crossing "$here/crossing.sv" no
synthesize combinational combinational "$here/combinational.sv"
netlist=$work/crossing.json

# planted crossings, and the register that the same reset clears left out
crossings=(
    "armed${tab}rst_n${tab}held${tab}D"
    "armed${tab}rst_n${tab}enabled${tab}E"
    "armed${tab}rst_n${tab}sync_cleared${tab}D"
    "armed${tab}rst_n${tab}other_cleared${tab}D"
    "armed${tab}rst_n${tab}divided${tab}C"
    "armed${tab}rst_n${tab}u_table${tab}addr_in[0]"
    "armed${tab}rst_n${tab}u_table${tab}addr_in[1]"
    "armed${tab}rst_n${tab}u_table${tab}we_in"
)
unsafe=()
for crossing in "${crossings[@]}"; do
    unsafe+=("$crossing${tab}not argued safe")
done
expect planted 1 "$netlist" crossing "" "${unsafe[@]}" \
    "crossings: 8, argued safe 0, not argued safe 8, stale allowlist rows 0" "RESET CHECK FAIL"
if grep -q "${tab}cleared${tab}" "$work/planted.out"; then
    echo "FAIL planted_same_reset: lists the register cleared by the same reset"
    failed=$((failed + 1))
fi

# allowlists
reason="a reason written out in words"
printf 'armed\tu_table\t%s\n' "$reason" > "$work/table.tsv"
table_safe=("armed${tab}rst_n${tab}u_table${tab}we_in${tab}argued safe: $reason"
    "armed${tab}rst_n${tab}held${tab}D${tab}not argued safe")
expect partly_argued 1 "$netlist" crossing "$work/table.tsv" "${table_safe[@]}" \
    "crossings: 8, argued safe 3, not argued safe 5, stale allowlist rows 0"

printf '# source\tsink\treason\n\narmed\t.*\t%s\n' "$reason" > "$work/all.tsv"
expect all_argued 0 "$netlist" crossing "$work/all.tsv" "RESET CHECK PASS"

cp "$work/all.tsv" "$work/stale.tsv"
printf 'cleared\theld\t%s\n' "$reason" >> "$work/stale.tsv"
expect stale_row 1 "$netlist" crossing "$work/stale.tsv" \
    "$work/stale.tsv:4: allowlist row matches no crossing (cleared${tab}held)" "RESET CHECK FAIL"

printf 'armed\theld\n' > "$work/two_fields.tsv"
refuse two_fields "$netlist" crossing "$work/two_fields.tsv" "two_fields.tsv:1: expected three tab-separated fields"
printf 'armed\theld[\t%s\n' "$reason" > "$work/bad_regex.tsv"
refuse bad_regex "$netlist" crossing "$work/bad_regex.tsv" "bad_regex.tsv:1: bad regular expression"
printf 'armed\theld\tok\n' > "$work/no_reason.tsv"
refuse no_reason "$netlist" crossing "$work/no_reason.tsv" "no_reason.tsv:1: the reason must be written out"
refuse missing_allowlist "$netlist" crossing "$work/none.tsv" "cannot read allowlist"

# netlists the check cannot read
printf '{"modules": {' > "$work/truncated.json"
refuse truncated "$work/truncated.json" crossing "" "cannot read netlist"
refuse missing_netlist "$work/none.json" crossing "" "cannot read netlist"
refuse other_top "$netlist" image_pipeline "" "has no module image_pipeline"
refuse no_flop "$work/combinational.json" combinational "" "contains no flop or latch"
refuse not_flattened "$work/hierarchy.json" crossing "" "which is not a black box"
python3 - "$netlist" "$work/unknown_cell.json" <<'EOF'
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = netlist["modules"]["crossing"]["cells"]
name = next(name for name, cell in cells.items() if cell["type"] in ("$_XOR_", "$_AND_"))
cells[name]["type"] = "$_UNKNOWN_"
json.dump(netlist, open(sys.argv[2], "w"))
EOF
refuse unknown_cell "$work/unknown_cell.json" crossing "" "neither logic nor a flop"

# cell tables against the installed yosys
if python3 "$here/cell_types.py" "$script" > "$work/cell_types.out" 2>&1; then
    passed=$((passed + 1))
    echo "PASS cell_types"
else
    failed=$((failed + 1))
    echo "FAIL cell_types"
    grep FAIL "$work/cell_types.out" | head -20
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
