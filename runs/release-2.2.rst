Release 2.2
===========

Release 2.2 is release 2.1 with ECO 3 made on its top in metal only:
``eco3`` (``eco/eco3.patch`` on ECO 1's and ECO 2's patches) takes the
register file's status synchronizers and pass filter out of the fabric
reset and gives ``FRAMES`` the pass number's two-sample filter, by
rewiring 16 spare flops and 49 spare gates of ECO 2's routed top. It is
judged by ``signoff/eco3.toml`` against ECO 2's top with
``base_layers``, ports, pins, pin order and outline frozen and cells
added, moved and removed at 0. The partition and its views are release
2.1's (``bcjr_part_spare``), and the modules stay ``bcjr_part`` and
``bcjr_top``.

``eco3`` gives SIGNOFF PASS in its ``--release`` run from a clean
checkout with its rows committed first; ``signoff/pending`` is empty.
The own checks that the change reaches pass on its database with their
planted faults found, flat timing of the whole block included.

Commits and commands
--------------------

Every database was built in one fresh clone on a new machine, with
``build/`` an empty folder, and brought forward by fast-forward pulls of
the project's later commits; each ``make`` redid only the stages whose
inputs' content had changed. Releases 1.1, 1.2 and 2.1 were rebuilt
first, since their earlier builds were lost with their machine, at
27d0581 with 1ec2655's faster close-net search pulled in before the spare
stages (run eco3-02):

.. code-block:: sh

   make -j2 top-final THREADS=8                               # release 1.1, both levels
   make spare-part THREADS=8
   signoff run signoff/bcjr_part_spare.toml -D spare=build/bcjr_part_spare \
     -D start=build/bcjr_part -j 5 --out build/signoff/release_part_spare   # SIGNOFF PASS
   make eco1 THREADS=8 && make spare-top THREADS=8 && make eco2 THREADS=8  # releases 1.2 and 2.1
   make eco3 ECO3_OUT=build/eco3c ECO3_STAMPS=build/stamps/eco3c THREADS=8 # a0e3635 (rewire at eba4bb4), keep and final at 0c3d5c7
   signoff run signoff/eco3.toml --record -D eco=build/eco3c -D start=build/eco2 \
     -D views=build/bcjr_part_spare/views -D part_report=build/signoff/release_part_spare/report.json \
     --only ALL_BUT_DRC -j 6 --out build/signoff/eco3c         # 0c3d5c7, 28 checks
   signoff run signoff/eco3.toml ... --only drc -j 5 --out build/signoff/eco3c_drc    # 0c3d5c7
   signoff run signoff/eco3.toml ... --only lock -j 1 --out build/signoff/eco3c_lock  # 0c3d5c7
   make -k eco3-verdict-eco3-check-chains eco3-verdict-eco3-check-scan \
     eco3-verdict-eco3-check-layout eco3-verdict-eco3-check-xprop \
     eco3-verdict-check-eco3-status eco3-verdict-eco3-check-flat \
     ECO3_OUT=build/eco3c ECO3_STAMPS=build/stamps/eco3c ECO3_CHECKS=build/eco3c_checks   # 0c3d5c7
   signoff run signoff/eco3.toml --release -D eco=build/eco3c -D start=build/eco2 \
     -D views=build/bcjr_part_spare/views -D part_report=build/signoff/release_part_spare/report.json \
     -j 7 --out build/signoff/release_eco3                    # 5928d85
   make eco3 THREADS=8                                        # 0c3d5c7, the same databases again in build/eco3

``ALL_BUT_DRC`` stands for the comma-separated list of every check but
``drc`` and ``lock``, ``...`` for the same ``-D`` settings as the line
before. 5928d85 commits the rows that the ``--record`` run wrote, so the
``--release`` run compared them from a clean checkout; it also changes a
comment of ``eco/eco3.mk``, for which the stage's copy of the sources and
its synthesis were redone with an equal netlist. Release 1.1's and 1.2's
final databases, netlists and DEFs of this rebuild equal the committed
digests (``runs/release_digests.txt``); the SPEF and GDS digests differ,
and their dates were not compared apart (run eco3-02).

Results
-------

::

    SIGNOFF PASS eco3: 31 passed; not applicable: antenna, rebuilt, faults   (--release, 5928d85)

.. list-table::
   :header-rows: 1

   * - level
     - setup (SS), hold (FF)
     - cells
     - frozen against its start
     - own checks
   * - ``eco3``
     - +2.6 ps, +6.6 ps
     - 0 added, moved or removed; 49 spare gates and 16 spare flops
       rewired, 115 nets rerouted (at most 160)
     - 5 of 5 (ECO 2's top, ``base_layers`` kept)
     - flat timing, chains, top shift, layout, four-state run,
       ``check-eco3-status``: pass

The run record gives the figures: ``runs/eco3-03.rst``, with the runs
before it, ``runs/eco3-01.rst`` and ``runs/eco3-02.rst``, which failed
sign-off.
