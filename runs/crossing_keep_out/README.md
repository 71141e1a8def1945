# Crossing rule: keeping the replan off the listed nets on the layers above and below

The full-size tool's run on the rebuilt start (`build/rounds/run-full`, started 16:52) did not settle in pricing. Its `progress.tsv` reads:

```
round1	groups_dropped	price1	429
round1	groups_dropped	price2	104
round1	groups_dropped	price3	61
round1	groups_dropped	price4	102
round1	groups_dropped	price5	128
round1	critical_nets	price5	51
```

The list of 51 nets was the same file from the second pass to the sixth. The planner kept each listed net's own layer clear within one pitch, while pricing counts every net within two tracks on the shape's own layer and every wire on the routing layer below or above that the shape, grown by that layer's pitch, overlaps. Each replan therefore laid new groups across the listed nets, and pricing dropped them again.

## Cause in the plans

Each pass's change list was read against the 51-net list with pricing's reach, by a script that repeats the flow's coupling reach on the export's `wire` and `pin` shapes of those nets (not committed). A group counts when any strap or via landing of it lies within reach.

| plan | rows | groups | across a listed net on the layer below or above | within two tracks of one on its own layer | dropped by its pricing |
| --- | --- | --- | --- | --- | --- |
| price1 (no list yet) | 25,609 | 3,030 | 384 | 31 | 429 |
| price2 | 23,457 | 3,106 | 96 | 1 | 104 |
| price3 | 23,004 | 3,231 | 26 | 7 | 61 |
| price4 | 22,835 | 3,174 | 21 | 1 | 102 |
| price5 | 25,513 | 3,502 | 76 | 4 | 128 |
| price6 | 23,662 | 3,382 | 21 | 1 | not priced here |

The crossings account for most of what each pass dropped, but not all of it, since pricing also drops groups near loaded nets of the other corner's failing paths and judges by the reach of every net's boxes.

## Fix

A net of the critical list is now kept clear on the routing layers one level below and above as well (specification, Critical nets). No metal shape of an edit may overlap a wire, via landing or pin of a listed net there, grown by that layer's pitch. Via landings that lie inside their own net's metal count too, as pricing counts them: the first build that skipped them left four groups of M6 straps whose V5 landings sat on the stock M5 stripes across a listed M4 wire (`critical.crossing_kept_clear`). The rule reaches the plan, replay and the timing columns of `doily tracks` through one index of the listed nets' shapes per layer, already grown.

The choice was between the listed nets and every critical net (clock nets and nets within the margins as well). `doily tracks --rules engine/rules/asap7.tsv --layers M5,M6,M7 --setup-margin 0.0134 --hold-margin 0.0061` on the start exports of `build/rounds/start-full` and `build/rounds/start-reduced` gave these `free_timing_um` sums over M5 to M7. The list was the full-size run's 51 nets and the reduced round's 40 nets of its third pass (`build/rounds/round-reduced/round1/price3/critical.txt`), and every critical net was given as a list of 639 and 423 nets.

| start | layout rules only (um) | beside critical nets (um) | and across the list (um) | and across every critical net (um) |
| --- | --- | --- | --- | --- |
| full size | 791,495.760 | 788,074.474 | 786,330.946 (-1,743.5, 0.22%) | 778,303.770 (-9,770.7, 1.24%) |
| full size, within 10 um of a supply pin | | 168,425.372 | 167,863.936 (-561.4, 0.33%) | 165,807.633 (-2,617.7, 1.55%) |
| reduced | 59,059.725 | 58,837.274 | 58,565.289 (-272.0, 0.46%) | 58,028.412 (-808.9, 1.37%) |

By layer at full size, the list takes 1,045.6 um of M5, 245.7 um of M6 and 452.2 um of M7, and every critical net takes 5,749.1, 1,625.3 and 2,396.3 um. The rule holds for the list alone. Every critical net would cost 5.6 times as much, three times the keep-out beside critical nets (3,421.3 um), and would hold clear about 590 nets that pricing had not seen fail. The list already holds the clock nets on the failing paths (`proc_clk`, `proc_clk_regs` and four `clknet_*` nets of its 51).

## Plan with the rule

The sixth pass's plan was made again from its own inputs (its banned list, previous list and critical list, `--baseline VDD=25.9666105,VSS=30.7915713 --planning-margin 0.9237` and the rounds' plan options, `--threads 3`), once with the engine before the rule, which gave the run's own list byte for byte, and once with the rule. Both ran side by side on the shared machine.

| engine | rows | groups | worst VDD / VSS (mV, targets 25.0429 / 29.8679) | groups within pricing's reach of a listed net | wall time | peak memory |
| --- | --- | --- | --- | --- | --- | --- |
| before the rule | 23,662 | 3,382 | 25.0274 / 29.8183 | 22 (21 across) | 5 min 16.6 s | 2.29 GB |
| with the rule | 24,326 | 3,403 | 25.0350 / 29.7622 | 0 | 5 min 17.4 s | 2.31 GB |

The plan still meets both targets with no hot spot left, at the same speed.

## Not run

The plan with the rule has not been priced, applied or rerouted, so whether pricing now settles in two or three passes is not yet shown. Nets that a failed round makes critical reach the next round through a copy of the export with their slack lowered, not through the list, so they get the keep-out beside them but not the crossing rule. The planner's keep-out on a net's own layer reaches one pitch, where pricing's reaches two tracks; one to seven groups a pass lay in that gap in the run above.
