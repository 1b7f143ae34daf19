Run spare-top-02: the spare top, signed off
===========================================

Release 1.2's routed top with its 31 spare clusters on the spare
partition of run spare-part-03, in the fresh release clone of that run:
release 1.2 rebuilt there (``make eco1`` on the rebuilt release 1.1, its
files equal in size to the release's, ``runs/frozen_build_compare_4.txt``),
then ``make spare-top`` at commit 5099fda (8 threads), and ``make -j2
spare-top-signoff SPARE_RECORD=--record SIGNOFF_CORES=5 THREADS=4`` at
commit a69c20f, with the partition's release run
(``build/signoff/release_part_spare``) for the levels check. The stage's
only change since run spare-top-01 is the held routing's second round
for held nets close to a new wire (commit 17f7c99).

::

    SIGNOFF PASS bcjr_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed, 127 s
            note: clock_tree: frozen.except allows 62 changes
    PASS  routing      6 of 6 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 3608 s

The corner spacing of run spare-top-01 at (47.80, 117.10) um is gone:
``routing`` passes its 6 items and ``drc`` its 3, over the top with the six spare partitions merged.

Routing of the tie nets
-----------------------

The first round routed the 31 tie nets with 18,452 nets held and left no
marker. 38 held nets had a shape within 0.1 um of a new tie-net shape,
and the second round left them to the router with the other 18,414 held.
It ended with no marker and no antenna violation. The keep stage then
compared the 18,427 other routed nets with release 1.2's:

.. list-table::
   :header-rows: 1

   * - nets
     - count
   * - wire equal to the start
     - 18,420
   * - start wire copied back (rewritten by the router, away from a tie net)
     - 6
   * - new wire kept, within 2 um of a tie net
     - 1 (``clknet_4_7__leaf_clk_core_c``, beside ``spare_c23_tie``)

The kept clock leaf net is one of the 38 that the second round left to
the router; sign-off's clock checks judge it (``clocks`` 27 of 27).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - clusters, cells
     - 31 clusters, 322 cells, 41.378 um2 (1.48% of the top's cell
       area); 1,445 fillers removed. The spare table written from this
       database equals ``runs/spare_top.txt``.
   * - where (``flow/spare/bcjr_top_regions.txt``)
     - spine's west end 212 cells (20 clusters and the 12 ``HB1xp67``),
       spine 70 (7), port strip 40 (4)
   * - setup, hold (sign-off, every mode and corner)
     - +29.3 ps (SS), +6.9 ps (FF); release 1.2 +29.5 ps and +6.9 ps
   * - clock pin slew at TT (sign-off)
     - 51.8 ps
   * - power and drop at the workload (sign-off)
     - 278.57 mW, 0.559%
   * - wire length (sign-off)
     - 323,761 um
   * - SLVT share, hold buffers (``spare-check-layout-top``)
     - 0.72% of cells (129 of 17,839), 4.74% of cell area (1,843 cells,
       134.2 um2)
   * - chains (``spare-check-chains-top``)
     - 176 chains, 6 flops off the chains with their reasons, 62 tied
       spare flops; the partition's 27 chains with 28 tied spares
   * - shift through every chain (``spare-check-scan-top``)
     - 176 chains with their stitched lengths, 291 shift edges each in
       the order A, B, C
   * - abstract (``spare-check-abstract-top``)
     - equal to release 1.2's table (``tests/views/bcjr_top_abstract.txt``)

Every own check found its planted faults: the layout check its SLVT and
hold faults; the chain check cut, swap, bypass, plain_flop, mixed,
synchronizer_tail, partition_clock and spare_clocked; the shift check
wrong_group, cut and counter_preset; the abstract check a moved pin
(``ahb_haddr[0]``).

Run times
---------

Insertion 5 min, first routing round 18 min, second round 6 min, keep
0.3 min, final stage 4 min: 33 min for ``make spare-top``. Sign-off took 60 min
(3,613 s, most of it ``drc`` beside ECO 2's runs), the own checks 9 min
beside it.
