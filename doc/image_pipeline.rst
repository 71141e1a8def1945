=============================
Image pipeline test block
=============================

The image pipeline is the test block on which doily-pdn is tuned and judged. It takes a stream of multi-channel pixels from a sensor, filters it with a programmable 3 x 3 window and sends the result on. Its line buffers are SRAM macros, and it has three clocks (sensor input, processing and register bus), each with its own reset. The RTL, testbench, constraints and flow settings are in ``tests/cases/image_pipeline``.

Function
========

The sensor delivers one beat a transfer. A beat holds ``LANES`` adjacent pixels of one line, each of ``CHANNELS`` channels of ``PIXEL_BITS`` bits, with lane 0 leftmost and channel 0 in the low bits of each pixel. Lane l, channel k of a beat starts at bit (l x CHANNELS + k) x PIXEL_BITS of ``pix_data`` and ``out_data``, so lane 0 is in the low bits. The first beat of a frame carries ``pix_frame_start`` and the last beat of each line carries ``pix_line_end``. Every line of a frame must have the same number of beats, at most ``LINE_WORDS``.

From the first frame start on, the block sends exactly one beat out for every beat taken in, in order and with the same markers. Beats taken before the first frame start after a reset are dropped. Output pixel (r, c) of channel k is computed from the window whose bottom-right corner is input pixel (r, c):

.. math::

   s = \sum_{i=0}^{2} \sum_{j=0}^{2} \mathrm{coef}_{3i+j} \cdot p_k(r-2+i,\ c-2+j)

Pixels above the first line of the frame or left of the first column of a line read as zero. The sum is shifted right arithmetically by ``shift`` and clamped to 0 to 2^PIXEL_BITS - 1. With the threshold enabled, the clamped value becomes all ones if it is at least ``threshold`` and zero otherwise. With the filter disabled, the output is the input pixel (r, c) itself, still subject to the threshold. Settings take effect from the cycle in which the register write reaches the processing domain. A beat that is in the pipeline when a write arrives can be computed with a mix of the old and new settings, so software changes them only while no beat is in the pipeline, after the output has drained.

A line longer than ``LINE_WORDS`` beats wraps in the line buffers, so with the window filter on, its pixels from beat ``LINE_WORDS`` on (counting from 0) and those of the lines below it are wrong. The block then sets ``line_overflow`` in the status register.

Configurations
==============

One RTL serves both sizes. The package ``image_pipeline_config`` gives the full size by default and the reduced size when ``IMAGE_PIPELINE_REDUCED`` is defined, in synthesis (``VERILOG_DEFINES``) and in simulation (``defines`` in ``design_reduced.json``). The testbench reads the same package, so it always matches the design it drives.

.. list-table::
   :header-rows: 1

   * - parameter
     - full size
     - reduced
   * - ``LANES``
     - 6
     - 1
   * - ``CHANNELS``
     - 2
     - 1
   * - ``PIXEL_BITS``
     - 8
     - 8
   * - ``COEF_BITS``
     - 7
     - 4
   * - ``LINE_WORDS``, line buffer macro
     - 256, fakeram7_256x32
     - 64, fakeram7_64x21
   * - macros (two banks of ``LANES``)
     - 12
     - 2
   * - ``FIFO_DEPTH`` (beats)
     - 8
     - 4
   * - cells after synthesis
     - 48,306
     - 3,678

Each lane has one macro in each of two banks. A macro word holds one pixel, so the full size uses 16 of the 32 bits of a word and the reduced size 8 of 21. The size comes from the multipliers: each lane and channel has nine, and the full size has 108 of 8 by 7 bits.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 14 44

   * - port
     - dir
     - width
     - clock
     - function
   * - ``sensor_clk``
     - in
     - 1
     -
     - sensor input clock
   * - ``sensor_rst_n``
     - in
     - 1
     - async
     - sensor domain reset, active low
   * - ``pix_valid``
     - in
     - 1
     - sensor_clk
     - a beat is offered
   * - ``pix_ready``
     - out
     - 1
     - sensor_clk
     - the beat is taken at this edge if ``pix_valid`` is high
   * - ``pix_data``
     - in
     - LANES x CHANNELS x PIXEL_BITS
     - sensor_clk
     - the pixels of the beat
   * - ``pix_frame_start``
     - in
     - 1
     - sensor_clk
     - first beat of a frame
   * - ``pix_line_end``
     - in
     - 1
     - sensor_clk
     - last beat of a line
   * - ``proc_clk``
     - in
     - 1
     -
     - processing clock
   * - ``proc_rst_n``
     - in
     - 1
     - async
     - processing domain reset, active low
   * - ``out_valid``
     - out
     - 1
     - proc_clk
     - an output beat is offered
   * - ``out_ready``
     - in
     - 1
     - proc_clk
     - the output beat is taken at this edge if ``out_valid`` is high
   * - ``out_data``
     - out
     - LANES x CHANNELS x PIXEL_BITS
     - proc_clk
     - the filtered pixels, packed as ``pix_data``
   * - ``out_frame_start``, ``out_line_end``
     - out
     - 1 each
     - proc_clk
     - markers of the output beat
   * - ``reg_clk``
     - in
     - 1
     -
     - register bus clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register bus reset, active low
   * - ``reg_valid``
     - in
     - 1
     - reg_clk
     - an access is offered
   * - ``reg_ready``
     - out
     - 1
     - reg_clk
     - the access is taken at this edge if ``reg_valid`` is high
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - the access is a write
   * - ``reg_addr``
     - in
     - 4
     - reg_clk
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - reg_clk
     - write data
   * - ``reg_resp_valid``
     - out
     - 1
     - reg_clk
     - one-cycle pulse when an access is complete
   * - ``reg_rdata``
     - out
     - 16
     - reg_clk
     - the register's value, valid with ``reg_resp_valid`` (for a write, the value before it)

Each interface has a valid and ready handshake, and a transfer happens at a rising edge where both are high. ``reg_ready`` stays low from the access until its response, so the register port has one access in flight.

Registers
=========

The registers live in the processing domain. Every access, read or write, crosses to it through the register handshake and returns with its response. An access to an unused address reads zero and writes nothing. In ``control``, ``threshold`` and ``status``, bits that no field names read zero, and a write to them changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - address
     - name
     - reset
     - fields
   * - 0x0
     - ``control``
     - 0x0000
     - bit 0 ``filter_enable``, bit 1 ``threshold_enable``, bits 7:4 ``shift``
   * - 0x1
     - ``threshold``
     - 0x0000
     - bits PIXEL_BITS-1:0 ``threshold``
   * - 0x2
     - ``status``
     - 0x0000
     - bit 0 ``line_overflow`` (cleared by any write to status), bits 15:8 ``frame_count``, the frame starts taken by the processing side, modulo 256 (read only)
   * - 0x3 to 0xB
     - ``coef0`` to ``coef8``
     - 0x0000
     - bits COEF_BITS-1:0, two's complement, read back sign-extended to 16 bits

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``proc_clk``
     - 1360 ps
     - FIFO read side, line buffers, window, filter, output, registers
   * - ``sensor_clk``
     - 1250 ps
     - FIFO write side
   * - ``reg_clk``
     - 2500 ps
     - register port side of the handshake

The three clocks are unrelated. A reset can be asserted at any time and for any length. In every domain that it clears, a reset synchronizer catches it at once in four capture stages and hands both the assertion and the release to the logic through two alignment stages, so a reset changes no register or macro input inside a clock cycle. The logic sees the reset from the third clock edge after it is asserted (the fourth where the first alignment stage goes metastable), stays in reset for at least four cycles, and leaves it at the sixth edge after the release. Every reset in the logic is synchronous. Logic that holds data (FIFO storage, line buffer read-back, window and sums) has no reset, and every valid, pointer, counter and register has one.

The sensor side and the register bus side are also cleared by the processing reset. Because the two sides of a crossing enter and leave reset at different times, each side of the FIFO and the bus side of the register handshake tell the other side of their reset with a flag (Clock-domain crossings).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - effect
   * - ``sensor_rst_n``
     - Empties the FIFO (both pointers) and clears the stream position, so the beats in the FIFO are lost. Beats already past the FIFO finish and are sent. After the release, the processing side drops beats until the next ``pix_frame_start``. The pipeline and the registers keep their state.
   * - ``proc_rst_n``
     - Clears the pipeline, the output port, the registers (to the reset values above), the FIFO and both sides of the register handshake. An access still in flight when the reset reaches the register bus side gets no response. After the release, beats are dropped until the next ``pix_frame_start``.
   * - ``reg_rst_n``
     - Clears both sides of the register handshake. An access still in flight when the reset reaches the register bus side gets no response, and a write in flight either takes effect whole or not at all. The registers and the pixel stream are not touched.

No port takes a transfer while the logic behind it is in reset. ``pix_ready`` and ``reg_ready`` go low when a reset that clears their side reaches it, and a transfer before that completes normally. ``pix_ready`` stays low until the sensor side has left reset and no longer sees the FIFO read side's flag, and ``reg_ready`` until the register bus side has left reset and both toggles of the handshake agree. ``out_valid``, a register, is low from the edge after the processing reset reaches the logic. A transfer offered in the first cycle after a release waits for ready and then completes normally.

Clock-domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - crossing
     - scheme
     - bound (ps)
     - reason for the bound
   * - FIFO write pointer to the processing side
     - Gray code, three-stage synchronizer
     - 1250
     - one bit changes a write, and the bits must reach the synchronizer within the writer's period, so the bound is the shorter period
   * - FIFO read pointer to the sensor side
     - Gray code, three-stage synchronizer
     - 1250
     - as the write pointer
   * - FIFO words to the read side
     - qualified by the synchronized write pointer
     - 1360
     - a word is written at least one processing period before its pointer leaves the synchronizer
   * - register request and acknowledge toggles
     - three-stage synchronizer to the processing side, two-stage to the register bus side
     - 1360
     - single bits, kept within one period of either receiving clock
   * - sensor side's reset and the FIFO read side's flag
     - two-stage synchronizer
     - 1250
     - a side clears its pointer one of its cycles after raising its flag, so the flag must arrive within the shorter period
   * - register bus side's reset to the processing side
     - two-stage synchronizer
     - 1360
     - the bus side clears its request toggle one bus cycle after its reset, so one processing period keeps the flag ahead
   * - held access to the registers, returned data to the port
     - qualified by the toggles
     - 1360
     - each is stable from its toggle until the answering toggle returns
   * - ``sensor_rst_n``, ``proc_rst_n``, ``reg_rst_n``
     - reset synchronizers
     - 1360
     - the raw reset reaches only the synchronizers' capture stages

A side of the FIFO clears its pointer one of its own cycles after raising its flag and keeps it cleared until it lowers the flag. Flags cross through two stages and pointers through three, so the other side sees the flag before the cleared pointer and ignores the pointer while it sees the flag: the write side takes no beat, and the read side sends none. The write side's flag is its reset. The read side raises its flag (``read_flag``) in its own reset and while it sees the write side's flag, and flushes meanwhile, which also clears the stream position. The register handshake has one flag, the bus side's reset, which clears the request toggle one bus cycle later. While the processing side sees that flag, it copies the request toggle into the acknowledge toggle without making an access, so a cleared toggle is never taken for a new access. From the start of a processing reset until it has seen the bus side's reset, it makes no access. The bus side takes a request only when both toggles agree. These orders rely on each flag staying up for more than one extra stage and one period of the receiving clock, which the four capture stages give at the periods above.

Each bound is a ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` in ``constraints/image_pipeline.sdc``. The SDC has no clock groups, so any other path between clocks would be timed and reported.

Constraints
===========

The SDC is in ps and fF and serves both sizes. Every clock has 20 ps of setup and 10 ps of hold uncertainty. Cells and nets have 5% early and late derates, and the line buffer macros 10%, because their Liberty has one view for every corner. Port delays count from the mean clock arrival at the registers (``at_mean_arrival``) and give the outside 30% of the port's clock period, with a minimum of zero. Inputs are driven by BUFx4_ASAP7_75t_R and outputs carry 2 fF.

Floorplan
=========

The core is square, with a margin of 2 um to the die. Its size comes from ``CORE_UTILIZATION`` (61% at full size, 59% reduced), so that the floorplan holds cells, taps and macros at 60% to 70% of the core, and the final block does too after repair and the clock tree. The grid is the platform's M1, M2, M5 and M6 grid (``grid_strategy-M1-M2-M5-M6.tcl``), with its macro grids and their M4 to M5 connections.

Macros
------

The line buffers stand in two banks, bank 0 along the bottom edge of the core and bank 1 along the top edge, flush with the edge, since rows shorter than 14 um beside a macro get no taps. The core width is split into one slot a lane, and each macro stands at the right of its slot with a 2 um gap to the next slot, because all its pins are on its left edge (M4). The channel to the left of each macro keeps room for the hold buffers that the macro's 50 ps hold requirement calls for. The halo is 2 um (``MACRO_PLACE_HALO``, the platform's row halo and the macro grid's halo). The platform's default halo of 10 um would not fit twelve macros into the core. ``flow/macro_place.tcl`` places them from the core's size.

.. list-table::
   :header-rows: 1

   * - configuration
     - core (um)
     - macro lower-left x (um)
     - y, bank 0 and bank 1 (um)
   * - full size
     - 129.55 x 129.33
     - 13.284, 34.884, 56.484, 78.030, 99.630, 121.230
     - 2.160 and 89.376
   * - reduced
     - 31.27 x 31.05
     - 25.812
     - 2.160 and 21.888

Supply pins
-----------

The platform's grid makes every M6 stripe a pin over its whole length, which feeds the grid everywhere and hides the drop. ``flow/bumps.tcl`` removes those pins after the grid is built and puts small pins at a bump array instead. The array's sites lie on a square grid of ``BUMP_PITCH`` (45 um at full size, 15 um reduced), centred in the core, with VDD and VSS alternating like a checkerboard. At each site the pin is placed on the V5 via of its net nearest to the site: a box on M6, 1 um along the stripe and as wide as the stripe, centred on the via. Every pin thus covers a via node of its own net, so ``analyze_power_grid``, signoff's drop check and doily-pdn all feed the grid at the same points. A pin over no via node would be dropped by the flow's analysis without a warning. Each net's drop is measured from these pins alone.

.. list-table::
   :header-rows: 1

   * - configuration
     - net
     - pin centres (um)
   * - full size
     - VDD
     - (24.144, 19.257), (110.544, 19.257), (67.344, 67.857), (24.144, 111.057), (110.544, 111.057)
   * - full size
     - VSS
     - (67.152, 24.273), (23.952, 67.473), (110.352, 67.473), (67.152, 110.673)
   * - reduced
     - VDD
     - (7.944, 8.457), (24.144, 24.657)
   * - reduced
     - VSS
     - (23.952, 8.073), (7.752, 24.273)

The full-size pins of one net are 86.4 um apart along a row and those of different nets 43.2 um apart. The reduced block scales the array so that each net still has two pins.

Routing blockage and dont-touch net
-----------------------------------

A routing obstruction on M6 and M7 covers a square in the middle band of the core, at 35% of the core's width and half its height, away from the macros and the pins. Signal routes and any new strap must stay out of it. The net ``u_register_crossing.u_request_sync.first_stage``, between the first two stages of the register request synchronizer, is set dont-touch after the floorplan (``flow/dont_touch.tcl``), so repair neither buffers nor resizes it and its wires must come through every later step unchanged.

.. list-table::
   :header-rows: 1

   * - configuration
     - blockage layers
     - lower-left corner (um)
     - size (um)
   * - full size
     - M6, M7
     - (42.393, 61.825)
     - 10 x 10
   * - reduced
     - M6, M7
     - (11.745, 16.435)
     - 2.5 x 2.5

``make floorplan-full`` and ``make floorplan-reduced`` run the flow to the floorplan and then ``check_floorplan.tcl``, which fails unless the utilization lies between 60% and 70%, every macro is placed inside the core without overlap, and each supply net has at least two pins, each on M6 over a V5 via of its own net.

Processing period
=================

The processing period is set so that the full-size block closes with little margin, as a block owner's does. The reading is signoff's setup WNS at the slow corner (SS, with the SDC's 5% derates) on the routed start: it must be positive and between 5% and 10% of the processing period. The sensor and register clocks carry little logic and are not tuned.

The critical path runs from a coefficient or window register through one 8 by 7 bit multiplier and the sum of nine products into ``s_sum``. Synthesis maps it for the shortest delay, with no period target, so the netlist does not change with the period.

The period was found from the flow's reports in two steps, each in the record of the start runs (Image pipeline start, Runs).

1. At the floorplan of ``floorplan-full`` with an 800 ps period, the path read -295.7 ps, which is 1,096 ps with setup time and uncertainty. On the reduced block, the same kind of path grew by 6% from the floorplan to global route. With that growth the full-size path comes to about 1,162 ps, and leaving 7.5% of the period gives 1,256 ps, so the first full-size run used 1,250 ps.
2. That run read -119.8 ps after the clock tree. Repair then brought the path down to 1,275 ps and no further, which is the shortest that repair finds for this netlist. Adding the growth to global route and the gain of detailed routing gives about 1,265 ps for the routed path, which would have left WNS near zero. The period was corrected once, to 1,360 ps, for 95 ps (7.0%) of expected slack. Repair only works on paths below its margin, so ``SETUP_SLACK_MARGIN`` is 100 ps, which makes repair take the paths to the same limit at the longer period.

In the run ``start-full`` at 1,360 ps the routed block reads +82.7 ps (6.1%) at the slow corner, with no TNS (signoff, ``signoff-start-full``).

The reduced block runs at the same period from the same SDC. Its multipliers are smaller, so its slack is wide: +327.3 ps at the end of the flow in the run ``start-reduced`` and +327.2 ps at SS in ``signoff-start-reduced``.

Verification
============

The testbench ``tb/image_pipeline_tb.sv`` drives all three clocks, holds a reference model of the register file and the filter, and checks every output beat against it. The sensor leaves random gaps between beats and the output takes beats with random stalls. Between frames, the testbench waits for the output to drain and then programs the next settings, as software would in vertical blanking. Macro models for both line buffer sizes are in ``tb/fakeram_models.sv``. Each run ends with BENCH PASS or BENCH FAIL, and a watchdog ends a run that has not finished after 200 us. At any reset, the checker accepts the rest of the broken frame's beats in order, then skips to the first frame that started after the release.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it does
   * - ``test=workload``
     - nine frames with every filter setting, the threshold and the bypass; the activity for power
   * - ``test=sensor_reset``
     - a sensor reset in the third line of the second frame, then two more frames
   * - ``test=proc_reset``
     - a processing reset in the third line of the second frame, then reprogramming and two more frames
   * - ``test=reg_reset``
     - a register reset while status reads are in flight during a frame, a register read in the first cycle after the release, then two more frames
   * - ``test=sensor_reset_access``, ``test=proc_reset_access``
     - the reset arrives while a beat is offered, which is taken before the reset reaches the sensor side or stays offered into the first cycle after the release; the processing run also offers a register write through the reset
   * - ``test=reg_reset_access``
     - a register write offered through the reset and into the first cycle after the release, then read back

Every run checks that ``pix_ready`` and ``reg_ready`` are low from the fourth edge of their clock after a reset of their side is asserted, and ``out_valid`` from the fifth, until the release. A beat taken before a reset reached the sensor side is expected at the output exactly when the FIFO's read side took it, which the testbench follows through the FIFO's ports. ``make smoke`` runs all of them at both sizes, and ``make lint`` lints the RTL at both sizes.
