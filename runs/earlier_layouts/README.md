# The test blocks' figures on their earlier layouts

The three full-size test blocks were laid out again after the reset mend of 913f054 (`runs/reset_mend`). This page keeps, unchanged, the README's block tables, its summary of what was met on those layouts and its release figures as they stood at a795da5, all from the layouts of the RTL before 913f054. The run records that they name hold the runs themselves. None of these figures describes the blocks as they are now laid out; the README's Status gives those.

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

## Image pipeline (1,360 ps; the block the tool was tuned on; layout of the RTL before 913f054)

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

## Entropy coder (800 ps; not tuned on; layout of the RTL before 913f054)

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

## Netlist drop of the image pipeline (1,360 ps; not tuned on; layout of the RTL before 913f054)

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

## Release figures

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


