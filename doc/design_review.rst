=============
Design review
=============

The plan of the tool was reviewed before any design work by working concrete blocks and inputs through it step by step, and every fault that could be shown with a failing case was fixed in the plan. Figures marked as models come from rough resistor-mesh estimates, which show the direction of a fault. The project's own runs replace them.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The stock M5 to M6 via is two V5 bars, which the technology LEF's cut classes count as 8 cuts each. Counted as rows times columns it reads 5.9 ohm instead of 0.74 ohm, which moved the worst drop of a two-layer model of the stock mesh by 13 to 17% and misprices every V4, V5 and V6 edit. The flow's analysis also merges nodes along a layer and ties a load node to its pin shapes.
     - high
     - Cuts are counted by cut class, and the network is built as the analysis builds it, with split via arrays, merged nodes and a node of its own for each macro. Each remaining difference from the flow's analysis is stated in the specification with its measured effect.
     - engine tests ``export.cut_class_counts_cuts``, ``model.stock_via_resistance_by_cut_class`` and ``solve.stock_via_by_cut_class`` (``make test-unit``), and the agreement run with ``analyze_power_grid`` (``make round-reduced``)
   * - R2
     - The target ignored the baseline, and the baseline ran only at half and quarter pitch. In a model with straps on 60% of the track length the script cut 7.5%, 19% and 35% at half, quarter and eighth pitch, so the engine could stop at 20% and still lose to the script.
     - high
     - The baseline runs from half the stripe pitch down to the track pitch, every run is recorded, and its figure is the lowest drop among the runs that keep the timing, DRC and open-net bars. The target is the lower of 80% of the start and the baseline, less the planning margin.
     - ``make baseline-full`` and ``make signoff-baseline-full-<pitch>``, six pitches recorded in ``runs/image_pipeline_baseline``; the keep rule was changed on the full-size start before they were recorded (README, known issues)
   * - R3
     - With small supply pins most of the drop builds up near the pins. In a model with pins 43 um apart, doubling the M5 and M6 metal within 10.8 um of the hot spot cut its drop by 3%, and within 5.4 um of a pin by 25%, so a search near the hot spot stalls.
     - high
     - Candidates come from the whole net, ranked by the adjoint sensitivity of the hot spot's drop. The edit log gives each kept group's distance from its hot spot and from the pins.
     - engine command tests ``plan.pin_fed_mesh_cuts_worst_drop``, in which a pin-fed mesh must reach 20%, and ``plan.kept_edits_near_pins`` (``make test-unit``)
   * - R4
     - The detailed router rips up the neighbours of marked nets and moves clock trunks whatever their wire type, so an edit beside the dont-touch net changed that net and nothing looked.
     - high
     - Dont-touch and clock nets are held as special wiring during the reroute and spliced back, and a round in which their shapes differ is rejected.
     - round test ``held_net`` on the reduced block, with a strap over the dont-touch net, whose shapes must stay unchanged (``make test-rounds``); it fails its check that the round's reroute ripped a net, since no legal edit made the router mark one, so its reroute steps are also run on the three nets beside the held net
   * - R5
     - An empty change list marks no net, so a null round reroutes nothing and measures a band of 0 ps, while a real reroute moves slack by a few ps and every round fails.
     - high
     - The band is the spread over the start and three reroutes that add no shape but rip up as many nets as a round, each a different set of nets, with the thread count changed. A band of zero fails the measurement. This router gives the same wiring for the same nets at any thread count, so one net set gave a band of zero.
     - ``make noise-reduced`` in CI (0.053 ps of setup WNS at the slow corner) and ``make noise-full``, with the band recorded in the specification and above zero
   * - R6
     - One block's list given with another block's database differed only in its start digest, was taken for a replay, and its rows on free tracks were applied. A list cut short by a stopped run was applied too, and replayed rows skipped the new block's critical nets.
     - high
     - Block name and technology digest are checked, the list ends with its row count and row digest, outputs are written by rename, and replay is an explicit command that puts every row through the full edit check and a converged solve.
     - grid-layer tests ``other_block``, ``truncated_list`` and ``older_start``, each of which must stop and leave the database's digest unchanged (``make test-grid``)
   * - R7
     - A hold path failed by 2 ps because the router moved a clock net with no edit near it. There was nothing within reach to remove, so the later rounds failed alike, and the plan did not say which database is handed back.
     - high
     - With no group in reach, the groups whose reroute moved the failing nets are removed, or else half of the list. Every round is planned from the start, and the run hands back the last accepted round or the start.
     - round test ``hold_rollback`` on the reduced block, in which a planted hold requirement fails every round and the run hands back the start database (``make test-rounds``)
   * - R8
     - Bumps 45 um apart on M6 stripes whose vias stand 5.4 um apart mostly covered no node. ``analyze_power_grid`` dropped those sources without an error while the engine used all of them, and a later M7 strap could revive a dropped bump and fake a gain.
     - high
     - Each pin box lies over a via of its own net, the export refuses a box that covers no node, and a source warning fails the agreement step.
     - the agreement run with one bump moved off its via, which must stop (``make round-reduced``), the grid-layer test ``pin_off_via`` (``make test-grid``), and the engine tests ``model.pin_off_node_is_rejected`` and ``input.pin_over_no_node_exits_2`` (``make test-unit``)
   * - R9
     - An SRAM's supply pins are M4 bars under an obstruction that covers the macro on M1 to M4, so every V4 onto them broke the obstruction rule and SRAM hot spots were reported as blocked, although the stock macro grid makes those very vias.
     - medium
     - A shape on a macro's supply pin of its own net is exempt from that macro's obstruction.
     - engine command test ``rules.macro_supply_pin_exemption``, in which a V4 onto a VDD bar passes the rules and one between the bars fails, and unit test ``rules.layout_rule_cases`` on the same cases (``make test-unit``)
   * - R10
     - A workload VCD read with the wrong scope annotates few pins and the rest take default activity. The loads still balance and the agreement still holds, so the engine fixes the wrong hot spots, while signoff demands 95% annotation and uses typical parasitics.
     - medium
     - The export stops unless 95% of the pins are annotated and every placed instance has a current, and a typical SPEF is extracted.
     - grid-layer tests ``wrong_scope`` and ``missing_current``, each of which must stop and leave the database's digest unchanged (``make test-grid``)
   * - R11
     - A path whose nets all lie just outside the per-net margin can take a strap beside each net. With the kit's figures (0.123 fF/um at minimum spacing, 9.6 ps/fF for an x1 AOI gate at the slow corner) a 10.8 um strap adds 13.4 ps, so ten nets with a strap on each side lose about 270 ps, more than the start's whole slack. The review's own figures (0.05 fF/um and INVx1) gave a quarter of that.
     - medium
     - The timer prices the whole list before it is applied, with each touched net's added capacitance at both corners, and the groups on a path that would fall below the start's WNS go back to the engine as banned groups.
     - unit case for pricing on a path with many small additions (``make test-flow``)
   * - R12
     - At 65% the reduced block's core is about 39 um square, shorter than a 42 um SRAM, and a pin array of 40 to 50 um gives it one site. Twelve SRAMs with the platform's 10 um halo need more area than the full block's whole core.
     - medium
     - The reduced block uses fakeram7_64x21 and a scaled pin array with at least two pins on each net, and the full block places its SRAMs in banks with a 2 um halo.
     - ``make floorplan-reduced`` and ``make floorplan-full``, which check utilization between 60% and 70%, every macro placed and at least two pins on each net

Later reading of the plan
=========================

A second reading of the fixed plan found these cases. Faults found later are added as new rows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Pricing dropped edits after the last solve and after the list was written. The grid that was applied had never been solved, the kept gains belonged to a grid with the dropped edits in it, and the list's trailer no longer matched its rows.
     - high
     - Dropped groups go back to the engine as banned groups. The engine removes their dependents, replans and solves again, and pricing repeats until it drops nothing. Only the list, maps and unfixed hot spots of that last pass are kept.
     - unit case for pricing on a path with many small additions (``make test-flow``), and the agreement run on the result (``make round-reduced``)
   * - S2
     - A strap that helps only once it is joined to the rails was solved alone, showed no gain and was discarded, and its stacks, tried as separate edits, had no strap to join.
     - high
     - The edit group, a strap with all its legal crossing vias and rail stacks, is ranked, solved and kept or rejected as one.
     - engine command tests ``plan.pin_fed_mesh_cuts_worst_drop`` and ``plan.kept_edits_join_own_grid`` (``make test-unit``)
   * - S3
     - The plan kept an edit only if it lowered the worst drop on its net. A worst hot spot with no free track then blocked every edit that served the other hot spots on the net.
     - high
     - An edit is kept if it lowers the drop of the hot spot it serves, and every instance that ends above the target rises by no more than 5% of that gain (1% for an instance already given up on).
     - engine command test ``plan.blocked_hot_spot_spares_the_other`` (``make test-unit``)
   * - S4
     - After a netlist drop, replay could only keep or drop the old rows, so the edits that the new block still needed could not be planned on top of the rows that survived.
     - medium
     - ``doily plan --initial`` takes the surviving rows as kept edits and plans the rest against the new start's own targets, and the combined list goes through pricing, apply, reroute and acceptance.
     - engine command test ``replay.survivors_seed_new_plan`` (``make test-unit``), and ``make run-full`` on the image pipeline with the filter stage, which the second release runs
   * - S5
     - Pricing let a path fall to the start's WNS less the noise band, so the band was spent before the reroute added its own noise, and rounds then failed after the reroute.
     - high
     - Pricing holds every path to the start's WNS itself, and the band is kept for the check after the reroute.
     - unit case for pricing on a path with many small additions (``make test-flow``)

Review of the revised plan
==========================

The plan was revised for the baseline, the target level, the rounds and the budgets, and the revision was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The stock limit is 64 router passes. A 20-net reroute at full size took 8 minutes for its first pass and 3 to 10 minutes for each later one, with 29 violations standing from the second pass to the fifth, so a reroute to the limit takes 3 to 10 hours and the baseline's and band's reroutes 16 to 53 hours.
     - high
     - One pass rule for every reroute: the router runs its schedule a pass at a time and stops when the count has not fallen for two passes, at zero, or after 16 passes. The 29 standing violations came from holding clock nets as special wiring; they are now held as fixed wiring.
     - the pass-by-pass measurement on the full-size start (specification, Results), the reduced block's reroute compared with ``detailed_route``, and every full-size reroute's ``router_pass_counts``
   * - T2
     - Three noise reroutes that added nothing ended with 614, 618 and 618 markers against the start's 612, and the 0.675 um baseline result had 13 fewer markers than the start and five new shorts, so a count rule rejects reroutes that changed nothing and passes ones that broke something.
     - high
     - Markers are compared with the start's by layer, rule, box and sorted sources, one rule for the tool and the baseline, and a rollback removes the groups within reach of a new marker.
     - flow tests of the marker comparison (``make test-flow``), seen to fail on the 0.675 um result (52 new markers, 7 shorts) and run on the noise reroutes under the new holding
   * - T3
     - The accepted round planned 255 rows in about 30 minutes, about one row a second, and the script lays about 6,800 rows at 2.7 um and 49,000 at 0.675 um, so a plan to the baseline would take 2 to 15 hours, and the 900 s limit caps a plan near 1,000 rows.
     - high
     - A bulk stage lays groups on free tracks away from critical nets region by region, each region's batch confirmed on one converged solve, and pricing passes the nets of every failing path to the replan as critical, so that it settles in two or three passes.
     - engine command tests ``bulk.*`` and ``critical.*`` (``make test-unit``), the planner's rate on the full-size start (``runs/image_pipeline_planner``: the targets of the script's 0.675 um drops met with 27,774 rows in 5 min 41 s), and the pricing passes in the run record (``runs/image_pipeline_release``: on the rebuilt start six passes did not settle, because replans crossed the critical nets on the adjacent layers; the planner now keeps the listed nets clear there by pricing's reach, ``critical.crossing_*`` and ``runs/crossing_keep_out``; with that reach and the keep-out taken from the extractor's context, ``critical.reach_*``, the fourth run settled in two passes, plans of 576 and 289 s and 29,169 rows, and was accepted below the baseline)
   * - T4
     - With no pitch passing, the fallback was the start, while if only 0.3375 um had passed the baseline would have been 47.20 mV, looser than the coarsest pitch's 46.49 mV; and taking each net's lowest drop among passing pitches pairs figures that no single run gave.
     - medium
     - One pitch for both nets, the passing pitch whose higher drop as a share of the start's is lowest, each net capped by the coarsest pitch's drop; with no pitch passing, the coarsest pitch. A pitch that fails only on new violations is repaired once and judged again.
     - the collect step's synthetic case and the baseline record with every pitch's verdict before and after repair (``runs/image_pipeline_baseline``)
   * - T5
     - A source file moves every source of the flow's analysis to the nearest top-layer node with only the info PSM-0015, so on an M7 result every source would move off the M6 pins that the engine feeds.
     - medium
     - The analysis stays on its default pin sources. Its ``write_pg_spice`` netlist of an M7 result showed its sources on the M6 pins and the cause of the gap in its filler nodes (B3). Every source must lie inside a pin box of its net on the pin's layer, and PSM-0015 fails the step.
     - ``make round-reduced-bump``: a source file on the start is flagged by PSM-0015, and on the start with 13 M7 straps the netlist check refuses a VDD source on M7 at (22.352, 19.257) um

Review of the second release's plan
===================================

The plan for the entropy coder and the netlist drop was read against the built project, with concrete cases worked through its new parts and their seams with the old.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - Replay checked layout and joining only and kept every group that passed. On the 1.0 start, groups at an SRAM bank lowered the VSS hot spot by 1.6 to 2.8 mV while raising 830 to 920 cells beside it by up to 2.2 mV. If the drop puts the new stage there, those cells are the new worst before planning starts, and their gains were read at old instance names that synthesis renumbers.
     - high
     - The surviving groups pass the keep rule in list order on converged solves, and a group that raises its net's worst drop is dropped with the reason ``raises_worst``. Gains and hot spots are read at the new block's instances.
     - engine command tests ``replay.harmful_group_dropped`` and ``replay.hot_spots_of_new_block`` (``make test-unit``); the netlist drop's replay of release 1.0's full-size list (``make replay-list-filter``, ``runs/image_pipeline_filter_drop``), in which 30 groups (285 rows) were dropped as ``raises_worst`` and 14 (43 rows) as ``no_gain``
   * - U2
     - Groups were kept or dropped whole. A new wire under one rail-stack pad dropped a whole M5 group, then each M6 group with a V5 onto that strap and each M7 group on those, so most of the 1.0 list could fall while M5 to M7 stay 74% to 99% free.
     - high
     - A group is trimmed: failing connections and connections onto a dropped or cut strap are removed, the strap is cut back to its outermost remaining connection, and the group stays if it still joins its grid at two points and passes the check again. The cut cascades up the via stack, and every removed row is reported with its reason.
     - engine command tests ``replay.trimmed_group_cut_back`` and ``replay.cascade_up_the_stack`` (``make test-unit``); the same full-size replay: of 4,196 groups 1,326 kept, 813 trimmed and 2,057 dropped, of 29,169 rows 15,651 kept, 278 cut back and 13,240 removed, 4,829 of them as ``dropped_strap``
   * - U3
     - The technology digest that replay checked was the SHA-256 of the grid layer's own tech file. A record added to that file, or an openroad update that prints a rule differently, changes it with the same kit and refuses the committed 1.0 list whole.
     - medium
     - Replay checks a digest of the technology's inputs (the technology LEF as openroad writes it, and the layer resistances). A 1.0 list, which has no such digest, is replayed with ``--origin``, an export of the database that it was made on, whose start digest must equal the list's. Apply keeps its own check.
     - engine command tests ``replay.same_technology_new_tech_text``, ``replay.other_technology_refused`` and ``replay.origin_for_list_without_tech_inputs`` (``make test-unit``); ``make replay-release1-reduced`` in CI, which replays a list written by release 1.0 against today's export; the full-size list of release 1.0 replayed on the netlist drop with the image pipeline's start as origin
   * - U4
     - A release step whose report existed was skipped, so a baseline made at one commit and a tool run at a later one with other rules could end in one summary that no clean checkout gives.
     - medium
     - Each step records beside its report a digest of the code and inputs that it read, a step with a stale record runs again, signoff on the start is no longer rerun when its record is current, and the summary names the one commit that all its steps ran.
     - flow tests ``release.rules_change``, ``release.rules_unchanged``, ``release.unchanged`` and ``release.records`` (``make test-flow``), which fail on the release target before the change
   * - U5
     - Every kit SRAM has one port. A plan in which each lane reads both tables needs two reads of each macro a cycle, and a table load takes the port for a cycle in which no lookup can be made, so symbols are lost at full rate.
     - medium
     - Lane i looks up table i, with code and length in one word, so every lookup has its own macro port. A table write crosses by the register handshake and takes the port for one cycle in which the symbol input is not ready, and the coder's manual says which symbols see the new entry.
     - the coder's testbench run ``test=table_load`` (table writes at full input rate in mid-traffic, checked against the reference model), ``make smoke-coder``

Review of the third release's plan
==================================

The plan for judging the bars as signoff judges them and for running the tool on an owner's block was read against the project's measured figures, with concrete cases worked through the whole-die deck, the electrical limits, the driver, replay with its reroute and the release of three blocks at one commit. Rows V4 and V5 come with the work on an owner's block.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The flow streams the SRAMs as empty black boxes, so every V4 that the tool lands on an SRAM's M4 supply bar breaks V4.AUX.1, a rule outside signoff's stock class, and a round would remove the groups at all twelve line buffers. The other way, the stock class holds the M4 to M7 tip, notch and run rules that the engine's table does not check, so new markers at strap ends would only be counted and a rising DRC count would pass.
     - high
     - The deck's steps draw the black boxes' pins into a copy of the GDS and discard markers on them, as signoff does. A new marker that touches a shape of the change list fails whatever its rule, except V<n>.M<n+1>.AUX.2 on a via under a wider strap, which is counted apart; markers of rules outside the stock class fail wherever they lie.
     - ``make test-deck`` (a planted strap-end spacing fault fails, a via onto an SRAM supply pin passes, each class exercised), ``runs/layout_deck``
   * - V2
     - The deck read in place sets deep mode, eight threads and a 1 mm tile, larger than the 140 um die, so it neither tiles nor threads; signoff's 40 of 196 windows took 694 to 1,024 s, so the whole die was expected at 45 to 85 minutes a database.
     - high
     - Generated copies under ``build/deck/`` run the device rules in one tile and the metal and via rules in 20 um tiles; in a round the M1-up copy runs on windows around the edits and the rerouted nets against the same windows of the start, and the whole die runs on the start, the chosen pitch and the handed-back result.
     - ``runs/layout_deck`` (time and memory on the reduced and full-size starts and on a round's windows)
   * - V3
     - The image pipeline's start has 6, 3 and 8 pins over the 0.32 ns slew limit at slow, typical and fast. A rule of no rise at all fails rounds on reroute noise alone; a pending row for the start's pins fails signoff where a reroute clears them, and hides new failing pins while it stands.
     - high
     - The noise band gives a band of each limit from its reroutes; a pin newly over its limit fails the round, and a failing pin may rise by no more than the band. Each judged database gets its own signoff open items, written from its own failing pins.
     - ``tests/flow/electrical_tests.tcl`` and ``tests/flow/signoff_pending_tests.tcl`` (CI's unit step; the judge's four cases fail on the code before the rule), the reduced band with its electrical rows, and the reduced round in CI

Faults found while building
===========================

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The engine joined each via array at its origin. The stock M1 to M2 followpin arrays are over 7 um long, so on the stock gcd design the engine read 21.84 mV where ``analyze_power_grid`` read 3.22 mV, and 4 to 40 times high on every block measured.
     - high
     - An array longer than a node pitch gets a node per cut, counted by cut class, and nodes along every bar are merged in the analysis's order. Agreement is now within 0.02% on gcd, a 24-copy array of it and the reduced image pipeline.
     - the agreement steps of ``make round-reduced``
   * - B2
     - A macro's own node is linked to its pin shapes by 1 milliohm, which put the rounding floor of the residual above 1e-10 on grids with an SRAM, so the solve stopped as not converged, and one grid was reported converged at a residual that was really 1.13e-10.
     - high
     - Links of 2 milliohm or less are merged before the solve, and the residual that decides convergence is summed with fused products.
     - every solve of ``make test-unit`` and ``make round-reduced``
   * - B3
     - A round planned on M5 to M7 read 2.69% apart on the reduced block's VSS, and the rounds were held to M5 and M6. The sources were not moved: the analysis's netlist (``write_pg_spice``) kept them on the M6 pins. It places its filler nodes on a net's top layer alone, so an M7 strap took them off the M6 stripes and each pin was fed at its centre alone (2 source nodes on VSS where the engine had 4). With the engine of B8, an M7 result still read 0.62% apart on VDD and 1.24% on VSS.
     - high
     - The engine puts the fillers on the net's top layer, also when an edit raises it, and the rounds plan on M5 to M7 again. The same result then read 23.885 and 27.507 mV against the analysis's 23.886 and 27.507 mV, node for node its netlist. Added metal can now raise the drop, which the analysis does too.
     - engine test ``model.strap_above_the_pins_moves_the_fillers`` (``make test-unit``) and the agreement steps of ``make round-reduced``
   * - B4
     - The kit's flip-flop models clock through timing-check nets that Verilator never drives, so no register of the routed netlist loaded and the workload failed.
     - medium
     - Own behavioural models of the library's flip-flops and latches; the workload run must end with BENCH PASS on the routed netlist.
     - ``make workload-reduced``, run by ``make test-grid`` and ``make round-reduced``
   * - B5
     - Deleting the hold exception on the reset ports passed every timing check of signoff, because those ports carry no input delay.
     - medium
     - The reduced block's timing figures, the count of exceptions among them, are recorded, and the planted constraint faults are judged with the record check.
     - ``make faults``
   * - B6
     - The flow's timing step counts hold endpoints from path searches that leave out paths under ``set_min_delay``, so a round with a hold WNS of -0.275 ns reported no hold endpoint and was accepted.
     - high
     - none yet; the block's constraints have no ``set_min_delay``
     - round test ``hold_rollback`` checks that the count agrees with the WNS (``make test-rounds``)
   * - B7
     - A V5 of a new strap landed inside a VSS bump box. The engine took it as a source, while the flow's analysis merged it with its neighbour, so the reduced result's VSS read 3.71% apart.
     - high
     - Every edit shape stays a micron clear of the block's supply pin boxes.
     - the agreement steps of ``make round-reduced``
   * - B8
     - With edits on M5 and M6 held clear of the pins, the reduced result's VSS read 3.69% apart (engine 26.53 mV, analysis 27.55 mV) while VDD agreed within 0.002%. Four V5s of 0.544 um M6 straps each put two bars across a 0.12 um M5 stripe, neither on its centre line. The analysis kept those via nodes where they lay and linked the stripe around them by nearest neighbour, so the straps' current reached the stripe below over 27.6 ohm instead of 9.8 ohm. The V4s onto the SRAM supply bars were not the cause, since their nodes matched the analysis's one for one.
     - high
     - A split crossing via gets an odd cut count with its middle cut on both centre lines and the others within the merge radius, and the planner keeps no batch that leaves a new via node off a wire's centre lines. The round then read 0.002% apart on both nets and was accepted.
     - engine test ``model.split_crossing_via_keeps_a_cut_on_the_centre_line`` (``make test-unit``) and the agreement steps of ``make round-reduced``
   * - B9
     - On the full-size start, every VSS group near the SRAM banks lowered the served hot spot by 1.6 to 2.8 mV and raised 830 to 920 instances that lay above the target (about 68 mV, against a target of 65 mV) by up to 2.2 mV, more than the 5% allowance, so the planner kept no VSS group in 15 minutes and VSS stayed at 81.3 mV.
     - high
     - An instance above the target may also rise up to the served hot spot's new drop, so that the net's worst drop never rises; a plan of the same start then cut VDD from 51.6 to 41.1 mV and VSS from 81.3 to 64.4 mV with 182 edits in 200 s.
     - ``make run-full``; the unit tests of the keep rule (``make test-unit``)
   * - B10
     - The unit-test target linked its binary against ``build/engine`` whatever engine build folder make was given, so a run with another folder tested the engine of the last default build.
     - medium
     - The test target builds and runs in the folder that the engine target uses.
     - ``make ENGINE_BUILD=... test-unit``
   * - B11
     - The router's checker over the whole full-size die peaked at 38.5 GB, and the noise band's reroute was killed for memory twice beside two baseline reroutes.
     - high
     - The marker steps run the checker in 40 um tiles that overlap by 2 um, with each marker counted once (the same 612 markers on the full-size start, at 7.1 GB), and side-by-side runs share two lock slots for the router's steps.
     - the marker counts of ``make start-measure-full`` and every full-size result
   * - B12
     - A full-size reroute of 20 nets took 3 to 10 minutes a router pass, with 29 violations standing from the second pass on, so the 16 passes allowed made one reroute last over an hour.
     - medium
     - Full-size reroutes stop after 3 passes; the result's markers are still judged against the start's.
     - ``make noise-full``, ``make run-full``
   * - B13
     - ``doily tracks`` took a layer whose listed tracks all lay outside the die as a layer with no tracks and measured it on the technology's pitch, where its specification calls the export bad.
     - low
     - The command stops with exit 2 in that case.
     - engine command test ``tracks.no_track_inside_die_exit_2`` (``make test-unit``)
   * - B14
     - The baseline laid each net's lines from its own stock stripe. The ground lines then sat 0.192 um (M5) or 0.384 um (M6) beside the power lines and lost their tracks to the power net's wide straps, so at 2.7 um the engine read VSS 70.9 mV where a fair script gives 46.5 mV. The script also read no deck rules (it drew M5 straps 0.984 um wide, over the deck's 0.48 um limit), and below 0.17 um it found no width for two nets in one pitch and placed nothing.
     - high
     - The nets take turns half a pitch apart, with the widths that fit between neighbouring lines, the deck-rule table applied, and every track filled at the track pitch. The 2.7 and 1.35 um runs of the earlier script were run again.
     - engine command tests of the baseline policy (``make test-unit``) and ``make baseline-full``
   * - B15
     - The grid layer found the nets beside new shapes by testing every wire box against every new shape, which took 50 minutes for the 0.675 um baseline list of 47,142 rows.
     - medium
     - The new shapes' keep-out boxes are filed in 5 um bins; the same list gives the same 638 nets in 54 s.
     - ``make test-grid``, and the apply step of every full-size run
   * - B16
     - The keep rule let an instance that had been given up on rise by 1% of each batch's gain even where it was the net's worst, so the plan's worst drop rose (99.4103 to 99.4153 mV in its command test). The hot spot beside it was given up too: the best-ranked candidates lifted the given-up loads by 18 to 31% of their gain, each refusal counted against the hot spot, and the first candidate below the estimate cut-off ended the scan before the candidates further down that the rule allows.
     - medium
     - A given-up instance never ends above the net's worst drop before the batch. Candidates whose first-order rise at the eight worst given-up regions, or at a given-up instance that has broken its 1% limit, breaks the rule are not tried, and a candidate below the cut-off is passed over. A hot spot whose candidates above the cut-off the screen has all held back gets one batch below the cut-off before it is given up, so the test's VSS hot spot falls from 93.9261 to 93.9196 mV.
     - engine command tests ``keep.worst_drop_never_rises_past_given_up`` and ``keep.unfixable_hot_spot_spares_others`` (``make test-unit``), ``runs/keep_given_up_case``
   * - B17
     - The bulk stage (T3) in 20 um tiles refused 13 of its first 27 tile batches on the full-size start, because a tile between a supply pin and a hotter tile carried that tile's current once it had straps and lifted it or its own instances.
     - medium
     - 40 um tiles, about the pin pitch; 6 of the 30 level-0 batches were then refused.
     - ``runs/image_pipeline_planner``
   * - B18
     - On the netlist drop, five fast-corner paths from the port ``out_ready``, whose input delay is timed against a register's clock pin, lost 0.7 ps to 0.44 and 1.71 fF on two nets of that register's clock tree. Pricing read only the nets that the timer lists for a path, which leave out that clock tree and every capturing clock tree, so it banned nothing, and the result missed the band by 0.238 ps.
     - high
     - Fixed for the reference-pin tree. Pricing that reads both clock trees and holds their nets critical was tried and taken out again: the image pipeline's pricing then still dropped groups after twelve passes, and the drop's result missed its baseline, because the clock nets' keep-out took the tracks over the clock buffers. A rollback after the reroute with a watch that acted on any load found the two nets but left round 2's pricing unsettled. Pricing now reads the clock nets of the failing paths' reference-pin trees when their own nets explain none of the loss and a corner stays below the start, removes the groups nearest to the loaded ones and watches them while a corner is below the start (specification, Timing pricing); the drop's run was then accepted at round 1 and meets every bar by the rounds' steps. A setup path's capturing tree is still read only after a rejected round. The README lists the gap.
     - flow tests ``tests/flow/clock_pricing_tests.tcl`` (three clock-tree checks fail and are listed misses) and ``tests/flow/clock_load_tests.tcl`` (38 checks; 11 of the first 16 fail on the code before the rollback, and 17 of the 22 on pricing's clock load fail on the code before it, the other 5 being their set-up), both in CI's unit step; ``runs/image_pipeline_filter_drop``, ``runs/image_pipeline_final``
   * - B19
     - The planner's edit check skipped the blockage and obstruction tests for a via landing inside its own net's metal, so a plan could land a V5 on a stock M6 stripe under the block's routing blockage; release 1.0's full-size list holds 14 such vias.
     - medium
     - The planner and replay hold such landings to routing blockages and macro obstructions; replay removes them with the reason ``under_blockage``. The baseline policy is left as recorded.
     - engine tests ``replay.*blockage*`` (seven cases) and ``plan.*blockage*`` (five cases), ``rules.landing_*`` (``make test-unit``)
   * - B20
     - The deck found V4 and V6 bar cuts of one strap 0.024 and 0.032 um apart on the reduced round's result, against 0.033 and 0.045 um: the planner's finder checked each connection of a strap alone.
     - medium
     - The finder checks a strap's connections against each other and leaves out one that clashes; ``doily verify --rules`` checks every group.
     - engine tests ``rules.bar_cuts_of_one_strap_v4``, ``rules.bar_cuts_of_one_strap_v6`` and ``verify.rules_*`` (``make test-unit``)
