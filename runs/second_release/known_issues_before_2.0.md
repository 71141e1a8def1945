# Known issues as the README listed them before release 2.0

The README's known-issues list at commit 190a457, kept here word for word as history when release 2.0 cut the README's list down to current limits. Item numbers are that list's.


Misses and open work:

1. The full-size result below the baseline came from the fourth run to it; the first three are recorded with their causes (`runs/image_pipeline_release`). The band that judged it is the spread of one 650-net reroute (0.155 and 0.712 ps), not of three reroutes under the pass rule; the result's setup slack lies above the start's at both corners, so any band of zero or more accepts it. The third run's miss shows how thin the margin of a held reroute is: rerouting the 583 marked nets cost the slow corner's critical path 0.63 ps against its priced slack, with none of its own nets ripped.
2. The engine was changed on the full-size start (the keep rule, review B9) and the tool's full-size run was made before the baseline was recorded, against the plan's order; the baseline policy was then corrected (review B14) and all its pitches run again. The run was repeated afterwards with the recorded baseline and gave the same list and figures.
3. Full-size runs were started again after the faults listed in `runs/image_pipeline_full` and `runs/image_pipeline_baseline` (a keep rule that kept no VSS group, the router's checker at 38 GB, router passes of up to 10 minutes each, an unfair baseline script, a flow script edited under a running session). The first full-size stock run was ended in detailed routing and resumed from its global-route database. The 0.064 um baseline pitch was taken on from its routed DEF by an uncommitted copy of the round script that skipped the marker and route steps.
4. The reduced round's VSS disagreement (3.69%) came from V5s whose two cut bars lay off an M5 stripe's centre line, which the flow's analysis chains around by nearest neighbour. The planner now gives a split crossing via an odd cut count and keeps no batch that leaves a new node off a wire's centre lines. The check runs after a batch's confirming solve, so a batch that breaks it costs a solve; it judges centring against the engine's merged bar where the analysis uses each shape's own centre, which can differ where an edit lengthens a wire in line (not seen); it rejects a batch that adds an off-centre node even if it removes another; a 0.544 um M6 strap over a 0.12 um stripe now gets one V5 bar (0.74 ohm) where two would fit (0.37 ohm); and off-centre nodes of the stock grid (item 14) are still not modelled.
5. The reduced block's slow-corner slack is 24% of the 1,360 ps period, outside the 5% to 10% window; it shares the full size's period and is not tuned to it.
6. The noise band is measured over the start and three reroutes of different net sets, since this detailed router gives the same wiring for the same nets whatever its thread count; with the plan's reading (three reroutes of one net set) the band was zero on the reduced block and on gcd.
7. The keep rule lets an instance above the target rise by up to 5% of the served hot spot's gain, or up to the served hot spot's new drop, and one already given up on by up to 1% of the gain and never above the net's worst drop. The screen against rises at given-up instances is first order and cannot see the analysis's node merging: on the command test of a hot spot beside a given-up one, an M5 strap predicted to lower the given-up worst by 0.002 to 0.003 mV raised it by 0.0017 to 0.0023 mV when solved. The estimate of such weak candidates is 2 to 6 times too low, so the cut-off is judged on a poor figure; the hot spot is now served, but by 0.0065 mV against an 11.4 mV excess, and stays unfixed (`runs/keep_given_up_case`). Near-copies of one strap each cost a failure of the hot spot, and VDD, served first, can take tracks that would serve a VSS hot spot better. The tests check only the plan's end state, and the 5% clause is not tested on its own.
8. Each kept group's gain in the change list is its share, by first-order estimate, of the confirmed gain of its batch; only the batch is confirmed on a converged solve.
9. Pricing holds every signal net of a failing path critical in the plans that follow (`--critical`), and a failed round's nets go to the next round through a copy of the export in which they are critical. The timer's net names are matched to the export's by text; a name that the export lacks is counted (`critical_unknown`) and left out. The full-size pricing passes under this rule are in the run record; the reduced round's pricing needed them too.
10. The nets file gives each net's worst slack over the three corners, not setup at slow and hold at fast, because the timer has no per-corner pin slack in Tcl.
11. The grid tests read the stock flow's single SPEF for all three corners.
12. The export's supply-pin check ("covers a via or wire end") does not prove that analyze_power_grid keeps the source, because its node merging can move the node out of the box; the rounds check each pin through write_pg_spice, and the planner keeps every edit a micron clear of the supply pin boxes, because a via inside a bump box became a source in the engine and not in the analysis (3.71% apart on the reduced result).
13. The engine reproduces the flow's analysis's node merging, which moves nodes by up to half a node pitch (0.18 um on M1 and M2); a model with the real via positions read 4.5% higher on gcd.
14. The flow's analysis drops stripe segments beside off-centre V4 vias on SRAM pins; there the engine reads instances near the SRAM top edges up to 17 mV (7%) below it, and the full placed block's VDD worst drop 0.20% below.
15. The engine puts its filler nodes on a net's top layer, as the flow's analysis does. An M7 strap therefore takes the fillers off the M6 pins and feeds each pin at its centre alone, and one command test written from the specification fails for it: on its test mesh an M7 strap raises the load-weighted drop from 0.194173 to 0.195074 mW (listed in `tests/known_misses.tsv`).
16. Links of 2 milliohm or less are merged before the solve (at most 0.25 uV on the worst drop); the threshold is absolute and a chain of such links is not handled.
17. The 1e-10 residual can lie below the rounding floor for a very large mesh fed from one pad (a 1000 x 1000 mesh stalls at 1.25e-9); the solve then stops as not converged.
18. Warm starts save little, because the hierarchy is rebuilt for each confirming solve; the Gauss-Seidel smoother is serial.
19. Interpolation rows keep at most four weights on coarse levels, so there the rule is not the plain conductance-weighted mean.
20. Rail stacks are made only under M5 straps; M6 and M7 straps join the layers directly above and below. Strap pieces are cut at about 12 um.
21. The deck-rule table covers width, spacing, end and tip spacing, cut spacing and enclosure; notch and minimum-run rules (M*.S.4, M*.S.5), MINSIZE, end-of-line keep-out and corner spacing are not checked, and the tip rule is stricter than the deck. Each new V5 adds one V5.M6.AUX.2 deck marker, a rule that every stock V5 breaks and that signoff counts as stock.
22. The technology export has no record for corner spacing, end-of-line keep-out or via generate rules, and loses the type of an enclosure rule; width and spacing tables are read back from `write_tech_lef`, and TWOWIDTHS tables stop the export.
23. Supply voltage: one typical voltage serves every power net. analyze_power_grid with `-corner` needs the supply set for that corner, or its currents come out 11% high.
24. After a failed apply that had begun creating shapes, via definitions stay in the session's memory (odb cannot destroy a via); no file is written.
25. The workload run simulates every threshold flavour with its RVT cell model and own behavioural flip-flop models, since the kit's flop models clock through timing-check nets that Verilator never drives.
26. The kit's SRAMs have no real power data; drop near them is judged with the currents that their views give.
27. The reduced block's worst drop sits at a line-buffer macro; the `ir` check of its start fails (VSS 5.06% against 5%), which is the tool's starting point and is left out of CI's start judgement.
28. `make test-rounds` runs outside CI (about 40 minutes). Its held-net test fails one check: no legal edit made the router rip a signal net in any round, so the round's own held-net comparison was vacuous; the test therefore also runs the reroute steps on the three nets beside the dont-touch net, which leave it unchanged. The strap over the held net had to be let through pricing for that test.
29. Rule tests use the test technology's values, not the kit's; critical and clock keep-outs, the deck-rule file, `--banned` and `--initial` have no unit test. The baseline policy's tests (written from its specification) have no rails, so its rail stacks are not tested, and they leave open which net takes a track that two lines share, whether the 12 um piece cut applies to its straps, and the strap extents at the track pitch. One of them fails and is listed in `tests/known_misses.tsv`: at the track pitch no M6 strap is kept, since a 0.032 um M6 strap has no legal V5 landing, against the sentence that the nets take turns on every track.
30. The sensitivity of delay to coupling is larger than the plan's review assumed: 0.123 fF/um at minimum spacing and 9.6 ps/fF for AOI211x1 at the slow corner, so one 10.8 um strap costs about 13 ps; nets driven by FAx1 (30 ps/fF) are protected by pricing alone.
31. The hold margin rests on a rerouted net losing coupling; the planning margin's 1% for a rise in currents is an estimate.
32. The block's share of the supply drop (2.3%, 16.1 mV) is stated, not judged; a stock grid ending on M6 drops well above it.
33. The planted-fault draw skips deleting declarations; two engine rows left the table because they did not build.
34. The rounds plan on M5, M6 and M7. The reduced block's M7 disagreement (2.69%) came from the filler nodes (item 15); with them on the top layer the reduced M7 round agrees within 0.005%. The analysis stays on its default pin sources, and every round checks through its `write_pg_spice` netlist that each source lies inside a pin box of its net on the pin's layer; PSM-0015 fails the step.
35. The flow's timing step counts hold endpoints from path searches that leave out paths under `set_min_delay`; the block's constraints have none.
36. Pricing holds every path to the start's WNS exactly. Before failing paths' nets were held critical, the reduced block took nine plans to settle; a round stops after twelve.
37. The owner's script places no M6 strap below a pitch of about 0.46 um, since the only M6 width that then fits between neighbouring lines has no legal V5 landing. Its lines start from VDD's stock stripe, so at 2.7 um every other VDD line falls on a stock VDD stripe and is not drawn, while the VSS lines fall between the stock stripes, and VSS gets more new metal than VDD. On a tree-shaped grid the greedy planner kept no edit where the owner's script at 2 um cut the drop from 131.9 to 40.1 mV.
38. `make signoff-start-reduced` and `make signoff-start-full` exit non-zero on the start's expected drop failure. `make judge-start-<variant>` passes such a start when only `ir` and the pending list's items fail; `make signoff-ci-reduced`, which leaves the drop out, now runs outside CI with the other checks of `make checks-outside-ci`.
39. Stage databases are kept under `build/orfs/`, and `stage_inputs.sh` digests every file of the block's flow folder, so editing any of them clears the runs from the floorplan on.
40. `doily tracks` does not apply rules that depend on where a strap ends (the deck's 0.040 um tip spacing): a check of every counted piece of the reduced start against the full edit check failed 9 of 2,636 pieces on that rule alone, about 13 um in all. It does not ask whether vias can join a strap, so its figure bounds what the planner can use; the net's own shapes block like any other; the 1 um supply-pin keep-out is repeated in its source apart from the layout rules; and it needs a complete export, annotation check included. Its tests use only the 4,000-units-per-micron test technology and do not cover macro supply pins, supply via landings or dont-touch wires as blockers.
41. `doily plan` and `doily replay` without `--threads` run on one thread. The baseline policy keeps clear of clock-flagged shapes, although the owner's script has no timing rule.
42. Router violations are judged by signoff's own routing check, which takes 5 to 6 minutes on each full-size result. The router's checker run in 40 um tiles, which the rounds used before, reported 612 markers on the start and 6 new ones on a noise reroute at global-routing cell edges, where signoff finds none (`runs/reroute_pass_rule`).
43. Runs that go side by side share two lock slots for the router's steps (about 14 GB each at full size); a baseline pitch and the tool's run can wait there for each other.
44. `make round-reduced-run` and the other run targets depend on the phony `start-*` and `workload-*` targets, so in a second checkout that shares the stage databases they must be called with `-o start-full -o workload-full` (or `ROUND_PREREQUISITES_reduced=` for the reduced round), or they rerun the flow's stage copy and floorplan check.
45. Violations are compared with the start's by identity (layer, rule, box and sorted nets), so a reported violation whose box moves by a database unit counts as new. Under the pass rule with held nets as fixed wiring, the 650-net noise reroute and the 0.675 um pitch both ended with no violation by signoff's routing check.
46. The full-size noise band was measured with three reroutes of 20 nets before the pass rule (0.0014 ps slow, 0.030 ps fast), and under it with three reroutes of 650 nets by the release run (0.209 and 0.711 ps, `runs/release`), after the tool's runs to the baseline; those runs were judged with one 650-net reroute's spread (0.155 and 0.712 ps). The reduced band (0.053 ps) is read from a file keyed by the start's sha256 alone, so a change to the reroute, extraction or timing steps does not invalidate it and `make noise-record-reduced` must be run again by hand after one; CI measures it itself (about 14.5 minutes more) only when the digest differs.
47. The agreement on the accepted full-size result is 0.529% on VDD, against 0.128% on its start; the cause of the rise was not looked into.
48. At full size each run process holds about 1.7 GB in Tcl for its index of the export's shapes. The grid layer's apply takes 1.5 to 4 minutes for the baseline's lists of 7,000 to 157,000 rows, the search for nets beside the new shapes included.
49. Every reroute gives the rerouted nets new M1 pin-access vias (VIA12). Signoff's `[frozen]` check therefore no longer holds M1, so a round that rips signal nets can pass it; the engine draws nothing on M1, and the signoff grid-layer check and the round's own comparison of cells and supply wiring cover what the frozen M1 check covered, except an M1 supply row that the grid-layer check would accept.
50. Signoff's deck check ran on 40 of the full-size die's 196 windows on each database (its own note); the judged deck markers are from that sample.
51. Every reroute follows one pass rule (specification, Reroute): the router's schedule a pass at a time, stopping at zero violations, when the count has not fallen for two passes, or after 16 passes. The single-pass loop gave DEFs identical to `detailed_route` on the reduced block only, and the router's growth of its clip size on congested workers is not reproduced by single passes.
52. The baseline pitches of the earlier three-pass reroutes (2.7 to 0.064 um, figures in `runs/image_pipeline_baseline`) were not rerouted under the pass rule but for 0.675 um; their figures stand as recorded then, and only 0.675 um's verdict sets the baseline (specification, Choosing the baseline).
53. After a reroute the start's pending slew pins may no longer fail (the 0.3375 and 0.16875 um results), and signoff then fails `electrical`, asking for the pending row to be removed.
54. The keep rule and the bulk stage were tuned on the first full-size start's export. The rebuilt start gives the same figures to the last digit printed, but its database's byte identity with the first one is not shown, since the first digest was not recorded.
55. The tool has no mode that replays a list on a fresh copy and reroutes it; `make replay-<variant>` compares the applied copy with the run's database before the reroute, and the owner reroutes the ripped nets in their own flow. The handed-back database is an absolute symbolic link into the run folder. The drop-map pictures have no colour legend.
56. The CI round rips no net, so with the band read from its file no detailed routing runs in CI; the held reroute runs in `make noise-reduced` and `make test-rounds`. Each planted engine fault rebuilds the engine and runs every engine test, so one more engine row would make the first CI group longer than the reduced stock flow.
57. At full size, pricing of a plan to the 0.675 um baseline did not settle in two runs: six passes dropped 429, 104, 61, 102, 128 and 207 groups while the same 51 nets stayed critical, because the planner's replans crossed them on the layers above and below, and with a keep-out on the adjacent layers three passes still dropped 429, 271 and 201, because the extractor loaded the listed nets from two to five levels away (`runs/image_pipeline_release`). Pricing's reach and the planner's keep-out of listed nets now take the extractor's own context: five levels over and under a listed wire and ten tracks beside it on its own layer (specification, Coupling reach). The reach ignores shielding by wires between, so it keeps more metal away than the extractor would load, and the same-layer ten tracks rest on the extractor's documented context, not on a measurement (two tracks reached every sampled loaded net). The rule covers the `--critical` list only: nets that a failed round makes critical reach the next round through a copy of the export and get the same-layer one-pitch keep-out alone, and a slack-critical net that no failing path has named can still be crossed. Via landings inside the net's own metal are refused near listed nets although they add no coupling. The flow does not check `ROUND_EXTRACT_LEVELS` and `ROUND_EXTRACT_TRACKS` itself: a value that the engine refuses fails only at the first plan with a critical list. No engine test puts a shape exactly on the edge of a grown box at the new reach, and a landing inside its own net's metal more than one level from a listed net is not tested on its own.
58. Pricing times setup paths at the slow and fast corners; hold is not priced (specification, Timing pricing) and is judged only after the reroute.
59. The replay check compares two applies of the same list on the same start; it does not show that the reroute leaves the edited shapes as they were. The release target's tests run `make -n` with make replaced, so a recipe line that does real work without calling make would not be seen, and the prerequisites of the steps' own targets are not followed: that is how the release run's tool step came to run the default pitches before the fix, and the test that now covers it checks the setting that each step is given, not what make then schedules.
60. In a run, a marked net within coupling reach of a net held critical is left in its start wiring unless the router's checker flags it against supply metal (348 of 585 on the full-size list). Such a net then stands beside new metal at the spacing that the engine's rules allow, and the engine's deck-rule table lacks some rules (item 21); the checker runs in tiles and is known to report false markers, and a fault that it misses would show only in signoff's routing check of the result and fail the round. The rule covers the critical list only, so the neighbours of a path that is near-critical but not listed are ripped. The noise band and the baseline pitches rip every marked net, so the band measures more reroute noise than a run with a critical list makes.
61. A reroute under the pass rule can end short of zero: the release run's 6-thread noise reroute of 650 nets stalled at 4 router violations for three passes, and signoff's routing check kept one (`runs/release`). A round that ended so would be rejected and rolled back; the noise band still counts such a reroute, since it judges slack alone.
62. A release step's record holds the checkout's files only. The tools and the kit (ORFS, openroad, yosys, signoff, the compiler and the platform's files) are not recorded, so a tool update runs no step again. The records are coarse: every round step reads the whole of `flow/`, the engine and the grid layer, and the stock flow reads every file of `BLOCK_INPUTS_<variant>`, signoff files included, so some changes run steps again that they do not affect. The step records and the side-by-side schedule have been run on stand-in steps in `make test-flow` only, not yet at full size.
63. The entropy coder has 42,484 placed cells against the requirements' estimate of about 24,000. Its 256-entry histogram holds 4,096 counter flops with an asynchronous reset, each with a tie cell for its unused set input. The design was neither padded nor cut to meet the estimate, so its grid carries about 1.8 times the load the estimate implies.
64. The coder's period (800 ps) puts its slow-corner slack inside the 5% to 10% window only because repair stops short of its 100 ps margin, which is 12.5% of that period. A rerun of the stock flow whose repair reaches further can land above 10% (the 950 ps run read 11.4%); the start is frozen, so this affects only a rebuild.
65. The coder's noise band rips at least 650 nets a reroute, the image pipeline's figure. How many nets the tool's rounds rip on the coder is not yet known, so the band may rip fewer than a round does; the run records both.
66. `doily replay` judges survivors in runs of consecutive groups of one net that named the same hot spot in the old list, split in halves down to single groups where a run fails, instead of strictly one group at a time; judged one at a time, groups that the planner had kept in batches were dropped. A group that lowers no instance of the new block is dropped (`no_gain`), `--layers` has no effect on replay, and a failing via stack is removed whole with its first failure's reason on every row.
67. A release 1.0 list is replayed with `--origin`, an export of the database it was made on, so that database must exist or be rebuilt byte for byte. The technology inputs digest takes the technology LEF as openroad prints it, so an openroad update that prints it differently refuses every older list.
68. Replay keeps a via landing that lies inside its own net's metal where a new routing blockage or macro obstruction now covers it; the specification's legality rule names only the macro supply pin exemption. Not yet decided which is right.
69. The baseline search's stop rule assumes that a pitch's share of the start after its reroute is no lower than before it. On the coder, the only block it has run on at full size, both rerouted pitches agreed (0.4306 to 0.4318 and 0.5524 to 0.5531), but nothing enforces it; its measurement step stops if the applied copy's loads differ from the start's in any record.
70. Three full-size reroutes side by side need about 42 GB of the machine's 47; the first attempt at release 1.0's full-size list was stopped at 1 GB free beside two stock flows (`runs/second_release`). The release targets run the band's three reroutes at once unless `RELEASE_NOISE_JOBS` is lowered.
71. The netlist drop's floorplan check compares the rows and each net's supply shapes by a digest of their sorted lists, so a difference there names the group, not the shape. The drop fills the fixed core to 67.0%, 3 points under the check's limit.
72. The benches change settings between frames (the image pipeline and its drop) or check the table-write boundary only where the output has run free for 16 cycles (31 of the coder's 39 writes); the coder's 32-bit totals are not run to their wrap and its histogram is read only when idle; no bench runs four-state. The drop's workload has 12 frames against the image pipeline's 9, so the two starts' drops are not from the same activity.
73. `flow/supply_check.tcl` compares the supply nets' shapes of a rerouted result with its applied database exactly, and CI runs its tests on the reduced round (a strap, a via, a doubled strap and a lost net each caught), but the rounds do not call it after each reroute yet, so the README's earlier gap stands for runs: the replay check compares two applies and does not show that the reroute left the edited shapes as they were. On the reduced round the reroute ripped no net, so its real comparison is of two equal databases.
74. Followed as a new user on the reduced block with a netlist change of its own (`runs/user_guide_netlist_drop`), the netlist-drop procedure needed eight corrections to the guide, and five point at the flow: the targets that call make again (`start-measure-`, `noise-`, `baseline-`, `judge-start-`, `release-<variant>`) read the repository's Makefile without an owner's fragment given by `-f`, so an owner asks for the summary files by path and cannot run the baseline search or a release from an outside fragment; `run-<variant>` remakes its start and workload first; noise thread counts must differ; the floorplan generator writes the drop's target name into the first line of every file it writes, whatever block it reads; the floorplan check holds the test blocks' 60% to 70% utilization and M6 pins, which a routed database with fill cells fails. The flow has no target for replay on a changed database; the plain command is given.
