# Image pipeline start

The start is the image pipeline taken by the stock flow (ORFS on asap7, repair steps on, CORNERS = slow fast) from RTL to the routed database, then judged by signoff in a fresh process with `--only timing,layout,decks,logic`. The block, its constraints and its floorplan are described in the reference manual's chapter Image pipeline test block. All runs were made from the repository's root with the make targets named below.

## Runs

Each run below decided something. Slack figures from the flow are its own reports (`reports/.../*.rpt`, the worst setup slack of the processing clock at the slow corner, with the SDC's 5% derates); signoff figures are from `report.json` of the named folder.

**Sizing by synthesis.** The cell count was set by parameters before any layout. Reduced trials (`make ... synth` with `VERILOG_TOP_PARAMS`) gave 4,318 cells for one channel with 6-bit coefficients, 3,441 with 4-bit coefficients and 6,040 for two channels with 4-bit coefficients, so the reduced block got one channel of 4-bit coefficients (3,457 standard cells in the final configuration). At full size, six lanes of two channels gave 43,142 cells with 6-bit coefficients and 48,917 with 7-bit ones (48,905 standard cells and 12 macros), which was kept. A first full-size try with four channels and 8-bit coefficients was stopped in ABC once the reduced trials put it near twice the size.

**Macro placement script.** The first `make floorplan-reduced` stopped in `macro_place.tcl`, because the database names the macros with escaped brackets (`gen_bank\[0\]`) and the lane pattern did not match. The script now strips the escapes before matching.

**Floorplan check.** The second `make floorplan-reduced` failed its check, as it should have:

```
error: macro u_line_buffer.gen_bank\[1\].gen_lane\[0\].gen_64x21.u_ram outside the core
FLOORPLAN CHECK FAIL
```

`place_macro` had rounded the top bank up to the next row, 0.034 um past the core. The script now snaps the top bank down to a row. The same run showed 63.3% utilization at the floorplan, too close to 70% for the growth that repair and the tree bring, so the reduced `CORE_UTILIZATION` went from 61 to 59. The next run passed at 61.3%, and the full-size one at 62.1%.

**A crossing that the SDC missed.** The reduced floorplan at an 800 ps processing period showed its worst setup path into `u_pixel_fifo.u_read_pointer_sync.first_stage[2]`, timed as a synchronous path between the processing and sensor clocks (-65 ps). Yosys had merged the top bit of the Gray read pointer with the equal top bit of the binary read count, so the register lost its `read_gray` name and the `set_max_delay` pattern missed it. The FIFO now keeps its pointers in Gray code alone and derives the binary address from them, and the register handshake lost a register that duplicated its acknowledge toggle, for the same reason.

**First period estimate.** `make floorplan-full` at 800 ps gave -295.7 ps on the multiply and sum path (`coef` or `window` registers into `s_sum`, 1,061 ps of arrival), that is about 1,096 ps of path with setup time and uncertainty. The reduced flow at 800 ps read -68 ps at the floorplan, -114 ps after placement, -92 ps after the repair that follows the clock tree and -120 ps at global route: the path grew by about 6% from floorplan to global route. The same growth on the full-size path gives about 1,162 ps, and a period with 7.5% of it left over is 1,256 ps, so the first full-size run used 1,250 ps. Synthesis maps for the shortest delay with no period target (`ABC_CLOCK_PERIOD_IN_PS` empty), so the netlist does not change with the period.

**Crossing bounds.** The first full-size run at 1,250 ps read +46 ps at the floorplan on the 300 ps bound of the Gray read pointer, whose register drives the FIFO's read multiplexer, while the processing clock's worst path had +114.7 ps. A crossing bound that is tighter than the clock's own paths would set the block's WNS, so the bounds became one period of the receiving clock, and the run was started again.

**Period correction.** The second full-size run at 1,250 ps read +114.7 ps at the floorplan, -86.9 ps after global placement, -85.4 ps after detailed placement and -119.8 ps after the clock tree, before repair. Repair after the tree (`post_cts.tcl`) reached -24.2 ps within 200 iterations and then stayed at -25.4 ps for 260 more (TNS -7,383 ps, 20 minutes), which is the shortest path that repair finds for this netlist, about 1,275 ps. With the growth to global route seen on the reduced block (+28 ps), its repair and the gain of detailed routing (20 to 45 ps), the routed path comes to about 1,265 ps, and WNS would have ended near zero, below the 5% to 10% window. The run was stopped there. The period was corrected once, to 1,360 ps, which leaves 1,360 - 1,265 = 95 ps (7.0%). Since repair only works on paths below its margin, `SETUP_SLACK_MARGIN` = 100 ps makes it work the paths down to the same limit at the longer period, and `TNS_END_PERCENT` = 20 bounds its run time, which had reached 20 minutes on 98 endpoints.

**Reduced start at 1,250 ps.** `make start-reduced` then `make signoff-start-reduced`: the flow took 16 minutes and signoff passed timing (setup +214.8 ps at SS), routing (0 markers, 0 opens), drc (0 judged markers, 3,525 stock ones), lvs, equiv, rtl and crossings. It failed `structure` on the unread bits 15:8 of `reg_wdata`, now listed under `[[allow]]`, and `ir` with 35.3 mV (5.04%) on VDD and 38.3 mV (5.47%) on VSS, both at a line buffer macro, which is the tool's starting point.

**Start at 1,360 ps.** `make start-full` (10 cores, log `build/orfs/start-full.log`) passed its floorplan check (core 129.55 x 129.33 um, 62.1%) and read +224.7 ps at the floorplan, -31.1 ps after global placement, -29.0 ps after detailed placement and -60.9 ps after the clock tree. Repair after the tree then reached its 100 ps margin (+100.3 ps, 984 cells resized, 89 buffers, 27 minutes) and added 328 hold buffers. Global route read +35.0 ps before its own repair, which ended at +94.2 ps (15 minutes, 7 hold buffers), and the stage report read +91.7 ps (6.7%). Detailed routing was running when this record was written.

**Reduced start at 1,360 ps.** `make start-reduced` (4 cores, 17 minutes) read +327.3 ps at the end of the flow, and `make signoff-start-reduced` passed every check of timing, layout, decks and logic but `ir`, where VSS drops 35.4 mV (5.06%), over the specification's 5%, and VDD 32.6 mV (4.65%). The reduced block is not tuned to the period, so its slack is wide.

**Stopped in detailed routing, resumed.** The run above was ended at 17:48 in the first optimization pass of detailed routing, when the shell that had started it ended, and no process of it was left. The block's inputs were unchanged (the digests of its sources and flow settings matched the run's), so `make start-full` resumed from the global-route database: detailed routing started again and ended with no violation (`5_route_drc.rpt` empty), and the final report read a worst setup slack of +81.47 ps at the slow corner (6.0% of 1,360 ps) with no TNS, 53,855 instances and 62.6% utilization. `make signoff-start-full` then judged it in a fresh process (`build/signoff-start-full/report.json`). It failed `ir`, the tool's starting point, and `electrical`, where 6 pins at the slow corner (up to 0.325 ns), 3 at the typical and 8 at the fast one (up to 0.332 ns) exceed the 0.32 ns transition limit; that row is in `signoff/pending`, since the tool changes no cell. Every other check of timing, layout, decks and logic passed.

| start figure (full size) | value |
| --- | --- |
| worst drop VDD | 51.7 mV (7.39%) at `clkbuf_leaf_24_sensor_clk` |
| worst drop VSS | 81.4 mV (11.64%) at a line-buffer macro (125.41, 110.16) |
| setup WNS at slow (SS) | +81.5 ps (6.0% of 1,360 ps); TNS 0 by the flow's report |
| setup WNS at fast (FF) | +462.3 ps |
| hold WNS at SS / FF | +49.1 / +15.2 ps, no violation |
| router markers / judged deck markers | 0 / 0 (10,769 stock markers not judged) |
| open signal nets | 0 |
| cells after synthesis / placed | 48,905 / 49,230 |
| utilization | 62.6% |
| power | 31.5 mW |

**Free track length.** `make free-tracks-full` ran `doily tracks` on the export of the measured start (`make start-measure-full`, `build/rounds/start-full/start/export`) with the deck rules and the rounds' margins, in 9 s. A track is free where a strap of the layer's narrowest width (0.024 um on M5, 0.032 um on M6 and M7) may lie by the layout rules; the second figure also keeps the planner's keep-out beside critical and clock nets. "Near" is within 10 um of a supply pin box of the net in each axis (`build/rounds/free-tracks-full.tsv`):

| layer | tracks | track length | free | free beside no critical net | within 10 um of VDD pins | within 10 um of VSS pins |
| --- | --- | --- | --- | --- | --- | --- |
| M5 | 2,784 | 371,987 um | 311,030 um (83.6%) | 309,137 um | 37,465 um | 29,395 um |
| M6 | 2,088 | 278,990 um | 205,386 um (73.6%) | 204,006 um | 24,128 um | 19,339 um |
| M7 | 2,088 | 278,990 um | 275,079 um (98.6%) | 275,074 um | 32,804 um | 26,240 um |

The lengths bound what the planner can use, since they do not ask whether vias can join a strap to its grid.

The measured start (`build/rounds/start-full/summary.tsv`, the rounds' own steps) reads 51.686 mV on VDD and 81.340 mV on VSS by `analyze_power_grid`, and 51.620 and 81.340 mV by the engine (0.128% and 0.000% apart), with 612 markers from the router's checker run alone in a new session (`drt::check_drc`: 411 end-of-line keep-out, 110 metal spacing, 49 corner spacing, 36 end-of-line spacing, 6 minimum width; 557 of them name one signal net and none a supply net), where detailed routing ended with none. The rounds compare this count before and after; signoff does not judge these rules in the same way and found no router marker.

## Report excerpts

Repair after the clock tree at 1,250 ps (`logs/.../4_1_cts.log`; iteration, removed, resized, inserted, cloned, swapped, area, WNS, StTNS, EnTNS in ps, violating endpoints):

```
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -119.822 |    -9179.7 |    -5873.8 |     98
     460* |       2 |     257 |       28 |      1 |     5 |    +0.0% |  -25.409 |    -7382.7 |     -470.5 |     98
```

The same at 1,360 ps with the 100 ps margin, then the repair at global route (`4_1_cts.log`, `5_1_grt.log`):

```
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -60.915 |    -6904.1 |    -1670.7 |    124
    final |       0 |     984 |       89 |      9 |    37 |    +0.2% |  100.281 |    -6715.4 |        0.0 |      0
    final |       0 |    1194 |       80 |      2 |    91 |    +0.1% |   94.230 |    -6717.1 |        0.0 |      3
```

`reports/.../5_global_route.rpt` of that run: `worst slack max 91.72`, `tns max 0.00`.

## Start figures

Signoff in a fresh process, `make signoff-start-reduced` (`signoff run signoff/image_pipeline_reduced.toml --only timing,layout,decks,logic --out build/signoff-start-reduced`), on the reduced start at 1,360 ps. The table comes from `python3 tests/cases/image_pipeline/flow/start_figures.py build/signoff-start-reduced`: drop at the typical corner over the four bump pins, slack from signoff's table of every endpoint at SS and FF.

| figure | value |
| --- | --- |
| worst drop VDD | 32.6 mV (4.65% of 0.7 V) |
| worst drop VSS | 35.4 mV (5.06% of 0.7 V) |
| setup WNS, TNS at slow (SS) | 327.2 ps, 0.0 ps |
| hold WNS, violations at slow (SS) | 52.2 ps, 0 endpoints |
| setup WNS, TNS at fast (FF) | 614.7 ps, 0.0 ps |
| hold WNS, violations at fast (FF) | 20.1 ps, 0 endpoints |
| router markers | 0 |
| deck markers (judged, stock) | 0, 3571 |
| open signal nets | 0 of 3679 signal nets open |
| cells after synthesis, placed cells | 3457, 3614 |
| utilization | 61.6% |
| processing period | 1360 ps |

Signoff's verdict was FAIL on `ir` alone (VSS), which is the drop that the tool is to cut. Its other figures: power 4.89 mW in the workload run (4,239 ns), die 1,251 um2, core 972 um2, clock skew 5.4 ps, clock latency 132 ps.

The full-size figures above come from `make signoff-start-full` on the routed database of the 1,360 ps run.

The picture `placement_full.png` shows the full-size placement after detailed placement (`3_place.odb` of the 1,360 ps run): the two banks of six line buffers along the bottom and top edges, each with its pin channel on the left, and the logic in the middle band and the channels.

## Not checked

- signoff's function group (bench, coverage, mutants, gate simulation) was not part of the start runs. The bench alone passed all seven runs at both sizes in `make smoke`, and `signoff run signoff/image_pipeline_reduced.toml --only design,bench` passed its 12 bench items.
- The line buffer macros have no real power data, so their share of the drop is what their Liberty gives. The worst drop of the reduced start sits at a macro.
- The processing period was chosen at the slow corner only. Hold at the fast corner was left to the flow's repair with a 20 ps margin.
