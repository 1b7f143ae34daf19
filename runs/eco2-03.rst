Run eco2-03: ECO 2 in metal only on the spare base, signed off
==============================================================

ECO 2 at commit a6f7187 (``flow/eco2/rewire.tcl`` with load and keep
driven through two inverters each) on the spare top of run spare-top-02,
in the fresh release clone of runs spare-part-03 and spare-top-02: ``make
eco2`` (8 threads). Sign-off ran twice on the result. A ``--record`` run
of the checks that give the record's figures (``--only
bench,size,placement,routing,power,slack,constrained,exceptions``) wrote
ECO 2's rows in ``runs/signoff.csv``, committed at bf27eec, and the full
``--release`` run then ran every check from that clean checkout. The own
checks ran as ``make eco2-verdict-NAME THREADS=4`` beside them.

::

    SIGNOFF PASS eco2: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       5 of 5 items passed, 165 s
    PASS  electrical   19 of 19 items passed, 759 s
    PASS  equiv        6 of 6 items passed, 959 s
    PASS  routing      6 of 6 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 4128 s
            note: the deck ran on 234 of the die's 1166 windows; --seed draws others
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

``frozen`` kept ``base_layers``, ports, pins, pin order and outline
against the spare top, and ``goals`` read cells added, moved and removed
0 and 143 nets rerouted (at most 160). The ``--record`` run of eight
checks at a6f7187 passed all eight (SIGNOFF PARTIAL, as any run with
``--only``) and read the same figures. Sign-off's ``drc`` note says that
its deck ran on 234 of the die's 1,166 windows.

The stage
---------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - spare cells used
     - 77 gates and 9 flops of the 20 west clusters; cells added, moved,
       removed 0 (``reports/eco2_rewire.rpt``)
   * - nets with new pins
     - 143 (at most 143 by the configuration's derivation)
   * - chain 162 of shift group A
     - 209 flops, the nine between ``u_regfile.data_lanes[0]`` and
       ``u_regfile.format_error``, 48.2 um of chain wire added
   * - routing
     - first round: 143 nets with 18,426 held, no marker; second round:
       639 held nets within 0.1 um of a new wire left to the router, no
       marker on the ECO's nets, 17 among the others
   * - keep stage
     - of 18,401 other routed nets, 18,384 equal to the spare top's, 17
       written back to the start's wire, none kept new
   * - slews on load's and keep's wires (timing session, SS)
     - 112 ps and 120 ps at their buffers (eco2-02: 305 ps and 496 ps);
       the worst on any spare pin 256 ps
   * - SLVT share, hold buffers (``eco2-check-layout``)
     - 0.72% of cells, 4.74% of cell area, as the spare top

The 17 router markers of the second round lay between held nets that
the round had freed and on the register file's clock root, and the keep
stage wrote the start's wire back on every net that the router had
rewritten, so none of them is in the final database; sign-off's
``routing`` and ``drc`` judge the result.

Timing sessions against sign-off
--------------------------------

``make eco2-timing`` times the spare top and ECO 2 in one session a mode
and corner, reading the final stage's parasitics before and after the
constraints, as sign-off reads its own (run eco2-rc-01).
``tests/eco2/compare_timing.py`` then compares every endpoint with the
``--record`` run's ``timing/MODE/CORNER/sta.tsv``
(``runs/eco2_timing_compare.txt``):

Every endpoint of every mode at SS and FF reads sign-off's slack to the
0.05 ps that rounding to a tenth leaves; no endpoint differs by more than
0.1 ps. The two extractions are the same (run eco2-rc-01), and with the
reads in sign-off's order the port budgets count from the same register.

Worst slack in ps, before (spare top) and after (ECO 2), by the timing
sessions (``runs/eco2_timing.txt``):

.. list-table::
   :header-rows: 1

   * - paths
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - every endpoint, spare top
     - +29.3
     - +6.9
     - +344.6
     - +8.6
   * - every endpoint, ECO 2
     - +29.3
     - +7.0
     - +201.7
     - +8.5
   * - into the nine flops
     - +262.0
     - +52.2
     - +201.7
     - +52.2
   * - from the nine flops
     - +319.3
     - +21.6
     - +2,277.2
     - +21.6
   * - into ``ahb_hrdata[7:0]``, spare top
     - +271.0
     - +99.5
     - +2,229.1
     - +100.3
   * - into ``ahb_hrdata[7:0]``, ECO 2
     - +130.9
     - +141.5
     - +2,088.8
     - +142.4

The worst paths of the mode are those of the spare top, but in shift at
SS, where the new flops' scan input now is the worst at +201.7 ps.

The fabric clock at the new flops (func, SS, late arrival): each of the
four leaf nets of the register file's tree that they joined, at most
three new flops a leaf:

.. list-table::
   :header-rows: 1

   * - leaf net
     - registers before, after
     - spread before, after (ps)
   * - ``clknet_4_12__leaf_clk_regfile``
     - 6, 9
     - 3.4, 9.7
   * - ``clknet_4_1__leaf_clk_regfile``
     - 5, 8
     - 6.2, 4.4
   * - ``clknet_4_3__leaf_clk_regfile``
     - 7, 9
     - 0.3, 1.2
   * - ``clknet_4_2__leaf_clk_regfile``
     - 6, 7
     - 0.6, 1.0

The leaf nets' late arrival rose by up to 9.2 ps (165.5 to 174.7 ps on
``clknet_4_12``), and the worst hold of the mode at FF is +7.0 ps, against
+6.9 ps on the spare top.

Own checks
----------

Each own check found its planted faults.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-eco2-scratch``
     - ``scratch``, ``ahb`` and ``ahb_alias`` pass on the doubly patched
       RTL; ``scratch`` fails on release 1.2's register file
   * - ``eco2-check-chains``
     - PASS: 176 chains of 191 to 209 flops (9.4%), 6 flops off the
       chains with their reasons, 53 tied spare flops; faults cut, swap,
       bypass (``u_regfile.format_error`` off chain 162), plain_flop,
       mixed, synchronizer_tail, partition_clock, spare_clocked and
       eco_flop (``spare_c10_flop1``, the flag's flop, off its chain)
       found. Its first run, at a6f7187, failed: the ``bypass`` fault took
       the eleventh flop of chain 162, a SCRATCH flop, which the check
       reported as a spare that is not tied and not as an unchained flop;
       the fault now skips spares, and ``eco_flop`` covers that case
       (commit 4c1f231)
   * - ``eco2-check-scan``
     - PASS: 176 chains shifted in and out with their stitched lengths,
       297 shift edges each; faults wrong_group, cut and counter_preset
       found
   * - ``eco2-check-layout``
     - PASS: SLVT 0.72% of cells, hold buffers 4.74% of cell area
   * - ``eco2-check-flat``
     - PASS in every mode at SS and FF, 0 unconstrained endpoints: setup
       +33.0 ps (capture, SS), hold +4.0 ps (shift, FF); every class
       names its worst path (``runs/eco2_flat_timing.txt``). Its first
       run failed on 221 tied spare flops (53 in the top, 28 in each
       partition), which it counted as unclocked registers and
       unconstrained endpoints, with every path met. The check now lists
       a spare flop whose clock pin a tie cell drives as a tied spare and
       leaves it out (commit ed981e3); no planted fault tests that
       exemption yet

Run times
---------

``make eco2`` 24 min: rewire 1 min, routing rounds 9 and 8 min, keep
0.3 min, final stage 5 min. The ``--record`` run of
eight checks took 13 min, the ``--release`` run 69 min beside the spare
top's release run and the own checks.
