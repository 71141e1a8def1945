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
