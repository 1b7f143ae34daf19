Run spare-part-02: the spare partition, signed off
==================================================

Release 1.1's routed partition with 14 spare clusters, built in the
release clone at commit a4e4a78 (``make spare-part`` from release 1.1's
``bcjr_part/6_final.odb``, 8 threads) and signed off there with ``make
spare-part-signoff SPARE_RECORD=--record`` at commit 42cb9a9. The only
changes from run spare-part-01 are the insertion on stretches clear of
M1 and M2 wiring, the held routing with special wires and the frozen
configuration's except list.

::

    SIGNOFF PASS bcjr_part_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 72 s
            note: clock_tree: frozen.except allows 28 changes
    CHAIN CHECK PASS: 27 chains, 0 flops off the chains with their reasons, 28 tied spare flops
    UTILIZATION bcjr_part PASS: utilization 52.444% with 140 spares (placed 52.30%, spares 0.142 points), limit 51.55% to 52.45%

Where the spares are
--------------------

A cluster's first flop goes to the nearest stretch of fillers with no
routed wire or via on M1 or M2 within 0.1 um, and its other cells within
20 um of it. In this partition such stretches lie only along the west
edge, at the north-east corner and in the two corners beside the SRAMs
that hold no logic, so the clusters sit there and not on the plan's grid
over the cell rows (``runs/spare_part.png``, ``runs/spare_part.txt``):

.. list-table::
   :header-rows: 1

   * - region (``flow/spare/bcjr_part_regions.txt``)
     - clusters
     - cells
   * - north-west (west edge, y 68 to 73 um)
     - 4
     - 40
   * - north-east (corner, y 82 um)
     - 3
     - 30
   * - middle-west (west edge and the empty corner left of the SRAMs)
     - 4
     - 40
   * - middle-east (the empty corner right of the SRAMs)
     - 3
     - 30

A later metal-only ECO inside the partition would reach these cells from
the logic over tens of micrometres. ECO 2 uses none of them.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - spare cells, area
     - 140 (28 SDFHx1, 14 each of NAND2xp5, NOR2xp33, AO22x1, XOR2xp5,
       BUFx2 and TIELOx1, 28 INVx1), 18.371 um2
   * - fillers removed, fillers placed back
     - 651; the freed ends of stretches refilled
   * - tie nets routed
     - 14, in one round of 12 passes, 0 markers, about 1 minute
   * - other nets
     - 43,706 compared with release 1.1, every wire equal
   * - placed utilization with the spares
     - 52.444% (release 1.1 52.30%)
   * - setup, hold (sign-off)
     - +45.3 ps, +3.9 ps, as release 1.1
   * - power at the workload
     - 44.851 mW (release 1.1 44.9 mW)
   * - wire length
     - 213,816 um
   * - SLVT share, hold buffers
     - 0.05% of cells, 4.78% of cell area

Own checks (``make spare-part-signoff``), each with its planted faults:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization with the spares counted as placed
     - PASS, planted buffer copy found
   * - layout
     - PASS, SLVT and hold faults found
   * - chains
     - PASS; cut, swap, bypass, plain_flop, long and spare_clocked found
   * - shift through every chain
     - PASS, 5,462 chained flops, 28 tied spares left out of the count
   * - abstract against release 1.1's table
     - PASS, equal; moved pin found

Not run on this database: the own IR checks (sign-off's ``ir`` passed),
and the partition's hand-off views beyond the abstract.
