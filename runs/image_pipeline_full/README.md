# Full-size image pipeline: noise band, baseline and the tool's run

These runs take the full-size image pipeline's start (`make start-full`, 1,360 ps processing period, 49,230 placed cells, its record in `runs/image_pipeline_start`) through `make noise-full`, `make baseline-full` and `make run-full`. The start is measured once by the rounds' own steps (`make start-measure-full`, 11 minutes): drop 51.686 mV on VDD and 81.340 mV on VSS by `analyze_power_grid`, 51.620 and 81.340 mV by the engine (0.128% and 0.000% apart), slow-corner setup WNS +81.47 ps, fast +462.45 ps, hold WNS +49.03 and +15.25 ps, 612 router markers, no open net. Figures below are from the `summary.tsv` or `progress.tsv` of each run folder under `build/rounds/`.

## Runs that decided something

**The planner kept no VSS group.** The first full-size plans (in the noise band's run and in the tool's first run, 21:55 and 22:01) served the VSS hot spot at a line-buffer SRAM (81.34 mV, target 65.07 mV) for 15 minutes and kept no group, while VDD fell from 51.62 to 48.64 mV. A build with the keep rule's reasons printed showed each candidate lowering the hot spot by 1.6 to 2.8 mV but raising 830 to 920 instances above the target (about 68 mV, beside the bank) by up to 2.2 mV, more than the 5% allowance. A strap from the hot spot to a cooler part of the net feeds the hot spot through that part. The keep rule now also lets an instance rise up to the served hot spot's new drop, so that the net's worst drop never rises. The same start then planned to VDD 41.06 mV and VSS 64.39 mV with 182 edits in 200 s.

**Killed for memory.** The noise band's first reroute was killed twice in its prepare step (dmesg: `Out of memory: Killed process ... openroad.bin`, 22 GB and then 37.8 GB resident), while two baseline reroutes held 14 GB each. The router's checker over the whole die alone peaked at 38.5 GB (`/usr/bin/time -v`, 5 min 18 s). It now runs in 40 um tiles that overlap by 2 um: the same 612 markers on the start, at 7.1 GB; without the overlap the tiles found 498. Runs that go side by side now also take one of two lock slots for each reroute and marker step.

**Baseline pitches and the tool's run restarted.** Both were stopped and started again at 23:02 on the engine of commit 4414760, whose split crossing vias keep a cut on the stripe's centre lines (the cause of the reduced block's VSS disagreement), since their plans of 22:31 had been made without it.

**Router passes.** A noise reroute of 20 nets took 8 minutes for the router's first pass over the whole die and 3 to 10 minutes for each later one, with 29 violations standing from the second pass to the fifth (`threads8/reroute_route1.log`, 30 minutes in), so one reroute with the 16 passes then allowed would have taken over an hour. The full-size reroutes now stop after 3 passes (`ROUND_ROUTE_ARGS_full`), and every full-size run was started again at 23:45; the marker count of each result is still judged against the start's.

**The band's reroutes side by side.** One full-size noise reroute with its measurement took 45 minutes (the 8-thread reroute of 23:49 to 00:33), so three in a row would have held the tool's run, which waits for the band before it judges its result, until after 02:00. The third reroute (4 threads, its own set of 20 nets) was started at 00:34 as a part of its own (`make .../noise-full/part4/summary.tsv`), while the first run went on with its 8- and 6-thread reroutes and was stopped once the second was measured; `collect-noise` then takes the spread over the start and the three results. `make noise-full` now runs the three as parts.

**Baseline cut short for memory.** At 00:55 the machine had 1 GB free with two reroutes (the 1.35 um baseline pitch and the band's 6-thread part, 14 GB each), signoff on the tool's result and five run processes, while the band's 4-thread part waited for a router slot. The 1.35 um pitch was stopped, so that the band, which the tool's run waits for, could go on; the baseline run stopped starting new pitches with it.

## Noise band

Three reroutes of the start, each of its own set of 20 signal nets (the plan of the start marked none, so the minimum of 20 applied) with 8, 6 and 4 router threads, each extracted, timed and measured as a round's result (`build/rounds/noise-full/summary.tsv`, collected from `part8_6` and `part4`):

| run | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | router markers | agreement VDD / VSS |
| --- | --- | --- | --- | --- |
| start | 81.47183 / 462.44764 | 49.0284 / 15.2505 | 612 | 0.128% / 0.000% |
| 8 threads | 81.47172 / 462.45530 | 49.0284 / 15.2505 | 614 | 0.128% / 0.000% |
| 6 threads | 81.47039 / 462.47778 | 49.0284 / 15.2505 | 618 | 0.129% / 0.000% |
| 4 threads | 81.47183 / 462.44764 | 49.0284 / 15.2505 | 618 | 0.128% / 0.000% |

The band is 0.0014 ps of setup WNS at the slow corner and 0.030 ps at the fast one, with no TNS and no hold spread. It is above zero, as required, but so small that a round's result may lose almost nothing. A reroute of 20 nets also left 2 to 6 router markers more than the start, which the acceptance, judging markers against the start alone, does not allow for.

## Baseline

The baseline runs that this record first held (2.7 and 1.35 um) came from a script that was unfair to VSS and read no deck rules. They were run again at every pitch with the corrected policy; `runs/image_pipeline_baseline` holds them. No pitch kept the timing bar, so the baseline is the start.

## The tool's run

The run below was planned before the baseline was known. It was repeated at 08:01 on commit cf81a68 with the baseline of the pitches from 2.7 to 0.16875 um (`ROUND_BASELINE_full`, none kept the bars, so the target again followed from the start alone): the same three pricing passes (9, 2 and 0 groups dropped), the same change list row for row, no net ripped, and the same figures to the last digit (setup WNS 81.47183 and 462.44608 ps, 612 markers, VDD 39.371 and VSS 63.020 mV, agreement 0.529% and 0.001%, accepted at round 1). The 0.064 um pitch, finished later, did not keep the bars either. The signoff below is of the first run's database; the repeated run's list is identical and was not judged again.

`make run-full` with `ROUND_BASELINE_full` empty (the baseline was not yet known, so the run planned to 80% of the start, less a planning margin of 1.95 mV) and the band waited for. Pricing settled at the third plan: 49 groups and 9 dropped, 53 and 2 dropped, then 53 with none dropped, each plan about 3 minutes and each pricing pass about 7. The engine planned VDD from 51.62 to 39.16 mV and VSS from 81.34 to 63.02 mV with 53 straps and 202 vias on M5 and M6. The router's marker step flagged no signal net against the new shapes, so the reroute ripped no net, and the result was measured as applied. `placement_run.png` shows the cells (grey), the macros (blue outline), the stock M5 and M6 stripes, the bump boxes (green) and the list's straps and vias (red), drawn by `flow/picture.py` from the start's export and `build/rounds/run-full/round1/changes.tsv`.

The round's own steps then measured the result once the band was written (02:24): setup WNS 81.47183 ps at the slow corner (start 81.47183) and 462.44608 ps at the fast one (start 462.44764, 0.0016 ps lower, inside the 0.030 ps band), no TNS, hold WNS 49.0088 and 15.2381 ps with no violation, 612 router markers as at the start, no open net and no dont-touch or clock net changed. `analyze_power_grid` read VDD 39.371 mV and VSS 63.020 mV, the engine 39.163 and 63.019 mV (0.529% and 0.001% apart). The round was accepted and handed back: VDD 23.83% and VSS 22.52% below the start by the flow's analysis.

```
round1/result	agreement_pct	VDD	0.529
round1/result	agreement_pct	VSS	0.001
round1	accepted	-	1
result	drop_cut_pct	VDD	23.83
result	drop_cut_pct	VSS	22.52
```

Signoff judged the first round's result (`make RESULT_DB_full=build/rounds/run-full/round1/result.odb signoff-result-full`, the result streamed again through the flow's final report as the variant `doily`) in a fresh process with the `[frozen]` start, 17 minutes at 6 jobs:

```
FAIL  ir           0 of 2 items passed, 769 s
        fail drop/VDD: 5.6306 % (at most 5), 39.4 mV at clkbuf_leaf_70_proc_clk_regs (75.06, 6.21)
        fail drop/VSS: 9.0107 % (at most 5), 63.1 mV at clkbuf_leaf_80_proc_clk_regs (10.314, 10.8)
PASS  drc          3 of 3 items passed, 1024 s
SIGNOFF FAIL image_pipeline (not signed off): 20 passed; failed: ir; open: electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
```

| figure (signoff) | start | first round's result |
| --- | --- | --- |
| worst drop VDD | 51.7 mV (7.39%) | 39.4 mV (5.63%), 23.8% lower |
| worst drop VSS | 81.4 mV (11.64%) | 63.1 mV (9.01%), 22.5% lower |
| setup slack SS / TT / FF | 81.472 / 352.231 / 462.258 ps | 81.472 / 352.228 / 462.256 ps |
| hold slack SS / TT / FF | 49.115 / 29.856 / 15.230 ps | 49.150 / 29.771 / 15.220 ps |
| judged deck markers, stock-rule markers | 0, 10,769 | 0, 10,812 (V5.M6.AUX.2 1,689 to 1,732) |
| router violations, open nets | 0, 0 | 0, 0 |
| cells added, removed, resized, moved; nets rerouted | | 0, 0, 0, 0; 2 (VDD and VSS) |
| slew pins over 0.32 ns (pending) | 6 / 3 / 8 | 6 / 3 / 8 |

The drop fell by more than 20% on both nets by signoff, and timing, decks and connectivity held, but `ir` still fails signoff's 5% limit on both nets, as the start did by more. That limit is the block's and not the tool's bar; a stock grid that ends on M6 is not expected to reach it with straps on M5 and M6 (specification, The block's share of the supply drop). `make judge-start-full`'s verdict script reads this report as failing on the drop and the pending slew items alone.

## Probe: the tool's round planned to the script's drop

To see how far the tool gets where the script does, one round was run at 08:52 with the script's 2.7 um engine drops given as the baseline (VDD 40.82, VSS 46.49 mV, although that pitch did not keep the bars; targets 39.42 and 45.09 mV with a planning margin of 1.39 mV), `ROUND_ROUNDS=1` and its own folder (`build/rounds/probe-script27`, not a make target).

| pricing pass | groups planned | edits | planned drop VDD / VSS | groups dropped |
| --- | --- | --- | --- | --- |
| 1 | 135 | 526 | 39.42 / 44.99 mV | 18 |
| 2 | 154 | 635 | 39.39 / 45.08 mV | 6 |
| 3 | 118 | 488 | 42.08 / 50.98 mV, planner stopped at 900 s | 2 |
| 4 | 93 | 386 | 44.99 / 54.95 mV, planner stopped at 900 s | 3 |

The probe was stopped at 09:48, before pricing settled, and nothing was applied. In the fourth plan the planner spent its last minutes on one VSS hot spot whose batches it kept rejecting (`FILLER_30_2155: 53.1128 to 53.1128 mV against 45.0943, 0 of 2 groups kept`, repeated to 809 s); why the banned groups left it there was not looked into.
