# Netlist drop: noise band, replay of release 1.0's list, baseline and the tool's run

The netlist drop (the image pipeline with its filter stage, `tests/cases/image_pipeline_filter`, frozen, start in `runs/image_pipeline_filter_start`) taken through the rounds at commit 21b0b87 (release 2.0's code: the supply-shape check after every reroute, `make replay-list-filter`, the run from the replayed list). Every step ran on the start as first measured (`build/rounds/start-filter`, VDD 52.561 and VSS 81.940 mV by the flow's analysis, 52.487 and 81.940 mV by the engine). Times are UTC on 22 December 2026, on a machine shared with the entropy coder's and the image pipeline's runs and two router slots.

## Noise band

`make -j3 noise-filter`, 20:36 to 21:28: three reroutes of 650 nets each (8, 6 and 4 threads), each ending at zero router violations under the pass rule and each passing the supply-shape check (44,099 supply records equal between the applied database and the result).

| reroute | router violations by pass | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) |
|---|---|---|---|
| start | - | +101.723 / +533.998 | +53.019 / +18.116 |
| 8 threads | 817, 32, 13, 6, 6, 0 | +101.315 / +533.835 | +53.018 / +18.106 |
| 6 threads | 744, 20, 8, 0 | +101.830 / +534.147 | +53.031 / +18.216 |
| 4 threads | 735, 32, 24, 5, 5, 0 | +101.504 / +533.658 | +53.018 / +18.218 |

Band (spread of setup WNS over the start and the three reroutes): 0.516 ps at the slow corner and 0.489 ps at the fast one, no TNS.

## Replay of release 1.0's list

`make replay-list-filter`, 21:18 to 21:34: release 1.0's full-size list (`tests/cases/release1/full_changes.tsv`, SHA-256 70216aad, `runs/release1_full_list`) replayed by `doily replay` on the drop's start, with the image pipeline's start as measured by the current code as origin; the replay took 11 minutes on 8 threads. The kept rows were then applied to a copy of the start and measured with no reroute.

| outcome | groups | rows |
|---|---|---|
| kept whole | 1,326 | 15,651 |
| trimmed | 813 | 278 cut back |
| dropped | 2,057 | 13,240 removed |
| all | 4,196 | 29,169 |

| reason | groups dropped | rows removed |
|---|---|---|
| `layout_rule` | 1,011 | 5,784 |
| `critical_net` | 136 | 730 |
| `dropped_strap` | 0 | 4,829 |
| `too_few_joins` | 866 | 1,569 |
| `no_gain` | 14 | 43 |
| `raises_worst` | 30 | 285 |
| `not_supply_net`, `not_one_strap`, `blockage`, `not_joined`, `off_centre`, `solve_failed` | 0 | 0 |

By layer, the groups kept, trimmed and dropped were 539, 201 and 938 on M5, 463, 224 and 918 on M6, and 324, 388 and 201 on M7: the new placement's signal wiring on M5 and M6 blocks most of the old straps there, and the cut cascades up the stack (`dropped_strap`), while most M7 straps survive, trimmed.

The drop of the replay alone, against the new start:

| net | start, engine | replay alone, engine | replay alone, flow's analysis | agreement | cut |
|---|---|---|---|---|---|
| VDD | 52.487 mV | 33.424 mV | 33.448 mV | 0.071% | 36.32% |
| VSS | 81.940 mV | 37.149 mV | 37.150 mV | 0.004% | 54.66% |

The replay alone cuts both nets by more than 20%, but it is above the drop's own baseline (below), so the run plans on top of it. The kept list has SHA-256 4e164c3c.

## Baseline

`make -j2 baseline-filter`, 21:36 to 22:36, by the baseline search. Every pitch's list was applied to a copy of the start and measured before any reroute (21:36 to 21:51):

| pitch (um) | drop VDD / VSS before the reroute (mV) | share of the start | order |
|---|---|---|---|
| 0.675 | 28.264 / 30.685 | 0.538 | 1 |
| 0.064 | 29.998 / 35.977 | 0.572 | 2 |
| 1.35 | 31.254 / 36.388 | 0.595 | 3 |
| 0.16875 | 33.684 / 41.273 | 0.642 | 4 |
| 0.3375 | 37.912 / 48.994 | 0.722 | 5 |
| 2.7, the coarsest | 40.341 / 46.097 | 0.768 | 6 |

The first batch was 2.7 um (always rerouted) and 0.675 um (the lowest share), side by side; both waited about 11 minutes for a router slot behind the image pipeline's and the coder's runs.

| pitch | nets ripped | router violations by pass | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | drop VDD / VSS (mV) | verdict |
|---|---|---|---|---|---|---|
| 2.7 | 132 | 2,284, 82, 32, 4, 4, 0 | +101.066 / +531.711 | +53.134 / +19.034 | 40.365 / 46.129 | passes |
| 0.675 | 693 | 10,118, 450, 190, 5, 1, 1, 0 | +100.900 / +524.940 | +54.636 / +19.349 | 28.327 / 30.733 | passes |

0.675 um passed at its first reroute with no new router violation and no open net, and its share after the reroute (0.5396) is below the next pitch's before it (0.064 um, 0.5715), so the search stopped after one batch:

```
baseline  stop        passing_no_higher
baseline  stop_pitch  0.675   stop_share 0.5396   left_pitch 0.064   left_share 0.5715
baseline  pitch       0.675   drop_analysis VDD 28.327   VSS 30.733
```

The baseline is 0.675 um, 28.327 and 30.733 mV by the flow's analysis (28.323 and 30.732 mV by the engine). Both are below 80% of the start, so they set the target; the planning margin is 3% of the larger, 0.922 mV, and the run plans to 27.401 and 29.810 mV (specification, Baseline).

Signoff on the chosen pitch in a fresh process with the start `[frozen]` (`make signoff-baseline-filter-0.675`, finished at 22:50): all 22 checks of timing, layout, decks and logic pass (antenna not applicable), the deck check (258 rules), LVS, routing (0 of 55,614 signal nets open) and `electrical` among them, and `ir` reads 28.3 mV (4.0434%) on VDD and 30.7 mV (4.382%) on VSS, at most 5%.

## The tool's run, first attempt: fast setup missed through the clock tree

`make run-filter` at 21b0b87, 22:39 to 23:52, from the replayed list (`ROUND_INITIAL_filter`, its 2,139 kept and trimmed groups as initial edits) to the targets above. Pricing settled in two passes: 3,270 groups with 502 dropped for 64 nets held critical, then 4,009 groups with none dropped, priced setup WNS +102.923 ps slow and +533.283 ps fast. The reroute ripped 227 nets (router violations 2,181, 84, 42, 1, 1, 0; supply-shape check passed), and the result read:

| figure | start | round 1 result | bar |
|---|---|---|---|
| worst drop VDD (mV) | 52.561 | 27.525 | below 28.327 and 20% under the start: met |
| worst drop VSS (mV) | 81.940 | 29.867 | below 30.733: met |
| agreement VDD / VSS | 0.140% / 0.000% | 0.409% / 0.015% | met |
| setup WNS slow (ps) | +101.723 | +102.916 | met |
| setup WNS fast (ps) | +533.998 | +533.271 | floor 533.509 (start less the band): missed by 0.238 ps |
| hold WNS slow / fast (ps) | +53.019 / +18.116 | +52.379 / +18.777 | no violation: met |
| router violations, open nets | 0, 0 | 0, 0 | met |

The round was rejected on the fast corner. Its failing paths named no net near any group, so the rollback fell to its last rule and banned the lower-gain half of the list (2,004 groups); round 2 planned 2,664 groups, priced them in one pass with nothing dropped, ripped 165 nets, and read +533.243 ps at the fast corner again. The run was stopped by hand in round 2's measurement, once its fast slack was known to be below the floor for the same cause.

Cause. The five worst fast paths run from the input port `out_ready`, whose input delay is timed against a register's clock pin, to the registers `window[0][89..95]`. Timed on the start's and on the priced database's parasitics (`report_checks -format full_clock_expanded`), their data nets are unchanged to 0.001 fF, while the launching clock tree's nets `clknet_2_2_0_proc_clk_regs` and `clknet_3_5_0_proc_clk_regs` gained 0.44 and 1.71 fF: the launch clock arrives 0.94 ps later and the capture clock 0.21 ps later, and slack falls from 533.998 to 533.283 ps. Pricing read only the data path's nets (which for a register-launched path include its launching clock tree, but not for a port timed against a clock pin, and never the capturing tree), so it found these paths failing with no loaded net and dropped nothing, and the rollback found no group near their nets.

Fix tried (commits 280b01c and dd32931, not kept in the release, see below): pricing reads both clock trees of each failing path, the capturing one from the path's target clock path and the launching one from the path's own report with the clock expanded, and holds their nets critical with the data nets. Run on the first attempt's second pricing pass, it finds the same five paths and drops 398 groups within reach of their clock nets, where the old script dropped none. A flow test (`tests/flow/clock_pricing_tests.tcl`, in CI's unit step and `make test-flow`) times a port against a register's clock pin two buffers down: the old script drops nothing for load a level up that tree and fails three of its six checks, the new one passes all six.

## The tool's run, second attempt with the clock-tree pricing: timing held, the baseline missed

`make run-filter` with the clock-tree pricing, 23:44 to 01:29, from the same start, band, baseline and replayed list, in a second checkout whose engine, grid layer and flow files are those of commit dd32931 (its first three pricing passes ran with 280b01c's pricing script, which differs only for a path that ends at an output port, and none of its failing paths did). Pricing settled in five passes: 3,270 groups with 930 dropped for 78 nets held critical (64 in the first attempt; the clock trees' nets are the difference), then 5,678 / 39, 7,901 / 12, 4,712 / 26 and 5,279 / 0. Each plan took 13 to 16 minutes against 2 to 3 in the first attempt. The reroute ripped 252 nets (router violations 2,311, 62, 34, 9, 8, 8, 0; supply-shape check passed), and round 1 was accepted by the rounds' timing, layout and agreement checks:

| figure | start | first attempt | second attempt | bar |
|---|---|---|---|---|
| worst drop VDD (mV) | 52.561 | 27.525 | 29.419 (44.03% below) | 20% below: met; no higher than the baseline's 28.327: **missed by 1.092 mV** |
| worst drop VSS (mV) | 81.940 | 29.867 | 32.185 (60.72% below) | 20% below: met; no higher than 30.733: **missed by 1.452 mV** |
| agreement VDD / VSS | 0.140% / 0.000% | 0.409% / 0.015% | 0.186% / 0.000% | met |
| setup WNS slow (ps) | +101.723 | +102.916 | +101.624 | within the band (0.516): met |
| setup WNS fast (ps) | +533.998 | +533.271 | +533.988 | within the band (0.489): met |
| setup TNS | 0 / 0 | 0 / 0 | 0 / 0 | met |
| hold WNS slow / fast (ps) | +53.019 / +18.116 | +52.379 / +18.777 | +53.038 / +17.742 | no new hold violation: met |
| router violations, open nets, held nets changed | 0 | 0, 0, 0 | 0, 0, 0 | met |

The list replayed on a fresh copy of the start gives the run's applied database byte for byte (`make replay-filter` in the same checkout, 01:30 to 01:33). The rounds accept a result on timing, layout and agreement; the drop bars are the plan's targets and are read from the figures, so the handed-back round misses the baseline bar on both nets while the round reports it accepted.

Cause. The last plan left 24,017 hot spots unfixed, the worst of each net at the clock leaf buffers `clkbuf_leaf_0_proc_clk` (VDD, 29.344 mV by the engine) and `clkbuf_leaf_1_proc_clk` (VSS, 32.142 mV), both with the reason `no_free_track`. The first attempt, whose critical list held no clock-tree net, reached 27.525 and 29.867 mV on the same start. The clock-tree nets of the failing paths, now held critical with the extractor's reach (five levels over and under, ten tracks beside) around every one of their wires, take the free tracks over and beside the clock buffers, where both nets' worst drops lie. This was read from the plan's own report and the two attempts' figures; the tracks that each clock net blocks were not counted one by one.

Signoff on this result in a fresh process with the start `[frozen]` (`make signoff-result-filter` with the second attempt's handed-back database, 01:29 to 01:42): all 22 checks pass (antenna not applicable), the frozen netlist and placement, routing (0 of 55,614 signal nets open), the deck check and LVS among them, and `ir` passes with 29.4 mV (4.1951%) on VDD and 32.2 mV (4.5959%) on VSS, within signoff's 5% but above the owner's baseline.

When this attempt was recorded, a third was planned whose change would be to hold a clock net critical only near the wires that gained load, or with the reach of pricing's own measured coupling rather than the extractor's full context, so that straps can still reach the clock buffers. The picture of the second attempt's added shapes was replaced by the fourth attempt's (below).

## The third attempt: clock load read after the reroute (4e466a3)

Cause, from the first attempt: five fast-corner paths from the port `out_ready`, whose input delay is timed against a register's clock pin, lost slack to load on that register's clock tree (`clknet_2_2_0_proc_clk_regs` +0.44 fF, `clknet_3_5_0_proc_clk_regs` +1.71 fF), which neither pricing nor the rollback read, so the rollback fell to banning the lower-gain half of the list and round 2 failed for the same cause. The second attempt read every failing path's clock trees in pricing and held them critical, which cost the drop its baseline.

Fix (commit 4e466a3, specification, One round and Timing pricing): the timer now writes, beside each failing path's own nets, the clock nets that take slack from it without being among them (a setup path's tree up to the register pin that its input delay is timed against, read from the path's report with the clock expanded; a hold path's capturing tree). The acceptance check keeps those that gained more than 0.001 fF against the start in that corner's extraction and writes them with their gains to `clock_load.tsv`; the rollback removes the groups nearest to each (not every group in the extractor's reach of a net that spans the die), and pricing watches those nets in every later plan of the run, dropping the groups nearest to one whenever the list loads it again. A round that is accepted at once runs as before, so the image pipeline's and the coder's runs, each accepted at round 1, do not reach the change. The flow test `tests/flow/clock_load_tests.tcl` (16 checks, in CI's unit step and `make test-flow`) fails 11 of its 16 checks on the previous code, where the timer writes no clock nets and the round has no rollback or watch of them.

The run: `make replay-list-filter` and `make run-filter` in a checkout of 4e466a3, on the drop's start and the image pipeline's start as the clean clone's release built them (`runs/image_pipeline_filter_release_clean`, whose measured drop start equals the frozen start's figures to the last digit), with the band and the baseline given from their recorded figures since the clone had not measured them yet: 0.5155 and 0.4885 ps, and 28.3225 and 30.7315 mV by the engine, each the recorded figure (0.516, 0.489, 28.323, 30.732) moved half a unit of its last digit towards the stricter bar. The replay of release 1.0's list gave the same table as above, and the kept list has the same SHA-256 4e164c3c (06:50 to 07:05).

The first start of `make run-filter` (07:05) was stopped by hand at 07:29 before its first reroute, since the router slots were the coder baseline's. It was started again from the same replayed list at 09:00 on 23 December and ran as follows.

Round 1's pricing settled in two passes, as in the first attempt: 3,270 groups with 502 dropped for 64 nets held critical, then 4,010 groups (4,009 in the first attempt) with none dropped, priced setup WNS +102.923 ps slow and +533.283 ps fast. The reroute ripped 227 nets and ended with no violation (2,181, 84, 42, 1, 1, 0), and the supply-shape check passed. The result gave the first attempt's figures: VDD 27.525 and VSS 29.867 mV, setup WNS fast +533.271 ps, and the round was rejected at 10:23 (`setup WNS at fast 0.5332710939498497 below 0.5335 ns`). The acceptance check's `clock_load.tsv` named the two nets of the first attempt's cause for the failing fast paths (endpoints such as `window[0][91]$_SDFFCE_PN0P_/D`), with two smaller ones:

| clock net | gain (fF) |
|---|---|
| `clknet_3_5_0_proc_clk_regs` | 1.7201 |
| `clknet_2_2_0_proc_clk_regs` | 0.4467 |
| `clknet_leaf_78_proc_clk_regs` | 0.0873 |
| `proc_clk` | 0.0021 |

The rollback removed the 155 groups nearest to those four nets (`clock_nets_loaded 4`, `clock_groups 155`), and round 2 priced the replanned list with the four nets watched. The watch cut their load to a tenth (`clknet_3_5_0` 0.05 to 0.53 fF, `clknet_2_2_0` 0.04 to 0.06 fF), and every pass was priced above the start at both corners from the second on (fast +534.03 to +534.19 ps against the start's +533.998), yet pricing did not settle:

| round 2 pass | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| groups planned | 4,502 | 4,497 | 4,483 | 4,592 | 4,681 | 4,701 | 4,815 | 4,872 | 4,962 | 4,956 | 4,995 |
| groups dropped | 67 | 26 | 24 | 37 | 35 | 43 | 39 | 35 | 39 | 19 | 16 |
| watched nets loaded | 3 | 3 | 3 | 2 | 3 | 3 | 3 | 2 | 2 | 2 | 3 |
| priced setup WNS fast (ps) | +533.979 | +534.155 | +534.163 | +534.138 | +534.031 | +534.140 | +534.123 | +534.180 | +534.181 | +534.190 | +534.101 |

Every dropped group came from the watch; no failing path dropped one. The watch acts on any gain above 0.001 fF, and each plan places new groups on other tracks near the same long clock nets, so it chased the planner with no timing reason. The run was stopped by hand at 12:33 in the twelfth pass's plan, one pass before the pricing limit would have stopped it, to give the machine to the fourth attempt; it handed back nothing. Its engine planned the eleventh pass's list to 27.381 and 29.794 mV, under the targets.

## The fourth attempt: pricing reads the clock load (5da6727)

Cause, from the third attempt: the loss that rejected round 1 was visible before the reroute. Pricing's second pass timed the list at +533.283 ps fast, 0.715 ps below the start's +533.998 ps and 0.012 ps from the result's +533.271 ps, but dropped nothing, because no loaded net lay on the failing paths. And the watch of round 2 acted on any load, with no timing reason, so it never settled.

Fix (commit 5da6727, specification, Timing pricing): when a pass drops no group on a failing path's own nets and leaves no loaded net unreached, yet a corner is still priced below the start's setup WNS, the timer lists each failing path's clock nets up to the register pin that its input delay is timed against. The nets that gained more than 0.001 fF lose their nearest groups and are watched. The watch now acts only in a pass where a corner is priced below the start. The image pipeline's and the coder's pricing never reach the change: each drops data-net groups in its first pass and is priced above the start at both corners in its second. `tests/flow/clock_load_tests.tcl` gained 22 checks, written from the specification without reading the new procedures (38 in all). On the code before the change, 17 of the new checks fail and the other 5 are their set-up.

The run: `make run-filter` in a checkout of 5da6727, on the same start, replayed list (4e164c3c), band and baseline as the third attempt, 12:06 to 13:51 on 23 December, beside the coder's release and CI:

| pass | groups planned | groups dropped | why | priced setup WNS slow / fast (ps) |
|---|---|---|---|---|
| 1 | 3,270 | 502 | 64 nets of failing paths | +101.520 / +532.599 |
| 2 | 4,010 | 155 | fast below the start with nothing dropped: 4 clock nets loaded (the third attempt's four) | +102.923 / +533.283 |
| 3 | 4,357 | 50 | fast 0.0016 ps below the start: the watch, 3 nets loaded | +102.608 / +533.997 |
| 4 | 4,484 | 0 | both corners above the start | +102.615 / +534.145 |

The fourth pass's record gives `watched_clock_nets_loaded 0` because the watch did not act in that pass, not because no watched net gained load. The engine planned the list to 27.394 and 29.801 mV. The reroute ripped 280 nets and ended with no violation (2,834, 78, 43, 3, 3, 0), and the supply-shape check passed. The round was accepted at round 1 (handed back `round1`, `result.odb` SHA-256 8e7125ee; the list has 28,777 lines).

| figure | start | third attempt, round 1 (rejected) | fourth attempt (accepted) | bar |
|---|---|---|---|---|
| worst drop VDD / VSS, flow's analysis (mV) | 52.561 / 81.940 | 27.525 / 29.867 | **27.536 / 29.806** | at most 42.049 / 65.552 and below the baseline 28.327 / 30.733: met |
| cut VDD / VSS | | 47.63% / 63.55% | 47.61% / 63.62% | at least 20%: met |
| engine drop VDD / VSS (mV), agreement | 52.487 / 81.940, 0.140% / 0.000% | 27.412 / 29.862 | 27.415 / 29.801, 0.438% / 0.017% | within 2%: met |
| setup WNS slow / fast (ps) | +101.723 / +533.998 | +102.916 / +533.271 | +102.577 / +534.179 | within the band (0.516 / 0.489) of the start: met, above the start at both |
| setup TNS | 0 / 0 | 0 / 0 | 0 / 0 | met |
| hold WNS slow / fast (ps) | +53.019 / +18.116 | +52.379 / +18.777 | +52.346 / +18.757 | no new hold violation: met |
| router violations, open nets, held nets changed | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | met |
| replay on a fresh copy (DEF SHA-256) | | | 8a075865, equal to the run's | met |

The band and the baseline in this run are the recorded figures given as files (as in the third attempt), not measured by the drop's own release target, whose run step has not yet been made; the bars above are set against the figures that the band and baseline sections of this record give.

Signoff on the handed-back database in a fresh process with the start `[frozen]` (`make signoff-result-filter`, to 14:09): all 22 checks of timing, layout, decks and logic pass (antenna not applicable; verdict PARTIAL, since `--only` leaves the other groups out), the frozen netlist, placement and pins, routing, the deck check and LVS among them; `ir` reads 27.5 mV (3.93%) on VDD and 29.8 mV (4.26%) on VSS, at most 5%.

The added shapes are drawn in `placement_result.png` (red, over the cells, macros, stock M5 and M6 stripes and bump boxes), by `flow/picture.py` from the start's export and this run's list.

## Where the drop stands

The first attempt (21b0b87's pricing) missed the fast-corner band by 0.238 ps, and the second (clock-tree pricing, not kept) held timing and missed the baseline by 1.09 and 1.45 mV. The third (4e466a3, clock load read after the reroute) repeated the first attempt's round 1 and was stopped with its round 2 pricing unsettled after eleven passes. The fourth (5da6727, pricing reads the clock load) was accepted at round 1 and meets every bar by the rounds' own steps, with band and baseline given from their records. DROP_Signoff on the handed-back database in a fresh process with the start `[frozen]` (`make signoff-result-filter`, to 14:09): all 22 checks of timing, layout, decks and logic pass (antenna not applicable; verdict PARTIAL, since `--only` leaves the other groups out), the frozen netlist, placement and pins, routing, the deck check and LVS among them; `ir` reads 27.5 mV (3.93%) on VDD and 29.8 mV (4.26%) on VSS, at most 5%. The drop's release target, which measures its own band and baseline and runs this code from a clean clone, has not been run past its measured start.

After these attempts, the drop's release target ran from a clean clone of 0771b01 (the fourth attempt's code with the release targets of d0a644b) with an empty build folder and measured the band and the baseline itself; its run was accepted at round 1 with 27.532 and 29.844 mV and meets every bar, by the rounds' steps and by signoff (`runs/image_pipeline_filter_release_clean`).
