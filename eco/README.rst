ECO 1: register decode
======================

The released register file decodes only ``ahb_haddr[5:2]``, so its map
repeats every 64 bytes across the block's 4 KB window and a stray write
anywhere in the window can raise ``CTRL.commit`` or clear
``STATUS.format_error``. ECO 1 decodes ``ahb_haddr[11:6]`` as well. An
access with any of those bits set reads 0 and ignores writes, with an OKAY
response and no wait state, as the unmapped offsets 0x20 to 0x3F already
do. The ports and the rest of the design stay as they are.

The frozen sources are not edited, because make rebuilds the released
database from them. The change is kept in ``eco1.patch`` instead. The
documents are not frozen, and the interface's register map is the newest
release's, so the patches leave it alone:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/top/bcjr_regfile.v``
     - An address phase with ``ahb_haddr[11:6]`` not zero sets
       ``data_index[3]``, which lands it on the unmapped offsets 0x20 to
       0x3C. Only the input logic of that one flop on ``clk_fabric``
       changes.
   * - ``tb/bcjr_tb.sv``
     - New test ``ahb_alias``. The ``ahb`` test now expects offsets from
       0x40 up to be unmapped, and ``+test=`` takes a chain of tests
       separated by commas.
   * - ``designs/bcjr_top.json``, ``designs/bcjr_part.json``
     - The ``ahb`` run becomes ``+test=ahb,ahb_alias``. A bench may have
       twelve runs at most, and it already had twelve.
   * - ``doc/verification.rst``
     - The ``ahb`` run's row in section Testbench runs names
       ``ahb_alias`` and what it shows.
   * - ``signoff/bcjr_top.toml``
     - The unread-input allowance for ``ahb_haddr[6]`` to ``ahb_haddr[11]``
       is removed.

``ahb_alias`` sets ``STATUS.format_error`` with a misplaced tag, writes a
second set to ``SCALE`` and the taps without committing it, and then writes
``CTRL`` and ``STATUS`` at offsets above 0x3F (0x040, 0x400, 0x404, 0xFC0
and others, in bytes, halfwords and words). Each write is followed at once
by a read of ``STATUS``, which must show no pending commit and the error
flag still set. Every offset of four 64-byte blocks above the map must
read 0, and writes there must leave the registers as they were. The next
frame must still match the set that the core held, and a commit and a
clear at offsets 0x000 and 0x005 must work as before. Every transfer must
end with OKAY in one cycle.

Building the copy
-----------------

``make eco-source`` copies the committed sources (``rtl``, ``tb``,
``tests``, ``model``, ``designs``, ``constraints``, ``signoff``, ``flow``,
``doc``, ``eco`` and the Makefile) to ``build/eco1/src`` and applies the
patch there with ``patch -p1 --fuzz=0``. The copy is made again from
scratch whenever the content of an input changes, and the target fails if
any hunk does not apply exactly. The testbench is checked from inside the
copy::

    make eco-source
    cd build/eco1/src
    signoff run signoff/bcjr_top.toml --only lock,design,bench -j 4

Note that the lock check finds no locked folder beside the copy and reads
N/A there. The copy's limits files are the repository's own, which the
patch does not touch.

Physical stage
--------------

The released layout has no spare cells, so ECO 1 is made in the base
layers of the released top's routed database. ``make eco1`` runs the stage
on ``build/bcjr_top/6_final.odb``. ``ECO1_START`` names another start
database, whose synthesized netlist (``1_synth.v``) and parasitics
(``6_final.spef``) must lie beside it, and ``ECO1_BLOCK_VIEWS`` names the
partition views of the same release. Every result goes to ``build/eco1``,
and ``reports/eco1_summary.rpt`` collects the figures.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - result
   * - synthesis of the patched copy
     - ``flow/scripts/synth.tcl``, run inside ``build/eco1/src``
     - ``1_synth.v``
   * - cone tables of the released and the patched netlist
     - ``flow/eco1/cones.tcl``
     - ``cones_released.txt``, ``cones_patched.txt``
   * - patch, hold buffers, placement and global route
     - ``flow/eco1/patch.tcl``
     - ``5_1_patch.odb``, ``reports/eco1_patch.rpt``
   * - detailed route
     - ``flow/eco1/route.tcl``
     - ``5_eco.odb``, ``reports/eco1_route.rpt``
   * - the start's wiring back on every net that the ECO did not change
     - ``flow/eco1/keep.tcl``
     - ``5_3_keep.odb``, ``reports/eco1_keep.rpt``
   * - database, DEF, netlist, GDS with the partitions merged, parasitics
     - ``flow/scripts/final.tcl``, then ``flow/handoff/gds.py``
     - ``6_final.*``
   * - AHB input slack of the start and the result in each mode
     - ``flow/eco1/timing.tcl``
     - ``reports/eco1_ahb_*.rpt``

Gate and net names differ between the two netlists, and ABC restructures
logic well away from the change (swapped AND inputs, a mux tree in another
order, another Vt on the reset's inverters), so we compare cones by
function. Each net gets a signature, its value under 512 patterns in which
every register output, input port and partition output takes bits seeded
from its own name. A register whose input has a different signature in the
two netlists has a new cone. On release 1.0 that is
``u_regfile.data_index[3]`` alone, out of 6,967 endpoints.

The patch session first checks that every endpoint of the start database
has the released netlist's signature (the scan outputs aside), so a start
database that does not match its netlist is refused. It then walks the new
cone back from the register. Buffers that serve only this register stay. A
net whose signature is already found in the register's present cone is
reused, the nearest one, so that the hold buffers that the flow gave it
stay too. Everything else becomes a new gate with the patched netlist's
cell, and gates left without loads are removed. Afterwards every endpoint
must have the patched netlist's signature.

The release left ``ahb_haddr[6]`` to ``ahb_haddr[11]`` unread, so they had
no port buffer. Each input port that had no load before the patch and has
loads after it gets a BUFx2 of its own at its pin, as the release's other
inputs have, since every input port must meet a buffer before any logic
(sign-off's ``electrical`` check, item ``port_buffers``, which failed on
the first attempt at release 1.2 without them). The six new address inputs
still reach the register without hold buffers. They are timed as the flow's own ECO times the group A inputs in shift mode
(``flow/bcjr_top/eco/ports.tcl``), from the earlier of the top's and the
partitions' mean clock arrival less 20 ps, with 10 ps of hold margin.
BUFx2 cells go in front of the pin that the new logic drives until the
register meets that, so every path into it is delayed alike.

Fillers within 5 um of the register are removed, every other cell is
locked, and the detailed placer puts the new cells on the nearest free
sites. The other cells are then set back to PLACED and the gaps filled.
Nets whose pins changed lose their wires and are routed between
``global_route -start_incremental`` and ``-end_incremental``, and the
detailed router keeps the wires of every other net. Note that the router
reads 276 spacing violations on the released wiring, between clock nets
with the non-default rule and the M1 and M2 rails, also on the unchanged
release 1.0 database. From its fourth pass on it reroutes the nets at
those markers, 150 of them on release 1.0, most of them clock nets. So it
stops after three passes, in which it leaves routed nets alone. A marker
left on the ECO's nets and cells shows a routed net in the way, which then
loses its wires, and the router runs again. Every marker left at the end
must lie between nets and cells that the ECO did not touch. Sign-off holds
nets with the non-default rule to the LEF's spacing, and the release passed
its routing and DRC checks with this wiring.

The router writes back more than the ECO's nets: on release 1.0 it
rewrote 70 clock nets with the non-default rule whose shapes it did not
move, and 44 others in another order, so sign-off's ``nets_rerouted``
read 92. The keep stage therefore compares every other net's wire with the
start's, item by item (paths, points, vias, rules, rectangles), and where
they differ and the changed points lie more than 2 um from every wire of
the ECO's nets, it writes the start's wire back. Each copy is decoded
again and must equal the start's items and raw words; otherwise the stage
fails. ``make check-eco1-keep-fault`` moves one point of the first copy by
one unit and must see that failure. A net whose pins changed but that the
ECO's list lacks also fails the stage.

``signoff/eco1.toml`` signs the ECO off with the top's limits, the patched
RTL (``build/eco1/bcjr_top.json``, which names the files of the patched
copy) and the ECO's netlist and database. Its ``[frozen]`` table keeps the
start's ports, pins, pin order, outline, placement and clock tree. The
removed gate is listed under ``except``, so that list must follow
``reports/eco1_patch.rpt`` when the stage starts from another release.
``make eco1-signoff`` runs it on the stage's own variables.

Status
------

Run eco1-01 (``runs/eco1-01.rst``) made the stage on release 1.1's
database, and release 1.2 (``runs/release-1.2.rst``) is the same stage from
a fresh clone with the whole sign-off. ``make eco1-views`` writes the
ECO's top views for the hand-off.

A metal-only version
--------------------

The release has no spare cells, so ECO 1 places fifteen new cells and
removes one, and its base layers differ from the release's. A metal-only
version would have needed, placed in the release already:

- the logic, within a few micrometres of ``u_regfile.data_index[3]``: an
  OR5 and an OR4, or gates that make a 7-input OR from smaller ones (two
  NOR4 and a NAND2, say), and an AND3 to replace the register's OA211.
  The OA211 itself could stay in place with its output unloaded, so
  nothing would be removed;
- a buffer beside each of the six ``ahb_haddr[11:6]`` pins on the west
  edge, since every input must meet a buffer before its logic;
- the hold delay: with the port buffers the register still missed the
  stage's hold criterion (above) by 57.9 ps. Six BUFx2 did it here;
  spare delay cells, or longer wires on the upper layers from the pins,
  would do it without new cells;
- free tracks from those pins to the register, which the release has (the
  new nets routed in one round).

Spares are placed after global placement with their inputs tied and
``dont_touch`` set; about a dozen cells of this kind near each register
bank of the spine would have served. With them, ``[frozen]`` could also
keep ``base_layers``.

Trial on release 1.0
--------------------

The stage ran on release 1.0's top and partition views, four threads a
tool. The new logic is an OR5 and an OR4 (``ahb_haddr[11:5]`` with the
select term) into an AND3 that replaces the register's OA211, and seven
BUFx2 hold buffers in front of the register's own hold buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - endpoints with a new cone
     - 1 of 6,967 (``u_regfile.data_index[3]``)
   * - cells added, removed, resized, moved
     - 10, 1 (``_20175_``), 0, 0
   * - nets routed
     - 20 changed, and ``net2787`` (the register's scan enable) in the way
   * - router markers on the ECO's nets and cells
     - 1 short after the first round, 0 after the second
   * - router markers on wiring that the ECO left alone
     - 276, the same as on the unchanged database
   * - whole design, extracted (SS setup, FF hold)
     - 19.9 ps and 6.9 ps, as before
   * - run time (synthesis, cones, patch, route, final)
     - 6 s, 18 s, 3.1 min, 61 min (two rounds), 2.9 min

.. list-table:: AHB input slack in ps, before and after
   :header-rows: 1

   * - paths
     - func, SS setup
     - func, FF hold
     - shift, FF hold
   * - ``ahb_haddr[5]``
     - 495.7, 219.2
     - 92.6, 193.4
     - 76.9, 177.7
   * - ``ahb_haddr[6]`` to ``ahb_haddr[11]``
     - none, 444.5
     - none, 91.7
     - none, 76.1
   * - other AHB inputs
     - 291.1, 219.3
     - 92.2, 92.3
     - 76.5, 76.6

The hold buffers delay every path into the register, so the worst AHB
input's setup slack at SS falls from 291.1 to 219.3 ps. Capture mode gives
the same figures as func.

The frozen check of sign-off passes on this result, with
``cells_added = 10``, ``cells_moved = 0`` and ``nets_rerouted = 92``. Only
22 of those nets changed in shape. In the other 70, all with the clock
tree's non-default rule, the router has rewritten the tapered segments
next to pins with the rule's name and the same geometry, so the
``nets_rerouted`` goal fails. The other checks have not been run on the
ECO's layout.

ECO 2: SCRATCH register
=======================

ECO 2 adds ``SCRATCH`` at offset 0x20 to release 1.2's function: eight
bits written through byte lane 0, reset to 0 by the fabric reset, read as
``{24'd0, scratch}``. Every other offset behaves as in release 1.2. It is
meant to be made in metal only, on the spare base's routed top, by
reconnecting spare cells near the register file.

``eco2.patch`` applies after ``eco1.patch``, both with ``--fuzz=0``:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/top/bcjr_regfile.v``
     - A ninth address-phase flop, ``data_scratch``, registers that the
       word address is exactly 0x20 (``ahb_haddr[5]`` set, ``ahb_haddr[4:2]``
       and ``ahb_haddr[11:6]`` clear). The eight SCRATCH flops load
       ``ahb_hwdata[7:0]`` when ``write_byte0`` and that flag are high, and
       read data bits 7 to 0 are ORed with SCRATCH under the flag.
   * - ``tb/bcjr_tb.sv``
     - New test ``scratch``. The ``ahb`` test counts 0x24 to 0x3F as
       unmapped and checks SCRATCH after reset and after unmapped writes.
   * - ``designs/bcjr_top.json``, ``designs/bcjr_part.json``
     - The ``ahb`` run becomes ``+test=ahb,ahb_alias,scratch``.
   * - ``doc/verification.rst``
     - The ``ahb`` run's row names ``scratch``.

The flag has to include ``ahb_haddr[4:2]``. ECO 1 folds every offset from
0x40 up onto ``data_index`` 8, which is why the flag exists at all, but a
flag of ``ahb_haddr[11:5] == 1`` alone still answers at 0x24 to 0x3C, as
``scratch`` showed on a first version of the patch.

``scratch`` writes and reads back several values, checks each byte lane
with byte, halfword and word writes, writes beside SCRATCH (0x000, 0x024
to 0x03C, 0x040, 0x060, 0x420, 0x7E0, 0xFC0 and 0xFE0) and checks that
SCRATCH is unchanged and the written offset reads 0, and checks that a
core reset keeps SCRATCH while a fabric reset clears it. Every transfer
must end OKAY in one cycle.

``make eco2-source`` builds the doubly patched copy in ``build/eco2/src``.
``make check-eco2-scratch`` runs ``ahb,ahb_alias,scratch`` there (BENCH
PASS) and ``scratch`` on the same copy with release 1.2's register file,
where it fails: ``word writes to SCRATCH: SCRATCH reads 00000000 after
writing 000000a5 to 020 (size 2), expected 000000a5``. ``make ci-eco2``
runs the ``eco2`` configuration's lock, design and bench checks on the
copy.

The physical stage (``make eco2``, ``flow/eco2/rewire.tcl``) works on
the spare top's routed database. It finds the nets it needs from the
release's structure (the tap registers' ``ahb_hwdata`` branch after its
hold buffers, the address phase registers, the read data's buffers, and
the leaf clock net and ``scan_en`` net of the register file flop nearest
to each new flop, at most three new flops a leaf) and stops if one is
missing. It takes nine spare flops and
77 spare gates of the west clusters, each the nearest free one to where
it is needed, moves their inputs off the tie nets and gives every output
a net of its own: the address-phase flag for "offset exactly 0x20", the
write enable and the eight SCRATCH flops with their load and keep terms
(each through two buffers, which two inverters by its NOR drive), and
the read merge, an OR of SCRATCH's term into ``ahb_hrdata[7:0]``
built as a NAND of the inverted read data and a buffered NAND of the flag
and the bit. The nine flops join chain 162 of shift group A in placement
order, between ``u_regfile.data_lanes[0]`` and ``u_regfile.format_error``
(209 flops), and the stage rewrites the chain report with that length.
``reports/eco2_rewire.rpt`` lists every cell used and every net with new
pins. The spare stage's routing session (``flow/spare/route.tcl``) then
routes only those nets, with every other net held, and the keep stage
writes the start's wire back on the rest. ``signoff/eco2.toml`` judges
the result against the spare top, keeping ``base_layers``, ports, pins,
pin order and outline, with cells added, moved and removed at 0 and the
nets rerouted at most 160 (its derivation is in the configuration).

ECO 3: status crossings
=======================

ECO 3 mends two faults of the register file's status crossings in release
2.1. Both are status only, and no LLR is affected:

- Every status synchronizer and the pass filter took the fabric reset, so
  after a fabric reset they restarted at 0 and were first loaded at the
  edge that samples the first transfer allowed. That read returned 0 for
  ``FRAMES`` and for ``STATUS.idle``, ``pass``, ``overflow`` and
  ``core_reset``, and ``core_reset`` read 0 for two fabric cycles while
  the core was still in reset. That signal also masks the error toggle's
  return to 0 in a core reset.
- ``FRAMES`` crossed as a Gray code with no filter. A core reset clears all
  eight bits on one core edge, and each bit reaches its synchronizer over
  its own wire, so a fabric edge between their arrivals took a mix: from 85
  (Gray 0x7F) a read could return 127, or 31 as the register file's bench
  shows.

``eco3.patch`` applies after ``eco1.patch`` and ``eco2.patch``, all with
``--fuzz=0``:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/top/bcjr_regfile.v``
     - The status synchronizers and the pass filter have no reset. Both
       clocks run through a fabric reset, so they hold the core's state
       when it ends. ``FRAMES`` gets the pass number's filter: a value is
       taken only after two equal fabric samples (``frames_last``,
       ``frames_stable``), and the Gray decode reads the filtered value.
   * - ``tb/bcjr_tb.sv``
     - New test ``status_after_fabric_reset``.
   * - ``designs/bcjr_top.json``, ``designs/bcjr_part.json``
     - The ``fabric_reset`` run becomes
       ``+test=fabric_reset,status_after_fabric_reset``.
   * - ``doc/verification.rst``
     - The ``fabric_reset`` run's row names the new test.

``status_after_fabric_reset`` sends five one-window frames (one with a
misplaced frame-end tag), resets the fabric side for its minimum length and
reads ``FRAMES`` and ``STATUS`` from the first transfer that gets OKAY, its
address phase at the third ``clk_fabric`` edge after the release, in both
orders and at another fabric phase. ``FRAMES`` must read 5 and ``STATUS``
the core's idle and pass with pending and format_error cleared. A third
fabric reset ends while the core is in reset, and the first read must show
``core_reset``. The top bench cannot show the mixed count, because the RTL
changes every bit in the same time step and a bench may not reach inside
the design. ``tests/eco3/frames_tb.v`` therefore drives the register file
alone, with each ``frames_gray`` bit delayed by its own amount up to
1.9 ns, counts to 85 and clears the count at 40 phases of ``clk_fabric``,
reading ``FRAMES`` in every fabric cycle. Every read must be 85 or 0, and
every count on the way must be read in order.

``make check-eco3-status`` (``tests/eco3/check_eco3.sh``) runs both on the
triply patched copy, where they pass, and on release 2.1's copy, where
they fail: ``FRAMES reads 0, expected 5`` for the first, and ``FRAMES
reads 31 around a core reset 150 ps after a fabric edge, expected 85 or
0`` for the second. ``make ci-eco3`` runs the ``eco3`` configuration's
lock, design and bench checks on the copy.

Physical stage
--------------

``make eco3`` (``flow/eco3/rewire.tcl``) works on ECO 2's routed top in
metal only, as ECO 2 did on the spare base:

- The fabric reset's nets are found from ``rst_fabric_n`` through the test
  mode bypass (an AO21, high once released, and an AOI21, low), with every
  buffer and inverter behind them. In the cone of each of the 30 status
  flops, every input on such a net is tied to the value that the net has
  once released: a low to the nearest cluster's tie net, a high to a spare
  inverter on that net, four pins at most to one. A tied gate must reach no
  register but the status flops, or the stage stops.
- The filter takes sixteen spare flops and 45 spare gates: an XOR2 a bit
  that compares each synchronizer output with ``frames_last`` and an
  inverter after it, the AND of the eight results from four NOR2, two
  NAND2 and a NOR2, two inverters and four buffers that carry equal and
  differ to the bits, and an AO22 and an XOR2 with one input high (the
  inverter) a bit for ``frames_stable``. Each new flop keeps the polarity
  of the net that it replaces, so the Gray decode's gates move from the
  synchronizer's output to ``frames_stable`` unchanged; a hold buffer that
  carries the synchronizer's output to the next scan input alone stays on
  the chain (seven of the eight bits have one).
- ECO 2 left the west clusters 7 AO22, 16 inverters, 6 buffers and 2 NAND2,
  so the stage picks cells by the wire that each drives. The tree's two
  NAND2 are taken first as a pair, with the NOR2 of the halves and the
  inverters next to them; each compare's XOR2 is taken together with the
  inverter that it drives, and each XOR2 inverter together with the flop
  that it drives. Inverters, buffers, AO22 and the flops drive the long
  wires, and the stage stops if a net over 25 um is driven by an xp33 or
  xp5 gate (its reach table in ``reports/eco3_rewire.rpt``).
- Group A's only top chain (bit 162) holds 209 flops, 9.4% above the
  shortest chain, so sixteen more would put it at 17.8%. Each bit's two
  flops go instead at the end of a chain of partition 0 or 3, also group
  A, between the partition's ``scan_out`` pin and the top's port, cutting
  the buffer path that passes nearest to them: the chain's wire reaches
  ``frames_stable``, whose output goes on to ``frames_last``, whose output
  drives the cut buffer. ``frames_stable`` feeds the Gray decode on the
  register read path, so it carries only the short wire to
  ``frames_last``. Eight chains then hold 204 or 205 flops. No spare flop
  more than 70 um from every such buffer path is taken. The chain report
  gains a table of these chain ends, which the chain check and the top
  shift simulation read.

The spare stage's routing session routes only the changed nets. It looks
for held nets within 0.1 um of a new wire only after its first round, so
``flow/eco3/close.tcl`` searches the routed database again after the
rounds, and while it finds any, the rounds run again from the rewired
database with those nets left to the router too (four passes at most).
The keep stage then writes the start's wire back on every other net, and
``signoff/eco3.toml`` judges the result against ECO 2's top with
``base_layers``, ports, pins, pin order and outline kept and cells added,
moved and removed at 0. ``make eco3-timing`` times ECO 2 and ECO 3 in one
session a mode and corner (``flow/eco3/timing.tcl``).

Building it on a new machine
----------------------------

ECO 3 starts from ECO 2's database, so a machine without the earlier
builds makes releases 1.1, 1.2 and 2.1 first. The partition's spare stage
and its sign-off run (whose report the top's levels check reads) can go
beside the top's stages once the partition is final:

.. code-block:: sh

   make -j2 top-final THREADS=8          # release 1.1, both levels
   make spare-part THREADS=8             # beside the top, once build/bcjr_part is final
   signoff run signoff/bcjr_part_spare.toml -D spare=build/bcjr_part_spare \
     -D start=build/bcjr_part -j 5 --out build/signoff/release_part_spare
   make eco1 THREADS=8                   # release 1.2
   make spare-top THREADS=8 && make eco2 THREADS=8 && make eco3 THREADS=8
   make eco3-signoff ECO3_RECORD=--record SIGNOFF_CORES=8

On this machine, with continuous integration and other runs beside it,
``make -j2 top-final`` took 5 hours 20 minutes (run frozen-05), of which
the partition was final after 84 minutes and the top's routing and its
ECO stage took most of the rest; release 2.1's record gives 36, 33 and 24 minutes
for ``make eco1``, ``spare-top`` and ``eco2``, and about 70 minutes for a
top's sign-off run, most of it in ``drc``. In the build of run eco3-01
on the same machine they took 80, 56 and 31 minutes, and ``make eco3``
92 minutes (two routing rounds). On a new machine with nothing beside
them (run eco3-02), ``make -j2 top-final`` took 2 hours 35 minutes,
``make eco1`` 32 minutes, ``spare-top`` 15, ``eco2`` 14 and ``eco3`` 23,
with the faster search for close held nets of commit 1ec2655. With the
close-net passes, ``make eco3`` took 62 minutes beside sign-off runs on
the same machine (run eco3-03): 16 minutes for the first round and 13 to
15 for each of its three passes, which freed 92, 11 and 1 held nets and
then found none. Run eco3-03 is release 2.2; its ``--release`` run took
43 minutes at seven cores, ``drc`` most of it.
