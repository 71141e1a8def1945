=========================
doily-pdn specification
=========================

doily-pdn strengthens the supply grid of an ASAP7 block that the stock flow has placed, routed and extracted. It adds straps on free routing tracks of the upper layers, with the vias that join them to the existing grid, over the worst drop first. It moves or changes no cell. The block then goes back to the stock flow, which reroutes the signal nets that the new shapes disturb, extracts and times it again. The block owner receives a change list that replays on a fresh copy of the database, drop maps before and after, and a list of the hot spots that stay above the target, each with its reason.

On every block the tool must bring the worst static drop on the power net and on the ground net to at least 20% below the start and to no more than the baseline, while setup and hold timing, DRC markers and signal connectivity stay as good as the start's. The start is the stock flow's routed block with its repair steps on. The baseline is the block owner's script, which puts a strap on every free track of the stock grid's upper layers at a fixed pitch.

The tool has three parts.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - part
     - language
     - runs in
     - job
   * - grid layer
     - Tcl
     - openroad
     - exports the supply wiring, pins, loads, tracks, rules, other shapes and net slacks of a database, and checks a change list and applies it to a copy
   * - engine
     - C++
     - its own process, ``doily``
     - builds and solves the conductance matrix of each supply net, finds hot spots, chooses and checks edits, replays a change list
   * - flow
     - make and Tcl
     - openroad and the stock flow
     - runs the rounds (price, apply, reroute, extract, time, analyse, accept) and the release runs

The engine never opens the database, and the grid layer makes no choice. The parts exchange files only, so each step can be repeated from its inputs and tested alone.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - file
     - written by
     - read by
   * - export folder (tech, grid, loads, shapes, nets, tracks)
     - grid layer, ``doily::export``
     - engine
   * - ``changes.tsv``, the change list
     - engine, ``doily plan`` or ``doily replay``
     - the flow's pricing, then the grid layer's ``doily::apply``
   * - banned list
     - the flow's pricing
     - engine, ``doily plan --banned``
   * - ``summary.tsv``, drop maps, ``unfixed.tsv``, ``edits.log``
     - engine
     - the flow and the block owner
   * - edited copy of the database
     - grid layer
     - the flow's reroute
   * - SPEF at three corners, timing and marker reports
     - the flow
     - the flow's acceptance
   * - grid analysis report
     - the flow, ``analyze_power_grid``
     - the flow's agreement check

One round
=========

A round takes the start database to an edited, rerouted and judged copy.

1. Export. The grid layer opens the routed database with its SPEF at the slow, typical and fast corners, the SDC and the Liberty of the threshold mix at each corner, and writes the six export files. Instance currents come from the timer's power report at the typical corner, computed with the typical SPEF and the activity of the block's workload simulation on its routed netlist. The export stops unless at least 95% of the pins take their activity from that simulation and every placed instance has a current.
2. Plan. The engine checks the export, solves both supply nets, chooses edit groups and writes the change list, the drop maps and the unfixed hot spots.
3. Price. Before anything is applied, the timer prices the list with the capacitance that each group adds to its neighbours (see Timing pricing). The groups that pricing rejects go back to the engine as banned groups, and steps 2 and 3 repeat until pricing rejects none, at most twelve times (``ROUND_PRICE_ITERATIONS``); a round whose pricing still drops groups then stops.
4. Check and apply. The grid layer checks the whole list against the database (block name, technology digest, start digest, trailer, layers, nets and die) and only then writes the edited database to a new file by rename. The input database file is never written.
5. Reroute. The flow reroutes only the signal nets that the router marks after the edit, by a global route, the destruction of those nets' wires and a detailed route under the pass rule (see Reroute). Dont-touch nets and clock nets are held: they are read into the router's session as fixed wiring, which it checks its rules against and never rips, and their wiring in the result is that of the start. A round in which any shape of these nets differs from the start is rejected.
6. Extract. The flow extracts parasitics for the slow, typical and fast corners. The kit gives one extraction rule file (``rcx_patterns.rules``), so the three SPEF files are the same extraction, and the corners differ in their Liberty and derate only; a corner whose rule file equals another's is linked to that one's SPEF.
7. Time. The slow and fast corners are timed with a 5% derate, early and late, on cells and nets, one corner loaded in a session. The flow records setup WNS and TNS, hold WNS and the endpoints with hold violations at each corner, the router's marker count and the open signal nets.
8. Analyse. The flow runs ``analyze_power_grid`` on both supply nets with the export's instance currents and the block's supply pins as sources, and compares its worst drop on each net with the engine's, on the start and on the result (the agreement bar). The analysis must take its sources from the supply pins' own shapes, which it does by default. A source file or a generated source pattern puts the sources on the net's top layer instead, which after an M7 edit lies off the pins, and the analysis reports either only as information. The step therefore fails on PSM-0015 (a source file was read) and on PSM-0071 to PSM-0073 (a pattern was made up), and the flow checks the analysis's own netlist (``write_pg_spice``) in both directions: every supply pin box must feed a source, and every source must lie inside a supply pin box of its net on the pin's layer.
9. Accept or roll back, by the rules below.

Rounds and acceptance
---------------------

A round is accepted when all of these hold at each corner:

- setup WNS and TNS are no worse than the start's by more than the noise band,
- no endpoint has a hold violation that the start did not have,
- no router violation is new against the start's (see Reroute),
- no signal net is open,
- no shape of a dont-touch or clock net has changed,
- no pin breaks its max slew, max capacitance or max fanout limit unless it broke it at the start, and none of those rises by more than its limit's band (see Electrical limits),
- the platform's deck finds no new marker of a failing class on windows around the edits and the rerouted nets (see Layout deck).

A failing path is a setup path that fell below the start by more than the band, or an endpoint with a new hold violation. When a round fails, groups are removed from the list in this order of preference:

- every group with a shape within coupling reach (see Derivations) of a wire of a failing path's nets is removed, and those nets are critical in the next plan,
- for each clock net that takes slack from a failing path without being among its nets, and that gained more than ``ROUND_PRICE_MIN_FF`` (0.001 fF) against the start in that corner's extraction, the groups nearest to it are removed (the search of Timing pricing for a loaded net that no group reaches), and pricing watches the net in every later plan of the run. Such nets are a hold path's capturing clock tree, and a setup path's clock tree up to the register pin that its input delay is timed against (``set_input_delay -reference_pin``), which the timer reports with the clock expanded but does not list among the path's pins. A setup path launched by a register lists its launching tree among its own nets already. The check writes every such net of a failing path with its gain to ``clock_load.tsv`` in the result's folder; a clock net that the extraction does not hold stops the check. These nets are not made critical, since a clock net spans much of the die and the critical list keeps the planner clear of the extractor's whole reach around it,
- where no group lies within reach, the groups whose reroute moved the failing nets are removed,
- where neither applies, half of the list is removed, the groups with the smaller confirmed gains first.

A new router violation, an open net or a changed dont-touch or clock net is handled as a failing path through the nets at its place, and every group with a shape within coupling reach of a new violation's place, on its layer or the layers beside it, is removed as well.

Every round is planned from the start export and applied to a fresh copy of the start database, never to a rejected one. The removed groups go to the plan as banned groups. A run has at most three rounds and ends at the first accepted one, whose database and change list it hands back. When no round is accepted, the run hands back the start. A disagreement between the engine and the flow's grid analysis, or a source warning of the analysis, stops the run instead of starting another round, because the fault then lies in the model rather than in the edits.

The start is measured once, by steps 1, 6, 7 and 8 on the unedited database (``make start-measure-<variant>``), and the noise band, the baseline runs and the tool's runs read that measurement back. Each of them first compares the SHA-256 digest of the start database with the one recorded at the measurement and stops if they differ. The baseline runs one pitch a run, so that they can go side by side. A run that starts before the noise band is written waits for it, up to ``ROUND_BAND_WAIT`` seconds, before it times its first result, since the band is needed only to judge a result. A tool's run that is started with ``ROUND_BASELINE_full`` empty plans to 80% of the start alone, and its result is then compared with the baseline afterwards. The router's checker over the whole full-size die took 38 GB, so the marker count and the reroute's marker step run it in tiles of at most 40 um (``ROUND_MARKER_TILE``) that overlap by 2 um (``ROUND_MARKER_HALO``), and a marker that two tiles report counts once. On the full-size start the tiles found the same 612 markers as one check of the whole die, at 7 GB; without the overlap they found 498. The reroute still takes about 14 GB, so every run on the machine takes one of ``ROUND_SLOTS`` lock slots (two by default, in ``ROUND_SLOT_DIR``) for each step of the router (the reroute's marker check and routing, and the result's marker count), and the marker steps use at most four threads. The splice, which reads DEF text, takes no slot.

Electrical limits
~~~~~~~~~~~~~~~~~

Signoff's electrical check fails a database with any pin over its max slew, max capacitance or max fanout limit, so the round judges these limits pin by pin against the start. The limits are read as signoff reads them, from Liberty and the SDC through the timer's limit checks (``report_check_types``), one limit a call. A pin is over its limit when the timer's report of violators lists it, and the report's count must equal the timer's own count of violators. The full report of every pin also marks some pins violated that the violators' report passes (54 capacitance pins on the reduced block under a 5 fF limit), and signoff counts the violators, so such a pin counts as near its limit. The kit's Liberty limits transition to 0.32 ns and each output's load, and the blocks' SDC files set no limit, so fanout is not limited. On the reduced block's start, with set_max_transition 150 ps, set_max_capacitance 5 fF and set_max_fanout 12 added to its SDC, the flow found 273, 231 and 76 pins over at the slow corner and 0, 270 and 76 at the fast one, the same pins as signoff's items at SS and FF. On the full-size image pipeline's start, with its own limits, it found 6 pins over 0.32 ns at the slow corner and 8 at the fast one, all on one net, the same pins and values to 0.1 ps as signoff's ``slew/func/SS`` and ``slew/func/FF``. Signoff's third corner, TT (3 pins), is not timed by the round.

At each timed corner the timing step lists every pin that is over its limit or within ``ROUND_ELECTRICAL_MARGIN`` (10%) below it, in ``timing_<corner>.electrical``. The band below compares one pin over four runs, so a pin near its limit must be listed in every run. A margin of 10% is 32 ps of slew, so a pin that is over its limit in one run is missing from another run's list only if its value moved by more than 32 ps between them.

The result of a round is judged against the start at each corner:

- a pin that met its limit at the start and is over it in the result fails the round,
- a pin that was over its limit at the start fails the round if its value rose by more than its limit's band at that corner,
- a pin that was over its limit at the start and rose less, fell or was cleared passes.

Each failing pin gives one failure line, and its net is handled as a net of a failing path: every group within coupling reach of it is removed and it is critical in later plans. The check writes every pin that is over its limit in the result or was over it at the start, with its verdict (``new``, ``worse``, ``held`` or ``cleared``), to ``electrical.tsv`` in the result's folder.

The band of a limit at a corner is the largest spread of one pin's value over the noise band's runs (the start and its three reroutes), taken over the pins that every run lists. It is recorded beside the timing bands as ``band slew_pin``, ``band capacitance_pin`` and ``band fanout_pin``, with the number of pins that it was taken over as ``band slew_pins`` and so on. A band file without these rows stops the round, so a band recorded before them must be measured again. A pin's fanout does not change in a reroute, so the fanout band is zero. On the reduced block's start no pin comes within 10% of a limit (the worst slew at the slow corner is 0.181 ns against 0.32 ns, the worst load 7.18 fF against 23.04 fF), so its bands are taken over no pin. Under the tightened limits above, its band's three reroutes of 20 nets gave a slew band of 0.76 ps over 484 pins at the slow corner and a capacitance band of 0.113 fF over 310 and 354 pins at the slow and fast corners, far inside the margin.

Pricing reads the same limits at the pins of the nets that the list loads by more than ``ROUND_PRICE_MIN_FF``, so that a miss is seen before the reroute. A pin that met its limit at the start and is over it on the priced parasitics, or that was over it and rises at all, drops the groups within coupling reach of its net, and the net is held critical. The band is left to the reroute, as it is for slack (see Timing pricing). A net with no group in reach gets the nearest groups. The pins go to ``price_<corner>.electrical``.

The baseline's owner judgement leaves the electrical limits out, as an owner's script does, but every rerouted pitch records the pins over each limit at each corner and the pins that the round's rule fails against the start, with ``electrical_pass``. The chosen pitch's verdict is recorded as ``baseline electrical_pass``, and ``baseline electrical_in_choice 0`` states that it did not take part in the choice, since a pitch that breaks the rule still gives the stricter target.

Signoff reads its open items from ``signoff/pending`` under its working folder only. A row shared by every database of a block would fail a database on which its pins were cleared, since a row under which nothing fails is an error, and would hide a new failing pin on another. Signoff on the start, on a result and on each baseline pitch (``make signoff-start-<variant>``, ``signoff-result-<variant>`` and ``signoff-baseline-<variant>-<pitch>``) therefore runs in a working folder of its own, ``build/signoff-work/<target>``, which ``flow/signoff_pending.py`` makes of links to the checkout and a pending list of that database's own. The generator first runs signoff's electrical check on the database with no open item. An item of it (``slew/func/SS``, ``capacitance/func/FF`` and so on, one a limit, mode and corner) gets a row, with every pin and its value in the reason, only if each of its pins over the limit is over it in the same item at the start. A pin that is new against the start leaves its item without a row, so that signoff fails it. The committed rows are kept but for those of the configuration's own electrical check. The report goes to ``build/<target>`` as before.

Reroute
-------

The detailed router is run in a session of its own, read from DEF, with the marked nets' wires destroyed and the held nets read as fixed wiring. A marked net is one with a shape on a layer of the list within that layer's spacing reach of a new shape (``doily::marked_nets``), or one that the router's checker flags against supply metal on the applied database. In a run, a marked net that lies within coupling reach (see Coupling reach) of a net held critical, or is one, is left as it is unless the checker flags it: its wires already clear the new shapes by the engine's rules, and rerouting it moves the coupling of the critical net itself, which pricing on the applied list cannot see. The run records the count as ``nets_guarded``. The full-size run that found this ripped 583 marked nets, of which the checker flagged one; the slow corner's critical path, whose 51 nets were kept clear of every edit and priced 0.32 ps above the start, came out 0.30 ps below it, with 0.23 to 0.47 fF more or less on four of its nets, and 36 to 132 of the ripped nets lay within reach of each of them (``runs/image_pipeline_release``, third attempt). The noise band and the baseline pitches hold no critical list, so every marked net is rerouted there. As special wiring the held nets hid end-of-line rules from the router: every full-size noise reroute then ended with 29 violations between clock nets and their neighbours that the full checker does not report, and the router moved those neighbours into six new corner-spacing markers.

The pass rule. The router runs its own schedule of search-and-repair passes, one pass at a time (``detailed_route -single_step_dr`` and one ``step_dr`` a pass with that pass's settings), and stops after the first pass at which the violation count is zero, or at which the lowest count of the last two passes (``ROUND_ROUTE_STALL``) is not below the count before them, or after 16 passes (``ROUND_ROUTE_PASSES``). The first three passes rip only unrouted nets, as the router does of its own on a design that holds routing. The stock flow allows 64 passes, and one full-size reroute to that limit would take three to ten hours. On the reduced block a 20-net reroute by single passes gave the same routed DEF, byte for byte, as ``detailed_route`` to its end (7 violations after the first pass, none after the second); the router's growth of the clip size on congested workers, which ``step_dr`` does not reproduce, acts only from the fourth pass on. The rule's measurement on the full-size start is given under Results.

Router violations. The router's violations of a result are those of signoff's own routing check (``signoff run --only routing``), run on the database in a process of its own with the block's signoff file (``ROUND_SIGNOFF``) pointed at it. The router's checker run by hand over the die in tiles reports false markers where a worker's edge parts a via from its wire: it gave 612 markers on the stock start, which signoff's check passes with none, and six new ones on a noise reroute of 650 nets, all on global-routing cell edges, which signoff also passes. Signoff checks each tile at three sizes and keeps only the markers that every size shows. The check takes about six minutes at full size, against ten for the tiled markers, which the reroute still uses to find the nets that the router flags against supply metal.

Violations by identity. A violation is identified by its layer, its rule, its place and its nets in sorted order, and a result's violations are compared with the start's as sets; a failing routing item other than the rules (an open or a short) counts as one violation. A violation of the result that the start lacks is new, whatever the counts do: the 0.675 um baseline result of the earlier reroute had 13 markers fewer than the start and 52 new ones, seven of them shorts. The same rule judges the tool's rounds and the baseline's pitches. The start's routing check joins its measurement, and a start measured before that gets it once when a run first reads it back.

Supply wiring. The reroute must leave the supply nets exactly as the applied database holds them, since the router and the splice rewrite only signal nets. After the splice, ``flow/supply_check.tcl`` reads the applied database and the result into one session (``ROUND_APPLIED_DB``, ``ROUND_RESULT_DB``) and lists each power and ground net's special wires, vias and block pins in both. A wire is listed by its layer, box, shape type and wire type, a via by its name, origin, shape type and wire type, and a pin by its terminal, layer or via, box and placement status, all in database units. The boxes of every via definition that these shapes use are listed as well, so that a via redefined under its old name is caught. Ordinary wiring on a supply net is listed shape by shape. The two sorted lists are compared as multisets, because two equal boxes on one net are legal, and a supply net that is missing from either database or has changed its type is a difference. The check prints the first 20 differences (``ROUND_SUPPLY_SHOWN``) and their count, and ends with ``SUPPLY SHAPES MATCH`` or with ``SUPPLY SHAPES DIFFER`` and exit 1. A database that cannot be read stops the check with an error. Either failure fails the reroute, because it is a fault of the flow and not a verdict on the list. A round's run then stops, and a baseline pitch is recorded as a reroute that did not finish. The rounds call the check in every reroute that rips a net: the tool's rounds, the noise band's reroutes and the baseline's pitches, and record ``supply_shapes match`` for the stage. The Replay check compares two applies of the list and never sees the router's output, so this check is what ties the result's supply metal to the list. A reroute that rips no net copies the applied database as the result and is not checked.

Layout deck
-----------

The DRC bar is judged with the platform's KLayout deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``), the deck that signoff's ``drc`` check runs on ASAP7. Signoff runs it on 36 windows of 10 um or on a fifth of the die, whichever is more, so the flow runs it itself: over the whole die on the start, on a baseline pitch and on the handed-back result, and inside a round on windows around the round's edits and rerouted nets, against the same windows of the start.

Run-time copies. The deck is read where it lies, and ``flow/deck.py generate`` writes a copy of it under ``build/deck/`` (``whole.drc``) and a second copy that holds only the metal and via sections from M1 up (``m1.drc``, M1 to M9 and V1 to V9). The windows use the second, because the cells never move and the device rules (wells to V0) see nothing else. A copy starts with a line that names the deck and its SHA-256, a line that gives its tiling and a line that records every rule that it runs, and it ends by printing ``DECK FINISHED <n> rules``. The deck's own ``deep``, ``threads(8)``, ``tiles(1000.um)``, ``tile_borders(1.um)`` and ``verbose(true)`` are replaced. The copy runs flat, because KLayout's tiles and deep mode exclude each other, and it takes its thread count from the caller (``-rd threads=N``) and stops if none is given. A run fails when the finishing line is missing, when the report does not declare exactly the recorded rules, when a marker names another rule, and when a marker is reported inside a cell instead of placed in the top cell.

Tiles. In one piece the deck uses one thread and reports some markers inside via cells at the cell's own coordinates, where no placement can be read (three V5.M6.AUX.2 markers in two via cells of the reduced start). Tiled, it reports every marker in the top cell. KLayout centres the tiles of each operation on the extent of that operation's input, so tile edges move with the data (``tile_origin`` has no effect in this version), and a marker across a tile edge comes out in pieces. The pieces of one rule whose boxes touch are therefore joined into one marker. Joined, tiles of 5, 10, 20 and 40 um gave the same 2,322 markers of the M1-up copy on the reduced start. The measurements below were taken on that start (a 35.4 um die) with four threads, beside full-size flows on the same machine.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - tiles of the metal and via rules
     - wall (s)
     - CPU (s)
     - peak (MB)
     - markers
   * - none, one piece
     - 216
     - 211
     - 659
     - some placed in via cells
   * - 40 um (one tile)
     - 220
     - 214
     - 996
     - 2,322
   * - 20 um
     - 98
     - 236
     - 678
     - 2,322
   * - 10 um
     - 105
     - 253
     - 581
     - 2,322
   * - 5 um
     - 87
     - 275
     - 551
     - 2,322

The metal and via rules run in tiles of 20 um, which keep the threads busy at about a tenth more CPU than one tile and give the full-size die 49 tiles. Their border is 1 um, the largest reach of a metal rule (M8.S.8 and M9.S.8). KLayout widens the border of a sizing or distance operation to that operation's own reach. That is why the device rules run in one tile of 1 mm (the deck's own size): GATE.AUX.2 extends every gate by 1 mm, ACTIVE.AUX.3 looks for notches up to 1 mm and ACTIVE.LUP.1 grows devices by 30 um, so every tile of those operations reads the whole die. In tiles of 20 um the device rules had not passed GATE.AUX.2 after several minutes on the reduced start, and the whole copy had used 105 CPU minutes when it was stopped, against 170 s for the device rules in one tile.

Black boxes. The flow streams the SRAM macros as empty cells. ``flow/deck_pins.tcl`` writes every pin shape of every macro instance as placed, supply pins included, and ``deck.py run`` draws those of each instance whose cell the GDS leaves empty into a copy of the GDS, on the GDS layer of the pin's metal with the drawn datatype, so that the deck sees a via landed on a pin. A marker whose rule lies on a pin's layer and whose box lies inside one pin shape of a black box (grown by one GDS unit) is the abstract's own and is discarded, and the run reports how many. Signoff discards a marker inside the bounding box of all of an instance's pins on the layer, which also takes in markers between the pins.

Markers. A marker is identified by its rule, its layer and its box in um, to the GDS unit. It is written in the row form of the routing check's violations (see Layout deck files), with the rule's layer, or for a cut layer the metal below it, so that a round can pass the rows to its search for edits near new markers (``groups_near_markers``). The deck leaves one rule name blank (M1.S.2) and runs several into their text, and each is named by its rule.

Comparison. ``deck.py compare`` compares a result's markers with the start's by identity. A marker of the result that the start lacks is new and takes exactly one class, the first of this table that applies.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - class
     - new marker
     - verdict
   * - ``outside_stock``
     - of a rule outside signoff's stock class, wherever it lies. The class is the ``STOCK`` set of signoff's ASAP7 module, read from it at every run so that the two agree, and a comparison that cannot read it does not run
     - fails
   * - ``via_under_strap``
     - of V<n>.M<n+1>.AUX.2 on a via of the change list whose cut array lies inside metal of M<n+1> that reaches beyond the array. The rule wants the cut exactly as wide as that metal, so every stock via array under a wider strap breaks it, and on V5 the deck measures along M6, so every V5 under a longer M6 does
     - counted apart
   * - ``change_list``
     - touching a shape of the change list (a strap, a via's cut array or one of its landing boxes)
     - fails
   * - ``rerouted``
     - touching a wire or via of a rerouted net as the result holds it, the router's own
     - counted
   * - ``other``
     - any other
     - fails

A marker touches a shape when its box, grown by the reach of its layer's rules, meets the shape on the rule's layer, or for a cut rule on the cut layer or either of its metals. The reach is 136 nm on M1 to M7 (the 40 nm tip rules between two ends that are each extended by 48 nm) and 1 um on M8 and M9. It is needed because a rule that outputs edges keeps each side of a pair as a marker of its own: a strap that ends beside a stripe's end on the next track gives one M5.S.5 marker on the strap's edge and one on the stripe's. The comparison also counts the stock markers that touch the rerouted nets at the start and in the result, and writes every rule's markers before and after, its new markers and their classes. Nothing new is left out of a class.

Windows. In a round the deck runs on windows: every change-list shape and every wire and via of the rerouted nets (the nets whose wiring the reroute changed, ``reroute/changed.txt``, since the router also moves neighbours of the ripped nets), in the start and in the result, grown by 1 um (the largest reach of a rule) and merged, each merged part giving its bounding box as a window. The windows are cut from the start's GDS and from the result's: every shape on the metal and cut layers that touches the windows grown by another 1 um is written whole, joined with the shapes that it touches, so that no cut edge reads as a fault, and only markers that touch a window are compared. The result of a round is a database that has not been streamed. ``flow/deck_pins.tcl`` writes its DEF and the database's own technology and library LEFs, and ``deck.py windows`` reads the DEF through the platform's reader settings (``asap7.lyt``) with those LEFs by absolute path, and takes every cell's layout from the start's GDS, as the flow's own stream takes it from the kit's GDS. Streamed this way, the reduced start's database equals its ``6_final.gds`` on every metal and cut layer. A DEF that is read without its LEFs loses its vias with only a warning, so the two cuts must be equal everywhere but on the changed shapes and the rerouted nets, or the step stops. ``deck_round`` in ``flow/deck.tcl`` runs the whole step from a round's stage folder, start and result databases, change list and ripped nets, and returns the failing markers in the routing check's row form. The round calls it after the judge: each failing marker is a failure of the round and joins the router's new markers, so that the rollback removes the groups within coupling reach of it, and the counts of each class are recorded as ``deck_new_<class>`` rows of the round.

Cost. The measurements are in ``runs/layout_deck``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - run
     - wall
     - CPU
     - peak
     - markers
   * - whole copy, reduced start, 4 threads
     - 228 s
     - 324 s
     - 0.98 GB
     - 3,511 kept, 198 on pins
   * - windows of a reduced round (2,939 rows, 16 ripped nets, 94% of the die), 4 threads
     - 96 s
     - 279 s
     - 0.6 GB
     - 1,793 new, 4 failing
   * - windows of release 1.0's full-size list drawn into the full-size start (97% of the die), 4 threads
     - 21 min
     - 71 min
     - 1.9 GB
     - 32,024 new, 8 failing

A full-size list covers nearly the whole die with its windows, so a round's deck costs about 21 minutes at full size. The whole copy's device rules run on one thread and grow much faster than the die's area: over the full-size start they had not finished after two hours (122 CPU minutes, 7.4 GB), so the whole copy has no full-size figure.

.. include:: interfaces.rst

Make targets
------------

Every build output goes under ``build/``, and the full-size targets run outside CI.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - target
     - action
     - leaves
   * - ``engine``
     - builds the ``doily`` command and the engine's library
     - ``build/engine/doily``, ``build/engine/libdoily.a``, objects in ``build/engine/obj/``
   * - ``test-unit``
     - builds and runs the engine's unit and command tests, one line a test and a closing ``N passed, N failed``
     - ``build/engine/unit_tests``, work files in ``build/engine/tests/``
   * - ``test-grid``
     - runs the grid layer's openroad tests on the reduced block's database, with each bad input required to stop with an error and leave the database's digest unchanged
     - ``build/tests/grid/``
   * - ``test-flow``
     - runs the pricing case of a path with many small additions and the pricing of load on a path's clock trees (also in CI's unit step; three of its checks are listed misses), the acceptance check's clock nets of a failing path with their load, the rollback and the watch that follow from them (also in CI's unit step), and the round's rules on small written inputs: the pass rule, violations by identity, the baseline choice, critical holding, coupling reach, the marked nets that the reroute leaves to the router's checker, the release summary, the replay check, the release target's steps and step records, and the baseline search (its order, its stop rule, the coarsest pitch in the first batch, a search in which no pitch passes, the make target with stand-in steps and the measurement before the reroute with stand-in tools), and the electrical limits (the timer's limits on the pricing case, pricing, the acceptance check and the band on written pins, and the signoff working folder's open items on written signoff reports, also in CI's unit step)
     - ``build/rounds/test-flow/`` and work folders under ``build/rounds/``
   * - ``install``
     - installs the engine, the driver ``doily-flow``, the flow scripts, the grid layer and the rules table into ``PREFIX`` (see the user guide, An owner's block)
     - ``PREFIX/bin/``, ``PREFIX/share/doily-pdn/``
   * - ``test-driver``
     - runs the driver's checks on written configurations of the reduced block, each bad one required to stop both ``check`` and ``start`` with its own message and exit status 2 and no run folder
     - ``build/test-driver/``
   * - ``lint``
     - lints the test blocks' RTL with Verilator
     - nothing
   * - ``smoke``
     - builds and runs every bench run of the test blocks, each of which must end with BENCH PASS
     - ``build/smoke/``
   * - ``floorplan-reduced``, ``floorplan-full``
     - runs the stock flow to the floorplan and checks utilization between 60% and 70%, every macro placed and at least two supply pins on each net
     - ``build/orfs/<variant>/``
   * - ``start-reduced``, ``start-full``
     - runs the stock flow from RTL to the routed, final database, keeping the database of every stage
     - ``build/orfs/<variant>/``
   * - ``signoff-start-reduced``, ``signoff-start-full``
     - runs signoff on the start with ``--only timing,layout,decks,logic`` in a fresh process, in the working folder ``build/signoff-work/signoff-start-<variant>`` with the start's own open electrical items (see Electrical limits)
     - ``build/signoff-start-reduced/``, ``build/signoff-start-full/``
   * - ``start-measure-<variant>``
     - measures the start once (extraction, export, timing at slow and fast, markers and opens, the engine's solve, the flow's analysis and the agreement) for the noise band, the baseline and the runs, which read it back and stop if the database's digest has changed
     - ``build/rounds/start-<variant>/`` with ``summary.tsv`` and ``start/measured.dict``
   * - ``round-reduced``
     - runs one round on the reduced block (``round-reduced-run``, described below), which must rip signal nets and be accepted, with the agreement on both nets at the start and the result, then a second run with one bump moved off its via, which must stop, and the analysis given a source file at the pins, which must be flagged by PSM-0015 on the start and refused by the netlist check on an edit of M7 straps alone
     - ``build/rounds/round-reduced/`` with ``summary.tsv``, and its target in ``build/rounds/round-reduced-target/``
   * - ``noise-<variant>``
     - measures the noise band on the start, one part a reroute, which ``make -j3`` runs side by side
     - ``build/rounds/noise-<variant>/`` with ``summary.tsv``
   * - ``baseline-<variant>``
     - runs the owner's script by the baseline search over the pitches of ``ROUND_PITCHES_<variant>`` (see Baseline), each rerouted pitch through apply, reroute, extraction and judging; without ``flow/baseline_search.mk`` every pitch is rerouted
     - ``build/rounds/baseline-<variant>/pitch<pitch>/`` and ``build/rounds/baseline-<variant>/summary.tsv``
   * - ``baseline-applied-<variant>-<pitch>``
     - plans one pitch, applies it to a copy of the start and measures both nets' drops with the engine and the flow's analysis, with no reroute
     - ``build/rounds/baseline-<variant>/applied-<pitch>/`` with ``summary.tsv``
   * - ``run-<variant>``
     - runs the tool on the start, up to three rounds, and hands back the last accepted round or the start
     - ``build/rounds/run-<variant>/`` with ``summary.tsv`` and ``handback.odb``
   * - ``replay-<variant>``
     - applies the handed-back list of ``run-<variant>`` (of ``round-reduced`` for the reduced block) to a fresh copy of the start and compares the DEF digests with the run's applied database (see Replay)
     - ``build/rounds/replay-<variant>/`` with ``summary.tsv``
   * - ``result-gds-<variant>``, ``signoff-result-<variant>``
     - takes the handed-back database (``RESULT_DB_<variant>``) through the flow's final report and GDS stream as the flow variant ``doily``, then runs signoff on it with ``--only timing,layout,decks,logic`` and a ``[frozen]`` start in a fresh process
     - ``build/orfs/<variant>/results/.../doily/``, ``build/signoff-result-<variant>/``
   * - ``signoff-baseline-<variant>-<pitch>``
     - the same for one baseline pitch's result, as the flow variant ``baseline<pitch>``, with the block's result signoff file pointed at that variant's folder. Both run in a working folder under ``build/signoff-work/`` whose open electrical items are the database's own pins that failed at the start too
     - ``build/orfs/<variant>/results/.../baseline<pitch>/``, ``build/signoff-baseline-<variant>/pitch<pitch>/``
   * - ``judge-start-<variant>``
     - runs signoff on the start and passes when nothing fails but the drop and the items of the block's pending list
     - ``build/signoff-start-<variant>/``
   * - ``deck-start-<variant>``
     - runs the whole deck over the start's ``6_final.gds``, its black-box pins drawn in (see Layout deck); ``DECK_THREADS`` (4) sets the threads
     - ``build/deck/whole.drc``, ``build/deck/start-<variant>/``
   * - ``deck-result-<variant>``, ``deck-baseline-<variant>-<pitch>``
     - the same on a streamed result, by default the one of ``result-gds-<variant>`` (``DECK_RESULT_GDS_<variant>`` and ``DECK_RESULT_DB_<variant>`` give another), or on the pitch that ``signoff-baseline-<variant>-<pitch>`` streamed
     - ``build/deck/result-<variant>/``, ``build/deck/baseline-<variant>/pitch<pitch>/``
   * - ``deck-compare-<variant>``
     - compares the markers of ``DECK_COMPARED_<variant>`` (the result's by default) with the start's, with the change list and ripped nets of the round that made them (``DECK_CHANGES_<variant>``, ``DECK_RIPPED_<variant>``, by default those beside ``RESULT_DB_<variant>``), and fails on a failing class
     - ``build/deck/compare-<variant>/``
   * - ``test-deck``
     - runs the deck's steps on small layouts that the tests draw, and the round's windows on two edits of the reduced start
     - ``build/deck/tests/``, ``build/deck/round-tests/``
   * - ``release-<variant>``
     - runs the block's release from an empty ``build/`` (see Release runs): the stock flow, signoff on the start, the workload, the measured start, the noise band, the baseline at ``RELEASE_PITCHES_<variant>``, the tool's run, the replay, signoff on the result and on the chosen baseline pitch, then ``release-summary-<variant>``. A step runs only where the record of what it read differs from the checkout
     - what its steps leave, each step's ``digest.tsv`` beside its report, and ``build/release/summary-<variant>.md``
   * - ``release-summary-<variant>``
     - writes the table of the release run's figures beside the figures that the README gives for the block, with the one commit that every step ran; ``release-summary`` is that of ``full``
     - ``build/release/summary-<variant>.md``
   * - ``replay-release1-reduced``
     - replays the reduced list that release 1.0 wrote (``tests/cases/release1``) on today's export of the reduced start, first without ``--origin``, which must exit 2 and write nothing, then with the start's own export as the origin, where every row must be kept; run by CI after the round
     - ``build/rounds/replay-release1-reduced/``
   * - ``release1-list-reduced``
     - writes that list again: checks out release 1.0's code under ``build/release1`` and runs its reduced stock flow and round there
     - ``tests/cases/release1/reduced_changes.tsv``
   * - ``freeze-digest``
     - writes the SHA-256 digest of each source and setting of a test block
     - ``tests/cases/<block>/FROZEN.sha256``, a generated file that is committed
   * - ``ci``
     - runs ``engine``, ``test-unit``, ``test-grid``, ``test-flow``, ``lint``, ``smoke``, ``start-reduced``, ``round-reduced`` and the planted-fault check
     - what its targets leave

Every variant of a block fragment has these targets, the image pipeline's ``full`` among them. The reduced image pipeline has the measurement, band, replay, result and judging targets but no baseline, run or release of its own.

The reduced round is the round that CI runs. It plans to the drop of the owner's script at its coarsest pitch (``ROUND_REDUCED_PITCH``, 2.7 um), which the baseline search's own step measures on the start before any reroute (``baseline-applied``). A run's baseline is never higher than that pitch's drop on either net (see Baseline), so no run of the reduced block plans to a shallower target. The round may also strap M4 (``ROUND_REDUCED_PLAN_ARGS``, with ``--layers M4,M5,M6,M7``), because the reduced block keeps nearly all of its signal wiring below M5 (1,297 um on M4 against 268, 19 and 111 um on M5, M6 and M7 in its start's export). When the round plans to 80% of its start, the only hot spots are the two SRAMs, whose drops lie above every standard cell's, and the few straps that serve them mark no net. With these settings the round marks about 50 nets and rips the 16 of them that lie beyond coupling reach of its critical nets. ``round-reduced-run`` fails unless the round ripped a signal net, recorded its router passes, their violation counts and a matching supply check, recorded setup WNS and TNS, hold WNS and hold violations at both corners with the result's router violations, open nets and changed held nets, and was accepted (``tests/flow/rerouted_round.sh``).

Electrical model and solver
===========================

Network
-------

Each supply net is a resistor network built from the export in the way that the flow's grid analysis (``analyze_power_grid``) builds its own, so that the two read the same drop from the same wiring. The resistances are the database's, as the analysis reads them. The platform's RC script ($PLATFORM_DIR/setRC.tcl) sets them, and the export stops when a layer that carries the grid has none. After that script, the database holds these figures, which signoff's drop check uses as well. M3 and M4 carry only the pads of the rail stacks that edits add.

====== ================ ====== ===============
layer  ohm per square   cut    ohm per cut
====== ================ ====== ===============
M1     1.268            V1-V3  17.2
M2     0.832            V4-V5  11.8
M3     0.654            V6-V7  8.2
M4     0.487
M5     0.463
M6     0.380
M7     0.401
====== ================ ====== ===============

Every wire box, via landing and supply pin box of the net (of the block, of a macro or of a cell) is a bar of metal, modelled along its long axis. Boxes of one cross section that meet end to end form one bar, and a box that lies inside another adds nothing. Each bar first receives candidate nodes at these places:

- each via cut, or the origin of a via that is not split (see below),
- the centre of each cell, macro and block supply pin box on it,
- each crossing with another bar of the same layer,
- its middle,
- every node pitch along it, where it lies on the net's top layer, the highest layer that holds metal of the net.

The node pitch of a layer is the smaller of 10 um and ten of its routing pitches, and the merge radius is half of it. The candidates are merged in the analysis's order. The crossings keep their nodes first, and each absorbs the candidates within the radius. The other candidates follow in order along the bar, those on its centre line or across its middle before those off both, and each one not yet absorbed keeps its node and absorbs those left within the radius. Consecutive nodes of a bar are joined by the layer's resistance per square times their distance over the bar's width, and two crossing bars of one layer by a resistor across their overlap.

A via array whose extent spans at least the node pitch of the finer of its two layers is split. Each of its cuts is then a candidate on both bars, and the cuts that merge into the same pair of nodes form one resistor, which on the stock followpins gives groups of 6 cuts every 0.216 um. A smaller via is one connection at its origin. A via's resistance is its cut layer's resistance per cut divided by its number of cuts.

A cut shape counts as many cuts as the cut class of its size in the technology LEF states, as the flow's analysis counts it, and a shape of no class counts as one cut. The stock M5 to M6 via (``via5_6_120_288_1_2``) has two V5 bars of 0.024 by 0.288 um. Each is of class ``Vx_0p864`` and counts 8 cuts, so the via has 16 cuts and 11.8 / 16 = 0.74 ohm. Counted as rows times columns it would read 2 cuts and 5.9 ohm, eight times too high, and every V4, V5 and V6 edit would be mispriced alike.

Merging moves a node by up to half a node pitch (0.18 um on M1 and M2, 0.24 um on M5, 0.32 um on M6). That is not physical, but it is what the analysis does. On the stock gcd design a model that kept every via at its real position read 4.5% higher than the analysis, outside the agreement bar, and one that kept each via array as a single connection read 21.84 mV on VDD against the analysis's 3.221 mV.

An edit adds its strap and via landings as bars and merges the bars that they touch again, as a build of the edited export would. An edit on a layer above the net's top layer makes that layer the top layer, so the filler candidates leave the bars of the old top layer and every node that only a filler held goes with them (see Differences from the flow's grid analysis).

Sources
-------

Each supply pin box of the block is an ideal source, and it must cover a via, a crossing or a wire end of its own net. The export and the engine (exit 2) stop on a box that covers none, because the flow's analysis drops such a source without an error. The nodes that merging leaves under a pin box are held at zero drop and eliminated. Where merging would leave a pin box with no node, the candidates under it keep their own nodes. Each resistor of conductance g from a free node to a source node adds g to the free node's pad conductance and nothing to the right-hand side. The system left is

.. math::

   A x = b, \qquad A = L + \mathrm{diag}(g_{pad}),

the form of the power grid analysis of Kozhaya, Nassif and Najm ("A multigrid-like technique for power grid analysis", IEEE Transactions on Computer-Aided Design 21(10), 2002). Here L is the weighted Laplacian of the resistors between free nodes, b holds the load currents, and x is the drop, which is VDD minus the node voltage on the power net and the node voltage itself on the ground net. A is symmetric and positive definite when each connected part of the net holds a source. Before any solve the engine finds the connected parts of each net, and a part with no supply pin stops the run with exit 3 and an error that lists each such part with its place and its load.

Loads
-----

Each instance draws its typical-corner current from the power net and returns it to the ground net. A cell with one supply pin box on a net draws its whole current at the node into which the centre of that box is merged, and its drop is read there, as in the analysis. An instance with several pin boxes on a net, such as a macro, has a node of its own at the mean of their centres, joined to the node of each box by 1 milliohm as in the analysis. Its current is drawn and its drop is read at that node, so the grid shares the load out between the boxes.

Before the solve, every resistor of 2 milliohm or less (500 S or more) joins its two nodes into one, so a macro's node and the nodes of its pin boxes become a single node. A node joined to a source becomes part of it. Terms that large, thousands of times the loads in their rows, would hold the rounding floor of the residual above the solve's tolerance.

Solver
------

The converged solve is a preconditioned conjugate gradient, warm-started from the previous solution, with any node added since then started from its neighbours' drop. Its preconditioner is one symmetric V-cycle of a multigrid-like hierarchy after Kozhaya, Nassif and Najm. The row-and-column rule of that method does not fit a grid of several layers joined by vias and cut rails, so the coarse nodes are chosen from the matrix. A neighbour is strong when its conductance is at least 0.25 of the largest in the row.

1. The nodes with a pad conductance, the nodes with the heaviest loads (one node in a thousand) and every node whose row sum is at least 10% of its diagonal are coarse.
2. The other nodes are taken greedily, those on which the most nodes depend strongly first, and a node becomes coarse unless one of its strong neighbours is coarse already.
3. Where two strongly joined fine nodes have no strong coarse neighbour in common, one of them is made coarse. Each would otherwise take its value from one side only, which along a rail slows the V-cycle badly.

A fine node next to coarse nodes takes the conductance-weighted mean of them, and a node further out the weighted mean of its neighbours' rows. Each row keeps its four largest weights, scaled to sum to one, so the total load is the same on every level. The coarse operator is the Galerkin product, and the smoother is one Gauss-Seidel sweep forward on the way down and one backward on the way up. Coarsening stops at 2,000 nodes, at 12 levels, or at a level that would keep more than 90% of its nodes. The coarsest level is factored by the engine's own sparse Cholesky in a minimum-degree order, and the engine links no sparse solver library.

A solve has converged when the true residual b - Ax falls below 1e-10 of b in the 2-norm, within 500 iterations. Each row of the true residual is summed with error-free products (``std::fma``) and sums and rounded once, because its terms can be far larger than its load and a plain sum can report a residual below the tolerance when the true one is above it. Only the true residual decides. Where the recurrence reports convergence and the true residual does not confirm it, the iteration restarts from the true residual, and after three restarts in a row that do not halve it the solve ends unconverged. After every converged solve the supply-pin currents (the sum of g_pad times x) must equal the total load within one part per million. A solve that does not converge or does not balance stops the run with exit 4. ``summary.tsv`` records the iterations, the residual and the balance of each net. Every parallel sum is taken over fixed chunks in a fixed order, so the results are bitwise identical for any thread count.

These sizes and times were measured during the engine's development.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 18 12

   * - network
     - nodes
     - iterations
     - time
     - memory
   * - full image pipeline, placed, VDD
     - 196,934
     - 14
     - 0.94 s to build, 1.08 s to solve
     -
   * - the same block, ``doily check`` of both nets
     -
     -
     - 5.5 s
     - 491 MB
   * - synthetic mesh (12 levels, operator complexity 2.80)
     - 2.11 million
     - 11
     - 8.5 s to build and solve
     - 666 MB
   * - synthetic mesh
     - 5.06 million
     -
     - 22.6 s to build and solve
     - 1.43 GB

One-pass estimate
~~~~~~~~~~~~~~~~~

The same hierarchy gives a one-pass estimate, in which the load is restricted to the coarsest level, solved there and interpolated back once, with no smoothing. This answer is the best that the interpolation can give in the energy norm, so its load-weighted drop is never above the exact one and it reads low on average. It also misses peaks under heavily loaded nodes. The worked example of the reference page "Multigrid-like power grid analysis" (section Example) is a 5 by 5 mesh of 10 S wires with 50 S pads at the four corners, 0.1 A at the centre and 0.05 A at two nodes next to it. Its exact worst drop is 8.25 mV at the centre. With every other row and column coarse and the interpolation rows left whole, the one-pass answer there is 7.07 mV, 14% low. At a loaded node that the coarse grid drops it reads 3.97 mV against 6.02 mV, 34% low. The planner therefore does not use the estimate. Candidates are ranked with the adjoint of the converged solve (see Choosing and keeping), and each kept edit and each figure that the engine writes comes from a converged solve.

Differences from the flow's grid analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine and ``analyze_power_grid`` read the same resistances, count cuts and place and merge nodes the same way, attach loads and macros alike, and feed each net at the same pin boxes. These differences remain. A negative effect means that the engine reads lower than the analysis.

.. list-table::
   :header-rows: 1
   :widths: 16 24 34 26

   * - difference
     - engine
     - flow's analysis
     - measured effect
   * - via nodes off a stripe's centre line
     - keeps the stripe's nodes in one chain along it
     - keeps a via node that lies off a stripe's centre line at its real position (the V4 vias onto SRAM pins, 24 nm off an M5 stripe's centre line) and chains each wire's nodes by nearest unused neighbour, which drops stripe segments. The piece from an SRAM's top pin to the first rail is missing, and the stripe reaches the other SRAM bank through 177 ohm.
     - On the full placed image pipeline, -0.20% on the worst drop of VDD and 0.00% on VSS, with instances near the SRAMs' top edges up to 17 mV (7%) below the analysis.
   * - edited shapes that overlap
     - overlapping straps and wide pads are bars joined at one crossing
     - slices them into polygons
     - On the edited 24-copy gcd array, up to 0.023 mV (0.5% locally) on an instance and -0.02% or less on the worst drop.
   * - a pin box that loses its node in merging
     - keeps the candidates under it as nodes
     - drops the pin without an error
     - Not seen on any block measured. The flow's source-warning check must catch it.
   * - near-ideal links
     - joins the nodes of a resistor of 2 milliohm or less, so a macro's node and its pin boxes' nodes are one
     - keeps the 1 milliohm links
     - At most 0.25 uV on the worst drop and 0.61 uV on any instance. The links themselves carry less than 50 nV.

Edits never add a node of the first kind. A crossing via whose array is split gets an odd number of cuts across the lower wire, so that its middle cut lies on the centre lines of both wires. The outer cuts must lie within the lower layer's merge radius of the middle one, so that the analysis merges them into its node. A 0.544 um M6 strap over a 0.12 um M5 stripe therefore gets one V5 bar where two would fit. The planner also keeps no batch after which the model holds a node off both centre lines of its bar that it did not hold before. Without these rules, four V5s of 0.544 um VSS straps on the reduced block each put two bars across a stock M5 stripe, neither on its centre line. The analysis kept those nodes where they lay, linked the stripe's own nodes above and below them directly and hung the via nodes off one of them, so the straps' current reached the stripe below over 27.6 ohm instead of 9.8 ohm. It read 27.55 mV on the result where the engine read 26.53 mV (3.69%). Its own netlist (``write_pg_spice``), solved with those eleven stripe resistors replaced by the engine's, read 26.53 mV. The engine does not copy the analysis here, because the V5 sits on the stripe's metal and no piece of the stripe is missing.

The engine copies one simplification of the analysis that is not physical. The analysis places its filler nodes on a net's top layer alone and feeds each supply pin at the nodes that lie in the pin's box on the pin's layer. On a start the top layer is that of the pins (M6), and the reduced block's two pins of each net are fed at 3 nodes on VDD and 4 on VSS, 5 of them fillers 0.64 um apart. A strap on M7 makes M7 the top layer, so the fillers leave every M6 stripe of that net, and each pin is then fed at its own centre and at any via under it alone. Its metal is the same, but the analysis holds a shorter piece of it at the supply voltage, so added metal can raise the drop. On the reduced block's result of a round planned on M5 to M7 (one M7 strap on each net), the analysis fed each net from 2 nodes, the pins' centres, and kept 50 of the 303 M6 nodes of VSS. A model that left the fillers on the pins' layer read 23.738 mV on VDD and 27.165 mV on VSS, 0.62% and 1.24% below the analysis's 23.886 and 27.507 mV, and with the fillers on the net's top layer the engine read 23.885 and 27.507 mV, node for node the analysis's netlist. On the engine's test mesh an M7 strap between two stripes raises the load-weighted VDD drop from 0.194173 to 0.195074 mW for this reason. The engine follows the analysis here, because the flow's analysis and signoff judge the result, and the planner therefore sees what a first M7 strap costs at the pins.

The agreement below was measured during the engine's development on the stock gcd design with its own VCD, on a 24-copy array of it, and on the image pipeline at both sizes with default activity, each in one openroad session with the supply set for the typical corner. The CI figures are those of the reduced block's runs under ``make round-reduced``, which writes the agreement on the start and on the result to its ``summary.tsv`` (``agreement_pct``).

.. list-table::
   :header-rows: 1
   :widths: 36 12 20 16 16

   * - block
     - net
     - ``analyze_power_grid`` (mV)
     - engine (mV)
     - difference
   * - stock gcd
     - VDD
     - 3.221
     - 3.2213
     - +0.01%
   * - stock gcd
     - VSS
     - 3.000
     - 3.0001
     - +0.00%
   * - 24-copy gcd array
     - VDD
     - 5.314
     - 5.3140
     - 0.00%
   * - 24-copy gcd array
     - VSS
     - 4.999
     - 4.9985
     - -0.01%
   * - reduced image pipeline
     - VDD
     - 55.031
     - 55.031
     - -0.00%
   * - reduced image pipeline
     - VSS
     - 55.548
     - 55.548
     - +0.00%
   * - full image pipeline, placed
     - VDD
     - 416.29
     - 415.44
     - -0.20%
   * - full image pipeline, placed
     - VSS
     - 449.06
     - 449.06
     - -0.00%
   * - 24-copy gcd array after 690 planned edits
     - VDD
     - 4.529
     - 4.5327
     - +0.08%
   * - 24-copy gcd array after 690 planned edits
     - VSS
     - 4.450
     - 4.4500
     - -0.00%
   * - reduced image pipeline after a round on M5 to M7
     - VDD
     - 23.886
     - 23.8849
     - -0.00%
   * - reduced image pipeline after a round on M5 to M7
     - VSS
     - 27.160
     - 27.1597
     - -0.00%
   * - full image pipeline, start with a plan on M5 to M7 applied and not rerouted
     - VDD
     - 39.555
     - 39.2843
     - -0.68%
   * - full image pipeline, start with a plan on M5 to M7 applied and not rerouted
     - VSS
     - 62.270
     - 62.2694
     - -0.00%

The rows after 690 planned edits were measured while the engine still kept its fillers on the supply pins' layer. The full-size rows with a plan on M5 to M7 use the start's currents in both tools. There the two netlists differ only on the M5 stripes over the SRAM supply pins, the first difference in the table above: after series nodes and dangling pieces are taken out, 651 conductances are the analysis's alone on the start and as many after the edits, 8 of them new and on the same stripes.

Synthetic grids read from DEF (small, medium and with a macro, each with and without via arrays along the rails, and a 140 um grid of 50,000 cells) agree within 0.002%. On the full placed block the engine has 196,934 nodes on VDD against the analysis's 196,922, the 12 more being the SRAMs' own nodes.

Edits
=====

A hot spot is an instance whose drop exceeds the target level of its net.

Edit groups
-----------

The engine adds edits in groups. A group is one strap on M5, M6 or M7 (unless ``--layers`` says otherwise), centred on a track, of a width that the layer's width table and deck rules allow, so that a wide strap covers several tracks. With it come:

- a via to each wire of its own net's grid that it crosses on the layers directly above and below, the straps of earlier groups included,
- the vias onto a macro's supply pin where the strap lies over one,
- on an M5 strap only, a via stack down to each of its net's M2 rails that it crosses (V2 to V4, with landing pads on M3 and M4), wherever every pad and cut clears every other shape.

M6 and M7 straps therefore join only the layers directly above and below them. A free track is cut into pieces that run from one crossing of the net's grid to the next. A piece is cut again where it would span more than 12 um over the landings of its connections, unless two neighbouring connections already lie further apart. A strap end that would fall beside another line's end is moved out by up to two line-end steps, or the connection at that end is left out. A piece with fewer than two connections is no candidate, and neither is one whose every via stands already (a piece between the ends of two kept straps), since a group without a via of its own fails the edit check on replay.

A group is ranked, solved and kept or rejected as one, and the change list ties its rows by the group field. A strap that carries little current alone but feeds the rails through its stacks is judged by what the whole group does. A track taken by one net is gone for the other.

Legality
--------

The engine checks each shape against the exported shapes with the technology LEF's rules: width and width table, spacing by width and parallel run length, end-of-line and corner spacing, cut spacing and enclosure by cut class, and the manufacturing grid. The rules that the LEF lacks come from a table of the kit's deck rules, ``engine/rules/asap7.tsv``, in the format given under Deck rules and passed to the plan with ``--rules``. Each row names the deck rule that it stands for, for example V6.S.1-2-3 (45 nm between V6 cuts). The table holds the minimum widths and areas and the edge and corner spacings of M2 and M3, and the width limits, barred width multiples, minimum lengths and side, end and tip spacings of M4 to M7. For V2 to V6 it holds the cut spacings and metal enclosures, and the rules that a cut lies inside both metals and spans the upper metal's width. It also carries the LEF's minimum areas of M3 and M4 (rows ``LEF.M3.AREA`` and ``LEF.M4.AREA``), which the exported technology file does not hold. Without ``--rules`` no deck rule is checked. No shape may overlap or come within spacing of a dont-touch net, a routing blockage or a macro obstruction. This holds for a via landing that lies inside its own net's metal too, such as a landing on a stock stripe that runs through a routing blockage, in the plan and in replay, except on a macro's supply pin of its own net under that macro's obstruction (below). The baseline policy keeps such landings, because the owner's script is recorded as it was first run.

A shape that lies on a macro's supply pin of its own net is exempt from that macro's obstruction, as the stock macro grid's own vias are. This is what lets a V4 land on an SRAM's M4 supply bar under the obstruction that covers the macro on M1 to M4.

The deck measures the spacing of V4 to V7 cuts in every direction (Euclidean), whatever via or group the two cuts belong to, and the table's cut spacing rows with the keyword ``any`` are applied in the same way. The vias of a group are checked together, so the connections of one strap must clear each other as well as the shapes around them. A strap that crosses wires of its net on neighbouring tracks is the common case. Its bar cuts span the strap's width and lie one track space apart (0.024 um on M4, where V4.S.1-2-3 asks for 0.033 um). Where a connection fails beside one kept before it along the strap, it is left out and the strap keeps the rest, so every subset of a strap's connections that the planner offers also passes as one group. The baseline policy offers the connections unchecked against each other, as the owner's script was first run, and refuses such a strap whole when it checks the group.

Critical nets
-------------

A signal net is critical when its worst setup slack at the slow corner lies within the setup margin of the start's setup WNS, or its worst hold slack at the fast corner within the hold margin of the start's hold WNS. Clock nets are always critical, and so is every net named in the critical list (``--critical FILE``) whatever its slack. After a failed pricing pass or round the flow names there the nets of every failing path, so that the next plan keeps clear of all of them at once. No shape of an edit may lie on a track next to a critical net's wire on the same layer. The margins are derived under Derivations. Many small additions along one path add up, so this rule is only a first filter, and the pricing of the whole list decides.

Pricing counts a net as loaded by a group within the extractor's reach of it (see Coupling reach), so a net of the critical list is kept clear within that reach as well. No metal shape of an edit, strap or via landing, may overlap in plan view a wire, via landing or pin of a listed net on a routing layer from one to ``--critical-levels`` levels below or above it (5 by default), grown on every side by the pitch of that layer; and none may overlap such a wire, landing or pin on its own layer grown on every side by ``--critical-tracks`` pitches of that layer (10 by default). A shape that only touches a grown box is clear. A via landing counts even where it lies inside its own net's metal and adds no coupling, because pricing counts every landing of a group. This crossing rule holds for the nets of the critical list alone, and not for clock nets or for nets that are critical by their slack only. Clock nets run over the whole die, and the nets within the margins are many, so the rule applied to every critical net would take several times the free track length that the nets which pricing has seen fail take (see Free track length of the start). Without the rule the full-size run's replans kept laying groups across the listed nets, and its pricing dropped 429, 104, 61, 102 and 128 groups in five passes while the same 51 nets stayed critical (``runs/crossing_keep_out``). With the rule on the adjacent layers alone, the next run's pricing still dropped 429, 271 and 201 groups: the extractor loaded the listed nets from two to five levels away, out of that reach (``runs/image_pipeline_release``, second and third attempts). The plan, ``doily tracks`` in its timing columns and ``doily replay`` apply the same rule with the same list and reach; the flow passes the reach that its extraction uses. ``--critical-levels`` takes a whole number from 1 to 64 and ``--critical-tracks`` one from 0 to 1000; any other value is a usage error.

Choosing and keeping
--------------------

Hot spots whose centres lie in the same or neighbouring 2 um cells form one region, and the worst instance of a region stands for it. The planner serves one region at a time, always the one, over both nets, whose worst drop lies furthest above its net's target in proportion to that target.

Most of the drop at a hot spot can build up far from it, where current crowds near the supply pins, so candidates are taken from the whole net. For the hot spot h being served, one adjoint solve

.. math::

   A \lambda = e_h

(a unit current drawn at its node, with the same matrix since A is symmetric) gives the first-order change of its drop when a strap is joined to grid points i through connections of conductance g_i:

.. math::

   \Delta x_h \approx -\sum_i \lambda_i \, g_i \, (x_i - u_i).

Here x_i and λ_i are the drop and the adjoint at point i, and u_i is the strap's own drop at connection i with the grid held at x, from a tridiagonal solve along the strap. Candidates are ranked by this estimated gain per unit of track length.

The best candidates that lie clear of each other are tried as a batch, up to the batch size and only until their estimates add up to 1.5 times the hot spot's excess over the target. A candidate whose estimate is below 0.1% of that excess is passed over, and the scan goes on down the ranking. Where instances of the net that were given up on still lie above the target, the given-up instances are grouped into regions as hot spots are, and the adjoint of the worst instance of each of the eight worst such regions is solved as well. The same formula with that adjoint gives a candidate's first-order change there, and a candidate is not tried for the hot spot when that change is a rise of more than 1% of its estimated gain, or more than the instance lies below the net's worst drop. Without this screen the candidates that the keep rule must refuse there take up the hot spot's failures, and the hot spot is given up as well. The worst instance of a region does not stand for the rest of it, because one candidate can lower it and lift an instance beside it. The given-up instance that lies furthest past its 1% limit in a refused batch is therefore screened on its own in every later scan of its net, the four most recent such instances at most. The batch is added to the model and solved to convergence from the previous solution. A batch that fails the keep rule is split in halves and each half is tried again, down to single groups. The batch size starts at four, doubles after a batch that was kept whole, up to 32, and halves after one that was not, down to two.

A batch is kept when the converged solve lowers the drop of the hot spot that it serves, and every instance that ends above the target either has risen by no more than 5% of that gain or ends no higher than the served hot spot's new drop. An instance that has already been given up on may rise by no more than 1% of the gain, whatever its level, and never to above the net's worst drop before the batch. That last limit has no tolerance, because nothing serves a given-up instance again and the small rises of many batches would add up. Instances that end at or below the target are not limited. The rule's other comparisons allow 1e-6 mV, so a drop lowered or raised by less counts as unchanged. A strap that joins the hot spot to a cooler part of the net feeds the hot spot through that part and raises the drop there, by up to 80% of the gain at the full-size image pipeline's SRAM banks, where a few hundred instances lay between the target and the hot spot. A rule that allowed only the 5% share kept no group there in 15 minutes, while with the second clause the net's worst drop still never rises. A rule that allowed no rise at all stalled the planner on rises of 0.0001 to 0.008 mV. An instance left unfixed can therefore end above its drop at the start, though not above the net's worst. A batch that fails is taken out of the model again. The rule looks at the served hot spot, so one hot spot that cannot be fixed does not stop the others on its net.

A batch in which no group is kept counts as a failure of its hot spot. After six failures, or when no candidate is left for the hot spot, the candidates are generated afresh if any group has been kept since they were last generated, which clears the count. Otherwise the hot spot is given up, and it and every instance above the target within 2 um of it are served no more. A hot spot whose last scan found no candidate only because the screen held back every one above the cut-off first gets a single batch of the best candidates below the cut-off, at most four, since the given-up instances stop it and its tracks do not. In the command test of a hot spot beside an unfixable load, the best VSS candidates that lower that hot spot without lifting the given-up loads have estimates of 0.002 to 0.006 mV against a cut-off of 0.011 mV, and confirmed gains of 0.006 to 0.014 mV (``runs/keep_given_up_case``). Planning ends when every hot spot is below the target or given up, or after 900 s of planning, the bulk stage's time included, when what is left is reported as unfixed.

Each kept group's gain is the drop reduction at its hot spot that the converged solve of its batch confirmed, shared between the batch's groups in proportion to their estimates. The change list carries that gain, and ``edits.log`` records each kept group with its gain and its distance from its hot spot and from the nearest supply pin.

When planning ends, every kept row of each net is added to the start's model at once and solved to convergence again, as a build of the edited export gives the grid. The drop maps, the summary and the unfixed hot spots are those of this last solve.

Bulk stage
----------

A target far below the start needs more metal than the search above can confirm in its time, because it confirms a few groups at a time (about one row a second on the full-size image pipeline). A net whose target level lies below 75% of its start's worst drop therefore first gets the bulk stage, which lays the baseline's lines tile by tile, hottest tiles first, and confirms each tile's batch on one converged solve. The search above then goes on from the grid that the bulk stage leaves, with candidates generated on it.

The lines are those of the baseline (see Baseline) on each planning layer, at a coarse pitch of half the layer's stock stripe pitch, the most common distance between neighbouring stripes of one net. A layer with no stripes takes the smallest coarse pitch of the other planning layers, and its lines start from its lowest track. Level 0 holds the baseline's lines at the coarse pitch. Levels 1 and 2 each add a line halfway between two neighbouring lines of the level before, of the net of the lower one, so that each level halves the step between lines. A line goes to the nearest track within half its level's step, and each track is used once, coarser levels first. The widths of a line are the baseline's for its level's step, widest first. On the full-size image pipeline the stripe pitch is 5.4 um, so the three levels hold the lines of the baseline's 2.7, 1.35 and 0.675 um pitches.

The die is cut into square tiles of 40 um from its lower left corner, the last row and column narrower, and each instance belongs to the tile of its centre. A tile is about as large as the pitch of the supply pins (43 um at full size), so that it holds a pin and the loads around it. With 20 um tiles, the metal of a tile that lay between a pin and a hotter tile carried that tile's current, lifting the hotter tile or the tile's own instances, and 13 of the first 27 tile batches on the full-size start failed the keep rule, against 6 of the 30 batches of level 0 with 40 um tiles.

The stage makes one pass for each level, level 0 first. A pass lists every tile and bulk net whose worst instance lies above the net's target, in order of that excess as a share of the target, over both nets, highest first. At its turn a tile that still lies above the target gets a batch.

The batch of a tile, a net and a level holds a group for every free stretch of every line of the net, of that level or a coarser one, whose track lies in the tile across its direction, its lower edge included and its upper edge not. Each free stretch is clipped to the tile along the track, less at each edge half the largest distance that a spacing rule of the layer reaches (rounded up to the manufacturing grid), so that the straps of neighbouring tiles on one track keep the whole of it. On each stretch the strap reaches from its first to its last connection, with the connections of an edit group, and its group joins the batch when it has at least two connections and passes the edit check against every shape placed before it, the groups of the batch laid before it and the keep-outs of critical nets included. Banned straps and vias are left out as they are for the search. A line that carries straps already finds no free stretch, so the coarse lines of a tile whose earlier batch failed are tried again with the finer ones.

The batch is added to the model and solved to convergence. It is kept by the keep rule with the tile standing for the served hot spot: the gain is the fall of the tile's worst drop, and an instance above the target may rise by 5% of that gain or up to the tile's new worst drop. It must also add no node off a wire's centre lines. A batch that fails is taken out again, and the tile's two halves, cut at the middle of its longer side (of its width for a square tile), are laid and tried in the same way, each with the instances of its own half. A half that fails is dropped. Each kept group's gain is the fall of the tile's worst drop shared in proportion to strap length, and its hot spot is the tile's worst instance before the batch. The stage ends after the pass of level 2, or at the plan's time limit.

On the full-size image pipeline's start, with the targets that the script's 0.675 um drops give (25.04 mV on VDD and 29.87 mV on VSS after the planning margin), the stage laid 26,358 rows in 216 s, and the plan met both targets with 27,774 rows in 5 min 41 s at a peak of 2.2 GB on 6 threads. The script itself lays 49,159 rows at that pitch and ends at 25.93 and 30.76 mV by the engine.

Target level
------------

The target level of each net is the lower of 80% of the start's worst drop and the baseline's worst drop, less the planning margin. Both drops are the engine's own solves, of the start export and of the baseline result's export, so that a systematic difference from the other tools acts on both alike. The planning margin is derived under Derivations and given to the plan with ``--planning-margin``.

Unfixed hot spots
-----------------

Each instance left above the target is written to ``unfixed.tsv`` with its net, place, drop before and after, and one reason. The reason is the cause that blocks the most track length on the planning layers within 2.7 um of the instance's centre, the keep-out beside a critical net counting only where nothing else blocks the track. An instance that was given up on keeps the reason found when it was given up.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reason
     - meaning
   * - ``no_free_track``
     - the tracks nearby are taken by signal wires or by the other supply net
   * - ``blockage``
     - the tracks nearby are stopped by a routing blockage, a macro obstruction or a dont-touch net
   * - ``critical_route``
     - the tracks nearby are kept clear beside critical nets or across listed ones

Baseline
========

The baseline is the owner's script, run by the same engine (``doily plan --policy baseline --pitch UM``) with no timing rule and no target. It puts straps on the layers that carry the stock grid's stripes above the rails (M5 and M6 in ASAP7), with the same legality checks, deck-rule table and edit groups as the tool's own edits, and each group's connections are those of a group under Edit groups.

The pitch is the distance between two straps of the same net. The supply nets take turns across the layer in name order (VDD, then VSS), so that neighbouring lines belong to different nets and lie one step apart. The step is half the pitch, or the layer's routing pitch where that is larger, so at the smallest pitch the nets take turns on every track. The lines start at the centre of the first net's lowest stock stripe on the layer and are laid at every step in both directions across the die. Each line goes to the nearest track that lies no more than half a step from it, and a track is used once.

The widths on a line are those of the layer's width table that pass the deck rules and for which the width plus the layer's spacing between two such wires is no more than the step. The widest is tried first along the whole line, and each narrower width then fills the free stretches that the wider left. On each free stretch the strap reaches from its first to its last connection and is kept when it has at least two connections and its group passes the edit check against the shapes placed before it. The tracks are visited from the lowest line up on each layer, M5 before M6. A width that fits the step but admits no legal via keeps no strap, so in ASAP7 M6 gets none below a pitch of about 0.46 um, where only its 0.032 um width fits and no V5 landing on it is a width of the table.

The pitches run from half the stock stripe pitch (2.7 um), halved as long as the pitch stays above twice the track pitch, and end at the track pitch (``ROUND_PITCHES_<variant>``): 2.7, 1.35, 0.675, 0.3375, 0.16875 and 0.064 um. The last fills every free track. Every pitch is first measured on a copy of the start with its straps applied. The search then reroutes the pitches in order of that measurement until no pitch left can beat the best one that passed. A rerouted pitch goes through the reroute under the pass rule, extraction, timing and the flow's analysis, and the chosen pitch is judged again by signoff in a fresh process.

Drop before the reroute
-----------------------

A reroute moves signal wires only, so a pitch adds the same supply metal before and after it, and its drop is known before the reroute. The measurement plans the pitch, applies the list to a copy of the start and exports the copy with the start's parasitics and workload. The copy's currents must then equal the start's record for record, and a copy whose export gives other currents stops the step. The engine solves the copy's export, and the flow's analysis runs on the copy with the checks of a measured database: the sources lie on the supply pins, the analysis carries the export's load within 1%, and the worst drops of the engine and the analysis agree within 2% on each net. Nothing is extracted, timed or rerouted. The step records, under the stage ``pitch<pitch>/applied``, the list's SHA-256 digest, its group count and both nets' drops with their agreement.

A pitch's share is the higher, over the two nets, of its engine drop as a fraction of the start's engine drop on that net. The share before the reroute is taken from this measurement, and the final share from the pitch's final result, after its repair where it had one.

The result of a reroute is measured with the currents of its own extraction. The new straps add coupling to the signal nets and a repair only removes metal, so a pitch's final share is expected to be no lower than its share before the reroute. This has not been measured at full size.

Judging and repair
------------------

A pitch is judged as an owner signs a block off, not by the tool's bars: setup and hold slack are non-negative at the slow and fast corners with the 5% derate, no router violation is new against the start's (see Reroute), and no signal net is open; signoff adds the deck check and LVS in a fresh process. An owner ships a script's result that still meets timing, so the script is not held to the noise band. A pitch whose only failures are new violations is repaired once, as an owner would: every strap group with a shape within coupling reach of a new violation's place is taken out, the script is laid again with those straps barred (``doily plan --policy baseline --banned FILE --previous LIST``, which lays no strap of any width over a barred one), and the result is rerouted, measured and judged again. The run records each pitch's verdict before and after the repair (``owner_pass_first``, ``owner_pass``) and the drops of its final result.

Search
------

The pitches are ordered by their share before the reroute, lowest first, and of two equal shares the coarser pitch goes first. They are rerouted in batches of two (``BASELINE_SEARCH_BATCH``), side by side under ``make -j2``. The first batch holds the coarsest pitch and the lowest share among the other pitches, because the coarsest pitch caps each net and is the baseline when no pitch passes, so it is rerouted whatever the others give. Each later batch holds the two lowest shares of the pitches not yet rerouted. After each batch the search stops when a passing pitch has a final share no higher than the share before the reroute of every pitch not yet rerouted. It also stops when every pitch has been rerouted, which is the case whenever no pitch passes. A pitch that was not rerouted has no verdict and is never chosen.

``make baseline-<variant>`` runs the search. It removes the variant's earlier summaries, measures every pitch (``baseline-applied-<variant>-<pitch>``, side by side under ``make -j``) and asks the search step for the next batch, which it writes to ``build/rounds/baseline-<variant>/search/next.txt``. The rounds' own pitch rule reroutes that batch into ``build/rounds/baseline-<variant>/pitch<pitch>/``, and the search is asked again until it names no pitch. A pitch that the search names twice in a row stops the target, because its reroute left no summary. The collect step then walks the batches again from the measured and rerouted pitches. It stops with an error where a pitch that the rule needs has no reroute, where a pitch was rerouted that the rule does not need, or where a pitch was rerouted from another list than the one measured before its reroute.

Choosing the baseline
---------------------

An owner runs one pitch, so the baseline is one pitch for both nets: the passing rerouted pitch whose final share is lowest. On each net the target then takes the lower of that pitch's drop and the coarsest pitch's drop, so that a finer pitch never loosens it. If no pitch passes, the coarsest pitch's drops are the baseline. The collect step writes ``build/rounds/baseline-<variant>/summary.tsv``, which holds every row of the measured and rerouted pitches and the rows below. The tool's run reads only the ``baseline drop_engine`` rows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage, figure, place
     - value
   * - ``pitch<pitch>/applied``, ``drop_engine``, ``drop_analysis``, ``agreement_pct``, net
     - drops before the reroute and their agreement in percent
   * - ``pitch<pitch>/applied``, ``list_sha256``, ``-``
     - digest of the list that was measured, which the reroute's ``list_sha256`` must equal
   * - ``pitch<pitch>``, ``order``, ``-``
     - place in the search order, from 1
   * - ``pitch<pitch>``, ``share_applied``, ``-``
     - share before the reroute
   * - ``pitch<pitch>``, ``rerouted``, ``-``
     - 1 for a rerouted pitch, 0 for one that the search left out
   * - ``pitch<pitch>``, ``batch``, ``-``
     - batch of a rerouted pitch, from 1
   * - ``pitch<pitch>``, ``share_final``, ``-``
     - final share of a rerouted pitch
   * - ``pitch<pitch>``, ``owner_pass_first``, ``owner_pass``, ``-``
     - verdict of a rerouted pitch before and after its repair
   * - ``baseline``, ``order``, ``-``
     - the pitches in search order
   * - ``baseline``, ``batch_size``, ``batches``, ``rerouted``, ``-``
     - pitches a batch, batches rerouted and pitches rerouted
   * - ``baseline``, ``stop``, ``-``
     - ``passing_no_higher`` or ``all_rerouted``
   * - ``baseline``, ``stop_pitch``, ``stop_share``, ``left_pitch``, ``left_share``, ``-``
     - after a ``passing_no_higher`` stop, the best passing pitch and its final share, and the lowest pitch left and its share before the reroute
   * - ``baseline``, ``share_of_start``, ``pitch<pitch>``
     - final share of each passing rerouted pitch
   * - ``baseline``, ``pitch``, ``coarsest``, ``-``
     - the chosen pitch and the coarsest pitch
   * - ``baseline``, ``drop_engine``, ``drop_analysis``, net
     - the baseline's drops, the lower of the chosen pitch's and the coarsest pitch's
   * - ``baseline``, ``drop_engine_from``, ``drop_analysis_from``, net
     - the pitch that gave each of those drops

On the full-size image pipeline the shares are these, from the engine's drops of each pitch's result (VDD and VSS share of the start's 51.620 and 81.340 mV, the higher one in bold):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - pitch (um)
     - drop VDD and VSS (mV)
     - shares of the start
     - verdict as an owner signs off
   * - 0.675
     - 25.96 and 30.79
     - **0.503** and 0.379
     - passes under the pass rule (see below)
   * - 0.064
     - 28.74 and 34.53
     - **0.557** and 0.425
     - not judged under the pass rule
   * - 1.35
     - 30.70 and 32.72
     - **0.595** and 0.402
     - not judged under the pass rule
   * - 0.16875
     - 32.07 and 40.19
     - **0.621** and 0.494
     - not judged under the pass rule
   * - 0.3375
     - 36.71 and 47.20
     - **0.711** and 0.580
     - not judged under the pass rule
   * - 2.7, the coarsest
     - 40.82 and 46.49
     - **0.791** and 0.572
     - not judged under the pass rule

The 0.675 um pitch has the lowest share, so it is the baseline whenever it passes, whatever the verdicts of the others, and the coarsest pitch's drops lie above its own on both nets and cap nothing. Under the pass rule its result kept setup slack of +80.486 ps at the slow corner and +458.305 ps at the fast one, hold slack of +50.02 and +15.86 ps, no router violation by signoff's routing check and no open net, so it passes without repair (on the first start, ``runs/reroute_pass_rule``, and with the same figures on the rebuilt start, ``runs/image_pipeline_release``). The baseline is then 25.96 mV on VDD and 30.79 mV on VSS. The planning margin is 3% of the larger target level, 0.924 mV, so the tool's targets are 25.04 mV on VDD and 29.87 mV on VSS, 51.5% and 63.3% below the start. Signoff in a fresh process with a ``[frozen]`` start passed the pitch's result on every check of timing, layout, decks and logic, the deck check and LVS included, with only the start's pending slew pins open.

The shares in the table are final shares. The search has not been run at full size, and no share before the reroute has been measured there. With the final shares taken in place of the shares before the reroute, the order is 0.675, 0.064, 1.35, 0.16875, 0.3375 and 2.7 um. The first batch is then 2.7 and 0.675 um, and the search stops after it because 0.675 um passes at 0.503, below the 0.557 of 0.064 um. These are the two pitches of the release run.

On the entropy coder the search ran at full size (``make -j2 baseline-coder``, start 42.432 and 53.815 mV by the flow's analysis). Every pitch was measured before its reroute, with the engine and the analysis within 0.003%.

.. list-table::
   :header-rows: 1
   :widths: 16 26 16 16 26

   * - pitch (um)
     - drop VDD and VSS before the reroute (mV)
     - share before
     - share after
     - verdict as an owner signs off
   * - 0.675
     - 18.000 and 23.170
     - 0.4306
     - 0.4318
     - fails on 3 new router violations (no short), passes after one repair (114 nets ripped, 0 violations, setup +59.98 and +259.72 ps, hold +44.36 and +14.23 ps)
   * - 1.35
     - 19.406 and 21.749
     - 0.4573
     -
     - not rerouted
   * - 0.064
     - 22.200 and 29.484
     - 0.5479
     -
     - not rerouted
   * - 2.7, the coarsest
     - 23.381 and 29.728
     - 0.5524
     - 0.5531
     - passes (13 nets ripped, 0 violations, setup +66.19 and +260.35 ps, hold +44.22 and +14.26 ps)
   * - 0.16875
     - 24.526 and 31.904
     - 0.5928
     -
     - not rerouted
   * - 0.3375
     - 27.487 and 35.724
     - 0.6638
     -
     - not rerouted

The first batch was 2.7 um and 0.675 um. After it 0.675 um passed at 0.4318, no higher than the 0.4573 of 1.35 um, the lowest pitch left, so the search stopped. The baseline is 0.675 um, VDD 18.014 and VSS 23.237 mV, which lie below the coarsest pitch's 23.408 and 29.766 mV on both nets. The target takes the lower of 80% of the start (33.95 and 43.05 mV) and the baseline, less the planning margin of 3% of the higher level (0.697 mV): 17.317 mV on VDD and 22.540 mV on VSS. On both rerouted pitches the share after the reroute came out slightly above the share before it, as the stop rule assumes.

On the image pipeline's netlist drop the search ran at full size as well (``make -j2 baseline-filter``, start 52.561 and 81.940 mV by the flow's analysis, 52.487 and 81.940 mV by the engine), every pitch measured before its reroute:

.. list-table::
   :header-rows: 1
   :widths: 16 26 16 16 26

   * - pitch (um)
     - drop VDD and VSS before the reroute (mV)
     - share before
     - share after
     - verdict as an owner signs off
   * - 0.675
     - 28.264 and 30.685
     - 0.5384
     - 0.5396
     - passes (693 nets ripped, 0 violations, setup +100.90 and +524.94 ps, hold +54.64 and +19.35 ps)
   * - 0.064
     - 29.998 and 35.977
     - 0.5715
     -
     - not rerouted
   * - 1.35
     - 31.254 and 36.388
     - 0.5950
     -
     - not rerouted
   * - 0.16875
     - 33.684 and 41.273
     - 0.6417
     -
     - not rerouted
   * - 0.3375
     - 37.912 and 48.994
     - 0.7221
     -
     - not rerouted
   * - 2.7, the coarsest
     - 40.341 and 46.097
     - 0.7676
     - 0.7680
     - passes (132 nets ripped, 0 violations, setup +101.07 and +531.71 ps, hold +53.13 and +19.03 ps)

The first batch was 2.7 um and 0.675 um, and 0.675 um passed at 0.5396, below the 0.5715 of 0.064 um, so the search stopped. The baseline is 0.675 um, VDD 28.327 and VSS 30.733 mV by the flow's analysis (28.323 and 30.732 mV by the engine), below the coarsest pitch's 40.365 and 46.129 mV. The target takes the lower of 80% of the start (41.99 and 65.55 mV by the engine) and the baseline, less the planning margin of 3% of the higher level (0.922 mV): 27.401 mV on VDD and 29.810 mV on VSS. Signoff in a fresh process with a ``[frozen]`` start passed the pitch's result on every check, ``ir`` 4.04% and 4.38%.

Timing pricing
==============

The timer prices the list before it is routed. The flow applies the list to a copy of the start, extracts the copy with the flow's own extraction (see Coupling reach) and sets each signal net's total capacitance against the start's extraction; a net whose capacitance moved by more than 1e-6 fF is loaded. Setup is then timed at the slow and fast corners on the new parasitics, with the 5% derate. Every group within coupling reach of a net that gains more than 0.001 fF (``ROUND_PRICE_MIN_FF``) on a path whose setup slack falls below the start's setup WNS at that corner is returned to the engine as a banned group. A path's nets are those that the timer lists for it, which for a path launched by a register include its launching clock tree, but not the capturing register's clock tree, and not the clock tree of a register pin that an input delay is timed against (``set_input_delay -reference_pin``). A strap beside a clock buffer's net moves the clock's arrival at every register below it, so such a path can fall with no load on the nets that pricing reads: on the netlist drop five paths from the port ``out_ready`` lost 0.7 ps at the fast corner to 0.44 and 1.71 fF on two nets of that clock tree, and the round's result missed the band (``runs/image_pipeline_filter_drop``). Pricing that read both clock trees and held their nets critical was tried and is not in this release: its plans took four to five times as long, the netlist drop's result then missed its baseline, and the image pipeline's pricing still dropped groups after twelve passes (see the README's known issues). Pricing reads such load only when the paths' own nets explain none of the loss. When a pass drops no group on the nets of a failing path and leaves no loaded net unreached, yet a corner is still priced below the start's setup WNS, the timer lists for each failing path at that corner the clock nets of its tree up to the register pin that its input delay is timed against (``price_<corner>.clocks``). Every such net that gained more than ``ROUND_PRICE_MIN_FF`` takes the groups nearest to it out of the list, found as for a loaded net that no group reaches, and is watched from then on. The clock nets are not made critical, so the planner may still place straps beside the clock buffers elsewhere. Load that pricing does not see is caught after the reroute, where the acceptance check finds the clock nets that took the slack and pricing watches them from the next round on (see below, and One round). A watched clock net that the list loads by more than ``ROUND_PRICE_MIN_FF`` takes the groups nearest to it out of the list, but only in a pass where a corner is priced below the start's setup WNS, since a watch that acted on any load chased the planner's new groups for as long as pricing was allowed to run. A clock net that the extraction does not hold, or that gains load with no group near it, stops the round. A loaded net of a failing path that no group reaches gets the groups nearest to it, the search widened from twice the reach of the router markers' rule until it finds one. Hold is not priced: the final check after the reroute judges it (see the README's known issues).

The threshold is the start's WNS itself, not the start less the noise band. The band is kept for the check after the reroute, which adds noise of its own, and a list priced down to the band would leave nothing for it.

Every signal net of a path that fails at either corner, loaded or not, is held critical in every plan that follows within the run (``doily plan --critical FILE``), so the next plan keeps clear of all of them at once and pricing settles in a few passes instead of one path at a time. A net name that the export does not hold is counted (``critical_unknown``), and a pass whose failing paths name no net of the export stops the round, since the timer and the export then disagree on names.

The engine takes the banned groups out, removes whatever depended on them (a stack or a later group that joined the grid only through a banned strap), replans and solves to convergence again. Pricing then repeats on the new list until it bans nothing. The list, the drop maps and the unfixed hot spots that the round keeps are those of that last pass. Every kept edit was thus confirmed on a converged solve of the grid that is applied, and the list's trailer matches its rows.

Replay
======

On a copy of the database whose start digest matches, ``doily::apply`` gives the same shapes as the first run, shape for shape.

A changed database, such as the block after a netlist drop, has another start digest, so apply refuses the list. The explicit command ``doily replay`` then takes the old list to the export of the new database. It keeps what still applies to the new block, trims what applies in part, and reports every row that it removes with its reason. The layout rules, critical and clock nets, critical list and targets are the new block's own, and gains are read at the new block's instances, because synthesis renames cells.

``make replay-reduced`` and ``make replay-full`` check the first case on a run. They copy the start database, apply the handed-back round's list to the copy, check that the copy itself was not written, and write the DEF of the replayed database and of the run's own applied database (the last pricing pass's, before the reroute). The two DEF texts must have the same SHA-256 digest; ``build/rounds/replay-<variant>/summary.tsv`` records both digests and those of the two databases. A run that handed back its start has no list to replay, and the target fails.

Block and technology
--------------------

The list's block name and database units must equal the export's. The technology is identified by the technology inputs digest, which the export writes in its tech file (record ``tech_inputs``, see Interfaces). It is the SHA-256 of the technology LEF that the database holds, as openroad writes it, followed by the resistance of every routing and cut layer. It depends on the technology alone, so an exporter change that alters the tech file's own text, such as a record added for a rule that the export lacked, leaves it unchanged. Every list that the engine writes carries the digest of its export where the export has one, and replay compares it with the new export's. The tech file digest is not compared. A list of another technology, with another technology LEF or other layer resistances, is refused with exit 2, and nothing is written.

``doily::apply`` and the engine's ``plan`` and ``verify`` keep the tech file digest check, because they apply or extend a list on the database that it was made on.

A list without a technology inputs digest is checked as release 1.0 checked it: its tech file digest must equal the export's. Since the tech file now holds the ``tech_inputs`` record, a list written by release 1.0 never passes that check against a current export. It is replayed with ``--origin DIR`` instead, where DIR is an export of the database that the list was made on, written by the current grid layer with the layers and voltage of the run that made the list. Only its tech, grid and shapes files are read. The list's block and start digest must equal the origin's, which ties the list to that database, and the origin's technology inputs digest must then equal the new export's. A list that carries a technology inputs digest takes no ``--origin``. Where the grid layer's grid or shapes text has changed since the list was written, the start digests differ and the list cannot be replayed. The same holds where the database that the list was made on cannot be rebuilt exactly.

The technology LEF is taken as openroad's LEF writer prints it, since the database does not keep the file that it was read from. An openroad update that prints the technology differently therefore changes the digest, and a list made before it is refused.

Trimming
--------

The groups are taken in list order, which is the order of each group's first row in the file, and each is checked against the new export and the groups kept before it. A group holds one strap and the vias that join it. Its vias are sorted into connections: two vias whose landings on a common layer overlap belong to the same connection, so a connection is a via to a crossing or a V2 to V4 stack with its pads. A connection joins the strap where one of its landings on the strap's layer lies inside the strap. A strap also meets its grid where it overlaps metal of its own net on its own layer, such as the end of an earlier group's strap on the same track, whose crossing via then serves both. Such an overlap counts as a connection and is never removed. Where the earlier strap was dropped or cut back clear of it, the overlap is gone and counts as a removed connection.

A connection with a landing on the strap of an earlier group of the list is removed with reason ``dropped_strap`` where that strap was dropped, or cut back so that it no longer covers the landing, and no other metal of the net covers it. A connection that does not join the strap is removed as ``not_joined``. Every other connection is checked on its own, with the strap as listed, by the full edit check: the layout rules and deck rules, the keep-outs beside critical and clock nets and across the nets of the critical list, dont-touch nets, routing blockages, macro obstructions, the supply-pin keep-out, and that it reaches its own net's grid. A connection that fails is removed whole, and each of its rows is given the reason of its first failure.

Routing blockages must stay as they are, so in planning and in replay a via's landings on the layers below and above its cut are held to the routing blockages and macro obstructions of their layers even where they lie inside metal of their own net, such as a landing on a stock stripe that a routing blockage of the new block now covers. A shape lies inside its own net's metal where one shape of its net's grid, one supply pin of its net on a macro or one edit kept before it contains it whole. A shape meets a blockage or obstruction where it overlaps it or lies closer to it than the spacing that the layer requires between the two by their widths and parallel run, which is the clearance that the edit check applies to every blockage. A shape on a supply pin of its own net of a macro is exempt from that macro's obstruction (see Legality), but not from a routing blockage. A connection with a landing inside its own net's metal that meets one is removed with reason ``under_blockage``, and one with a pad that meets one keeps the reason ``blockage``. The strap is held to the same rule when it is checked after the cut-back below, and one that meets a blockage or obstruction is handled as a strap that fails any other rule, with reason ``under_blockage`` where it lies inside its own net's metal and ``blockage`` otherwise.

A group with fewer than two connections left is dropped. Otherwise the strap is cut back. An end whose outermost connection was removed moves in to the outer edge of the outermost connection left, which is its landing on the strap's layer or its overlap with the other metal. An end whose outermost connection is left keeps its place. A strap shorter than the deck's minimum length for its layer is grown equally at both ends, each end stopping at its listed place. If the strap then fails the edit check, its ends are moved out by line-end steps, as the planner moves strap ends, never past the listed ends. A line-end step is the layer's wire width plus the larger of its spacing and the deck's end spacing. The steps are tried with the lower end moved by 0, 1 and 2 steps in turn, and for each of these the upper end by 0, 1 and 2, and the first strap that passes is taken.

The trimmed group, its strap and the rows left, then passes the full edit check once more as one group, and it is dropped with the reason of a failure. A group that passes is added to the layout, so later groups must clear it.

The cut cascades up the via stack. An M6 group whose V5 lands on an M5 strap that was dropped or cut back clear of it loses that connection, and it is trimmed or dropped in turn, and so on up to M7.

Keep rule
---------

The groups are judged on converged solves in batches, as the planner judges its candidates. A batch is a run of consecutive groups of one net that name the same hot spot in the old list. These are the groups that the planner kept on one solve, or on consecutive solves for the same hot spot, so a list replayed on its own export is judged as it was planned. The old hot spot names only form the batches, and no drop is read at them. A group whose hot spot is ``-`` forms a batch alone.

The groups of a batch are laid out in turn as under Trimming, and the rows left are added to the net's model and solved to convergence, warm-started from the solution after the batches kept before it. The batch is kept when all of these hold:

- some instance of the new block falls by more than 1e-6 mV,
- the net's worst drop rises by no more than 1e-6 mV,
- the batch leaves no new node off a wire's centre lines (see Choosing and keeping),
- the solve finds every part of the net joined to a supply pin, converges and balances the load.

A batch that fails is taken out of the layout and of the model again and split in halves, the first holding half of its groups rounded down. The first half is judged before the second, each laid out afresh, down to single groups. A single group that fails is dropped with the reason of the first rule in this list that it breaks, so groups stacked on its strap lose their vias onto it. The hot spot of a kept batch is the new block's instance whose drop falls most in its solve, and each group's gain is that fall shared in proportion to the length of its strap. The kept list carries both in place of the old list's. Judging takes one converged solve for each batch and for each half that is judged.

When the last group has been judged, every kept row of each net is added to the start's model at once and solved again, as after planning. The drop maps and the summary are those of this last solve.

Reasons
-------

Every row that is removed, and every group that is dropped, has one reason keyword.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reason
     - meaning
   * - ``not_supply_net``
     - the group's net is not a supply net of the new export
   * - ``not_one_strap``
     - the group does not hold exactly one strap
   * - ``layout_rule``
     - a layout or deck rule, an overlap with another shape, or the supply-pin keep-out fails
   * - ``blockage``
     - a shape outside its own net's metal meets a routing blockage or a macro obstruction, or a shape meets a dont-touch net
   * - ``under_blockage``
     - a shape lies inside its own net's metal where a routing blockage or a macro obstruction of its layer covers it
   * - ``critical_net``
     - a shape lies in the keep-out beside a critical or clock net, or across a net of the critical list
   * - ``not_joined``
     - the connection does not reach its net's grid, or leaves a pad with a via on one side only
   * - ``dropped_strap``
     - the connection lands on the strap of an earlier group that was dropped or cut back clear of it
   * - ``too_few_joins``
     - fewer than two connections are left
   * - ``no_gain``
     - no instance falls by more than 1e-6 mV
   * - ``raises_worst``
     - the net's worst drop rises by more than 1e-6 mV
   * - ``off_centre``
     - the group leaves a new node off a wire's centre lines
   * - ``solve_failed``
     - the solve finds a part with no supply pin, does not converge or does not balance

``layout_rule``, ``blockage``, ``under_blockage`` and ``critical_net`` name the cause of a failed edit check. A row removed with its connection carries the connection's reason. When a group is dropped, each row that it still held carries the group's reason.

A group is kept when every row is kept unchanged, trimmed when it is kept with a row removed or its strap cut back, and dropped when no row is left. A strap that is cut back is a trimmed row, and the kept list holds its new box.

Results
-------

Replay writes into its output folder the kept list (``changes.tsv``), the replay report (``replay.tsv``), ``edits.log``, ``summary.tsv`` and the drop maps before and after, in the formats given under Interfaces. The kept list is a change list of the new export: it carries the new export's block, digests and targets, and its rows keep their identifiers and groups. It can be given to ``doily plan --initial`` and to ``doily verify``. The report gives each group and each row of the old list with its outcome and reason. ``summary.tsv`` gives the worst drop after the replay alone, with the counts of groups and rows kept, trimmed and dropped and the count for each reason.

A run on the new start database takes the kept list as its initial edits (``doily plan --initial FILE``) and plans the rest against that start's own targets. The combined list goes through pricing, apply, reroute and acceptance like any other, and a replayed group is an edit like any other in pricing and rollback.

A block whose settings name a list made on another database (``ROUND_REPLAY_LIST_<variant>``, with ``ROUND_REPLAY_ORIGIN_<variant>`` naming the origin export where the list carries no technology inputs digest) gets ``make replay-list-<variant>``. It replays the list on the measured start, records the groups and rows kept, trimmed and dropped and each reason's counts (``replay_list`` rows of ``build/rounds/replay-list-<variant>/summary.tsv``), applies the kept list to a copy of the start and measures that copy with no reroute, by the engine and by the flow's analysis, as a baseline pitch is measured before its reroute (see Baseline, Drop before the reroute). ``make run-<variant>`` then plans from the kept list (``ROUND_INITIAL_<variant>``, which defaults to that folder's ``changes.tsv``); the baseline's plans never read it. The image pipeline's netlist drop replays release 1.0's full-size list with the image pipeline's measured start as origin (``tests/cases/release1/release1.mk``).

Release runs
============

A block's release is one make target, ``release-<variant>``, which takes the block from an empty ``build/`` to its summary table. It is made of the steps below, each a target of its own. A step records, beside its report, a digest of everything that it read, and a later ``make release-<variant>`` runs a step again exactly when its report is missing or its record differs from what the checkout gives now. A stopped release therefore goes on from its last finished step, and a change of code or input reruns the steps that read it and every step after them, and no other.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - step
     - report, with ``digest.tsv`` beside it
     - what its record holds
   * - stock flow (``start-<variant>``)
     - ``6_final.odb`` in ``BLOCK_RESULTS_<variant>``
     - the block's files (``BLOCK_INPUTS_<variant>``)
   * - signoff on the start
     - ``build/signoff-start-<variant>/report.json``
     - the stock flow's record and the block's files
   * - workload
     - ``build/workload/<variant>/workload.vcd``
     - the stock flow's record, the block's files and ``flow/workload*``
   * - measured start
     - ``build/rounds/start-<variant>/summary.tsv``
     - the records of the stock flow and the workload, the block's files and the code
   * - noise band
     - ``build/rounds/noise-<variant>/summary.tsv``
     - the measured start's record, the block's files, the code and the files named in ``ROUND_PLAN_ARGS_<variant>`` (the rules table ``engine/rules/asap7.tsv``)
   * - baseline
     - ``build/rounds/baseline-<variant>/summary.tsv``
     - the records of the measured start and the band, the block's files, the code, the plan files and the release's pitches
   * - replayed list, where the block names one
     - ``build/rounds/replay-list-<variant>/summary.tsv``
     - the measured start's record, the records that the origin needs (``RELEASE_REPLAY_AFTER_<variant>``), the list, the block's files, the code and the plan files
   * - tool's run
     - ``build/rounds/run-<variant>/summary.tsv``
     - the records of the measured start, the band, the baseline and the replayed list where there is one, the block's files, the code and the plan files
   * - replay
     - ``build/rounds/replay-<variant>/summary.tsv``
     - the records of the measured start and the run, the block's files and the code
   * - signoff on the result
     - ``build/signoff-result-<variant>/report.json``
     - the run's record, the block's files and the code
   * - signoff on the chosen pitch
     - ``build/signoff-baseline-<variant>/pitch<pitch>/report.json``
     - the baseline's record, the block's files and the code

The code is the Makefile, the engine's sources and make file, the grid layer and every file of ``flow/`` but the release's own three (``flow/release.mk``, ``flow/release_summary.py`` and ``flow/step_digest.py``), which no step reads. A record is a tab-separated file of ``step``, ``commit`` and ``modified`` lines (the checkout's commit when the step ran, and the files it read that differed from that commit), then one line a setting, one line a record of an earlier step with the SHA-256 of that record's own lines, and one line a file with its SHA-256. The commit and the changed files are left out of the digest that a later step holds, so a step made at an earlier commit with the same inputs does not run the steps after it again. A path inside the checkout is recorded relative to it, so a record holds in any clone.

A stock flow whose record differs is run again from RTL: its results and objects folders are removed first, because the stock flow's own make judges its staged inputs by date alone. Signoff on the start is run only where its record differs, and the start's verdict is read from its report on every release. A step that fails leaves no record, so it runs again on the next release. Inside a step, make's date checks of the reports that the step reads are turned off (``ROUND_DATE_CHECKS=``), and the step's stock-flow prerequisites are left out (``ROUND_PREREQUISITES_<variant>=``), so that only the records decide what runs.

Steps that read nothing of each other run side by side. The release runs its steps under ``make -j2`` (``RELEASE_JOBS``), so signoff on the start runs beside the workload and the measured start, signoff on the chosen pitch beside the tool's run, and the replay beside signoff on the result. The band's three reroutes run at once (``RELEASE_NOISE_JOBS``, 3), with three of the machine's router slots, and the baseline search reroutes two pitches at a time (``RELEASE_BASELINE_JOBS``, 2). At full size each reroute takes about 14 GB, so the band alone takes about 42 GB. Every step from the baseline on is given the release's pitches, ``RELEASE_PITCHES_<variant>``, which is every pitch of the block unless its fragment names fewer; for the image pipeline it is ``RELEASE_PITCHES``, 0.675 and 2.7 um.

``release-summary-<variant>`` writes the table of the run's figures: the start's drops and slack, the band, each pitch's verdict and drops (a pitch that the baseline search did not reroute reads "not rerouted", with its drops before a reroute), the chosen baseline, for a block with a replayed list its groups and rows kept, trimmed and dropped and the drop of the replay alone by the flow's analysis, the result, the replay and the three signoff runs. It then names the one commit that every step ran. The summary fails, naming the steps, when a step's recorded files or earlier records differ from the checkout, and it fails, naming the files, when the checkout differs from its commit in a file that a step read, or when the checkout is not a git checkout. Steps that were made at an earlier commit with the same inputs, or on changes that were committed after them, are listed with that commit.

The README gives the figures that the summary is set against, in one table for each block, headed by the label column and the release target:

.. code-block:: text

    | figure | `make release-full` |
    |---|---|
    | start drop VDD (mV) | 51.686 |
    | handed back | round1 |

Each row's label is a label of the summary table, written exactly as the summary prints it, and its figure is the README's value. The rule row follows the header, and the table ends at the first line that is not a table row. A figure agrees with the run when their words are the same and each number of the run, rounded half up to the decimal places that the README gives, equals the README's number. The summary stops when the README has no such table for the block or more than one, when a row is not exactly a label and a figure, when a label is given twice, or when a label is not one of the summary's. A figure that does not agree is marked in the table's last column, the table is still written, and the target fails. Rows that the README does not give read "not given".

The image pipeline's release of 1.0 ran its steps one after another, in 8 h 18 min of steps beside other runs (``runs/release``). The side-by-side schedule and the step records have been run only on stand-in steps in the flow tests, not yet at full size.

Invariants
==========

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - invariant
     - how it is checked
     - by
   * - No cell moves or changes.
     - ``doily::apply`` creates only special wires and vias, and the reroute changes only signal wiring. Signoff's frozen check compares placement and logic with the stock flow's database.
     - signoff on each release database (``make run-full``)
   * - Every added shape joins its own net's grid.
     - The edit check requires each strap to end on vias to its own net's crossings, and the converged solve of the planned grid finds any part that reaches no supply pin. Signoff's grid check runs on the result.
     - engine command test ``plan.kept_edits_join_own_grid`` (``make test-unit``) and signoff on each release database
   * - Every connected part reaches a supply pin before any solve.
     - The engine's connectivity check before each solve stops with exit 3 and lists each part with no supply pin, with its place and its load.
     - engine command test ``check.floating_parts_exit_3`` (``make test-unit``)
   * - Supply-pin currents add up to the total load.
     - After each converged solve, within one part per million, or exit 4. ``summary.tsv`` records the balance of each net.
     - engine tests ``solver.load_balance_after_every_solve`` and ``solve.balance_lines_hold`` (``make test-unit``) and every solve
   * - Bad input leaves the database untouched.
     - ``doily::apply`` checks the whole list before it edits, writes its output by rename and never writes the input file. The engine exits 2 on bad input and writes its outputs by rename.
     - grid-layer tests (``make test-grid``) and the engine's ``input`` and ``verify`` command tests (``make test-unit``)
   * - The change list replays on a fresh copy.
     - Apply on a fresh copy with a matching digest gives the same shapes. ``doily replay`` checks each row against a changed export.
     - grid-layer test ``replay`` on two fresh copies (``make test-grid``) and engine command test ``replay.plan_list_replays_whole`` (``make test-unit``)

Bars
====

A release is judged by signoff in a fresh process, on the start, the baseline and the result, with ``--only timing,layout,decks,logic`` and a frozen section whose start is the stock flow's database. Signoff gives no TNS figure, so TNS and the hold endpoints come from the flow's own timing step.

The frozen section holds what the tool promises and the router leaves alone: the netlist, the placement, the cell layers with fill, the pins and the outline. M1 is not frozen. Every rerouted signal net gets new pin-access vias on M1, which the router cannot keep (108 to 2,089 changed VIA12s on the baseline pitches), so a frozen M1 would fail any round that reroutes a net. The frozen check therefore no longer shows that the supply rails on M1 are untouched. The engine itself draws nothing on M1, since its straps lie on the layers that ``--layers`` names and its rail stacks start at V2 on the M2 rails, but the grid layer's check would apply a row on M1, so no check of the tool's own covers it. The rerouted nets are judged by signoff's routing check (no open and no short) and LVS.

.. list-table::
   :header-rows: 1
   :widths: 36 24 16 24

   * - bar
     - judged by
     - corner
     - figure
   * - Worst static drop on VDD and on VSS at least 20% below the start and no higher than the baseline.
     - signoff, layout (ir)
     - typical currents
     - ``ir_drop_mv`` of each net
   * - Setup WNS no worse than the start beyond the noise band.
     - signoff, timing
     - slow (max RC) and fast (min RC), 5% derate
     - ``setup_slack_MODE_CORNER_ns``
   * - Setup TNS no worse than the start beyond the noise band.
     - the flow's timing step, one corner loaded
     - slow and fast, 5% derate
     - TNS in ns
   * - No new hold violation.
     - the flow's timing step, confirmed by signoff's hold items
     - slow and fast, 5% derate
     - endpoints with negative hold slack that the start lacks
   * - DRC count does not rise.
     - signoff, layout (routing) and decks
     - none
     - ``router_violations`` and the decks' marker counts
   * - No open signal net.
     - signoff, layout (routing)
     - none
     - ``opens``
   * - Logic proved equal.
     - signoff, logic (frozen)
     - none
     - pass
   * - Agreement with ``analyze_power_grid`` within 2% of its worst drop, on each net, on the start and on the result.
     - the flow's grid analysis step
     - typical currents of the export
     - worst drop in mV

Results
-------

The full-size image pipeline's start and the accepted first round of its run are judged by signoff in a fresh process, the result with a ``[frozen]`` start; the agreement row is the rounds' own measurement (the run record ``runs/image_pipeline_full`` names each run).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - image pipeline
     - start
     - result
   * - worst drop on VDD and VSS (mV)
     - 51.7 and 81.4
     - 39.4 and 63.1 (23.8% and 22.5% lower)
   * - setup WNS, slow and fast (ps), TNS
     - 81.472 and 462.258, no TNS
     - 81.472 and 462.256, no TNS
   * - hold WNS, slow and fast (ps), violations
     - 49.115 and 15.230, none
     - 49.150 and 15.220, none
   * - router violations, judged deck markers, open signal nets
     - 0, 0, 0
     - 0, 0, 0
   * - agreement with the flow's analysis (%)
     - 0.128 (VDD) and 0.000 (VSS)
     - 0.529 (VDD) and 0.001 (VSS)

That result was planned to 80% of the start, under the earlier rule that held the owner's script to the tool's own bars, by which no pitch passed and the baseline was the start. Judged as an owner signs off, the 0.675 um pitch passes and is the baseline (see Choosing the baseline), so this result lies above the baseline on both nets. The tool's run to the new targets (25.04 and 29.87 mV) is given after this table. Each pitch under the earlier three-pass reroute, by the rounds' own steps (``runs/image_pipeline_baseline``):

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - pitch (um)
     - worst drop VDD and VSS (mV)
     - setup WNS slow and fast, against the start (ps)
     - router markers (start 612), new shorts
   * - 2.7
     - 40.86 and 46.49
     - 77.925 and 459.130 (3.55 and 3.32 below)
     - 625, none
   * - 1.35
     - 30.71 and 32.72
     - 54.420 and 456.845 (27.05 and 5.60 below)
     - 622, 2
   * - 0.675
     - 25.97 and 30.79
     - 76.150 and 454.688 (5.32 and 7.76 below)
     - 599, 5
   * - 0.3375
     - 36.72 and 47.20
     - 68.909 and 457.954 (12.56 and 4.49 below)
     - 672, 7
   * - 0.16875
     - 32.08 and 40.19
     - 76.786 and 460.285 (4.69 and 2.16 below)
     - 650, 8
   * - 0.064
     - 28.74 and 34.53
     - 72.980 and 472.937 (8.49 below, 10.49 above)
     - 667, 8

The tool's run to the baseline less the planning margin (targets 25.04 and 29.87 mV) was accepted at its first round in the fourth run (``runs/image_pipeline_release``), after the keep-out and pricing's reach had been taken from the extractor's context (see Coupling reach) and the reroute had stopped ripping the critical nets' neighbours (see Reroute). Signoff judged it in a fresh process with a ``[frozen]`` start:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - image pipeline
     - start
     - run to the baseline
   * - worst drop on VDD and VSS (mV), signoff
     - 51.7 and 81.4
     - 25.1 and 29.9 (3.59% and 4.28% of the supply)
   * - worst drop on VDD and VSS (mV), flow's analysis
     - 51.686 and 81.340
     - 25.092 and 29.891 (51.45% and 63.25% lower)
   * - setup WNS, slow and fast (ps), TNS, rounds' steps
     - 81.472 and 462.448, no TNS
     - 81.843 and 462.986, no TNS
   * - hold WNS, slow and fast (ps), violations, rounds' steps
     - 49.028 and 15.250, none
     - 49.337 and 15.346, none
   * - router violations, judged deck markers, open signal nets
     - 0, 0, 0
     - 0, 0, 0
   * - agreement with the flow's analysis (%)
     - 0.128 (VDD) and 0.000 (VSS)
     - 0.114 (VDD) and 0.013 (VSS)
   * - new strap length, nets ripped
     - none, none
     - 35,347 um on M5, M6 and M7, 238 nets

Free track length of the start
------------------------------

The start figures of a block include the free track length on M5, M6 and M7, in total and within 10 um of the supply pins. ``doily tracks`` measures it on the start export, and ``make free-tracks-reduced`` and ``make free-tracks-full`` run it on the measured start's export, with the deck rules and the rounds' margins. The report's format is given under Engine commands.

The length is that of a strap of the layer's narrowest allowed width, the first width of its width table that passes the width rules of the technology and the deck (0.024 um on M5 and 0.032 um on M6 and M7 in ASAP7). Such a strap is centred on every track of the layer's preferred direction in the tracks file (or, where the file gives the layer no track at all, on the technology's pitch from its offset) whose line lies strictly inside the die, and its body spans the width across the track from the line less half the width (rounded down to a database unit). A layer whose tracks in the file all lie outside the die is bad input. A point of the line is free when the strap's body may cover it. Every shape of the layer in the export blocks the body, whatever its net: signal wires and via landings, pins, the supply wires, via landings and pins of both supply nets, macro supply pins, macro obstructions and routing blockages. The body may not come closer to a shape, along the track and from the shape's extent along it, than these distances:

- where the body and the shape meet or overlap across the track, the largest of the technology's spacing at unlimited parallel run for the wider of the strap's width and the shape's short side, the deck's end spacing (its ``space`` rows for ``end`` or ``any``), the end-of-line spacing of the strap, and the end-of-line spacing of the shape where the shape is no wider across the track than it is long,
- where a gap g across the track separates them and g is below the larger of that spacing and the deck's side spacing (rows for ``side`` or ``any``), the larger of one database unit and :math:`\lceil \sqrt{c^2 - g^2} \rceil` (one unit where g is not below c), with c the larger of that spacing and the deck's corner spacing.

The body must also lie inside the die with its edges on the manufacturing grid, and it must keep out of every block supply pin box grown by 1 um on each side (their interiors may not overlap), as every edit must. Each free piece of a line has its ends moved inwards onto the manufacturing grid, and a piece shorter than the layer's shortest strap (the deck's minimum length, or its minimum area over the width rounded up where that is longer) is not counted. The rules that depend on where a strap ends are not applied, in particular the deck's tip spacing to a line end on a neighbouring track (0.040 um on M4 to M7 in the kit's table), so a piece may count up to that much at each end that no strap covers. Nor does the measure ask whether vias can join a strap to its net's grid, so the figure bounds the length that the planner can use and is not a count of candidates. The net's own shapes block like any other, which gives both supply nets the same free length.

``free_um`` applies these layout rules alone. ``free_timing_um`` also applies the keep-outs that the planner keeps for critical nets. A wire or pin of a critical net (see Critical nets, with ``--setup-margin`` and ``--hold-margin``), of a clock net in the nets file, or flagged ``clock`` in the shapes file, blocks the body within the layer's minimum spacing of its extent along the track where the gap across the track is less than the layer's pitch. A wire or pin of a net of the critical list on a routing layer within ``--critical-levels`` levels below or above, grown by that layer's pitch, or on the track's own layer grown by ``--critical-tracks`` of its pitches, blocks the body where the two overlap. The difference between the two columns is the track length that timing alone withholds.

The near part of a net's free length is the free length whose point on the line lies inside one of the net's block supply pin boxes grown by the near distance on each side, edges included. That is a distance of at most the near distance in each axis, whatever the layers of the track and the pin, and a point near several pins counts once. The near distance is 10 um (``--near``), rounded to the nearest database unit. The near part is taken from the free length, so the 1 um keep-out around each pin box is never part of it. The ``union`` line counts each point once over all supply nets. Its free lengths equal those of each net, and its near lengths are the free lengths within the near distance of any supply pin. Lengths are summed in database units and written in um rounded to the nearest 0.001 um (halves upwards), which is exact at 1,000 units per micron.

On the full-size image pipeline's start, ``make free-tracks-full`` gave 311,030 um free on M5 (83.6% of 371,987 um of track), 205,386 um on M6 (73.6%) and 275,079 um on M7 (98.6%) in 9 s, of which 37,465, 24,128 and 32,804 um lie within 10 um of a VDD pin and 29,395, 19,339 and 26,240 um within 10 um of a VSS pin. On the reduced image pipeline's start, ``make free-tracks-reduced`` gave these lengths in 0.5 s. M7 carries no stock stripe and loses 3.3% of its tracks' length, while the stripes of M5 and M6 take most of the 10% and 15% that those layers lose.

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 18 16 16

   * - layer
     - tracks times die extent (um)
     - free (um)
     - free beside no critical net (um)
     - free within 10 um of VDD pins (um)
     - free within 10 um of VSS pins (um)
   * - M5
     - 26,069.901
     - 23,505.253
     - 23,288.306
     - 14,207.516
     - 13,846.647
   * - M6
     - 19,561.269
     - 16,642.247
     - 16,638.255
     - 10,024.789
     - 9,759.538
   * - M7
     - 19,561.269
     - 18,912.225
     - 18,910.713
     - 11,326.510
     - 11,100.113

The crossing rule's cost was measured with ``doily tracks`` on the same full-size and reduced start exports, with the deck rules and the rounds' margins (``runs/crossing_keep_out``). The lists were the 51 nets that the full-size run's pricing held critical from its second pass on, the 40 nets of the reduced round's third pass, and, for the choice that the rule does not take, every critical net of each export (clock and slack-critical nets and the list, 639 and 423 nets). Lengths are the ``free_timing_um`` sums over M5, M6 and M7.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - start
     - beside critical nets only (um)
     - crossing rule on the list (um)
     - crossing rule on every critical net (um)
   * - full size
     - 788,074.474
     - 786,330.946 (-0.22%)
     - 778,303.770 (-1.24%)
   * - reduced
     - 58,837.274
     - 58,565.289 (-0.46%)
     - 58,028.412 (-1.37%)

At full size the rule on the list costs half as much as the keep-out beside critical nets (3,421 um), and on every critical net three times as much. Within 10 um of the supply pins the full-size losses are 561 um (0.33%) and 2,618 um (1.55%).

Derivations
===========

The processing period
---------------------

The requirement asks for a start whose setup WNS at the slow corner is within 5 to 10% of the period. It is read as a positive slack between 5% and 10% of the processing clock's period, timed at the slow corner with maximum RC and a 5% derate early and late on cells and nets:

.. math::

   0.05\,T \le \mathrm{WNS}_{slow} \le 0.10\,T.

A negative WNS would be a start that does not close, which no owner ships and signoff fails, so the figure is the slack and not a shortfall. The derate is the one that signoff demands, so the start holds this reading in signoff as well. At a period of 1,000 ps the start's WNS lies between +50 and +100 ps. The margin is small on purpose, since an owner's block closes with little to spare and the coupling that straps add must be felt. The test block's own chapter records its period and the run that set it.

Setup and hold margins
----------------------

The margins bound the delay that the coupling capacitance of one strap can add to the net on the next track.

The coupling per micron between a minimum-width strap and a signal wire at the layer's minimum spacing comes from the kit's extraction rules ($PLATFORM_DIR/rcx_patterns.rules, coupling column, interpolated linearly in spacing where the table has no entry).

====== ============== ============================= ============================
layer  spacing (um)   between the layers below and  largest over all contexts
                      above (fF/um)                 (fF/um)
====== ============== ============================= ============================
M4     0.024          0.093                         0.113
M5     0.024          0.095                         0.113
M6     0.032          0.091                         0.123
M7     0.032          0.105                         0.123
====== ============== ============================= ============================

A wider strap must keep 0.072 um from a minimum-width wire by the LEF's spacing table and couples at most 0.062 fF/um there, so the minimum-width strap at minimum spacing is the worst case. The margins use the largest figure, 0.123 fF/um, on every strap layer. M4 is listed because the reduced round straps it (see Make targets). A strap joins its own net's grid at both ends, so it spans at least one pitch of the crossing stripes of its net, 5.4 um in the stock grid. The margins allow for a parallel run of two pitches, 10.8 um, which gives

.. math::

   \Delta C = 0.123 \times 10.8 = 1.33 \text{ fF}.

The delay sensitivity is the slope of the cell delay between loads of 1.44 and 5.76 fF at an input slew of 40 ps, from the NLDM tables in $PLATFORM_DIR/lib/NLDM, on the worst arc. The platform bars the ``*xp*`` and ``*x1p*`` cells, so the weakest drivers that the flow may use are the x1 AOI gates, and RVT is the slowest threshold of the mix.

==================== ================================= =========
cell                 corner                            ps/fF
==================== ================================= =========
AOI211x1_ASAP7_75t_R slow (SS, 0.63 V, 100 C)          9.6
AOI221x1_ASAP7_75t_R slow                              9.5
INVx1_ASAP7_75t_R    slow                              6.6
AOI221x1_ASAP7_75t_R fast (FF, 0.77 V, 0 C)            4.4
INVx1_ASAP7_75t_R    fast                              3.5
==================== ================================= =========

With the 5% derate on top, the margins are

.. math::

   \text{setup margin} = 1.33 \times 9.6 \times 1.05 = 13.4 \text{ ps},
   \qquad
   \text{hold margin} = 1.33 \times 4.4 \times 1.05 = 6.1 \text{ ps}.

The plan takes them as ``--setup-margin 0.0134`` and ``--hold-margin 0.0061`` (ns).

The hold margin covers the other direction of the same change. A net that the router moves off a track next to a signal wire can lose coupling of this size, and its path then gets faster by as much. FAx1 (30 ps/fF at the slow corner) is the one cell above these figures, and pricing covers its nets where it appears. The figures also show why the per-net margin cannot protect a path. Ten nets of one path with such a strap on each side lose 20 × 13.4 = 268 ps, more than the start's slack at any period near 1 ns.

Coupling reach
--------------

The flow extracts with OpenRCX, which takes a wire's capacitance from the nearest wire on its own layer within ten tracks (its lateral context, ``-cc_model``) and from the nearest wires over and under it within five routing levels (its vertical context, ``-context_depth``); both are the extractor's defaults, and the flow names them in its extraction (``ROUND_EXTRACT_TRACKS`` and ``ROUND_EXTRACT_LEVELS``), which gives the same parasitics byte for byte on the reduced start. A new supply shape changes the capacitance of a wire that it lies beside within that lateral context, or over or under within that vertical context where no other wire lies between them. A shape is therefore within coupling reach of a wire when it lies on the same layer within ``ROUND_EXTRACT_TRACKS`` pitches of the wire, edge to edge, or on a routing layer within ``ROUND_EXTRACT_LEVELS`` levels above or below and overlaps the wire grown by the wire's layer pitch. The reach ignores shielding by wires between, so it may name more groups than load a net, and never fewer within the extractor's own context. Pricing uses this reach, and the planner's keep-out of listed nets takes the same one.

The reach was measured on the full-size run's third priced list (``runs/image_pipeline_release``, second attempt): of the 17 nets that loaded its two failing paths, none lay within reach of a group when the reach was two tracks on the same layer and one level above or below, and all did with five levels, at two tracks as at ten. Of 300 nets drawn at random from those that gained more than 0.001 fF, 210 had no group within ten tracks and one level, 108 none within two levels, 7 none within three, and none within five. The vertical context is what reaches them: a strap over a wire with the levels between empty changes the wire's context and so its capacitance to ground.

After a failed round, the groups within this reach of a failing path's nets are removed. Router markers use a narrower reach: a group is removed for a new marker when one of its shapes lies on the marker's layer, or a layer directly above or below, within ``ROUND_COUPLING_TRACKS`` pitches (2 by default) of the marker's box.

Planning margin
---------------

The engine plans each net below its target level by a margin, so that the drop judged by the flow's analysis and by signoff still meets the bar.

- Agreement, 2%. The engine's worst drop may read up to 2% below the flow's analysis on the result.
- Currents, 1%. The export's currents are the start's, while signoff's power is taken on the result, where the nets beside new straps carry more capacitance. Each micron of strap raises the total capacitance of its neighbours by at most 0.092 fF a side in the kit's rules, less than the coupling because the coupling replaces part of the wire's fringe to the layers above and below, so 0.18 fF for both sides. As an estimate of scale, a 48,000-cell block switching about 3 fF a cell has 144 pF, and 1% of that needs 8 mm of strap with signal wires at minimum spacing on both sides. The rise measured on the image pipeline is not yet measured.

The start's figure comes from the same tools, and a difference common to the start and the result cancels in the 20% ratio, so one agreement tolerance is taken and not two. The planning margin is therefore 3% of the target level before the margin, on each net. A result that the engine reads at 0.97 of the level reads at most 0.97 / 0.98 × 1.01 = 0.9997 of it in signoff.

The block's share of the supply drop
------------------------------------

The drops at the package, at the top grid and in the block add, so a block may take only a share of the supply's drop budget.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - item
     - figure
     - source
   * - typical supply
     - 0.70 V
     - TT Liberty
   * - slow-corner supply
     - 0.63 V, 10% lower
     - SS Liberty
   * - signoff's limit on each supply net, from ideal bumps
     - 5% (35 mV)
     - signoff's manual, layout (ir)
   * - ASAP7 top grid to M9, fed from bumps 50 um apart
     - 2.7% with one source point a bump, 1.3% with points on the straps under a 16 um pad, at 1.6 W/mm2
     - signoff's closing notes (asap7 at 20,000 cells and more)
   * - the block's own share
     - 2.3% (16.1 mV)
     - 5% less 2.7%

The slow corner's cells are characterized at 0.63 V, so timing already allows the supply at a cell to sag by 10%. The regulator's tolerance, the package and the die share that 10%. Signoff's drop check takes the die's static part, at most 5% of the supply on each net measured from ideal sources at the bumps, so the package lies outside it and is held in the other 5% with the regulator and dynamic droop. On the die, the top grid's drop from the bumps to the block's pins and the block's drop from its pins to its cells add. The block's pins are single points over vias, as the first of the two top-grid readings assumes, so the top grid takes 2.7% and the block's own share is 2.3% of the supply, 16.1 mV at 0.70 V, on each net.

The block's drop is measured from its own pins and is reported beside this share. The share is not a bar of the tool, whose drop bar is relative to the start and the baseline. A block on the stock grid that ends on M6 is expected to stay above its share even after a 20% cut, since signoff's closing notes (Power) give such a grid 7% when fed at a 50 um pitch.

The noise band
--------------

A reroute moves slack by itself, so the acceptance of a round allows the spread that reroutes of an unchanged block show. ``make noise-full`` measures it on each full-size block before the engine is tuned. It makes three reroutes of the start that add no shape but rip up and reroute as many signal nets as a round does (clock and dont-touch nets excepted, at least ``ROUND_NOISE_MIN_NETS``: 20 on the reduced block and 650 at full size, where the 0.675 um pitch ripped 647), each a different set of nets and each with a different thread count of the detailed router, then extracts and times each as a round is timed. For each corner, the band of setup WNS and the band of setup TNS are the spread, the largest less the smallest figure, over the start and the three reroutes. The sets differ because this detailed router gives the same wiring for the same nets whatever its thread count, so three reroutes of one set measured a band of zero on the reduced block and on the stock gcd design. An empty change list would mark no net and measure a band of zero, so a band of zero is a failed measurement and fails the run. The figures are written to ``build/rounds/noise-full/summary.tsv``, which the rounds read, and recorded in the block's run record under ``runs/`` and in this table. On the reduced image pipeline (``make noise-reduced``, at least 20 nets a reroute) the band came out 0.053 ps of setup WNS at the slow corner and 0.003 ps at the fast one, with no TNS at either, so the acceptance of a reduced round allows almost no loss. On the full-size image pipeline (three reroutes of 20 nets with 8, 6 and 4 router threads, run side by side as parts) the band came out 0.0014 ps at the slow corner and 0.030 ps at the fast one, with no TNS; the reroutes also raised the router's marker count from 612 to 614 and 618, which is noise that the acceptance does not allow for. Under the pass rule, with three reroutes of 650 nets each on 8, 6 and 4 threads (the release run, ``runs/release``), the band came out 0.209 ps at the slow corner and 0.711 ps at the fast one, with no TNS; one of the three stalled at four router violations, of which signoff's routing check kept one.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 22 20

   * - block
     - corner
     - setup WNS band (ps)
     - setup TNS band (ps)
     - nets rerouted
   * - image pipeline
     - slow
     - 0.0014
     - 0
     - 20 a reroute
   * - image pipeline
     - fast
     - 0.030
     - 0
     - 20 a reroute
   * - entropy coder
     - slow
     - not yet measured
     - not yet measured
     - not yet measured
   * - entropy coder
     - fast
     - not yet measured
     - not yet measured
     - not yet measured

Limits
======

The kit's SRAMs have no real power data. Their views give each memory a fixed energy on each clock edge (1.345 pJ for fakeram7_256x32 and fakeram7_64x21) and a fixed leakage (128.9 uW for fakeram7_256x32), whatever the memory does. The drop near the memories is judged with the currents that these views give, by the engine, the flow's analysis and signoff alike, and it describes no real memory.

The drop is static. Dynamic drop and current density are not judged.

The platform gives M8 and M9 no resistance, so edits stay below M8 and the export stops on a grid that uses those layers. The rounds plan on M5 to M7 (``--layers M5,M6,M7`` in the rounds' plan arguments), except the reduced round, which also straps M4.
