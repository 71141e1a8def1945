# Release run of the full-size image pipeline

`make release-full` was started at 19:31 on 2026-12-21 from a clean clone of commit 42fafd2, with `build/` a link to an empty folder, and ended at 05:29 on 2026-12-22 with the summary table below. It ran in four parts on the same `build/`:

1. 19:31 to about 00:45. While the stock flow ran, the clone was moved forward to commit 03dafaa (21:23) and then 497a2c7 (21:33). Those commits change the engine, the rounds' scripts, their tests and the documents, and no file that the stock flow reads, so every later step ran the code of 497a2c7 or later. The run was stopped at about 00:45, in its baseline step, and started again later; the two pitches' part-made folders (plans only) were removed before it went on.
2. 01:04 to 02:56, from commit c632472 (documents only since 497a2c7). The baseline step ended at 02:28, and the next step, `make run-full`, began by running the baseline at pitch 1.35 um, a pitch that the release leaves out. The cause: the release target passed its pitches (`RELEASE_PITCHES`, 0.675 and 2.7 um) to the baseline step only, and the run's baseline summary depends on one part a pitch, so `make run-full` with the default pitches (2.7 down to 0.064 um, six in all) found four parts missing and would have run them one after the other, about an hour each, and then collected the baseline again over six pitches. It was stopped at 02:56, with the 1.35 um pitch in its reroute, and that pitch's folder was removed; the baseline summary of the two pitches had not been touched.
3. 02:56 to 05:15, from commit 94e1902, which gives the release's pitches to every step from the baseline on (`flow/release.mk`). Commit 1aefdc7 adds four flow tests that check every such step for the setting; three of them fail on the target before the fix, and the fourth (the baseline pitch's signoff) already had it. Every step then ran to the end but the last: the summary script stopped with a Python error, since it took every stage of the baseline summary that begins with `pitch` for a pitch, the pitches' result rows (`pitch0.675/result`) too. The summary test's written baseline had no such rows; with them added it fails the same way.
4. 05:18 to 05:29, from commit 31994a1, whose summary script reads only the stages `pitch<number>` as pitches. Every finished step was skipped but the start's signoff, and the summary was written.

`make release-full` skips every step whose summary or report is there, but it runs signoff on the start each time it is started (`make judge-start-full` always runs it), so that check ran four times (14, 10, 13 and 11 minutes), each with the same verdict. Beside the run were, in its first part, the tool's third and fourth full-size runs, the signoff of the accepted result, the reduced round and a CI run on a clean clone, in its third part one CI run on a clean clone of 1aefdc7 (03:09 to 03:44, passed in 35.2 minutes), and in its fourth part the first 10 minutes of a CI run on a clean clone of 31994a1 (05:19 to 05:50, passed in 30.9 minutes), on the same 15 cores.

## Steps

| step | time | outcome |
| --- | --- | --- |
| stock flow (`make start-full`, 10 cores) | 19:31 to 21:33, 2 h 2 min | router counts 10,360, 1,605, 1,043, 12, 0; `6_final.odb` with SHA-256 df541fbd, byte for byte the rebuilt start of `runs/image_pipeline_release` |
| signoff on the start (`make judge-start-full`) | 21:33 to 21:47, again 01:04 to 01:14, 02:56 to 03:09 and 05:18 to 05:29 | start verdict PASS each time: only `ir` fails (7.39% and 11.64%, the tool's starting point) and `electrical` is pending |
| workload | 21:47 to 21:58 | |
| measured start | 22:00 to 22:20 | VDD 51.686 and VSS 81.340 mV, agreement 0.128% and 0.000%, setup WNS +81.472 and +462.448 ps, hold +49.028 and +15.250 ps, no router violation: the same figures as before, to the last digit |
| noise band, three reroutes of 650 nets, two side by side | 22:20 to 00:31 | setup WNS band 0.209 ps at the slow corner and 0.711 ps at the fast one, no TNS |
| baseline pitches 0.675 and 2.7 um, side by side | 00:31 to 00:45 (stopped), 01:14 to 02:28 | 0.675 um chosen: VDD 25.972 and VSS 30.789 mV, as before to the last digit |
| pitch 1.35 um, run by the tool's step with the default pitches | 02:28 to 02:56 (stopped) | not a release step; cause and fix above |
| the tool's run (`make run-full`) | 03:09 to 04:37, 1 h 28 min | accepted at round 1, VDD 25.092 and VSS 29.891 mV; the handed-back database byte for byte that of the fourth attempt |
| replay on a fresh copy of the start | 04:37 to 04:40 | the copy's DEF equals the run's (763eb3fd), databases 08a8ffa6 both |
| signoff on the result (`make signoff-result-full`) | 04:40 to 04:58 | every check of timing, layout, decks and logic passes, `ir` 3.59% and 4.28%; `electrical` open on the start's pending slew pins |
| signoff on the 0.675 um pitch (`make signoff-baseline-full-0.675`) | 04:58 to 05:15 | every check of timing, layout, decks and logic passes, `ir` 3.71% and 4.40%; `electrical` open on the start's pending slew pins |
| summary (`make release-summary`) | 05:29 | every figure equals the README's (table below) |

Time in steps, each counted once: 8 h 18 min. Elapsed from the first start to the end, with the stops: 9 h 58 min.

## Summary table

`build/release/summary.md` as `make release-summary` wrote it (the README's figures are `runs/release/readme_figures.tsv`; this run's column prints the rounds' values in full, so 51.68600000000001 stands for 51.686). Every figure that the README gives is equal; the rows marked 'not given' are the pitches' verdicts and signoff's rows, which the README states in words:

| figure | this run | README |
| --- | --- | --- |
| start drop VDD (mV) | 51.68600000000001 | 51.686 |
| start drop VSS (mV) | 81.33999999999999 | 81.340 |
| start setup WNS slow (ps) | 81.4718 | 81.472 |
| start hold WNS slow (ps) | 49.0284 | 49.028 |
| start setup WNS fast (ps) | 462.448 | 462.448 |
| start hold WNS fast (ps) | 15.2505 | 15.25 |
| noise band setup WNS slow (ps) | 0.209277 | 0.209277 |
| noise band setup WNS fast (ps) | 0.71132 | 0.71132 |
| baseline pitch (um) | 0.675 | 0.675 |
| pitch 0.675 um: owner's verdict, drop VDD / VSS (mV) | pass, 25.971999999999994 / 30.789 | not given |
| pitch 2.7 um: owner's verdict, drop VDD / VSS (mV) | pass, 40.85899999999998 / 46.488 | not given |
| baseline drop VDD (mV) | 25.971999999999994 | 25.972 |
| baseline drop VSS (mV) | 30.789 | 30.789 |
| handed back | round1 | round1 |
| result drop VDD (mV) | 25.092000000000002 | 25.092 |
| result cut VDD (%) | 51.45 | 51.45 |
| result drop VSS (mV) | 29.891000000000002 | 29.891 |
| result cut VSS (%) | 63.25 | 63.25 |
| result setup WNS slow (ps) | 81.8428 | 81.8428 |
| result hold WNS slow (ps) | 49.3369 | 49.3369 |
| result setup WNS fast (ps) | 462.986 | 462.986 |
| result hold WNS fast (ps) | 15.3461 | 15.3461 |
| result router violations | 0 | 0 |
| replay: copy's DEF equals the run's | yes | yes |
| signoff start: checks not passed | electrical, ir | not given |
| signoff start: drop | VDD 7.3899 % (at most 5), 51.7 mV at clkbuf_leaf_24_sensor_clk (75.06, 119.07); VSS 11.635 % (at most 5), 81.4 mV at u_line_buffer.gen_bank[1].gen_lane[5].gen_256x32.u_ram (125.41, 110.16) | not given |
| signoff baseline 0.675 um: checks not passed | electrical | not given |
| signoff baseline 0.675 um: drop | VDD 3.7133 % (at most 5), 26 mV at clkbuf_leaf_0_proc_clk (46.494, 130.95); VSS 4.4036 % (at most 5), 30.8 mV at clkbuf_leaf_1_proc_clk (111.24, 130.68) | not given |
| signoff result: checks not passed | electrical | not given |
| signoff result: drop | VDD 3.5876 % (at most 5), 25.1 mV at clkbuf_leaf_24_sensor_clk (75.06, 119.07); VSS 4.2753 % (at most 5), 29.9 mV at clkbuf_leaf_1_proc_clk (111.24, 130.68) | not given |

## The noise band

Each reroute ripped 650 signal nets of the start, the larger of `ROUND_NOISE_MIN_NETS` and the nets that the noise plan marked, a different set for each, with the router on 8, 6 and 4 threads; the first two ran side by side and the third after the first. The band is the spread over the start and the three results:

| run | router passes | signoff's routing check | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) |
| --- | --- | --- | --- | --- |
| start | | 0 | 81.472 / 462.448 | 49.028 / 15.250 |
| 8 threads | 914, 16, 7, 1, 1, 0 | 0 | 81.627 / 461.736 | 49.032 / 15.250 |
| 6 threads | 794, 23, 11, 5, 5, 4, 4, 4 (stalled) | 1 | 81.422 / 462.446 | 49.025 / 15.249 |
| 4 threads | 955, 30, 5, 0 | 0 | 81.417 / 462.443 | 49.061 / 15.271 |
| band | | | 0.209 / 0.711 | |

The band replaces the single reroute's spread (0.155 and 0.712 ps) that judged the tool's runs to the baseline. The accepted run's setup slack lies above the start's at both corners, so it passes against this band as well; the third attempt's slow-corner loss of 0.302 ps would still fail it.

## The baseline pitches

Both pitches ran under the pass rule, side by side, each judged as an owner signs off (specification, Choosing the baseline):

| figure | start | 0.675 um | 2.7 um |
| --- | --- | --- | --- |
| groups laid | | 2,670 | 701 |
| nets ripped, router passes | | 647; 9,584, 427, 233, 5, 0 | 125; 2,304, 70, 26, 2, 2, 0 |
| reroute time | | 42 min | 32 min |
| drop VDD / VSS, flow's analysis (engine) | 51.686 / 81.340 mV | 25.972 (25.964) / 30.789 (30.789) mV | 40.859 (40.816) / 46.488 (46.488) mV |
| setup WNS slow / fast, TNS | +81.472 / +462.448 ps, none | +80.486 / +458.305 ps, none | +74.030 / +461.719 ps, none |
| hold WNS slow / fast | +49.028 / +15.250 ps | +50.016 / +15.861 ps | +49.147 / +15.234 ps |
| router violations (signoff's routing check) | 0 | 0 | 0 |
| open signal nets | 0 | 0 | 0 |
| owner's judgement | | passes at the first try | passes at the first try |

The 0.675 um pitch has the lower drop on both nets and is the baseline, 50.3% of the start's worst drop, against 79.1% for 2.7 um.

## The tool's run

Pricing settled in two passes, as in the fourth attempt of `runs/image_pipeline_release`: 3,030 groups and 671 dropped, then 4,196 groups and none dropped, priced setup WNS +81.796 and +462.988 ps, 51 nets held critical. The change list is the fourth attempt's byte for byte (SHA-256 70216aad), and so are the 348 guarded nets and the 237 nets sent to the reroute. The reroute ripped 238 nets and ended at zero after six passes (2,499, 105, 41, 2, 2, 0, 30 minutes). The result was accepted at round 1:

| figure | start | result | bar |
| --- | --- | --- | --- |
| worst drop VDD, flow's analysis (engine) | 51.686 mV | 25.092 (25.063) mV, 51.45% below the start | baseline 25.972 mV, planned to 25.041 |
| worst drop VSS, flow's analysis (engine) | 81.340 mV | 29.891 (29.887) mV, 63.25% below the start | baseline 30.789 mV, planned to 29.865 |
| agreement VDD / VSS | 0.128% / 0.000% | 0.114% / 0.013% | 2% |
| setup WNS slow / fast, TNS | +81.472 / +462.448 ps, none | +81.843 / +462.986 ps, none | start less the band |
| hold WNS slow / fast | +49.028 / +15.250 ps | +49.337 / +15.346 ps | no new violation |
| router violations (signoff's routing check) | 0 | 0 | none new |
| open nets, changed held nets | 0 | 0 / 0 | none |

The handed-back database has the SHA-256 of the fourth attempt's (1b515255), and so has the result's DEF (962d9fd7): on the same start and list, the run is deterministic from plan to reroute. The added shapes are therefore those drawn in `runs/image_pipeline_release/placement_result.png`. The pitch fix of the guarded nets (commit 497a2c7, after the fourth attempt) changed no guarded net on this list.

Signoff on the result in a fresh process, with the start `[frozen]`:

```
PASS  frozen       5 of 5 items passed, 254 s
PASS  lvs          7 of 7 items passed, 352 s
PASS  ir           2 of 2 items passed, 522 s
PASS  routing      4 of 4 items passed, 593 s
PASS  drc          3 of 3 items passed, 694 s
OPEN  electrical   4 of 7 items passed, 173 s
        fail slew/func/SS: 6 pins over; worst _61121_/B 0.3252 ns (at most 0.32) [open: the stock start has 3 to 8 pins ...]
SIGNOFF PARTIAL image_pipeline (not signed off): 21 passed; open: electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    drop/VDD pass 3.5876 % (at most 5), 25.1 mV at clkbuf_leaf_24_sensor_clk (75.06, 119.07)
    drop/VSS pass 4.2753 % (at most 5), 29.9 mV at clkbuf_leaf_1_proc_clk (111.24, 130.68)
    deck pass ran 258 rules
```

Signoff on the 0.675 um pitch's result, the same way (its own flow variant, the start `[frozen]`): every check of timing, layout, decks (258 rules) and logic passed, LVS and `frozen` included; `ir` passed with 26.0 mV (3.71%) on VDD and 30.8 mV (4.40%) on VSS; `electrical` stayed open on the start's pending slew pins (5, 3 and 7 pins at SS, TT and FF, against the start's 6, 3 and 8); setup slack +80.486 ps at SS. These are the figures of the pitch's earlier signoff (`runs/image_pipeline_release`).

## Differences from the earlier runs

None in any figure that the README gives. The stock flow gave the same database byte for byte; the measured start, the 0.675 um pitch, the tool's change list, its handed-back database, the replay's digests and signoff's drops equal the earlier runs' to the last digit. The 8-thread noise reroute, which rips the same first set of 650 nets as the earlier 650-net reroute of `runs/reroute_pass_rule`, gave the same slack to the last digit (+81.627 and +461.736 ps).

What is new:

- The band of three 650-net reroutes under the pass rule (0.209 and 0.711 ps). The 6-thread reroute is the first under the pass rule to stall short of zero: the router's count stayed at 4 for three passes, and signoff's routing check kept one violation. A round that ended so would be rejected; a noise reroute that did is still counted in the band, since the band judges slack alone.
- The 2.7 um pitch under the pass rule. Under the earlier three-pass reroute (`runs/image_pipeline_baseline`) it left 7 router violations and setup WNS +77.925 / +459.130 ps; under the pass rule it ends at zero violations with +74.030 / +461.719 ps. The drops are the same (40.86 and 46.49 mV), so the choice of pitch does not change.
- The release target's missing pitch setting, found by this run and fixed in commit 94e1902 (above).
