Run g1000-top-02: the grade's top with llr_ready's hold at its loads and a Vt swap
==================================================================================

The ECO of run ``g1000-top-01`` again, in the same clone, from the func
session on (commit 2c4c823, eight threads a tool): the capture session
now buffers ``llr_ready``'s loads that need hold at their own registers
(22 buffers in three rounds) and the mode's repair leaves ``llr_ready``
alone. The ECO's route took 80 min on a loaded machine and ended with no
router violation.

First sign-off
--------------

The final stage read -1.3 ps at SS on the flow's constraints, and
sign-off (``signoff/bcjr_top_1000.toml``, run stopped after its timing
checks) read::

    FAIL  slack        52 of 54 items passed
          fail setup/func/SS: -0.00792 ns (at least 0), llr_ready to llr_data[18]$_DFFE_PP_/D;
               13 of 6655 endpoints miss, by 0.03748 ns in all
          fail setup/capture/SS: -0.00792 ns (at least 0), the same path

Every other check that had finished passed (lock, design, bench,
coverage, equiv, rtl, structure, crossings, placement, grid, macros,
parasitics, electrical, corners). The ECO's capture session had kept
``llr_ready`` at +71.5 ps; the route after it moved the strip's paths by
the rest, as it did for the released top (up to 25 ps, the ECO's setup
margin), and the 13 misses are the ones whose loads took a hold buffer.

Vt swap
-------

The last misses are closed on the routed database by a scripted stage
(``flow/scripts/vt_swap.tcl``, targets ``5_swap_func`` and ``5_swap``
ahead of the final stage, grade only). It extracts the routed top, and
every cell on a setup path under 10 ps at SS takes its SLVT twin, which
has the same footprint and pins, so no cell moves and no wire changes.
Hold buffers keep their Vt.

::

    func:    round 0: 25 endpoints under 10 ps, worst -1.28 ps; 38 cells to SLVT
             round 1: 0 endpoints under 10 ps
    capture: 0 endpoints under 10 ps, no cell swapped
    final (flow constraints, extracted)
      SS  setup    12.7  TNS       0.0  hold    22.7  THS       0.0
      FF  setup   154.6  TNS       0.0  hold     0.9  THS       0.0

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (1.111 ns)
     - g1000-top-02
   * - cells, SLVT
     - 17,503, 129 (0.74%)
     - 17,626, 288 (1.6%)
   * - hold buffers
     - 4.78% of cell area
     - 4.78% of cell area
   * - utilization
     - 79.7% placed
     - 80.2% final

The stage's timing report appends to ``vt_swap_MODE_timing.rpt``, so in
this clone the func report holds a trial of the same script ahead of the
stage's run as well; both read the same figures.

Sign-off on the swapped top
---------------------------

``signoff run signoff/bcjr_top_1000.toml --record`` (six jobs, at commit
575e370, the partition's ``--release`` report as its levels input) on the
final database after the swap. At the time of this record it read:

::

    PASS  slack        54 of 54 items passed
    PASS  clocks       27 of 27 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  lvs          6 of 7 items passed
          fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 286.134 96.543 um
    FAIL  routing      5 of 14 items passed
          fail rules/Min_Area/M2: 15516 ...
          fail rules/Corner_Spacing/M3: 1113 ...
          note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Lock, size, structure, design, equiv, grid, placement, crossings, rtl,
parasitics, corners, macros, bench, power, coverage, exceptions,
constrained and sdc passed as well; DRC, mutants, levels, goals and
record had not reported. The swap stage wrote its database from the
session that had extracted the routed top, so every router patch was
lost, which the routing check's note names. Commit 37a5bb7 splits the
stage: the timing session writes the list of swaps, and a second session
makes them on the routed database without extracting it (38 cells on this
top, the same list). That stage, the final stage and sign-off have not
been run again, and whether the LVS item has the same cause is not
known yet.

The own checks on this database (commit 575e370): ``check-ir-top`` PASS
(functional VDD 1.899% and VSS 1.637% at 587.6 mW, shift 0.598% and
0.715% at 125.6 mW), ``check-layout-top`` PASS (SLVT 1.63% of cells, hold
buffers 4.78% of cell area), and ``check-floorplan-top``,
``check-chains-top`` and ``check-bumps`` PASS on the same top's earlier
stages. Flat timing and the top's shift simulation were still running
and are not counted.

Split swap stage
----------------

The split stage (commit 37a5bb7) was run in the same clone through the
final stage (the func session listed and applied the same 38 cells,
capture none), and a partial sign-off run checked what had failed:

::

    signoff run signoff/bcjr_top_1000.toml --only routing,lvs,slack
    PASS  slack        54 of 54 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PARTIAL bcjr_top_1000 (not signed off): 3 passed

Setup is +12.9 ps at SS and hold +0.9 ps at FF in every mode. The whole
sign-off run, with DRC, mutants and the record, and the own checks that
read the final files, have not been run on this database.
