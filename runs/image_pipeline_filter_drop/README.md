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

Not made for want of time: a third attempt, whose well-founded change would be to hold a clock net critical only near the wires that gained load, or with the reach of pricing's own measured coupling rather than the extractor's full context, so that straps can still reach the clock buffers. The added shapes of the second attempt are drawn in `placement_result.png` (red, over the cells, macros, stock M5 and M6 stripes and bump boxes), by `flow/picture.py` from the start's export and the handed-back list.

## The third attempt: clock load read after the reroute (4e466a3), started

Cause, from the first attempt: five fast-corner paths from the port `out_ready`, whose input delay is timed against a register's clock pin, lost slack to load on that register's clock tree (`clknet_2_2_0_proc_clk_regs` +0.44 fF, `clknet_3_5_0_proc_clk_regs` +1.71 fF), which neither pricing nor the rollback read, so the rollback fell to banning the lower-gain half of the list and round 2 failed for the same cause. The second attempt read every failing path's clock trees in pricing and held them critical, which cost the drop its baseline.

Fix (commit 4e466a3, specification, One round and Timing pricing): the timer now writes, beside each failing path's own nets, the clock nets that take slack from it without being among them (a setup path's tree up to the register pin that its input delay is timed against, read from the path's report with the clock expanded; a hold path's capturing tree). The acceptance check keeps those that gained more than 0.001 fF against the start in that corner's extraction and writes them with their gains to `clock_load.tsv`; the rollback removes the groups nearest to each (not every group in the extractor's reach of a net that spans the die), and pricing watches those nets in every later plan of the run, dropping the groups nearest to one whenever the list loads it again. A round that is accepted at once runs as before, so the image pipeline's and the coder's runs, each accepted at round 1, do not reach the change. The flow test `tests/flow/clock_load_tests.tcl` (16 checks, in CI's unit step and `make test-flow`) fails 11 of its 16 checks on the previous code, where the timer writes no clock nets and the round has no rollback or watch of them.

The run: `make replay-list-filter` and `make run-filter` in a checkout of 4e466a3, on the drop's start and the image pipeline's start as the clean clone's release built them (`runs/image_pipeline_filter_release_clean`, whose measured drop start equals the frozen start's figures to the last digit), with the band and the baseline given from their recorded figures since the clone had not measured them yet: 0.5155 and 0.4885 ps, and 28.3225 and 30.7315 mV by the engine, each the recorded figure (0.516, 0.489, 28.323, 30.732) moved half a unit of its last digit towards the stricter bar. The replay of release 1.0's list gave the same table as above, and the kept list has the same SHA-256 4e164c3c (06:50 to 07:05).

`make run-filter` started at 07:05. Round 1's pricing settled in two passes, as in the first attempt: 3,270 groups with 502 dropped for 64 nets held critical, then 4,010 groups (4,009 in the first attempt) with none dropped, priced setup WNS +102.923 ps slow and +533.283 ps fast, the first attempt's figures to the digits that its record gives. The extra group comes from the rounded baseline, whose target is 0.0005 mV lower, or from the rebuilt start; which one was not looked into. The round's reroute then waited for a router slot behind the coder's two baseline reroutes, and at 07:29 the run was stopped by hand before its first reroute: its round could not end before the work was handed in, and its waiting would have delayed the coder's baseline.

The third attempt therefore has its code, its flow test and the first half of its first round, but no result: whether the rollback finds the two clock nets of the first attempt, how many groups it removes, and what round 2 gives are not known. The drop's release from the clean clone of 4e466a3 runs this code in its own run step, from its own band and baseline.

## Where the drop stands

With the code of 5c10654 (whose pricing is 21b0b87's) the drop's run misses the fast-corner band by 0.238 ps (first attempt); with the clock-tree pricing it holds timing and misses the baseline by 1.09 and 1.45 mV (second attempt), and the same pricing left the image pipeline's run unsettled after twelve pricing passes (`runs/image_pipeline_final`), so it was not kept. Two of the three attempts that the requirements ask for were made to a result; the third, at the release's code 4e466a3, was stopped in its first round without one (above); the drop's bars are not met, and the README lists the gap with what limits it.
