# Full-size image pipeline: the planner's rate with the bulk stage

These runs plan on the full-size start's export as the rounds measured it (`build/rounds/start-full/start/export`, VDD 51.620 and VSS 81.340 mV by the engine) with the rounds' plan arguments (`--rules engine/rules/asap7.tsv --setup-margin 0.0134 --hold-margin 0.0061 --layers M5,M6`), the baseline option set to the engine's drops of the owner's script at 0.675 um (`--baseline VDD=25.9666105,VSS=30.7915713`) and the planning margin that the round's run mode derives from them (3% of the larger target level, `--planning-margin 0.9237`). The targets are then 25.043 mV on VDD and 29.868 mV on VSS, 51.5% and 63.3% below the start. Each run is one `doily plan` under `/usr/bin/time -v`; nothing was priced, applied or rerouted.

## Runs that decided something

**The search alone cannot lay the metal.** The round planned to the script's 2.7 um drops (`runs/image_pipeline_full`, probe) stopped at the 900 s limit near 1,000 rows, about one row a second. The bulk stage (specification, Bulk stage) lays the script's lines tile by tile and confirms each tile's batch on one solve, about 2 s at full size.

**20 um tiles.** The first version cut the die into 20 um tiles. Of the first 27 tile batches, 13 failed the keep rule: a tile between a supply pin and a hotter tile (the VSS line-buffer banks) carried the hotter tile's current once it had straps, and either the hotter tile or the tile's own worst instance rose (tile 6,4 from 65.58 to 68.48 mV). The same version also held every batch to the rule that the net's worst drop may not rise, which refused batches that cut their tile by up to 6.2 mV because the bank's worst rose by 0.0008 to 0.41 mV. With 40 um tiles, about the 43 um pin pitch, 6 of the 30 level-0 batches failed, and the rule on the net's worst now holds only for instances that were given up on, which the bulk stage never has.

**Four levels.** A fourth level (the lines of the script's 0.3375 um pitch), run with 6 threads on targets that no plan reaches (below), laid 42,803 rows and ended at VDD 23.62 and VSS 27.68 mV when the 900 s limit stopped the search, against 34,562 rows and 22.93 and 27.35 mV with three levels. The stage keeps three.

## Figures

| run | threads | layers | rows (bulk stage) | wall time (bulk stage ends) | rows a second | peak memory | engine worst drop VDD / VSS |
| --- | --- | --- | --- | --- | --- | --- | --- |
| targets of the 0.675 um script | 6 | M5, M6 | 27,774 (26,358) | 5 min 41 s (216 s) | 81.6 | 2.16 GB | 25.031 / 29.859 mV |
| the same, 4 threads | 4 | M5, M6 | 27,774, the same list | 6 min 52 s (229 s) | 67.4 | 2.15 GB | 25.031 / 29.859 mV |
| the same with M7 | 6 | M5, M6, M7 | 21,825 (21,659) | 7 min 30 s (176 s) | 48.5 | 3.47 GB | 25.032 / 29.752 mV |
| targets of 20 and 24 mV, less 0.72 mV | 4 | M5, M6 | 34,562 (30,155) | 15 min 42 s (340 s) | 36.7 | 2.37 GB | 22.934 / 27.350 mV |

Both nets reach their targets in the first three runs, below the script's own 25.97 and 30.79 mV at 0.675 um, with the keep-out beside critical nets that the script does not have. The 6-thread run kept 3,742 groups (2,372 M5 and 1,370 M6 straps): 107 tile batches, 36 of them refused (halves included), then 25 batches of the search from 216 s to 318 s. The last row is a run with targets that no plan reached: the search went on to the 900 s limit after the bulk stage, at about 8 rows a second (14 in the first run). The final solve of every kept row on the start's model agreed with the last batch's solve within 0.01 uV on every run.

No run reached 50,000 rows, because the plan lays what its targets need: the script's 49,159 rows at 0.675 um put a strap on every line, while the bulk stage stops serving a tile once it lies below the target and keeps clear of critical nets. The bulk stage laid 89 to 123 rows a second, so 50,000 rows would take 7 to 10 minutes of it; the plan as a whole stops choosing at 900 s, well inside the 30 minutes that the round's budget allows it.

The rounds' usual plan, to 80% of the start with the margin of 1.95 mV that the accepted full-size round used, is not deep enough for the bulk stage. It gave the same 233 rows as that round's first plan, byte for byte, in 114 s on 6 threads at 2.27 GB, and its final solve read VDD 0.014 uV above the last batch's solve (39.21848 mV).

## Not checked

None of these lists went through pricing, apply, reroute or the flow's grid analysis, so their timing cost, their marker count and the agreement of the engine's drops with `analyze_power_grid` on them are not known; the M7 list in particular meets the issue of the analysis moving its sources to a new top layer (specification, Limits). The rounds do not yet pass `--critical`, so the pricing passes that such a list needs were not counted.
