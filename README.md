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

**The test blocks were laid out again.** Their RTL changed at 913f054 so that every reset reaches its domain's logic only at a clock edge and the two sides of each crossing are reset by flags (the test blocks' manuals, Clocks and resets), and the FIFO write pointer's bound became 1,250 ps. The three blocks and the reduced block were then laid out again from that RTL by the same flow settings, and their frozen digests were written again (675b6e2, a98e554) before any tool run on them. Every block table below, and every run record up to d5489c7, comes from the layouts of the RTL before that change: those figures stand as the record of those runs and no longer describe the blocks. On the new layouts, from commit a98e554 (`runs/reset_mend`):

| block | placed cells | drop VDD / VSS (mV) | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | signoff on the start |
|---|---|---|---|---|---|
| image pipeline | 48,410 | 52.312 / 82.198 (was 51.686 / 81.340) | +82.682 / +526.989 | +38.806 / +16.626 | every check but `ir` passes (52.3 mV, 7.48%; 82.2 mV, 11.75%); no pin over the slew limit, so the pending slew row was removed |
| entropy coder | 36,338 | 41.446 / 52.432 (was 42.432 / 53.815) | +76.655 / +242.061 | +38.740 / +11.272 | every check but `ir` passes (41.4 mV, 5.92%; 52.3 mV, 7.47%), no electrical pin pending |
| netlist drop | 54,694 | 52.062 / 82.221 (was 52.561 / 81.940) | +89.564 / +429.704 | +38.912 / +16.671 | every check but `ir` passes (52.1 mV, 7.44%; 82.3 mV, 11.76%); 66.8% utilization on the floorplan generated again from the new image pipeline's |
| reduced image pipeline (CI) | 3,732 | 30.006 / 29.828 | +330.871 / +602.516 | +38.692 / +16.344 | every check passes, `ir` included |

Drops by the flow's analysis and slacks by the rounds' own timing (`make start-measure-<variant>`); signoff `--only timing,layout,decks,logic`. The noise bands, baselines and tool runs of the three full-size blocks on the new layouts are **open** (known issue 43); the image pipeline's band had one of its three reroutes at landing (`runs/reset_mend`). CI's reduced round runs on the new reduced block: its band was measured again (0.135 ps at the slow corner) and its round is accepted (VDD 30.01 to 11.51 mV, VSS 29.83 to 12.56 mV, setup and hold at the start's, 1 net ripped, 1,902 new deck markers of which 1,900 are vias under wider straps and none fails), after the engine learnt the deck's minimum parallel run on neighbouring tracks (056ab87), whose absence the new layout exposed.

Since release 2.0 (commits 6b49ecc to the head of this history; figures in `runs/third_release_checks`, `runs/layout_deck` and `runs/reduced_round`):

- The round judges max slew, capacitance and fanout pin by pin against the start with a band per limit from the noise band's reroutes, pricing reads the same pins, and every judged database's signoff gets its own open items. Met in the flow tests (CI's unit step); on the full-size image pipeline's start the timing step lists the same slew pins as signoff's `electrical` check. The coder's full-size run with the rule reached 17.323 and 22.395 mV with no pin over a limit and was then rejected at round 1 by the deck on 39 markers that are most likely misclassed (known issue 42), so it is **open** (`runs/third_release_checks`).
- The platform's KLayout deck runs from generated copies on the whole die or on a round's windows, with the black boxes' pins drawn in, and each round is judged by it on windows around its edits and rerouted nets. Met on the reduced block (whole die in 228 s; CI's round judged by it); **open** at full size for the whole die, where the single-threaded device rules had not finished after 2 h (known issue 6).
- The planner and replay keep via landings out of routing blockages and macro obstructions even inside their own net's metal (known issue 24), and the planner checks a strap's connections against each other (known issue 14).
- CI's reduced round rips and reroutes 16 signal nets and is judged by every acceptance rule (known issue 33).
- `doily-flow` and `make install` run an owner's block from one configuration file, checked before any step (known issue 39); the make targets do not call it yet.
- **Open:** the whole-die deck figures of the three blocks' starts, pitches and results, the netlist drop's replay again under the blockage rule, replay with its reroute, an owner's drop limit, the outside-folder run and release 3.0 itself.


The commits 21b0b87, e366d54, 4ffe22d, 280b01c, dd32931 and 5c10654 that the run records name were made on a machine that was replaced before they were pushed, so they are not in this history. Their files came back with the checkout: the release's code landed as e9f94a1, with the files of 5c10654 (engine, grid layer and flow those of 21b0b87, on which the image pipeline's, the coder's and the drop's runs were made); the records and this README landed after it. 280b01c and dd32931, the clock-tree pricing that was tried and taken out again, are described in the run records only.

- the code of the release: d0a644b, whose engine and grid layer are those of 21b0b87 and whose flow adds to 4e466a3 the drop's fourth fix, 5da6727: pricing reads the clock load of failing paths that their own nets do not explain, and watches the loaded clock nets only while a corner is priced below the start (`runs/image_pipeline_filter_drop`), and release targets that record a failing signoff's verdict (01292d6, d0a644b). 4e466a3 added the clock-load rollback after a rejected round. The image pipeline's and the coder's pricing reach neither change, since each is accepted at round 1 with its second pricing pass above the start at both corners; the image pipeline's run was made again at 4e466a3 with release 1.0's database byte for byte and again at 5da6727 with the same database (`runs/image_pipeline_final`), and the coder's release ran at 4e466a3. Commits 280b01c and dd32931 tried a pricing of clock trees after the netlist drop's first run missed, and 5c10654 took it out again (`runs/image_pipeline_filter_drop`, `runs/image_pipeline_final`);
- the image pipeline from its start, band and baseline at 21b0b87, 4e466a3 and 5da6727 (`runs/image_pipeline_final`), set against release 1.0's run (`runs/release`, `runs/release1_full_list`), and its unsettled run with the tried pricing;
- the entropy coder's start, band and baseline from 7b5647f to 9787e9f (`runs/entropy_coder_start`), the tool at release 1.0's code 31994a1 (`runs/entropy_coder_release1`), at 21b0b87 and at dd32931 (`runs/entropy_coder_final`), its release from a clean clone to its band at e366d54 on the earlier machine, and again from a clean clone of 4e466a3 on this one, where `make release-coder` reached its summary with every step at 4e466a3 and all 31 of this README's coder figures equal (`runs/entropy_coder_release_clean`);
- the netlist drop's start from 5c0a31e (`runs/image_pipeline_filter_start`), its band, replay, baseline and first run at 21b0b87, its second run with the tried pricing of dd32931, its third at 4e466a3 and its fourth at 5da6727 (`runs/image_pipeline_filter_drop`), and its release target run to its summary from a clean clone of 0771b01 (the code of d0a644b) with an empty build folder, on the machine that replaced the earlier one, which measured its own start, band, replay, baseline and result (`runs/image_pipeline_filter_release_clean`);
- CI on clean clones (`bash .ci/run`, with an empty home): a41762f, with the reduced round that reroutes, passed in 24.8 minutes on this machine beside two full-size release runs, a full-size run and the deck, and 2292262, the code of every later commit, in 30.8 minutes beside three full-size runs and two deck runs; on the machine before it 0771b01 passed in 13.8 minutes beside the start of the drop's release and c2aa867 in 19.1 minutes with nothing else running; on the one before that e9f94a1 and 4e466a3 passed in 31.5 and 35.5 minutes beside three full-size stock flows, d1bb35d in 26.9 minutes beside two full-size reroutes, and 749ab4c in 34.1 minutes beside two full-size runs and the coder's release, and d0a644b in 25.6 minutes; on an earlier one 5c10654 passed in 15.2 minutes beside two full-size runs, dd32931 in 17.6 minutes beside three, and 4ffe22d, 432766c, bbfd21c and 59448ee in 16.3, 16.6, 20.3 and 17.5 minutes.

The test blocks' sources and settings match their digest files (`tests/cases/image_pipeline/FROZEN.sha256`, `tests/cases/entropy_coder/FROZEN.sha256`, `tests/cases/image_pipeline_filter/FROZEN.sha256`), each written before the tool first ran on the block.

What is met and what is open:

- Image pipeline (tuned on): every bar, by the rounds' steps and by signoff; the run at the release's code gives release 1.0's list row for row and its handed-back database byte for byte.
- Entropy coder (not tuned on, frozen with its start, band and baseline first): every bar at release 1.0's code as released and at the release's code, with the same database byte for byte at both; VDD and VSS 59.15% and 58.26% below the start and 0.68 and 0.78 mV below the owner's script at 0.675 um; signoff passes every check on the result, `ir` included (2.48% and 3.23%). The owner's script at 0.675 um itself fails signoff's slew check on three pins (known issue 1). Its release target ran from a clean clone of 4e466a3 with an empty build folder to its summary, every figure equal to the ones below.
- Netlist drop (not tuned on): release 1.0's list replayed with trimming and the keep rule (1,326 groups kept, 813 trimmed, 2,057 dropped; 36.3% and 54.7% below the new start alone), the baseline by the search, and four runs from the replayed list, the fourth (5da6727) meeting every bar with its band and baseline given from their records. Its release target, run from a clean clone of 0771b01 with an empty build folder, measured start, band, replay and baseline itself and meets every bar by the rounds' own steps and by signoff in a fresh process: VDD 27.532 and VSS 29.844 mV, 47.62% and 63.58% below the start and under the baseline (28.327 and 30.733 mV), setup above the start at both corners, no hold violation, no router violation or open net, no cell changed, the list replaying byte for byte; signoff passes every check on the result (`ir` 3.93% and 4.26%).
- Release targets: every block has one, with step records and stale-step reruns tested on stand-in steps. At full size release 1.0's `make release-full` ran from a clean clone, and on the machine before this one `make release-coder` ran from a clean clone of 4e466a3 with an empty build folder to its summary, in two sessions, with every step at 4e466a3 and every figure equal to the frozen ones. It stopped twice on signoff verdicts that the target did not take (the chosen pitch's FAIL and the result's PARTIAL), which 01292d6 and d0a644b fix (`runs/entropy_coder_release_clean`). `make release-filter` ran from a clean clone of 0771b01 with an empty build folder in one go of 4 h 35 min, every step at that commit; its summary matched 23 of the README's 31 figures and differed on the 8 result figures, which were the fourth run's (made with band and baseline given half a digit stricter); the README now gives the release's own result, and the summary run again matches all 31 (`runs/image_pipeline_filter_release_clean`). Its first try from a clean clone of 4e466a3 was lost with its machine after the band had started.
- `doily --version` prints 2.0 and every change list names it; replay keeps what still applies (design review U1 to U3); every reroute ends with the supply-shape check.

Each block's table gives the start, every pitch of the owner's script, the baseline, the tool's result and each bar. Drops are worst drops by the flow's analysis (`analyze_power_grid`) unless marked; slack by the rounds' own timing with the 5% derate; router violations by signoff's routing check; "signoff" is a run in a fresh process with the start `[frozen]`, `--only timing,layout,decks,logic`.

### Image pipeline (1,360 ps; the block the tool was tuned on; layout of the RTL before 913f054)

| item | drop VDD / VSS (mV) | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | router violations | state |
|---|---|---|---|---|---|
| start | 51.686 / 81.340 | +81.472 / +462.448 | +49.028 / +15.250 | 0 | signoff: every check but `ir` passes (51.7 mV, 7.39%; 81.4 mV, 11.64%), a few slew pins pending (`runs/image_pipeline_start`) |
| noise band | - | 0.209 / 0.711 | - | - | three 650-net reroutes under the pass rule |
| script 2.7 um | 40.859 / 46.488 | +74.030 / +461.719 | +49.147 / +15.234 | 0 | passes (pass rule) |
| script 1.35 um | 30.71 / 32.72 | +54.420 / +456.845 | +50.333 / +15.995 | 12 | fails (earlier three-pass reroute) |
| script 0.675 um, the baseline | 25.972 / 30.789 | +80.486 / +458.305 | +50.016 / +15.861 | 0 | passes (pass rule); signoff passes every check but the start's pending slew pins, `ir` 3.71% and 4.40% |
| script 0.3375 um | 36.72 / 47.20 | +68.909 / +457.954 | +50.101 / +15.390 | 41 | fails (earlier three-pass reroute) |
| script 0.16875 um | 32.08 / 40.19 | +76.786 / +460.285 | +50.431 / +16.222 | 32 | fails (earlier three-pass reroute) |
| script 0.064 um | 28.74 / 34.53 | +72.980 / +472.937 | +50.602 / +16.133 | 33 | fails (earlier three-pass reroute) |
| tool, release 1.0 and release 2.0 code | **25.092 / 29.891** | +81.843 / +462.986 | +49.337 / +15.346 | 0 | accepted at round 1; the same rows and the same handed-back database at both codes (`runs/image_pipeline_final`) |
| bar: at least 20% below the start | 51.45% / 63.25% | | | | met |
| bar: no higher than the baseline | 25.092 < 25.972, 29.891 < 30.789 | | | | met |
| bar: setup WNS and TNS within the band | | above the start at both corners, TNS 0 | | | met |
| bar: no new hold violation | | | above the start at both corners | | met |
| bar: no new router or deck violation, no open net | | | | 0 | met: signoff's routing and deck checks pass, 0 open nets |
| bar: no cell moved or changed | | | | | met: signoff's `[frozen]` check passes (netlist, placement, pins, outline) |
| bar: engine within 2% of the flow's analysis | start 0.128% / 0.000%, result 0.114% / 0.013% | | | | met |
| bar: the list replays byte for byte | | | | | met: DEF 763eb3fd of the copy and of the run |
| signoff's `ir` on the result | 25.1 mV (3.59%) / 29.9 mV (4.28%), at most 5% | | | | passes |

The pitches other than 0.675 and 2.7 um were rerouted before the pass rule existed and stand as then recorded (`runs/image_pipeline_baseline`); 0.675 um has the lowest share of the start of all six, so their verdicts cannot change the baseline.

### Entropy coder (800 ps; not tuned on; layout of the RTL before 913f054)

| item | drop VDD / VSS (mV) | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | router violations | state |
|---|---|---|---|---|---|
| start | 42.432 / 53.815 | +68.808 / +261.258 | +44.169 / +13.098 | 0 | signoff: every check but `ir` passes (42.5 mV, 6.07%; 54.1 mV, 7.73%); slow setup WNS 8.6% of the period; 42,484 placed cells |
| noise band | - | 1.328 / 0.050 | - | - | three 650-net reroutes under the pass rule |
| script 2.7 um | 23.408 / 29.766 | +66.186 / +260.352 | +44.223 / +14.256 | 0 | passes |
| script 1.35 um | 19.406 / 21.749 before a reroute | - | - | - | not rerouted: share of the start 0.457, above 0.675 um's |
| script 0.675 um, the baseline | 18.014 / 23.237 | +59.982 / +259.723 | +44.359 / +14.233 | 3 new, 0 after one repair | passes after one repair; signoff fails `electrical` on three FF slew pins at 0.3201 ns (limit 0.32), `ir` 2.58% and 3.33% |
| script 0.3375 um | 27.487 / 35.724 before a reroute | - | - | - | not rerouted (share 0.664) |
| script 0.16875 um | 24.526 / 31.904 before a reroute | - | - | - | not rerouted (share 0.593) |
| script 0.064 um | 22.200 / 29.484 before a reroute | - | - | - | not rerouted (share 0.548) |
| tool, release 1.0 code as released, and release 2.0 code | **17.333 / 22.461** | +69.105 / +261.399 | +44.177 / +13.472 | 0 | accepted at round 1, 70 nets ripped; the same rows and the same handed-back database at both codes (`runs/entropy_coder_release1`, `runs/entropy_coder_final`) |
| bar: at least 20% below the start | 59.15% / 58.26% | | | | met |
| bar: no higher than the baseline | 17.333 < 18.014, 22.461 < 23.237 | | | | met |
| bar: setup WNS and TNS within the band | | above the start at both corners, TNS 0 | | | met |
| bar: no new hold violation | | | above the start at both corners | | met |
| bar: no new router or deck violation, no open net | | | | 0 | met: signoff's routing and deck checks pass, 0 of 41,120 signal nets open |
| bar: no cell moved or changed | | | | | met: signoff's `[frozen]` check passes |
| bar: engine within 2% of the flow's analysis | start 0.000% / 0.000%, result 0.001% / 0.001% | | | | met |
| bar: the list replays byte for byte | | | | | met: DEF d784b2e2 of the copy and of the run |
| signoff's `ir` on the result | 17.4 mV (2.48%) / 22.6 mV (3.23%), at most 5% | | | | passes; every other check passes too |

The coder's baseline is the owner's script at 0.675 um by the baseline search (specification, Baseline), and its targets, less the planning margin of 0.697 mV, are 17.317 and 22.540 mV; the result's VDD drop ended 0.016 mV above that planning target and 0.681 mV below the baseline. The search took 0.675 um as passing by the rounds' own judgement, which does not run the slew check (known issue 1). The two tables of the coder are SRAM macros whose power is only what their Liberty views give, so signoff calls power and drop near them estimates (known issue 17).

### Netlist drop of the image pipeline (1,360 ps; not tuned on; layout of the RTL before 913f054)

| item | drop VDD / VSS (mV) | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | router violations | state |
|---|---|---|---|---|---|
| start | 52.561 / 81.940 | +101.723 / +533.998 | +53.019 / +18.116 | 0 | signoff: every check but `ir` passes (52.5 mV, 7.50%; 81.9 mV, 11.70%), nothing pending; 67.0% utilization at the floorplan check, slow setup WNS 7.5% of the period; floorplan equal to the frozen block's (`runs/image_pipeline_filter_start`) |
| noise band | - | 0.516 / 0.489 | - | - | three 650-net reroutes under the pass rule |
| release 1.0's list replayed alone | 33.448 / 37.150 (36.3% / 54.7% below) | - | - | - | 1,326 groups kept, 813 trimmed, 2,057 dropped (rows 15,651 kept, 278 cut back, 13,240 removed), by reason in `runs/image_pipeline_filter_drop`; no reroute |
| script 2.7 um | 40.365 / 46.129 | +101.066 / +531.711 | +53.134 / +19.034 | 0 | passes |
| script 1.35 um | 31.254 / 36.388 before a reroute | - | - | - | not rerouted (share 0.595) |
| script 0.675 um, the baseline | 28.327 / 30.733 | +100.900 / +524.940 | +54.636 / +19.349 | 0 | passes; signoff passes every check, `ir` 4.04% and 4.38% |
| script 0.3375 um | 37.912 / 48.994 before a reroute | - | - | - | not rerouted (share 0.722) |
| script 0.16875 um | 33.684 / 41.273 before a reroute | - | - | - | not rerouted (share 0.642) |
| script 0.064 um | 29.998 / 35.977 before a reroute | - | - | - | not rerouted (share 0.572) |
| tool, first run (21b0b87) | 27.525 / 29.867 | +102.916 / **+533.271** | +52.379 / +18.777 | 0 | rejected at round 1: fast setup 0.238 ps below the band, through load on the launching clock tree that pricing did not read; stopped in round 2 |
| tool, second run with the clock-tree pricing (dd32931, not kept) | 29.419 / 32.185 | +101.624 / +533.988 | +53.038 / +17.742 | 0 | accepted by the rounds' checks, but above the baseline on both nets; signoff passes every check, `ir` 4.20% and 4.60% |
| tool, third run with the clock load read after the reroute (4e466a3) | 27.525 / 29.867 (round 1) | +102.916 / **+533.271** (round 1) | +52.379 / +18.777 | 0 | round 1 as the first run's, rejected; the rollback found the two clock nets (155 groups removed), and round 2's pricing had not settled after eleven passes when it was stopped; no result |
| tool, fourth run with pricing that reads the clock load (5da6727) | 27.536 / 29.806 | +102.577 / +534.179 | +52.346 / +18.757 | 0 | accepted at round 1 after four pricing passes (the second dropped 155 groups for four loaded clock nets); signoff passes every check, `ir` 27.5 mV (3.93%) and 29.8 mV (4.26%) |
| tool, `make release-filter` from a clean clone (0771b01, code of d0a644b), band and baseline measured by the release | **27.532 / 29.844** | +102.576 / +534.188 | +52.346 / +18.757 | 0 | accepted at round 1 after four pricing passes (the second dropped 155 groups for four loaded clock nets); 284 nets ripped; signoff passes every check, `ir` 27.5 mV (3.93%) and 29.8 mV (4.26%) |
| bar: at least 20% below the start | release 47.62% / 63.58%; first run 47.63% / 63.55%, second 44.03% / 60.72%, fourth 47.61% / 63.62% | | | | met |
| bar: no higher than the baseline | release 27.532 < 28.327, 29.844 < 30.733; fourth run 27.536 and 29.806; first run 27.525 and 29.867, below; second 29.419 and 32.185, above | | | | met by the release and the fourth run; **missed** by the second |
| bar: setup WNS and TNS within the band | | release and fourth run above the start at both corners, TNS 0; first run fast 0.727 ps below the start (band 0.489); second within it | | | met by the release and the fourth run; **missed** by the first |
| bar: no new hold violation | | | none in any run | | met |
| bar: no new router or deck violation, no open net | | | | 0 | met by every run; signoff's routing and deck checks pass on the release's result, the fourth and the second (0 of 55,614 signal nets open) |
| bar: no cell moved or changed | | | | | met: signoff's `[frozen]` check passes on the release's, the fourth and the second run's results |
| bar: engine within 2% of the flow's analysis | start 0.140% / 0.000%, replay alone 0.071% / 0.004%, results 0.409% / 0.015%, 0.186% / 0.000%, (fourth) 0.438% / 0.017% and (release) 0.448% / 0.016% | | | | met |
| bar: the list replays byte for byte | | | | | met for the release (DEF 8d9581ab), the fourth run (DEF 8a075865) and the second (DEF 362eed91); the first was stopped before its replay |

The release target's run and the fourth run meet every bar by the rounds' steps and by signoff in a fresh process. The first, at 21b0b87, lost 0.727 ps at the fast corner through load on a clock tree that pricing did not read; the second, with pricing that holds clock trees critical, held timing and stopped above the baseline. The third, at 4e466a3, found that load after its rejected first round and rolled it back, but its watch of the loaded clock nets acted on any load and round 2's pricing did not settle. The fourth reads the load in pricing, where it was already visible (the third attempt's second pass was priced 0.715 ps below the start at the fast corner with nothing dropped), and was accepted at once, with its band and baseline given as files, the recorded figures moved half a unit of their last digit towards the stricter bar (`runs/image_pipeline_filter_drop`). The release target measured them itself at full precision, so its planning targets lay about 0.001 mV higher; its first pricing pass is the fourth run's to the last digit and its second plans one group fewer, and its result differs from the fourth run's by 0.004 and 0.038 mV (`runs/image_pipeline_filter_release_clean`).

### Other requirements

| requirement | state |
|---|---|
| engine: conductance matrix and own PCG with a matrix-coarsened V-cycle, Galerkin coarse operator, symmetric Gauss-Seidel and sparse Cholesky, residual 1e-10, load balance within one part per million | met: `make test-unit`, 165 passed and 2 failed (listed misses, known issues 12 and 26), including the reference's 5 x 5 example (8.25 mV exact, 7.07 mV one pass, 0.2 A) |
| via resistance by cut class | met: the stock M5 to M6 via counts 16 cuts (0.74 ohm), unit tests |
| grid layer export, checked apply to a copy, bad inputs leave the database untouched | met: `make test-grid`, 10 passed on the reduced block |
| one round on the reduced block in CI, with pricing, held reroute, extraction at three corners, timing at two, acceptance | met: CI's round plans to the owner's script at 2.7 um and may strap M4, and is accepted with the electrical rule and the deck on its windows. On the reduced block laid out again after the reset mend it rips 1 signal net, gives 1,902 new deck markers (1,900 vias under wider straps, 2 on the rerouted net, none failing), and takes VDD from 30.01 to 11.51 mV and VSS from 29.83 to 12.56 mV with setup and hold at the start's (`runs/reset_mend`, a trial clone of 11805db with the engine of 056ab87); on the earlier layout it ripped 16 nets (`runs/reduced_round`, a41762f) |
| replay of a list on a changed block (trimming, cascade, keep rule, technology by its inputs) | met: seven engine tests written from the specification; release 1.0's reduced list replayed whole on the start it was made on (48 of 48 rows, in CI up to d5489c7; the reduced block has since been laid out again, known issue 43); at full size release 1.0's list replayed on the netlist drop (above) |
| supply shapes after each reroute | met: every reroute that rips a net compares the result's supply shapes with the applied database's (`flow/supply_check.tcl`), seen to fail on a strap removed, a via moved, a doubled strap, a lost net and a changed net type (`tests/flow/supply_check_tests.tcl`, in CI) |
| one release target a block, steps side by side, stale steps rerun by digest | met on stand-in steps (`make test-flow`, including a changed rules table rerunning the baseline, seen to fail before the change, and a changed replayed list rerunning the replay and the run); at full size `make release-full` ran from a clean clone at release 1.0 (`runs/release`) and `make release-coder` from a clean clone of 4e466a3 to its summary, all 31 figures equal (`runs/entropy_coder_release_clean`); and `make release-filter` from a clean clone of 0771b01 to its summary, 23 of 31 figures equal at first and all 31 once the README gave the release's own result (`runs/image_pipeline_filter_release_clean`) |
| planted faults, one in the constraints | met: four faults (two in the engine, one in the grid layer, one in the SDC), each caught in CI |
| CI within its budget | met on earlier clones; **open** for the current code, whose clean clones passed in 43.4 minutes (a98e554) and 44.7 minutes (4b04f44, the code of every later commit) beside full-size runs, with its time alone not measured. On this machine a clean clone of 0771b01 passed in 13.8 minutes beside two full-size stock flows; on the machine before it clean clones of e9f94a1 and 4e466a3 passed in 31.5 and 35.5 minutes beside three full-size stock flows; on the one before that in 15.2 to 20.3 minutes beside full-size runs (`runs/ci_budget` has an older machine's step table, 23.1 minutes) |
| noise band above zero | met on every block: reduced 0.135 ps on its new layout (recorded for its start's digest; 0.053 ps before), and on the earlier layouts image pipeline 0.209 / 0.711 ps, coder 1.328 / 0.050 ps, drop 0.516 / 0.489 ps, each from three 650-net reroutes under the pass rule |
| the user guide's netlist-drop procedure followed as a new user | met on the reduced block with a netlist change of its own (`runs/user_guide_netlist_drop`); the limits it found are known issue 30 |

Start figures of the reduced image pipeline laid out again after the reset mend (signoff at a98e554, `build/signoff-start-reduced`): every check passes; setup WNS +330.8 ps at the slow corner and +602.9 ps at the fast one with no TNS, hold WNS +38.7 and +16.3 ps with no violation, no router marker, 3,732 placed cells, 61.1% utilization, worst drop 30.0 mV (4.29%).

### Release figures

Each block's release target ends with a table of its run's figures set against the figures below (specification, Release runs); a label is the summary's own, and a figure that the README does not give reads "not given" there.

The image pipeline's, which `make release-full` gave from a clean clone at release 1.0 (`runs/release`) and which the tool's run at the current code gives again (`runs/image_pipeline_final`):

| figure | `make release-full` |
|---|---|
| start drop VDD (mV) | 51.686 |
| start drop VSS (mV) | 81.340 |
| start setup WNS slow (ps) | 81.472 |
| start setup WNS fast (ps) | 462.448 |
| start hold WNS slow (ps) | 49.028 |
| start hold WNS fast (ps) | 15.25 |
| noise band setup WNS slow (ps) | 0.209277 |
| noise band setup WNS fast (ps) | 0.71132 |
| baseline pitch (um) | 0.675 |
| baseline drop VDD (mV) | 25.972 |
| baseline drop VSS (mV) | 30.789 |
| handed back | round1 |
| result drop VDD (mV) | 25.092 |
| result drop VSS (mV) | 29.891 |
| result cut VDD (%) | 51.45 |
| result cut VSS (%) | 63.25 |
| result setup WNS slow (ps) | 81.8428 |
| result setup WNS fast (ps) | 462.986 |
| result hold WNS slow (ps) | 49.3369 |
| result hold WNS fast (ps) | 15.3461 |
| result router violations | 0 |
| replay: copy's DEF equals the run's | yes |

The entropy coder's, from the runs of `runs/entropy_coder_start` and `runs/entropy_coder_final`, which `make release-coder` gave again from a clean clone of 4e466a3, all 31 equal (`runs/entropy_coder_release_clean`):

| figure | `make release-coder` |
|---|---|
| start drop VDD (mV) | 42.432 |
| start drop VSS (mV) | 53.815 |
| start setup WNS slow (ps) | 68.808 |
| start setup WNS fast (ps) | 261.258 |
| start hold WNS slow (ps) | 44.1689 |
| start hold WNS fast (ps) | 13.0977 |
| noise band setup WNS slow (ps) | 1.32766 |
| noise band setup WNS fast (ps) | 0.0502376 |
| baseline pitch (um) | 0.675 |
| pitch 0.064 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 22.200 / 29.484 |
| pitch 0.16875 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 24.526 / 31.904 |
| pitch 0.3375 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 27.487 / 35.724 |
| pitch 0.675 um: owner's verdict, drop VDD / VSS (mV) | pass, 18.014 / 23.237 |
| pitch 1.35 um: owner's verdict, drop VDD / VSS (mV) | not rerouted, before a reroute 19.406 / 21.749 |
| pitch 2.7 um: owner's verdict, drop VDD / VSS (mV) | pass, 23.408 / 29.766 |
| baseline drop VDD (mV) | 18.014 |
| baseline drop VSS (mV) | 23.237 |
| handed back | round1 |
| result drop VDD (mV) | 17.333 |
| result drop VSS (mV) | 22.461 |
| result cut VDD (%) | 59.15 |
| result cut VSS (%) | 58.26 |
| result setup WNS slow (ps) | 69.1051 |
| result setup WNS fast (ps) | 261.399 |
| result hold WNS slow (ps) | 44.1766 |
| result hold WNS fast (ps) | 13.4718 |
| result router violations | 0 |
| replay: copy's DEF equals the run's | yes |
| signoff start: checks not passed | ir |
| signoff baseline 0.675 um: checks not passed | electrical |
| signoff result: checks not passed | none |

The netlist drop's, from the runs of `runs/image_pipeline_filter_start` and `runs/image_pipeline_filter_drop`, and the tool's result from `make release-filter` itself, run from a clean clone of 0771b01 (`runs/image_pipeline_filter_release_clean`); against the fourth run's result, which these rows gave before, its first summary differed on the eight result rows. The release's baseline search takes the pitches 0.675 and 2.7 um only (the drop's settings), so the other four pitches of the drop's table above are not among its figures:

| figure | `make release-filter` |
|---|---|
| start drop VDD (mV) | 52.561 |
| start drop VSS (mV) | 81.940 |
| start setup WNS slow (ps) | 101.723 |
| start setup WNS fast (ps) | 533.998 |
| start hold WNS slow (ps) | 53.0189 |
| start hold WNS fast (ps) | 18.1165 |
| noise band setup WNS slow (ps) | 0.515921 |
| noise band setup WNS fast (ps) | 0.489386 |
| baseline pitch (um) | 0.675 |
| pitch 0.675 um: owner's verdict, drop VDD / VSS (mV) | pass, 28.327 / 30.733 |
| pitch 2.7 um: owner's verdict, drop VDD / VSS (mV) | pass, 40.365 / 46.129 |
| baseline drop VDD (mV) | 28.327 |
| baseline drop VSS (mV) | 30.733 |
| replayed list groups kept / trimmed / dropped | 1326 / 813 / 2057 |
| replayed list rows kept / trimmed / dropped | 15651 / 278 / 13240 |
| replay alone drop VDD (mV) | 33.448 |
| replay alone drop VSS (mV) | 37.150 |
| handed back | round1 |
| result drop VDD (mV) | 27.532 |
| result cut VDD (%) | 47.62 |
| result drop VSS (mV) | 29.844 |
| result cut VSS (%) | 63.58 |
| result setup WNS slow (ps) | 102.576 |
| result hold WNS slow (ps) | 52.3463 |
| result setup WNS fast (ps) | 534.188 |
| result hold WNS fast (ps) | 18.7572 |
| result router violations | 0 |
| replay: copy's DEF equals the run's | yes |
| signoff start: checks not passed | ir |
| signoff baseline 0.675 um: checks not passed | none |
| signoff result: checks not passed | none |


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
29. Full-size reroutes take 13 to 16 GB each, and runs side by side share two router slots on the machine (`ROUND_SLOTS`); the band's three reroutes at once need about 42 GB of the machine's 47. Runs wait in the slots for each other: the coder's run at release 1.0's code waited 35 minutes behind the drop's noise reroutes. Each run process holds about 1.7 GB for its index of the export's shapes.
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
43. The three full-size blocks were laid out again after the reset mend, and so far only their starts are measured and signed off (Status). Their noise bands, baseline searches, tool runs, replays and release targets on the new layouts have not been run, so every bar of the Status tables is shown only on the earlier layouts. Release 1.0's lists were made on the earlier layouts: the reduced one replays whole only on the reduced start it was made on, so `make replay-release1-reduced` holds at d5489c7 and CI no longer runs it, and the drop's replay of the full-size list needs the earlier full-size start as its origin (`make release1-list-full` builds it at release 1.0's code), which was not rebuilt.
44. The reset check (`make reset-check`) is structural: it lists every register or macro pin reached through logic from an asynchronously cleared flop, including paths that can never carry a change, and it does not look at a flop's own reset, set or load pins or at the AND of two raw resets before a synchronizer. It reads Yosys's own synthesis without ABC, not the flow's netlist, and its allowlist names flops as yosys-slang names them. The order of flags and pointers at the crossings rests on the flags' width and the clock periods (the manuals' Clock-domain crossings), which no bench or proof checks with delays. The coder's bench does not fail when the processing side's freeze after a processing reset is removed, because at 800 and 2,500 ps no access made inside that reset can answer before the bus side's reset. The image pipeline's bench checks the ports in reset from the fourth edge (the manual's bound with a metastable capture), one later than the RTL gives, and does not check them after the release; its probes of the FIFO exist only in RTL runs, so on a netlist a beat taken in a reset's first edges would count as unexpected.
45. The manual of the entropy coder calls its processing period "a starting value that the flow settings tune", while the SDC and every figure use 800 ps.
46. CI's supply-shape test takes a round's applied database to be its last priced copy by folder name, so a folder left by an earlier run of the round in the same build folder would be compared instead (seen once on a reused trial folder, never on a clean clone).

Deck and driver

38. The deck's comparison discards only markers inside a single black-box pin shape on its own layer, stricter than signoff, which discards those inside the bounding box of an instance's pins. It joins touching pieces of one rule that a tile edge cut, which can merge two markers of that rule that touch. The via-width exemption covers any via of the list whose metal above reaches beyond its cut array, because on V5 the deck measures along M6, and a marker counts as touching a shape of the list within 136 nm on M1 to M7 and 1 um on M8 and M9, which puts more markers in the failing change-list class. A round with no edit and no ripped net runs no deck. Effect: a marker can be classed more strictly than signoff would, never dropped unreported.
39. `doily-flow` runs the start, the band, the baseline search, a run, a replay and a summary of an owner's block from one configuration file, but the make targets do not call it yet, so there are two paths; it keeps no step records and runs every step again; it refuses a power report as the activity, since the export reads a VCD only; its stock-flow keys are only checked, so it streams no result's GDS and runs no signoff; it finds Liberty cells by a text match, takes a database with any signal wiring as routed, reads a `#` after values as a value, and leaves its steps running if it is killed. Only `check` and `start` were shown to read nothing of a checkout. Effect: an owner outside the repository gets the rounds' figures but must stream and sign off the result in their own flow.
40. On the machine that runs the project now, the image pipeline's run at release 2.0's code, from a start, band and baseline equal to the records to the last digit, gave another list than release 1.0's (29,157 lines against 29,177) and VDD 25.093 and VSS 29.861 mV against 25.092 and 29.891, every bar still met (`runs/third_release_checks`). The cause, in planning or pricing, was not looked into. Effect: a list is not yet shown to be the same on every machine, so a replay check must use the run's own list, as it does.
41. The deck on the windows of the rebuilt 0.675 um pitches fails on both blocks: 1,017 V5.M6.AUX.2 and 14 M5.S.5 markers touching the script's list on the image pipeline, 11 V5.M6.AUX.2 and one M4.S.3 on the coder, which signoff's sampled `drc` passed. Whether the V5.M6.AUX.2 markers at signal vias beside new straps are faults or a case that the class test misses was not looked into, and the baseline search does not run the deck, so both blocks keep their baseline. Effect: the owner's script at 0.675 um is not shown clean by the whole metal deck.
42. The deck's comparison classes a new marker within 136 nm of a change-list shape as touching the list, and fails it, before it asks whether the marker lies on a rerouted net's own shape. A via-width marker (V5.M6.AUX.2) on a rewired signal net's V5 beside a new strap therefore fails the round although it depends on that via and its own M6 alone: the coder's full-size round 1 with the current rules was rejected on 39 such markers (`runs/third_release_checks`). The fix, a reach of zero for rules that mark a cut against its own metal, was not made. Effect: at full size a round can be rolled back for the router's own via markers, which costs a round and some track.
