Release 2.0
===========

Release 2.0 holds two speed grades of release 1.2's function (release 1.1
with ECO 1's register decode, as ``eco/eco1.patch`` makes it):

- 900 MHz: release 1.2 as it is (``runs/release-1.2.rst``), built by
  ``make eco1-signoff`` on release 1.1's build.
- 1,000 MHz: the grade ``bcjr_part_1000`` and ``bcjr_top_1000`` (siena-bcjr
  specification, section 1,000 MHz grade), on release 1.2's outline, pins
  and bumps, with the core clock at 1.000 ns in func and capture. Its top
  abstract equals release 1.2's, so it drops into the same place of the
  chip; an integrator changes the core clock's period and the block's
  timing models (integration notes, section on the 1,000 MHz grade).

Both levels of the grade are signed off: their sign-off runs give SIGNOFF
PASS, and so do their ``--release`` runs with the lock and the record
compared. Every own check passes on the grade's databases, flat timing of
the whole block included. ``signoff/pending`` is empty.

Commits and commands
--------------------

The grade was built in one fresh clone, made at commit a73939b with
``build/`` an empty folder, and brought forward by fast-forward pulls of
the project's later commits. Each ``make`` redid only the stages whose
inputs' content had changed, so every database below was built in that
clone from committed files:

.. code-block:: sh

   make g1000-part-final THREADS=8                        # a73939b, run g1000-part-01
   make g1000-verdict-signoff-part RECORD=--record        # 06cbe85
   make g1000-top-final THREADS=8                         # floorplan to route in run g1000-top-03
                                                          # (b1e1036 to 6efcda7), ECO onward at 71f1858
                                                          # (run g1000-top-04)
   signoff run signoff/bcjr_top_1000.toml -D g=build/g1000 \
     -D part_report=build/g1000/signoff/bcjr_part/report.json --record -j 6 \
     --out build/g1000/signoff/bcjr_top                   # 71f1858
   make -k -j3 g1000-verdict-check-NAME ... THREADS=8     # the top's own checks, 71f1858
   signoff run signoff/bcjr_part_1000.toml -D g=build/g1000 --release -j 6 \
     --out build/g1000/signoff/release_part               # a326a6b
   signoff run signoff/bcjr_top_1000.toml -D g=build/g1000 \
     -D part_report=build/g1000/signoff/bcjr_part/report.json --release -j 6 \
     --out build/g1000/signoff/release_top                # 66a6796

The top's ``--release`` run gave ``SIGNOFF PASS bcjr_top_1000: 30
passed; not applicable: frozen, antenna, rebuilt, faults`` in 39 min, with
the record's 17 items within 2% of ``runs/signoff.csv``, and the
partition's ``SIGNOFF PASS bcjr_part_1000: 29 passed`` in 23 min. The
commits after 71f1858 change only ``runs/`` and documents. 66a6796
commits the top's record rows that the ``--record`` run wrote
(``runs/signoff.csv``), so the top's ``--release`` run compared them from
a clean checkout. The partition's rows were written at 06cbe85 and have
not changed since. The partition's own checks ran in the same clone on
the same partition database (``make g1000-signoff RECORD=--record`` at
13656db, run ``g1000-top-03``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition (run g1000-part-01)
     - top (run g1000-top-04)
   * - sign-off
     - SIGNOFF PASS, 28 checks (13656db); ``--release`` 29 (a326a6b)
     - SIGNOFF PASS, 29 checks; ``--release`` 30, record compared (17 items)
   * - setup, worst mode and corner (SS)
     - +12.4 ps
     - +21.2 ps
   * - hold, worst mode and corner (FF)
     - +9.7 ps
     - +5.1 ps
   * - flat timing, every mode at SS and FF
     - (inside the top's run)
     - setup +12.4 ps, hold +6.0 ps, 0 unconstrained
   * - power at the workload (TT)
     - 49.7 mW
     - 308.84 mW
   * - sign-off drop (VDD, VSS)
     - 0.260%
     - 0.528%, 0.511%
   * - own drop, shift (VDD, VSS)
     - 0.197%, 0.222%
     - 0.607%, 0.609% (functional 1.899%, 1.636%, an upper bound)
   * - SLVT, hold buffers
     - 0.08% of cells, 4.66% of cell area
     - 2.84% of cells, 4.65% of cell area
   * - placed utilization
     - 52.38%
     -
   * - outline
     - 165.456 x 84.780 um
     - 522.288 x 213.840 um, abstract equal to release 1.2's
   * - throughput
     - 5,997 per 1,000 cycles, 5,997 steps per us
     - 5,997 steps per us

Own checks
----------

Each with its planted faults found, on the grade's databases in the
release clone:

- Partition (at 13656db, ``make g1000-signoff RECORD=--record``):
  ``check-pin-pieces``, ``check-ir-part``, ``check-layout-part``
  (utilization included), ``check-scan-part``, ``check-chains-part``,
  ``check-floorplan-part``, ``check-views-part`` and the RTL checks
  (``check-depth``, ``check-xprop``, ``check-crossing``,
  ``check-states8``, ``check-overflow``, ``check-format-error``,
  ``check-commit-reset``, ``check-shift-order``, ``check-sram-shift``):
  PASS.
- Top (at 71f1858, run ``g1000-top-04``): ``check-flat-timing``,
  ``check-views-top`` (abstract equal to release 1.2's table),
  ``check-ir-top``, ``check-layout-top``, ``check-scan-top``,
  ``check-chains-top``, ``check-floorplan-top``, ``check-bumps``: PASS.

The released builds
-------------------

``make signoff`` still builds release 1.1 and ``make eco1`` release 1.2:
a fresh clone at 2c59664 rebuilt release 1.1's 18 final files and ECO 1's
six byte for byte (run frozen-02, ``runs/frozen_build_compare_2.txt``).
Brought to 71f1858 and built again, that clone redid no released stage,
and ``make check-release-build`` and ``check-release-build-eco1`` passed
again, each finding its planted changed byte (run frozen-03,
``runs/frozen_build_compare_3.txt``).

What the grade changed in the flow
----------------------------------

Grade-only settings and files (``flow/bcjr_part_1000``,
``flow/bcjr_top_1000``, ``constraints/*_1000``, and stages that run only
with ``GRADE``): the core clock at 1.000 ns, the doubled M7 straps of the
top's grid, the top's pins placed from release 1.2's abstract and their
exact shapes, ``llr_ready``'s hold repaired at its loads and its wide
enables split by location in the ECO, and a Vt swap stage on the routed
top. The run records ``runs/g1000-*.rst`` give the reason for each.

Open
----

Nothing is open in sign-off. The grade's hold margin at FF is thin
(+5.1 ps at the top), and the Vt swap stage's own timing reads about
16 ps worse than sign-off's, a difference whose cause was not found
(README, What is open).
