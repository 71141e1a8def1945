# The netlist drop's release from a clean clone

`make release-filter RELEASE_NOISE_JOBS=2` ran to its summary from a clean clone of commit 0771b01 (whose engine, grid layer, flow, Makefile, signoff settings and test cases are those of d0a644b, the release's code) with an empty `build/` (a link to an empty folder under `/var/cache`), on 23 December 2026 from 17:12 to 21:47 UTC, 4 h 35 min in one go. The machine had replaced the one of the first try (below) and held none of its databases; beside the release it ran one CI run (`bash .ci/run` on a clean clone of 0771b01, passed in 13.8 minutes, 17:13 to 17:27) and nothing else. The band was given two reroutes at a time, as in the first try. The log is kept outside the repository; the times below are from it and from the step records.

| step | time (UTC) | result |
|---|---|---|
| drop's stock flow (`start-filter`, 6 cores) | 17:12 to 18:08 | 55,788 cells after synthesis; router violations by pass 10,913, 1,363, 910, 11, 0, as in `runs/image_pipeline_filter_start`; `6_final.odb` SHA-256 eff88838 |
| image pipeline's stock flow (`start-full`, 10 cores), the origin of release 1.0's list | 17:12 to 18:07 | `6_final.odb` SHA-256 df541fbd, the image pipeline's frozen start byte for byte |
| signoff on the drop's start (`judge-start-filter`) | to 18:15 | start verdict PASS: every check of timing, layout, decks and logic passes but `ir` (VDD 7.5049%, 52.5 mV; VSS 11.698%, 81.9 mV), the tool's starting point; `frozen` and `antenna` not applicable |
| workloads | to 18:21 (image pipeline) and 18:33 (drop) | BENCH PASS on each routed netlist |
| measured starts | to 18:34 (image pipeline) and 18:45 (drop) | drop: VDD 52.561 and VSS 81.940 mV (engine 52.487 and 81.940, agreement 0.140% and 0.000%), setup WNS +101.723 and +533.998 ps, hold +53.019 and +18.116 ps, no router violation |
| replay of release 1.0's list (`replay-list-filter`) | 18:45 to 18:53 | 1,326 groups kept, 813 trimmed, 2,057 dropped; rows 15,651 kept, 278 cut back, 13,240 removed; kept list SHA-256 4e164c3c; drop of the replay alone 33.448 and 37.150 mV: all as in `runs/image_pipeline_filter_drop` |
| noise band (`noise-filter`, three 650-net reroutes, two at a time) | 18:45 to 19:58 | 8 threads: router violations 817, 32, 13, 6, 6, 0; band 0.515921 ps slow and 0.489386 ps fast, TNS 0 |
| baseline search (`baseline-filter`, the release's pitches 0.675 and 2.7 um) | 19:58 to 20:39 | one batch, both rerouted side by side; 0.675 um passes (router violations 10,118, 450, 190, 5, 1, 1, 0; 28.327 and 30.733 mV; setup +100.900 and +524.940 ps), 2.7 um passes (2,284, 82, 32, 4, 4, 0; 40.365 and 46.129 mV); baseline 0.675 um, 28.327 and 30.733 mV (engine 28.3233 and 30.7323) |
| signoff on the chosen pitch (`signoff-baseline-filter-0.675`) | from 20:39 | verdict PARTIAL (groups that `--only` leaves out not run): every check that ran passes, `antenna` not applicable; `ir` 4.0434% and 4.382% |
| the tool's run (`run-filter`) | 20:39 to 21:35 | accepted at round 1 after four pricing passes; see below |
| replay on a fresh copy (`replay-filter`) | to 21:37 | the copy's DEF equals the run's (SHA-256 8d9581ab) |
| signoff on the result (`signoff-result-filter`) | to 21:47 | verdict PARTIAL as above: all 22 checks that ran pass, among them `frozen` (0 changes), `routing` (0 of 55,614 signal nets open, 0 violations, 0 shorts), the deck check (258 rules), LVS and `electrical`; `ir` 27.5 mV (3.9259%) on VDD and 29.8 mV (4.2561%) on VSS, at most 5% |

Every figure of the start, the replay, the band and the baseline equals, to the last digit that the earlier records give, the figures of `runs/image_pipeline_filter_start` and `runs/image_pipeline_filter_drop`, and the baseline's reroutes gave the same router violations pass by pass. The drop's routed start has another digest than the first try's (eff88838 against 6dd92001) from the same inputs, while the image pipeline's stock flow gave the same bytes again; whether the two drop databases differ in more than their bytes was not checked, since the first one was lost with its machine (known issue 23).

## The tool's run

The run planned on top of the replayed list to the release's measured baseline less the planning margin: 27.4013 and 29.8103 mV.

| pass | groups planned | groups dropped | priced setup WNS slow / fast (ps) |
|---|---|---|---|
| 1 | 3,270 | 502 (64 nets of failing paths) | +101.520 / +532.599 |
| 2 | 4,009 | 155 (fast below the start with nothing dropped: 4 clock nets loaded) | +102.923 / +533.283 |
| 3 | 4,502 | 67 (the watch, 3 nets loaded) | +102.613 / +533.979 |
| 4 | 4,496 | 0 | +102.615 / +534.155 |

The reroute ripped 284 nets (312 guarded) and ended with no violation (2,782, 103, 46, 1, 1, 0 by pass, 15 minutes); the supply-shape check passed. Round 1 was accepted and handed back (`result.odb` SHA-256 1cfa9c14; the list has 28,810 lines, SHA-256 3101fe32).

| figure | start | release's result | bar |
|---|---|---|---|
| worst drop VDD / VSS, flow's analysis (mV) | 52.561 / 81.940 | **27.532 / 29.844** | at most 42.049 / 65.552 and no higher than the baseline 28.327 / 30.733: met |
| cut VDD / VSS | | 47.62% / 63.58% | at least 20%: met |
| engine drop VDD / VSS (mV), agreement | 52.487 / 81.940, 0.140% / 0.000% | 27.409 / 29.839, 0.448% / 0.016% | within 2%: met |
| setup WNS slow / fast (ps) | +101.723 / +533.998 | +102.576 / +534.188 | within the band (0.516 / 0.489) of the start: met, above the start at both |
| setup TNS slow / fast | 0 / 0 | 0 / 0 | met |
| hold WNS slow / fast (ps), violations | +53.019 / +18.116, 0 | +52.346 / +18.757, 0 | no new hold violation: met |
| router violations, open nets, held nets changed | 0, 0, 0 | 0, 0, 0 | met (signoff's routing check: 0 of 55,614 open) |
| cells moved, resized, added, removed | | 0, 0, 0, 0 | met (signoff's `[frozen]` check) |
| replay on a fresh copy | | DEF 8d9581ab, equal to the run's | met |

The fourth attempt of `runs/image_pipeline_filter_drop` ran the same code with its band and baseline given as files, each recorded figure moved half a unit of its last digit towards the stricter bar (0.5155 and 0.4885 ps; 28.3225 and 30.7315 mV by the engine). The release measured them at full precision, so its planning targets lay about 0.001 mV higher. Its first pricing pass is the fourth attempt's to the last digit; from the second on its plans differ (4,009 groups against 4,010 in the second pass, 4,502 against 4,357 in the third, 4,496 against 4,484 in the fourth), and its result is 0.004 mV lower on VDD and 0.038 mV higher on VSS, with setup 0.001 ps lower at the slow corner and 0.009 ps higher at the fast one. Both meet every bar.

The added shapes are drawn in `placement_result.png` (red, over the cells, macros, stock M5 and M6 stripes and bump boxes), by `flow/picture.py` from the start's export and this run's list.

## The summary

`make release-summary-filter` is the target's last step. Its first run, at 0771b01, stopped before writing its table: the README's table for the drop gave pre-reroute figures of the pitches 0.064, 0.16875, 0.3375 and 1.35 um from the drop's full baseline search, which the release, set to the pitches 0.675 and 2.7 um, does not measure. Commit abf2d0f took those four rows out of the README's release table (they stay in the drop's table of the README and in `runs/image_pipeline_filter_drop`), and the summary, run again in the same clone at abf2d0f, found every step current by its record (made at 0771b01 with the same inputs) and wrote its table, exit status 3:

```
| result drop VDD (mV) | 27.532 | 27.536 | no |
| result cut VDD (%) | 47.62 | 47.61 | no |
| result drop VSS (mV) | 29.843999999999998 | 29.806 | no |
| result cut VSS (%) | 63.58 | 63.62 | no |
| result setup WNS slow (ps) | 102.576 | 102.577 | no |
| result hold WNS slow (ps) | 52.3463 | 52.3456 | no |
| result setup WNS fast (ps) | 534.188 | 534.179 | no |
| result hold WNS fast (ps) | 18.7572 | 18.7568 | no |
8 of the README's 31 figures differ from this run: result drop VDD (mV), result cut VDD (%), result drop VSS (mV), result cut VSS (%), result setup WNS slow (ps), result hold WNS slow (ps), result setup WNS fast (ps), result hold WNS fast (ps)
```

The other 23 figures (start, band, both pitches, baseline, replayed list, replay alone, handed-back round, router violations, replay check and the three signoffs' failing checks) were equal. The eight that differ are the result's, which the README had taken from the fourth attempt (above). Commit 75a9b5e gave the README the release's own result, and the summary, run again at 75a9b5e in the same clone, ended with exit status 0 (the step list abridged as marked):

```
| signoff result: checks not passed | none | none | yes |
| commit of every step | 75a9b5ebf9661d4cc1cadfe182c52d75194642ef | not given | |
| steps made at an earlier commit, with the same inputs | start-filter at 0771b01fdecaef1a4d97a572a500267213dd1f9d, ... [abridged: all eleven steps at 0771b01] | not given | |

Every one of the README's 31 figures is this run's.
```

## The first try: a clean clone of 4e466a3, lost with its machine

`make release-filter` was run from a clean clone of commit 4e466a3 with an empty `build/` (a link to an empty folder under `/var/cache`), on a machine that had just replaced the one of the earlier runs and held none of their databases. It was run in two parts so that the machine's memory could be shared with the coder's release (`runs/entropy_coder_release_clean`) and the drop's third attempt (`runs/image_pipeline_filter_drop`):

- first part, 02:57 to 06:49 UTC on 23 December 2026: `make -j3 release-filter-judge-start release-filter-start-measure release-full-start-measure`, that is the drop's stock flow, signoff on its start, its workload and its measured start, and beside them the image pipeline's stock flow, workload and measured start, which the replay of release 1.0's list needs as its origin (known issue 23);
- second part, from the band on (`make release-filter RELEASE_NOISE_JOBS=2`): not started, since three full-size reroutes of this block at once would not fit beside the coder's baseline and the third attempt's round. The records of the first part's steps stand, so a later run of the target starts at the band if the checkout's code is that of 4e466a3.

| step | time (UTC) | result |
|---|---|---|
| drop's stock flow (`start-filter`, 6 cores) | 02:57 to 05:28 | 55,788 cells after synthesis; `6_final.odb` SHA-256 6dd92001 |
| image pipeline's stock flow (`start-full`, 10 cores) | 02:57 to 05:35 | `6_final.odb` SHA-256 df541fbd, byte for byte the image pipeline's frozen start (as in `runs/second_release`) |
| signoff on the drop's start (`judge-start-filter`) | to 05:46 | PASS: every check of timing, layout, decks and logic passes but `ir`, which is the tool's starting point (`frozen` and `antenna` not applicable) |
| workloads, the drop's and the image pipeline's | to 06:02 and 06:04 | BENCH PASS on each routed netlist |
| drop's measured start | to 06:38 | VDD 52.561 and VSS 81.940 mV (engine 52.487 and 81.940), setup WNS +101.723 and +533.998 ps, hold +53.019 and +18.116 ps, no router violation |
| image pipeline's measured start | to 06:49 | VDD 51.686 and VSS 81.340 mV (agreement 0.128% and 0.000%), setup WNS +81.472 and +462.448 ps, hold +49.028 and +15.250 ps |

The three stock flows (the coder's too) and two CI runs shared the machine's 15 cores, so the stock flows took 2 h 31 min and 2 h 38 min against 65 and 66 minutes in the earlier runs (`runs/image_pipeline_filter_start`, `runs/second_release`). A watchdog stood ready to stop the coder's steps had the machine's free memory fallen below 2.5 GB while both of these blocks were in detailed routing (16.0 and 16.4 GB at once); it never acted.

The drop's measured start equals, to the last digit, every figure that the rounds measured on the drop's start in `runs/image_pipeline_filter_start`, whose database digest was not recorded, so whether this start is that one byte for byte is not known. The image pipeline's start is its frozen start byte for byte.

The second part was started at 15:28 the same day in the same clone, moved to 4fa7fe3 (the code of d0a644b), which found the stock flows, signoff on the start and the workloads current by their records and ran the measured starts (to 15:51, the same figures) and the replay of release 1.0's list (to 16:07, the same table) again, since the flow's pricing and round scripts had changed since 4e466a3. It had finished two of the band's three reroutes when the machine was shut down at about 17:20; the databases and records went with it, and the run above started again from an empty build folder on the machine that replaced it.
