Run g1000-top-04: the grade's top with llr_ready's enables split, flat timing met
===============================================================================

The grade's top built again from its routed database (stage ``5_route``
of run ``g1000-top-03``, unchanged) in the release clone, commits 71f1858
and a326a6b, eight threads a tool, after flat timing of run
``g1000-top-03`` had missed setup by 2.1 ps on ``llr_ready``. The
partition is run ``g1000-part-01``'s, unchanged.

What changed
------------

- ECO edit (``flow/bcjr_top_1000/eco/llr_ready_split.tcl``, sourced by
  the grade's functional ECO hook, commits a2599c6 and 71f1858). Each
  buffer with at least 32 loads on an ``llr_ready`` path under the ECO's
  setup margin (25 ps, on the ECO session's own extraction) keeps the
  west half of its loads and moves to their centre; a copy of it, fed
  from the same net, drives the east half from theirs. Both are legalised
  with the ECO's other cells, and their nets lose their wires for the
  ECO route. In run ``g1000-top-03`` the worst of these buffers
  (``place1560``, BUFx24, the third queue entry's enable) stood at the
  west end of its 65 loads along 34 um of the port strip (x 295.7 to
  329.4 um), and its wire to ``_17181_`` at the east end took 71 ps at
  SS. The session split five such buffers:

  ::

      place1562 (BUFx8,   55 loads): 27 stay, 28 to llr_split_0
      place1625 (BUFx6f,  68 loads): 34 stay, 34 to llr_split_1
      clone5895 (BUFx10,  33 loads): 16 stay, 17 to llr_split_2
      place1503 (BUFx12f, 40 loads): 20 stay, 20 to llr_split_3
      place1560 (BUFx24,  65 loads): 32 stay, 33 to llr_split_4

  A placement estimate of the same move (the what-if session on
  sign-off's database) could not judge it: it read these paths 40 ps
  better than the extracted wires, with or without the move, so the
  change was judged on the routed result.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result (flow constraints, SS setup / FF hold, ps)
   * - ECO func, capture, shift
     - 13:54 to 13:56
     - func: the split above, 3,058 hold buffers removed and 1,308 put
       back (3.62% of cell area); capture: ``llr_ready``'s hold repaired
       at 2 loads; shift: 1,784 hold buffers (4.88%)
   * - ECO route
     - 14:59 (63 min)
     - global route: 15 extra rounds to remove overflow, none left;
       detailed route: no violation (2 markers from the fifth iteration
       to the 49th, 0 at the 53rd)
   * - Vt swap, pin shapes, final
     - 14:59 to 15:03
     - +37.9 / +5.1

Vt swap
-------

From ``reports/vt_swap_func.rpt`` (capture mode swapped nothing further)::

    round 0: 148 endpoints under 10 ps, worst -35.0 ps; 239 cells to SLVT
    round 1: 1 endpoint under 10 ps, worst +8.9 ps; 0 cells to SLVT
    registers: 0 endpoints under 0 ps, 0 registers to SLVT

The stage took 239 cells to SLVT, against 359 (58 of them registers) in
run ``g1000-top-03``; the top has 499 SLVT cells (2.84%), against 617.

Sign-off and own checks
-----------------------

At commit 71f1858 (the partition's ``--release`` run at a326a6b, whose
only change was ``runs/frozen_build_compare_3.txt``), on the final
database:

::

    signoff run signoff/bcjr_top_1000.toml -D g=build/g1000 \
      -D part_report=build/g1000/signoff/bcjr_part/report.json --record -j 6
    make -k -j3 g1000-verdict-check-NAME ...   (the top's own checks)
    signoff run signoff/bcjr_part_1000.toml -D g=build/g1000 --release -j 6

Sign-off gave ``SIGNOFF PASS bcjr_top_1000: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record`` (40 min, DRC 40 of them):
slack 54 of 54, setup +21.2 ps at SS (``llr_ready`` into
``u_port_out.frames[7]``) and hold +5.1 ps at FF (``cfg_taps[30]`` into
``part_rst_n[3]``, func and capture); clocks 27 of 27 (clock pin slew
54.1 ps at TT against 60, port register skew 37.4 ps), electrical 19 of
19, routing 6 of 6, DRC (0 violations) and LVS over the six partitions,
gatesim 24 of 24, mutants 93.3% (control logic 80.0%) with the six
survivors that the verification plan lists, IR 0.528% (VDD) and 0.511%
(VSS) at 308.84 mW on the workload, and the goals on width and height.
The run wrote the top's rows of ``runs/signoff.csv`` (``bcjr_top_1000``;
setup, hold, power, cell area and wire length moved). The partition's
``--release`` run gave ``SIGNOFF PASS bcjr_part_1000: 29 passed`` (23 min).
At 66a6796, which commits those rows, the top's ``signoff run
signoff/bcjr_top_1000.toml --release`` gave ``SIGNOFF PASS
bcjr_top_1000: 30 passed`` with the record compared, 17 of 17 items
(39 min).

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``check-flat-timing``
     - PASS in every mode at SS and FF, 0 unconstrained: setup +12.4 ps
       (func and capture, SS, inside the partitions), hold +6.0 ps
       (shift, FF); from the inputs +15.9 ps at SS, against -2.1 ps
       (``runs/flat_timing_1000.txt``, 28 min)
   * - ``check-views-top``
     - PASS: every view linked with equal pin lists, the constraints of
       each mode from ``constraints/bcjr_top_1000``, and the abstract
       equal to release 1.2's table (642 signal pins, 2 supply pins, 814
       pin shapes, 15 obstructions); the planted moved pin found
   * - ``check-ir-top``
     - PASS: functional VDD 1.899%, VSS 1.636% at 587.75 mW (vectorless,
       an upper bound); shift 0.607%, 0.609% at 125.80 mW
   * - ``check-layout-top``
     - PASS: SLVT 499 of 17,594 cells (2.84%), hold buffers 4.65% of
       cell area, 80.1% final utilization
   * - ``check-scan-top``
     - PASS: 176 chains shifted in and out with their stitched lengths,
       291 shift edges each in the order A, B, C; faults wrong_group,
       cut and counter_preset found
   * - ``check-chains-top``, ``check-floorplan-top``, ``check-bumps``
     - PASS, each with its planted faults found

Worst paths by class
--------------------

Setup slack in ps at SS, func mode (capture gives the same), before
(run ``g1000-top-03``) and after:

.. list-table::
   :header-rows: 1

   * - class
     - sign-off, before
     - sign-off, after
     - flat timing, before
     - flat timing, after
   * - ``llr_ready`` into the port strip
     - +3.6 (``u_port_out.data2[47]``)
     - +21.2 (``u_port_out.frames[7]``; ``data2`` +24.4)
     - -2.1
     - +15.9
   * - inside the partitions
     - +12.4 (partition sign-off)
     - +12.4
     - +12.4
     - +12.4
   * - through partition pins
     -
     -
     - +141.5
     - +144.5
   * - to outputs
     -
     -
     - +103.8
     - +77.8

Flat timing
-----------

In run ``g1000-top-03`` flat timing read the launch reference of
``llr_ready``'s input budget, the clock at a collector register, 5.6 ps
later than sign-off, with the partitions' netlists on the core clock's
tree. The split gave these paths 17.6 ps more in sign-off (+3.6 to
+21.2 ps) and 18.0 ps more in flat timing (-2.1 to +15.9 ps), so the
difference between the two stays about 5 ps and the paths keep 15.9 ps.
The worst setup path of the flat block is now inside the partitions
(+12.4 ps, as in the partition's own sign-off), and the worst hold path
a collector queue's shift path in shift mode at FF (+6.0 ps, +7.1 ps in
run ``g1000-top-03``). The paths to outputs read +77.8 ps at SS, against
+103.8 ps; the excerpt names no path for that class, and the path was
not traced.

Other figures
-------------

- Hold at FF in sign-off is +5.1 ps, against +7.1 ps in run
  ``g1000-top-03``; the ECO's hold repair keeps 10 ps of margin on its own
  extraction.
- Clock insertion (``runs/insertion_delay_1000.txt``): ``clk_core``
  reaches its 2,586 register pins between 571.1 and 717.6 ps at SS.
- IR reports (``runs/ir_1000``, ``make g1000-ir-reports``) and the
  layout picture (``runs/g1000_top_layout.png``, ``make
  g1000-top-picture``) are of this run's database.

Run times
---------

Eight threads a tool, six sign-off jobs: ECO sessions 2 min, ECO route
63 min, Vt swap, pin shapes and final stage 8 min; sign-off 40 min with
the own checks beside it (flat timing 28 min, top IR 11 min, views 4 min,
scan 5 min).
