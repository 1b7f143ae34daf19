Run g1000-place-01: trial synthesis and placement at 1.000 ns
=============================================================

The 1,000 MHz grade's first runs, eight threads a tool for the partition
and four for the top trial, at commit a73939b:

.. code-block:: sh

   make g1000-part-place
   make g1000-top-synth
   # top trial on release 1.1's partition views, since the grade's own
   # partition was not yet routed
   LEVEL_DIR=flow/bcjr_top_1000 OUT_DIR=build/g1000_trial/bcjr_top \
     SDC=constraints/bcjr_top_1000/flow.sdc BLOCK_VIEWS=$R/bcjr_part/views THREADS=4 \
     openroad -exit flow/scripts/floorplan.tcl   # then flow/scripts/place.tcl

Synthesis
---------

Synthesis at 1.000 ns gave the same netlist as release 1.1's at 1.111 ns,
byte for byte, at both levels (the top's equals ECO 1's patched netlist).
ABC's delay target does not bind on either netlist, so the grade starts
from the released cell area and the partition's utilization is decided
by placement repair alone.

Placement
---------

The partition keeps the released core (161.136 x 80.460 um), given to the
floorplan instead of sized from the netlist. Placement repair at 1.000 ns
added 117 buffers and took 3 cells to SLVT over release 1.1's placement.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - WNS (ps)
     - TNS (ps)
     - cells
     - SLVT
     - buffers
     - utilization
   * - partition
     - release 1.1, 1.111 ns
     - +13.6
     - 0
     - 38,754
     - 5
     - 1,443
     - 52.3%
   * - partition
     - g1000, 1.000 ns
     - +5.1
     - 0
     - 38,871
     - 8
     - 1,560
     - 52.4%
   * - top
     - release 1.1, 1.111 ns
     - +18.6
     - 0
     - 13,968
     - 0
     - 2,885
     - 79.7%
   * - top (trial)
     - g1000, 1.000 ns
     - +2.2
     - 0
     - 13,966
     - 3
     - 2,858
     - 79.7%

Utilization is the flow's ``place_floorplan.rpt``: cells, taps and SRAMs
over the core area, fillers left out. The partition's worst paths at
placement are the flow SDC's ``scan_en`` tree into the scan enables, which
the flow times from the clock edge only to bound the tree (sign-off holds
``scan_en`` by case analysis). The worst functional paths are the top's
``llr_ready`` into the output registers (+2.2 ps) and the core reset
synchronizer to ``smp_ready`` and ``llr_valid`` (+4.5 and +5.5 ps).

Both levels are within 5% of the period at placement with no overflow
yet measured, so the grade goes on to the tree and routing with the
released flow settings. The top's floorplan gives the released die
(522.288 x 213.840 um), which its level script checks.
