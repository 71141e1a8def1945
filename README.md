# doily-pdn

doily-pdn strengthens the supply grid of a routed, extracted ASAP7 block. It adds power straps and vias on free tracks of M5 to M7, worst drop first, so that the worst static IR drop on VDD and VSS falls by at least 20% and ends no higher than the block owner's fixed-pitch strap script gives, while setup and hold timing, the DRC count and signal connectivity stay as they were. No cell moves or changes.

The tool has three parts, which exchange text files only:

| part | where | job |
|---|---|---|
| grid layer | `grid/` (Tcl in openroad) | exports the supply grid, loads, other shapes, net slacks and tracks of a database; checks a change list and applies it to a copy |
| engine | `engine/` (C++, the `doily` command) | builds each supply net's conductance matrix, solves it with its own multigrid-preconditioned conjugate gradient, plans and confirms edits, replays a list |
| flow | `flow/` (make and Tcl) | runs a round: plan, timing pricing, apply, held reroute, extraction at three corners, timing at slow and fast, the flow's own grid analysis, acceptance |

The reference manual is `doc/specification.rst` (with `doc/interfaces.rst` for the file formats and commands), an owner's procedures are in `doc/user_guide.rst`, the review table is `doc/design_review.rst`, and the test blocks are described in `doc/image_pipeline.rst`, `doc/entropy_coder.rst` and `doc/image_pipeline_filter.rst`.

## Building and testing

The test command is

    bash .ci/run

which installs the distribution packages that it uses, checks that the flow's tools (openroad, yosys, verilator, signoff, klayout and ORFS in /opt/orfs/flow) and a Python with the klayout module (`PYTHON_EXE`, by default /opt/eda/bin/python) are present, and runs `make ci`. That target builds the engine and runs its unit and command tests (passing only if every failure is one that `tests/known_misses.tsv` lists), takes the reduced image pipeline from RTL through the stock flow, runs the grid layer's openroad tests on it, runs one round on the reduced block with its invariants and the agreement check on the start and the result, lists the register and macro pins of the four block variants that an asynchronously cleared flop reaches and shows that check failing on a bad design (`make reset-check test-reset-check`), lints the entropy coder and runs its bench (`make lint-coder smoke-coder`, about a minute), and plants the faults of `tests/faults/table.tsv` in copies of the project, each of which must be caught. Steps that do not read each other's results run side by side. The round reads the noise band from `tests/cases/image_pipeline/noise_band_reduced.tsv` where the start's sha256 matches the one recorded there, and otherwise measures it first with `make noise-reduced` and says so in its log.

On the machine that runs the project now, a clean clone of a98e554, the first with the blocks laid out again after the reset mend, passed in 43.4 minutes beside a full-size stock flow, two full-size signoff runs and a full-size noise band (the memory was short enough that the drop's router was held for 36 of those minutes); a clean clone of a41762f, on the earlier reduced block, passed in 24.8 minutes beside two full-size release runs, a full-size run and the deck; CI's time with nothing beside it has not been measured on this machine, and earlier machines' times are listed under Status. The step table below is of a clean clone of 77ea207 on an older machine beside full-size rounds (load average 8.2 on the mean), before the round rerouted, where `bash .ci/run` took 23.1 minutes (`runs/ci_budget`); its reduced stock flow alone took 15.1 of them, and the round's line now takes about 4 minutes more.

| step | minutes | what it runs |
|---|---|---|
| engine tests | 7.1 | `make test-unit` |
| engine faults | 13.1 | the two `unit` rows of the fault table, each building its own engine |
| reduced stock flow | 15.1 | `make start-reduced` |
| first group, side by side | 15.1 | the three steps above |
| workload | 0.7 | `make workload-reduced` |
| round | 6.2 | `make round-reduced-run`: the start measured (1.8), the recorded band read and one round (4.1) |
| timing fault | 0.5 | the SDC row, judged by signoff's timing checks |
| grid tests | 4.7 | `make test-grid` |
| grid fault | 2.7 | the grid layer's row |
| second group, side by side | 7.4 | the round and the grid tests, each with its fault |
| total | 23.1 | |

Where the band must be measured, `make noise-reduced` adds about 14.5 minutes to the round (46.7 minutes in all on a clean clone of 5c0cd7d, beside a full-size stock flow). The checks that CI leaves out for its time are run by `make -k checks-outside-ci`: `make lint`, `make smoke`, `make signoff-ci-reduced`, `make round-reduced-bump` and `make test-flow` (6.4 minutes on the start that CI had built in the clone of 77ea207). `make test-rounds` also runs outside CI.

| target | what it does |
|---|---|
| `make engine` | builds `build/engine/doily` |
| `make test-unit` | the engine's unit and command tests |
| `make test-grid` | the grid layer's tests on the reduced block's routed database |
| `make test-flow` | the pricing case of many small additions along one path, pricing of load on a path's clock trees, and on small written inputs the reroute's pass rule, violations by identity, the baseline choice, critical holding in pricing, the release summary, the replay check, the release target's steps (a changed replayed list included), the baseline search, the coupling reach and the reroute's guarded nets (the clock trees, the reach and the guarded nets also in CI's unit step) |
| `make test-rounds` | the held-net and hold-rollback rounds on the reduced block |
| `make lint`, `make smoke` | Verilator lint of the test block's RTL and its smoke benches, full and reduced |
| `make reset-check`, `make test-reset-check` | every register or macro pin reached through logic from a flop that a reset clears asynchronously, in Yosys's synthesis of each block variant, failing on any not argued safe in the block's allowlist; and the check seen to fail on a bad design |
| `make start-reduced`, `make start-full` | the stock flow to the routed database, every stage kept under `build/orfs/` |
| `make signoff-start-reduced`, `make signoff-start-full` | signoff on the start, `--only timing,layout,decks,logic` |
| `make judge-start-reduced`, `make judge-start-full` | the same, passing when only the drop and the pending items fail |
| `make signoff-ci-reduced` | signoff on the reduced start, every check of timing, layout, decks and logic but the drop |
| `make start-measure-reduced`, `make start-measure-full` | the start measured once by the rounds' own steps, read back by every run below |
| `make free-tracks-reduced`, `make free-tracks-full` | free track length on M5 to M7 of the measured start |
| `make noise-reduced`, `make noise-record-reduced` | the reduced noise band, and its record with the start's sha256 in `tests/cases/image_pipeline/noise_band_reduced.tsv` |
| `make round-reduced` | one round on the reduced block, then the moved-bump and source-file runs (`make round-reduced-run`, `make round-reduced-bump`) |
| `make noise-full`, `make baseline-full`, `make run-full` | the full-size noise band, the baseline runs (one a pitch, `make -j`) and the tool's run |
| `make signoff-result-reduced`, `make signoff-result-full` | the handed-back database through the flow's final report and GDS stream, then signoff with a `[frozen]` start |
| `make signoff-baseline-full-<pitch>` | the same for one baseline pitch's result, as a flow variant of its own |
| `make replay-reduced`, `make replay-full` | the handed-back list applied to a fresh copy of the start, its DEF compared by digest with the run's applied database |
| `make release-full` | the full-size release from an empty `build/`: stock flow, signoff on the start, measured start, noise band, baseline pitches 0.675 and 2.7 um, the tool's run, replay, signoff on the result and on the chosen pitch, and `make release-summary-full`, a table against this README's figures; a step runs only where the record of what it read differs from the checkout, and steps that read nothing of each other run side by side |
| `make floorplan-coder`, `make start-coder`, `make judge-start-coder`, `make workload-coder` | the entropy coder's stock flow with its floorplan check, signoff on its start and its workload run; every round and release target of the image pipeline has a `-coder` twin (`make start-measure-coder`, `make noise-coder`, `make baseline-coder`, `make run-coder`, `make release-coder` and the rest) |
| `make eco-floorplan-filter`, `make floorplan-filter`, `make start-filter`, `make judge-start-filter`, `make workload-filter` | the netlist drop's floorplan files written from the image pipeline's databases, its stock flow with the check against the frozen floorplan, signoff on its start and its workload run, with the same `-filter` round and release targets |
| `make baseline-<variant>` | the owner's script by the baseline search: every pitch measured before its reroute, then rerouted two at a time in ascending share of the start until the stop rule, the coarsest always |
| `make replay-release1-reduced` | the reduced list of release 1.0 replayed on today's export of its start (in CI) |
| `make replay-list-<variant>` | a list made on another database (`ROUND_REPLAY_LIST_<variant>`) replayed on the measured start, its kept rows applied to a copy and measured; `make run-<variant>` then plans from the kept rows. The netlist drop replays release 1.0's full-size list (`make replay-list-filter`) |
| `make release1-list-check`, `make release1-list-full` | the committed release 1.0 lists checked against their digests, and the full-size list made again at release 1.0's code (about four hours) |
| `make release-coder`, `make release-filter` | the entropy coder's and the netlist drop's releases, as `make release-full`; the drop's includes the replay of release 1.0's list and so the image pipeline's start and its measurement |
| `make faults` | the planted faults |
| `make checks-outside-ci` | lint, smoke benches, signoff of the reduced start, the moved-bump run and the flow tests |

`build/` may be a link to a folder elsewhere; every result is rebuilt from committed files by these targets.

## Status

This is release 2.0 (`doily --version`; every change list it writes names it), with the first part of the third release's work on top of it.

**The test blocks were laid out again.** Their RTL changed at 913f054 so that every reset reaches its domain's logic only at a clock edge and the two sides of each crossing are reset by flags (the test blocks' manuals, Clocks and resets), and the FIFO write pointer's bound became 1,250 ps. The three blocks and the reduced block were then laid out again from that RTL by the same flow settings, and their frozen digests were written again (675b6e2, a98e554) before any tool run on them. The figures below are of these layouts. The tables, release figures and summary of the earlier layouts, as this README gave them up to a795da5, are kept in `runs/earlier_layouts`; the run records that they name stand as the record of those runs and no longer describe the blocks. The starts, from commit a98e554 (`runs/reset_mend`):

| block | placed cells | drop VDD / VSS (mV) | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | signoff on the start |
|---|---|---|---|---|---|
| image pipeline | 48,410 | 52.312 / 82.198 (was 51.686 / 81.340) | +82.682 / +526.989 | +38.806 / +16.626 | every check but `ir` passes (52.3 mV, 7.48%; 82.2 mV, 11.75%); no pin over the slew limit, so the pending slew row was removed |
| entropy coder | 36,338 | 41.446 / 52.432 (was 42.432 / 53.815) | +76.655 / +242.061 | +38.740 / +11.272 | every check but `ir` passes (41.4 mV, 5.92%; 52.3 mV, 7.47%), no electrical pin pending |
| netlist drop | 54,694 | 52.062 / 82.221 (was 52.561 / 81.940) | +89.564 / +429.704 | +38.912 / +16.671 | every check but `ir` passes (52.1 mV, 7.44%; 82.3 mV, 11.76%); 66.8% utilization on the floorplan generated again from the new image pipeline's |
| reduced image pipeline (CI) | 3,732 | 30.006 / 29.828 | +330.871 / +602.516 | +38.692 / +16.344 | every check passes, `ir` included |

Drops by the flow's analysis and slacks by the rounds' own timing (`make start-measure-<variant>`); signoff `--only timing,layout,decks,logic`. CI's reduced round runs on the new reduced block: its band was measured again (0.135 ps at the slow corner) and its round is accepted (VDD 30.01 to 11.51 mV, VSS 29.83 to 12.56 mV, setup and hold at the start's, 1 net ripped, 1,902 new deck markers of which 1,900 are vias under wider straps and none fails), after the engine learnt the deck's minimum parallel run on neighbouring tracks (056ab87), whose absence the new layout exposed.

The full-size bands, baseline searches and tool runs on these layouts ran with the engine of 056ab87 and the flow of a795da5, unchanged by every later commit, by the targets of the blocks (`runs/new_layouts`, which gives the commands); no release target ran on them (known issue 43). The tool runs were started three times from the kept bands and baselines: the first and second starts were stopped with their sessions, the coder's run having ended in the second, and the third (25 December, from 09:07) ran the image pipeline's and the drop's runs again from their starts, since the flow does not resume a run. The coder's tool rows below are the second start's, the other two blocks' the third start's. Each block's table gives the start, every pitch of the owner's script, the baseline, the tool's result and each bar. Drops are worst drops by the flow's analysis (`analyze_power_grid`) unless marked; slack by the rounds' own timing with the 5% derate; "signoff" is a run in a fresh process with the start `[frozen]`, `--only timing,layout,decks,logic`. A pitch's share is the larger of its two drops over the start's, measured before its reroute; the search reroutes the coarsest pitch and the pitches in ascending share, two at a time, and stops once a pitch that passed has a share no higher than the lowest share left (specification, Baseline).

### Image pipeline (1,360 ps; the block the tool was tuned on)

| item | drop VDD / VSS (mV) | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | router violations | state |
|---|---|---|---|---|---|
| start | 52.312 / 82.198 | +82.682 / +526.989 | +38.806 / +16.626 | 0 | signoff: every check but `ir` passes (above) |
| noise band | - | 0.486 / 0.087 | - | - | three 650-net reroutes under the pass rule (8, 6 and 4 threads), each with no router violation |
| script 2.7 um | 39.077 / 47.885 | +80.751 / +525.847 | +38.806 / +16.627 | 0 | passes: the owner's judgement, no new violation (71 nets ripped); share 0.747 |
| script 1.35 um | 30.089 / 36.414 before a reroute | - | - | - | not rerouted: share 0.575, above 0.675 um's |
| script 0.675 um, the baseline | 25.798 / 34.334 | +80.288 / +518.596 | +38.807 / +16.632 | 0 | passes (408 nets ripped); share 0.492; signoff passes every check, `ir` 25.8 mV (3.69%) and 34.4 mV (4.91%) |
| script 0.3375 um | 37.911 / 48.563 before a reroute | - | - | - | not rerouted (share 0.725) |
| script 0.16875 um | 33.285 / 42.212 before a reroute | - | - | - | not rerouted (share 0.636) |
| script 0.064 um | 30.075 / 36.442 before a reroute | - | - | - | not rerouted (share 0.575) |
| tool, round 1 | 24.780 / 33.390 | +82.795 / +527.034 | +38.807 / +16.632 | 0 | **rejected** by the deck on its windows: 298 new markers classed as touching the change list, 296 V5.M6.AUX.2 at the V5 vias of rewired signal nets and 2 M5.S.5 edges of a 1 nm parallel run between two rerouted nets (known issue 42); every other rule of the round held it: 52.63% and 59.38% below the start, below the baseline, setup and hold above the start at both corners, no pin over a limit, 144 nets ripped and rewired with no router violation after 4 passes, engine within 0.024%; 186 groups rolled back; the second and third starts gave these figures to the last digit |
| tool, round 2 | 24.704 / 33.485 | +82.795 / +527.034 | +38.807 / +16.632 | 0 | **rejected** by the deck on 48 V5.M6.AUX.2 markers at rewired nets' V5 vias (known issue 42); every other rule held it: 52.78% and 59.26% below the start, below the baseline, setup and hold at or above the start's, no pin over a limit, 2,514 groups priced in one pass, 100 nets ripped and rewired with no router violation after 4 passes, engine within 0.023%; 35 groups rolled back; the same in the second and third starts |
| tool, round 3 | 24.774 / 33.485 | +82.795 / +527.034 | +38.807 / +16.632 | 0 | **rejected** by the deck on 41 V5.M6.AUX.2 markers at rewired nets' V5 vias (known issue 42); every other rule held it (52.64% and 59.26% below the start, below the baseline, setup and hold at or above the start's, no pin over a limit, 2,498 groups priced in one pass, 93 nets ripped and 92 rewired with no router violation after 4 passes, engine within 0.068%). The run's last round, so the run handed back the start unchanged: the tool's bars are **not met** on this layout, for the deck's misclass alone (known issue 42) |

The baseline's setup WNS at the fast corner is 8.4 ps under the start's, which the owner's judgement allows (no new violation) and the tool's bars do not. The tool plans to the baseline, VDD 25.798 and VSS 34.334 mV less the planning margin, 49.3% and 41.8% of the start. Its first round's pricing settled in six passes: 2,499 groups with 465 dropped for 82 nets held critical in the first and third starts (2,491 and 464 in the second, known issue 40), then 2,599 / 2 and 2,597 / 9 near a data net of the FIFO's storage that gained 0.005 fF with no group in reach, 2,586 / 53 and 2,556 / 25 near three loaded clock nets and then the two watched ones, and 2,529 / 0, priced at +82.922 and +527.034 ps, above the start at both corners (`runs/new_layouts`, which also has a picture of the round's list over the placement).

### Entropy coder (800 ps; not tuned on)

| item | drop VDD / VSS (mV) | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | router violations | state |
|---|---|---|---|---|---|
| start | 41.446 / 52.432 | +76.655 / +242.061 | +38.740 / +11.272 | 0 | signoff: every check but `ir` passes (above) |
| noise band | - | 0.041 / 0.109 | - | - | three 650-net reroutes under the pass rule (8, 6 and 4 threads), each with no router violation |
| script 2.7 um | 22.405 / 28.177 | +77.147 / +242.454 | +38.747 / +12.524 | 0 | passes (9 nets ripped); share 0.540 |
| script 1.35 um | 18.964 / 20.312 before a reroute | - | - | - | not rerouted: share 0.458, above 0.675 um's |
| script 0.675 um, the baseline | 17.947 / 21.804 | +77.148 / +242.783 | +38.745 / +14.698 | 0 | passes (55 nets ripped); share 0.432; signoff passes every check, `ir` 18.0 mV (2.57%) and 21.8 mV (3.12%); its `rtl` check errored at first, when Yosys's read of the RTL had not finished after 15 minutes beside the full-size runs, and passed run again on its own (`--only rtl`, 29 minutes) |
| script 0.3375 um | 26.969 / 34.799 before a reroute | - | - | - | not rerouted (share 0.664) |
| script 0.16875 um | 24.328 / 30.259 before a reroute | - | - | - | not rerouted (share 0.587) |
| script 0.064 um | 22.187 / 28.291 before a reroute | - | - | - | not rerouted (share 0.540) |
| tool, round 1 | 17.293 / 20.914 | +77.750 / +242.327 | +38.745 / +13.292 | 0 | **rejected** by the deck on its windows: 49 new V5.M6.AUX.2 markers at the V5 vias of rewired signal nets beside new straps, classed as touching the change list (known issue 42); every other rule of the round held it: 58.28% and 60.11% below the start, below the baseline, setup and hold above the start at both corners, 47 nets ripped and rewired with no router violation after 4 passes, engine within 0.002%; the same figures in both starts; 22 groups rolled back |
| tool, round 2 | 17.294 / 21.123 | +77.806 / +242.374 | +38.745 / +13.162 | 0 | **rejected** by the deck on 18 V5.M6.AUX.2 markers of the same kind; every other rule held it (58.27% and 59.71% below the start, 46 nets ripped and rewired); 10 groups rolled back |
| tool, round 3 | 17.302 / 21.144 | +78.288 / +242.752 | +38.746 / +13.109 | 0 | **rejected** by the deck on 12 V5.M6.AUX.2 markers of the same kind; every other rule held it (58.25% and 59.67% below the start, 38 nets ripped and rewired). The run's last round (three rounds at most), so the run handed back the start unchanged: the tool's bars are **not met** on this layout, for the deck's misclass alone (known issue 42) |

### Netlist drop of the image pipeline (1,360 ps; not tuned on)

| item | drop VDD / VSS (mV) | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | router violations | state |
|---|---|---|---|---|---|
| start | 52.062 / 82.221 | +89.564 / +429.704 | +38.912 / +16.671 | 0 | signoff: every check but `ir` passes (above) |
| noise band | - | 0.617 / 10.731 | - | - | three 650-net reroutes under the pass rule (8, 6 and 4 threads), each with no router violation; the four-thread reroute's fast setup WNS is 10.7 ps above the start's |
| script 2.7 um | 39.082 / 45.519 | +87.369 / +427.663 | +38.939 / +16.674 | 0 | passes (82 nets ripped); share 0.751 |
| script 1.35 um | 31.293 / 34.421 before a reroute | - | - | - | not rerouted (share 0.601) |
| script 0.675 um, the baseline | 26.868 / 30.872 | +83.046 / +422.661 | +38.952 / +16.677 | 0 | passes (416 nets ripped); share 0.516; signoff passes every check, `ir` 26.9 mV (3.84%) and 30.9 mV (4.41%) |
| script 0.3375 um | 38.047 / 49.028 before a reroute | - | - | - | not rerouted (share 0.731) |
| script 0.16875 um | 33.894 / 41.327 before a reroute | - | - | - | not rerouted (share 0.651) |
| script 0.064 um | 30.377 / 36.380 before a reroute | - | - | - | not rerouted (share 0.584) |
| tool, round 1 | 25.964 / 30.681 | +89.734 / +429.805 | +38.945 / +16.675 | 0 | **rejected** by the deck on its windows: 342 new markers classed as touching the change list, 336 V5.M6.AUX.2 at the V5 vias of rewired signal nets and 6 M5.S.5 edges of three short parallel runs between a rerouted net's new M5 and an unchanged neighbour's, with straps 48 to 114 nm away and part of none of them (known issue 42); every other rule of the round held it: 50.13% and 62.68% below the start, below the baseline, setup and hold above the start at both corners, no pin over a limit, 193 nets ripped and 195 rewired with no router violation after 6 passes, engine within 0.023%; 200 groups rolled back |
| tool, round 2 | 26.168 / 31.313 | +89.714 / +429.670 | +38.939 / +16.674 | 0 | **rejected** by the deck on 216 V5.M6.AUX.2 markers at rewired nets' V5 vias (known issue 42); every rule that the round judges but the deck held it: setup 0.034 ps under the start's at the fast corner, inside the band, hold above the start, no pin over a limit, 174 nets ripped and 175 rewired with no router violation after 6 passes, engine within 0.032%. Its VSS drop is 0.441 mV **above the baseline**, which a round's acceptance does not judge (known issue 47): with round 1's 200 groups banned, its plan left 92 hot spots above the target and ended at 31.266 mV by the engine. 149 groups rolled back |
| tool, round 3 | - | - | - | - | **open**: the run's last round began at 13:45 and had settled its pricing in three passes (5,071 / 227, 5,446 / 417 and 5,256 / 0 groups planned / dropped) and begun its reroute when this README was written |

The first start of its band and search was stopped for the memory after 35 minutes (known issue 29); the figures above are the second start's, whose pitches measured the same before their reroutes (`runs/new_layouts`). The baseline's setup WNS is 6.5 and 7.0 ps under the start's, which the owner's judgement allows and the tool's bars do not. Its replay of release 1.0's list is **open**: it needs the earlier full-size start as its origin (known issue 43).

What is met and what is open on the new layouts, from the runs of `runs/new_layouts` at the code of a795da5, which no later commit changes:

- Image pipeline: start, band and baseline measured, and the baseline signed off with every check passing. The tool's bars are **not met**: each of its three rounds reached a drop below the baseline and more than 52% and 59% below the start with setup and hold at or above the start's and no router violation, and each was rejected by the deck on markers that a probe shows to be the router's own but for two M5.S.5 edges between rerouted nets in round 1 (known issue 42), so the run handed back the start unchanged.
- Entropy coder: start, band and baseline measured, and the baseline signed off. The tool's bars are **not met**: each of its three rounds met every bar that the rounds judge but the deck's, whose rejection of all three is known issue 42, so the run handed back the start unchanged.
- Netlist drop: start, band and baseline measured (0.675 um, 26.868 / 30.872 mV). Its baseline is signed off with every check passing. The tool's bars are **open**: round 1 reached 25.964 / 30.681 mV, below the baseline and 50% and 63% below the start, with setup and hold above the start's and no router violation, and was rejected by the deck on V5.M6.AUX.2 markers and six M5.S.5 edges between a rerouted net and an unchanged one (known issue 42); round 2 ended 0.441 mV above the baseline on VSS, which the round does not judge (known issue 47), and was rejected by the deck on V5.M6.AUX.2 markers alone; its third and last round had begun its reroute when these figures were written. Its replay of release 1.0's list is **open** (known issue 43).
- Reduced block: CI's round is accepted (above).

Since release 2.0 (commits 6b49ecc to the head of this history; figures in `runs/third_release_checks`, `runs/layout_deck` and `runs/reduced_round`):

- The round judges max slew, capacitance and fanout pin by pin against the start with a band per limit from the noise band's reroutes, pricing reads the same pins, and every judged database's signoff gets its own open items. Met in the flow tests (CI's unit step); on the full-size image pipeline's start the timing step lists the same slew pins as signoff's `electrical` check. On the coder's earlier layout, its full-size run with the rule reached 17.323 and 22.395 mV with no pin over a limit and was then rejected at round 1 by the deck on 39 markers that are most likely misclassed (known issue 42), so it is **open** (`runs/third_release_checks`).
- The platform's KLayout deck runs from generated copies on the whole die or on a round's windows, with the black boxes' pins drawn in, and each round is judged by it on windows around its edits and rerouted nets. Met on the reduced block (whole die in 228 s; CI's round judged by it); **open** at full size for the whole die, where the single-threaded device rules had not finished after 2 h (known issue 6).
- The planner and replay keep via landings out of routing blockages and macro obstructions even inside their own net's metal (known issue 24), and the planner checks a strap's connections against each other (known issue 14).
- CI's reduced round rips and reroutes signal nets (16 on the earlier reduced layout, 1 on the new one) and is judged by every acceptance rule (known issue 33).
- `doily-flow` and `make install` run an owner's block from one configuration file, checked before any step (known issue 39); the make targets do not call it yet.
- **Open:** the whole-die deck figures of the three blocks' starts, pitches and results, the netlist drop's replay again under the blockage rule, replay with its reroute, an owner's drop limit, the outside-folder run and release 3.0 itself.

The test blocks' sources and settings match their digest files (`tests/cases/image_pipeline/FROZEN.sha256`, `tests/cases/entropy_coder/FROZEN.sha256`, `tests/cases/image_pipeline_filter/FROZEN.sha256`), each written again for the new layouts before the tool first ran on them.

### Other requirements

| requirement | state |
|---|---|
| engine: conductance matrix and own PCG with a matrix-coarsened V-cycle, Galerkin coarse operator, symmetric Gauss-Seidel and sparse Cholesky, residual 1e-10, load balance within one part per million | met: `make test-unit`, 169 passed and 2 failed at 056ab87 (listed misses, known issues 12 and 26), including the reference's 5 x 5 example (8.25 mV exact, 7.07 mV one pass, 0.2 A) |
| via resistance by cut class | met: the stock M5 to M6 via counts 16 cuts (0.74 ohm), unit tests |
| grid layer export, checked apply to a copy, bad inputs leave the database untouched | met: `make test-grid`, 10 passed on the reduced block |
| one round on the reduced block in CI, with pricing, held reroute, extraction at three corners, timing at two, acceptance | met: CI's round plans to the owner's script at 2.7 um and may strap M4, and is accepted with the electrical rule and the deck on its windows. On the reduced block laid out again after the reset mend it rips 1 signal net, gives 1,902 new deck markers (1,900 vias under wider straps, 2 on the rerouted net, none failing), and takes VDD from 30.01 to 11.51 mV and VSS from 29.83 to 12.56 mV with setup and hold at the start's (`runs/reset_mend`, a trial clone of 11805db with the engine of 056ab87); on the earlier layout it ripped 16 nets (`runs/reduced_round`, a41762f) |
| replay of a list on a changed block (trimming, cascade, keep rule, technology by its inputs) | met: seven engine tests written from the specification; release 1.0's reduced list replayed whole on the start it was made on (48 of 48 rows, in CI up to d5489c7; the reduced block has since been laid out again, known issue 43); at full size release 1.0's list replayed on the netlist drop (above) |
| supply shapes after each reroute | met: every reroute that rips a net compares the result's supply shapes with the applied database's (`flow/supply_check.tcl`), seen to fail on a strap removed, a via moved, a doubled strap, a lost net and a changed net type (`tests/flow/supply_check_tests.tcl`, in CI) |
| one release target a block, steps side by side, stale steps rerun by digest | met on stand-in steps (`make test-flow`, including a changed rules table rerunning the baseline, seen to fail before the change, and a changed replayed list rerunning the replay and the run); at full size `make release-full` ran from a clean clone at release 1.0 (`runs/release`) and `make release-coder` from a clean clone of 4e466a3 to its summary, all 31 figures equal (`runs/entropy_coder_release_clean`); and `make release-filter` from a clean clone of 0771b01 to its summary, 23 of 31 figures equal at first and all 31 once the README gave the release's own result (`runs/image_pipeline_filter_release_clean`) |
| planted faults, one in the constraints | met: four faults (two in the engine, one in the grid layer, one in the SDC), each caught in CI |
| CI within its budget | met on earlier clones; **open** for the current code, whose clean clones passed in 43.4 minutes (a98e554) and 44.7 minutes (4b04f44, the code of every later commit) beside full-size runs, with its time alone not measured. On this machine a clean clone of 0771b01 passed in 13.8 minutes beside two full-size stock flows; on the machine before it clean clones of e9f94a1 and 4e466a3 passed in 31.5 and 35.5 minutes beside three full-size stock flows; on the one before that in 15.2 to 20.3 minutes beside full-size runs (`runs/ci_budget` has an older machine's step table, 23.1 minutes) |
| noise band above zero | met where measured: on the new layouts the image pipeline 0.486 / 0.087 ps, the coder 0.041 / 0.109 ps, the drop 0.617 / 10.731 ps and the reduced block 0.135 ps at the slow corner (recorded for its start's digest), each from three reroutes (650 nets at full size) under the pass rule; on the earlier layouts image pipeline 0.209 / 0.711 ps, coder 1.328 / 0.050 ps, drop 0.516 / 0.489 ps |
| the user guide's netlist-drop procedure followed as a new user | met on the reduced block with a netlist change of its own (`runs/user_guide_netlist_drop`); the limits it found are known issue 30 |

Start figures of the reduced image pipeline laid out again after the reset mend (signoff at a98e554, `build/signoff-start-reduced`): every check passes; setup WNS +330.8 ps at the slow corner and +602.9 ps at the fast one with no TNS, hold WNS +38.7 and +16.3 ps with no violation, no router marker, 3,732 placed cells, 61.1% utilization, worst drop 30.0 mV (4.29%).

### Release figures

Each block's release target ends with a table of its run's figures set against the figures below (specification, Release runs); a label is the summary's own, and a figure that the README does not give reads "not given" there. No release target has run on the layouts of the reset mend (known issue 43). The tables give the figures of the runs of `runs/new_layouts`, made by the same steps one target at a time, which a release run must give again; the earlier layouts' tables are in `runs/earlier_layouts`.

The image pipeline's (its release takes the pitches 0.675 and 2.7 um):

| figure | `make release-full` |
|---|---|
| start drop VDD (mV) | 52.312 |
| start drop VSS (mV) | 82.198 |
| start setup WNS slow (ps) | 82.6815 |
| start setup WNS fast (ps) | 526.989 |
| start hold WNS slow (ps) | 38.8063 |
| start hold WNS fast (ps) | 16.6263 |
| noise band setup WNS slow (ps) | 0.486278 |
| noise band setup WNS fast (ps) | 0.0872635 |
| baseline pitch (um) | 0.675 |
| pitch 0.675 um: owner's verdict, drop VDD / VSS (mV) | pass, 25.798 / 34.334 |
| pitch 2.7 um: owner's verdict, drop VDD / VSS (mV) | pass, 39.077 / 47.885 |
| baseline drop VDD (mV) | 25.798 |
| baseline drop VSS (mV) | 34.334 |
| signoff start: checks not passed | ir |
| signoff baseline 0.675 um: checks not passed | none |

The entropy coder's:

| figure | `make release-coder` |
|---|---|
| start drop VDD (mV) | 41.446 |
| start drop VSS (mV) | 52.432 |
| start setup WNS slow (ps) | 76.655 |
| start setup WNS fast (ps) | 242.061 |
| start hold WNS slow (ps) | 38.7401 |
| start hold WNS fast (ps) | 11.272 |
| noise band setup WNS slow (ps) | 0.0408562 |
| noise band setup WNS fast (ps) | 0.108968 |
| baseline pitch (um) | 0.675 |
| pitch 0.064 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 22.187 / 28.291 |
| pitch 0.16875 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 24.328 / 30.259 |
| pitch 0.3375 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 26.969 / 34.799 |
| pitch 0.675 um: owner's verdict, drop VDD / VSS (mV) | pass, 17.947 / 21.804 |
| pitch 1.35 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 18.964 / 20.312 |
| pitch 2.7 um: owner's verdict, drop VDD / VSS (mV) | pass, 22.405 / 28.177 |
| baseline drop VDD (mV) | 17.947 |
| baseline drop VSS (mV) | 21.804 |
| signoff start: checks not passed | ir |
| signoff baseline 0.675 um: checks not passed | none |

The netlist drop's, of its start, band and baseline; its replay and run are open (known issue 43):

| figure | `make release-filter` |
|---|---|
| start drop VDD (mV) | 52.062 |
| start drop VSS (mV) | 82.221 |
| start setup WNS slow (ps) | 89.5645 |
| start setup WNS fast (ps) | 429.704 |
| start hold WNS slow (ps) | 38.9121 |
| start hold WNS fast (ps) | 16.6714 |
| noise band setup WNS slow (ps) | 0.617395 |
| noise band setup WNS fast (ps) | 10.7311 |
| baseline pitch (um) | 0.675 |
| pitch 0.064 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 30.377 / 36.380 |
| pitch 0.16875 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 33.894 / 41.327 |
| pitch 0.3375 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 38.047 / 49.028 |
| pitch 0.675 um: owner's verdict, drop VDD / VSS (mV) | pass, 26.868 / 30.872 |
| pitch 1.35 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 31.293 / 34.421 |
| pitch 2.7 um: owner's verdict, drop VDD / VSS (mV) | pass, 39.082 / 45.519 |
| baseline drop VDD (mV) | 26.868 |
| baseline drop VSS (mV) | 30.872 |
| signoff start: checks not passed | ir |
| signoff baseline 0.675 um: checks not passed | none |

## Known issues

Current limits of release 2.0, each with what it means for a block owner. How earlier misses were found and fixed is in the run records; the list as it stood before this release is kept in `runs/second_release/known_issues_before_2.0.md`.

Bars and evidence

1. The round judges max slew, max capacitance and max fanout at the slow and fast corners pin by pin against the start, with a band per limit from the noise band's reroutes, and pricing reads the same pins on the priced parasitics; signoff's `electrical` check also judges the typical corner, which the rounds do not time (the image pipeline's start has 3 slew pins over the limit there). Pricing lets no pin that already failed rise at all, stricter than the round's band. A failing pin on a clock net puts the whole clock net into the rollback and the critical list, not only the nearest groups. The baseline's owner judgement records each pitch's electrical verdict and does not use it: the coder's 0.675 um pitch fails signoff's `electrical` on three FF slew pins at 0.3201 ns (limit 0.32) and stays the baseline, the stricter target for the tool. The timer's full limit report marks pins that its violators report passes (54 capacitance pins of the reduced block under a trial 5 fF limit); the flow follows the violators report, as signoff does, and asks for one limit a call, since asking for all three at once crashed openroad where no fanout limit is set. On the coder's full-size run with the rule no pin went over a limit, and its worst FF slew pin rose from 0.31725 to 0.31784 ns, under the 0.32 ns limit, which the rule passes whatever the band (`runs/third_release_checks`). Effect: a typical-corner slew miss shows only in signoff; near a failing pin pricing gives up more track than the round's rule needs.
2. Pricing times setup paths at the slow and fast corners; hold is judged only after the reroute, and the hold margin rests on a rerouted net losing coupling. The planning margin's 1% for a rise in currents is an estimate. Effect: a hold miss shows only in the round's measurement and costs a rollback.
3. The noise band is measured over the start and three reroutes of different net sets, since this detailed router gives the same wiring for the same nets whatever its thread count. A reroute under the pass rule can end short of zero violations; a round that ends so is rejected, while the band still counts it, since it judges slack alone. The noise band and the baseline pitches rip every marked net, so the band measures more reroute noise than a run with a critical list makes. Effect: the band is the spread of three reroutes, and a result within it at either corner is accepted.
4. In a run, a marked net within coupling reach of a net held critical is left in its start wiring unless the router's checker flags it against supply metal (348 of 585 on the image pipeline's list). Such a net then stands beside new metal at the spacing that the engine's rules allow, and the engine's deck-rule table lacks some rules (item 14). Effect: a fault that the router's tiled checker misses shows only in signoff's routing check of the result, which then fails the round.
5. Violations are compared with the start's by identity (layer, rule, box and sorted nets), so a violation whose box moves by a database unit counts as new. Router violations are judged by signoff's own routing check, 3 to 6 minutes on each full-size result. Effect: a round can be rolled back for a marker that only moved.
6. The whole-die deck runs the metal and via rules in 20 um tiles on several threads, but the device rules in one tile on one thread, because GATE.AUX.2 extends every gate by 1 mm and tiles then each read the whole die. The whole deck took 228 s on the reduced start; on the full-size image pipeline's start the device rules had not finished after 2 h 3 min and were stopped, and the deck's deep mode was slower than flat on the reduced start. So no block has whole-die figures yet, and signoff's sample of 40 of 196 windows stays the only full-size judge of the device rules. A round runs the deck from M1 up on windows around its edits and rerouted nets; at full size they cover about 97% of the die and take about 21 minutes on four threads (`runs/layout_deck`). Effect: an owner gets a whole-die judgement of the metal and via rules from each round, and of the device rules only on a small block.
7. Every reroute gives the rerouted nets new M1 pin-access vias (VIA12), so signoff's `[frozen]` check no longer holds M1. The signoff grid-layer check, the round's comparison of cells and supply wiring and the supply-shape check cover what the frozen M1 check covered, except an M1 supply row that the grid-layer check would accept.
8. The supply-shape check after each reroute compares the applied database's supply nets with the result's exactly, and it is not run where a reroute ripped no net (the result is then a copy). The replay check compares two applies of one list and does not see the router. Effect: none known; a check that stops the run for a flow fault rather than judging the list.
9. Signoff on a start, a result or a pitch runs in a working folder whose open items are written from that database's own failing pins (`flow/signoff_pending.py`), so a cleared pin leaves no stale row and a new failing pin fails. A pin that failed at the start gets a row even where it rose beyond the band; the round's judge fails such a pin on a handed-back result, but a baseline pitch is not held to that rule. The block fragments' own `signoff-start-<variant>` targets, which are frozen, still read the committed list. Effect: on a baseline pitch a worsened start pin shows only in the pitch's electrical verdict.
10. The keep rule and the bulk stage were tuned on the image pipeline's first full-size start. The rebuilt start gives the same figures to the last digit, but its byte identity with that first start is not shown, since the first digest was not recorded. The entropy coder and the netlist drop were frozen with their starts, bands and baselines before the tool ran on them, and nothing was changed for them. Effect: none known; the tool's figures on the two blocks it was not tuned on are the evidence of its generality.

Engine and model

11. The engine reproduces the flow's analysis's node merging, which moves nodes by up to half a node pitch (0.18 um on M1 and M2); a model with the real via positions read 4.5% higher on gcd. The analysis drops stripe segments beside off-centre V4 vias on SRAM pins; there the engine reads instances near the SRAM top edges up to 17 mV (7%) below it, and off-centre nodes of the stock grid are not modelled. Effect: the engine agrees with the flow's analysis (within 0.15% on every full-size start, pitch and result measured), not with a finer model.
12. The engine puts its filler nodes on a net's top layer, as the flow's analysis does, so an M7 strap takes the fillers off the M6 pins and feeds each pin at its centre alone; one command test written from the specification fails for it (an M7 strap raises a test mesh's load-weighted drop from 0.194173 to 0.195074 mW, listed in `tests/known_misses.tsv`). Effect: added M7 metal can raise the drop locally, which the analysis does too.
13. Solver limits: links of 2 milliohm or less are merged before the solve (at most 0.25 uV on the worst drop; a chain of such links is not handled); the 1e-10 residual can lie below the rounding floor for a very large mesh fed from one pad (a 1000 x 1000 mesh stalls at 1.25e-9, and the solve stops as not converged); warm starts save little, because the hierarchy is rebuilt for each confirming solve; the Gauss-Seidel smoother is serial; interpolation rows keep at most four weights on coarse levels. Effect: run time, and a failure rather than a wrong figure on a grid beyond these limits.
14. The deck-rule table covers width, spacing, end and tip spacing, cut spacing and enclosure; notch and minimum-run rules (M*.S.4, M*.S.5), MINSIZE, end-of-line keep-out and corner spacing are not checked, and the tip rule is stricter than the deck. Each new V5 adds one V5.M6.AUX.2 deck marker, a rule that every stock V5 breaks and that signoff counts as stock. The technology export has no record for corner spacing, end-of-line keep-out or via generate rules, loses the type of an enclosure rule, and stops on TWOWIDTHS tables. Effect: the router or signoff catches what the table misses, at the cost of a rollback; another kit's deck needs its rows checked. The deck found V4 and V6 bar cuts of one strap closer than V4.S.1-2-3 and V6.S.1-2-3 allow on CI's round, because the finder checked each connection alone; it now checks a strap's connections together and leaves one out, the first along the strap rather than the better conductor, and the baseline policy still refuses such a strap whole. V7 has no row in the table, V2 and V3's corner rules S.2 and S.4 are checked as S.3's stricter 30 nm, and replay drops a group with two clashing vias whole rather than trimming one.
15. Rail stacks are made only under M5 straps; M6 and M7 straps join the layers directly above and below, and strap pieces are cut at about 12 um. The planner keeps every edit a micron clear of the supply pin boxes, gives a split crossing via an odd cut count, and keeps no batch that leaves a new node off a wire's centre lines, so a 0.544 um M6 strap over a 0.12 um stripe gets one V5 bar (0.74 ohm) where two would fit. Effect: some free track near bumps and stripes goes unused.
16. The keep rule lets an instance above the target rise by up to 5% of the served hot spot's gain, and one already given up on by up to 1% of the gain and never above the net's worst drop; its screen against rises at given-up instances is first order, and a hot spot can stay unfixed (`runs/keep_given_up_case`). Each kept group's gain in the change list is its share, by first-order estimate, of its batch's confirmed gain. Effect: the drop map can rise slightly away from the worst spot, and the gains in a list are estimates.
17. One typical voltage serves every power net; `analyze_power_grid -corner` needs the supply set for that corner, or its currents come out 11% high. The workload run simulates every threshold flavour with its RVT cell model and the project's own flip-flop models. The kit's SRAMs have no real power data: their drop is judged with the currents that their views give, and signoff calls power and drop estimates for them. Effect: the drop near the SRAM macros of all three test blocks is an estimate.
18. The block's share of the supply drop (2.3%, 16.1 mV) is stated, not judged; a stock grid ending on M6 drops well above it.

Timing pricing

19. Pricing holds every signal net of a failing path critical in the plans that follow, matched to the export's names by text (a name that the export lacks is counted as `critical_unknown` and left out). Its reach is the extractor's context, five levels over and under and ten tracks beside, ignoring shielding by wires between, so it keeps more metal away than the extractor would load; the same-layer ten tracks rest on the extractor's documented context, not on a measurement. Nets made critical by a failed round get the same-layer keep-out alone in the next round. A round stops after twelve pricing passes. Effect: near a critical path the tool uses less track than it could.
20. Pricing reads the nets that the timer lists for a failing path. For a path launched by a register they include its launching clock tree, but not the capturing register's clock tree, and not the clock tree of a register pin that an input delay is timed against (`set_input_delay -reference_pin`). Pricing reads the latter only when a pass drops nothing on the failing paths' own nets and a corner stays priced below the start: the loaded nets of that tree then lose their nearest groups and are watched, and the watch acts only while a corner is priced below the start. The capturing clock tree of a setup path is not read in pricing, and hold is not priced (item 2); after a rejected round the acceptance check reads both kinds and rolls back the groups nearest to the loaded clock nets. On the netlist drop this took four pricing passes and one round (`runs/image_pipeline_filter_drop`); on the image pipeline and the coder it is not reached. Three checks of the clock-tree pricing test, written for the pricing that held clock trees critical, fail and are listed in `tests/known_misses.tsv`. The gate is the start's setup WNS to the last digit (the drop's third pass was priced 0.0016 ps below it and dropped 50 groups), and a clock net that spans the die can lose groups far from the wires that load it. Effect: on a block whose ports are timed against register clock pins the tool gives up some track near clock nets in the passes where pricing is below the start; a loss through a capturing clock tree costs a rejected round.
21. The nets file gives each net's worst slack over the three corners, not setup at slow and hold at fast, since the timer has no per-corner pin slack in Tcl. The sensitivity of delay to coupling is 0.123 fF/um at minimum spacing and 9.6 ps/fF for AOI211x1 at the slow corner, so one 10.8 um strap costs about 13 ps; nets driven by FAx1 (30 ps/fF) are protected by pricing alone. The flow's timing step counts hold endpoints from path searches that leave out paths under `set_min_delay`; the test blocks' constraints have none.

Replay

22. `doily replay` judges survivors in runs of consecutive groups of one net that named the same hot spot in the old list, split in halves down to single groups where a run fails, not strictly one group at a time. A group that lowers no instance of the new block is dropped (`no_gain`), `--layers` has no effect on replay, and a failing via stack is removed whole with its first failure's reason on every row. Effect: a replay keeps slightly fewer rows than a group-by-group judgement might.
23. A release 1.0 list is replayed with `--origin`, an export of the database it was made on, so that database must exist or be rebuilt byte for byte; the netlist drop's release therefore builds and measures the image pipeline's start too. The image pipeline's stock flow has given its start byte for byte in every rebuild, while the drop's gave two digests from the same inputs (6dd92001 and eff88838) with the same figures to the last digit; whether their layouts differ was not checked. Effect: a list made on a block whose stock flow is not byte-repeatable must be replayed against an export of the database it was made on, kept by the owner, not against a rebuild. The technology inputs digest takes the technology LEF as openroad prints it, so an openroad update that prints it differently refuses every older list.
24. The planner and replay hold a via landing that lies inside its own net's metal to routing blockages and macro obstructions, with the edit check's spacing, so a landing beside a blockage is refused as well as one under it; replay removes such a connection with the reason `under_blockage`. Release 1.0's full-size list holds 14 V5 landings under the image pipeline's M6 blockage, which a replay now removes; the netlist drop's replay of that list was not run again. The baseline policy keeps such landings, as the owner's script was recorded. Effect: a list made before this rule loses these connections on replay, and the drop's replay figures above predate it.
25. The tool has no mode that replays a list on a fresh copy and reroutes it; `make replay-<variant>` compares the applied copy with the run's database before the reroute, and the owner reroutes the ripped nets in their own flow.

Baseline

26. The owner's script places no M6 strap below a pitch of about 0.46 um, since the only M6 width that then fits between neighbouring lines has no legal V5 landing (one engine test fails for it, listed in `tests/known_misses.tsv`). Its lines start from VDD's stock stripe, so at 2.7 um every other VDD line falls on a stock VDD stripe and is not drawn, and VSS gets more new metal than VDD. The baseline policy keeps clear of clock-flagged shapes, although the owner's script has no timing rule. Effect: the baseline at the finest pitches is weaker than an owner's script with its own M6 width would be.
27. The baseline search's stop rule assumes that a pitch's share of the start after its reroute is no lower than before it; on the two blocks where it ran at full size the rerouted pitches agreed to within 0.01 of their share, but nothing enforces it. The image pipeline's pitches other than 0.675 and 2.7 um were judged under the earlier three-pass reroute, not the pass rule (`runs/image_pipeline_baseline`); only 0.675 um's verdict sets its baseline.

Flow and targets

28. A release step's record holds the checkout's files only: the tools and the kit are not recorded, so a tool update runs no step again. The records are coarse (every round step reads all of `flow/`, the engine and the grid layer), so some changes rerun steps that they do not affect. The release targets' tests run make with its steps replaced, so a recipe line that does real work without calling make would not be seen.
29. Full-size reroutes take 13 to 16 GB each, and runs side by side share two router slots on the machine (`ROUND_SLOTS`); the band's three reroutes at once need about 42 GB of the machine's 47. Runs wait in the slots for each other: the coder's run at release 1.0's code waited 35 minutes behind the drop's noise reroutes, and with the bands and baselines of two blocks side by side the coder's four-thread noise reroute waited 2 h 44 min from its plan to the end of its prepare step, 12 minutes of it held back so that the image pipeline's steps took the slots first (`runs/new_layouts`). Each run process holds 1.1 to 1.8 GB for its index of the export's shapes, and the slots count router steps only. With the three blocks' bands and baseline searches started together (the drop given a router slot of its own, so three router steps at once beside fifteen run processes), the kernel ran out of memory and killed four reroutes in their routing step, 10 to 15 GB each; the drop was stopped and the killed reroutes were run again (`runs/new_layouts`). In the tool runs' second start, with the drop's band beside them, a memory watch outside the flow held the drop's six-thread noise reroute at 6 GB free (04:26) while it held one of the two slots and the drop's four-thread reroute held the other, and it was let go by hand at 04:44; the image pipeline's round-1 reroute waited for a slot from 04:39 until about 05:09, when that reroute ended; held or not, a reroute keeps its slot. No process was killed in that start (`runs/new_layouts`). Effect: the slots keep two routers from running the machine out of memory, not the run processes around them; side by side, the bands and searches of more than two full-size blocks do not fit in 47 GB, and a slot held by a lower-priority block's reroute delays the others by the length of that reroute.
30. The targets that call make again (`start-measure-`, `noise-`, `baseline-`, `judge-start-`, `release-<variant>`) read the repository's Makefile without an owner's fragment given by `-f`, so an owner outside the repository asks for the summary files by path and cannot run the baseline search or a release from an outside fragment. `run-<variant>` and the other run targets depend on the phony `start-*` and `workload-*` targets, so in a second checkout that shares the stage databases they must be called with `ROUND_PREREQUISITES_<variant>=`. Stage databases are kept under `build/orfs/`, and editing any file of a block's flow folder clears the runs from the floorplan on.
31. `make signoff-start-<variant>` exits non-zero on the start's expected drop failure; `make judge-start-<variant>` passes such a start when only `ir` and the pending list's items fail.
32. `doily tracks` does not apply rules that depend on where a strap ends (9 of 2,636 pieces of the reduced start failed the deck's tip spacing), does not ask whether vias can join a strap, and its tests use only the test technology. `doily plan` and `doily replay` run on one thread unless `--threads` is given. After a failed apply that had begun creating shapes, via definitions stay in the session's memory. The handed-back database is an absolute symbolic link into the run folder, and the drop-map pictures have no colour legend.

Tests and CI

33. CI's round plans to the owner's script at its coarsest pitch (2.7 um), measured on the start before any reroute, and may strap M4, because the reduced block keeps nearly all of its signal wiring below M5; planned to 80% of its start on M5 to M7 it ripped no net. It rips 16 nets, is judged by every acceptance rule (electrical limits and the deck on its windows included) and is accepted, but no full-size round straps M4, and the round ends above the script's drop (VDD 15.15 against 14.12 mV, VSS 19.67 against 15.18 mV: one SRAM hot spot a net has no free track), which a round does not judge. `make test-rounds` (outside CI, about 40 minutes) has a held-net check that was vacuous, because no legal edit made the router rip a signal net. The reduced band is read from a file keyed by the start's sha256 alone, so after a change to the reroute, extraction or timing steps `make noise-record-reduced` must be run again by hand. Rule tests use the test technology's values; critical and clock keep-outs, the deck-rule file, `--banned` and `--initial` have no unit test (`--initial` ran at full size on the netlist drop). The baseline policy's tests have no rails. The planted-fault draw skips deleting declarations. The grid tests read the stock flow's single SPEF for all three corners.
34. The reduced block's slow-corner slack is 24% of its period, outside the 5% to 10% window, and the `ir` check of its start fails (VSS 5.06% against 5%), which is the tool's starting point. CI's time depends on the machine and its load; no breakdown by step was measured on this machine.

Test blocks

35. The entropy coder has 36,338 placed cells on its new layout (42,484 before the reset mend, whose asynchronous resets each took a tie cell) against the requirements' estimate of about 24,000: its 256-entry histogram holds 4,096 counter flops. It was neither padded nor cut, so its grid carries about 1.8 times the load the estimate implies. Its period (800 ps) puts its slow-corner slack inside the 5% to 10% window only because repair stops short of its 100 ps margin; a rebuild whose repair reaches further can land above 10% (the 950 ps run read 11.4%).
36. The netlist drop fills the fixed core to 66.8% on its new floorplan (67.0% before), about 3 points under the floorplan check's limit. Its floorplan check compares the rows and each net's supply shapes by a digest of their sorted lists, so a difference there names the group, not the shape. The drop's workload has 12 frames against the image pipeline's 9, so the two starts' drops are not from the same activity.
37. The benches change settings between frames (the image pipeline and its drop) or check the table-write boundary only where the output has run free for 16 cycles (31 of the coder's 39 writes); the coder's 32-bit totals are not run to their wrap and its histogram is read only when idle; no bench runs four-state.
43. On the layouts of the reset mend the three full-size blocks' bands and baseline searches are measured, and the baseline pitches signed off (Status), but no release target has run on them: the targets' step records were not written for the starts, which were built by `make start-<variant>`, so `make release-<variant>` would build every start again, and the README's release figures are those of the runs one target at a time (`runs/new_layouts`). In the tool runs on them, the coder's run handed back its start after three rounds rejected by the deck (item 42), the image pipeline's likewise after three, and the netlist drop's had two rounds rejected the same way and its third under way when this was written (Status); none has reached a replay or a signoff on a result. Release 1.0's lists were made on the earlier layouts: the reduced one replays whole only on the reduced start it was made on, so `make replay-release1-reduced` holds at d5489c7 and CI no longer runs it, and the drop's replay of the full-size list needs the earlier full-size start as its origin (`make release1-list-full` builds it at release 1.0's code), which was not rebuilt. The drop's run on its new layout therefore starts with no replayed list (`ROUND_REPLAY_LIST_filter=`) until that origin exists, and plans to its baseline like the other blocks' runs. Effect: on the layouts that the blocks now have, the tool's bars are shown only where its run is given in Status.
44. The reset check (`make reset-check`) is structural: it lists every register or macro pin reached through logic from an asynchronously cleared flop, including paths that can never carry a change, and it does not look at a flop's own reset, set or load pins or at the AND of two raw resets before a synchronizer. It reads Yosys's own synthesis without ABC, not the flow's netlist, and its allowlist names flops as yosys-slang names them. The order of flags and pointers at the crossings rests on the flags' width and the clock periods (the manuals' Clock-domain crossings), which no bench or proof checks with delays. The coder's bench does not fail when the processing side's freeze after a processing reset is removed, because at 800 and 2,500 ps no access made inside that reset can answer before the bus side's reset. The image pipeline's bench checks the ports in reset from the fourth edge (the manual's bound with a metastable capture), one later than the RTL gives, and does not check them after the release; its probes of the FIFO exist only in RTL runs, so on a netlist a beat taken in a reset's first edges would count as unexpected.
45. The manual of the entropy coder calls its processing period "a starting value that the flow settings tune", while the SDC and every figure use 800 ps.
46. CI's supply-shape test takes a round's applied database to be its last priced copy by folder name, so a folder left by an earlier run of the round in the same build folder would be compared instead (seen once on a reused trial folder, never on a clean clone).
47. A round's acceptance does not judge the drop bars (Rounds and acceptance in the specification): the drop at least 20% below the start and no higher than the baseline is judged by signoff's `ir` check on a handed-back result only against its own percentage limit, and otherwise read off the run's summary. The planner hands back a list that leaves hot spots above the target when it finds no more gain, and pricing and the reroute go on with it. The drop's round 2 on its new layout planned, with round 1's 200 groups banned, to 31.266 mV on VSS with 92 hot spots left, and measured 31.313 mV, 0.441 mV above the baseline's 30.872 mV; the deck rejected it (item 42), but had the deck passed, the round would have been accepted and handed back above the baseline (`runs/new_layouts`). Effect: a run can hand back a result that misses the baseline bar, and the owner must read its drops against the baseline.

Deck and driver

38. The deck's comparison discards only markers inside a single black-box pin shape on its own layer, stricter than signoff, which discards those inside the bounding box of an instance's pins. It joins touching pieces of one rule that a tile edge cut, which can merge two markers of that rule that touch. The via-width exemption covers any via of the list whose metal above reaches beyond its cut array, because on V5 the deck measures along M6, and a marker counts as touching a shape of the list within 136 nm on M1 to M7 and 1 um on M8 and M9, which puts more markers in the failing change-list class. A round with no edit and no ripped net runs no deck. Effect: a marker can be classed more strictly than signoff would, never dropped unreported.
39. `doily-flow` runs the start, the band, the baseline search, a run, a replay and a summary of an owner's block from one configuration file, but the make targets do not call it yet, so there are two paths; it keeps no step records and runs every step again; it refuses a power report as the activity, since the export reads a VCD only; its stock-flow keys are only checked, so it streams no result's GDS and runs no signoff; it finds Liberty cells by a text match, takes a database with any signal wiring as routed, reads a `#` after values as a value, and leaves its steps running if it is killed. Only `check` and `start` were shown to read nothing of a checkout. Effect: an owner outside the repository gets the rounds' figures but must stream and sign off the result in their own flow.
40. On the machine that runs the project now, the image pipeline's run at release 2.0's code, from a start, band and baseline equal to the records to the last digit, gave another list than release 1.0's (29,157 lines against 29,177) and VDD 25.093 and VSS 29.861 mV against 25.092 and 29.891, every bar still met (`runs/third_release_checks`). The cause, in planning or pricing, was not looked into. Effect: a list is not yet shown to be the same on every machine, so a replay check must use the run's own list, as it does.
41. The deck on the windows of the rebuilt 0.675 um pitches fails on both blocks: 1,017 V5.M6.AUX.2 and 14 M5.S.5 markers touching the script's list on the image pipeline, 11 V5.M6.AUX.2 and one M4.S.3 on the coder, which signoff's sampled `drc` passed. Whether the V5.M6.AUX.2 markers at signal vias beside new straps are faults or a case that the class test misses was not looked into, and the baseline search does not run the deck, so both blocks keep their baseline. Effect: the owner's script at 0.675 um is not shown clean by the whole metal deck.
42. The deck's comparison classes a new marker as touching the change list, and fails it, when a list shape lies within 136 nm of it, before it asks whether the marker lies on a rerouted net's own shapes. A via-width marker (V5.M6.AUX.2) on a rewired signal net's V5 beside a new strap therefore fails the round although it depends on that via and its own M6 alone, and so does a short-run spacing marker (M5.S.5) whose two edges are both signal wiring with a strap nearby. On the coder's earlier layout its full-size round 1 was rejected on 39 such markers (`runs/third_release_checks`). On the new layouts every full-size round that reached the deck was rejected on them alone: the coder's three rounds on 49, 18 and 12 V5.M6.AUX.2 markers, so that its run handed back the start unchanged; the image pipeline's three rounds on 296, 48 and 41 V5.M6.AUX.2 markers, so that its run handed back the start too, round 1 also on the two edges of a 1 nm M5.S.5 parallel run between two rerouted nets; and the drop's round 1 on 336 V5.M6.AUX.2 markers and the six edges of three M5.S.5 runs of 1 to 26 nm between a rerouted net's new M5 and an unchanged neighbour's, round 2 on 216 V5.M6.AUX.2 markers (Status, `runs/new_layouts`). A probe outside the flow (`runs/new_layouts/reach_probe.py`), the flow's comparison with a reach of zero for the rules that mark a cut against its own metal, classes every V5.M6.AUX.2 marker of these rounds as the rerouted nets' own, so that the coder's three rounds, the image pipeline's rounds 2 and 3 and the drop's round 2 pass the deck; it leaves the image pipeline's round 1 with its two M5.S.5 edges and the drop's round 1 with its six, whose nearest list shapes lie 48 to 114 nm from the edges and form none of them. The fix was not made, nor its test: a reach of zero for those cut rules, and for an edge-pair rule such as M5.S.5 a test of whether an edge lies on a list shape rather than near one. A class for markers whose edges all lie on rerouted nets, as this item said before the drop's run, would not cover the drop's markers, one edge of each being an unchanged net's. Effect: at full size the rounds are rolled back for the router's own markers, each costing a round and some track, and on the new layouts no full-size run of the tool has had a round accepted.
