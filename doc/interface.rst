siena-bcjr interface
====================

This is what the turbo controller, the fabric and the tester see of
siena-bcjr at its ports and registers. The algorithm and the number formats
are in the siena-bcjr specification (sections Algorithm and Clocks).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     - west
     -
     - core clock, 900 MHz
   * - ``clk_fabric``
     - in
     - 1
     - west
     -
     - fabric clock, 500 MHz, asynchronous to ``clk_core``
   * - ``scan_clk``
     - in
     - 1
     - west
     -
     - shift clock pin, 400 MHz, used in shift only
   * - ``rst_core_n``
     - in
     - 1
     - west
     - asynchronous
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - west
     - asynchronous
     - fabric reset, active low
   * - ``smp_valid``
     - in
     - 1
     - south
     - ``clk_core``
     - sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - south
     - ``clk_core``
     - sample beat accepted at this edge if ``smp_valid`` is high
   * - ``smp_data``
     - in
     - 128
     - south
     - ``clk_core``
     - eight sample lanes
   * - ``llr_valid``
     - out
     - 1
     - south
     - ``clk_core``
     - LLR beat valid
   * - ``llr_ready``
     - in
     - 1
     - south
     - ``clk_core``
     - LLR beat taken at this edge if ``llr_valid`` is high
   * - ``llr_data``
     - out
     - 64
     - south
     - ``clk_core``
     - eight LLRs
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - west
     - ``clk_fabric``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - west
     - ``clk_fabric``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - 0 in func, 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - west
     - static in each mode
     - 1 in shift
   * - ``scan_in``
     - in
     - 176
     - west
     - its chain's shift clock
     - scan chain inputs: bits ``27p`` to ``27p+26`` for partition ``p``, 162 for the top's group A chain, 163 to 165 for group B and 166 to 175 for group C
   * - ``scan_out``
     - out
     - 176
     - west
     - its chain's shift clock
     - scan chain outputs, numbered as the inputs
   * - ``scan_phase``
     - out
     - 1
     - west
     - ``shift_clk_a``
     - group A's shift clock, forwarded so that the tester has the phase

Every input is sampled on the rising edge of its clock. The budgets are an
input delay of 450 ps on ``smp_*`` and ``llr_ready``, an output delay of
500 ps on ``smp_ready`` and ``llr_*``, 1,100 ps in and 1,000 ps out on
``ahb_*``, and 2 ns on the scan ports in shift, each against its chain's
own shift clock.

South pin order
~~~~~~~~~~~~~~~

The turbo controller abuts the south edge, and its pins run from west to
east in this order: ``smp_valid``, ``smp_ready``, ``smp_data[0]`` to
``smp_data[127]``, ``llr_ready``, ``llr_valid``, ``llr_data[0]`` to
``llr_data[63]``.

Sample beat
-----------

A beat is accepted at a rising edge of ``clk_core`` at which ``smp_valid``
and ``smp_ready`` are both high. ``smp_data`` holds eight 16-bit lanes,
lane ``j`` in bits ``16j+15`` to ``16j``, the oldest sample in lane 0.

.. list-table::
   :header-rows: 1

   * - lane bits
     - field
   * - 7:0
     - sample ``y``, two's complement
   * - 13:8
     - prior ``La``, two's complement
   * - 15:14
     - tag bits ``2j+1`` and ``2j``

.. list-table:: Tag bits
   :header-rows: 1

   * - tag
     - lane and bit
     - meaning
   * - 0
     - lane 0, bit 14
     - frame start: set on the first beat of a frame
   * - 1
     - lane 0, bit 15
     - frame end: set on the last beat of a frame
   * - 3:2
     - lane 1, bits 15:14
     - turbo pass number, reported in ``STATUS``
   * - 15:4
     - lanes 2 to 7
     - reserved, write 0; the block ignores them

A frame is a whole number of 64-sample windows, one window being eight
beats. The first beat after reset, and the first beat after a frame end, is
the first beat of a frame. A frame-end tag on a beat that is not the last of
a window is ignored, and a frame-start tag on a beat that is not the first of
a frame is ignored. Either sets ``STATUS.format_error``, as does a first beat
without its frame-start tag. A tag is checked when its beat leaves the
distributor for the partitions, so a first beat that waits there for a set
load sets ``STATUS.format_error`` only when it leaves.

LLR beat
--------

A beat is delivered at a rising edge of ``clk_core`` at which ``llr_valid``
and ``llr_ready`` are both high. ``llr_data`` holds eight 8-bit extrinsic
LLRs, two's complement in LLR units from -127 to 127, the oldest step in
bits 7:0. Beats come in stream order, eight for each window, with no tags.
``llr_data`` holds its value while ``llr_valid`` is high and
``llr_ready`` is low. With ``llr_ready`` high from the edge that accepts a
frame's last sample beat, and no reset in between, the frame's last LLR beat
is delivered at most 345 ``clk_core`` cycles after that edge, and a commit
does not add to this (siena-bcjr specification, section Partition schedule).

Registers
---------

The register file is an AHB-Lite slave on ``clk_fabric`` with zero wait
states. Its registers take the first 64 bytes of the block's 4 KB window,
and all of ``ahb_haddr[11:2]`` is decoded. A write changes only the byte
lanes that ``ahb_hsize`` and ``ahb_haddr[1:0]`` select. Unmapped offsets
(0x24 to 0x3F, and every offset from 0x40 up) read as 0 and ignore writes,
with an OKAY response, so a stray write above 0x3F can neither commit nor
clear ``STATUS.format_error``, nor change ``SCRATCH``. Bits that the table
does not list read 0 and ignore writes.

Release 1.1 decodes only ``ahb_haddr[5:2]``, so its map repeats every 64
bytes. Releases before 2.1 have no ``SCRATCH``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - ``CTRL``
     - 0
     - write 1
     - 0
     - ``commit``: send ``SCALE`` and ``TAP1`` to ``TAP4`` to the core.
       Reads 0.
   * - 0x04
     - ``STATUS``
     - 0
     - read
     - 0
     - ``pending``: a commit has not yet been taken by the core
   * -
     -
     - 1
     - read
     -
     - ``core_reset``: 1 from the fall of ``rst_core_n`` until its
       synchronizer releases, each seen within 3 ``clk_fabric`` cycles.
       The core then reloads its set, which ``smp_ready`` shows, so this
       bit can read 0 before ``smp_ready`` rises.
   * -
     -
     - 2
     - read
     -
     - ``idle``: no sample or LLR is held anywhere in the core
   * -
     -
     - 5:4
     - read
     - 0
     - ``pass``: tag bits 3:2 of the first beat of the newest frame whose
       first beat has left the distributor; 0 after a core reset until a
       frame starts
   * -
     -
     - 8
     - write 1 to clear
     - 0
     - ``format_error``: a tag was out of place (see Sample beat). It is
       set within 3 ``clk_core`` and 5 ``clk_fabric`` cycles after the
       beat leaves the distributor.
   * -
     -
     - 9
     - read
     - 0
     - ``overflow``: a partition's input queue took a transfer with no
       entry free since the last core reset. It can only
       follow a fault in the top's credit count.
   * - 0x08
     - ``SCALE``
     - 7:0
     - read/write
     - 0x10
     - channel scale ``c``, unsigned, four fractional bits (1.0)
   * - 0x0C
     - ``TAP1``
     - 7:0
     - read/write
     - 0
     - tap ``g[1]``, two's complement, sample LSB
   * - 0x10
     - ``TAP2``
     - 7:0
     - read/write
     - 0
     - tap ``g[2]``
   * - 0x14
     - ``TAP3``
     - 7:0
     - read/write
     - 0
     - tap ``g[3]``
   * - 0x18
     - ``TAP4``
     - 7:0
     - read/write
     - 0
     - tap ``g[4]``, unused with 8 states
   * - 0x1C
     - ``FRAMES``
     - 7:0
     - read
     - 0
     - frames whose last LLR beat has left since the last core reset,
       modulo 256
   * - 0x20
     - ``SCRATCH``
     - 7:0
     - read/write
     - 0
     - free for software, no effect on the block; reset with the fabric
       reset, written through byte lane 0 only

``STATUS.core_reset``, ``idle``, ``pass`` and ``overflow`` and ``FRAMES``
come from the core through synchronizers on ``clk_fabric``. They follow
the core within 4 ``clk_core`` and 5 ``clk_fabric`` cycles, and their
reset column gives the value after a core reset. A fabric reset alone
keeps them, so the first transfer after it reads the core's state. Around
a core reset a read of ``FRAMES`` returns a count that the block reached
or 0, never a mix of two counts. A count that lasts less than two fabric
cycles, such as one that a core reset clears one core cycle after the
frame ended, may not be shown, and the read returns the count before it.
In releases before 2.2 a fabric reset clears these fields until their
synchronizers refill, and a read of ``FRAMES`` in the fabric cycle in which
a core reset clears it can return another count.

Configuration
~~~~~~~~~~~~~

Software writes ``SCALE`` and the taps, writes 1 to ``CTRL.commit``, and
polls ``STATUS.pending`` until it reads 0. Every frame whose first beat is
sent after that uses the new set. A frame already started keeps its set to
the end. ``STATUS.pending`` reads 0 within 4 ``clk_core`` and 6
``clk_fabric`` cycles after the commit's data phase when no first beat
waits in the distributor and no earlier commit or reload is still
crossing. It can stay 1 while the first beat of a frame sent
earlier waits, for example while ``llr_ready`` is low and the partitions
are full.

The automatic commit after a fabric reset does not show in
``STATUS.pending``, which reads 0 from the reset on. Like any commit, it
applies to frames whose first beat reaches the distributor after the core
has taken it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A tap or scale write while a commit is crossing to the core
     - The core takes a held copy made at the commit, so the write never
       mixes into the set in flight. It goes to the core at the next
       commit.
   * - A commit while ``STATUS.pending`` is 1
     - The second commit is queued and sends the register values of the
       moment when the first has been taken. The core keeps only the
       newest set that it has taken.
   * - A tap change between back-to-back frames (commit, wait for
       ``pending`` to clear, send the next frame)
     - The next frame uses the new set, and the frames before it keep
       theirs, even when they share slots in the partitions. If both sets
       are still in use by older frames, the new frame's first beat waits
       (``smp_ready`` falls once the queues fill) until the older of them
       has been collected.
   * - ``llr_ready`` low while a frame ends
     - LLR beats wait in the partitions and the collector, the frame-end
       drain goes on as far as the reorder buffers allow, and the source
       is stopped by ``smp_ready`` once the buffers are full. Every LLR
       comes out, in order, when ``llr_ready`` returns.
   * - ``rst_core_n`` falls at any point of a sample or LLR transfer
     - ``smp_ready`` and ``llr_valid`` fall as soon as the pin falls, so
       no transfer completes at a later edge. Beats accepted before the
       reset are dropped with everything in flight. After the reset the
       stream starts again with window 0 and a new frame, once the
       committed set has been reloaded.
   * - ``rst_fabric_n`` falls, or is still being synchronized, when an
       AHB transfer is addressed to the block
     - The transfer gets the two-cycle ERROR response (``ahb_hreadyout``
       low and ``ahb_hresp`` high, then both high). A write whose data
       phase is under way when the reset asserts is lost with every other
       register value.
   * - A fabric reset while a commit is crossing
     - The core takes either the whole set that was committed or nothing
       of it, never a mix. After the reset the register values are
       committed again.
   * - A core reset while a commit is crossing or after it was taken
     - The core takes the register file's committed set again before it
       raises ``smp_ready``.
   * - A write of 1 to ``STATUS.format_error`` while a misplaced tag is
       found
     - An error that reaches the register file in the write's data phase
       or later leaves the flag set. An earlier error is cleared.

Resets
~~~~~~

Each reset asserts asynchronously and is released on its own clock
through two flops. ``rst_core_n`` must be low for at least 16
``clk_core`` cycles and ``rst_fabric_n`` for at least 16 ``clk_fabric``
cycles, with both clocks running. The first transfer may start at the
first edge after the synchronizer releases. A transfer whose address phase
is sampled at the second rising edge of ``clk_fabric`` after
``rst_fabric_n`` rises, or earlier, gets ERROR. From the third edge on it
gets OKAY. ``smp_ready`` rises once the configuration has been reloaded.

The AHB response stage has no reset and can hold any value after power-up
or shift. With no transfer addressed to the block, ``ahb_hreadyout`` is 1
from the first rising edge of ``clk_fabric`` and ``ahb_hresp`` is 0 from
the second, whatever either reset does. A transfer may start at the second
edge. The stage's first flop holds ``ahb_hreadyout`` low for the first
cycle of an ERROR response and its second flop holds ``ahb_hresp`` high for
the second cycle.

Partition ports
---------------

Every partition port is registered inside the partition, and the top
registers its side too, so no combinational path crosses a partition edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, or its group's shift clock in shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low, low for at least two
       ``clk`` cycles
   * - ``in_valid``
     - in
     - 1
     - one transfer: a beat, or a frame-end marker
   * - ``in_warm``
     - in
     - 1
     - the beat is warm-up data for the partition's newest window
   * - ``in_flush``
     - in
     - 1
     - the transfer is a frame-end marker; ``in_data`` is unused. A
       marker reaching a partition with no window of its frame pending is
       ignored.
   * - ``in_data``
     - in
     - 128
     - the sample beat, with tag bit 4 (lane 2, bit 14) replaced by the
       window's configuration generation
   * - ``in_credit``
     - out
     - 1
     - one input queue entry freed. The top may send into the freed entry
       from the cycle in which ``in_credit`` is high.
   * - ``out_valid``
     - out
     - 1
     - one LLR beat
   * - ``out_data``
     - out
     - 64
     - eight LLRs, as at ``llr_data``
   * - ``out_credit``
     - in
     - 1
     - one collector entry freed
   * - ``cfg_valid``
     - in
     - 1
     - load one configuration set. A window's first beat may arrive in
       the cycle of its set's load.
   * - ``cfg_set``
     - in
     - 1
     - the set loaded
   * - ``cfg_scale``
     - in
     - 8
     - ``c``
   * - ``cfg_taps``
     - in
     - 32
     - ``g[1]`` in bits 7:0 to ``g[4]`` in bits 31:24
   * - ``stat_idle``
     - out
     - 1
     - nothing held in the partition
   * - ``stat_error``
     - out
     - 1
     - sticky: a transfer arrived with no queue entry free
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 27 each
     - scan chains

The input queue holds eight transfers and the collector four beats for
each partition, so the top starts with eight input credits and a partition
with four output credits after reset.
