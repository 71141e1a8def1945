# Full-size image pipeline on a new machine: the release steps

The machine that held every earlier full-size database was replaced, and `build/` came back empty. The full-size block was therefore taken again from RTL by the committed targets, and the release steps were run on it as far as the time allowed. The stock flow ran from the main checkout at commit 6d3b72b (its inputs are the frozen sources, unchanged since the start record), and the rounds from a second checkout of commit 17713b6 that shares the stage databases; `make release-full` itself was not run as one target from a clean clone.

## Stock flow from an empty build folder

`make start-full` (10 cores) started at 14:17 and ended at 16:21, 2 h 4 min, beside a reduced stock flow, the reduced round and CI measurements on the same 15 cores. Stage times from the flow's own logs:

| stage | wall time | peak memory |
| --- | --- | --- |
| synthesis | 5 min 33 s | 0.5 GB |
| floorplan | 2 min 11 s | 0.9 GB |
| global placement, resizing, detailed placement | 14 min 60 s | 1.5 GB |
| clock tree and its repair | 33 min 20 s | 1.5 GB |
| global route and its repair | 19 min 19 s | 2.2 GB |
| detailed route | 37 min 57 s | 16.7 GB |
| final report | 3 min 59 s | 2.1 GB |

Detailed routing gave the same violation counts pass by pass as the first start (10,360, 1,605, 1,043, 12, 0), and the final report reads the same worst setup slack, +81.47 ps at the slow corner. The routed database's SHA-256 digest begins df541fbd; the earlier start's digest was not recorded, so byte identity with it is not shown. The reduced stock flow gave the same database byte for byte in two runs on this machine (digest 25dd9c96, one of them in the clean-clone CI measurement).

## The measured start and signoff on it

`make judge-start-full` (signoff in a fresh process, `--only timing,layout,decks,logic`, 10 minutes) passed the start on everything but `ir` (VDD 51.7 mV, 7.39%, at `clkbuf_leaf_24_sensor_clk`; VSS 11.64%) and `electrical`, which is pending as before. The rounds' own measurement of the start (`build/rounds/start-full/summary.tsv`, 18 minutes, 5 min 23 s of it signoff's routing check) gave the same figures as the first start to the last digit printed:

| figure | first start (`runs/image_pipeline_full`) | this start |
| --- | --- | --- |
| drop VDD / VSS, flow's analysis | 51.686 / 81.340 mV | 51.686 / 81.340 mV |
| drop VDD / VSS, engine | 51.620 / 81.340 mV | 51.620 / 81.340 mV |
| setup WNS slow / fast | +81.472 / +462.448 ps | +81.472 / +462.448 ps |
| hold WNS slow / fast | +49.028 / +15.251 ps | +49.028 / +15.250 ps |
| router violations (signoff's routing check) | 0 | 0 |

## The 0.675 um pitch as an owner signs off

The pitch that sets the baseline (specification, Choosing the baseline) was run again on this start with `make .../baseline-full/pitch0.675/summary.tsv` (16:52 to 18:02, the band file below given for the timing step's floor only). The script laid 2,670 groups. The reroute under the pass rule ripped 647 nets and ended at zero violations after five passes (9,584, 427, 233, 5, 0), the same counts as on the first start. The owner's judgement passed at the first try, so no repair ran:

| figure | start | 0.675 um pitch |
| --- | --- | --- |
| drop VDD / VSS, flow's analysis (engine) | 51.686 (51.620) / 81.340 (81.340) mV | 25.972 (25.964) / 30.789 (30.789) mV |
| setup WNS slow / fast, TNS | +81.472 / +462.448 ps, none | +80.486 / +458.305 ps, none |
| hold WNS slow / fast, violations | +49.028 / +15.250 ps, none | +50.016 / +15.861 ps, none |
| router violations (signoff's routing check), new | 0 | 0, none new |
| open signal nets | 0 | 0 |
| agreement VDD / VSS | 0.128% / 0.000% | 0.030% / 0.001% |

The figures equal those of the pitch's run on the first start (`runs/reroute_pass_rule`). `make signoff-baseline-full-0.675` then judged the pitch's result in a fresh process with a `[frozen]` start (18:16 to 18:36). Every check of timing, layout, decks and logic passed, the deck check (258 rules) and LVS included, and `frozen` held with M1 left out of it. `ir` passed, with 26.0 mV (3.71%) on VDD and 30.8 mV (4.40%) on VSS against signoff's 5%. `electrical` stayed open on the start's pending slew pins (5, 3 and 7 pins over 0.32 ns at SS, TT and FF, against the start's 6, 3 and 8). Setup slack by signoff: +80.486 ps at SS, hold +49.369 ps. The pitch therefore passes as an owner signs off, and its drops are the baseline.

## The tool's run to the new target: pricing did not settle

`make run-full` was started at 16:52 beside the 0.675 um pitch, with the baseline and band given as files, because neither had been measured on this start yet (`ROUND_BASELINE_full` with the 0.675 um pitch's engine drops, 25.967 and 30.792 mV, and `ROUND_BAND_full` with the spread of the 650-net noise reroute of `runs/reroute_pass_rule`, 0.155 ps slow and 0.712 ps fast). With the planning margin of 0.924 mV the targets were 25.043 mV on VDD and 29.868 mV on VSS.

The planner met the targets from its second plan on, but pricing did not settle. Every pass found one failing path at each corner: into `s_sum[1][39]` at the slow corner, through the processing clock's root and three of its tree nets and four data nets, and into the chip enable of a line-buffer SRAM at the fast one. The priced slack stayed 0.2 to 1 ps below the start's WNS, which pricing holds exactly.

| pass | groups planned (rows) | engine worst VDD / VSS after the plan | priced setup WNS slow / fast | groups dropped | nets held critical | plan time |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 3,030 (25,609) | 25.225 / 30.561 mV | 79.292 / 458.130 ps | 429 | 51 | 609 s |
| 2 | 3,106 (23,457) | 25.011 / 29.866 mV | 81.080 / 461.310 ps | 104 | 51 | 319 s |
| 3 | 3,231 (23,004) | 25.024 / 29.849 mV | 81.251 / 461.527 ps | 61 | 51 | 341 s |
| 4 | 3,174 (22,835) | 25.034 / 29.827 mV | 81.280 / 461.705 ps | 102 | 51 | 369 s |
| 5 | 3,502 (25,513) | 25.036 / 29.210 mV | 80.433 / 462.033 ps | 128 | 51 | 250 s |
| 6 | 3,382 (23,662) | 25.027 / 29.818 mV | 81.395 / 462.083 ps | 207 | 51 | 306 s |

Start: 81.472 / 462.448 ps. The run was stopped by hand at 18:00 in the seventh plan, since the dropped counts were not falling and the round stops with an error after twelve passes; nothing was applied, rerouted or measured. Each pass took 8 to 9 minutes: the replan, the apply of 23,000 to 26,000 rows (97 to 132 s), one extraction and the two pricing timers (about 50 s each). The first plan's list is drawn in `placement_plan.png` (red, over the cells, macros, stock M5 and M6 stripes and bump boxes), by `flow/picture.py` from the start's export.

The critical list worked as written: the 51 nets of the first pass's failing paths were held critical in every later plan, and no name was unknown to the export. It did not stop the replans from loading the same nets, because the planner's keep-out beside a critical net is on its own layer only (specification, Critical nets), while pricing and the extractor also count the coupling of a strap that crosses the net's wire on the layer above or below. The clock nets on the path run over most of the die, so each replan laid other groups across them. Pricing with the start's own parasitics and no added load gave the start's WNS exactly (+81.472 ps at the slow corner, no failing path), so the loss is the list's and not the pricing step's.

## Second attempt: the crossing rule, and loads from beyond pricing's reach

The planner was given the rule that keeps every shape of an edit clear of the listed critical nets' wires on the layers above and below, by pricing's reach (`runs/crossing_keep_out`), and `make run-full` was started again at 18:15 from commit e0a565b with the same band and the 0.675 um pitch's engine drops from this start (25.964 and 30.789 mV). Pricing still did not settle, and the run was stopped by hand at 18:59 after three passes:

| pass | groups planned (rows) | engine worst VDD / VSS | priced setup WNS slow / fast | groups dropped | plan time |
| --- | --- | --- | --- | --- | --- |
| 1 | 3,028 (25,603) | 25.225 / 30.897 mV | 79.292 / 458.131 ps | 429 | 928 s |
| 2 | 3,213 (23,741) | 24.973 / 29.860 mV | 81.279 / 461.841 ps | 271 | 188 s |
| 3 | 3,474 (25,549) | 25.034 / 29.848 mV | 81.256 / 462.193 ps | 201 | 468 s |

The rule did what it states: from the second pass on no group lay within pricing's reach of a listed net, so every loaded net on the failing paths was reported as having no group in reach (`price_slow.unreached`: `proc_clk`, three `clknet_*` nets and seven data nets in the third pass), and pricing fell back to the groups nearest to each such net, which is where the dropped counts come from. The extractor still gave those nets 0.005 to 0.11 fF more than at the start (`proc_clk` 0.110 fF, `net9988` 0.073 fF in the second pass), from straps beyond two tracks on the same layer or beyond the adjacent layers, which pricing's reach does not look at. At the path's sensitivity that is enough to hold the slow-corner slack about 0.2 ps below the start's WNS, which pricing holds exactly.

So the cause of the second failure is the reach model, not the keep-out: the coupling that the extractor counts reaches further than the two tracks and one adjacent layer that both pricing and the planner use. The next attempt has to take the reach from the extractor itself, either by attributing each failing net's added capacitance to the groups that caused it (a per-group extraction of the candidates near the net, or the extractor's coupling capacitances to the new shapes read from the SPEF), or by widening the keep-out for the listed nets to the extractor's context depth. That attempt has not been made.

## Third attempt: the extractor's reach, and a reroute that moved the critical path

The cause of the second failure was checked on its third priced list before anything was changed. For each net that loaded a failing path, the groups within a given reach of its wires were counted from the start's export and the list (scratch script, not committed). With two tracks on the same layer and one level above or below, none of the 17 nets had a group in reach; with the extractor's five levels of vertical context (OpenRCX's default `-context_depth`) all of them had, at two tracks as at ten. Of 300 nets drawn at random from those that gained more than 0.001 fF, 210 had no group within ten tracks and one level, 108 none within two levels, 7 none within three and none within five. The extractor's defaults are ten tracks and five levels; extracting the reduced start with `-cc_model 10 -context_depth 5` given explicitly gave the same SPEF byte for byte. Pricing's reach and the planner's keep-out of the listed nets were set to that context (commit 752c27b, specification, Coupling reach), and `make run-full` was started at 19:46 with the same band and baseline files.

Pricing settled in two passes:

| pass | groups planned (rows) | engine worst VDD / VSS after the plan | priced setup WNS slow / fast | groups dropped | nets held critical | plan time |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 3,030 (25,609) | 25.225 / 30.561 mV | 79.292 / 458.130 ps | 671 | 51 | 576 s |
| 2 | 4,196 (29,169) | 25.039 / 29.863 mV | 81.796 / 462.988 ps | 0 | 51 | 289 s |

Start: 81.472 / 462.448 ps; targets 25.041 and 29.865 mV. The second list was applied to a fresh copy of the start and its 585 marked nets went to the reroute (583 ripped and 2 held, the pass rule's counts 7,910, 265, 132, 7, 1, 1, 0, in 38 minutes). The result met every bar but one:

| figure | start | result of the third attempt | bar |
| --- | --- | --- | --- |
| worst drop VDD / VSS, flow's analysis | 51.686 / 81.340 mV | 25.091 / 29.890 mV | baseline 25.97 / 30.79 mV |
| agreement VDD / VSS | 0.128% / 0.000% | 0.113% / 0.011% | 2% |
| setup WNS slow / fast | 81.472 / 462.448 ps | **81.170** / 462.183 ps | start less the band (0.155 / 0.712 ps) |
| setup TNS slow / fast | 0 / 0 | 0 / 0 | |
| hold WNS slow / fast | 49.028 / 15.250 ps | 49.092 / 15.376 ps | no new violation |
| router violations (signoff's routing check) | 0 | 0 | none new |
| open nets | 0 | 0 | none |

The slow corner's WNS fell 0.302 ps, against a band of 0.155 ps, on the same path into `s_sum[1][39]`. None of its 40 nets had been ripped, and pricing of the applied list had put the path 0.32 ps above the start, so the loss came with the reroute. Set against the start's SPEF, four of the path's nets gained or lost more than 0.2 fF after it (`_12332_` +0.47 fF, `proc_clk` +0.28, `clknet_3_6_0_proc_clk_regs` +0.23, `net9988` -0.23), where the applied list had changed them by less than 0.04 fF. Of the 583 ripped nets, 36 to 132 lay within two tracks and one level of each of those four, and the router's checker had flagged only one of the 583 against supply metal: the rest were ripped because they lay within a layer's spacing reach of a new shape. The run was stopped by hand at 21:21, after the round's verdict and before the rollback, since the rollback of a second round would have ripped the same kind of neighbours again.

The fix (commit 03dafaa): in a run, a marked net within coupling reach of a net held critical is left as it is unless the router's checker flags it against supply metal (specification, Reroute). On the same list, 348 of the 585 marked nets are then left alone and 237 go to the reroute.

## Fourth attempt: accepted below the baseline

`make run-full` was started again at 21:21 from commit 03dafaa with the same band and baseline files. Planning and pricing gave the same two passes and the same list as the third attempt, byte for byte (4,196 groups: 1,678 M5, 1,605 M6 and 913 M7 straps, 35,347 um in all, and 24,973 vias). Of its 585 marked nets, 348 lay within coupling reach of the 51 critical nets and were left to the router's checker, which flagged one more; 238 nets were ripped, and the pass rule ended at zero after six passes (2,499, 105, 41, 2, 2, 0, in 28 minutes). The round was accepted at the first round and handed back at 23:15, 1 h 54 min after the start of the run, of which 20 minutes were spent waiting for a router slot behind the release run's noise reroutes.

| figure | start | 0.675 um pitch, the baseline | tool, fourth attempt | bar |
| --- | --- | --- | --- | --- |
| worst drop VDD, flow's analysis | 51.686 mV | 25.972 mV | **25.092 mV** (51.45% below the start) | 25.041 mV planned, baseline 25.97 mV |
| worst drop VSS, flow's analysis | 81.340 mV | 30.789 mV | **29.891 mV** (63.25% below the start) | 29.865 mV planned, baseline 30.79 mV |
| agreement VDD / VSS | 0.128% / 0.000% | 0.030% / 0.001% | 0.114% / 0.013% | 2% |
| setup WNS slow / fast | 81.472 / 462.448 ps | 80.486 / 458.305 ps | 81.843 / 462.986 ps | start less the band |
| setup TNS slow / fast | 0 / 0 | 0 / 0 | 0 / 0 | |
| hold WNS slow / fast | 49.028 / 15.250 ps | 50.016 / 15.861 ps | 49.337 / 15.346 ps | no new violation |
| router violations (signoff's routing check) | 0 | 0 | 0 | none new |
| open nets, changed held or clock nets | 0 | 0 | 0 / 0 | none |
| nets ripped | | 647 | 238 | |
| new strap length | | 51,543 um (M5, M6) | 35,347 um (M5, M6, M7) | |

The result's setup slack is above the start's at both corners, so it passes with any band of zero or more; the band that judged it was the single 650-net reroute's spread (0.155 and 0.712 ps), since the band of three reroutes under the pass rule was still being measured by the release run. The engine read 25.063 and 29.887 mV on the result, the flow's analysis 25.092 and 29.891 mV: the planning margin of 0.924 mV left 0.88 and 0.90 mV of it unused. The added shapes are drawn in `placement_result.png` (red, over the cells, macros, stock M5 and M6 stripes and bump boxes), by `flow/picture.py` from the start's export and the handed-back list.

## Signoff and replay of the result

`make replay-full` applied the handed-back list to a fresh copy of the start (digest df541fbd): the copy's DEF had the same digest as the run's applied database (763eb3fd), and so had the databases (08a8ffa6). `make signoff-result-full` (23:17 to 23:31) took the handed-back database through the flow's final report and GDS stream as a variant of its own and judged it in a fresh process with a `[frozen]` start:

```
PASS  slack        24 of 24 items passed
OPEN  electrical   4 of 7 items passed
PASS  frozen       5 of 5 items passed
PASS  lvs          7 of 7 items passed
PASS  routing      4 of 4 items passed
PASS  ir           2 of 2 items passed
PASS  drc          3 of 3 items passed
SIGNOFF PARTIAL image_pipeline (not signed off): 21 passed; open: electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    drop/VDD pass 3.5876 % (at most 5), 25.1 mV at clkbuf_leaf_24_sensor_clk (75.06, 119.07)
    drop/VSS pass 4.2753 % (at most 5), 29.9 mV at clkbuf_leaf_1_proc_clk (111.24, 130.68)
    deck pass ran 258 rules
```

Signoff's figures: setup slack +81.843 ps at SS, +352.512 at TT and +463.119 at FF, hold +49.594, +29.890 and +15.433 ps; no cell added, removed, resized or moved; 241 nets rerouted; 0 router violations and 0 judged deck markers. `electrical` is open on the start's pending slew pins (6, 3 and 8 pins over 0.32 ns at SS, TT and FF, as at the start, the worst `_61121_/B` at 0.3252 ns at SS). The drop sits within signoff's 5% on both nets for the first time on this block (the start reads 7.39% and 11.64%).

## Not run here

The band that judged the fourth attempt was the single 650-net reroute's spread; the band of three reroutes under the pass rule and the 2.7 um pitch under the pass rule are steps of the release run (`runs/release`). No pitch other than 0.675 um was rerouted under the pass rule.
