Release 2.1
===========

Release 2.1 holds the 900 MHz block of release 1.2 with spare cells in
both levels, and ECO 2 made on them in metal only (specification and
plan, section Spare cells and a metal-only ECO):

- ``bcjr_part_spare``: release 1.1's routed partition with 14 spare
  clusters (140 cells), judged by ``signoff/bcjr_part_spare.toml``.
- ``bcjr_top_spare``: release 1.2's routed top with 31 spare clusters
  (322 cells) on the spare partition, judged by
  ``signoff/bcjr_top_spare.toml``.
- ``eco2``: ``SCRATCH`` at offset 0x20 (``eco/eco2.patch`` on ECO 1's
  patch) made on the spare top by rewiring nine spare flops and 77 spare
  gates, judged by ``signoff/eco2.toml`` against the spare top with
  ``base_layers`` frozen.

Each configuration includes the released, locked 900 MHz limits and adds
its own die goals, ``[frozen]`` table and rows in ``runs/signoff.csv``.
The modules stay ``bcjr_part`` and ``bcjr_top``.

All three give SIGNOFF PASS, and so do their ``--release`` runs from a
clean checkout with their rows committed first; ``signoff/pending`` is
empty. The own checks pass on each database with their planted faults
found, flat timing of the whole block on ECO 2's included. Both abstracts
equal the released ones.

Commits and commands
--------------------

Every database of the release was built in one fresh clone on a new
machine, with ``build/`` an empty folder, and brought forward by
fast-forward pulls of the project's later commits. Each ``make`` redid
only the stages whose inputs' content had changed. Releases 1.1 and 1.2,
the start of both spare levels, were built first, since their earlier
builds were lost with their machine:

.. code-block:: sh

   make -j2 top-final THREADS=8 && make eco1 THREADS=8       # 17f7c99, run frozen-04
   make spare-part THREADS=8                                  # ecf0a45, run spare-part-03
   make -j2 spare-part-signoff SPARE_RECORD=--record \
     SIGNOFF_CORES=5 THREADS=4                                # ecf0a45
   signoff run signoff/bcjr_part_spare.toml --release -D spare=build/bcjr_part_spare \
     -D start=build/bcjr_part -j 5 --out build/signoff/release_part_spare   # 5099fda
   make spare-top THREADS=8                                   # 5099fda, run spare-top-02
   make -j2 spare-top-signoff SPARE_RECORD=--record \
     SIGNOFF_CORES=5 THREADS=4                                # a69c20f
   signoff run signoff/bcjr_top_spare.toml --release -D spare=build/bcjr_top_spare \
     -D start=build/eco1 -D function=build/eco1 -D views=build/bcjr_part_spare/views \
     -D part_report=build/signoff/release_part_spare/report.json \
     -j 5 --out build/signoff/release_top_spare               # d5e2ddf
   make eco2 THREADS=8                                        # a6f7187, run eco2-03
   signoff run signoff/eco2.toml --record \
     --only bench,size,placement,routing,power,slack,constrained,exceptions \
     -D eco=build/eco2 -D start=build/bcjr_top_spare -D views=build/bcjr_part_spare/views \
     -D part_report=build/signoff/release_part_spare/report.json \
     -j 5 --out build/signoff/eco2_rows                       # a6f7187
   signoff run signoff/eco2.toml --release -D eco=build/eco2 -D start=build/bcjr_top_spare \
     -D views=build/bcjr_part_spare/views -D part_report=build/signoff/release_part_spare/report.json \
     -j 5 --out build/signoff/release_eco2                    # bf27eec
   make -k -j2 eco2-verdict-eco2-check-flat eco2-verdict-eco2-check-scan \
     eco2-verdict-eco2-check-chains eco2-verdict-eco2-check-layout \
     eco2-verdict-check-eco2-scratch THREADS=4                # a6f7187; chains again at 4c1f231,
                                                              # flat timing again at ed981e3
   make eco2-timing-compare ECO2_SIGNOFF_TIMING=build/signoff/eco2_rows/timing   # bf27eec
   make eco2-verdict-eco2-check-flat THREADS=12 FLAT_SESSION_THREADS=3        # ed981e3

5099fda, d5e2ddf and bf27eec commit the rows that the ``--record`` runs
wrote, so each ``--release`` run compared them from a clean checkout. The
commits between change no stage input of the level that each run judged:
the spare levels' stage scripts and sign-off configurations were the same
from ecf0a45 to d5e2ddf, and ECO 2's from a6f7187 to bf27eec.
ECO 2 has no full ``--record`` run: its rows came from a run of the eight
checks that give them, and its full sign-off is the ``--release`` run.

Results
-------

::

    SIGNOFF PASS bcjr_part_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (ecf0a45)
    SIGNOFF PASS bcjr_part_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults           (--release, 5099fda)
    SIGNOFF PASS bcjr_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record            (a69c20f)
    SIGNOFF PASS bcjr_top_spare: 31 passed; not applicable: antenna, rebuilt, faults                    (--release, d5e2ddf)
    SIGNOFF PASS eco2: 31 passed; not applicable: antenna, rebuilt, faults                              (--release, bf27eec)

.. list-table::
   :header-rows: 1

   * - level
     - setup (SS), hold (FF)
     - cells
     - frozen against its start
     - own checks
   * - ``bcjr_part_spare``
     - +45.3 ps, +3.9 ps
     - 140 spares, 18.371 um2; placed utilization 52.444% with them
     - 7 of 7 (release 1.1's partition)
     - utilization, layout, chains, shift, abstract: pass
   * - ``bcjr_top_spare``
     - +29.3 ps, +6.9 ps
     - 322 spares, 41.378 um2 (1.48%)
     - 7 of 7 (release 1.2's top)
     - layout, chains, shift, abstract: pass
   * - ``eco2``
     - +29.3 ps, +7.0 ps
     - 0 added, moved or removed; 77 spare gates and 9 spare flops
       rewired, 143 nets rerouted
     - 5 of 5 (the spare top, ``base_layers`` kept)
     - flat timing, chains, shift, layout, ``check-eco2-scratch``: pass

The run records give the figures: ``runs/spare-part-03.rst``,
``runs/spare-top-02.rst`` and ``runs/eco2-03.rst``, with the runs
before them: ``runs/spare-part-01.rst`` (failed) and
``runs/spare-part-02.rst`` (signed off) on the earlier machine, and the
failed ``runs/spare-top-01.rst``, ``runs/eco2-01.rst`` and
``runs/eco2-02.rst``.

The released builds
-------------------

The rebuild of releases 1.1 and 1.2 (run frozen-04) gave files equal in
size to those of releases 1.1 and 1.2: 21 files of the 24 that
``check-release-build`` and ``check-release-build-eco1`` compare, the
three SPEF files aside, whose date line varies in length
(``make check-release-sizes``, ``runs/frozen_build_compare_4.txt``; a
planted added byte was found). The release's own builds were lost with
their machine, so the files could not be compared byte for byte; their
digests, dates aside, are now committed (``runs/release_digests.txt``,
``make check-release-digests``) for later rebuilds. The spare partition's
abstract equals release 1.1's table and the spare top's release 1.2's,
and the spare stage placed every spare where run spare-part-02 had, on
the earlier machine's build.

No stage input of the released targets (``make top-final``, ``make
eco1``, ``make g1000-part-final``, ``make g1000-top-final``) changed
since release 2.0's last flow commit, 71f1858 (``make
check-stage-inputs``, by make's dry run, with its planted changed input
found), so those targets redo no stage on a build of that commit. The
grade was not rebuilt on this machine.

Run times
---------

Eight threads a stage. Releases 1.1 and 1.2 rebuilt: 175 min for
``make -j2 top-final``, beside a run of continuous integration and the
spare partition's stage and sign-off, and 36 min for ``make eco1``. ``make spare-part`` 20 min, ``make spare-top`` 33 min,
``make eco2`` 24 min. Sign-off at ``-j 5``: the spare partition 18 min
(``--release`` 20 min), the spare top 60 min (``--release``
73 min), ECO 2's ``--record`` run of eight checks 13 min and its
``--release`` run 69 min, most of each top run in ``drc``, with
two or three sign-off runs and the own checks side by side.
