Release 1.0
===========

Release 1.0 hands over both levels from one build of a fresh clone, with
``build/`` an empty folder. The partition is signed off. The top is not:
sign-off leaves it open on one item, the functional IR drop of its grid,
which fails only on the solver's model of a hardened block (pending row
with a ``tool:`` reason). The project's own drop check judges the top in
its place and passes. Every other check of both levels and every own
check passes. The specification lets the hand-off and the release go on
from the best routed database in that case, and the README says that the
block is not signed off.

Commits and commands
--------------------

The build and both release runs of sign-off ran at commit e6415ef:

.. code-block:: sh

   make -j4 signoff THREADS=8 RECORD=--record
   signoff run signoff/bcjr_part.toml --release -j 6 --out build/signoff/release_part
   signoff run signoff/bcjr_top.toml --release -j 4 --out build/signoff/release_top

The partition's release run started once the partition's checks had
ended, the top's once the top's final stage had been written. The clone
was then brought to commit bf3c338, whose changes since e6415ef touch
only the hand-off scripts (``make insertion-report``, a row of the IR
report), the wording of the pending row and documents. ``make`` compares
the content of each stage's inputs, and it rebuilt no stage. The views
and reports followed on the same databases:

.. code-block:: sh

   make views THREADS=8
   make insertion-report ir-reports top-picture

The reports and the picture that these wrote are equal to the committed
ones. Every database (``.odb``) and netlist of this build, from synthesis
to the final stage, is equal byte for byte to the one of part-route-06
and top-route-09, since both were built at the same thread count from
files of the same content. The GDS files differ only in the date fields
of their library and structure records.

Tools
-----

.. list-table::
   :header-rows: 1

   * - tool
     - version
   * - signoff
     - 1.6d
   * - OpenROAD
     - 26Q2
   * - Yosys
     - 0.69+post
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - KLayout
     - 0.30.8
   * - Python
     - 3.11.7

Verdicts
--------

``make signoff`` ended with every check passed or open on the pending
list:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - seconds
   * - ``signoff run`` on ``bcjr_part``
     - SIGNOFF PASS, 28 checks pass, 6 not applicable
     - 892
   * - ``signoff run`` on ``bcjr_top``
     - SIGNOFF OPEN, 28 checks pass, ir open on its ``tool:`` row, 5 not applicable
     - 2,453
   * - ``check-flat-timing``
     - PASS
     - 1,798
   * - ``check-ir-part``, ``check-ir-top``
     - PASS, PASS
     - 291, 688
   * - ``check-scan-part``, ``check-scan-top``
     - PASS, PASS
     - 88, 318
   * - ``check-chains-part``, ``check-chains-top``
     - PASS, PASS
     - 26, 48
   * - ``check-layout-part``, ``check-layout-top``
     - PASS, PASS
     - 14, 34
   * - ``check-floorplan-part``, ``check-floorplan-top``
     - PASS, PASS
     - 8, 2
   * - ``check-bumps``
     - PASS
     - 0
   * - ``check-depth``, ``check-xprop``, ``check-crossing``, ``check-states8``
     - PASS each
     - 4, 11, 82, 8
   * - ``check-overflow``, ``check-format-error``, ``check-commit-reset``
     - PASS each
     - 6, 12, 68

Sign-off's checks at each level (N/A: not applicable, with the tool's
reason in its report):

.. list-table::
   :header-rows: 1

   * - level
     - pass
     - open
     - not applicable
   * - ``bcjr_part``
     - lock, placement, size, structure, design, equiv, lvs, parasitics,
       electrical, slack, corners, grid, crossings, exceptions,
       constrained, clocks, sdc, routing, bench, macros, coverage,
       gatesim, rtl, drc, power, mutants, ir, goals
     -
     - frozen, rebuilt, antenna, levels, faults, record
   * - ``bcjr_top``
     - lock, size, structure, equiv, design, crossings, grid, rtl,
       placement, parasitics, electrical, corners, slack, macros, lvs,
       coverage, exceptions, clocks, constrained, sdc, power, routing,
       bench, gatesim, mutants, drc, levels, goals
     - ir
     - rebuilt, frozen, antenna, faults, record

The top's ``drc`` ran the deck on 234 of the die's 1,166 windows, as
sign-off draws them, and found no marker in a judged rule. It lists
228,173 markers in 18 rules that stock blocks break too, which it does
not judge. ``record`` was not compared because this run
wrote the figures. The partition's ``--release`` run then compared them
(``record`` PASS) and gave SIGNOFF PASS with 29 checks.

The top's ``--release`` run gives SIGNOFF FAIL with 29 checks passed,
``record`` among them, and ``ir`` failed, because a release run takes no
pending row::

    FAIL  ir           0 of 2 items passed, 736 s
          fail drop/VDD: 3.6303 % (at most 2), 25.4 mV at u_part3 (84.888, 170.823)
          fail drop/VSS: 3.6743 % (at most 2), 25.7 mV at u_part5 (437.4, 171.207)
    SIGNOFF FAIL bcjr_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

The figures are equal to those of top-route-09 and part-route-06, as the
databases are. ``runs/signoff.csv`` holds the rows that this run
recorded, unchanged from top-route-09's.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.0
   * - throughput, LLRs per 1,000 core cycles
     - at least 5,940
     - 5,997
   * - partition setup and hold
     - no negative slack
     - +45.3 ps (SS), +3.9 ps (FF)
   * - top setup and hold
     - no negative slack
     - +29.5 ps (SS), +6.9 ps (FF)
   * - flat timing, every mode at SS and FF
     - no negative slack, every endpoint constrained
     - +32.3 ps (capture, SS), +4.0 ps (shift, FF), 0 unconstrained
   * - port register skew, ``clk_core``
     - at most 55.6 ps
     - 37.0 ps (SS), 31.7 ps (FF)
   * - clock pin slew at TT
     - at most 60 ps
     - 51.8 ps
   * - power at the workload, TT
     - (estimate)
     - partition 44.85 mW, top 278.57 mW with six partitions
   * - partition drop, workload and shift (VDD, VSS)
     - at most 0.4%
     - 0.234%, 0.218%; 0.300%, 0.306%
   * - top drop at the workload, sign-off (VDD, VSS)
     - at most 2.0%
     - 3.630%, 3.674% (open, ``tool:``)
   * - top drop at the workload, own check (VDD, VSS)
     - at most 2.0%
     - 1.458%, 1.261% at 418.75 mW
   * - top drop in shift, own check (VDD, VSS)
     - at most 2.0%
     - 0.616%, 0.711% at 106.99 mW
   * - SLVT share, partition and top
     - at most 28% of cells
     - 0.05%, 0.74%
   * - hold buffers, partition and top
     - under 8% of cell area
     - 4.79%, 4.77%
   * - scan chains
     - at most 800 flops, within 10%
     - 176 chains of 191 to 203 flops (6.3%)
   * - outline, partition and top
     - at most 14,030 and 112,000 um2
     - 14,027 and 111,686 um2

Run times
---------

Thread counts were pinned at 8 for every stage (``THREADS=8``), with
``make -j4``. The times are wall-clock, from the end of each stage's log.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - partition, synthesis to views (routing 26)
     - 37
   * - top floorplan, placement, scan and clock tree
     - 13
   * - top routing
     - 41
   * - top ECO sessions (func, capture, shift)
     - 3
   * - top ECO route
     - 51
   * - top final stage with GDS merge and extraction
     - 4
   * - top sign-off run (with the own checks beside it)
     - 41
   * - whole ``make signoff``
     - 190
   * - ``make views``
     - 7, both view checks PASS, each with its planted missing pin found
   * - ``signoff run --release``, partition and top
     - 13, 57 (beside the end of ``make signoff``)

What is open
------------

- ``bcjr_top:ir``: the solver reads 3.63% (VDD) and 3.67% (VSS) at the
  workload against the top's 2.0%. It takes each partition's current at
  the centre of each of its M6 pin shapes, so each partition's 44.85 mW
  enters the top's grid along one column. At the top's own cells the
  same run reads at most 1.40% (VDD) and 1.25% (VSS), from its voltage
  files (``ir/VDD.voltage.csv``), so only the six partition nodes exceed
  the 2.0%. ``make check-ir-top`` spreads
  that current over the via landings of the pins and reads 1.458% and
  1.261% with each partition at its vectorless 66.26 mW. Added to the
  partition's sign-off drop, the block reads 1.692% and 1.479% against
  2.4% at the workload.
- The SRAM views are typical only, so every timing and power figure that
  includes them is an estimate.
- Inside the partition the own check reads 1.348% (VDD) at a logic
  activity three times the workload's. The partition's 0.4% share is
  judged by the solver at the workload (0.234%).
- The mutant checks pass with 6 survivors at the top and 2 in the
  partition, the same as before. Each is listed with the reason no port
  shows it in the verification plan, section Mutants.
