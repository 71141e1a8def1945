# Bands, baselines and tool runs on the layouts of the reset mend

The three full-size test blocks were laid out again from the RTL of 913f054 (`runs/reset_mend`), with their digests written again before any tool run. This record gives the noise bands, the baseline searches and the tool's runs on those layouts, made on 24 and 25 December 2026 (UTC) in one build folder with the code of 056ab87 (engine) and the flow of a795da5, which no later commit changes. Every step ran by the make targets below, with the measured starts of `runs/reset_mend` read back:

    make /work/main/build/rounds/noise-<variant>/summary.tsv ROUND_PREREQUISITES_<variant>= ROUND_DATE_CHECKS=
    make -j3 baseline-<variant> ROUND_PREREQUISITES_<variant>= ROUND_DATE_CHECKS= ROUND_BAND_WAIT=14400
    make run-<variant> ROUND_PREREQUISITES_<variant>= ROUND_DATE_CHECKS=
    make replay-<variant> ROUND_PREREQUISITES_<variant>= ROUND_DATE_CHECKS=
    make signoff-result-<variant>, make signoff-baseline-<variant>-<pitch> (RESULT_CORES_<variant>=6)

No release target ran: their step records were not written for these starts, so `make release-<variant>` would have built every start again (known issue 43).

## Memory

The three blocks' bands and baseline searches were started together at 20:41 to 20:58 on 24 December, the drop with a router slot of its own (`ROUND_SLOT_DIR_filter`, one slot), so that three router steps could run at once beside the two shared slots. Each run process holds 1.1 to 1.8 GB, and at the start eighteen pitches were measured side by side. Between 21:06 and 21:33 the kernel ran out of memory and killed four reroutes in their routing step: the coder's 8- and 6-thread noise reroutes (10.5 and 11.3 GB), the image pipeline's 4-thread noise reroute (13.0 GB) and the drop's 8-thread noise reroute (15.1 GB). A watch that held the youngest reroute while less than 4 GB was free did not stop it, since the memory went on growing in the other processes.

The drop was stopped at 21:33, its six pitches measured before their reroutes (below), and the three killed reroutes were run again from their plans in new folders. The watch was set to hold the youngest reroute below 7 GB free and to let it go on at 15 GB; it held one reroute once, for 2.5 minutes, and no process was killed after that. The image pipeline's steps were given the slots first for 12 minutes by holding the coder's waiting steps (22:33 to 22:45). This is known issue 29.

Second start (25 December, from 03:17): the image pipeline's and the coder's tool runs and the drop's band ran side by side in the two shared slots, with a watch that held the drop's waiting steps while another block's step waited for a slot. The drop's two noise reroutes took both slots while the image pipeline was pricing, and at 04:26 the memory watch (hold below 7 GB free) held the younger of them, the six-thread reroute at 13.9 GB, which kept its slot while held. It was let go by hand at 04:44, when 11 GB were free, and the watch was set to hold below 5 GB and let go at 10 GB. The image pipeline's round-1 reroute waited for a slot from 04:39 to about 05:09. The drop's baseline search was started only once its band was done, no more than one router ran and 18 GB were free (05:52). No process was killed.

## Image pipeline

Band, from the start and three reroutes of 650 nets each (none of them with a router violation):

| reroute | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | nets rewired |
|---|---|---|---|
| start | +82.682 / +526.989 | +38.806 / +16.626 | |
| 8 threads (made on 24 December before this record, `runs/reset_mend`) | +82.887 / +526.902 | +38.806 / +16.626 | 409 |
| 6 threads (likewise) | +82.401 / +526.988 | +38.806 / +16.626 | 406 |
| 4 threads (run again after the memory stop, 21:39 to 23:29) | +82.646 / +526.902 | +38.806 / +16.626 | 415 |
| band | 0.486 / 0.087 | | |

Baseline search: every pitch measured before its reroute, order by share 0.675 (0.492), 0.064 (0.575), 1.35 (0.575), 0.16875 (0.636), 0.3375 (0.725), 2.7 um (0.747). The first batch, 2.7 and 0.675 um, was rerouted (71 and 408 nets ripped, no router violation after either), both passed the owner's judgement, and 0.675 um's share after the reroute, 0.493, is below 1.35 um's 0.575, so the search stopped after one batch at 23:53. Baseline 0.675 um: VDD 25.798, VSS 34.334 mV; setup WNS +80.288 and +518.596 ps, hold +38.807 and +16.632 ps. Signoff on it (`make signoff-baseline-full-0.675`, 23:57 to 00:23): every check of timing, layout, decks and logic passes, `ir` 25.8 mV (3.69%) at `clkbuf_leaf_18_sensor_clk` and 34.4 mV (4.91%) at `clkbuf_leaf_1_proc_clk`.

## Entropy coder

Band: the start and three 650-net reroutes, setup WNS slow +76.655 (start), +76.696, +76.681, +76.687 ps and fast +242.061, +242.084, +242.170, +242.088 ps, so 0.041 and 0.109 ps; none with a router violation. The 8- and 6-thread reroutes are the runs made again after the memory stop.

Baseline search: order 0.675 (0.432), 1.35 (0.458), 0.064 (0.540), 2.7 (0.540), 0.16875 (0.587), 0.3375 um (0.664). The first batch, 2.7 and 0.675 um, passed (9 and 55 nets ripped, no router violation), and 0.675 um's share after its reroute, 0.433, is below 1.35 um's 0.458, so the search stopped at 00:38 on 25 December. Baseline 0.675 um: VDD 17.947, VSS 21.804 mV; setup WNS +77.148 and +242.783 ps, hold +38.745 and +14.698 ps.

Signoff on the coder's baseline (`make signoff-baseline-coder-0.675`, 00:45 to 01:13): every check of timing, layout, decks and logic passes but `rtl`, which errored: signoff's Yosys read of the RTL (read_slang) had not finished after 15 minutes beside the full-size runs, and its fallback reader does not take the RTL's package import. Run again on its own in the pitch's working folder (`signoff run <pitch file> --only rtl`, 01:16 to 01:45), `rtl` passed 6 of 6 items in 1,726 s; its Yosys took 11 GB. `ir`: 18.0 mV (2.57%) and 21.8 mV (3.12%), both at `clkbuf_1_0__f_proc_clk`.

## Netlist drop

First start, 24 December: stopped at 21:33 for the memory, with its six pitches measured before their reroutes (VDD / VSS, mV): 2.7 um 39.057 / 45.500, 1.35 um 31.293 / 34.421, 0.675 um 26.804 / 30.772, 0.3375 um 38.047 / 49.028, 0.16875 um 33.894 / 41.327, 0.064 um 30.377 / 36.380. None of its band's reroutes finished.

Second start, 25 December from 03:21, beside the other two blocks' tool runs (Memory, second start). Its runs start with no replayed list (`ROUND_REPLAY_LIST_filter=`), since release 1.0's list replays only against the earlier full-size start, which was not rebuilt. Band, from the start and three reroutes of 650 nets each, none with a router violation:

| reroute | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | nets rewired | router passes |
|---|---|---|---|---|
| start | +89.564 / +429.704 | +38.912 / +16.671 | | |
| 8 threads | +90.182 / +430.235 | +38.911 / +16.671 | 415 | 629, 17, 2, 0 |
| 6 threads | +89.668 / +430.038 | +38.912 / +16.671 | 420 | 749, 17, 3, 0 |
| 4 threads | +89.862 / +440.435 | +38.912 / +16.671 | 416 | 800, 38, 10, 0 |
| band | 0.617 / 10.731 | | | |

The fast corner's band is wide because the four-thread reroute moved the fast corner's worst path: its setup WNS there is 10.7 ps above the start's, the other two within 0.6 ps. The band takes the widest spread, as the specification's noise band does. Six pins over the slew limit's band at the fast corner set a slew band of 0.000329 ns; no capacitance or fanout pin moved.

Baseline search (`make -j3 baseline-filter`, from 05:52): the six pitches were measured again before their reroutes, to the same figures as the first start's, and ordered by share 0.675 (0.515), 0.064 (0.583), 1.35 (0.601), 0.16875 (0.651), 0.3375 (0.731), 2.7 um (0.750). The first batch, 2.7 and 0.675 um, was rerouted (82 and 416 nets ripped; router passes 1,451, 39, 12, 0 and 6,598, 258, 145, 7, 0 violations), both passed the owner's judgement with no pin over a limit, and 0.675 um's share after its reroute, 0.516, is below 0.064 um's 0.584, so the search stopped after one batch at 07:33:

| pitch | drop VDD / VSS (mV) | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | nets ripped |
|---|---|---|---|---|
| start | 52.062 / 82.221 | +89.564 / +429.704 | +38.912 / +16.671 | |
| 2.7 um | 39.082 / 45.519 | +87.369 / +427.663 | +38.939 / +16.674 | 82 |
| 0.675 um, the baseline | 26.868 / 30.872 | +83.046 / +422.661 | +38.952 / +16.677 | 416 |

The baseline's setup WNS is 6.5 ps under the start's at the slow corner and 7.0 ps at the fast one, which the owner's judgement allows (no new violation) and the tool's bars do not. Signoff on the baseline (`make signoff-baseline-filter-0.675`, 07:44 to 08:00, six cores): every check of timing, layout, decks and logic passes, `antenna` not applicable; `ir` 26.9 mV (3.84%) at `clkbuf_2_3_0_sensor_clk` and 30.9 mV (4.41%) at `clkbuf_leaf_4_sensor_clk`.

The drop's tool run (`make run-filter ROUND_REPLAY_LIST_filter=`), planned to this baseline less the planning margin, began at 07:37 in the second start and was stopped with its session in its first round's pricing; it was run again in the third start (Tool runs).

## Tool runs

### First start (24 and 25 December, stopped)


Image pipeline (`make run-full`, from 23:53 on 24 December): round 1 planned to the baseline less the planning margin. Pricing settled in six passes, each of about 11 minutes:

| pass | groups planned | dropped | why | priced setup WNS slow / fast (ps) |
|---|---|---|---|---|
| 1 | 2,499 | 465 | failing paths at the slow corner, 82 nets held critical | +81.056 / +524.851 |
| 2 | 2,599 | 2 | a FIFO storage data net (`_45181_`) on three failing fast paths gained 0.005 fF with no group in reach | +82.922 / +526.750 |
| 3 | 2,597 | 9 | the same net | +82.922 / +526.751 |
| 4 | 2,586 | 53 | no path net loaded; three loaded clock nets | +82.922 / +526.753 |
| 5 | 2,556 | 25 | two watched clock nets loaded | +82.922 / +526.843 |
| 6 | 2,529 | 0 | | +82.922 / +527.034 |

Its reroute (144 nets sent, 197 marked nets guarded) began at 01:24 and had 1,091 violations after its first pass when the records were written; it handed back nothing, and the run was stopped with it.

Entropy coder (`make run-coder`, from 00:38 on 25 December): round 1 priced above the start at both corners in one pass (957 groups, none dropped, +78.159 / +242.712 ps), ripped and rewired 47 nets (router passes 406, 10, 2, 0 violations; supply shapes match) and measured:

| figure | start | round 1 |
|---|---|---|
| drop VDD / VSS (mV) | 41.446 / 52.432 | 17.293 / 20.914 (58.28% / 60.11% below; baseline 17.947 / 21.804) |
| agreement VDD / VSS | 0.000% / 0.000% | 0.002% / 0.002% |
| setup WNS slow / fast (ps) | +76.655 / +242.061 | +77.750 / +242.327 |
| hold WNS slow / fast (ps) | +38.740 / +11.272 | +38.745 / +13.292 |
| router violations | 0 | 0 |

The deck on its window (one window of 9,757 um2 of the 10,041 um2 die, 01:38 to 02:03) found 21,679 new markers: 21,577 vias under wider straps, 53 on rerouted nets' own shapes and 49 V5.M6.AUX.2 markers classed as touching the change list, for example at (88.464, 59.392) on `bus_rdata[9]` beside strap 5732 and at (89.088, 65.216) on `bus_valid` beside strap 5739. These are the markers of known issue 42: the via-width rule marks a rewired net's V5 against its own M6, and the comparison fails them because a strap lies within 136 nm. The round was rejected at 02:03 and rolled back the 22 groups nearest the markers; round 2 had begun when the records were written, and the run was stopped with it. `placement_coder_round1.png` shows round 1's list (red) over the coder's placement, drawn by `flow/picture.py` from the start's export.

### Second start (25 December, from 03:17)

Both runs were started again from the kept bands and baselines, in new folders, with the same code and the same make targets.

Image pipeline (`make run-full`, from 03:17). Round 1's pricing planned 2,491 groups and dropped 464 in its first pass, against 2,499 and 465 in the first start, for the same 82 nets held critical; passes 2 to 6 planned and dropped the same counts as the first start's and priced the same setup WNS, +82.922 / +527.034 ps after pass 6. That the first pass differs by eight groups from one start to the next is known issue 40. The reroute (144 nets sent, 197 marked nets guarded) waited from 04:39 for a router slot, which the drop's noise reroutes held, and routed from 05:17 to 05:42 on eight threads, with router passes of 1,091, 29, 9 and 0 violations; every net was rewired and the supply shapes match. Measured:

| figure | start | round 1 |
|---|---|---|
| drop VDD / VSS (mV) | 52.312 / 82.198 | 24.780 / 33.390 (52.63% / 59.38% below; baseline 25.798 / 34.334) |
| agreement VDD / VSS | | 0.024% / 0.002% |
| setup WNS slow / fast (ps) | +82.682 / +526.989 | +82.795 / +527.034 |
| hold WNS slow / fast (ps) | +38.806 / +16.626 | +38.807 / +16.632 |
| pins over a slew or capacitance limit | 0 | 0 |
| router violations | 0 | 0 |

The deck on its windows (06:05 to 06:32) found 36,949 markers in the start's windows and 61,965 in the result's: 25,341 new, of which 24,804 are vias under wider straps, 239 lie on rerouted nets' own shapes, and 298 are classed as touching the change list: 296 V5.M6.AUX.2 at rewired nets' V5 vias and 2 M5.S.5. The round was rejected at 06:32 and rolled back the 186 groups nearest the markers. The two M5.S.5 markers are the two edges of a 1 nm parallel run at (38.664 to 38.688, 98.357) between two rerouted nets on neighbouring M5 tracks, `net5384` (from y 98.357 up) and `s_sum[0][9]` (up to y 98.358); the nearest change-list shapes, strap 20134 and its V4 via (48 nm away) and strap 8873, belong to neither edge. `placement_full_round1.png` shows round 1's list (red) over the placement, drawn by `flow/picture.py` from the start's export. 

Round 2 priced 2,514 groups above the start at both corners in one pass (+82.889 / +527.034 ps, none dropped, 178 marked nets guarded), ripped and rewired 100 nets (router passes 853, 26, 14, 0; supply shapes match) and measured VDD 24.704 and VSS 33.485 mV (52.78% and 59.26% below the start, agreement 0.023% and 0.000%), setup WNS +82.795 / +527.034 ps and hold WNS +38.807 / +16.632 ps, with no pin over a limit. The deck found 22,525 new markers: 22,240 vias under wider straps, 237 on rerouted nets' own shapes and 48 V5.M6.AUX.2 markers classed as touching the change list. The round was rejected at 08:09 and rolled back 35 groups; round 3, the run's last, priced 2,498 groups in one pass and was stopped with its session at 08:25, when its reroute's prepare step had ended.

Entropy coder (`make run-coder`, from 03:17):

| figure | start | round 1 | round 2 | round 3 |
|---|---|---|---|---|
| groups planned, dropped by pricing | | 957, 0 | 961, 0 | 952, 0 |
| priced setup WNS slow / fast (ps) | | +78.159 / +242.712 | +78.211 / +242.756 | +78.211 / +242.757 |
| nets ripped and rewired | | 47 | 46 | 38 |
| router passes (violations) | | 406, 10, 2, 0 | 431, 17, 4, 1, 1, 0 | 406, 13, 3, 1, 1, 0 |
| drop VDD / VSS (mV) | 41.446 / 52.432 | 17.293 / 20.914 | 17.294 / 21.123 | 17.302 / 21.144 |
| setup WNS slow / fast (ps) | +76.655 / +242.061 | +77.750 / +242.327 | +77.806 / +242.374 | +78.288 / +242.752 |
| hold WNS slow / fast (ps) | +38.740 / +11.272 | +38.745 / +13.292 | +38.745 / +13.162 | +38.746 / +13.109 |
| new deck markers: vias under wider straps, rerouted nets' own, touching the change list | | 21,577, 53, 49 | 20,882, 55, 18 | 20,643, 44, 12 |
| verdict | | rejected (49 V5.M6.AUX.2), 22 groups rolled back | rejected (18 V5.M6.AUX.2), 10 groups rolled back | rejected (12 V5.M6.AUX.2), 4 groups rolled back; the run's last round |

Round 1 gave the first start's figures to the last digit and was rejected on the same 49 markers. Every round met each bar that the rounds judge but the deck's: the drop below the baseline and at least 20% below the start, setup and hold above the start at both corners, no pin over a limit, no router violation, supply shapes matching. With round 3, the last of three that a run may make, rejected at 07:46, the run handed back the start unchanged and ended without a result, so no replay or signoff on a result followed.

### Third start (25 December, from 09:07)

The image pipeline's and the drop's runs were started again in new folders, with the same code, make targets, bands and baselines, since the second start's image pipeline run (in its round 3) and drop run (in its first round's pricing) were stopped with their session and the flow does not resume a run. The two ran side by side in the two shared slots, with no other block's step and no memory watch holding anything; the least free memory seen was 12 GB, with both reroutes running at 14 and 15 GB. No process was killed.

Image pipeline (`make run-full`, from 09:07). Round 1 planned and priced 2,499 / 465, 2,599 / 2, 2,597 / 9, 2,586 / 53, 2,556 / 25 and 2,529 / 0 groups planned / dropped in its six passes, the first start's counts (the second start's first pass had 2,491 / 464; known issue 40), priced at +82.922 / +527.034 ps after the last. From there on it gave the second start's figures to the last digit: 144 nets ripped and rewired (router passes 1,091, 29, 9, 0; supply shapes match), VDD 24.780 and VSS 33.390 mV, setup WNS +82.795 / +527.034 ps, hold WNS +38.807 / +16.632 ps, no pin over a limit, and the deck's 25,341 new markers in the same classes (24,804 vias under wider straps, 239 on rerouted nets' own shapes, 298 touching the change list: 296 V5.M6.AUX.2 and the two M5.S.5 edges). Rejected at 11:29, 186 groups rolled back. Round 2 likewise repeated the second start's round 2 (2,514 groups in one pass, 100 nets, 24.704 / 33.485 mV, 48 V5.M6.AUX.2 markers) and was rejected at 13:07, 35 groups rolled back. Round 3 priced 2,498 groups in one pass (none dropped, +82.890 / +527.034 ps, 178 marked nets guarded), ripped 93 nets and rewired 92 (router passes 783, 34, 14, 0; supply shapes match) and measured VDD 24.774 and VSS 33.485 mV (52.64% and 59.26% below the start, agreement 0.068% and 0.001%), setup WNS +82.795 / +527.034 ps and hold WNS +38.807 / +16.632 ps, with no pin over a limit. The deck (14:21 to 14:52) found 21,944 new markers: 21,699 vias under wider straps, 204 on rerouted nets' own shapes and 41 V5.M6.AUX.2 markers classed as touching the change list. With its last round rejected, the run handed back the start unchanged; no replay or signoff on a result followed.

Netlist drop (`make run-filter ROUND_REPLAY_LIST_filter=`, from 09:08): with no replayed list, planned to its baseline (26.868 / 30.872 mV) less the planning margin of 0.926 mV. Round 1's pricing gave the second start's counts for the three passes that both reached, and settled in seven:

| pass | groups planned | dropped | why | priced setup WNS slow / fast (ps) |
|---|---|---|---|---|
| 1 | 2,241 | 609 | failing paths, 143 nets held critical | +87.533 / +424.206 |
| 2 | 3,718 | 37 | failing paths | +89.751 / +429.445 |
| 3 | 3,871 | 1 | failing paths | +89.720 / +429.381 |
| 4 | 3,871 | 18 | failing paths | +89.720 / +429.381 |
| 5 | 3,792 | 2 | failing paths | +89.698 / +429.454 |
| 6 | 3,801 | 189 | failing paths and four loaded clock nets | +89.698 / +429.474 |
| 7 | 4,420 | 0 | | +89.704 / +429.862 |

| figure | start | round 1 | round 2 |
|---|---|---|---|
| groups planned, dropped by pricing | | 4,420, 0 (seventh pass) | 4,441, 0 (one pass) |
| marked nets guarded, nets ripped, nets rewired | | 335, 193, 195 | 358, 174, 175 |
| router passes (violations) | | 1,590, 72, 38, 2, 2, 0 | 1,462, 68, 36, 6, 6, 0 |
| drop VDD / VSS (mV) | 52.062 / 82.221 | 25.964 / 30.681 (50.13% / 62.68% below; baseline 26.868 / 30.872) | 26.168 / 31.313 |
| agreement VDD / VSS | | 0.023% / 0.000% | 0.032% / 0.002% |
| setup WNS slow / fast (ps) | +89.564 / +429.704 | +89.734 / +429.805 | +89.714 / +429.670 |
| hold WNS slow / fast (ps) | +38.912 / +16.671 | +38.945 / +16.675 | +38.939 / +16.674 |
| pins over a slew or capacitance limit | 0 | 0 | 0 |
| new deck markers: vias under wider straps, rerouted nets' own, touching the change list | | 26,416, 379, 342 (336 V5.M6.AUX.2, 6 M5.S.5) | 24,468, 402, 216 (all V5.M6.AUX.2) |
| verdict | | rejected by the deck alone, 200 groups rolled back | rejected by the deck, 149 groups rolled back; VSS above the baseline, which the round does not judge |

Round 1 met every bar that the rounds judge but the deck's: the drop below the baseline and at least 20% below the start, setup and hold above the start at both corners, no pin over a limit, no router violation, supply shapes matching. Its six M5.S.5 markers are three 24 nm gaps between a rerouted net's new M5 and an unchanged neighbour's M5 on the adjacent track, with 1 nm, 14 nm and 26 nm of parallel run: `net6636` (rerouted) beside the VIA56 landing of `net5534` (marked, but guarded as a neighbour of a critical net and so left in its start wiring) at (54.600 to 54.624, 12.341), `net6636` beside another neighbour at (54.648 to 54.672, 12.021 to 12.035), and `out_data[44]` (rerouted) at (116.280 to 116.304, 107.999 to 108.025). The nearest change-list shapes, straps 11575 and 22266 and strap 7363 with its V5 via 7382, lie 48 to 114 nm from the edges and are part of none of them; both edges of each marker are signal wiring (`result_nets.tsv` and `result.def` of the round's deck folder). Round 2 planned 4,441 groups with round 1's 200 banned, and its plan left 92 hot spots above the target and ended at 26.114 / 31.266 mV by the engine (target 25.941 / 29.946); it measured 26.168 / 31.313 mV, so its VSS drop lies 0.441 mV above the baseline. The round's acceptance does not judge the drop (known issue 47), and the deck rejected it on 216 V5.M6.AUX.2 markers alone; its setup WNS at the fast corner is 0.034 ps under the start's, inside the band. Round 3, the run's last, began at 13:45; its pricing planned and dropped 5,071 / 227 (+89.692 / +429.615 ps), 5,446 / 417 and 5,256 / 0 groups in three passes, and its reroute had begun when these records were written.

### Reach probe

Known issue 42 says that the comparison fails a via-width marker on a rewired net's own V5 because a strap lies within its reach of 136 nm. To see whether that alone rejected these rounds, `reach_probe.py` (in this folder) ran the flow's comparison again on the kept markers of three rounds with a reach of zero for the rules that mark a cut against its own metal (V<n>.M<m>.AUX.2) and nothing else changed. It is a probe outside the flow and changes no verdict:

| round | touching the change list, flow's reach | with a reach of zero for V<n>.M<m>.AUX.2 | rerouted nets' own | verdict under the probe |
|---|---|---|---|---|
| image pipeline, round 1 | 298 (296 V5.M6.AUX.2, 2 M5.S.5) | 2 (the two M5.S.5) | 535 | fail |
| coder, round 1 | 49 | 0 | 102 | pass |
| coder, round 2 | 18 | 0 | 73 | pass |
| coder, round 3 | 12 | 0 | 56 | pass |
| image pipeline, round 2 | 48 | 0 | 285 | pass |
| drop, round 1 (third start) | 342 (336 V5.M6.AUX.2, 6 M5.S.5) | 6 (the six M5.S.5) | 715 | fail |
| drop, round 2 (third start) | 216 | 0 | 618 | pass |
| image pipeline, round 3 (third start) | 41 | 0 | 245 | pass |

So with the reach of zero each of the coder's three rounds and the image pipeline's second round pass the deck, and the image pipeline's first round fails only on the two M5.S.5 edges between two rerouted nets, which a reach of zero for cut rules does not cover: they are classed as touching the list because straps lie within 136 nm of an edge pair that belongs to two signal nets alone. The drop's round 1 keeps its six M5.S.5 edges in the same way, and in each of its three runs one edge is an unchanged neighbour's (Third start), so a class for markers whose edges all lie on rerouted nets would not pass them either; a test of whether an edge lies on a change-list shape would. The probe's outputs were written outside the repository, and the drop's two rounds and the image pipeline's round 3 were probed on 25 December after their decks.

## What was not run

- The rounds past those given in the third start: the drop's round 3 past its pricing, and its replay and signoff on a result; the session's stop ends it.
- The coder's replay and signoff on a result: its run handed back the start.
- The drop's replay of release 1.0's list (no origin on this layout).
- A fix of the deck comparison's class test (known issue 42); the probe above changes no verdict of the flow.
- Any release target, and CI on a clean clone of these commits, which change only documents and records since 4b04f44 (a clean clone of 4b04f44 passed CI in 44.7 minutes; README, Other requirements).
