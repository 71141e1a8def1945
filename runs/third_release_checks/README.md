# First checks of the third release's rules at full size

These runs judge release 2.0's full-size databases, and a new run of the entropy coder, by the rules added since release 2.0: the electrical limits in the round, the platform's deck on a round's windows, and the blockage and cut-spacing rules of the planner. The machine had been replaced again, so nothing was left of the earlier databases.

## Release 2.0's databases rebuilt

A clean clone of 37d71e3 (release 2.0's code, d0a644b, with later README commits) ran `make release-full RELEASE_NOISE_JOBS=2` and, beside it, `make release-coder RELEASE_PITCHES_coder=0.675 RELEASE_NOISE_JOBS=2`, from an empty build folder. The coder's search was limited to the 0.675 um pitch, its recorded baseline, to save the other pitches' reroutes; its summary therefore lacks the other pitches' rows. Both started at 22:57 on 23 December.

| figure | image pipeline | entropy coder |
|---|---|---|
| start `6_final.odb` SHA-256 | df541fbd, the frozen start byte for byte | 735944f0 (the coder's stock flow is not byte-repeatable, `runs/entropy_coder_release_clean`) |
| start drop VDD / VSS (mV) | 51.686 / 81.340 | 42.432 / 53.815 |
| start setup WNS slow / fast (ps) | +81.472 / +462.448 | +68.808 / +261.258 |
| noise band setup WNS slow / fast (ps) | 0.209277 / 0.71132 | 1.32766 / 0.0502376 |
| baseline 0.675 um, drop VDD / VSS (mV) | 25.972 / 30.789 | 18.014 / 23.237 |

Every figure equals release 2.0's record to its last digit.

## Electrical limits

On the rebuilt image pipeline's start the timing step lists 6 pins over the 0.32 ns slew limit at the slow corner and 8 at the fast one, all on one net, with the same pins and values to 0.1 ps as signoff's `electrical` items at SS and FF. Signoff's TT item has 3 more, at a corner that the rounds do not time. The reduced start has no pin over a limit; with the SDC tightened to 150 ps, 5 fF and a fanout of 12 for a trial, the flow and signoff listed the same pins at both corners.

The coder's electrical bands were measured by timing the three reroutes of its rebuilt noise band again with the current timing step; the reroutes themselves were not made again, so the timing bands are the recorded ones to the last digit:

| corner | slew band (ps) | pins in every run | capacitance and fanout bands |
|---|---|---|---|
| slow | 0.444 | 24 | 0 (no pin within 10% of a limit) |
| fast | 0.453 | 59 | 0 |

## Whole-die deck

On the reduced start the whole deck took 228 s and found 3,511 markers, all of signoff's stock class (`runs/layout_deck`). On the rebuilt full-size image pipeline's start it was stopped after 2 h 3 min, still in the device rules, which run in one tile on one thread because GATE.AUX.2 extends every gate by 1 mm (122 CPU minutes, 7.4 GB). The deck's deep mode was tried on the reduced start as a way round and was slower than flat (still running after 8 minutes against 228 s), so it was stopped. No full-size block has whole-die figures yet (README, known issue 6).

## The image pipeline's run at release 2.0's code on this machine

The rebuilt release ran the tool from that start, band and baseline and was accepted at round 1 with 237 nets ripped: VDD 25.093 and VSS 29.861 mV (51.45% and 63.29% below the start), setup +81.843 and +462.985 ps, hold +49.343 and +15.354 ps. Release 2.0's record is 25.092 and 29.891 mV from release 1.0's list row for row; this run's list has 29,157 lines against that list's 29,177, and about 3,100 of their strap and via lines differ. The start, band and baseline were equal to the last digit, so the difference arises in planning or pricing on this machine; its cause was not looked into (README, known issue 40). Both lists meet every bar that the rounds judge.

## The deck on the baseline pitches' windows

`deck_round` of `flow/deck.tcl`, the step that now judges every round, was run on the rebuilt 0.675 um pitch of each block, the owner's script and the chosen baseline, with the script's list and the nets that its reroute rewired, four threads:

| figure | image pipeline 0.675 um | entropy coder 0.675 um (after its repair) |
|---|---|---|
| wall time | 40 min 36 s | 36 min 38 s |
| markers in the windows, start / pitch | 38,088 / 131,289 | 31,064 / 124,304 |
| new, counted as vias under wider straps | 92,667 | 93,272 |
| new on rewired signal nets, the router's own | 1,471 | 107 |
| new touching the list, failing | 1,031 (1,017 V5.M6.AUX.2, 14 M5.S.5) | 11 (V5.M6.AUX.2) |
| new touching neither, failing | 0 | 1 (M4.S.3) |
| verdict | fails | fails |

Both pitches fail the deck's rule, which signoff's sampled `drc` did not show (it passed both). The V5.M6.AUX.2 markers that touch the list but are not counted as vias under wider straps lie at signal vias beside the script's new M6 straps (for example at (13.49, 57.79) um on the coder, beside net8183); whether they mark a real fault or a case the class test misses was not looked into. The baseline keeps its choice, since the search's owner judgement does not run the deck, and the verdict is stated here (README, known issue 41).

## The entropy coder's run with the electrical rule

`make run-coder` at 2292262's code (the electrical rule, the deck in the round, the blockage and cut-spacing rules of the planner) ran from the coder's start measured again by the current steps, its rebuilt band with the electrical bands above, and the rebuilt 0.675 um baseline (18.0133 and 23.2368 mV by the engine), from 03:14 UTC. Pricing dropped 205 of 906 groups in its first pass and none of 1,342 in its second; no pin of a loaded net broke the electrical rule in either. The list has 11,973 lines against release 2.0's 11,966 from the same start and baseline, so the planner's new rules moved a few rows. The reroute ripped 70 nets, with 27 guarded, in four router passes (261, 8, 4 and 0 violations).

| figure | start | result | release 2.0's result |
|---|---|---|---|
| drop VDD / VSS, analysis (mV) | 42.432 / 53.815 | 17.323 / 22.395 (59.17% / 58.38% below) | 17.333 / 22.461 |
| engine against analysis | | 0.001% / 0.002% | |
| setup WNS slow / fast (ps) | +68.808 / +261.258 | +69.105 / +261.399 | +69.105 / +261.399 |
| hold WNS slow / fast (ps) | +44.169 / +13.098 | +44.168 / +13.472 | +44.177 / +13.472 |
| pins over a slew, capacitance or fanout limit, slow and fast | 0 | 0 | - |
| worst FF slew (ns, limit 0.32) | 0.31725 (`_45345_/A2`) | 0.31784, the same pin | 0.3178 |
| router violations, opens, held nets changed | 0 | 0, 0, 0 | 0 |

The worst FF pin rose by 0.58 ps, more than the fast slew band of 0.453 ps, but it stays under its limit, so the rule passes it: only a pin over its limit is held to the band. Every figure that the rounds judge before the deck meets its bar. The deck on the round's windows then took about ten minutes and **rejected round 1**: 21,852 new markers, 21,735 counted as vias under wider straps, 78 counted as the router's own on rewired nets, and 39 V5.M6.AUX.2 that fail as touching the list. Those 39 lie on V5s of rewired signal nets (for example `register_addr[5]` at (56.74, 59.07) um, beside strap 10288 of the list), and the comparison puts a marker within 136 nm of a list shape in the failing class before it asks whether the marker lies on a rerouted net's own via. A via-width marker on a signal via depends on that via and its own M6 alone, so these are most likely the router's own markers misclassed, not faults of the list; the same may hold for the baseline pitches' V5.M6.AUX.2 markers above. This was not fixed in this work (README, known issue 42). The run went on to roll back the groups near the 39 markers and plan round 2, which had not finished when these records were written.

`placement_coder_round1.png` shows the coder's placement with the round's list in red.
