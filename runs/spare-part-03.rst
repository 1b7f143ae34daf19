Run spare-part-03: the spare partition with the held routing's second round
===========================================================================

Release 1.1's routed partition with its 14 spare clusters, built once
more in a fresh release clone on a new machine: release 1.1's partition
rebuilt there (``make -j2 top-final``, its files equal in size to the
release's, ``runs/frozen_build_compare_4.txt``), then ``make spare-part``
at commit ecf0a45 (8 threads), and ``make -j2 spare-part-signoff
SPARE_RECORD=--record SIGNOFF_CORES=5 THREADS=4`` at the same commit. The
only change of the stage since run spare-part-02 is the held routing's
second round for held nets close to a new wire (commit 17f7c99, run
spare-top-01).

::

    SIGNOFF PASS bcjr_part_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 175 s
            note: clock_tree: frozen.except allows 28 changes

Routing of the tie nets
-----------------------

The first round routed the 14 tie nets with 43,715 nets held and left no
marker. 54 held nets had a shape within 0.1 um of a new tie-net shape, so
the second round left them to the router as ordinary nets, with the other
43,661 held. It ended with no marker and no antenna violation. The keep
stage then compared all 43,706 other routed nets with release 1.1's:

.. list-table::
   :header-rows: 1

   * - nets
     - count
   * - wire equal to the start
     - 43,699
   * - start wire copied back (rewritten by the router, away from a tie net)
     - 6
   * - new wire kept, within 2 um of a tie net
     - 1 (``_01397_``, beside ``spare_c11_tie``)

The spares' places are those of run spare-part-02: the spare table
written from this database equals ``runs/spare_part.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup, hold (sign-off)
     - +45.3 ps (SS), +3.9 ps (FF), as release 1.1
   * - power at the workload (sign-off)
     - 44.851 mW
   * - wire length (sign-off)
     - 213,816 um
   * - placed utilization with the spares
     - 52.444% (placed 52.30%, spares 0.142 points), limit 51.55% to 52.45%
   * - SLVT share, hold buffers
     - 0.05% of cells (20), 4.78% of cell area (3,982 cells, 290.3 um2)
   * - chains
     - 27 chains, 0 flops off the chains with their reasons, 28 tied
       spare flops
   * - shift through every chain
     - passes, twice in and out
   * - abstract
     - equal to release 1.1's table (``tests/views/bcjr_part_abstract.txt``)

Every own check found its planted faults: the utilization check a buffer
copy, the layout check its SLVT and hold faults, the chain check cut,
swap, bypass, plain_flop, long and spare_clocked, the shift check swap,
cut and invert, and the abstract check a moved pin (``cfg_scale[0]``).

Run times
---------

Insertion 2 min, first routing round 9 min, second round 4 min, keep
0.4 min, final stage and views 4 min: 20 min for ``make spare-part``.
Sign-off took 18 min (1,080 s), the own checks 3 min beside it.
