Run eco3-01: ECO 3's first layout on release 2.1's top, not signed off
=====================================================================

ECO 3's stage as of commit cfd29c3 (``flow/eco3/rewire.tcl``) with the
keep stage's net list of bce16e5, on ECO 2's top rebuilt in the release
clone of run frozen-05 on the same machine (``make eco1``, ``spare-top``
and ``eco2`` at 2190d9b; ECO 1's six final files equal the committed
digests of release 1.2): ``make eco3 THREADS=8``. Sign-off ran as two
runs beside each other at 8d958bf, one of every check but ``drc`` with
``--record`` (``--out build/signoff/eco3_rows``) and one of ``drc`` alone
(``build/signoff/eco3_drc``); the own checks ran as ``make -k
eco3-verdict-NAME THREADS=4``. The record's rows were not committed,
since the layout fails sign-off and is replaced.

::

    FAIL  electrical   16 of 19 items passed, 1053 s
            fail slew/func/SS: 3 pins over; worst output3121/A 0.4027 ns (at most 0.32), spare_c20_xor/B 0.3721 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed, 1055 s
            fail output_setup/func/SS: -0.002267 ns (at least 0), spare_c09_flop1/QN to ahb_hrdata[0]; 1 of 254 endpoints miss, by 0.002267 ns in all
    FAIL  clocks       24 of 27 items passed, 1502 s
            fail slew/func/TT: 65.413 ps (at most 60), spare_c11_flop1/CLK; 1 of 2749 pins over
    PASS  frozen       5 of 5 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 601 s
    PASS  crossings    14 of 14 items passed, 689 s
    PASS  lvs          7 of 7 items passed, 980 s
    PASS  rtl          6 of 6 items passed, 1053 s
    PASS  bench        17 of 17 items passed, 1118 s

The same slews and clock pin slew in capture and shift, and the same
setup miss in capture mode. Every other check of the run passed: lock,
size, structure, design, placement, grid, parasitics, corners, power,
macros, coverage, routing, gatesim, constrained, exceptions, sdc, ir,
mutants, levels and goals (cells added, moved and removed 0, nets
rerouted within 160); antenna, rebuilt and faults are not applicable, and
``record`` wrote 14 figures without comparing them. SIGNOFF FAIL:
26 passed; failed slack, clocks, electrical; ``drc`` ran apart
and passed (below).

The stage
---------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - spare cells used
     - 51 gates and 16 flops; cells added, moved, removed 0
       (``reports/eco3_rewire.rpt``)
   * - fabric reset inputs tied
     - 30 pins in the cones of the 30 status flops, six high through
       spare inverters
   * - nets with new pins
     - 124 (67 new, 57 of ECO 2's top)
   * - xp33 or xp5 gates on nets over 25 um
     - 0
   * - chain ends
     - sixteen chains of partitions 0 and 3 with one top flop each, 8.6 to
       101.5 um from the buffer that they cut
   * - routing
     - first round: 122 nets with 18,514 held, no marker, 1,052 held nets
       within 0.1 um of a new wire (36 min, most of it in the session's
       search for those nets); second round: those left to the router,
       no marker on the ECO's nets, 77 among the others after 12
       iterations (45 min)
   * - keep stage
     - of 18,487 other routed nets, 18,433 equal to ECO 2's, 54 written
       back to the start's wire, none kept new. Its first run stopped on
       two cluster tie nets whose cells the stage had all taken
       (``spare_c13_tie``, ``spare_c14_tie``): left with their tie cell
       alone, they were not routed, and the keep stage's list of the
       ECO's nets now takes every net whose pins changed (bce16e5)

Before routing, sign-off's ``equiv`` check alone ran on the rewired,
unrouted database against the triply patched RTL's synthesis (a scratch
folder with that database as ``6_final.odb``): PASS, 6 of 6 items, 51 s.

Timing sessions against sign-off
--------------------------------

``make eco3-timing`` on ECO 2 (start) and ECO 3, worst slack in ps
(``reports/start`` and ``reports/final`` of the build):

.. list-table::
   :header-rows: 1

   * - paths
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - every endpoint, ECO 2
     - +29.3
     - +7.0
     - +201.7
     - +8.5
   * - every endpoint, ECO 3
     - -2.3
     - +3.8
     - +193.5
     - +3.8
   * - into the sixteen flops (D)
     - +875.8
     - +39.2
     - +3,835.8
     - +39.2
   * - from the sixteen flops
     - -2.3
     - +99.5
     - +1,954.5
     - +75.6
   * - into the status flops (D)
     - +742.1
     - +19.7
     - +743.0
     - +9.9
   * - ``ahb_hrdata[0]``, ECO 2 and ECO 3
     - +146.2, -2.3
     - 
     - 
     - 

The session's -2.3 ps is sign-off's -2.267 ps. The path runs from
``frames_stable`` of bit 6 (``spare_c09_flop1``, an RVT ``SDFHx1`` where
the synchronizer's flop is LVT, whose output also ran 65.1 um to the
buffer of chain 95) through the Gray decode to ``ahb_hrdata[0]``,
148 ps slower than from the synchronizer. Each ``frames_stable`` output
carried the decode's gates, its AO22 and the wire to the buffer of the
chain that it ended, up to 66 um. The worst hold at FF, +3.8 ps, is the
scan input of ``held_taps[6]``, on a register file leaf that took new
flops (ECO 2: +7.0 ps at ``part_rst_n[3]``).

The clock pin slew is at ``frames_stable3`` (``spare_c11_flop1``), one of
three new flops that took leaf ``clknet_4_11__leaf_clk_regfile`` from
45 um apart; the leaf's registers spread from 120.3 to 140.4 ps of late
arrival at TT. A TT session of ``flow/eco3/timing.tcl`` (commit eba4bb4)
reads the same 65.4 ps.

The slews are on ``frames_last5`` (``spare_c20_flop0``, 101.5 um from
the buffer ``output3121`` of chain 1): 402.7 ps at the buffer and 372.1 ps
at its own XOR2. A slew estimate from placement in the stage read 318 ps
for that net, and 348 ps for ``frames_stable1``, which met 320 ps after
routing, so it serves as a reading and not as a guard.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-eco3-status``
     - PASS: both tests pass on ECO 3's RTL and fail on release 2.1's
   * - ``eco3-check-xprop``
     - XPROP PASS, planted lost reset found
   * - ``eco3-check-chains``
     - PASS, every planted fault found, ``tail_flop`` among them
       (``spare_c20_flop0`` off the end of its block chain)
   * - ``eco3-check-scan``
     - TOP SCAN PASS: 176 chains shifted in and out with their stitched
       lengths; faults wrong_group, cut and counter_preset found
   * - ``eco3-check-layout``
     - PASS: SLVT 0.72% of cells, hold buffers 4.74% of cell area,
       utilization 80.2%
   * - ``eco3-check-flat``
     - not finished: five of its six sessions (func, shift and capture at
       SS, func and shift at FF) had ended and capture at FF was writing
       its path reports when the runs were stopped, so it gives
       no verdict

What changed after it
---------------------

Review row E5 gives the cause. The stage now ends each of eight block
chains with both flops of one bit (``frames_stable``, then
``frames_last``), so ``frames_stable`` carries only the short scan wire;
takes ``frames_stable`` halfway between the decode gates that it takes
over and its AO22; gives the west clusters' seven AO22 and the spine's
one to the bits nearest first; pairs chains and bits nearest first; and
takes no spare flop over 70 um from every chain path (commits 3d7c3b5,
55cccce, a3893b1); and lets a register file leaf take at most two of its
flops (eba4bb4). On ECO 2's top that plan takes 49 gates and 16 flops
and changes 112 nets; its longest chain end is 63.7 um and its highest
slew estimate 306 ps.

Layout picture: ``runs/eco3-01_final.png`` (the final stage's picture of
the whole top; the ECO's cells are too small to show at that scale).

Run times
---------

``make eco3`` 92 min: rewire 1 min, routing rounds 36 and 45 min, keep
and final stage 9 min after the keep stage's fix. Sign-off without
``drc`` took 31 min (its mutants check the longest), ``drc`` alone 75 min
beside it, and the own checks but flat timing 25 min.

The ``drc`` run apart (``--only drc``, ``-j 5``, beside the others):

::

    PASS  drc          3 of 3 items passed, 4484 s
            note: the deck ran on 234 of the die's 1166 windows; --seed draws others
            note: 228030 markers lie in 18 rules that stock blocks break too, and are not judged

So every check of sign-off ran on this layout, in two runs: 27 pass and
three fail (slack, clocks, electrical).
