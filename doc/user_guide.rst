=====================
doily-pdn user guide
=====================

doily-pdn strengthens the supply grid of an ASAP7 block that the stock ORFS flow has placed, routed and extracted. It adds straps on free tracks of M5, M6 and M7, with the vias that join them to the grid of their own net, where the static drop is worst, and it leaves every cell where it is. The flow then reroutes the signal nets that the new shapes disturb, extracts and times the block again, and keeps the edit only if timing, router markers and connectivity are as good as at the start. The block owner gets the edited database, a change list that replays on a fresh copy of the start, drop maps before and after, and the hot spots that could not be fixed, each with its reason.

A run is made of rounds, which ``flow/round.tcl`` drives under make. Each round exports the grid, loads and shapes of the start database, plans edits in the engine (``doily``), prices the edit list on the timer and replans without the groups that would cost slack, applies the list to a copy, reroutes, extracts at three corners, times the slow and fast corners, and runs the flow's own grid analysis beside the engine's solve. A round is accepted when setup WNS and TNS stay within the noise band of the start, no new hold violation or router marker appears, no signal net is open and no dont-touch or clock net has changed. A rejected round's groups near the failing nets are removed and the next round is planned from the start again. A run has at most three rounds and hands back the first accepted one, or the start when none is accepted.

Inputs
======

The tool reads the block as the stock flow leaves it, and the settings below name each file. The round extracts its own parasitics, so the stock flow's SPEF is not read.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - input
     - setting
     - what it must be
   * - routed database
     - ``ROUND_DB``
     - the stock flow's final database (``6_final.odb``), placed and routed, with its supply grid, supply pins and the layer resistances that the platform's RC script sets during the flow
   * - constraints
     - ``ROUND_SDC``
     - the final SDC of the stock flow (``6_final.sdc``)
   * - Liberty
     - ``ROUND_LIBS_SLOW``, ``ROUND_LIBS_TYPICAL``, ``ROUND_LIBS_FAST``
     - every Liberty file of the threshold mix that timing repair left, at the SS, TT and FF corners, with the macros' Liberty in each list. The TT files give the supply voltage.
   * - extraction rules
     - ``ROUND_RCX_SLOW``, ``ROUND_RCX_TYPICAL``, ``ROUND_RCX_FAST``
     - the OpenRCX rules of each corner. Corners that name the same file share one extraction, and the kit ships one file (``rcx_patterns.rules``).
   * - workload
     - ``ROUND_VCD``, ``ROUND_SCOPE``
     - a VCD of a simulation of the routed netlist (``6_final.v``) and the instance path of the block in it
   * - RC script
     - ``ROUND_RC`` (optional)
     - the platform's ``setRC.tcl``, whose resistances must equal those in the database

Instance currents are not read from a file. The export computes each instance's power with the timer at the typical corner, from the typical SPEF and the activity of the VCD, and divides it by the supply voltage. It stops unless at least 95% of the pins take their activity from the VCD, so the names in the VCD must be those of the routed netlist, and the scope must point at the block's instance. Physical-only cells (taps, fill, decaps) draw no current, and every other placed instance must have Liberty power.

The block itself must meet these conditions, or the export stops with an error (see Errors).

- The supply grid lies on M1 to M7. The platform gives M8 and M9 no resistance.
- Each supply pin box of the block covers a via or a wire end of its own net. The drop is measured from these pins, so they should stand where the supply enters the block (at bumps, or at the vias of the parent's grid). A pin drawn along a whole stripe feeds the grid everywhere and hides the drop.
- Every connected part of each supply net reaches a supply pin, and every macro supply pin is connected.
- Supply nets carry special wiring only, with rectangular wires and regular via arrays.

Dont-touch nets and routing blockages are read from the database. No edit comes within spacing of them, and dont-touch and clock nets are held during the reroute.

Tools
-----

The flow needs openroad, yosys and ORFS (``FLOW_HOME``, ``/opt/orfs/flow`` by default, with the platform in ``PLATFORM_DIR``), and the engine needs g++ with OpenMP. The scripts use make, tclsh, python3, ``sha256sum``, ``timeout`` and ``flock``. Verilator is needed only to simulate the test block's workload. Every command below is run from the top folder of the checkout, and its results go under ``build/``.

The engine is built with

::

    make engine

which leaves ``build/engine/doily``. ``make test-unit`` builds and runs the engine's unit and command tests and fails on any failed test, including the known misses that ``tests/known_misses.tsv`` lists. With its output saved to a log, ``bash tests/known_misses.sh --tests LOG`` passes when every failure is a listed miss.

Describing a block
==================

The tool knows no block by name. A block is described to make by a fragment, a make file that gives the stock flow of one variant of the block, the files that the rounds read, and the rounds' settings, and whose last line makes every target of the rounds and the release for that variant. The variant is a name that the owner chooses, and it is the suffix of every target and setting (``mine`` below). The project's own fragments are ``flow/block.mk`` with ``flow/block_rounds.mk`` for the image pipeline (variants ``full`` and ``reduced``), and ``block.mk`` in the case folders of the entropy coder (``coder``) and of the image pipeline's filter drop (``filter``).

A fragment gives these targets of the stock flow. The release calls ``start-<variant>``, ``signoff-start-<variant>`` and ``workload-<variant>``, and the project's test blocks give the others as well.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - what it does
   * - ``start-<variant>``
     - runs the stock flow to the routed database, ORFS ``finish``, after ``floorplan-<variant>``
   * - ``signoff-start-<variant>``
     - runs signoff on the start with ``--only timing,layout,decks,logic`` and ``--out build/signoff-start-<variant>``
   * - ``workload-<variant>``
     - simulates the workload on the routed netlist and writes the VCD at ``build/workload/<variant>/workload.vcd``
   * - ``stage-inputs-<variant>``, ``floorplan-<variant>``
     - copies the block's sources and settings into the ORFS work folder ``build/orfs/<variant>``, and runs the flow to the floorplan with its floorplan check
   * - ``lint-<variant>``, ``smoke-<variant>``
     - lints the RTL and runs the smoke bench
   * - ``freeze-digest-<variant>``
     - writes ``FROZEN.sha256`` in the block's case folder, a generated file whose first line is ``# generated by make freeze-digest-<variant>``

The variables below tell the rounds' template where the stock flow leaves its results and how to run it again on an edited database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - meaning
   * - ``BLOCK_FLOW_<variant>``
     - the command that runs the block's ORFS make, so that ``$(BLOCK_FLOW_<variant>) FLOW_VARIANT=doily do-6_report do-gds`` streams a result's GDS
   * - ``BLOCK_RESULTS_<variant>``
     - the stock flow's results folder, ``.../results/asap7/<nickname>/base``
   * - ``BLOCK_OBJECTS_<variant>``
     - the stock flow's objects folder, ``.../objects/asap7/<nickname>``
   * - ``BLOCK_SIGNOFF_<variant>``
     - the signoff file of the start
   * - ``BLOCK_RESULT_SIGNOFF_<variant>``
     - the signoff file of a result, with the start in its ``[frozen]`` section and the database and GDS under the ``doily`` variant folder, each named once
   * - ``BLOCK_PENDING_<variant>``
     - the pending list that the start's verdict accepts besides the drop (it may be empty)
   * - ``BLOCK_CORES_<variant>``
     - threads of ORFS and of signoff
   * - ``BLOCK_INPUTS_<variant>``
     - every file of the block that a step reads: RTL, constraints, flow settings, ``design.json``, signoff files, the fragment itself and any shared file that it names. The release records their digests, and a change of any of them runs the stock flow again from RTL.

The settings of the rounds are given as ``ROUND_<SETTING>_<variant>``. ``round_run`` (``flow/rounds.mk``) checks that every required one is given and passes them to ``flow/round.tcl`` in its environment without the variant suffix.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - setting
     - required
     - meaning
   * - ``ROUND_DB``, ``ROUND_SDC``, ``ROUND_VCD``, ``ROUND_SCOPE``, ``ROUND_LIBS_<corner>``, ``ROUND_RCX_<corner>``, ``ROUND_RC``
     - all but ``ROUND_RC``
     - the inputs above
   * - ``ROUND_SIGNAL_LAYERS``, ``ROUND_CLOCK_LAYERS``
     - yes
     - the routing layers of signal and clock nets in the reroute, as in the stock flow (``M2-M7`` and ``M4-M7`` in ASAP7)
   * - ``ROUND_SIGNOFF``
     - yes
     - the start's signoff file, whose routing check gives a result's router violations
   * - ``ROUND_TYPICAL_ONLY``
     - no
     - Liberty cells whose library has one view for every corner, such as the kit's memories, which are timed with a 10% derate where other cells get 5%
   * - ``ROUND_LAYERS``
     - no
     - the layers that the export writes, by default those of the grid and one above. A change list applies only with the layer list that it was planned with.
   * - ``ROUND_PLAN_ARGS``
     - no
     - options of ``doily plan`` (see below), by default the image pipeline's
   * - ``ROUND_ROUTE_PASSES``, ``ROUND_ROUTE_STALL``
     - no
     - the most detailed-router passes of a reroute (16), and the passes without a fall of the violation count after which the router stops (2)
   * - ``ROUND_ROUTE_ARGS``
     - no
     - further options of ``detailed_route`` in the reroute
   * - ``ROUND_CORES``
     - no
     - threads of the engine and the router, 8 by default
   * - ``ROUND_NOISE_THREADS``, ``ROUND_NOISE_MIN_NETS``
     - no
     - the router's thread counts in the three reroutes of the noise band (``8 6 4``), and the fewest nets that each of them rips up (650)
   * - ``ROUND_STRIPE_PITCH``, ``ROUND_TRACK_PITCH``
     - no
     - the stock grid's stripe pitch and the strap layers' track pitch in um (5.4 and 0.064), from which the baseline pitches follow (see the specification, Baseline)
   * - ``RELEASE_PITCHES``
     - no
     - the baseline pitches of the release, by default every pitch

The plan options that the rounds use on ASAP7 are ``--rules engine/rules/asap7.tsv --setup-margin 0.0134 --hold-margin 0.0061 --layers M5,M6,M7``. The rules file holds the kit's deck rules that the technology LEF lacks, and the margins (in ns) keep edits off the tracks beside nets whose slack lies within 13.4 ps of the setup WNS or 6.1 ps of the hold WNS. The specification derives both margins (Derivations). Edits keep a micron clear of the supply pins on M6 (see Limits).

The fragment's last line is ``$(eval $(call round_block,<variant>))``, which makes the targets below. Each writes its results under ``build/rounds/<step>-<variant>`` or ``build/signoff-<step>-<variant>``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - target
     - what it does
   * - ``start-measure-<variant>``
     - measures the start once for every run that follows
   * - ``noise-<variant>``
     - measures the noise band, its three reroutes side by side under ``make -j3``
   * - ``baseline-<variant>``
     - runs the owner's script by the baseline search at the pitches of ``ROUND_PITCHES_<variant>``
   * - ``run-<variant>``, ``replay-<variant>``
     - runs the tool, and replays its handed-back list on a fresh copy of the start
   * - ``result-gds-<variant>``, ``signoff-result-<variant>``
     - streams the handed-back database through the flow's last stage as the flow variant ``doily`` and runs signoff on it
   * - ``signoff-baseline-<variant>-<pitch>``
     - the same for one baseline pitch's result
   * - ``judge-start-<variant>``
     - runs signoff on the start and passes it when only the drop and the pending items fail
   * - ``release-<variant>``, ``release-summary-<variant>``
     - runs the block's release from an empty ``build/`` to its summary table, and writes the table alone (see Release runs in the doily-pdn specification)

A fragment for a block ``mine`` whose ORFS design configuration is ``/proj/mine/config.mk``, saved as ``/proj/mine/block.mk``, reads as below. It takes the Liberty lists from the block's own ORFS settings, as ``flow/block_rounds.mk`` does, and leaves out the test blocks' lint, smoke and freeze targets.

.. code-block:: make

    mine_work := /proj/mine/work
    BLOCK_CORES_mine := 8
    BLOCK_RESULTS_mine := $(mine_work)/results/asap7/mine/base
    BLOCK_OBJECTS_mine := $(mine_work)/objects/asap7/mine
    BLOCK_SIGNOFF_mine := /proj/mine/signoff.toml
    BLOCK_RESULT_SIGNOFF_mine := /proj/mine/signoff_result.toml
    BLOCK_PENDING_mine := /proj/mine/pending
    BLOCK_FLOW_mine = cd $(mine_work) && env MAKEFLAGS= MAKELEVEL= $(MAKE) -f $(FLOW_HOME)/Makefile \
      DESIGN_CONFIG=/proj/mine/config.mk WORK_HOME=$(mine_work) NUM_CORES=$(BLOCK_CORES_mine)
    BLOCK_INPUTS_mine = $(wildcard /proj/mine/rtl/* /proj/mine/*.sdc /proj/mine/*.mk /proj/mine/*.toml) \
      /proj/mine/pending /proj/mine/sim/workload.tcl
    mine_flow = $(shell $(BLOCK_FLOW_mine) -s print-$(1) | sed -n 's/^$(1): //p')

    .PHONY: start-mine signoff-start-mine workload-mine
    start-mine: ; $(BLOCK_FLOW_mine) finish
    signoff-start-mine: ; signoff run $(BLOCK_SIGNOFF_mine) --only timing,layout,decks,logic \
      -j $(BLOCK_CORES_mine) --out build/signoff-start-mine
    workload-mine: ; /proj/mine/sim/run_workload.sh $(BLOCK_RESULTS_mine)/6_final.v build/workload/mine/workload.vcd

    ROUND_DB_mine = $(BLOCK_RESULTS_mine)/6_final.odb
    ROUND_SDC_mine = $(BLOCK_RESULTS_mine)/6_final.sdc
    ROUND_VCD_mine = $(CURDIR)/build/workload/mine/workload.vcd
    ROUND_SCOPE_mine = testbench/dut
    ROUND_LIBS_SLOW_mine = $(call mine_flow,WC_NLDM_LIB_FILES) $(call mine_flow,ADDITIONAL_LIBS)
    ROUND_LIBS_TYPICAL_mine = $(call mine_flow,TC_NLDM_LIB_FILES) $(call mine_flow,ADDITIONAL_LIBS)
    ROUND_LIBS_FAST_mine = $(call mine_flow,BC_NLDM_LIB_FILES) $(call mine_flow,ADDITIONAL_LIBS)
    ROUND_RC_mine = $(PLATFORM_DIR)/setRC.tcl
    ROUND_RCX_SLOW_mine = $(PLATFORM_DIR)/rcx_patterns.rules
    ROUND_RCX_TYPICAL_mine = $(PLATFORM_DIR)/rcx_patterns.rules
    ROUND_RCX_FAST_mine = $(PLATFORM_DIR)/rcx_patterns.rules
    ROUND_SIGNAL_LAYERS_mine = M2-M7
    ROUND_CLOCK_LAYERS_mine = M4-M7
    ROUND_TYPICAL_ONLY_mine = fakeram7_256x32
    ROUND_SIGNOFF_mine = $(BLOCK_SIGNOFF_mine)

    $(eval $(call round_block,mine))

Each recipe follows a semicolon on its rule's line, so the fragment needs no tab and survives being copied from a rendered page. A fragment can still name runs of its own with ``round_run``, whose second argument holds settings of the run itself, the third the mode of ``flow/round.tcl`` and the fourth the folder under ``build/rounds``.

Running
=======

The fragment is given to make after the repository's Makefile, and the three runs follow one another. The start and the noise band are asked for by their summary files, named by their full path because the rules name them so.

::

    make -f Makefile -f /proj/mine/block.mk $PWD/build/rounds/start-mine/summary.tsv
    make -f Makefile -f /proj/mine/block.mk -j3 $PWD/build/rounds/noise-mine/summary.tsv
    make -f Makefile -f /proj/mine/block.mk run-mine ROUND_BASELINE_mine=

The targets ``start-measure-mine``, ``noise-mine``, ``baseline-mine``, ``judge-start-mine`` and ``release-mine`` call make again, and the inner make reads the repository's Makefile without the fragment, so from a fragment outside the repository they stop with ``No rule to make target``. A summary file is made again only when it is missing or older than what it reads, so a measurement is repeated by removing its ``summary.tsv`` first (for the band, also those of its parts in ``build/rounds/noise-mine/part<threads>``). ``ROUND_BASELINE_mine=`` plans from the start alone, since ``run-mine`` otherwise asks for the baseline's summary and makes it by the baseline search.

``run-mine`` first makes ``start-mine`` and ``workload-mine`` (``ROUND_PREREQUISITES_mine``), so the recipes of these targets run again, and a workload that is simulated by a phony target is simulated again and its VCD rewritten. Once both are made, ``ROUND_PREREQUISITES_mine=`` on the command line leaves them out.

``start`` measures the start once. It extracts the database, exports it, times both corners, counts router markers, solves both nets in the engine and runs the flow's grid analysis, which must agree with the engine within 2% on each net. The noise band and every run read this measurement back and stop if the database's digest has changed since.

``noise`` measures the noise band, the spread of setup WNS and TNS over the start and three reroutes that add no shape but rip up as many signal nets as a round would (at least 20), each with its own net set and thread count. The band is measured once for each start. A band of zero stops the run, because it measured nothing.

``run`` plans, prices and applies the edits and judges up to ``ROUND_ROUNDS`` rounds. Without ``ROUND_BASELINE`` each net's target is 80% of its drop at the start, less a planning margin of 3% of the higher of the two nets' levels. Given the summary of a baseline run (``baseline`` mode, the owner's fixed-pitch script at ``ROUND_PITCHES``), the target is the lower of that and the baseline's drop.

These settings of a run are read from the environment, or given in the second argument of ``round_run``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - setting
     - default
     - meaning
   * - ``ROUND_START_FROM``
     - none
     - folder of the measured start, without which the run measures the start itself
   * - ``ROUND_BAND``
     - none
     - the noise band's ``summary.tsv``, needed by ``run``
   * - ``ROUND_BAND_WAIT``
     - 0 s
     - how long a run waits for a band that is still being measured
   * - ``ROUND_ROUNDS``
     - 3
     - rounds of a run
   * - ``ROUND_PRICE_ITERATIONS``
     - 12
     - plans that pricing may take in a round before the round stops
   * - ``ROUND_TIMEOUT``
     - 14,400 s
     - limit of each tool step
   * - ``ROUND_SLOTS``, ``ROUND_SLOT_DIR``
     - 2, ``$TMPDIR/doily-router-slots``
     - lock slots that the router's steps of all runs on the machine share, because a full-size reroute takes about 14 GB. A small block can use a folder of its own to avoid waiting behind full-size routes.
   * - ``ROUND_MARKER_TILE``, ``ROUND_MARKER_HALO``
     - 40 um, 2 um
     - tiles of the router's marker check, which over a whole full-size die took 38 GB
   * - ``ROUND_NOISE_MIN_NETS``
     - 20 (reduced), 650 (full)
     - the fewest nets that each reroute of the noise band rips up

make echoes each run's whole command with its settings before ``flow/round.tcl`` starts (``make -s`` leaves it out), and ``round.log`` then gives one line a step. On the reduced image pipeline (3,614 cells) the start took 2 minutes to measure, the noise band 32 and one round 10, with pricing settling at the seventh plan. The full-size start (49,230 cells) took 11 minutes, and its accepted round 45 minutes with no net to reroute. A full-size reroute adds 3 to 10 minutes a router pass and about 14 GB.

The image pipeline has ready targets: ``make start-reduced`` runs the stock flow, ``make workload-reduced`` simulates the workload on the routed netlist, ``make start-measure-reduced`` and ``make noise-reduced`` measure the start and the band, and ``make round-reduced-run`` runs one round. The ``full`` variant has the same targets, with ``make run-full`` for the full run.

Results
=======

Every run writes ``round.log``, one line a step with its time, and ``progress.tsv`` as it goes. ``summary.tsv`` is written only when the run went through, so a run that stopped has none. The folder of a run holds:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``summary.tsv``
     - one figure a line, as stage, figure, where and value (see below)
   * - ``handback.odb``
     - a link to the database that the run hands back, the accepted round's ``result.odb`` or the start
   * - ``round<n>/changes.tsv``
     - the change list of round n, as pricing left it
   * - ``round<n>/price<k>/plan/``
     - the engine's results for the k-th plan of round n, of which the last is the plan that the round kept
   * - ``round<n>/price<k>/plan/drop_before.tsv``, ``drop_after.tsv``
     - the drop of every instance on each net before and after the edits, in mV
   * - ``round<n>/price<k>/plan/tiles_before.tsv``, ``tiles_after.tsv``
     - the worst drop in each 2 um tile
   * - ``round<n>/price<k>/plan/drop_before_<net>.png``, ``drop_after_<net>.png``
     - pictures of the tile maps, each tile coloured from dark blue at no drop through cyan and yellow to red at the net's worst drop at the start, so before and after share one scale (no scale is drawn)
   * - ``round<n>/price<k>/plan/unfixed.tsv``
     - every hot spot left above the target, with its net, place, drop before and after, and reason (only the header line when none is left)
   * - ``round<n>/price<k>/plan/edits.log``
     - each kept group with its layer, width, length, vias, gain, hot spot and distances to the hot spot and the nearest supply pin
   * - ``round<n>/reroute/ripped.txt``
     - the signal nets that the reroute ripped up, empty when the new shapes disturbed none
   * - ``round<n>/result.odb``
     - the edited and rerouted database
   * - ``round<n>/result/``
     - the result's measurement: SPEF at each corner, the export, timing figures and paths, router markers (``markers.rpt``, with those that the start lacks in ``new_markers.txt``), ``opens.txt``, ``changed.txt``, the engine's solve and the flow's analysis (``analysis.tsv``, ``<net>.sp``, ``<net>.voltage.csv``)
   * - ``start/`` (in the start's folder)
     - the same measurement of the start, with the engine's drop maps in ``start/solve/``

The reasons of an unfixed hot spot are ``no_free_track`` (the tracks nearby are taken by signal wires or the other supply net), ``blockage`` (a routing blockage, a macro obstruction or a dont-touch net) and ``critical_route`` (the tracks are kept clear beside critical nets, or over, under and beside the nets of the critical list within the extractor's reach). The file formats are given in the specification (Interfaces).

The figures of ``summary.tsv`` that an owner reads first are these. Times are in ns and drops in mV.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - stage
     - figure
     - meaning
   * - ``start``, ``round<n>/result``
     - ``setup_wns``, ``setup_tns``, ``hold_wns``, ``hold_violations``
     - timing at the ``slow`` and ``fast`` corners, with a 5% derate
   * - ``start``, ``round<n>/result``
     - ``markers``, ``opens``, ``held_changed``
     - router markers, open signal nets, changed dont-touch and clock nets
   * - ``start``, ``round<n>/result``
     - ``drop_analysis``, ``drop_engine``, ``agreement_pct``
     - worst drop of each net by the flow's analysis and by the engine, and their difference
   * - ``plan``
     - ``planning_margin_mv``
     - the margin below the target level
   * - ``round<n>``
     - ``groups_planned``, ``groups_dropped``
     - edit groups of each plan, and those that pricing dropped
   * - ``round<n>``
     - ``nets_ripped``, ``router_passes``, ``router_violations``
     - nets of the reroute, and the router's passes and remaining violations under the pass rule
   * - ``round<n>``
     - ``accepted``, ``rollback``
     - 1 for an accepted round, and for a rejected one how its groups were chosen for removal (``near``, ``moved`` or ``half``) and how many
   * - ``result``
     - ``handback``, ``drop_cut_pct``
     - the round handed back, and each net's drop cut against the start by the flow's analysis

``round.log`` also names each reason for rejecting a round: setup WNS or TNS below the start less the band, endpoints that newly miss hold, router markers that the start lacks (with the count of shorts among them), open signal nets, or changed dont-touch or clock nets.

The handed-back database goes back to the stock flow's last stage (report and GDS) and to signoff. For the image pipeline, ``make signoff-result-reduced`` does both and judges the result against the start.

Replay
======

A change list applies to a fresh copy of the start database in an openroad session. The script below, saved as ``replay.tcl``, is run from the top folder of the checkout with ``openroad -no_init -no_splash -exit replay.tcl``.

::

    source grid/doily.tcl
    read_db /proj/mine/copy/6_final.odb
    doily::apply -changes build/rounds/run-mine/round1/changes.tsv \
      -output /proj/mine/copy/6_edited.odb -voltage 0.7

``-voltage`` is the supply voltage of the export (the ``supply`` records of ``start/export/grid``, 0.7 V in ASAP7), and ``-layers`` must be given when ``ROUND_LAYERS`` was. Apply checks the whole list against the database first (block, technology digest, start digest, trailer, layers, nets and die), then writes the edited database to the output by rename. The input file is never written, and on any error no file is written. The copy then holds the same shapes as the round's applied database (``round<n>/price<k>/priced.odb`` of the last plan), and ``write_def`` of the two gives the same text. Its signal wiring is the start's. Where the reroute ripped no net, the copy equals the round's ``result.odb``, and otherwise the nets in ``round<n>/reroute/ripped.txt`` must still be rerouted in the owner's flow.

For the image pipeline, ``make replay-reduced`` (or ``replay-full``) does this for the run's handed-back list and compares the DEF of the copy with that of the round's applied database by SHA-256 digest (``build/rounds/replay-<variant>/summary.tsv``, row ``same_def``).

A changed database, such as the block after a netlist drop, has another start digest, and apply refuses the list. Such a list is taken to the new block with ``doily replay`` (see Netlist drop).

Netlist drop
============

A netlist drop is a new netlist of a block whose floorplan is frozen, as an engineering change order brings it. The new block keeps the old block's die and core area, macro placement, signal pins, bump array, stock grid, routing blockage and dont-touch net, and the stock flow places and routes the new netlist on that floorplan with the same clocks. The old block's change list does not apply to the new start, whose digest differs. ``doily replay`` takes the list to the new start's export. It puts every group through the edit check of the new block, trims a group that passes in part, judges the rest by the keep rule on converged solves and reports every row that it removes with its reason. The kept rows are then the first edits of the new block's run, which plans the rest to the new start's own targets.

The new block is described by a fragment and a variant of its own (``new`` below), and the old block's variant (``mine``) stays as it is. The new netlist must keep the old block's top-level name and kit, because replay refuses a list of another block or technology.

Keeping the floorplan
---------------------

The floorplan is written once from the old block's databases. Die, core and macros are read from its ``2_floorplan.odb``, and the signal pins from ``3_2_place_iop.odb``, the first database in which the flow has placed them. The script of the project's own drop (the image pipeline's filter stage) writes the files below into the folder that ``ECO_FLOORPLAN_DIR`` names.

::

    FROZEN_FLOORPLAN_ODB=/proj/mine/work/results/asap7/mine/base/2_floorplan.odb \
    FROZEN_PLACED_ODB=/proj/mine/work/results/asap7/mine/base/3_2_place_iop.odb \
    ECO_FLOORPLAN_DIR=/proj/new \
      openroad -no_init -no_splash -exit tests/cases/image_pipeline_filter/flow/eco_floorplan.tcl

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - file
     - content
     - read as
   * - ``floorplan.mk``
     - ``DIE_AREA`` and ``CORE_AREA`` in um
     - included by the new ORFS configuration
   * - ``macro_placement.tcl``
     - one ``place_macro`` a macro, with its place and orientation
     - ``MACRO_PLACEMENT_TCL``
   * - ``pin_placement.tcl``
     - one ``place_pin`` a signal pin, with its layer, centre and size
     - ``IO_CONSTRAINTS``
   * - ``frozen_floorplan.txt``
     - the old floorplan line by line: die, core, rows and tracks, macros, signal pins, bumps, the grid of each net and layer (as the count and digest of its shapes), blockages and dont-touch nets
     - ``CHECK_FROZEN`` of the floorplan check

The files are kept with the new block's sources. The script writes its own target's name (``make eco-floorplan-filter``) and the image pipeline into the first line of each file, whatever block it reads, so that line is corrected by hand to name the command and databases that were used.

The bumps, the stock grid, the routing blockage and the dont-touch net are not written out. The old block's own scripts draw them again on the same die, core and macros (in the image pipeline ``POST_PDN_TCL`` and ``POST_FLOORPLAN_TCL``, with the same ``BUMP_PITCH`` and ``BLOCKAGE_SIZE``), and the floorplan check compares them with the old block's.

The new ORFS configuration includes the old block's settings, names the new sources and takes its floorplan from the files above. The old block's ``CORE_UTILIZATION`` must be left out, because ORFS stops when it is given together with ``DIE_AREA`` and ``CORE_AREA``. A setting that the old block gave beside its utilization, such as a bump pitch, must be given again. For a block ``mine`` whose settings other than its floorplan are in ``/proj/mine/common.mk``, the new configuration reads as below.

.. code-block:: make

    export DESIGN_NICKNAME = new
    include /proj/mine/common.mk
    export VERILOG_FILES = /proj/mine/rtl/parts.sv /proj/new/rtl/mine.sv
    include /proj/new/floorplan.mk
    export MACRO_PLACEMENT_TCL = /proj/new/macro_placement.tcl
    export IO_CONSTRAINTS = /proj/new/pin_placement.tcl

Stock flow on the kept floorplan
--------------------------------

The fragment of the new block is written as under Describing a block, with its own work folder, nickname and configuration. Its ``start-new`` runs the flow to the floorplan, checks the floorplan against the old block's and only then routes. The check of the project's drop, ``tests/cases/image_pipeline_filter/check_floorplan.tcl``, reads the settings below and ends with ``FLOORPLAN CHECK PASS`` or ``FLOORPLAN CHECK FAIL``, with each line that differs printed after ``frozen only:`` or ``drop only:``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - setting
     - meaning
   * - ``CHECK_ODB``
     - the new block's ``2_floorplan.odb``
   * - ``CHECK_MACROS``
     - the number of macros
   * - ``CHECK_FROZEN``
     - ``frozen_floorplan.txt``
   * - ``CHECK_DESCRIPTION`` (optional)
     - a file for the new floorplan's own description

The check also holds the block to the test blocks' conventions: a utilization of 60% to 70%, and at least two supply pins a net, each on M6 over a V5 via of its own net. A block outside them fails the check even where its floorplan is kept exactly. The rules below replace ``start-mine`` of the example fragment.

.. code-block:: make

    floorplan-new: ; ( $(BLOCK_FLOW_new) floorplan ) && \
      CHECK_ODB=$(BLOCK_RESULTS_new)/2_floorplan.odb CHECK_MACROS=2 CHECK_FROZEN=/proj/new/frozen_floorplan.txt \
      openroad -no_init -no_splash -exit tests/cases/image_pipeline_filter/check_floorplan.tcl \
      | tee build/floorplan-new.log && grep -q "^FLOORPLAN CHECK PASS" build/floorplan-new.log
    start-new: floorplan-new ; $(BLOCK_FLOW_new) finish

``BLOCK_FLOW_new`` changes folder into the ORFS work folder, so the flow's command stands in parentheses, and the check then runs from the top of the checkout. The workload is simulated on the new routed netlist, since the currents are read by the new instance names. The other settings of the fragment are the old block's, with the variant renamed. ``ROUND_NOISE_THREADS_new`` must give three different thread counts, because each names the folder of its reroute, and a count given twice leaves make with two rules for one folder.

Measuring the new start
-----------------------

The new start is measured like any other (see Running), and its noise band is measured afresh, because the band belongs to the start.

::

    make -f Makefile -f /proj/new/block.mk start-new workload-new
    make -f Makefile -f /proj/new/block.mk $PWD/build/rounds/start-new/summary.tsv
    make -f Makefile -f /proj/new/block.mk $PWD/build/rounds/noise-new/summary.tsv

Without ``-j`` the band's three reroutes run one after another, and with ``-j3`` side by side on the sum of ``ROUND_NOISE_THREADS_new`` threads. A baseline of the new start would need the baseline search, which cannot yet be run from a fragment outside the repository (see Running), so the run below plans from the new start alone.

Replaying the old list
----------------------

The list to replay is the old run's handed-back list, ``round<n>/changes.tsv`` of the round that its ``summary.tsv`` names (row ``result handback``). A fragment can name the list in its settings, and ``make replay-list-<variant>`` then replays it on the measured start, applies the kept rows to a copy of the start and measures that copy with no reroute, by the engine and by the flow's analysis:

::

    ROUND_REPLAY_LIST_new = /proj/old/changes.tsv
    ROUND_REPLAY_ORIGIN_new = $(ROUNDS_DIR)/start-mine/start/export

``ROUND_REPLAY_ORIGIN_<variant>`` is needed only for a list written by release 1.0 (see below). The settings go before the fragment's ``round_block`` line, and ``make -f Makefile -f /proj/new/block.mk $PWD/build/rounds/replay-list-new/summary.tsv`` is the call from an outside fragment (see Running). The summary's ``replay_list`` rows give the counts by outcome and by reason, and its ``applied`` rows the drop of the replay alone. ``run-<variant>`` then plans from the kept rows by itself (``ROUND_INITIAL_<variant>``, which defaults to that folder's ``changes.tsv``), and the release target runs the replay between the measured start and the run. The image pipeline's netlist drop is set up so, in ``tests/cases/release1/release1.mk``.

Without those settings the engine is called directly, from the top of the checkout, with the plan options of the rounds.

::

    build/engine/doily replay --export build/rounds/start-new/start/export \
      --changes build/rounds/run-mine/round1/changes.tsv --out build/rounds/replay-new \
      --rules engine/rules/asap7.tsv --setup-margin 0.0134 --hold-margin 0.0061 --layers M5,M6,M7 --threads 4

The list's block name and technology inputs digest must equal those of the new export, or replay stops with exit 2 and writes nothing. A list written by release 1.0 carries no technology inputs digest. It is replayed with ``--origin DIR`` added, where DIR is an export of the database that the list was made on, written by the current grid layer with the layers and voltage of the run that made the list. The old start measured with the current code (``build/rounds/start-mine/start/export``) is such an export. A list that carries the digest takes no ``--origin``.

Reading the replay report
-------------------------

Replay writes the kept list (``changes.tsv``), the replay report (``replay.tsv``), ``summary.tsv``, ``edits.log`` and the drop maps before and after into its output folder. The kept list is a list of the new start, with the new block's hot spots and gains. The first figures to read are these:

::

    grep -P '^(worst|replay_)' build/rounds/replay-new/summary.tsv

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - record
     - meaning
   * - ``worst <net> <mV> <instance> <x> <y>``
     - worst drop of each net on the new start with the kept rows alone
   * - ``replay_groups <kept> <trimmed> <dropped>``
     - groups of the old list by outcome
   * - ``replay_rows <kept> <trimmed> <dropped>``
     - rows of the old list by outcome
   * - ``replay_reason <reason> <groups> <rows>``
     - for each reason, the groups dropped and the rows removed for it, zeros included

A group is kept when every row is kept unchanged, trimmed when a row was removed or its strap cut back, and dropped when no row is left. ``replay.tsv`` gives a ``group`` line for each group of the old list and then a ``row`` line for each row, with its outcome and reason. A strap that was cut back has the reason ``cut_back`` and its new box. The reasons of the edit check are ``layout_rule``, ``blockage``, ``critical_net``, ``not_joined``, ``dropped_strap`` and ``too_few_joins``, those of the keep rule ``no_gain``, ``raises_worst``, ``off_centre`` and ``solve_failed``, and ``not_supply_net`` and ``not_one_strap`` refuse a group of the wrong form. The specification gives each (Replay, Reasons). The groups that did not pass whole are listed by

::

    awk -F'\t' '$1 == "group" && $5 != "kept"' build/rounds/replay-new/replay.tsv

Running from the replayed list
------------------------------

Where the fragment names the list (above), ``run-<variant>`` takes the kept rows by itself. Otherwise the run on the new start takes the kept list through ``--initial`` in its plan options. The option is given on the run's command line, because the baseline's plans read the same options and must not start from the list.

::

    make -f Makefile -f /proj/new/block.mk run-new ROUND_BASELINE_new= \
      ROUND_PLAN_ARGS_new="--rules $PWD/engine/rules/asap7.tsv --setup-margin 0.0134 --hold-margin 0.0061 \
      --layers M5,M6,M7 --initial $PWD/build/rounds/replay-new/changes.tsv"

``ROUND_BASELINE_new=`` plans to 80% of the new start less the planning margin. Each plan checks the kept rows again and then plans the rest. A row that fails, or that pricing banned, is named in the plan's ``edits.log`` on a ``dropped`` line, and the initial groups come first among its ``group`` lines. Pricing, reroute, acceptance and rollback treat a replayed group like any other edit.

The drop of the new block is then read at four points: the old start (``build/rounds/start-mine/summary.tsv``), the new start (``build/rounds/start-new/summary.tsv``), the replay alone (the ``worst`` records of ``build/rounds/replay-new/summary.tsv``, by the engine) and the run (``drop_analysis`` of the handed-back round and ``drop_cut_pct`` in ``build/rounds/run-new/summary.tsv``). The image pipeline's own drop has targets for most of these steps in ``tests/cases/image_pipeline_filter/block.mk`` (``eco-floorplan-filter``, ``start-filter``, ``workload-filter``, then ``start-measure-filter`` and the other targets of its fragment's last line).

On the reduced image pipeline with one more output register (3,759 cells against 3,601) on 4 threads, the stock flow took 8 minutes, the start 1 minute to measure, the band 12 minutes with its reroutes one after another, the replay 1 second and the run from the replayed list 2 minutes.

An owner's block
================

A block that lives outside this repository is run by ``doily-flow``, which takes one configuration file that names the block's inputs and the round settings, checks all of it, and calls the rounds' own steps (``flow/round.tcl``) from the installed tool. It runs from any folder and writes only into the run folder that ``--out`` names. It needs no make fragment, and it reads nothing of a checkout.

Installing
----------

The tool is installed into one folder with

::

    make install PREFIX=/tools/doily-pdn

which builds the engine if needed and leaves the engine as ``bin/doily``, the driver as ``bin/doily-flow``, and the flow scripts, the grid layer and the rules table under ``share/doily-pdn/`` (``flow/``, ``grid/`` and ``rules/``). ``doily-flow --version`` prints the engine's version. Run from a checkout (``bin/doily-flow``), the driver takes the checkout's scripts and the engine in ``build/engine/doily`` or in ``DOILY_ENGINE``. The driver needs openroad, signoff, tclsh, ``timeout``, ``flock``, ``sha256sum`` and ``zgrep`` on the path.

Configuration
-------------

The file holds one setting a line, a key followed by its values, which are read as a Tcl list (a value with spaces is braced). A line whose first character other than a blank is ``#`` is a comment, and comments take whole lines. Every key must be one of the table below, and a key may be given once. Relative paths are taken from the folder of the configuration file, and a Liberty value may be a glob pattern (``asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2[0-2]*.lib*``). The driver sets every round setting from the file and clears any ``ROUND_`` variable of the caller's environment, so the file alone decides.

.. list-table::
   :header-rows: 1
   :widths: 18 9 14 22 37

   * - key
     - required
     - default
     - round setting
     - meaning
   * - ``database``
     - yes
     -
     - ``ROUND_DB``
     - the stock flow's routed, final database (``6_final.odb``)
   * - ``constraints``
     - yes
     -
     - ``ROUND_SDC``
     - its final SDC
   * - ``liberty_slow``, ``liberty_typical``, ``liberty_fast``
     - yes
     -
     - ``ROUND_LIBS_SLOW``, ``ROUND_LIBS_TYPICAL``, ``ROUND_LIBS_FAST``
     - the Liberty files of the threshold mix at SS, TT and FF, the macros' Liberty included
   * - ``extraction_slow``, ``extraction_typical``, ``extraction_fast``
     - yes
     -
     - ``ROUND_RCX_SLOW``, ``ROUND_RCX_TYPICAL``, ``ROUND_RCX_FAST``
     - the OpenRCX rules of each corner
   * - ``rc_script``
     - no
     - none
     - ``ROUND_RC``
     - the platform's ``setRC.tcl``
   * - ``vcd``, ``scope``
     - yes
     -
     - ``ROUND_VCD``, ``ROUND_SCOPE``
     - the workload's VCD on the routed netlist and the block's scope in it, separated by ``/``
   * - ``power_report``
     - no
     -
     -
     - refused: the export takes its activity from a VCD alone
   * - ``signoff``
     - yes
     -
     - ``ROUND_SIGNOFF``
     - the start's signoff file, whose routing check gives each database's router violations
   * - ``signoff_root``
     - no
     - the configuration's folder
     -
     - the folder from which the signoff file's own paths are read; every step runs there
   * - ``supply_nets``
     - yes
     -
     -
     - the power and ground nets, checked against the database (see Checks)
   * - ``strap_layers``
     - yes
     -
     - ``--layers`` of ``ROUND_PLAN_ARGS``
     - the layers that may take straps (``M5 M6 M7``)
   * - ``export_layers``
     - no
     - the grid's layers and one above
     - ``ROUND_LAYERS``
     - the layers that the export writes
   * - ``signal_layers``, ``clock_layers``
     - yes
     -
     - ``ROUND_SIGNAL_LAYERS``, ``ROUND_CLOCK_LAYERS``
     - the routing layers of signal and clock nets in a reroute (``M2-M7`` and ``M4-M7``)
   * - ``typical_only``
     - no
     - none
     - ``ROUND_TYPICAL_ONLY``
     - cells with one Liberty view for every corner, such as the kit's memories
   * - ``rules``
     - no
     - the installed ``rules/asap7.tsv``
     - ``--rules`` of ``ROUND_PLAN_ARGS``
     - the deck rules that the technology LEF lacks
   * - ``setup_margin``, ``hold_margin``
     - no
     - 0.0134, 0.0061
     - ``--setup-margin``, ``--hold-margin`` of ``ROUND_PLAN_ARGS``
     - the critical-net margins in ns
   * - ``plan_options``
     - no
     - none
     - added to ``ROUND_PLAN_ARGS``
     - further options of ``doily plan``
   * - ``threads``
     - no
     - 4
     - ``ROUND_THREADS``
     - threads of the engine and the router
   * - ``rounds``
     - no
     - 3
     - ``ROUND_ROUNDS``
     - rounds of a run
   * - ``price_iterations``
     - no
     - 12
     - ``ROUND_PRICE_ITERATIONS``
     - plans that pricing may take in a round
   * - ``noise_threads``
     - no
     - 4 3 2
     - ``ROUND_NOISE_THREADS``
     - the router's threads in each reroute of the noise band, one reroute a value
   * - ``noise_min_nets``
     - no
     - 20
     - ``ROUND_NOISE_MIN_NETS``
     - the fewest nets that each of those reroutes rips up
   * - ``noise_jobs``
     - no
     - 3
     -
     - reroutes of the band run side by side
   * - ``route_passes``, ``route_stall``
     - no
     - 16, 2
     - ``ROUND_ROUTE_PASSES``, ``ROUND_ROUTE_STALL``
     - the reroute's pass rule
   * - ``route_options``
     - no
     - none
     - ``ROUND_ROUTE_ARGS``
     - further options of ``detailed_route``
   * - ``stripe_pitch``, ``track_pitch``
     - no
     - 5.4, 0.064
     -
     - the stock stripe pitch and the strap layers' track pitch in um, from which the baseline pitches follow
   * - ``pitches``
     - no
     - from the two above (2.7 down to 0.064)
     - ``ROUND_PITCHES``
     - the baseline's pitches in um
   * - ``baseline_batch``, ``baseline_jobs``
     - no
     - 2, 2
     - ``ROUND_BATCH``
     - pitches that the baseline search reroutes a batch, and pitch steps run side by side
   * - ``replay_list``, ``replay_origin``
     - no
     - none
     - ``ROUND_LIST``, ``ROUND_ORIGIN``
     - a list made on another database, replayed on the start before a run starts from its kept rows (``ROUND_INITIAL``), and the export of the list's own database
   * - ``timeout``
     - no
     - 14,400 s
     - ``ROUND_TIMEOUT``
     - limit of each tool step
   * - ``slots``, ``slot_folder``
     - no
     - 2, ``$TMPDIR/doily-router-slots``
     - ``ROUND_SLOTS``, ``ROUND_SLOT_DIR``
     - the router's lock slots on the machine
   * - ``marker_tile``, ``marker_halo``
     - no
     - 40, 2 um
     - ``ROUND_MARKER_TILE``, ``ROUND_MARKER_HALO``
     - tiles of the router's marker check
   * - ``stock_flow``, ``stock_results``, ``stock_objects``
     - no
     - none
     -
     - the command that runs the owner's ORFS make, and its results and objects folders, for streaming a result's GDS as the flow variant ``doily`` (``do-6_report do-gds``). The driver checks the folders but has no command that streams yet, so a result is streamed by the owner's flow or by ``make result-gds-<variant>``

The engine and the grid layer (``ROUND_ENGINE``, ``ROUND_GRID``) are the installed tool's own. The run settings that tie steps together (``ROUND_START_FROM``, ``ROUND_BAND``, ``ROUND_BASELINE``, ``ROUND_RUN``, ``ROUND_PARTS``, ``ROUND_APPLIED`` and the noise band's part settings) are set by the driver from the run folder. The rounds' fixed figures (the 2% agreement, the extractor's reach, the coupling tracks, the layer adjustment and pricing's smallest load) have no key.

The reduced image pipeline's configuration is ``tests/cases/image_pipeline/doily_flow_reduced.cfg``. Its first lines read:

::

    database ../../../build/orfs/reduced/results/asap7/image_pipeline_reduced/base/6_final.odb
    constraints ../../../build/orfs/reduced/results/asap7/image_pipeline_reduced/base/6_final.sdc
    vcd ../../../build/workload/reduced/workload.vcd
    scope workload_top/bench/dut
    signoff ../../../signoff/image_pipeline_reduced.toml
    signoff_root ../../..
    supply_nets VDD VSS
    strap_layers M5 M6 M7
    signal_layers M2-M7
    clock_layers M4-M7

Commands
--------

Every command but ``check`` takes ``--out DIR``, the run folder, and each step reads the steps before it from that folder.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - command
     - what it does
   * - ``doily-flow check CONFIG``
     - runs every check below, prints the round settings and writes nothing
   * - ``doily-flow start CONFIG --out DIR``
     - measures the start (``DIR/start``), as ``make start-measure-<variant>`` does
   * - ``doily-flow noise CONFIG --out DIR``
     - measures the noise band, one reroute a value of ``noise_threads`` (``DIR/noise/part<threads>``, then ``DIR/noise``)
   * - ``doily-flow baseline CONFIG --out DIR``
     - measures every pitch before its reroute (``DIR/baseline/applied-<pitch>``), reroutes the pitches that the baseline search names (``DIR/baseline/pitch<pitch>``) and chooses the baseline (``DIR/baseline``)
   * - ``doily-flow run CONFIG --out DIR``
     - replays ``replay_list`` where it is given (``DIR/replay-list``), then runs the tool (``DIR/run``, with ``handback.odb``); ``--no-baseline`` plans to 80% of the start alone
   * - ``doily-flow replay CONFIG --out DIR``
     - applies the run's handed-back list to a fresh copy of the start and compares it with the run's applied database (``DIR/replay``)
   * - ``doily-flow summary CONFIG --out DIR``
     - writes ``DIR/summary.md``, the start's figures beside the baseline's and the handed-back result's, with the band, the result's cut and the replay's verdict

Each step folder gets ``settings.tsv``, the round settings that the step was given, beside the files that ``flow/round.tcl`` writes (see Results). A step that fails exits with 1 and names its folder. Every command runs its step again, whatever the folder already holds.

On the reduced image pipeline with 4 threads, from the installed folder, the start took 1.5 minutes and gave the same ``summary.tsv`` as ``make start-measure-reduced`` but for the step times. The band took 12.5 minutes with its reroutes one after another and gave the recorded band to the last digit, one round (``rounds 1``, ``--no-baseline``) 5 minutes, the baseline at 2.7 and 0.675 um 6 minutes and the replay 15 seconds.

Checks
------

Before any step, the driver checks the whole configuration and stops with exit status 2 and one message a fault, writing nothing, when

- a line is not a key and a Tcl list, a key is unknown or given twice, a required key is missing, or a value is not of its kind (one file, a positive number, a whole number of at least 1),
- a file is missing or unreadable, or a Liberty pattern matches no file,
- a corner has no Liberty, its Liberty lacks a cell that an instance of the database uses (physical-only cells aside), or one cell is in two of its files, since the timer would take either,
- the VCD has no scope of that name, or the signoff file gives no ``odb`` under ``[files]``,
- openroad cannot read the database, or the database holds no signal wire, so it is not routed,
- a supply net is missing from the database or is a signal net there, or a power or ground net of the database is not named,
- a layer of ``strap_layers``, ``export_layers``, ``signal_layers`` or ``clock_layers`` is not a routing layer of the database, or a ``typical_only`` cell is no instance's master,
- a tool is not on the path or the engine is missing.

A message names the file and line of the setting where the fault lies in the file, and otherwise the key, for example ``doily-flow: supply_nets: the database has no net VDDX``. The export takes every power and ground net of the database, so ``supply_nets`` selects nothing and must name them all. The database's checks take one openroad session, about 3 seconds on the reduced block. ``make test-driver`` tries each of these faults on a written configuration of the reduced block and requires ``check`` and ``start`` to stop with its message and leave no run folder.

Errors
======

A step that fails stops the run, and make prints ``<stage> <step> failed (see <log>): <last line>``, where the log in the run's folder holds the tool's own message. A failed run writes no ``summary.tsv`` and leaves every input database as it was, since each edit is written to a new file.

Engine
------

The engine prints its message on standard error after ``doily:`` and exits with the code of its class.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - exit
     - message
     - action
   * - 1
     - ``unknown option``, ``option --X is required``, ``--X takes ...``
     - Correct the command line. The usage follows the message.
   * - 2
     - ``bad input: <file>:<line>: ...``
     - An export or list file does not parse. Export again rather than edit it.
   * - 2
     - ``bad input: change list start digest ... differs from the export's``
     - The list belongs to another start. Use ``doily replay`` against the new export.
   * - 2
     - ``bad input: supply pin of <net> on <layer> at ... covers no via or wire end of its net``
     - Move the pin onto a via of its net.
   * - 2
     - ``bad input: routing level N has no resistance`` or ``cut layer ... has no resistance``
     - The grid uses a layer without resistance (M8, M9). Keep the grid on M1 to M7.
   * - 2
     - ``bad input: no end line, so the list is cut short``
     - The list was cut short. Take it from the run again.
   * - 3
     - ``connectivity: net <net> has N parts with no supply pin ...``
     - Each listed part (place and load) is cut off from every supply pin. Mend the grid in the stock flow.
   * - 4
     - ``solve: net <net> did not converge`` or ``supply pins deliver ...``
     - A solver fault. Keep the export and report it with the message.

Grid layer
----------

The grid layer's commands (``doily::load_design``, ``doily::export``, ``doily::apply``) stop with the command's name before the message.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - message
     - action
   * - ``a database is already loaded, start a fresh session``
     - Run each command in a new openroad session.
   * - ``cannot read <path>``, ``-spef must give exactly the corners slow typical fast``
     - Correct the file settings.
   * - ``no typical library states an operating voltage, give -voltage``, ``typical libraries disagree on the supply``
     - Check ``ROUND_LIBS_TYPICAL``. Libraries at different voltages are not supported.
   * - ``no resistance on <layers>, which carry the grid``, ``layer resistances of the timer's typical corner differ from the database's``
     - Set ``ROUND_RC`` to the platform's RC script that the stock flow used.
   * - ``the workload annotates A of B pins (P%), below 95% (check -scope S)``
     - Correct ``ROUND_SCOPE``, or simulate the routed netlist rather than the RTL.
   * - ``instance <name> has no Liberty power``, ``instance <name> is not placed``, ``supply pin <pin> of <instance> is not connected``
     - Add the missing library to the three Liberty lists, or repair the database in the stock flow.
   * - ``N supply pin boxes cover no via or wire end of their net``
     - Move each listed pin onto a via of its net, since the flow's analysis would drop it without a warning.
   * - ``supply net <net> has ordinary routing``, ``an octilinear wire``, ``supply via <via> has ...``, ``a TWOWIDTHS spacing table``
     - The grid or the technology uses a form that the export does not read.
   * - ``the list is for block <a>, the database holds <b>``, ``the technology digest of the list does not match the database``
     - Apply the list only to the block and kit that it was planned for.
   * - ``the start digest of the list does not match the database (a list from another start)``
     - The database is not the start, or ``-voltage`` or ``-layers`` differ from the run's. Use a fresh copy of the start, or ``doily replay`` for a changed database.
   * - ``<file> has no end record (a list cut short?)``, ``the row digest does not match the rows``, ``line N: ...``
     - The list was cut or edited. Take it from the run again.
   * - ``the output must not overwrite the loaded database``, ``folder <dir> does not exist``
     - Name a new output file in an existing folder.

A failed apply that had begun creating shapes leaves via definitions in the session's memory, so the session must be closed without writing the database.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - message
     - action
   * - ``ROUND_<SETTING>_<variant> is not set by the block fragment``
     - Give the setting in the fragment.
   * - ``setting <name> is not given``
     - The mode needs it (``ROUND_BAND`` for ``run``).
   * - ``no measured start in <dir>``, ``the start in <dir> was measured on another database than <db>``
     - The database has changed since it was measured. Measure the start again (``start`` mode).
   * - ``the noise band file <path> is not there``, ``gives no setup_wns band at the slow corner``
     - Measure the band (``noise`` mode) before the run, or set ``ROUND_BAND_WAIT`` while it is measured beside the run.
   * - ``the noise band is zero at every corner``
     - The reroutes moved no slack. Measure again with more nets (``ROUND_NOISE_MIN_NETS``).
   * - ``worst drop on <net> is X mV by the engine and Y mV by the analysis, Z% apart``
     - The engine and the flow's analysis disagree by more than 2%. The run stops rather than start another round, because the fault lies in the model and not in the edits. Keep the folder and report it.
   * - ``the analysis made up its own sources: PSM-007x``, ``supply pin ... covers no via of its net``, ``feeds no node of the analysis``
     - The analysis fed the net from points that the engine does not use. Move the named pin onto a via of its net.
   * - ``the analysis drew X A, the export Y A``, ``the analysis log gives N power reports, not two``
     - The analysis did not carry the export's currents. Check its log.
   * - ``pricing still drops groups after N plans``
     - Pricing did not settle. Raise ``ROUND_PRICE_ITERATIONS``.
   * - ``<net> gains load on a failing path at <corner>, and no group lies near it``
     - The extraction loaded a net that no edit lies near. Report it with the round's folder.
   * - ``held net <net> is not in the design``, ``N rerouted nets were not read back``
     - The reroute lost nets. Report it with the reroute's logs.
   * - ``<stage> reroute_route3 failed``, after ``pins without access``
     - The router found no access to some pins in three attempts. See the route logs.

Limits
======

The kit's SRAMs have no real power data. Their views give each memory a fixed energy on each clock edge and a fixed leakage whatever it does, so the drop near the memories is judged with those currents by the engine, the flow's analysis and signoff alike, and describes no real memory. On the test block the worst drop sits at a line-buffer macro.

The drop is static. Dynamic drop and current density are not judged.

The rounds plan on M5, M6 and M7. Edits keep a micron clear of the supply pin boxes, and every round checks through the analysis's own SPICE netlist that each source lies inside a pin box of its net.

The baseline is the owner's fixed-pitch script, judged as an owner signs a block off (setup and hold slack non-negative, no new router violation, no short, no open net). On the full-size test block the 0.675 um pitch passes and sets the baseline, which lies well below 80% of the start, so a run there plans to that baseline less the planning margin.

Pricing holds every path to the start's WNS exactly. Every net of a failing path is then held critical, and the next plan keeps clear of it within the extractor's reach: five routing levels over and under its wires and ten tracks beside them on their own layer. On the reduced block pricing settles in three passes; a round stops after twelve. Hold is not priced and is judged after the reroute. The nets file gives each net's worst slack over the three corners, not per corner, because the timer has no per-corner pin slack in Tcl.

The three corners share one extraction, because the kit ships one rules file.

A reroute gives the rerouted nets new M1 pin-access vias, which a frozen check of M1 in signoff counts as changes, so the frozen check leaves M1 out. Every reroute follows one pass rule (the router stops at zero violations, when the count has not fallen for two passes, or after 16), and router violations are judged by signoff's routing check against the start's, by identity.

An instance left unfixed may end above its own drop at the start, though never above the net's worst, because the planner lets instances rise a little to serve the hot spot in hand. The gain of each group in the change list is its estimated share of its batch's confirmed gain, and only the batch is confirmed on a converged solve.

The engine reproduces the flow's analysis, including its node merging, rather than the physical via positions. Where the analysis drops stripe segments beside off-centre vias on SRAM pins, the engine reads instances near the SRAMs' top edges up to 7% lower locally.

The deck-rule table does not check notch, minimum-run, MINSIZE, end-of-line keep-out or corner spacing rules. Each new V5 adds one V5.M6.AUX.2 deck marker, a rule that every stock V5 breaks.

One supply voltage serves every power net. The test block's workload simulates every threshold flavour with its RVT cell model.

At full size each run process holds about 1.7 GB for its index of shapes, and apply takes minutes for lists of many thousands of rows. ``doily plan`` and ``doily replay`` run on one thread unless ``--threads`` is given. ``--initial`` has no unit test.

The Known issues section of the README gives each of these with its figures, and the rest.
