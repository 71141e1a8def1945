# Entropy coder: period, stock flow and start

The coder (`tests/cases/entropy_coder`) went through the stock flow at full size twice on 6 cores, beside the image pipeline's rebuild and the netlist drop's flow. The netlist does not depend on the period, since mapping takes no target from it.

## Period

The synthesized netlist at the floorplan had its worst processing paths near 740 ps (a table read into the code merge) and an 800 ps output-ready port path behind its 30% budget. The image pipeline's paths grew about 12.6% from the floorplan to the routed block, so the first run used 950 ps.

| run | period | repair after the tree | global route | routed, slow corner |
|---|---|---|---|---|
| 1 (RTL before its last two edits) | 950 ps | +34.5 to +105.2 ps, at its 100 ps margin | +49.6 to +100.5 ps | +107.9 ps, 11.4%, above the window |
| 2 (the committed RTL) | 800 ps | -6.7 to +89.8 ps, unable to repair all | +39.6 to +91.9 ps | +68.8 ps, 8.6% |

Repair stops at its 100 ps margin wherever it can reach it, and that margin is 11% to 12.5% of a period near 800 ps, so the block lands inside the window only where repair runs out first. Repair run again from run 1's clock tree database at 900, 860 and 820 ps (not flow runs) ended at +87, +84 and +77 ps, all near 9.5%, which led to 800 ps. A rerun whose repair reaches further could land above 10%.

## Start

Run 2 took 51 minutes (detailed routing 26 minutes, 12.1 GB), with no router violation at its end. Synthesis gives 39,896 cells and the routed block 42,484 (64.7% at the floorplan check, 64.1% routed), against the requirement's estimate of about 24,000. The histogram's 4,096 counter flops have an asynchronous reset and take a tie cell each for their unused set input. The design was neither padded nor cut to meet the estimate.

Signoff on the start in a fresh process (`make judge-start-coder`): 20 checks of timing, layout, decks and logic pass (LVS and the deck check among them), `ir` fails, which is the tool's starting point, and nothing is pending.

```
figures: synth_cells=39894 ... core_area_um2=9322.3 cell_area_um2=5238.4 ... period_ns=0.8 setup_slack_ns=0.068808 hold_slack_ns=0.013098
FAIL  ir  0 of 2 items passed: 6.0723 % (at most 5), 42.5 mV at clkbuf_leaf_15_proc_clk_regs (4.698, 42.39)
                               7.7303 % (at most 5), 54.1 mV at clkbuf_leaf_176_proc_clk_regs (87.372, 35.64)
```

The workload ran on the routed netlist at 800 ps (BENCH PASS), and the start measured by the rounds' own steps (`make start-measure-coder`) reads:

| figure | value |
|---|---|
| setup WNS slow / fast | +68.808 / +261.258 ps, no TNS |
| hold WNS slow / fast | +44.169 / +13.098 ps, no violation |
| router violations (signoff's routing check) | 0 (the router's own tiled checker: 536) |
| worst drop VDD / VSS, flow's analysis | 42.432 / 53.815 mV |
| agreement with the engine, VDD / VSS | 0.000% / 0.000% |

`placement_start.png` shows the start's export: cells (grey), the two tables against the right edge (blue outlines), the stock M5 and M6 stripes, the nine bump boxes (green) and the routing blockage (black square).

The same start measured by release 1.0's code (a checkout of 31994a1 with the coder's own files beside it and `tests/cases/entropy_coder/release1_rounds.mk`, `make start-coder1`) gives the same figures to the last digit: +68.808 and +261.258 ps, 42.432 and 53.815 mV by the flow's analysis, 42.432 and 53.815 mV by the engine. That measurement is the start of the tool's run as released, which waits for the coder's band and baseline.

## Noise band

`make -j2 noise-coder` (17:33 to 18:47, the current code) rerouted the start three times with 650 nets ripped each, with 8, 6 and 4 router threads, each ending with no violation:

| reroute | router passes (violations) | setup WNS slow / fast (ps) |
|---|---|---|
| start | | +68.808 / +261.258 |
| 8 threads | 525, 25, 18, 4, 4, 0 | +70.081 / +261.250 |
| 6 threads | 429, 20, 4, 0 | +68.913 / +261.301 |
| 4 threads | 719, 26, 9, 1, 1, 0 | +68.754 / +261.252 |

The band, the spread over the start and the three reroutes, is 1.328 ps at the slow corner and 0.050 ps at the fast one, with no TNS. How many nets the tool's rounds rip on the coder is not known yet, so whether 650 is at least as many stays to be checked against its run. The baseline search started after it; it had not finished when these records were written.

## Baseline search

`make -j2 baseline-coder` measured every pitch of the owner's script on an applied copy of the start before any reroute (18:47 to 19:14). The engine and the flow's analysis agree within 0.003% on every pitch. The share is the higher of the two nets' drops as a share of the start's (42.432 and 53.815 mV by the flow's analysis).

| pitch (um) | VDD / VSS before the reroute (mV) | share | search order |
|---|---|---|---|
| 0.675 | 18.000 / 23.170 | 0.431 | 1 |
| 1.35 | 19.406 / 21.749 | 0.457 | 2 |
| 0.064 | 22.200 / 29.484 | 0.548 | 3 |
| 2.7, the coarsest | 23.381 / 29.728 | 0.552 | 4 |
| 0.16875 | 24.526 / 31.904 | 0.593 | 5 |
| 0.3375 | 27.487 / 35.724 | 0.664 | 6 |

The first batch was 2.7 um (always rerouted) and 0.675 um (the lowest share), side by side, and the search ended at 19:45:

```
pitch0.675: 3 router violations that the start lacks, 0 of them shorts
baseline  stop        passing_no_higher
baseline  stop_pitch  0.675   stop_share 0.4318   left_pitch 1.35   left_share 0.4573
baseline  pitch       0.675   drop_analysis VDD 18.014   VSS 23.237
```

| pitch | nets ripped | router violations | setup WNS slow / fast (ps) | hold WNS slow / fast (ps) | drop VDD / VSS (mV) | verdict |
|---|---|---|---|---|---|---|
| 2.7 | 13 | 0 | +66.186 / +260.352 | +44.223 / +14.256 | 23.408 / 29.766 | passes |
| 0.675 | 114 | 3 new, none a short | +59.982 / +259.723 | +44.359 / +14.233 | 18.014 / 23.237 | fails on the new violations |
| 0.675, repaired once | 114 | 0 | +59.982 / +259.723 | +44.359 / +14.233 | 18.014 / 23.237 | passes |

The baseline is the 0.675 um pitch, 18.014 and 23.237 mV, and the coder's targets are 17.317 and 22.540 mV (specification, Baseline). The tool's run at release 1.0's code is recorded in `runs/entropy_coder_release1`.

## Signoff on the chosen pitch

`make signoff-baseline-coder-0.675` took the repaired 0.675 um result through the flow's last stage as a variant of its own and ran signoff on it in a fresh process with the start `[frozen]`, finishing at 21:29 beside the tool's runs. 21 checks pass, the deck check (258 rules), LVS, routing and `ir` among them (VDD 2.5806%, 18.1 mV; VSS 3.3277%, 23.3 mV; at most 5%), and `electrical` fails on the FF slew of three pins:

```
FAIL  electrical   6 of 7 items passed
        fail slew/func/FF: 3 pins over; worst _45345_/A2 0.3201 ns (at most 0.32), _46600_/A2 0.3201 ns (at most 0.32)
SIGNOFF FAIL entropy_coder (not signed off): 21 passed; failed: electrical; not applicable: antenna
```

On the start the same pin reads 0.3173 ns at FF and no pin is over. The rounds' owner judgement (specification, Baseline, Judging and repair) does not run the slew check, so the search took this pitch as passing. An owner who signs off with the slew check would repair it or take the next pitch, 1.35 um, whose share of the start is higher (0.457 against 0.432 before the reroute), so its drop and the targets that follow from it would be higher. The baseline stays at 0.675 um, the stricter target for the tool; the README lists the gap.
