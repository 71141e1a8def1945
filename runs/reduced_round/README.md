# Reduced image pipeline: noise band and one round

These runs take the reduced image pipeline's start (`make start-reduced`, 1,360 ps processing period) through `make round-reduced`: the noise band, then one round of export, plan, pricing, apply, held reroute, extraction, timing and the flow's grid analysis, then the same start with one bump moved off its via, which must stop. Figures are from `build/rounds/noise-reduced/summary.tsv` and `build/rounds/round-reduced/summary.tsv`.

## Runs that decided something

**Noise band of zero.** Three reroutes of one set of 20 nets with 4, 3 and 2 router threads gave the same wiring and the same slack to the last digit, so the band was zero. The detailed router is deterministic whatever its thread count. The band is now the spread over the start and three reroutes, each of a different set of as many nets as a round, and a band of zero stops the run. The next measurement gave 0.053 ps of setup WNS at the slow corner and 0.003 ps at the fast one, with no TNS on either.

**Agreement over 2% with M7 straps.** The first round under make planned on M5 to M7 and was stopped after its result was measured:

```
round1/result: worst drop on VSS is 25.8127702 mV by the engine and 26.525 mV by the analysis, 2.69% apart
```

A net that gains an M7 strap above its M6 supply pins gets its sources moved to M7 in the flow's analysis. The rounds now plan on M5 and M6 alone. (That reading was wrong, see the last sections: the sources stayed on the pins.)

**Pricing that did not settle.** With M5 and M6 only, pricing dropped 2, 3, 5, 3, 2 and 2 groups in six plans and the round stopped at the limit of six. The priced slow-corner WNS sat 0.1 to 0.2 ps below the start's 327.249 ps each time, which pricing does not allow. With up to twelve plans it settled at the ninth (2, 3, 5, 3, 2, 2, 1, 1 and 0 groups dropped).

**Agreement over 2% from an edit at a bump.** That round was stopped after its result was measured:

```
round1/result: worst drop on VSS is 25.7941749 mV by the engine and 26.788 mV by the analysis, 3.71% apart
```

The list held a VSS M5 strap whose V5 landed inside the VSS bump box at (7.25, 24.13) um. The engine took the new via as a source; the flow's analysis merged it with its neighbour and did not. The engine now keeps every edit shape a micron clear of the block's supply pin boxes. A plan of the same start then cut VDD from 32.53 to 24.32 mV (25.2%) and VSS from 35.39 to 26.72 mV (24.5%).

## The run that stopped at the agreement

The run of commit bc3fd81 (`make round-reduced`, plans on M5 and M6, edits a micron clear of the pins) settled pricing at the seventh plan (2, 2, 4, 3, 2, 1 and 0 groups dropped), with a planning margin of 0.849 mV. The final list has 9 straps and 26 vias; no signal net was marked, so the reroute changed no net. The round then stopped at the agreement step on the result's VSS:

```
round1/result: worst drop on VSS is 26.5311016 mV by the engine and 27.546999999999997 mV by the analysis, 3.69% apart
```

| figure | start | result |
| --- | --- | --- |
| worst drop VDD, analysis / engine | 32.532 / 32.532 mV (0.001%) | 24.912 / 24.911 mV (0.002%), 23.4% lower |
| worst drop VSS, analysis / engine | 35.389 / 35.389 mV (0.001%) | 27.547 / 26.531 mV (3.69%), 22.2% lower by the analysis |
| setup WNS slow / fast | 327.249 / 614.803 ps | 327.322 / 614.805 ps |
| setup TNS slow / fast | 0 / 0 | 0 / 0 |
| hold WNS slow / fast, violations | 52.228 / 19.685 ps, 0 | 52.240 / 19.685 ps, 0 |
| router markers (bare checker) | 32 | 32 |
| open nets, held nets changed | | 0, 0 |

The drop fell by more than 20% on both nets by both tools, and timing, markers and opens held, but the VSS agreement misses the 2% bar, so the round is not accepted. Its cause is not proved. The list carries eleven V4s from new M5 straps onto the SRAMs' M4 supply bars, where the flow's analysis drops stripe segments beside off-centre via nodes; that is suspected and not checked. It is not the M7 source move nor an edit at a bump; VDD, with the same kind of edits, agrees within 0.002%. CI lists this failure in `tests/known_misses.tsv` and fails on any other. The moved-bump run (`make round-reduced-bump`) stopped at the export and the flow's analysis refused the moved pin, as required.

## Signoff on the result that stopped

`make signoff-result-reduced` (commit 0e30b8c) took that result (`build/rounds/round-reduced/round1/result.odb`) through the flow's final report and GDS stream as the flow variant `doily`, then ran `signoff run signoff/result_reduced.toml --only timing,layout,decks,logic` in a fresh process, with the stock start as the `[frozen]` start (netlist, placement, base layers, pins, outline and M1 kept). Every check passed but antenna, which the kit cannot judge:

```
PASS  frozen       6 of 6 items passed, 37 s
PASS  slack        24 of 24 items passed, 26 s
PASS  ir           2 of 2 items passed, 149 s
PASS  drc          3 of 3 items passed, 201 s
PASS  lvs          7 of 7 items passed, 50 s
PASS  routing      4 of 4 items passed, 49 s
SIGNOFF PARTIAL image_pipeline_reduced (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
```

| figure (signoff) | start | result |
| --- | --- | --- |
| worst drop VDD | 32.6 mV (4.65%) | 24.9 mV (3.56%) |
| worst drop VSS | 35.4 mV (5.06%, fails the 5% limit) | 27.6 mV (3.94%) |
| setup slack SS / TT / FF | 327.249 / 521.149 / 614.683 ps | 327.322 / 521.020 / 614.699 ps |
| hold slack SS / FF | 52.228 / 20.101 ps | 52.240 / 20.101 ps |
| judged deck markers, stock-rule markers | 0, 3,571 | 0, 3,631 |
| cells added, removed, resized, moved; nets rerouted | | 0, 0, 0, 0; 2 |

Signoff reads VSS 27.57 mV, with the flow's analysis (27.55 mV) and 3.9% above the engine (26.53 mV), so the engine is the one that is off on this result. All 60 new stock-rule markers are V5.M6.AUX.2, a rule that the stock V5s break too (175 markers at the start), by a count of `build/signoff-*-reduced/drc/violations.txt` by rule.

## The cause of the VSS disagreement, and the accepted round

The engine's resistor network of each export was compared, resistor by resistor, with the analysis's own netlist (`write_pg_spice`, `VSS.sp`), which a SPICE solve reproduced at 27.549 mV on the result and 35.392 mV on the start. On the start the two were identical. On the result, 11 resistors were the engine's alone and 12 the analysis's, all but one on two stock VSS M5 stripes under four V5s of 0.544 um M6 straps. Each V5 put two cut bars across the 0.12 um stripe, 29 nm either side of its centre line, and its array was wider than M5's node pitch, so it got a node per cut. The analysis kept those nodes off the line and chained the stripe's nodes around them by nearest neighbour, so the straps' current reached the stripe below over 27.6 ohm instead of 9.8 ohm. With the engine's 11 resistors put into the analysis's netlist it read 26.534 mV, against the engine's 26.531 mV. The SRAM V4s that were suspected matched the analysis node for node.

A split crossing via now gets an odd cut count with its middle cut on both centre lines, and the planner keeps no batch that leaves a new via node off a wire's centre lines. The planner then chose 0.416 um VSS M6 straps, whose V5s are single nodes.

`make round-reduced-run` (commit 4414760, the start measured once, the band from `noise-reduced`) settled pricing at the seventh plan (3, 3, 4, 3, 2, 1 and 0 groups dropped), with a planning margin of 0.849 mV, and was accepted. The list has 11 straps and 29 vias; no signal net was marked, so the reroute changed no net.

| figure (the rounds' own steps) | start | result |
| --- | --- | --- |
| worst drop VDD, analysis / engine | 32.532 / 32.532 mV (0.001%) | 24.912 / 24.911 mV (0.002%), 23.42% lower |
| worst drop VSS, analysis / engine | 35.389 / 35.389 mV (0.001%) | 25.886 / 25.885 mV (0.002%), 26.85% lower |
| setup WNS slow / fast | 327.249 / 614.803 ps | 327.322 / 614.806 ps |
| setup TNS slow / fast | 0 / 0 | 0 / 0 |
| hold WNS slow / fast, violations | 52.228 / 19.685 ps, 0 | 52.240 / 19.696 ps, 0 |
| router markers (the router's checker) | 32 | 32 |
| open nets, held nets changed | | 0, 0 |

`placement_round1.png` shows the cells (grey), the macros (blue outline), the stock M5 and M6 stripes, the bump boxes (green) and the accepted list's straps and vias (red), drawn by `flow/picture.py` from the start's export and `build/rounds/round-reduced/round1/changes.tsv`.

`make signoff-result-reduced` then judged the accepted result (`handback.odb`, streamed again as the flow variant `doily`) in a fresh process with the `[frozen]` start. Every check of timing, layout, decks and logic passed but antenna, which the kit cannot judge:

```
PASS  ir           2 of 2 items passed, 196 s
PASS  drc          3 of 3 items passed, 243 s
SIGNOFF PARTIAL image_pipeline_reduced (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
```

| figure (signoff) | start | accepted result |
| --- | --- | --- |
| worst drop VDD | 32.6 mV (4.65%) | 24.9 mV (3.56%) |
| worst drop VSS | 35.4 mV (5.06%, fails the 5% limit) | 25.9 mV (3.70%) |
| setup slack SS / TT / FF | 327.249 / 521.149 / 614.683 ps | 327.322 / 521.023 / 614.701 ps |
| hold slack SS / FF | 52.228 / 20.101 ps | 52.240 / 20.101 ps |
| judged deck markers, stock-rule markers | 0, 3,571 | 0, 3,635 (V5.M6.AUX.2 175 to 239) |
| cells added, removed, resized, moved; nets rerouted | | 0, 0, 0, 0; 2 |

The two nets that `frozen` counts as rerouted are VDD and VSS: a comparison of its start and final DEF finds every signal net's wiring unchanged and only the two special nets changed. The moved-bump run (`make round-reduced-bump`) then stopped at the export, and the flow's analysis refused the moved pin on its own.

## Not checked here

The noise band was not measured again after the start came to be measured once; the band file of the earlier measurement was used.

## M7 straps: the cause of the disagreement

A round planned on M5 to M7 was run again from the measured start with the engine of 76f3baa (the rounds' plan arguments with `--layers M5,M6,M7`, the band of `noise-reduced`). Pricing settled at the third plan (1, 1 and 0 groups dropped), the list had one M7 strap on each net, no signal net was marked, and the round was accepted, but the agreement was far wider than on M5 and M6:

```
round1/result	agreement_pct	VDD	0.619
round1/result	agreement_pct	VSS	1.243
```

The analysis's own netlists of that result (`VDD.sp`, `VSS.sp` from `write_pg_spice`) were compared with the engine's (`doily network`). The sources had not moved: every voltage source of the analysis stood on M6 inside a pin box. But the analysis fed each net from 2 nodes, the centres of the two pin boxes, where the engine fed VDD from 3 and VSS from 4, and its M6 and M7 nodes differed:

| VSS netlist of the M7 result | analysis | engine before | engine after |
| --- | --- | --- | --- |
| source nodes | 2 | 4 | 2 |
| M6 nodes | 50 | 303 | 50 |
| M7 nodes | 27 | 6 | 27 |
| conductances between nodes that the other lacks | | 89 / 321 | 0 / 0 |
| worst drop | 27.507 mV | 27.165 mV (1.24%) | 27.507 mV (0.001%) |
| VDD worst drop | 23.886 mV | 23.738 mV (0.62%) | 23.885 mV (0.005%) |

The analysis puts its filler nodes, one every node pitch (0.64 um on M6), on a net's top layer alone. On the start that is M6, and 5 of the 7 source nodes were fillers inside the pin boxes. An M7 strap makes M7 the top layer: the fillers leave the M6 stripes, and each pin is then fed at its own centre alone. The engine kept its fillers on the pins' layer. The earlier 2.69% was measured before the off-centre V5 bars were found (see above), and its list is gone, so how much of it each cause gave is not known.

The engine now puts its fillers on the net's top layer, for a fresh build and for an edit that raises it, and rolls that back with the edit. With it, every conductance between nodes of the two netlists matches (25,160 on VDD and 24,995 on VSS, within the netlist's six digits), and the planner's model after the list matches a fresh build of the result within 0.0003%. The start is unchanged (engine 32.5316 and 35.3886 mV, as before). The added metal can now raise the drop, since a pin is held over a shorter piece of its stripe. The engine's command test `solve.added_metal_lowers_load_weighted_drop` fails for that reason (0.194173 to 0.195074 mW) and is listed in `tests/known_misses.tsv`.

## A round on M5 to M7 with the corrected engine

The start was measured again by the rounds' own steps (agreement 0.001% on both nets, as before), and `round.tcl run` was run on it with the rounds' plan arguments on M5 to M7 and the band of `noise-reduced`. Pricing settled at the third plan (1, 2 and 0 groups dropped), with a planning margin of 0.849 mV. The list has 9 straps, 4 of them on M7 (1 on VDD, 3 on VSS), and 31 vias. No signal net was marked, so the reroute changed no net, and the round was accepted.

| figure (the rounds' own steps) | start | result |
| --- | --- | --- |
| worst drop VDD, analysis / engine | 32.532 / 32.532 mV (0.001%) | 23.886 / 23.885 mV (0.005%), 26.58% lower |
| worst drop VSS, analysis / engine | 35.389 / 35.389 mV (0.001%) | 27.160 / 27.160 mV (0.001%), 23.25% lower |
| setup WNS slow / fast | 327.249 / 614.803 ps | 327.258 / 614.803 ps |
| setup TNS slow / fast | 0 / 0 | 0 / 0 |
| hold WNS slow / fast, violations | 52.228 / 19.685 ps, 0 | 52.228 / 19.685 ps, 0 |
| router markers | 32 | 32 |
| open nets, held nets changed | | 0, 0 |

The round on M5 and M6 alone cut VSS further (25.886 mV), because the planner stops at the target, 80% of the start less the margin, which both lists reach.

## The source checks

The flow's analysis step now also checks, through its own netlist, that every voltage source lies inside a supply pin box of its net on the pin's layer, and the step fails on PSM-0015 as on PSM-0071 to PSM-0073. The bump run (`round.tcl bump`) gives the analysis a source file at the pin centres (`flow/source_file.tcl`), once on the start and once on the start with a plan on M7 alone applied (13 M7 straps):

```
source file on the start: flagged by PSM-0015
source file on the M7 edit: refused by the netlist check
Error: source_file.tcl, 51 source of VDD on M7 at (22.352, 19.257) lies in no supply pin box of its net on that layer
```

On the first M7 round's result the same script put VDD's sources on M7 at (28.624, 13.857) and (28.624, 19.164) um, 5 um and more from the pins, and that analysis read 32.108 mV on VDD against 23.886 mV from the pins. The moved-bump part of the same run stopped at the export and the analysis refused the moved pin, as before.

## At full size, without a reroute

A plan on M5 to M7 of the full-size start (the run's planning margin of 1.952 mV, no pricing) took 270 s and 3.4 GB and laid 23 M7 straps among 31. Applied to a copy of the start and analysed with the start's currents, the analysis read VDD 39.555 mV and VSS 62.270 mV against the engine's 39.284 and 62.269 mV (0.68% and 0.001%). After series nodes and dangling pieces are taken out, the netlists differ only on the M5 stripes over the SRAM supply pins, where the analysis chains a stripe around the off-centre V4 nodes (651 conductances on the start and as many after the edits, 8 of them new).

## Not checked here

The noise band was not measured again; the band file of the earlier measurement was used. Signoff was not run on the M7 result. No full-size round with M7 (pricing, reroute, extraction) was run, so the full-size agreement above is on an applied plan with the start's currents. `make ci` was not run as a whole; the engine's tests, the start measurement, the round and the bump run were run one by one.


## The round with critical holding in pricing

After pricing began to hold every net of a failing path critical in the plans that follow, `make round-reduced-run` was run again on the reduced start rebuilt on a new machine (commit 51f7f75, the start's database byte for byte the one that CI builds). Pricing settled in three passes (5, 7 and 9 groups planned, 1, 2 and 0 dropped, 29 and then 40 critical nets, none unknown to the export), against nine passes before. The round was accepted at the first round with no net ripped: VDD 32.53 to 23.89 mV (26.58%), VSS 35.39 to 27.16 mV (23.25%), agreement 0.005% and 0.001%, slow setup WNS +327.249 to +327.258 ps and fast +614.803 ps unchanged, hold unchanged, no router violation and no open net. `make replay-reduced` then applied the round's 40-row list to a fresh copy of the start: the copy's DEF and database had the same SHA-256 digests as the round's applied database (a5237e9c and 8b608ecf), and the start was not written.

## The round with the extractor's reach

With pricing's reach and the planner's keep-out of listed nets taken from the extractor's context (five levels over and under, ten tracks beside; specification, Coupling reach), `make round-reduced-run` was run again at commit 752c27b on the same start (digest 25dd9c96). Pricing settled in two passes instead of three: 5 groups planned and 1 dropped, then 10 planned and none dropped, with 29 nets held critical. The round was accepted at the first round with no net ripped: VDD 32.53 to 24.58 mV (24.44%), VSS 35.39 to 27.22 mV (23.08%), agreement 0.005% and 0.001%, slow setup WNS +327.249 ps unchanged, fast +614.803 ps unchanged, hold unchanged, no router violation and no open net. The wider keep-out costs the reduced round 0.70 mV on VDD and 0.06 mV on VSS against the round before it, both still more than 20% below the start. `make replay-reduced` applied the 48-row list to a fresh copy of the start, and the copy's DEF and database had the same digests as the round's applied database (5ceb7e74 and af38d5f1).

## A round that rips signal nets

Every round above was accepted with no net ripped, so CI never ran the reroute, its pass rule or the supply check. The cause is the target. Without a baseline the reduced round plans each net to 80% of its start, less the planning margin (25.18 mV on VDD, 27.46 mV on VSS), and every standard cell already lies below that (19.80 and 22.41 mV at most at the start). The two SRAMs are the only hot spots, and the ten straps that serve them, over and beside the SRAMs, come within spacing of no signal wire. A full-size run plans to the lower of 80% and the baseline (the script at 0.675 um, 50% and 38% of the start), which took 4,196 groups and ripped 238 nets. The reduced block also keeps nearly all of its signal wiring below the strap layers. By the start's export, M2, M3 and M4 carry 4,757, 5,557 and 1,297 um of it, and M5, M6 and M7 only 268, 19 and 111 um.

`make round-reduced-run` now plans to the owner's script at its coarsest pitch (2.7 um, `ROUND_REDUCED_PITCH`), measured on the start before any reroute by the baseline search's own step. A run's baseline is never higher than that pitch's drop, so no run of the reduced block has a shallower target. The round may also strap M4 (`ROUND_REDUCED_PLAN_ARGS`, `--layers M4,M5,M6,M7`), because that is where the reduced block's routing meets free track. The margins cover M4, whose coupling at minimum spacing is at most 0.113 fF/um in the kit's extraction rules. The make target then fails unless the round ripped a net, recorded its router passes and the supply check, recorded every figure that the acceptance reads at both corners, and was accepted (`tests/flow/rerouted_round.sh`).

The settings were tried one at a time at commit 37d71e3 on the same start (digest 25dd9c96), with the recorded band:

| target, strap layers | groups kept | nets marked, guarded, ripped | router passes | VDD / VSS cut | round time |
| --- | --- | --- | --- | --- | --- |
| 80% of the start, M5 to M7 (the round before) | 10 | 0, 0, 0 | none | 24.44% / 23.08% | 2.1 min |
| 80% of the start, M4 to M7 | 10 | 0, 0, 0 | none | 24.44% / 23.08% | 2.2 min |
| script at 2.7 um, M5 to M7 | 543 | 7, 7, 0 | none | 49.11% / 44.04% | 3.8 min |
| script at 1.35 um, M5 to M7 | 404 | 8, 7, 1 | 9, 0 | 46.32% / 33.03% | 10.3 min |
| script at 2.7 um, M4 to M7 (the new round) | 742 | 50, 34, 16 | 19, 1, 1, 0 | 53.43% / 44.44% | 5.3 min |

On M5 to M7 alone even a target at the script's drop marks a handful of nets, and nearly all of them lie within coupling reach of a net that pricing holds critical, so the guard leaves them to the router's checker. The M4 straps are what put new metal beside the block's signal wires.

The new round, run in a copy of commit 37d71e3 with these settings (`make round-reduced-run ROUND_PREREQUISITES_reduced=`), settled pricing in three passes (73 groups planned and 54 dropped, 573 and 130, 742 and 0, with 45 and then 66 nets held critical). The list has 742 straps (248 on M4, 243 on M5, 146 on M6, 105 on M7) and 2,179 vias. It marked 50 nets, of which 34 lay within coupling reach of a critical net and were left to the router's checker, which flagged none. The other 16 were ripped, and 14 came back with new wiring:

```
round1	router_pass_counts	-	19,1,1,0
round1	supply_shapes	-	match
round1	nets_ripped	-	16
round1	nets_rewired	-	14
round1	accepted	-	1
```

| figure (the rounds' own steps) | start | result |
| --- | --- | --- |
| target (the script at 2.7 um, analysis / engine) | | VDD 14.117 / 14.117 mV, VSS 15.177 / 15.177 mV |
| worst drop VDD, analysis / engine | 32.532 / 32.532 mV (0.001%) | 15.151 / 15.151 mV (0.001%), 53.43% lower |
| worst drop VSS, analysis / engine | 35.389 / 35.389 mV (0.001%) | 19.662 / 19.661 mV (0.004%), 44.44% lower |
| setup WNS slow / fast | 327.249 / 614.803 ps | 327.443 / 614.816 ps |
| setup TNS slow / fast | 0 / 0 | 0 / 0 |
| hold WNS slow / fast, violations | 52.228 / 19.685 ps, 0 | 52.251 / 19.685 ps, 0 |
| router violations (signoff's routing check), markers | 0, 32 | 0, 32 |
| open nets, held nets changed | | 0, 0 |

The round was accepted at the first round. It does not reach the script's drop. One hot spot on each net, at the SRAMs, is left with no free track (VDD 15.150 mV, VSS 19.660 mV), which a run would report against its baseline and which the round's acceptance does not judge. The make target took 7.1 minutes on a machine with a load average of 19 to 26 on 15 cores: the start measured again (1.0 minute, as CI measures it), the target (0.5) and the round (5.3, of which the detailed route took 2.0). The round it replaces took 2.1 minutes on the same machine.

The same make target was then run in the working checkout, whose round also judges the electrical limits. With the recorded band it ripped the same 16 nets (746 groups, 33 guarded, passes 20, 1, 1 and 0, supply shapes matching) and stopped at the result's timing, because the recorded band has no electrical rows. `make noise-reduced` was run into a folder of its own (three reroutes of 20 nets, one after another, 12.1 minutes), which gave the recorded timing bands to the last digit and electrical bands of zero over no pin. With that band (`ROUND_BAND_reduced`) the round was accepted in 5.6 minutes with the start already measured: VDD 15.127 mV (53.50%), VSS 19.662 mV (44.44%), agreement 0.003% and 0.004%, slow setup WNS +327.440 ps, no pin over a limit at either corner. Its script target on VSS read 15.283 mV, against 15.177 mV at 37d71e3, from the engine changes in that checkout.

The check was seen to fail on the summary of the make target run with the M5 to M7 layer list (`round1: no signal net was ripped, so the reroute, its pass rule and the supply check did not run`), and on copies of the new summary with `accepted 0`, without the fast corner's hold count, with `supply_shapes differ` and with an unparsed count of ripped nets.

The recorded band was not measured again. Its three reroutes rip at least 20 nets each (`ROUND_NOISE_MIN_NETS_reduced`), more than the round's 16. Signoff was not run on the new result, and `make ci` was not run as a whole.
