siena-bcjr integration notes
============================

siena-bcjr is delivered as one hard block, ``bcjr_top``, which holds six
copies of the hardened partition ``bcjr_part``. The partitions are merged
into the top's GDS and netlists, so an integrator places ``bcjr_top``
alone. The partition's own views are delivered as well, because the top's
timing views and netlist refer to it.

Both levels are signed off. The figures in these notes come from release
1.1, one ``make signoff`` of a fresh clone, unless a table names another
run. Its partition is equal to release 1.0's, and its top differs from
release 1.0's only in the partition's abstract and the supply vias that
follow from it (section Power). What is still open is listed under Known
limitations.

Outline and pins
----------------

``bcjr_top`` is a rectangle of 522.288 x 213.840 um with its origin at
the lower left corner. Signal pins sit on the south and west edges only.
The supplies are 86 vertical M9 straps of each net, 2 um wide every 6 um,
from y = 2.151 to 211.689 um, on which the bumps stand (section Power).

.. list-table:: South edge, west to east (turbo controller's pin order)
   :header-rows: 1

   * - pins
     - layer
     - x (um)
   * - ``smp_valid``
     - M5
     - 180.396
   * - ``smp_ready``
     - M5
     - 181.260
   * - ``smp_data[0]`` to ``smp_data[127]``
     - M5
     - 182.076 to 287.244
   * - ``llr_ready``
     - M5
     - 288.060
   * - ``llr_valid``
     - M5
     - 288.876
   * - ``llr_data[0]`` to ``llr_data[63]``
     - M5
     - 289.692 to 341.868

The south pins lie under the middle partition of the south row, in the
order that the siena-bcjr interface gives (section South pin order), so
the turbo controller's pins can abut them without crossing.

.. list-table:: West edge, south to north
   :header-rows: 1

   * - pins
     - layers
     - y (um)
   * - ``scan_in[175:0]``, ``scan_out[175:0]``
     - M4 and M6
     - 94.092 to 114.156
   * - ``scan_phase``, ``test_mode``, ``scan_en``
     - M4
     - 114.204 to 115.164
   * - ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``, ``scan_clk``,
       ``clk_core``
     - M4
     - 115.212 to 115.404
   * - ``ahb_*`` (86 pins)
     - M4
     - 116.892 to 126.204

The west pins face the west end of the spine, where the register file,
the reset synchronizers and the test clock unit sit. The exact place of
every pin is in the abstract (``bcjr_top.lef``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - ``clk_core``
     - pin ``clk_core``
     - 1.111 ns
     - asynchronous to ``clk_fabric`` and ``scan_clk``
   * - ``clk_fabric``
     - pin ``clk_fabric``
     - 2.0 ns
     - asynchronous to ``clk_core``
   * - ``scan_clk``
     - pin ``scan_clk``
     - 2.5 ns
     - runs in shift only
   * - ``shift_clk_a``, ``_b``, ``_c``
     - decoded from ``scan_clk`` inside the block
     - 5.0 ns, high for 1.25 ns
     - rise 0, 1.25 and 2.5 ns after a rising edge of ``scan_clk``
   * - ``shift_clk_phase``
     - pin ``scan_phase``, a copy of ``shift_clk_a``
     - 5.0 ns
     - output, shift only

Every clock is defined in every mode. The ones that do not run in a mode
are stopped at the clock root muxes by case analysis on ``test_mode`` and
``scan_en``.

The insertion delay from each clock pin to the registers is given below,
without derates, as ``make insertion-report`` measures it in OpenSTA on
the final database of release 1.1 with the func constraints, one corner
a session (``runs/insertion_delay.txt``). The partition's row is what its
timing view states (``min_clock_tree_path`` and ``max_clock_tree_path``).
The partition's ``clk`` pin is reached from ``clk_core`` after 406 to
441 ps at SS, 309 to 341 ps at TT and 254 to 283 ps at FF, and the
partition adds its own delay from that pin.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - pin
     - SS
     - TT
     - FF
   * - ``clk_core`` (top registers)
     - 587 to 705
     - 442 to 539
     - 361 to 446
   * - ``clk_fabric``
     - 140 to 157
     - 101 to 115
     - 80 to 92
   * - ``scan_clk`` (shift clock counter, rising edge)
     - 86 to 88
     - 61 to 62
     - 48 to 49
   * - ``clk`` of ``bcjr_part``
     - 179 to 248
     - 133 to 188
     - 107 to 154

In shift the mean arrival at the port registers of the three groups is
670 ps (A), 804 ps (B) and 931 ps (C) at SS, as sign-off's port skew
check reads it.

The port budgets in the constraints count from the clock edge at one
reference register near the mean register arrival of each clock (for
``clk_core`` the port registers' mean is 659 ps after the pin at SS). An integrator who
times the block from its pins must add that latency to the budgets. The
reset pins and ``scan_in`` count from the ideal clock edge instead.

Resets
------

Both resets are active low, assert asynchronously and are released
through a two-flop synchronizer on their own clock. Both clocks must run
during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Clears the port strip, the distributor, the collector and every
       partition, and drops all data in flight. ``smp_ready`` and
       ``llr_valid`` fall as soon as the pin falls. The register file
       keeps its values, and the core fetches the committed configuration
       again before ``smp_ready`` rises.
   * - ``rst_fabric_n``
     - 16 ``clk_fabric`` cycles
     - Returns the register file's writable registers, ``STATUS.pending``
       and ``STATUS.format_error`` to their reset values and commits them.
       The status read from the core (``FRAMES`` and the rest of
       ``STATUS``) keeps the core's state. The core and its traffic go on.
       An AHB transfer during the reset gets the two-cycle ERROR response.

An AHB transfer two ``clk_fabric`` edges after ``rst_fabric_n`` rises gets
OKAY. In shift the tester holds both resets high.

Test
----

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_fabric``
   * - shift
     - 1
     - 1
     - ``shift_clk_a``, ``_b``, ``_c`` from ``scan_clk``
   * - capture
     - 1
     - 0
     - ``clk_core``, ``clk_fabric``

``test_mode`` also bypasses the reset synchronizers from the reset pins,
so in capture a reset pin reaches the logic directly.

The chains shift in three clock groups whose edges are 1.25 ns apart, to
spread the shift current. A shift proceeds as follows:

1. With ``test_mode`` high and every clock low, ``scan_en`` is raised.
2. ``scan_clk`` runs at 400 MHz. The first rising edge after ``scan_en``
   rises starts group A's pulse, then B follows 1.25 ns later and C
   2.5 ns later, and all three are low from 3.75 to 5.0 ns. Each group
   shifts once every 5 ns.
3. ``scan_phase`` carries group A's clock, so the tester has the phase
   of every group.
4. Each chain's input is driven and its output strobed against its own
   group's clock (section Port budgets).
5. ``scan_en`` is lowered while every shift clock is low, in the last
   1.25 ns of a 5 ns cycle, and capture follows on ``clk_core`` and
   ``clk_fabric``.

There are 176 chains. ``scan_in[i]`` feeds the chain that leaves on
``scan_out[i]``, and no chain crosses a group. Six flops are not on any
chain: the four reset synchronizer flops and the two flops of the shift
clock counter.

.. list-table:: Chains
   :header-rows: 1

   * - ports
     - group
     - contents
     - flops per chain
   * - 0 to 26
     - A
     - partition 0
     - 202 or 203
   * - 27 to 53
     - B
     - partition 1
     - 202 or 203
   * - 54 to 80
     - C
     - partition 2
     - 202 or 203
   * - 81 to 107
     - A
     - partition 3
     - 202 or 203
   * - 108 to 134
     - B
     - partition 4
     - 202 or 203
   * - 135 to 161
     - C
     - partition 5
     - 202 or 203
   * - 162
     - A
     - register file, crossings, resets
     - 200
   * - 163 to 165
     - B
     - port strip input, distributor
     - 190 or 191
   * - 166 to 175
     - C
     - collector, port strip output
     - 194 or 195

A full load therefore takes 203 shift cycles (1.015 us). The groups hold
11,124 (A), 11,495 (B) and 12,868 (C) flops.

Port budgets
------------

Input and output delays are given in ps against the clock named, with the
minimum at 0 in every case. Inputs are driven by ``BUFx4_ASAP7_75t_R``.
Outputs see 5 fF on ``smp_ready``, ``llr_valid`` and ``llr_data`` and
10 fF elsewhere.

.. list-table:: func and capture
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``smp_valid``, ``smp_data``, ``llr_ready``
     - ``clk_core``
     - 450
     -
   * - ``smp_ready``, ``llr_valid``, ``llr_data``
     - ``clk_core``
     -
     - 500
   * - ``ahb_*`` inputs
     - ``clk_fabric``
     - 1,100
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``clk_fabric``
     -
     - 1,000
   * - ``rst_core_n``, ``rst_fabric_n``
     - ``clk_core``, ideal edge
     - 0, with a 1,000 ps bound to any register
     -
   * - ``scan_in``
     - ``clk_core``, ideal edge
     - 0, with a 1,000 ps bound to any register, held still by the tester
     -
   * - ``scan_out``
     - none
     -
     - bounded at 1,000 ps, not strobed
   * - ``scan_phase``
     - ``shift_clk_a``
     -
     - 2,000

.. list-table:: shift
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``ahb_*``, ``scan_phase``, chains 0 to 26, 81 to 107 and 162
     - ``shift_clk_a``
     - 2,000
   * - ``smp_valid``, ``smp_data``, ``smp_ready``, chains 27 to 53, 108
       to 134 and 163 to 165
     - ``shift_clk_b``
     - 2,000
   * - ``llr_ready``, ``llr_valid``, ``llr_data``, chains 54 to 80, 135
       to 161 and 166 to 175
     - ``shift_clk_c``
     - 2,000

``test_mode`` and ``scan_en`` are static in every mode and carry no
budget. The reset pins are not timed to ``smp_ready`` and ``llr_valid``
in shift, because the tester holds them high.

Power
-----

The supply is 0.7 V (TT), 0.63 V at SS and 0.77 V at FF. Bumps stand at a
50 um pitch in four rows of eleven, VDD and VSS in a checkerboard, 22 of
each net. Each is a 16 um pad centred midway between a VDD and a VSS
strap, so it covers two or three M9 straps of its own net. The sign-off
table ``signoff/bcjr_top.bumps.toml``, which the floorplan writes, gives
each bump as a feed point every 4 um along each of those straps under the
pad, 224 points for VDD and 240 for VSS.

.. list-table:: Bump centres (um)
   :header-rows: 1

   * - row y
     - VDD x
     - VSS x
   * - 31.92
     - 8.66, 108.66, 208.66, 308.66, 408.66, 508.66
     - 58.66, 158.66, 258.66, 358.66, 458.66
   * - 81.92
     - 58.66, 158.66, 258.66, 358.66, 458.66
     - 8.66, 108.66, 208.66, 308.66, 408.66, 508.66
   * - 131.92
     - 8.66, 108.66, 208.66, 308.66, 408.66, 508.66
     - 58.66, 158.66, 258.66, 358.66, 458.66
   * - 181.92
     - 58.66, 158.66, 258.66, 358.66, 458.66
     - 8.66, 108.66, 208.66, 308.66, 408.66, 508.66

.. list-table:: Power and current at TT
   :header-rows: 1

   * - case
     - power
     - current per rail
     - mean per bump
   * - workload (func), top cells and six partitions
     - 278.6 mW
     - 398 mA
     - 18.1 mA
   * - 1.25 times the workload
     - 348.2 mW
     - 497 mA
     - 22.6 mA
   * - shift, half the flops toggling
     - 123.8 mW
     - 177 mA
     - 8.0 mA

The workload row is the top's sign-off power, which counts each partition
copy at the 44.85 mW of the partition's own sign-off run. The shift row is
from the project's own drop check, which counts each partition at
17.93 mW. The SRAMs are counted at 1.2 mW per 128x64 and 0.8 mW per 64x64
on top of their Liberty power in func. The workload figures rest on
typical-only SRAM views and are estimates.

.. list-table:: Power by kind (mW, whole block)
   :header-rows: 1

   * - case
     - logic
     - clock tree
     - SRAMs
     - total
   * - workload, sign-off
     - 100.99
     - 31.23
     - 146.34
     - 278.57
   * - shift, own check at half toggle
     - 87.45
     - 7.45
     - 28.92
     - 123.81

In shift the logic draws close to what it draws at the workload, as the
specification expects. The clock tree and the SRAMs draw far less, because
the shift clock runs at 200 MHz and no SRAM is read or written. The SRAMs
are not held to leakage, though. Their read and write enables are gated
by ``scan_en``, but their clock pins take the shift clock, and their
Liberty views charge 1.345 pJ on every edge of each clock pin, so each
SRAM draws about 1.2 mW in shift (0.13 mW of it leakage).

The static drop limit is 3% per rail at 1.25 times full load, that is
2.4% at the workload. It is shared as 2.0% for the top's grid and 0.4%
inside a partition, and the two drops add. ``make ir-reports`` writes
each level's drop with its map, and the sum, into ``runs/ir``.

.. list-table:: Static drop, top and partition added
   :header-rows: 1

   * - case
     - rail
     - top (2.0%)
     - partition (0.4%)
     - sum (2.4%)
   * - workload
     - VDD
     - 0.559%
     - 0.234%
     - 0.793%
   * - workload
     - VSS
     - 0.476%
     - 0.218%
     - 0.694%
   * - shift
     - VDD
     - 0.605%
     - 0.299%
     - 0.904%
   * - shift
     - VSS
     - 0.636%
     - 0.306%
     - 0.942%

The functional drops are from the sign-off runs of both levels at the
workload. The shift drops are from the project's own check (``make
check-ir-part`` and ``make check-ir-top``), with half the flops toggling
on every shift clock.

Sign-off's solver takes a hardened block's current at the centre of each
of its supply pin shapes. The partition's abstract therefore draws each
of its 15 M6 supply straps of a net as abutting pieces, one for each V5
landing of the partition's M5 straps on it (968 pieces on VDD and 974 on
VSS), which is where the partition's grid takes its current from M6. The
union of the pieces is the strap, and ``make check-pin-pieces`` checks
that. A tool that reads the abstract as plain pins sees the same straps
as before. With the pins drawn whole, the solver put a partition's whole
current on the middle column of its straps and read 3.63% at the top in
release 1.0. With the pieces, each partition's current rises to the top's
M7 straps through 240 V6 arrays for each net. No array carries more than
6.3% of its partition's current (those stand next to a bump), and the
median array carries 0.12 to 0.23%. ``runs/ir/bcjr_top_entry.txt`` gives
the figures of each copy.

The top's grid lands a 4 x 7 array of V6 cuts at every crossing of an M7
strap with a partition's M6 pin, 2,942 arrays and 82,376 cuts over the six
partitions. A tool that builds a grid onto the pieces may fit each array
into one piece and cut it short where a piece ends under the strap, as
pdngen does. The top's grid script puts the full array back there.

The own check's functional run of both levels takes every flop toggling
at 0.5 a core cycle. At the top it reads 1.864% (VDD) and 1.609% (VSS) at
529.5 mW, within the top's 2.0%. Inside the partition it reads 1.350% and
1.379% at 84.82 mW, with three times the workload's logic power, which is
printed for comparison and not judged. Run with each instance at its power in the partition's
sign-off run, the same check reads 0.235% and 0.218% at the same place as
the solver (0.234% and 0.218%), so the two models agree and the
difference is activity alone. The vectorless run concentrates its power
in the arithmetic's XOR trees, where it propagates toggle rates above one
a cycle.

Hand-off views
--------------

``make views`` writes every view of both levels into ``build/handoff``
from the final databases and checks them. ``make ir-reports`` writes the
IR reports into ``runs/ir``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read by
   * - ``bcjr_top.gds``
     - layout with fillers and taps, the partitions merged
     - DRC, LVS, the chip's stream-out
   * - ``bcjr_top.lef``
     - abstract: pins, obstructions of every used layer, supply pins on M9
     - chip floorplan and routing
   * - ``bcjr_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the func mode, without derates
     - chip STA with the block as a cell
   * - ``bcjr_top.v``
     - netlist without fill, decap and tap cells
     - simulation, STA of the block in context, equivalence
   * - ``bcjr_top_physical.v``
     - netlist with every cell and the supply connections
     - LVS, power-grid analysis
   * - ``bcjr_top.spef``
     - extracted parasitics of the top
     - STA in context, at every corner
   * - ``bcjr_top_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints of each mode
     - STA in context
   * - ``bcjr_part.*``
     - the same views of the partition, with its M6 supply pins drawn as
       pieces at the V5 landings (section Power)
     - STA in context of the top's netlist, which instantiates it

The kit has one extraction rule set, so one SPEF serves every corner. The
timing models were written without driving cells on the inputs, so that
the chip's own drivers apply. The constraints are the project's mode files
with every sourced file written in. The sign-off helper that picks the
reference register of each clock is replaced by the register it chose on
the final layout, so the files read without it.

Release 1.2: ECO 1
------------------

Release 1.2 is release 1.1 with ECO 1 made on the top's routed database
(``eco/README.rst``): the register file decodes ``ahb_haddr[11:6]`` as
well, so the register map no longer repeats every 64 bytes across the
block's 4 KB window. An access at offset 0x40 or above reads 0, ignores
writes and ends OKAY with no wait state, as the unmapped offsets 0x20 to
0x3F do (siena-bcjr interface, section Registers).
A driver that used an aliased offset must use the offset below 0x40.

For an integrator:

- The pins, their order and places, the outline and the supply straps
  are those of release 1.1, and so is the abstract (``bcjr_top.lef`` is
  equal). The partition and all of its views are release 1.1's.
- ``ahb_haddr[6]`` to ``ahb_haddr[11]`` now load the register file,
  each through a buffer at its pin. The top's timing models gain their
  setup and hold arcs, and their pin capacitance (0.8 to 1.2 fF at SS)
  replaces 0. The other AHB inputs' budgets are unchanged.
- Fifteen cells were added (six at those pins, nine beside the register
  file) and one removed; every other cell is where it was, and the clock
  tree is unchanged.
- ``make eco1-views`` writes the top's views of release 1.2 into
  ``build/eco1_handoff``, beside a copy of the partition's views of release
  1.1, and checks them as ``make views`` does. On release 1.2's build the
  check passed and found its planted pin (4 min).

The figures of these notes stay those of release 1.1 unless
``runs/release-1.2.rst`` gives another.

1,000 MHz grade
---------------

The 1,000 MHz grade is release 1.2's block with ``clk_core`` at
1.000 ns, built by ``make g1000-TARGET`` (siena-bcjr specification,
section 1,000 MHz grade). It is meant as a drop-in for the 900 MHz
block:

- The outline, the pins, their order and places, and the bumps are the
  released ones. ``make g1000-check-views-top`` compares the grade's top
  abstract with a table of release 1.2's (``tests/views``).
- The port budgets are unchanged as absolute delays, so the turbo
  controller's interface timing is the same, except that ``clk_core``'s
  period is 1.000 ns. ``clk_fabric``, ``scan_clk`` and the shift clocks
  are unchanged.
- Power rises with the clock. The grade's partition draws 49.7 mW at the
  workload against 44.9 mW (run ``g1000-part-01``), and the whole block
  308.84 mW against 278.57 mW (run ``g1000-top-04``, sign-off on the
  workload, TT). The SRAM access power is counted at 1.334 and
  0.889 mW. Sign-off's drop at the top is 0.528% (VDD) and 0.511% (VSS).
- The top's grid has twice the released M7 straps (every 5.12 um for each
  net), since the own functional drop check on the released grid read
  2.070% at the grade's power (run ``g1000-ir-01``); on run
  ``g1000-top-04`` it reads 1.899%. The supply pins are unchanged.
- The grade's hand-off views come from ``make g1000-views`` in
  ``build/g1000/handoff``: abstract, netlists, one timing model a corner
  (each written in a session of its own, from constraints without
  ``set_driving_cell``), the constraints of each mode at 1.000 ns, GDS
  and parasitics. ``make g1000-check-views-top`` and
  ``g1000-check-views-part`` passed on run ``g1000-top-04``, with the
  top's abstract equal to release 1.2's.
- Clock insertion at the top (``runs/insertion_delay_1000.txt``, run
  ``g1000-top-04``): ``clk_core`` reaches its 2,586 register pins between
  571.1 and 717.6 ps at SS and 354.1 and 444.9 ps at FF, against 586.5
  to 704.5 ps at SS in release 1.1.
- What an integrator changes: the core clock's period to 1.000 ns and the
  block's timing models to the grade's. Placement, pins, bumps, supply
  connections, the fabric and shift clocks and the port budgets in ps
  stay as they are.
- The grade is released as release 2.0, beside release 1.2, with flat
  timing of the whole block met in every mode and corner (setup
  +12.4 ps, hold +6.0 ps; ``runs/flat_timing_1000.txt``). Its hold margin
  at FF is thin: +5.1 ps in the top's sign-off.

Release 2.1: spare cells and SCRATCH
------------------------------------

Release 2.1 is release 1.2's block with spare cells in both levels, and
ECO 2 made on them in metal only. ECO 2 adds one register, ``SCRATCH`` at
offset 0x20 (siena-bcjr interface, section Registers): eight bits written through byte lane 0, reset to 0 by the
fabric reset, read as ``{24'd0, scratch}``. It has no effect on the block
and serves software as a scratch byte. Offsets 0x24 to 0x3F and every
offset from 0x40 up still read 0 and ignore writes.

For an integrator:

- The pins, their order and places, the outline, the bumps and the
  supply straps are those of release 1.2, and the abstracts of both levels
  equal releases 1.2's and 1.1's (the own abstract checks with their moved
  pin).
- ``ahb_hrdata[7:0]`` now leave through a spare NAND2 near their output
  buffers, which ORs SCRATCH's read term into the released read data, and
  the nine SCRATCH flops are on ``clk_fabric``. The AHB budgets are
  unchanged.
- Chain 162 of shift group A holds 209 flops (200 before): the nine
  SCRATCH flops sit between ``u_regfile.data_lanes[0]`` and
  ``u_regfile.format_error``. A tester's pattern for that chain is nine
  bits longer, and the chain inverts once more.

Spare cells
~~~~~~~~~~~

A spare cluster holds two ``SDFHx1`` (the flow's scan cell), ``NAND2xp5``,
``NOR2xp33``, two ``INVx1``, ``AO22x1``, ``XOR2xp5``, ``BUFx2`` and a
``TIELOx1``, all RVT. Every input, a flop's clock, scan enable and scan
input too, is on the cluster's tie net ``spare_cNN_tie``, and the outputs
float. Six west clusters of the top also hold two ``HB1xp67`` each. The
spares are named ``spare_cNN_ROLE``, and the committed tables list every
one with its cell, place and region (``runs/spare_part.txt``,
``runs/spare_top.txt``, written by ``make spare-tables`` with
``flow/spare/table.tcl``; pictures ``runs/spare_part.png`` and
``runs/spare_top.png`` by ``make spare-pictures``).

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells, area
     - where
   * - partition
     - 14
     - 140, 18.37 um2 (52.44% placed utilization with them)
     - west edge, north-east corner and the two corners beside the SRAMs,
       the only stretches clear of M1 and M2 wiring long enough for a flop
   * - top
     - 31
     - 322, 41.38 um2 (1.48% of release 1.2's top cell area)
     - 20 at the spine's west end, 7 along the spine, 4 in the port strip

ECO 2 took nine spare flops and 77 spare gates of the 20 west clusters,
and ECO 3 took 16 flops and 49 gates more, three of them (an AO22, an XOR2
and an inverter) of the spine's cluster 20. What is left there for a
later metal-only ECO is in the top's table less the cells that
``reports/eco2_rewire.rpt`` of ECO 2's build and
``reports/eco3_rewire.rpt`` of ECO 3's name.

A later metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~

ECO 2's stage (``flow/eco2/rewire.tcl``, ``make eco2``) is the pattern: a
script finds the nets it needs from the release's structure and stops if
that structure is not there, takes each spare gate nearest to where it is
needed, moves its inputs off the tie net, gives every output a net of its
own, and removes the wires of every net whose pins changed. The routing
session (``flow/spare/route.tcl``) routes only those nets. Every other net
is held as a special net for the session, so the router can neither move
it nor leave a short with it, and the keep stage writes the start's wire
back and compares each one. Sign-off's ``[frozen]`` table then keeps
``base_layers``, ports, pins, pin order and outline, with cells added,
moved and removed at 0. A new flop that must scan joins a chain of its
own shift group, and the chain report is rewritten with its new length,
since the own shift check reads it. A path that needs hold delay takes it
from the spare ``HB1xp67`` cells, since no cell can be added.

Release 2.2: status crossings
-----------------------------

Release 2.2 is release 2.1 with ECO 3 made on the top's spare cells in
metal only (``eco/README.rst``). It mends two faults of the status that
crosses from the core, and no LLR changes. Its layout is signed off
(run eco3-03): setup is met by +2.6 ps at SS into ``ahb_hrdata[0]``
and hold by +6.6 ps at FF.

- A fabric reset alone keeps ``FRAMES`` and ``STATUS.core_reset``,
  ``idle``, ``pass`` and ``overflow``, so the first transfer after it reads
  the core's state. Their synchronizers and the pass filter no longer take
  the fabric reset. Before 2.2 that read returned 0.
- ``FRAMES`` is taken only after two equal fabric samples, as the pass
  number already was, so a read around a core reset returns the count
  before it or 0, never a mix of two counts. The count still follows the
  core within 4 ``clk_core`` and 5 ``clk_fabric`` cycles (siena-bcjr
  interface, section Registers).

For an integrator:

- The pins, their order and places, the outline, the bumps and the
  supply straps are those of release 2.1, as sign-off's ``frozen`` check
  holds them. The partition and its views are release 2.1's, and no cell
  of the top was added, moved or removed.
- ECO 3 takes 16 spare flops and 46 spare gates of the top's west
  clusters and three gates of the spine's cluster 20. The flops are on ``clk_fabric``, two at most on one leaf of the
  register file's tree.
- Eight chains of partition 3, all in shift group A, end in two of the new
  flops each, between the partition's ``scan_out`` pin and the top's port:

  .. list-table::
     :header-rows: 1

     * - ports
       - flops per chain
     * - 82, 90, 93, 100, 102, 106
       - 204 (202 before)
     * - 87, 104
       - 205 (203 before)

  A tester's pattern for each of them is two bits longer, and the
  inversion of each chain is unchanged, since ``SDFHx1`` inverts. The
  longest chain is still 162 with 209 flops, and group A now holds 11,149
  flops.
- A fabric reset no longer clears the status read from the core (section
  Resets). Software that treated a zero ``FRAMES`` after a fabric reset as
  a restart of the count must read it from a core reset instead.

Known limitations
-----------------

The ``make signoff`` run of release 1.1 passes every own check and signs
both levels off. Setup and hold are met in every mode at SS and FF
(+29.5 ps and +6.9 ps), every slew and capacitance limit and the 60 ps
clock pin slew are met, the top's drop is 0.559% against its 2.0%, DRC
and LVS pass over the six partitions, and flat timing of the whole block
passes (+32.3 ps and +4.0 ps).

- The SRAM views are typical only, so every timing and power figure that
  includes them is an estimate.
- The SRAMs are clocked in shift (section Power), about 1.2 mW each. Their
  enables are held off by ``scan_en``, which the own check
  ``check-sram-shift`` tests on the RTL in the testbench's shift run. The
  netlists are not simulated for it.
- The own check's functional figures rest on vectorless activity and are
  upper bounds. The top's 2.0% is judged by sign-off's solver at the
  workload.

Two weaknesses found by reading the RTL were confirmed by directed tests
and are fixed (specification, section RTL freeze). A format error is no
longer lost when two misplaced tags come on consecutive core cycles, and a
fabric reset during a commit no longer reloads the held set before the
reset is released.
