# The entropy coder's release from a clean clone

## First run, stopped in its band (e366d54)

`make release-coder RELEASE_NOISE_JOBS=2` was started at 22:24 UTC on 22 December 2026 in a clean clone of commit e366d54 with an empty `build/` (a link to an empty folder), beside the image pipeline's and the coder's runs at the current code and the netlist drop's run. The band was given two reroutes at a time instead of three, since the drop's full-size reroutes shared the machine's memory. It was stopped by hand at 00:00 in its noise band, to give the router slots to the tool's runs at the final code (the pricing fix of the netlist drop's first run came after e366d54, so every step from the band on would have run again anyway). It is not finished; the next part starts from its records.

| step | time | result |
|---|---|---|
| stock flow (`start-coder`) | 22:24 to 23:13 | 39,894 cells after synthesis; `6_final.odb` SHA-256 80c2abac, not the frozen start's 50a31520 (below) |
| signoff on the start, beside the workload | to 23:21 | PASS: every check but `ir` passes, as on the frozen start |
| workload | to 23:24 | BENCH PASS on the routed netlist |
| measured start | to 23:33 | VDD 42.432 and VSS 53.815 mV, setup WNS +68.808 and +261.258 ps, hold +44.169 and +13.098 ps: the frozen start's figures to the last digit |
| noise band, two reroutes at a time | 23:33 to 00:00 | stopped with the 8- and 6-thread reroutes in progress; no record written |

Each finished step left its record (`digest.tsv` beside its report): the stock flow, the start's signoff, the workload and the measured start.

The stock flow's databases are those of the frozen start byte for byte up to clock tree synthesis (`1_synth.odb` to `4_cts.odb`), and so is the final netlist (`6_final.v`); the synthesized netlist differs only in its `src` attributes, which name the checkout's path. The first database that differs is global routing's (`5_1_grt.odb`), made from the same `4_cts.odb`, and the routed and final databases differ from there on while every measured figure is the same. The coder's start is therefore not rebuilt byte for byte by a clean clone, so a change list made on the frozen start does not apply to a rebuilt one without replay (its start digest differs); the image pipeline's start, by contrast, was rebuilt byte for byte on this machine (`runs/second_release`).

## Second run, from a clean clone of 4e466a3 on a new machine

The machine of the first run was replaced before its work was pushed, and none of its databases came with the new one. `make release-coder` was started again from a clean clone of commit 4e466a3 with an empty `build/`, in two parts so that the band's three reroutes would not meet the image pipeline's detailed route in memory:

- 02:57 to 05:36 UTC on 23 December 2026: `make -j2 release-coder-judge-start release-coder-start-measure` (stock flow, signoff on the start, workload, measured start), beside the drop's and the image pipeline's stock flows (`runs/image_pipeline_filter_release_clean`) and two CI runs;
- from 05:36: `make release-coder` with its defaults (the band's three reroutes at once, two pitches at a time), which found the first part's four steps current by their records and did not run them again.

| step | time (UTC) | result |
|---|---|---|
| stock flow (`start-coder`, 6 cores) | 02:57 to 04:52 | 39,894 cells after synthesis; `6_final.odb` SHA-256 80c2abac, the same database as the first run's rebuild on the other machine, and not the frozen start's 50a31520 |
| signoff on the start | to 05:04 | PASS: every check of timing, layout, decks and logic passes but `ir` (42.5 and 54.1 mV), as on the frozen start |
| workload | to 05:13 | BENCH PASS on the routed netlist |
| measured start | to 05:36 | VDD 42.432 and VSS 53.815 mV, setup WNS +68.808 and +261.258 ps, hold +44.169 and +13.098 ps: the frozen start's figures to the last digit |
| noise band, three reroutes at once | 05:36 to 06:54 | 1.328 ps at the slow corner and 0.050 ps at the fast one, no TNS: the frozen band's figures (`runs/entropy_coder_start`) |
| baseline search | from 06:54 | every pitch measured before its reroute, then the first batch; see below |

The baseline search (`release-coder-baseline`, from 06:54) measured every pitch on an applied copy of the start and took the first batch, 2.7 um (the coarsest) and 0.675 um (the lowest share), side by side from 07:18, as on the frozen start. Both reroutes gave the frozen start's figures to the last digit shown in `runs/entropy_coder_start`:

| pitch | router violations the start lacks | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | drop VDD / VSS (mV) | verdict |
|---|---|---|---|---|---|
| 2.7 | 0 | +66.186 / +260.352 | +44.223 / +14.256 | 23.408 / 29.766 | passes |
| 0.675 | 3, none a short | +59.982 / +259.723 | +44.359 / +14.233 | 18.014 / 23.237 | fails on the new violations; its one repair started at 08:06 |

The run was stopped by hand at 08:12, in the repair of 0.675 um, since the repair, the tool's run and the signoffs could not end before the work was handed in. The baseline step therefore has no record, and a later run of the target runs the whole search again. Not run in that part: the tool's run, its replay, and signoff on the result and on the chosen pitch, so the target's summary table was not written.

### Third part: baseline to summary

The same clone and build folder were kept, and `make release-coder` was started again at 09:00 on 23 December. It found the start, signoff on it, the workload, the measured start and the band current by their records and ran the baseline step again from its beginning, beside the drop's third attempt and the image pipeline's run at 4e466a3:

| step | time (UTC) | result |
|---|---|---|
| baseline search | 09:00 to 11:04 | every pitch measured on an applied copy (to 09:18), then 2.7 and 0.675 um side by side: 2.7 um passes (23.408 / 29.766 mV); 0.675 um has 3 new router violations, none a short, and passes after one repair (1 group of 1,046 removed, 0 violations, 18.014 / 23.237 mV); chosen pitch 0.675 um, every figure the frozen search's |
| tool's run | 11:04 to 11:55 | accepted at round 1: pricing 907 groups with 207 dropped, then 1,347 with none; 70 nets ripped; VDD 17.333 and VSS 22.461 mV, setup WNS +69.105 / +261.399 ps, hold +44.177 / +13.472 ps, 0 router violations |
| signoff on the chosen pitch, beside the run | to 11:55 | FAIL on `electrical` (three FF slew pins at 0.3201 ns, limit 0.32), as on the frozen start; `ir` 2.58% and 3.33% |
| replay, signoff on the result, summary | 12:08 to 13:07 | replay: the copy's DEF equals the run's; signoff on the result: all 22 checks pass (verdict PARTIAL, since `--only` leaves the other groups out), `ir` 2.48% and 3.23% |

The target stopped twice before its summary. At 11:55 the chosen pitch's signoff failed, as the frozen pitch's does (known issue 1), and the target treated a failing verdict as a failed step, so the replay and signoff on the result did not start. The release targets now record a signoff's verdict and go on (commit 01292d6); at 12:37 the result's signoff ended PARTIAL with every check passed, a verdict that the first version of that fix did not take, and d0a644b takes signoff's OPEN and PARTIAL too. Both times `flow/release.mk` was replaced in the clone by the fixed version; the target's step records do not read that file, so no step became stale, and every step ran at 4e466a3.

The summary (`build/release/summary-coder.md`, excerpt):

    | result drop VDD (mV) | 17.33299999999993 | 17.333 | yes |
    | result drop VSS (mV) | 22.461 | 22.461 | yes |
    | replay: copy's DEF equals the run's | yes | yes | yes |
    | signoff baseline 0.675 um: checks not passed | electrical | electrical | yes |
    | signoff result: checks not passed | none | none | yes |
    | commit of every step | 4e466a36fac6c3f9c7c53068194611915a763e5c | not given | |

    Every one of the README's 31 figures is this run's.

Wall time from the empty build folder: 5 h 15 min in the first session (02:57 to 08:12, of which the baseline's 1 h 18 min was lost at its stop) and 4 h 7 min in this one (09:00 to 13:07), so 8 h 4 min of steps that were kept. The stock flow took 1 h 55 min, the band 1 h 18 min, the baseline search 2 h 4 min and the tool's run 51 min, every step beside other full-size runs. The handed-back database differs from the frozen start's run by its bytes (`result.odb` SHA-256 f7bb42e7 against 754c786b), since the clean clone's start is 80c2abac and not 50a31520; every figure is the same.


A clean clone builds the coder's start byte for byte on both machines (80c2abac), while the frozen start (50a31520) was made in a checkout at another path; the first databases that differ are global routing's, as the first run found. Every figure that the rounds measure on the two starts is the same.
