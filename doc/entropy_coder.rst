=============================
Entropy coder test block
=============================

The entropy coder is the second test block of doily-pdn. It is a canonical prefix-code (Huffman) encoder. Each beat brings two symbols, each symbol is looked up in the code table of its lane, and a bit packer joins the variable-length codes into 64-bit output words. The two code tables are SRAM macros of the kit, one for each lane, so every lookup has a macro port of its own. The block has two clocks (processing and register bus), each with its own reset. The RTL, testbench, constraints and flow settings are in ``tests/cases/entropy_coder``.

Function
========

Coding
------

The input takes one beat a transfer. A beat holds ``LANES`` symbols of ``SYMBOL_BITS`` bits, with lane 0 in the low bits and first in the stream. With ``in_count`` low both lanes are coded, and with ``in_count`` high only lane 0 is coded and lane 1 is ignored. Lane i looks up its symbol in table i in the cycle in which the beat is taken. The codes of a beat are appended to the output stream in lane order, each with its first bit first.

Every table holds one 32-bit entry for each of the 256 symbols.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 23:0
     - code, right-aligned, so its first bit is bit length - 1
   * - 28:24
     - length, 0 to 24
   * - 31:29
     - ignored

Bits of the code above its length are ignored. A symbol whose length is 0 has no code and adds nothing to the stream, and a length above 24 is treated as 0. The macros have no reset, so every entry that a message can use must be written before the message is sent.

A message ends with the beat that carries ``in_last``. After that beat's codes, the packer sends every bit it still holds, and the next message starts at a word boundary.

Output format
-------------

The stream is sent MSB first, and the first bit of a message is bit 63 of its first word. Every word of a message except the last is full, with ``out_bits`` at 64. The last word carries ``out_last``, and ``out_bits`` gives its valid bits counted from bit 63. The unused low bits are zero.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bits held after the codes of the last beat
     - words sent for them
   * - 1 to 64
     - one word with ``out_last``, ``out_bits`` equal to the bits held
   * - 65 to 112
     - one full word, then a word with ``out_last`` and the remaining 1 to 48 bits
   * - 0
     - one word with ``out_last``, ``out_bits`` 0 and data 0

The packer holds a full word until a later code bit or the end of its message arrives, because only then is it known whether the word ends the message. A message that ends exactly on a word boundary thus sends its last full word with ``out_last`` and ``out_bits`` 64, even when beats of uncoded symbols follow that word. The empty word is sent only for a message without any code bits.

As an example, table 0 holds 0x03000005 for symbol 0x41 (code 101, length 3) and table 1 holds 0x04000006 for symbol 0x42 (code 0110, length 4). A beat with ``in_symbols`` = 0x4241, ``in_count`` = 0 and ``in_last`` = 1 at the start of a message appends 101 and then 0110. The coder sends one word with ``out_data`` = 0xAC00_0000_0000_0000, ``out_bits`` = 7 and ``out_last`` = 1.

Rate and flow control
---------------------

The pipeline has three stages. The tables are read in the cycle in which a beat is taken, the next stage merges the two codes of the beat into one left-aligned field of up to 48 bits, and the packer then appends that field to the bits it holds in a 64-bit accumulator. Words go from the packer into an output FIFO of ``FIFO_DEPTH`` words, which drives the output port. A word enters the FIFO two cycles after the beat that releases it is taken, and words leave in stream order. A full word waits in the packer for the next beat that brings a code bit or ``in_last``.

A beat adds at most 48 bits, less than one word, so the block takes one beat every cycle while ``out_ready`` stays high, at any code lengths. The stages do not stall. ``in_ready`` is high only when no table write is being applied and the FIFO has room for two words for each beat in the pipeline and for the beat offered:

.. math::

   \mathrm{used} + 2\,(n + 1) \le \mathrm{FIFO\_DEPTH}

where used is the number of words in the FIFO and n the number of beats in the merge and packer stages. Two words is the most that one beat can produce, a full word and the end of its message. A stall on the output therefore stops the input before any word can be lost. A message never produces more words than it has beats. While ``out_ready`` stays high, the FIFO therefore holds at most two words, and eight words keep the full input rate for messages of any length.

Table writes
------------

A bus write to a table address crosses to the processing domain by the register handshake. The write is applied in the processing cycle after the access arrives, and it takes the port of each table that it writes for exactly that cycle. ``in_ready`` is low in that cycle, so no lookup needs the port. A ``table_both`` write updates both tables in the same cycle.

Every beat taken before the write cycle is looked up with the old entry, and every beat taken after it with the new entry. The write costs the input one cycle, and no symbol is lost when tables are written during traffic at the full input rate. The response to a table write or a clear can come before the cycle that applies it, but every beat taken and every access made after the response sees the write or the clear.

Counts
------

Every symbol taken counts in its histogram entry and in ``symbol_count``, whether it has a code or not, and a symbol without a code also counts in ``uncoded_count``. A symbol in both lanes of a beat adds 2 to its histogram entry. The histogram entries saturate at 65,535 and the totals wrap. An ignored lane 1 is not counted. The counts of a beat are made in the cycle after it is taken, and ``word_count`` counts each word at the edge where it is sent.

A write of 1 to ``clear_counts`` is applied in the processing cycle after the access arrives, like a table write. The histogram and the three totals then count exactly the beats taken and the words sent from that cycle on.

Configuration
=============

The package ``entropy_coder_config`` holds the parameters.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - meaning
   * - ``LANES``
     - 2
     - symbols a beat, and code tables
   * - ``SYMBOL_BITS``
     - 8
     - bits of a symbol (256 symbols)
   * - ``CODE_BITS``
     - 24
     - longest code
   * - ``LENGTH_BITS``
     - 5
     - bits of the length field of an entry
   * - ``WORD_BITS``
     - 64
     - bits of an output word
   * - ``COUNT_BITS``
     - 16
     - bits of a histogram entry
   * - ``TOTAL_BITS``
     - 32
     - bits of each total
   * - ``FIFO_DEPTH``
     - 8
     - words in the output FIFO
   * - code table macro
     - fakeram7_256x32
     - one a lane (``gen_table[0].u_table``, ``gen_table[1].u_table``)

The histogram is most of the block: 4,096 of its about 5,100 flip-flops are its 256 counters, and each counter has its own incrementer with saturation. Its read multiplexer selects one of the 256 counters for the register bus.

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
   * - ``in_valid``
     - in
     - 1
     - proc_clk
     - a beat of symbols is offered
   * - ``in_ready``
     - out
     - 1
     - proc_clk
     - the beat is taken at this edge if ``in_valid`` is high
   * - ``in_symbols``
     - in
     - 16
     - proc_clk
     - lane 0 in bits 7:0, lane 1 in bits 15:8
   * - ``in_count``
     - in
     - 1
     - proc_clk
     - 0 codes both lanes, 1 codes lane 0 alone
   * - ``in_last``
     - in
     - 1
     - proc_clk
     - the beat ends a message
   * - ``out_valid``
     - out
     - 1
     - proc_clk
     - an output word is offered
   * - ``out_ready``
     - in
     - 1
     - proc_clk
     - the word is taken at this edge if ``out_valid`` is high
   * - ``out_data``
     - out
     - 64
     - proc_clk
     - code bits, the first in bit 63
   * - ``out_bits``
     - out
     - 7
     - proc_clk
     - valid bits of the word counted from bit 63 (64 except on the last word of a message)
   * - ``out_last``
     - out
     - 1
     - proc_clk
     - the last word of a message
   * - ``bus_clk``
     - in
     - 1
     -
     - register bus clock
   * - ``bus_rst_n``
     - in
     - 1
     - async
     - register bus reset, active low
   * - ``bus_valid``
     - in
     - 1
     - bus_clk
     - an access is offered
   * - ``bus_ready``
     - out
     - 1
     - bus_clk
     - the access is taken at this edge if ``bus_valid`` is high
   * - ``bus_write``
     - in
     - 1
     - bus_clk
     - the access is a write
   * - ``bus_addr``
     - in
     - 12
     - bus_clk
     - register address
   * - ``bus_wdata``
     - in
     - 32
     - bus_clk
     - write data
   * - ``bus_resp_valid``
     - out
     - 1
     - bus_clk
     - one-cycle pulse when an access is complete, for reads and writes
   * - ``bus_rdata``
     - out
     - 32
     - bus_clk
     - the register's value, valid with ``bus_resp_valid`` (for a write, the value before it)

Each interface has a valid and ready handshake, and a transfer happens at a rising edge where both are high. ``bus_ready`` stays low from the access until its response, so the register port has one access in flight.

Registers
=========

The registers live in the processing domain. Every access, read or write, crosses to it through the register handshake and returns with its response. An access to an unused address reads zero and writes nothing, and a write to a read-only register changes nothing. Bits that no field names read zero, and a write to them changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 12 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``control``
     - RW
     - 0x00000000
     - bit 0 ``clear_counts``, writing 1 clears the histogram and the three totals (reads 0)
   * - 0x001
     - ``status``
     - RO
     - 0x00180200
     - bit 0 ``busy``, bits 15:8 ``LANES``, bits 23:16 ``CODE_BITS``
   * - 0x002
     - ``symbol_count``
     - RO
     - 0x00000000
     - symbols taken, modulo 2^32
   * - 0x003
     - ``word_count``
     - RO
     - 0x00000000
     - output words sent, modulo 2^32
   * - 0x004
     - ``uncoded_count``
     - RO
     - 0x00000000
     - symbols taken without a code, modulo 2^32
   * - 0x100 to 0x1FF
     - ``table_both``
     - WO
     -
     - entry of symbol s (at 0x100 + s) written to both tables in one cycle, reads 0
   * - 0x200 to 0x2FF
     - ``table0``
     - WO
     -
     - entry of symbol s (at 0x200 + s) in the table of lane 0, reads 0
   * - 0x300 to 0x3FF
     - ``table1``
     - WO
     -
     - entry of symbol s (at 0x300 + s) in the table of lane 1, reads 0
   * - 0x400 to 0x4FF
     - ``histogram``
     - RO
     - 0x00000000
     - bits 15:0 the count of symbol s (at 0x400 + s), saturating

``busy`` is high while a beat is in the pipeline, the packer holds bits (a held full word included) or a word waits in the output FIFO. Between messages, with the output drained, it is low. Reads return the value in the processing cycle in which the access arrives.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``proc_clk``
     - 800 ps
     - tables, pipeline, packer, output FIFO, registers, histogram
   * - ``bus_clk``
     - 2500 ps
     - register port side of the handshake

The two clocks are unrelated. The processing period is a starting value that the flow settings tune. A reset can be asserted at any time and for any length. In every domain that it clears, a reset synchronizer (the image pipeline's, Image pipeline test block, Clocks and resets) catches it at once and hands both the assertion and the release to the logic at a clock edge, so a reset changes no register or macro input inside a clock cycle, and a table write in its write cycle either completes or never starts. The logic sees the reset from the third clock edge after it is asserted (the fourth where the synchronizer's first alignment stage goes metastable), stays in reset for at least four cycles, and leaves it at the sixth edge after the release. Every reset in the logic is synchronous. The bus side is also cleared by the processing reset, and the bus side's reset reaches the processing side of the register handshake as a flag, as in the image pipeline (Image pipeline test block, Clock-domain crossings). Logic that holds data (the symbols and codes in the pipeline, the captured table write and the FIFO storage) has no reset. Every valid, pointer, counter and register has one, as do the packer's accumulator and the histogram.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - effect
   * - ``proc_rst_n``
     - Clears the pipeline, the packer, the output FIFO and port, the registers, the totals and the histogram, and both sides of the register handshake. A message in flight is lost, and after the release the next beat starts a new message at a word boundary. An access still in flight when the reset reaches the bus side gets no response. The table contents are kept.
   * - ``bus_rst_n``
     - Clears both sides of the register handshake. An access still in flight when the reset reaches the bus side gets no response, and a write in flight either takes effect whole or not at all. The stream, the registers and the tables are not touched.

No port takes a transfer while the logic behind it is in reset. ``in_ready`` and ``bus_ready`` go low when a reset that clears their side reaches it, and a transfer before that completes normally. ``in_ready`` stays low until one cycle after the processing side has left reset, and ``bus_ready`` until the bus side has left reset and both toggles of the handshake agree. ``out_valid`` is low from the edge after the processing reset reaches the logic. A transfer offered in the first cycle after a release waits for ready and then completes normally.

Clock-domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - crossing
     - scheme
     - bound (ps)
     - reason for the bound
   * - register request and acknowledge toggles
     - three-stage synchronizer to the processing side, two-stage to the bus side
     - 800
     - single bits, kept within one period of the faster receiving clock
   * - bus side's reset to the processing side
     - two-stage synchronizer
     - 800
     - the bus side clears its request toggle one bus cycle after its reset, so one processing period keeps the flag ahead
   * - held access to the registers, the histogram read multiplexer and the captured table write or clear
     - qualified by the toggles
     - 800
     - the access is stable from its toggle until the answering toggle returns
   * - returned data to the port
     - qualified by the toggles
     - 800
     - as the held access
   * - ``proc_rst_n``, ``bus_rst_n``
     - reset synchronizers
     - 800
     - the raw reset reaches only the synchronizers' capture stages

The bounds equal the processing period and follow it when the period is tuned. The read path of a histogram entry runs from the held address through the 256 to 1 multiplexer into the returned data, so it is the longest path under these bounds. Table writes and clears are captured in processing registers in the cycle of the access and applied in the next, so no bus-side signal reaches a macro port or a histogram counter.

Constraints
===========

The SDC (``constraints/entropy_coder.sdc``) is in ps and fF and is arranged by clock and interface. ``proc_clk`` has a period of 800 ps and ``bus_clk`` 2,500 ps, each with 20 ps of setup and 10 ps of hold uncertainty. Cells and nets have 5% early and late derates, and the table macros 10%, because their Liberty has one view for every corner. Port delays count from the mean clock arrival at the registers and give the outside 30% of the port's clock period. The register handshake's toggles, held access and returned data are bounded as in the image pipeline (Image pipeline test block, Clock-domain crossings), with ``set_max_delay -ignore_clock_latency`` of one receiving period and ``set_false_path -hold``.

The period was set from two full runs of the stock flow, whose netlist does not depend on it. At 950 ps repair reached its 100 ps margin at both stages and the routed block read +107.9 ps (11.4%). Repair ends at its margin wherever it can, and the margin is 11% to 12.5% of a period near 800 ps, so the period had to be short enough for repair to stop below it. At 800 ps the flow's final report reads +76.7 ps at the slow corner (9.6%), with no TNS.

Floorplan
=========

The core is square with a 2 um margin, sized by ``CORE_UTILIZATION`` 62, so that the floorplan check reads 62.7% (cells, taps and macros over the core). The two tables stand against the right edge of the core with their pins, all on the left edge, facing the logic, one below and one above the middle. The supply pins are a 3 x 3 bump array at 40 um pitch on M6 (five VDD and four VSS pins), the routing blockage is a 7 um square on M6 and M7, and the dont-touch net is the first stage of the register request synchronizer, as in the image pipeline.

Synthesis gives 39,196 cells and the routed block 36,338, against an expected 24,000. The histogram alone holds 4,096 counter flops. The design was neither padded nor cut to meet the estimate.

Verification
============

The testbench ``tb/entropy_coder_tb.sv`` drives both clocks and holds a reference model of the two code tables, the packer, the histogram and the three totals. Every output word is compared with the model in ``out_data``, ``out_bits`` and ``out_last``. The input offers a beat in every cycle of a message, and the output takes words with random stalls and occasional stall bursts of up to 40 cycles. The code tables are canonical Huffman codes built from skewed symbol weights, with some symbols left without a code, some entries with a length above 24 and some with set bits above the code length. Macro models are taken from the image pipeline's ``tb/fakeram_models.sv``. Each run ends with BENCH PASS or BENCH FAIL, and a watchdog ends a run that has not finished after 400 us.

The model places a table write at the first processing edge after the bus handshake at which ``in_ready`` is low. Beats taken before that edge are coded with the old entry and beats taken after it with the new one. This placement is exact only when the output has been ready for at least 16 edges, because a low ``in_ready`` can otherwise be back pressure. Writes made under output stalls are therefore made while the traffic avoids the written symbol. On an output that has been ready for 16 edges, a cycle with a beat offered and ``in_ready`` low is an error unless it is the write cycle of a table write.

A transfer at a port is a transfer whatever the raw reset does, because the logic takes transfers until the reset reaches it. The model clears its pipeline at the third processing edge after ``proc_rst_n`` falls, after checking that edge's word. A bus access taken before a reset reaches the bus side may respond up to that edge, and any later response is an error. A response to a table write shows that it landed. A table write cut by a reset may land or not. The testbench then sends a one-beat message with that symbol in both lanes and accepts the word of the old entries or the word of the new ones, but never a mix. After a wrong word, the checker skips both streams to the end of their message, so a single fault does not misalign the rest of the run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it does
   * - ``test=workload``
     - three table sets with five messages each, both ``in_count`` values, one message on a steady output that checks the full input rate, a table of every code length from 1 to 24, and messages that end on a word boundary, end with an uncoded beat or contain no code at all. The totals and the whole histogram are read and then cleared. This run gives the activity for power.
   * - ``test=table_load``
     - 39 table writes of all three kinds to six frequent symbols in mid-traffic, 31 of them in runs of one to three on a steady output and 8 under output stalls
   * - ``test=proc_reset``
     - a processing reset in the second of three messages while a status read is in flight and, where possible, a word is held by a stall. The rest of the message is then coded as a new message, with the tables kept and the totals cleared. Then four table writes in traffic with a processing reset that reaches the logic 1 to 6 edges after their handshake, each followed by a probe message.
   * - ``test=bus_reset``
     - a bus reset in the second of three messages while a status read is in flight, then four table writes in traffic with a bus reset that reaches the bus side 1 to 6 bus edges after their handshake, each followed by a probe message
   * - ``test=proc_reset_access``, ``test=bus_reset_access``
     - a beat, a table write and a ready output offered through the reset (the write from the edge at which the reset reaches the bus side), then a second reset after which a message and a table write are offered in the first cycle after the release
   * - ``test=counters``
     - the totals and the whole histogram after three messages, reads of every register kind and of unused addresses, writes to read-only and unused addresses with their returned old value, ``clear_counts``, the ``busy`` bit with bits held in the packer, and histogram saturation with a symbol in both lanes at a count of 65534

Every run counts the edges of each port's clock from the fall of the raw reset of its domain (``bus_rst_n`` and ``proc_rst_n`` together for the bus port). It checks that ``in_ready`` is low from the third processing edge until the seventh edge after the release and high at the eighth, ``out_valid`` low from the fourth edge until the seventh after the release, and ``bus_ready`` low from the third bus edge until the sixth after the release and high at the seventh. Every bus response must belong to an access in flight. The wrap of the 32-bit totals, reads of a histogram entry while it counts, the control bits other than ``clear_counts`` and the latency are not checked.
