Run eco3-02: ECO 3's second layout on release 2.1's top, not signed off
======================================================================

ECO 3's stage as of commit eba4bb4 (each bit's two flops end one block
chain, a register file leaf takes at most two new flops), on ECO 2's top
rebuilt on a new machine in a fresh clone at 27d0581 and 1ec2655:
``make -j2 top-final``, ``make spare-part`` and the partition's sign-off
run, ``make eco1``, ``spare-top``, ``eco2`` and ``eco3``, all with
``THREADS=8``. Release 1.1's and 1.2's final databases, netlists and
DEFs equal the committed digests; the SPEF and GDS digests differ, and
their dates were not compared apart. ECO 2's routing rounds found the
same 639 held nets close to its new wires as release 2.1's run eco2-03,
and the spare top the same 38 as run spare-top-02, with the faster search
of 1ec2655.

Sign-off ran at 5fae9b6 as two runs beside each other, every check but
``drc`` with ``--record`` (``--out build/signoff/eco3``) and ``drc``
alone (``build/signoff/eco3_drc``); ``lock`` ran apart once the
specification's locked folder lay beside the clone. The own checks ran as
``make -k eco3-verdict-NAME THREADS=4``. The record's rows were not
committed, since the layout fails sign-off and is replaced.

::

    FAIL  routing      5 of 6 items passed, 1059 s
            fail rules/Corner_Spacing/M3: 1 in .../signoff/eco3/routing/violations.txt: _00039_ and _00284_ at 70.659 113.700 um
    PASS  slack        54 of 54 items passed, 802 s
    PASS  electrical   19 of 19 items passed, 800 s
    PASS  clocks       27 of 27 items passed, 1117 s
    PASS  frozen       5 of 5 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  lvs          7 of 7 items passed, 508 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL eco3 (not signed off): 27 passed; failed: routing; not applicable: lock, antenna, rebuilt, faults, record; not run: drc
    PASS  lock         2 of 2 items passed, 0 s    (run apart)
    FAIL  drc          3 of 4 items passed, 2778 s    (run apart)
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (70.66, 113.70) in bcjr_top; stock blocks have none
            note: the deck ran on 234 of the die's 1166 windows; --seed draws others

Every other check of the run passed: size, structure, design, placement,
crossings, bench, power, grid, macros, rtl, coverage, parasitics,
corners, ir, gatesim, exceptions, constrained, sdc, mutants and levels.
The ``drc`` run found the same corner spacing as ``routing`` and nothing
else in the windows that it drew.

.. list-table::
   :header-rows: 1

   * - figure
     - run eco3-01
     - run eco3-02
   * - spare cells used
     - 51 gates, 16 flops
     - 49 gates, 16 flops; cells added, moved, removed 0
   * - nets with new pins (nets rerouted, at most 160)
     - 124
     - 115 (65 new, 50 of ECO 2's top)
   * - setup, func SS (``output_setup``)
     - -2.3 ps into ``ahb_hrdata[0]``
     - +2.6 ps, ``frames_stable6`` (``spare_c13_flop0``) to
       ``ahb_hrdata[0]``
   * - hold, func FF
     - +3.8 ps
     - +6.6 ps (``part_rst_n[3]``, as ECO 2)
   * - worst slew at SS (at most 320 ps)
     - 402.7 ps
     - 290.1 ps (``spare_c09_buf/A``)
   * - clock pin slew at TT (at most 60 ps)
     - 65.4 ps
     - 55.4 ps (``frames_last1``, ``spare_c06_flop0``)
   * - chain ends
     - sixteen chains, one new flop each, up to 101.5 um from the cut
       buffer
     - eight chains of partition 3 (ports 82, 87, 90, 93, 100, 102, 104,
       106), two new flops each; ``frames_stable`` 7.2 to 54.4 um from the
       chain's buffer path, ``frames_last`` at most 63.7 um from the
       buffer that it drives
   * - drop, VDD and VSS
     - 
     - 0.559% and 0.477% (at most 2%)

The stage's routing took two rounds. The first routed the 114 nets with
18,520 held and left no marker, and 890 held nets had a shape within
0.1 um of a new wire. The second left those to the router and left no
marker on the ECO's nets and 30 among the others. The keep stage compared
18,494 other routed nets with ECO 2's: 18,470 were equal, 24 got the
start's wire back and none kept a new one.

Cause of the routing failure
----------------------------

The held net ``_00284_`` was special for both rounds, and the second
round routed the synchronizer output ``_00039_`` past it on M3 at a
corner spacing that the router does not check against special wires. The
session looks for such close held nets only after its first round, and
the second round's wires differ from the first's. A search of the
second round's database (``flow/eco3/close.tcl``, 9.5 s) finds 92 held
nets within 0.1 um of a routed wire, ``_00284_`` among them. From
a0e3635 the stage runs that search after the rounds and, while it finds
any, routes again from the rewired database with them freed as well, for
up to four passes. The spare stages and ECO 2 keep their routing script.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-eco3-status``
     - PASS: both tests pass on ECO 3's RTL and fail on release 2.1's
       (311 s)
   * - ``eco3-check-xprop``
     - PASS, planted lost reset found
   * - ``eco3-check-chains``
     - PASS, every planted fault found (89 s)
   * - ``eco3-check-scan``
     - PASS, 176 chains shifted with their stitched lengths (387 s)
   * - ``eco3-check-layout``
     - PASS
   * - ``eco3-check-flat``
     - not run on this layout

Run times
---------

On the new machine with nothing else running: ``make -j2 top-final``
2 hours 35 minutes (the partition final after 36 minutes), ``make eco1``
32 minutes, ``spare-top`` 15, ``eco2`` 14 and ``eco3`` 23. Sign-off
without ``drc`` took 23 minutes.

Layout picture: ``runs/eco3-02_final.png`` (the final stage's picture of
the whole top at 5fae9b6's build; the ECO's cells are too small to show
at that scale).
