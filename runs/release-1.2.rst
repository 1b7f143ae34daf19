Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1 (``eco/README.rst``): the register
file decodes ``ahb_haddr[11:6]``, so an access at offset 0x40 or above
reads 0, ignores writes and ends OKAY with no wait state, and the register
map no longer repeats across the block's 4 KB window. The ECO is made on
release 1.1's routed top, in a fresh clone, with release 1.1's partition
and its views unchanged. Release 1.2 is
signed off: the ECO's sign-off run gives SIGNOFF PASS, so does its
``--release`` run with the record compared, and every own check that the
change reaches passes on the ECO's database. ``signoff/pending`` is empty.

Commits and commands
--------------------

The clone was made at commit 7391226 with ``build/`` an empty folder, and
the ECO started from release 1.1's build (``R`` below):

.. code-block:: sh

   make eco1-signoff ECO1_START=$R/bcjr_top/6_final.odb ECO1_BLOCK_VIEWS=$R/bcjr_part/views \
     ECO1_RECORD=--record THREADS=8 SIGNOFF_CORES=6
   signoff run signoff/eco1.toml --release -D eco=build/eco1 -D start=$R/bcjr_top \
     -D views=$R/bcjr_part/views -D part_report=$R/signoff/release_part/report.json -j 6 \
     --out build/signoff/release_eco1

The release run started once ``make eco1-signoff`` had written the record
(``runs/signoff.csv``, 14 rows named ``eco1``), at the same commit; the
clone's only change was that file. ``make eco1-views`` ran after both.

``make eco1-signoff`` builds the stage (``make eco1``) and then runs
sign-off on ``signoff/eco1.toml`` and the own checks that the change
reaches, each with its verdict in ``build/eco1_checks/verdicts``.

A first attempt from a clone at bbd80ea built the same stage without port
buffers on the new inputs; its sign-off failed ``electrical`` alone
(``runs/eco1-01.rst``), and the stage was changed before this build.

The patch
---------

``eco/eco1.patch``, applied by ``make eco-source`` to a copy of the
sources in ``build/eco1/src``:

- RTL (``bcjr_regfile.v``): in the address phase ``data_index[3]`` loads
  ``ahb_haddr[5] | (|ahb_haddr[11:6])``. Only that flop's input on
  ``clk_fabric`` changes.
- Testbench: the new test ``ahb_alias`` runs after ``ahb`` in one run
  (``+test=ahb,ahb_alias``; a bench may have twelve runs), and ``ahb``
  now expects the offsets from 0x40 up to be unmapped.
- Documents: interface section Registers, verification plan section
  Testbench runs.
- The top's ``[[allow]]`` entry for the unread ``ahb_haddr[6]`` to
  ``ahb_haddr[11]`` is removed.

``make check-eco1-alias`` runs ``ahb,ahb_alias`` on the patched RTL
(BENCH PASS) and ``ahb_alias`` on the copy with the released register file,
where it fails: ``STATUS reads 00000105 after writing 00000001 to 040``.
Sign-off's bench and gatesim checks of this run pass the same test on the
patched RTL and on the ECO's final netlist.

Cells and nets
--------------

From ``reports/eco1_patch.rpt``, ``eco1_route.rpt`` and ``eco1_keep.rpt``:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - endpoints with a new cone
     - 1 of 6,967 (``u_regfile.data_index[3]``)
   * - cells added
     - 15: ``eco1_gate1`` AND3x1 (R), ``eco1_gate2`` OR5x1 (L),
       ``eco1_gate3`` OR4x1 (L); ``eco1_port1`` to ``eco1_port6`` BUFx2
       (R), one at each new input's pin; ``eco1_hold1`` to ``eco1_hold6``
       BUFx2 (R) in front of the register's input
   * - cells removed
     - 1: ``_20175_`` (OA211x2, the register's old root gate)
   * - cells resized, moved
     - 0, 0
   * - hold buffers
     - the register missed the stage's hold criterion by 57.9 ps
       (-47.9 ps against 10 ps of margin) with the port buffers in place;
       six buffers gave +19.0 ps
   * - nets routed
     - 25 with changed pins, none in the way; the router left no marker
       on them after one round (276 on the unchanged wiring, as on the
       release)
   * - other nets whose wire the router rewrote
     - 114 of 18,402; the keep stage wrote the start's wire back on all
       114
   * - ``[frozen]`` figures
     - ``cells_added`` 15 (goal at most 17), ``cells_removed`` 1,
       ``cells_resized`` 0, ``cells_moved`` 0 (goal 0), ``nets_rerouted``
       26 (goal at most 44); frozen check PASS, 7 of 7, with ``_20175_``
       excepted

AHB input timing
----------------

Slack in ps from ``reports/eco1_ahb_*.rpt``, start and result, func mode
(capture gives the same figures):

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ahb_haddr[5]``
     - 495.7, 247.5
     - 205.3, 375.6
     - 680.7, 562.1
     - 92.6, 182.6
   * - ``ahb_haddr[6]`` to ``ahb_haddr[11]`` (worst)
     - unconnected, 442.1
     - unconnected, 207.7
     - unconnected, 652.1
     - unconnected, 93.0
   * - other AHB inputs
     - 291.1, 247.7
     - 204.8, 204.8
     - 577.4, 553.5
     - 92.2, 92.2
   * - any path into ``data_index[3]``
     - 400.7, 247.5
     - 198.0, 207.7
     - 629.8, 553.5
     - 83.4, 93.0

In shift mode the worst AHB input hold at FF is 76.5 ps at the start and
76.6 ps after, and the worst path into the register 76.9 and 77.4 ps. The
hold buffers delay every path into the register, so the worst AHB input
setup at SS falls from 291.1 to 247.7 ps.

Sign-off
--------

``make eco1-signoff`` ran ``signoff run signoff/eco1.toml --record``:
SIGNOFF PASS, 30 checks passed and 4 not applicable (antenna: the kit has
no antenna rules; rebuilt: no view listed; faults: none listed; record:
the 14 figures were written to ``runs/signoff.csv``). It took 39 min
(drc 2,353 s, mutants 1,722 s). The main figures, from
``build/signoff/eco1/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1 (top)
   * - setup slack, worst mode and corner
     - +29.5 ps (func and capture, SS)
     - +29.5 ps
   * - hold slack, worst mode and corner
     - +6.9 ps (func and capture, FF)
     - +6.9 ps
   * - port register skew, clk_core (SS, FF)
     - 37.0 ps, 31.7 ps (at most 55.6)
     - the same
   * - clock pin slew at TT
     - 51.8 ps (at most 60)
     - the same
   * - worst data slew
     - 283.5 ps at SS (at most 320)
     - the same
   * - power on the workload
     - 278.57 mW
     - 278.57 mW
   * - IR drop (VDD, VSS)
     - 0.559%, 0.476%
     - the same
   * - placed cells, cell area
     - 17,517, 2,792.1 um2
     - 17,503, 2,791.1 um2
   * - DRC, LVS
     - 0 violations over the six partitions, LVS 7 of 7
     - the same
   * - bench and gatesim
     - 17 of 17 runs on the patched RTL (``ahb,ahb_alias`` among them),
       24 of 24 gate-level runs on the final netlist
     - 12 runs, 24 gate-level
   * - mutants caught
     - 93.3%, control logic 80.0%
     - the same

The ``--release`` run on the same build gave SIGNOFF PASS: 31 checks
passed, record included (16 of 16 items, the figures within 2% of
``runs/signoff.csv``), and 3 not applicable (antenna, rebuilt, faults). It
took 46 min beside the own checks (drc 2,749 s).

Own checks on the ECO's database
--------------------------------

The own checks of ``make eco1-signoff``, on the ECO's database with
release 1.1's partition, each with its planted faults found:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``eco1-check-flat``
     - flat timing passes in every mode at SS and FF, 0 unconstrained:
       setup +32.2 ps (capture, SS), hold +4.0 ps (shift, FF);
       ``runs/eco1_flat_timing.txt``
     - 23.5 min
   * - ``eco1-check-scan``
     - 176 chains shifted in and out with their stitched lengths, 291
       shift edges each in the order A, B, C; faults wrong_group, cut and
       counter_preset found
     - 5.5 min
   * - ``eco1-check-chains``
     - 176 chains at the top and 27 in the partition traced, 6 flops off
       the chains with their reasons; eight planted faults found
     - 1 min
   * - ``eco1-check-layout``
     - SLVT 0.74% of cells, hold buffers 4.78% of cell area (the six ECO
       hold buffers counted), utilization 80.1%
     - 0.5 min
   * - ``check-eco1-alias``
     - ``ahb,ahb_alias`` passes on the patched RTL; ``ahb_alias`` fails on
       the released register file
     - 3 min

``make eco1-views`` then wrote the top's hand-off views: the views check
passed and found its planted pin, the abstract equals release 1.1's, and
the timing models gain the twelve setup and hold arcs of the new inputs
(4 min).

The frozen design
-----------------

The frozen sources still build release 1.1. A fresh clone at 6de851e ran
``make -j2 top-final THREADS=8`` (146 min), and ``make
check-release-build`` compared both levels' synthesized netlists, final
databases, DEF, netlists, parasitics and GDS, and the partition's views,
with release 1.1's build: 18 of 18 equal, the dates that the SPEF and GDS
writers stamp aside (``runs/frozen_build_compare.txt``). Its planted
changed byte was found.

Run times
---------

Eight threads a tool, ``SIGNOFF_CORES=6``: synthesis 6 s, cone tables
6 s each, patch 2.9 min, detailed route 18.3 min (one round), keep 12 s,
final stage 3.4 min. The whole ``make eco1-signoff`` took 101 min: the
stage 26 min, sign-off 39 min, the own checks 34 min.

Layout
------

``runs/eco1_final.png`` is the picture that the final stage
(``flow/scripts/image.tcl``) wrote of release 1.2's top. The fifteen new
cells lie at the west end of the spine, beside the register file and the
AHB pins, too small to see at this scale.

What a metal-only version would need
------------------------------------

The release has no spare cells, so this is a base-layer ECO: sixteen
cells change and ``[frozen]`` cannot keep ``base_layers``. The notes of
``eco/README.rst`` (section A metal-only version) give what spares a
metal-only version would have needed.
