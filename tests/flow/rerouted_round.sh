#!/usr/bin/env bash
# usage: tests/flow/rerouted_round.sh SUMMARY [ROUND], with round1 unless a round is given
set -uo pipefail
summary=${1:?usage: rerouted_round.sh SUMMARY [ROUND]}
round=${2:-round1}
[ -s "$summary" ] || { echo "$round: no summary $summary"; exit 1; }

# the row's value, or nothing where the summary lacks it
value() {
    awk -F'\t' -v stage="$1" -v figure="$2" -v where="$3" \
        '$1 == stage && $2 == figure && $3 == where { found = $4 } END { if (found != "") print found }' "$summary"
}

status=0
fail() {
    echo "$round: $1"
    status=1
}

ripped=$(value "$round" nets_ripped -)
passes=$(value "$round" router_passes -)
counts=$(value "$round" router_pass_counts -)
violations=$(value "$round" router_violations -)
shapes=$(value "$round" supply_shapes -)
accepted=$(value "$round" accepted -)
echo "nets ripped ${ripped:-(none)}, router passes ${passes:-(none)} (${counts:-no counts}), router violations" \
    "${violations:-(none)}, supply shapes ${shapes:-(not checked)}, accepted ${accepted:-(not judged)}"

# a reroute that rips no net copies the applied database and records neither passes nor the supply check
if [[ $ripped =~ ^[0-9]+$ ]] && [ "$ripped" -gt 0 ]; then
    [[ $passes =~ ^[0-9]+$ ]] && [ "$passes" -gt 0 ] || fail "the router's passes are not recorded"
    [ -n "$counts" ] && [ -n "$violations" ] || fail "the router's violation counts are not recorded"
    [ "$shapes" = match ] || fail "the supply shapes of the result were not found equal to the applied database's"
else
    fail "no signal net was ripped, so the reroute, its pass rule and the supply check did not run"
fi

# the figures that the acceptance reads, at both timed corners
for corner in slow fast; do
    for figure in setup_wns setup_tns hold_wns hold_violations; do
        [ -n "$(value "$round/result" $figure $corner)" ] || fail "the result has no $figure at $corner"
    done
done
for figure in router_violations opens held_changed; do
    [ -n "$(value "$round/result" $figure -)" ] || fail "the result has no $figure"
done

for kind in slew capacitance fanout; do
    for corner in slow fast; do
        [ -n "$(value "$round/result" ${kind}_violators $corner)" ] || fail "the result has no ${kind}_violators at $corner"
    done
done
for class in outside_stock via_under_strap change_list rerouted other; do
    [[ $(value "$round" deck_new_$class -) =~ ^[0-9]+$ ]] || fail "the deck's count of new $class markers is not recorded"
done

[ "$accepted" = 1 ] || fail "the round was not accepted"
exit $status
