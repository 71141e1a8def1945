Interfaces
==========

The grid layer and the engine exchange files only. Every file is tab-separated text in UTF-8 with one record a line. The first line names the format and its version and gives the database units per micron, for example::

    doily-grid	1	dbu	1000

Every later line starts with a record keyword. Fields are separated by exactly one tab, names are taken verbatim from the database (they contain no tab or space), coordinates and lengths are integers in database units, and real numbers are written with up to nine significant digits. A line with an unknown keyword, a wrong field count or a field that does not parse is an error, never skipped. Every output file is written under a temporary name in its folder and renamed when complete.

Export files
------------

The grid layer writes six files into one folder.

tech
~~~~

============================================================================================================= ================================================================================================================================
record                                                                                                        meaning
============================================================================================================= ================================================================================================================================
``manufacturing_grid <step>``                                                                                 manufacturing grid
``tech_inputs <sha256>``                                                                                      technology inputs digest (see below)
``routing <layer> <level> <H|V> <pitch> <offset> <width> <min_width> <max_width> <spacing> <ohm_per_square>`` routing layer, preferred direction, default track pitch and offset, widths, minimum spacing, sheet resistance
``width_table <layer> <width> ...``                                                                           widths allowed on the layer, ascending; absent when any width on the manufacturing grid is allowed
``spacing_table <layer> <width> <parallel_run> <spacing>``                                                    one entry of the parallel-run-length spacing table
``eol <layer> <space> <eol_width> <within>``                                                                  end-of-line spacing
``cut <layer> <level> <below> <above> <cut_width> <cut_length> <spacing> <ohm_per_cut>``                      cut layer between two routing layers, default cut size, cut spacing, resistance of one cut
``cut_class <cut_layer> <class> <width> <length> <cuts>``                                                     cut class of the technology LEF; a cut shape of this size counts as ``cuts`` cuts
``enclosure <cut_layer> <class> <below|above> <end> <side>``                                                  metal overhang beyond a cut of the class, along its long axis (end) and across it (side); class ``-`` for a rule that names none
``via <name> <below> <cut_layer> <above> <bx1> <by1> <bx2> <by2> <ax1> <ay1> <ax2> <ay2>``                    fixed via definition with its landing boxes relative to its origin
``via_cut <name> <x1> <y1> <x2> <y2>``                                                                        one cut box of a fixed via, relative to its origin
============================================================================================================= ================================================================================================================================

A cut shape belongs to the class whose width and length equal its short and long sides. A cut that matches no class counts as one cut. The technology digest is the SHA-256 of the tech file as written.

The technology inputs digest is the SHA-256 of a text made of the technology LEF that the database holds, as ``odb::write_tech_lef`` writes it, followed by one line ``resistance <layer> <value>``, tab-separated and ended by a newline, for every ``routing`` record and then every ``cut`` record, in the tech file's order, with the value of that record. It depends on the technology alone and not on the block or on the other records of the tech file. The grid layer writes the record once, after ``manufacturing_grid``. The engine reads an export without it, which then has no technology inputs digest.

grid
~~~~

====================================================================================================================================================== ================================================================================================================
record                                                                                                                                                 meaning
====================================================================================================================================================== ================================================================================================================
``block <name>``                                                                                                                                       block name
``die <x1> <y1> <x2> <y2>``                                                                                                                            die area
``supply <net> <POWER|GROUND> <volts>``                                                                                                                supply net and its nominal voltage
``wire <net> <layer> <x1> <y1> <x2> <y2> <kind>``                                                                                                      supply wire box; kind is the database's shape type (STRIPE, FOLLOWPIN, RING, COREWIRE, BLOCKWIRE, DRCFILL, NONE)
``via <net> <name> <cut_layer> <x> <y> <rows> <columns> <x_pitch> <y_pitch> <cut_width> <cut_height> <bx1> <by1> <bx2> <by2> <ax1> <ay1> <ax2> <ay2>`` supply via whose cut array is centred on (x, y) and absolute landing boxes below and above
``pin <net> <layer> <x1> <y1> <x2> <y2>``                                                                                                              supply pin box of the block
``macro_pin <instance> <net> <layer> <x1> <y1> <x2> <y2>``                                                                                             supply pin box of a macro
====================================================================================================================================================== ================================================================================================================

A via stack is written as one ``via`` record for each cut layer.

loads
~~~~~

======================================================================= ===================================================================
record                                                                  meaning
======================================================================= ===================================================================
``corner <name> <volts>``                                               corner of the currents
``annotation <annotated_pins> <total_pins>``                            pins whose activity came from the workload simulation
``instance <name> <master> <x1> <y1> <x2> <y2> <amperes> <cell|macro>`` placed instance with its bounding box and its current at the corner
``instance_pin <name> <net> <layer> <x1> <y1> <x2> <y2>``               supply pin box of the instance, absolute
======================================================================= ===================================================================

The current of an instance is drawn from the power net and returned to the ground net.

shapes
~~~~~~

Every other shape on the layers that an edit can touch, each as a box on one layer (a via gives one box on each of its three layers).

====================================================== ==================================================================================
record                                                 meaning
====================================================== ==================================================================================
``wire <net> <layer> <x1> <y1> <x2> <y2> <flags>``     signal wire or via shape
``pin <owner> <layer> <x1> <y1> <x2> <y2> <flags>``    block or instance signal pin shape; owner is the net, ``-`` for an unconnected pin
``obstruction <instance> <layer> <x1> <y1> <x2> <y2>`` obstruction of any instance's master
``blockage <layer> <x1> <y1> <x2> <y2>``               routing blockage
====================================================== ==================================================================================

Flags are ``-`` or a comma-separated list of ``dont_touch`` and ``clock``. The start digest is the SHA-256 of the grid file followed by the shapes file, each as written. The shapes file depends on the exported layers and the grid file on the supply voltage, so a digest is comparable only between exports with the same layer list and voltage.

nets
~~~~

======================================================== ========================================================================================================================
record                                                   meaning
======================================================== ========================================================================================================================
``clock <name> <period_ns>``                             clock of the constraints
``wns <setup|hold> <corner> <ns>``                       worst slack of the block
``net <name> <setup_ns> <hold_ns> <clock> <dont_touch>`` signal net, worst setup slack and worst hold slack over the exported corners (``inf`` where unconstrained), flags 0 or 1
======================================================== ========================================================================================================================

tracks
~~~~~~

=============================================== ==============================================================
record                                          meaning
=============================================== ==============================================================
``track <layer> <X|Y> <origin> <count> <step>`` track grid; X tracks are vertical lines at x = origin + k step
=============================================== ==============================================================

Change list
-----------

================================================================================================================================================================================= ================================
record                                                                                                                                                                            meaning
================================================================================================================================================================================= ================================
``tool doily <version>``                                                                                                                                                          writer
``block <name>``                                                                                                                                                                  block of the export
``tech <sha256>``                                                                                                                                                                 technology digest
``tech_inputs <sha256>``                                                                                                                                                          technology inputs digest
``start <sha256>``                                                                                                                                                                start digest
``target <net> <millivolts>``                                                                                                                                                     target level of each supply net
``strap <id> <group> <net> <layer> <x1> <y1> <x2> <y2> <hot_spot> <gain_mv>``                                                                                                     strap box
``via <id> <group> <net> <cut_layer> <x> <y> <rows> <columns> <x_pitch> <y_pitch> <cut_width> <cut_height> <bx1> <by1> <bx2> <by2> <ax1> <ay1> <ax2> <ay2> <hot_spot> <gain_mv>`` via, fields as in the grid file
``end <rows> <sha256>``                                                                                                                                                           row count and digest of the rows
================================================================================================================================================================================= ================================

The identifiers are unique positive integers. The group ties a strap to the vias and stacks that join it. Planning and pricing keep or drop a group whole, and replay may trim it (see Replay). The row digest is the SHA-256 of the ``strap`` and ``via`` lines, in file order, each followed by a newline. The hot spot is the instance whose drop the group was chosen for, and the gain is the group's share of the drop reduction there that the converged solve of its batch confirmed (see Choosing and keeping). In a list that replay writes, they are those of the new block (see Replay).

A list carries the ``tech_inputs`` record where its export has a technology inputs digest. Lists written by release 1.0, and lists of an export without the digest, have none.

The change list's first line is ``doily-changes 1 dbu N``. A banned list, given to the planner after timing pricing, may start with the line ``doily-banned 1 dbu N`` and holds one line ``banned <group>`` for each edit group that pricing dropped. The group numbers refer to the list that pricing read, which the planner takes from ``--previous FILE``.

A critical list, given to the planner with ``--critical FILE``, may start with the line ``doily-critical 1 dbu N`` and holds one line ``critical <net>`` for each signal net that the plan must hold critical whatever its slack. A name that is not a ``net`` record of the nets file (a supply net, for example) is bad input, as is any other record.

Engine results
--------------

================ ======================================================================================================================================================
file             records
================ ======================================================================================================================================================
summary.tsv      ``worst <net> <millivolts> <instance> <x> <y>``, ``solve <net> <iterations> <relative_residual>``, ``balance <net> <load_A> <pad_A> <relative_error>``
drop_before.tsv  ``instance <name> <net> <x> <y> <millivolts>`` for every instance and net
drop_after.tsv   the same after the kept edits
tiles_before.tsv ``tile <net> <column> <row> <x1> <y1> <x2> <y2> <millivolts>``, worst drop in each 2 um tile
tiles_after.tsv  the same after the kept edits
unfixed.tsv      ``hot_spot <instance> <net> <x> <y> <before_mv> <after_mv> <no_free_track|blockage|critical_route>``
changes.tsv      the change list
edits.log        one line for each kept edit group, with its gain and its distance from its hot spot and from the nearest supply pin
replay.tsv       the replay report, written by ``doily replay`` only (see Replay report)
================ ======================================================================================================================================================

A line of edits.log is ``group <group> <net> <layer> <width_um> <length_um> <vias> <gain_mv> <hot_spot> <um_to_hot_spot> <um_to_nearest_pin>`` for a kept group, or ``dropped <id> group <group>: <reason>`` for an initial or replayed row that was dropped. In the edits.log of ``doily replay`` the reason is the text of the row's line in ``replay.tsv``, which gives its keyword as well.

Every result file has the first line of the export files, with its own format name (``doily-summary``, ``doily-drop``, ``doily-tiles``, ``doily-unfixed``, ``doily-replay``). Pictures of the drop maps are PNG files named ``drop_before_<net>.png`` and ``drop_after_<net>.png``.

Replay report
~~~~~~~~~~~~~

``replay.tsv`` holds a line for each group of the old list, in list order, and then a line for each row, in file order. The reason keywords and the outcomes are those of the specification's Replay section.

================================================================================================ =====================================================================
record                                                                                           meaning
================================================================================================ =====================================================================
``group <group> <net> <layer> <outcome> <reason> <rows> <kept_rows> <hot_spot> <gain_mv>``       a group of the old list
``row <id> <group> <outcome> <reason> <text>``                                                   a row of the old list
================================================================================================ =====================================================================

The outcome is ``kept``, ``trimmed`` or ``dropped``. A group's layer is that of its strap, or ``-`` where it has none. Its reason is the keyword for which it was dropped, and ``-`` for a group that was kept or trimmed. The two counts are its rows in the old list and in the kept list. The hot spot and gain are those that the kept list carries for the group, and ``-`` and 0 for a dropped group.

A row's reason is ``-`` for a kept row, ``cut_back`` for a trimmed row (a strap that was cut back) and the keyword for a dropped one. The text is the last field and may contain spaces. It gives the detail of the reason, the new box ``<x1> <y1> <x2> <y2>`` of a trimmed strap, and ``-`` for a kept row.

After a replay, ``summary.tsv`` gives in its ``worst`` records the drop after the replay alone, and holds these records after the ``balance`` records:

================================================ =============================================================================================================================================================
record                                           meaning
================================================ =============================================================================================================================================================
``replay_groups <kept> <trimmed> <dropped>``     groups of the old list by outcome
``replay_rows <kept> <trimmed> <dropped>``       rows of the old list by outcome
``replay_reason <reason> <groups> <rows>``       one line for each reason keyword, in the order of the specification's table and zeros included, with the groups dropped and the rows removed for that reason
================================================ =============================================================================================================================================================

Deck rules
----------

The deck rules that the technology LEF lacks are given to the engine in a file whose first line is ``doily-rules 1 dbu N``. Lengths are in the units of that line and areas in their square, and each value must convert exactly to the export's database units. Every record names the deck rule that it stands for.

================================================================================= ===================================================================================
record                                                                            meaning
================================================================================= ===================================================================================
``min_width <layer> <value> <rule>``                                              width across the layer's direction
``max_width <layer> <value> <rule>``                                              largest width
``width_multiple <layer> <step> <limit> <rule>``                                  widths that are multiples of step, up to limit, are barred
``min_length <layer> <value> <rule>``                                             length along the layer
``min_area <layer> <value> <rule>``                                               area of a standalone pad
``space <layer> <side|end|any> <value> <shortest_edge> <longest_edge> <rule>``     facing edges whose lengths both lie in the range (0 for no upper bound)
``corner_space <layer> <value> <rule>``                                           diagonal spacing, Euclidean
``tip_space <layer> <space> <reach> <rule>``                                      line ends on neighbouring tracks
``run_length <layer> <space> <length> <rule>``                                    sides closer than space may run side by side only for length or more
``cut_space <cut_layer> <aligned|corner|any> <value> <rule>``                     spacing between cuts
``enclosure <cut_layer> <metal> <value> <opposite|one> <rule>``                   metal enclosure of a cut on two opposite sides or on one
``cut_width <cut_layer> <metal> <rule>``                                          the cut spans the metal's width
``cut_inside <cut_layer> <rule>``                                                 the cut lies inside both metals
================================================================================= ===================================================================================

Engine commands
---------------

====================================================== ===========================================================================================================================================================================
command                                                action
====================================================== ===========================================================================================================================================================================
``doily --version``                                    prints ``doily 1.0``, the release that change lists name in their ``tool`` record
``doily check --export DIR``                           reads and checks the export, connectivity and load balance of a solve
``doily solve --export DIR --out DIR``                 solves both nets and writes the summary, the drop maps and their pictures
``doily plan --export DIR --out DIR [options]``        solves, plans edits, and writes every result file
``doily replay --export DIR --changes FILE --out DIR`` takes a list to a changed export: checks its block and technology, trims each group to what passes the edit check, judges the rest by the keep rule on converged solves, and writes the kept list, the replay report and every result file but ``unfixed.tsv`` (see Replay)
``doily verify --export DIR --changes FILE``           checks a list's header and trailer against an export, and with ``--rules FILE`` every group by the edit check
``doily digest --export DIR``                          prints the technology and start digests, each on a line of its own (``tech <sha256>``, ``start <sha256>``), and ``tech_inputs <sha256>`` where the export has a technology inputs digest
``doily network --export DIR --out DIR``               solves both nets and writes each net's resistor network as a SPICE deck (see below)
``doily tracks --export DIR --out FILE [options]``     measures the free track length of each layer and supply net (see Free track length of the start) and writes the free track report
====================================================== ===========================================================================================================================================================================

The options of ``plan`` are ``--policy greedy|baseline``, ``--pitch UM`` (baseline), ``--layers M5,M6,M7``, ``--baseline NET=MV,...``, ``--banned FILE``, ``--previous FILE`` (the list that the banned groups belong to, by default ``changes.tsv`` in the output folder), ``--initial FILE`` (rows of a replayed list taken as already kept), ``--rules FILE`` (deck rules, none checked without it), ``--setup-margin NS``, ``--hold-margin NS``, ``--planning-margin MV``, ``--critical FILE`` (a critical list), ``--critical-levels N`` and ``--critical-tracks N`` (the reach of the critical list's keep-out, 5 levels and 10 tracks by default, see Critical nets) and ``--threads N`` (four threads where neither it nor OMP_NUM_THREADS is given). ``replay`` takes ``--rules``, ``--layers``, the three margins, ``--critical``, ``--critical-levels``, ``--critical-tracks`` and ``--threads`` as ``plan`` does, and ``--origin DIR``, an export of the database that a list without a technology inputs digest was made on (see Replay). It checks every group of the list, whatever its layer, and takes the planning margin for the targets of the kept list. After ``plan`` and ``replay``, summary.tsv gives the state after the kept edits.

``verify`` with ``--rules FILE`` reads the whole export and checks every group of the list, in the order of its group numbers, against the export and the groups before it, with the layout rules of ``plan`` and no keep-out of critical nets. It prints each group that fails with its rows and reason, checks the rest as well, and then ends with exit 2. Every group that fails stays in place for the groups after it, as the plan laid them.

``plan`` prints a line to its standard output for each batch that it solves. A batch of the bulk stage gives ``net <net> tile <column>,<row> level <level>: <before> to <after> mV against <target>, <groups> groups kept, <seconds> s``, with ``not kept`` for a batch that fails, and with ``low half`` or ``high half`` after the level for a half of a tile. The drops are the tile's worst before and after the batch's solve, to 0.1 uV, and the column and row count tiles from the die's lower left corner.

The deck of ``network`` is ``<net>.sp`` in the output folder. It holds the model that the solve used, before the source nodes are eliminated and the near-ideal links joined, and names each node as the flow's analysis names it in its own netlist (``write_pg_spice``), ``Node_<layer>_<x>_<y>`` in database units, so that the two netlists can be compared node by node. The own node of an instance with several pin boxes is ``Instance_<x>_<y>``. Resistors are in ohms, each source node has a voltage source at the net's voltage, and each load is a current source at the node or nodes that carry it, drawn from the power net and returned to the ground net. A comment line before ``.op`` gives the engine's worst drop.

The options of ``tracks`` are ``--rules FILE`` (deck rules, none checked without it), ``--layers`` (M5,M6,M7 by default), ``--near UM`` (the distance of the near columns, 10 by default, from 0 to 1,000,000), ``--setup-margin NS``, ``--hold-margin NS`` and ``--critical FILE`` (which choose the critical nets of the timing columns, as for ``plan``, with margins of 0 by default), ``--critical-levels N`` and ``--critical-tracks N`` (as for ``plan``) and ``--threads N`` (four where neither it nor OMP_NUM_THREADS is given). It reads and checks the whole export like the other commands but solves nothing, so it ends with exit 0, 1 or 2. A layer of ``--layers`` that the export does not hold is bad input (exit 2), never a zero. That is a layer that the tech file does not give as a routing layer, or on which neither the grid file nor the shapes file has a shape, since the export files name no layer list and an export leaves out the shapes of the layers it was not asked for. A layer with no allowed strap width or no track inside the die is bad input as well. The free track report is written to FILE by rename. Its first line is ``doily-free-tracks 1 dbu N``, and its lengths are in um with three decimals.

============================================================================ ========================================================================================================================================================================
record                                                                       meaning
============================================================================ ========================================================================================================================================================================
``near <um>``                                                                distance of the near columns
``layer <layer> <H|V> <tracks> <width_um> <track_um>``                       one line for each layer of ``--layers``, in that order, with its direction, its tracks inside the die, the strap width, and the tracks times the die's extent along them
``free <layer> <net> <free_um> <near_um> <free_timing_um> <near_timing_um>`` one line for each supply net of the grid file, in its order, after the layer's line
``union <layer> <free_um> <near_um> <free_timing_um> <near_timing_um>``      the same lengths over all supply nets together, after the layer's nets
============================================================================ ========================================================================================================================================================================

``free_um`` is the free length under the layout rules and ``near_um`` its part within the near distance of a supply pin box of the net. ``free_timing_um`` and ``near_timing_um`` are the same with the keep-out beside critical and clock nets and the crossing rule of the critical list (see Critical nets) applied as well.

==== =================================================================================
exit meaning
==== =================================================================================
0    done
1    usage error
2    bad input: unreadable file, format error, a digest or trailer that does not match
3    a connected part of a supply net has no supply pin
4    the solve did not converge or the supply-pin currents do not balance the load
==== =================================================================================

Grid layer commands
-------------------

The grid layer is sourced into an openroad session (``source grid/doily.tcl``).

================================================================================================================================== ==============================================================================================================================================================================================================
command                                                                                                                            action
================================================================================================================================== ==============================================================================================================================================================================================================
``doily::load_design -db ODB -sdc SDC -spef {slow F typical F fast F} -liberty {slow L typical L fast L} [-rc FILE] [-voltage V]`` reads the database, the three corners' Liberty and SPEF and the SDC, propagates the clocks and sets a 5% derate, early and late
``doily::export -dir DIR [-layers LIST] -vcd FILE -scope SCOPE``                                                                   writes the six export files; stops unless 95% of pins are annotated, every placed instance with Liberty has a current, every grid layer has a resistance and every supply pin box covers a node of its own net
``doily::apply -changes FILE -output ODB [-layers LIST] [-voltage V]``                                                             checks the list against the loaded database (block, technology digest, start digest, trailer, layers, nets, die) and writes the edited database to ODB by rename; on any error no file is written
``doily::digest [-layers LIST] [-voltage V]``                                                                                      returns the technology and start digests of the loaded database
``doily::marked_nets -changes FILE``                                                                                               returns the signal nets whose wires overlap a shape of the list or lie within the layer's largest spacing of one
================================================================================================================================== ==============================================================================================================================================================================================================

``doily::apply`` reads the ``tech_inputs`` record of a list and checks only its form, since the technology digest covers the tech file that holds the export's own record.

The nets file gives each net's worst slack over the loaded corners, because the timer has no per-corner pin slack in Tcl. Physical-only cells with no Liberty (taps, fill, decaps) are written with zero current, and the export says how many.

Electrical files
----------------

The flow's own files on the electrical limits are tab-separated with a header line that names their columns. Values are in ns for slew, fF for capacitance and loads for fanout, with six significant digits, and the limits are those that the timer applies to the pin. A net is ``-`` for a pin on no net.

====================================== ===================================================================================================================================
file                                   columns
====================================== ===================================================================================================================================
``timing_<corner>.electrical``         ``kind pin net value limit status``: every pin over its limit (``over``) or within ``ROUND_ELECTRICAL_MARGIN`` of it (``near``), kind ``slew``, ``capacitance`` or ``fanout``
``price_<corner>.electrical``          ``kind pin net start value limit groups``: every pin of a loaded net that pricing fails, its start value or ``-``, and the groups that it drops, comma-separated
``electrical.tsv``                     ``corner kind pin net start value limit band verdict``: every pin over its limit in a judged result or at the start, verdict ``new``, ``worse``, ``held`` or ``cleared``
``pins.tsv``                           ``item pin value start verdict``: in a signoff working folder, every pin over its limit in a failing item of signoff's electrical check, verdict ``start`` or ``new``
====================================== ===================================================================================================================================

``timing_<corner>.tsv`` gives ``<kind>_violators`` and ``<kind>_checked`` for each kind, the pins over the limit and the pins that the timer checks against one. A noise band file gives ``band <kind>_pin <corner> <spread>`` and ``band <kind>_pins <corner> <count>`` for each kind and timed corner. The summary of each part of a noise band gives ``start measured_in - <folder>``, the start's folder, whose electrical files the band's collect step reads. The generated ``signoff/pending`` of a working folder gives a row ``<name>:electrical:<item> <reason>`` for each item whose pins all failed at the start, after the committed lines that it keeps.

Layout deck files
-----------------

The deck's steps (``flow/deck.py``, ``flow/deck_pins.tcl``) write these files into a step's folder. The pin and net files start with a line of the usual form (``doily-deck-pins 1 dbu N``, ``doily-deck-nets 1 dbu N``) and give coordinates in the database's units.

================================================================ ======================================================================================================
record                                                           meaning
================================================================ ======================================================================================================
``pin <instance> <master> <pin> <layer> <x1> <y1> <x2> <y2>``    one shape of a pin of a placed macro instance, every pin and supply pin, as placed (``pins.tsv``)
``shape <net> <layer> <x1> <y1> <x2> <y2>``                      one wire, via or cut box of a rerouted net (``start_nets.tsv``, ``result_nets.tsv``)
================================================================ ======================================================================================================

A marker file holds no first line and one marker a row, in the row form of the routing check's ``violations.tsv``: ``<layer> <rule> (<x1>, <y1>) - (<x2>, <y2>) <sources>``, with the box in um as the deck reports it, to 0.25 nm. The layer is the rule's layer, or for a cut layer V1 to V9 the metal below it, so that the round finds the edits within reach of the marker on its landing metals. The sources are ``-``. The file lists each marker once, sorted.

========================= ==============================================================================================================================================================================================================================================================================
file                      contents
========================= ==============================================================================================================================================================================================================================================================================
``markers.tsv``           the markers of one run that are kept
``discarded.tsv``         the markers of one run that lie inside a black-box pin on the pin's own layer
``rules.tsv``             ``rule markers``, after a header line, for every rule that the run's copy of the deck records, zeros included
``summary.tsv`` (run)     ``gds``, ``database``, ``deck``, ``threads``, ``rules``, ``markers_reported``, ``markers_joined``, ``markers``, ``discarded_on_pins``, ``pin_shapes_drawn``, ``black_boxes``, ``wall_s``, ``cpu_s``
``windows.tsv``           ``window<n> (<x1>, <y1>) - (<x2>, <y2>)``, one window of a round a row, in um
``summary.tsv`` (windows) ``windows``, ``window_um2``, ``die_um2``, ``changed_shapes``, ``rerouted_shapes``
``new.tsv``               every new marker of a comparison: the marker row, then its class and ``fails`` or ``counted``; the sources give ``class:<class>``, ``edit:strap:<id>`` or ``edit:via:<id>`` for each change-list row that it touches, and ``net:<net>`` for each rerouted net
``failing.tsv``           the rows of ``new.tsv`` whose class fails, in the marker row form with those sources
``counts.tsv``            ``rule stock before after new`` and one column a class, after a header line, for every rule with a marker at either side
``summary.tsv`` (compare) ``before``, ``after``, ``outside_windows_before``, ``outside_windows_after`` (markers of the cuts' rims, which are not compared), ``new``, ``new_<class>`` for each class, ``rerouted_own_before``, ``rerouted_own_after``, ``failing`` and ``verdict`` (``pass`` or ``fail``)
========================= ==============================================================================================================================================================================================================================================================================

``deck.py compare`` exits 0 when no new marker fails, 1 when one does and 2 when the comparison could not run (a file that does not parse, a change list whose last line does not match its rows, signoff's stock class that cannot be read). ``deck.py run`` and ``deck.py windows`` exit 2 on any failure.
