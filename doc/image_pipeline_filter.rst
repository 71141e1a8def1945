======================================
Image pipeline with horizontal filter
======================================

This version of the image pipeline test block adds a horizontal three-tap filter after the 3 x 3 window filter and ahead of the threshold. It keeps the module name ``image_pipeline``, the ports, the three clocks and their periods, the line buffer macros and the register bus, and it is the netlist drop on which a change list made for the image pipeline is replayed. Its RTL is in ``tests/cases/image_pipeline_filter``. The new top and the stage module ``horizontal_filter`` are the only new sources, and every other file is taken unchanged from ``tests/cases/image_pipeline``.

Everything that this manual does not describe is as the manual Image pipeline test block states it, in particular its sections Ports, Configurations, Clocks and resets, Clock-domain crossings and Constraints.

Function
========

The window filter works as before and gives, for every pixel (r, c) and channel k, a value q_k(r, c). It is the window sum shifted right by ``shift`` and clamped to 0 to 2^PIXEL_BITS - 1, or the input pixel itself when ``filter_enable`` is 0 (Image pipeline test block, Function). The horizontal filter forms, from the pixel and the two to its left on the same line,

.. math::

   t = \mathrm{tap}_0 \cdot q_k(r, c-2) + \mathrm{tap}_1 \cdot q_k(r, c-1) + \mathrm{tap}_2 \cdot q_k(r, c)

where c counts pixels along the line (c = beat x LANES + lane). Pixels left of the first column of a line read as zero. The sum t is shifted right arithmetically by ``hshift`` and clamped to 0 to 2^PIXEL_BITS - 1, which gives h_k(r, c). The threshold then applies to h in place of q, exactly as in the image pipeline.

With ``hfilter_enable`` at 0 the stage passes q unchanged and ignores ``hshift`` and the taps. This is the reset state, so after a reset the block computes exactly what the image pipeline computes for the same input and settings, and only the latency differs.

Pipeline
========

The stage is one instance of ``horizontal_filter`` for all lanes and channels. It adds two register stages on ``proc_clk``. The first holds the beat's q values together with the two pixels to the left of lane 0, and the second holds the three-tap sums, one a lane and channel. Shift and clamp are in the path from the second stage to the threshold and the output register. A beat therefore leaves the block two ``proc_clk`` cycles later than in the image pipeline. The stage advances with the rest of the processing pipeline, so a stall at ``out_ready`` holds it too, and the block still sends exactly one beat out for every beat taken in, in order and with the same markers.

A beat begins a line when it carries the frame start, when the beat before it that entered the stage carried the line end, or when it is the first beat after a processing reset. At a line start the two pixels to the left of lane 0 read as zero. Otherwise they are the two pixels before it on the same line, which come from the previous beat (from the previous two beats when ``LANES`` is 1). Note that the frame start alone clears them after a sensor reset that cut a line short, because the stage then never saw that line's end.

The stage finds line starts from the markers alone, not from the line buffer's column. A line longer than ``LINE_WORDS`` beats, whose window values are already wrong (Image pipeline test block, Function), therefore does not restart the horizontal filter where the line buffer address wraps.

The stage adds no clock-domain crossing and no reset of its own. Its valid bits and its line position are cleared by the processing reset, and its pixel and sum registers have no reset. A sensor reset or a register reset alone leaves the stage as it is, so beats already past the FIFO finish and are sent.

Registers
=========

The registers 0x0 to 0xB are those of the image pipeline (Image pipeline test block, Registers). The stage adds two registers in the processing domain, reset by the processing reset like the others. A write takes effect from the cycle in which it reaches the processing domain. A beat that is in the pipeline when a write arrives can be computed with a mix of the old and new settings, so software changes them only while no beat is in the pipeline, after the output has drained.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - address
     - name
     - reset
     - fields
   * - 0xC
     - ``hfilter``
     - 0x0000
     - bit 0 ``hfilter_enable``, bits 6:4 ``hshift`` (0 to 7)
   * - 0xD
     - ``htaps``
     - 0x0000
     - bits 2:0 ``tap0``, bits 6:4 ``tap1``, bits 10:8 ``tap2``, each two's complement (-4 to 3)
   * - 0xE, 0xF
     - unused
     - 0x0000
     - read zero, a write changes nothing

Every bit of these registers that no field names reads zero. Unlike the window coefficients, the taps are read back exactly as written in their fields and are not sign-extended.

Parameters
==========

Both configurations of the image pipeline apply unchanged, and ``IMAGE_PIPELINE_REDUCED`` selects the reduced one as before. The new top adds the parameter ``HTAP_BITS``, the width of a tap, which is 3 at both sizes. The register fields are fixed at three bits, so the parameter must stay at 3.

Floorplan
=========

A netlist drop keeps the floorplan of the block that it replaces. The die (133.501 um square), the core (2.052, 2.16 to 131.49, 131.49 um), the twelve line buffer macros, the 246 signal pins, the rows, the stock grid, the bump array, the routing blockage and the dont-touch net are those of the image pipeline. They are given to the flow as figures and committed files, written once by ``make eco-floorplan-filter`` from the image pipeline's floorplan and placed databases (``flow/floorplan.mk``, ``flow/macro_placement.tcl``, ``flow/pin_placement.tcl``), and never recomputed from the cell count. The bumps, the blockage and the dont-touch net come from the image pipeline's own scripts, which derive them from the core alone.

The floorplan check (``check_floorplan.tcl``) applies the image pipeline's criteria and then describes the floorplan line by line (die, core, rows, macros with their orientation, every pin box, the supply shapes of each net and layer, the bumps, the obstructions and the dont-touch nets) and compares that description with ``flow/frozen_floorplan.txt``, the image pipeline's own. Any line that differs fails the check. A copy with one macro moved by 0.54 um and a copy with one VSS bump removed each fail it.

The stage adds about 15% to the cells (55,457 after synthesis against 48,306), so the fixed core is fuller: the check reads 66.8% utilization against the image pipeline's 62.0%. In the flow's final report the slow-corner setup WNS is +89.6 ps, 6.6% of the 1,360 ps period, with no TNS and no hold violation.

Verification
============

The testbench ``tb/image_pipeline_tb.sv`` of this case is the image pipeline's testbench with the horizontal stage and its two registers added to the reference model. The model keeps the window stage's clamped value of every pixel of the frame and applies the stage's formula to it, with zeros left of column 0, an arithmetic shift by ``hshift`` and the clamp, and only then the threshold. Every output beat is checked against the model. Sensor gaps, the drain before new settings, the checks in reset and the handling of broken frames are those of the image pipeline (Image pipeline test block, Verification). Unless a run sets its own stalls, ``out_ready`` is low in a random 10% of cycles.

After the first release, every run reads all sixteen addresses and compares them with their reset values. Each programming step writes the window filter, the threshold, ``htaps`` and ``hfilter`` and then reads back every register but ``status``. Across the runs the stage is enabled with every ``hshift`` from 0 to 7, with the fixed taps (1, 2, 1), (-1, 0, 1), (3, -4, 3), (3, 3, 3) and (1, -2, 3), and with random taps that always hold at least one negative tap. In two workload frames it is disabled with its shift and taps set. In the last workload frame the window filter, the threshold and the stage are all disabled, so that frame must match what the image pipeline computes with its filter off.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it does
   * - ``test=workload``
     - twelve frames. The first ten vary the window filter, the threshold and the stage, which is on in eight of them and off in two. The eleventh turns off the window filter and the threshold, and the twelfth the stage too. This run is the activity for power.
   * - ``test=sensor_reset``
     - a sensor reset in the third line of the second frame with the stage on, then two more frames
   * - ``test=proc_reset``
     - a processing reset at the same point, then reprogramming with the stage on and two more frames
   * - ``test=reg_reset``
     - a register reset while status reads are in flight during a frame with the stage on, a read of ``htaps`` in the first cycle after the release, then reprogramming and another frame
   * - ``test=sensor_reset_access``, ``test=proc_reset_access``
     - the reset arrives while a beat is offered, which is taken before the reset reaches the sensor side or stays offered into the first cycle after the release. The stage is on before the reset. The processing run also offers a write of ``htaps`` through the reset and enables the stage for its last frame.
   * - ``test=reg_reset_access``
     - a threshold write offered through the reset and into the first cycle after the release, then read back, with the stage on
   * - ``test=registers``
     - every ``hshift`` with ``hfilter_enable`` both ways and eight ``htaps`` patterns, each written with all unused bits set and read back. Then every other address (``0xE`` and ``0xF`` included) is written with random data and the stage's registers are written again, each step followed by a read-back of every register, and one frame is sent.
   * - ``test=stall``
     - eight frames with the stage on, in five parts with their own settings: ``out_ready`` low in 70% of cycles with the sensor at full rate, bursts of up to 40 stall cycles, ``out_ready`` toggling every cycle with the sensor at 25% and then at full rate, and no stalls at full rate
   * - ``test=sensor_reset_stage``, ``test=proc_reset_stage``, ``test=reg_reset_stage``
     - the reset of one domain alone in the middle of a line of the second frame, taken while the output is stalled and the stage holds beats (bursts of up to 20 stall cycles, sensor at full rate). After the sensor reset the next frame must start from zeros in the stage. After the processing reset the stage is reprogrammed. After the register reset every register is read back from the first cycle after the release, and the stage keeps its settings. Two more frames follow.

``make smoke-filter`` runs all twelve at full size. The testbench also builds at the reduced size, but the case has no reduced design description, so no reduced run is part of the flow.
