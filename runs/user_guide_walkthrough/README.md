# User guide followed on the reduced image pipeline

The user guide (`doc/user_guide.rst`) was followed from a clean clone of commit c252f2e, the first with the router's pass rule, with `build/` a plain folder inside the clone, an empty `HOME` and nothing but the guide to go by. The reduced image pipeline went through the stock flow and its workload run by its own targets. Measuring the start, the noise band and the run then went through a block fragment written from the guide's example for a variant of its own (`walk`), given to make after the Makefile, so that the path a block owner takes was the one exercised. Every job ran on at most 4 threads, and the router's lock slots were given a folder of their own (`ROUND_SLOT_DIR`), as the guide advises for a small block, so that the reroutes did not wait behind the two full-size routes that ran beside them. Other jobs kept the machine's load average between 20 and 25 on 15 cores, so the times below are longer than on a quiet machine.

| step | command | time | outcome |
| --- | --- | --- | --- |
| build the engine | `make engine` | 1 min 36 s | `build/engine/doily` |
| engine tests | `make test-unit`, then `tests/known_misses.sh --tests` on its log | 4 min 51 s | 114 passed, 3 failed, each a listed miss |
| stock flow | `make start-reduced` | 20 min 7 s | routed `6_final.odb` |
| workload | `make workload-reduced` | 46 s | BENCH PASS, VCD of the routed netlist |
| measure the start | `make -f Makefile -f walk.mk start-walk` | 1 min 51 s | VDD 32.532 mV and VSS 35.389 mV by the analysis, 0.001% from the engine on both; 32 router markers |
| noise band | `... noise-walk` | 32 min | 0.053 ps of setup WNS slow, 0.003 ps fast, no TNS; router passes 7,0 and 11,0 and 21,0 |
| one round | `... run-walk` | 10 min 13 s | accepted at round 1, pricing settled at the seventh plan, 11 straps and 29 vias, no net rerouted |
| replay on a fresh copy | `openroad -no_init -no_splash -exit replay.tcl` | 5 s | `40 edits written`, `write_def` identical to the round's `priced.odb` and `result.odb` |
| replay command | `doily replay` against the start's own export | 1 s | `40 of 40 rows kept`, the same shapes |

| figure (the rounds' own steps) | start | result |
| --- | --- | --- |
| worst drop VDD, analysis / engine | 32.532 / 32.532 mV | 24.912 / 24.911 mV, 23.42% lower |
| worst drop VSS, analysis / engine | 35.389 / 35.389 mV | 25.886 / 25.885 mV, 26.85% lower |
| setup WNS slow / fast | 327.249 / 614.803 ps | 327.322 / 614.806 ps |
| hold WNS slow / fast, violations | 52.228 / 19.685 ps, 0 | 52.240 / 19.696 ps, 0 |
| router markers, open nets, held nets changed | 32 | 32, 0, 0 |

The run gave the same list and figures as the recorded reduced round (`runs/reduced_round`). The guide's final example fragment, taken from a page rendered from it (tabs expanded) with the reduced block's paths put in, measured the start again with `make -s` in 1 min 54 s and gave the same figures. Every output that the guide names was looked at: `summary.tsv` and `round.log`, the change list, the drop maps and their pictures, `unfixed.tsv` (only its header, since no hot spot was left above the target of 25.18 and 27.46 mV), `edits.log`, `ripped.txt` (empty), the result's `markers.rpt`, `new_markers.txt`, `opens.txt`, `changed.txt` and the analysis files, and the start's `solve/` maps. Applying the list to the edited copy again stopped with `the start digest of the list does not match the database (a list from another start)`, and `-voltage 0.70` applied like `0.7`.

The guide was corrected where following it showed a gap. It gave no command for the openroad session of a replay. The example fragment's recipes began with tabs, which a page rendered from the guide turns into spaces, so each recipe now follows a semicolon on its rule's line. The results table lacked `new_markers.txt` and the reroute's pass figures, and the pictures' colour scale was not explained (no scale is drawn). The replay paragraph now names `priced.odb` as the database that a replayed copy equals, since `result.odb` equals it only when no net was rerouted. It said that `make test-unit` passes with only listed misses, where it fails and the known-misses script is the check. The flow's error table offered a rerun with banned groups, for which the flow has no setting. The times were estimates and are now those measured here.

Not checked: `doily replay` on a changed database and a run with `--initial`, since no changed netlist of the block exists; a rejected round and its rollback; the full-size block; the `baseline` mode; signoff on the result; most error messages of the tables, which were taken from the sources (the engine's usage and format errors, the grid layer's start-digest refusal and the flow's step failure were seen).
