Run g1000-ir-01: the top's own drop check at the grade's power
==============================================================

The own vectorless functional check (``tests/ir``) of release 1.1's routed
top, at the grade's core clock and with the partition's power from the
same check of release 1.1's routed partition at 1.000 ns, four threads:

.. code-block:: sh

   LEVEL_DIR=flow/bcjr_part_1000 MODE=func ODB=$R/bcjr_part/6_final.odb \
     SPEF=$R/bcjr_part/6_final.spef ... openroad -exit tests/ir/ir_drop.tcl
   LEVEL_DIR=flow/bcjr_top_1000 MODE=func ODB=$R/bcjr_top/6_final.odb \
     SPEF=$R/bcjr_top/6_final.spef BLOCK_REPORTS=... openroad -exit tests/ir/ir_drop.tcl

::

    power_mw     94.17                (partition, 84.82 at 1.111 ns)
    VDD          worst drop 14.49 mV, 2.070% of the supply, at (8.28, 208.62) um on M1
    VSS          worst drop 12.51 mV, 1.786% of the supply, at (259.16, 203.61) um on M1
    IR FUNC bcjr_top FAIL: VDD 2.070% over 2.00% (VDD 2.070%, VSS 1.786%, 587.82 mW)

The worst VDD node is the north-west corner of ``u_part3``, as the plan's
scaling (1.864% x 1/0.9) predicted. The bumps stay, and M7 straps cannot
be widened, since 0.544 um is the largest width in M7's width table.
Signals use 0.5% of M7 at the top (release 1.1's global route), so the
grade puts each net's M7 strap every 5.12 um instead of every 10.24 um
(``flow/bcjr_top_1000/settings.tcl``), which doubles the V6 arrays onto
the partitions' M6 pins (5,914 arrays, 165,592 cuts).

The same check on placed tops at 1.000 ns, on estimated wires
(``SPEF=none``), against release 1.1's partition views:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst VDD node
   * - released, M7 every 10.24 um
     - 2.068%
     - 1.780%
     - (8.28, 208.62), north-west
   * - grade, M7 every 5.12 um
     - 1.900%
     - 1.631%
     - (517.72, 208.62), north-east

The placed figure is within 0.002 points of the routed one on the
released grid. The grade's routed top is judged by ``make
g1000-check-ir-top``. Sign-off's own drop check was not run on these
trials.
