Run eco1-01: ECO 1 on release 1.1's top
=========================================

ECO 1 (``eco/README.rst``) run with ``make eco1`` on release 1.1's routed
top and partition views, eight threads a tool, at commit bbd80ea:

.. code-block:: sh

   R=/path/to/release-1.1/build
   make eco1-report ECO1_START=$R/bcjr_top/6_final.odb ECO1_BLOCK_VIEWS=$R/bcjr_part/views THREADS=8
   signoff run signoff/eco1.toml -D eco=build/eco1 -D start=$R/bcjr_top -D views=$R/bcjr_part/views \
     -D part_report=$R/signoff/release_part/report.json \
     --only frozen,goals,equiv,structure,crossings,levels,routing,antenna -j 3 --out build/signoff/eco1_dev

The stage ran before the keep stage existed up to the detailed route, and
the keep stage and the final stage were added on top of that route (the
route's inputs did not change). This run is a trial; release 1.2
(``runs/release-1.2.rst``) is the same stage from a fresh clone with the
whole sign-off.

The patch
---------

``eco/eco1.patch`` changes one flop's next state: ``data_index[3]`` of the
register file loads ``ahb_haddr[5] | (|ahb_haddr[11:6])`` in the address
phase, so an access at offset 0x40 or above lands on the unmapped offsets
0x20 to 0x3C. The patch also updates the testbench (``ahb_alias``, and the
``ahb`` test's unmapped offsets), the design files' ``ahb`` run, the
interface (section Registers), the verification plan (section Testbench
runs) and the top's ``[[allow]]`` list, from which ``ahb_haddr[6]`` to
``ahb_haddr[11]`` go.

Cells and nets
--------------

From ``reports/eco1_patch.rpt`` and ``reports/eco1_keep.rpt``:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - endpoints with a new cone
     - 1 of 6,967 (``u_regfile.data_index[3]``)
   * - cells added
     - 10: ``eco1_gate1`` AND3x1 (R), ``eco1_gate2`` OR5x1 (L),
       ``eco1_gate3`` OR4x1 (L), ``eco1_hold1`` to ``eco1_hold7`` BUFx2 (R)
   * - cells removed
     - 1: ``_20175_`` (OA211x2, the register's old root gate)
   * - cells resized, moved
     - 0, 0
   * - nets routed
     - 20 with changed pins, and ``net2787`` (the register's scan enable)
       in the way after the first round
   * - router markers on the ECO's nets and cells
     - 1 short after round 1, 0 after round 2
   * - router markers on wiring that the ECO left alone
     - 276, as on the unchanged release database
   * - other nets whose wire the router rewrote
     - 114 of 18,401; the keep stage wrote the start's wire back on all
       114 (none within 2 um of an ECO net)

Sign-off checks run on the result
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - PASS, 7 of 7 (ports, pins, pin order, outline, placement with
       ``_20175_`` excepted, clock tree)
   * - frozen figures
     - ``cells_added`` 10 (goal at most 11), ``cells_removed`` 1,
       ``cells_resized`` 0, ``cells_moved`` 0 (goal 0),
       ``nets_rerouted`` 22 (goal at most 44)
   * - equiv
     - PASS, 6 of 6, against the patched synthesis
   * - structure, crossings, levels, routing
     - PASS (7, 14, 1 and 6 items); antenna N/A (the kit has no antenna
       rules)
   * - goals
     - the three ECO goals pass; the two locked goals on
       ``bench_steps_per_kcycle`` and ``die_area_um2`` had no figure in
       this partial run

Before the keep stage, the same route on release 1.0's database gave
``nets_rerouted`` = 92.

A first attempt at release 1.2 then built the same stage from a fresh
clone at commit bbd80ea; its database, DEF and netlist were byte for byte
those of this run. Its whole sign-off run (``make eco1-signoff``) gave
SIGNOFF FAIL on one item: ``electrical`` found the six new inputs
``ahb_haddr[6]`` to ``ahb_haddr[11]`` meeting logic with no buffer between
port and gate (``port_buffers``, 18 of 19 items). Every other check passed:
lock, design, bench (17 of 17), coverage, mutants, gatesim (24 of 24),
size, equiv, rtl, structure, crossings, frozen, placement, macros, grid,
routing, power, ir, drc (2,469 s), lvs, corners, parasitics, slack (54 of
54), clocks, sdc, constrained, exceptions, levels and goals (with the first
goals: ``cells_added`` at most 11). The own checks of that attempt were
stopped, and the stage now puts a buffer at each new input's port
(release 1.2).

Timing
------

Whole design after the final stage's extraction: setup +19.9 ps at SS and
+211.8 ps at FF, hold +25.8 ps at SS and +6.9 ps at FF, as on the start.

AHB input slack in ps from ``reports/eco1_ahb_*.rpt`` (func mode; capture
gives the same figures), start and result:

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ahb_haddr[5]``
     - 495.7, 219.2
     - 205.3, 397.0
     - 680.7, 549.2
     - 92.6, 193.4
   * - ``ahb_haddr[6]`` to ``ahb_haddr[11]`` (worst)
     - unconnected, 444.5
     - unconnected, 203.9
     - unconnected, 653.0
     - unconnected, 91.7
   * - other AHB inputs
     - 291.1, 219.3
     - 204.8, 205.1
     - 577.4, 540.7
     - 92.2, 92.2
   * - any path into ``data_index[3]``
     - 400.7, 219.2
     - 198.0, 203.9
     - 629.8, 540.7
     - 83.4, 91.7

In shift mode the worst FF hold of the AHB inputs is 76.5 ps at the start
and 76.1 ps after. The seven hold buffers delay every path into the
register, so the worst AHB input setup at SS falls from 291.1 ps to
219.3 ps.

Run times
---------

Eight threads, with a rebuild of the frozen design running beside it:
synthesis 5 s, cone tables 7 s each, patch 2.8 min, detailed route
34.8 min (two rounds), keep 11 s, final stage 3.1 min.
