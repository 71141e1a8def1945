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

Stopped at 21:33 for the memory, with its six pitches measured before their reroutes (VDD / VSS, mV): 2.7 um 39.057 / 45.500, 1.35 um 31.293 / 34.421, 0.675 um 26.804 / 30.772, 0.3375 um 38.047 / 49.028, 0.16875 um 33.894 / 41.327, 0.064 um 30.377 / 36.380. None of its band's reroutes finished. Its run was to plan from the start alone (`ROUND_REPLAY_LIST_filter=`), since release 1.0's list replays only against the earlier full-size start, which was not rebuilt.

## Tool runs

Image pipeline (`make run-full`, from 23:53): round 1 planned to the baseline less the planning margin. Pricing settled in six passes, each of about 11 minutes:

| pass | groups planned | dropped | why | priced setup WNS slow / fast (ps) |
|---|---|---|---|---|
| 1 | 2,499 | 465 | failing paths at the slow corner, 82 nets held critical | +81.056 / +524.851 |
| 2 | 2,599 | 2 | a FIFO storage data net (`_45181_`) on three failing fast paths gained 0.005 fF with no group in reach | +82.922 / +526.750 |
| 3 | 2,597 | 9 | the same net | +82.922 / +526.751 |
| 4 | 2,586 | 53 | no path net loaded; three loaded clock nets | +82.922 / +526.753 |
| 5 | 2,556 | 25 | two watched clock nets loaded | +82.922 / +526.843 |
| 6 | 2,529 | 0 | | +82.922 / +527.034 |

Its reroute (144 nets sent, 197 marked nets guarded) began at 01:24 and had 1,091 violations after its first pass when the records were written; it handed back nothing.

Entropy coder (`make run-coder`, from 00:38): round 1 priced above the start at both corners in one pass (957 groups, none dropped, +78.159 / +242.712 ps), ripped and rewired 47 nets (router passes 406, 10, 2, 0 violations; supply shapes match) and measured:

| figure | start | round 1 |
|---|---|---|
| drop VDD / VSS (mV) | 41.446 / 52.432 | 17.293 / 20.914 (58.28% / 60.11% below; baseline 17.947 / 21.804) |
| agreement VDD / VSS | 0.000% / 0.000% | 0.002% / 0.002% |
| setup WNS slow / fast (ps) | +76.655 / +242.061 | +77.750 / +242.327 |
| hold WNS slow / fast (ps) | +38.740 / +11.272 | +38.745 / +13.292 |
| router violations | 0 | 0 |

The deck on its window (one window of 9,757 um2 of the 10,041 um2 die, 01:38 to 02:03) found 21,679 new markers: 21,577 vias under wider straps, 53 on rerouted nets' own shapes and 49 V5.M6.AUX.2 markers classed as touching the change list, for example at (88.464, 59.392) on `bus_rdata[9]` beside strap 5732 and at (89.088, 65.216) on `bus_valid` beside strap 5739. These are the markers of known issue 42: the via-width rule marks a rewired net's V5 against its own M6, and the comparison fails them because a strap lies within 136 nm. The round was rejected at 02:03 and rolled back the 22 groups nearest the markers; round 2 had begun when the records were written. `placement_coder_round1.png` shows round 1's list (red) over the coder's placement, drawn by `flow/picture.py` from the start's export.

## What was not run

- The image pipeline's tool run past its first reroute, its replay and signoff on its result.
- The coder's round 2 and any later round, its replay and signoff on its result.
- The drop's band, baseline, run and replay (stopped for the memory), and its replay of release 1.0's list (no origin on this layout).
- Any release target, and CI on a clean clone of these commits, which change only documents and records since 4b04f44 (a clean clone of 4b04f44 passed CI in 44.7 minutes; README, Other requirements).
