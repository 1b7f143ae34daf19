Run eco3-03: ECO 3's third layout on release 2.1's top, signed off
==================================================================

ECO 3's stage with the close-net passes of a0e3635 (``flow/eco3/close.tcl``),
on the same rewired database as run eco3-02 (49 spare gates, 16 spare
flops, 115 nets with new pins; the rewire stage's inputs did not change),
in the release clone of run eco3-02. The layout was built as ``make eco3
ECO3_OUT=build/eco3c ECO3_STAMPS=build/stamps/eco3c THREADS=8``: routing
and its passes at a0e3635, the keep and final stages at 0c3d5c7. The
commits between change no input of the keep and final stages, and
8b7df65 changed only what the routing recipe does after a fourth pass,
which this run did not reach. ``make eco3 THREADS=8``
then built the same stage again from the rewired database in
``build/eco3`` (section Rebuild below).

Sign-off ran on ``build/eco3c``:

- at 0c3d5c7, every check but ``drc`` with ``--record``
  (``--out build/signoff/eco3c``, ``-j 6``), ``drc`` alone
  (``build/signoff/eco3c_drc``, ``-j 5``) beside it, and ``lock`` apart
  once the specification's locked folder lay beside the clone;
- at 5928d85, which commits the record's rows, the full ``--release`` run
  from the clean checkout (``build/signoff/release_eco3``, ``-j 7``).

::

    SIGNOFF PARTIAL eco3 (not signed off): 28 passed; not applicable: record; not run: lock, antenna, drc, rebuilt, faults   (--record, 0c3d5c7)
    PASS  drc          3 of 3 items passed, 2544 s      (run apart, 0c3d5c7)
            note: the deck ran on 234 of the die's 1166 windows; --seed draws others
    PASS  lock         2 of 2 items passed, 0 s         (run apart, 0c3d5c7)
    SIGNOFF PASS eco3: 31 passed; not applicable: antenna, rebuilt, faults                                                (--release, 5928d85)
    PASS  frozen       5 of 5 items passed, 145 s
    PASS  routing      6 of 6 items passed, 852 s
    PASS  drc          3 of 3 items passed, 2514 s
            note: the deck ran on 234 of the die's 1166 windows; --seed draws others
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

The ``--release`` run read the same figures as the ``--record`` run and
compared them with the committed rows (``record`` 16 of 16).

Every check of the ``--record`` run passed: size, structure, design,
frozen, placement, lvs, grid, crossings, power, equiv, parasitics,
electrical, slack, corners, rtl, macros, coverage, ir, routing, bench,
gatesim, clocks, constrained, exceptions, sdc, mutants, levels and goals.
``routing`` reads 0 violations, 0 shorts and 0 opens of 18,634 signal
nets, and ``drc`` found nothing in its 234 windows, the window of run
eco3-02's corner spacing among them (70.66, 113.70 um). The mutant check
keeps the top's six survivors that the verification plan lists (section
Mutants).

.. list-table::
   :header-rows: 1

   * - figure
     - run eco3-02
     - run eco3-03
   * - spare cells used; cells added, moved, removed
     - 49 gates, 16 flops; 0, 0, 0
     - the same
   * - nets with new pins (nets rerouted, at most 160)
     - 115
     - 115 (65 new, 50 of ECO 2's top)
   * - held nets freed by the close-net passes
     - none (no passes)
     - 92, then 11, then 1 (``u_clock_mux_part0.clk_out``), then none
   * - other routed nets against ECO 2's top
     - 18,470 equal, 24 with the start's wire back, none new
     - 18,468 equal, 26 with the start's wire back
       (``u_clock_mux_part0.clk_out`` among them), none new
   * - routing, drc
     - one M3 corner spacing (``_00039_`` and ``_00284_``)
     - 0 violations; drc PASS
   * - setup, func SS (``output_setup``)
     - +2.6 ps
     - +2.574 ps, ``frames_stable6`` (``spare_c13_flop0``) to
       ``ahb_hrdata[0]``; the same in capture
   * - setup, register to register, func SS
     - 
     - +29.5 ps (``llr_ready`` to ``u_port_out.data1[4]``)
   * - hold, func FF
     - +6.6 ps
     - +6.583 ps (``cfg_taps[4]`` to ``part_rst_n[3]``); shift +7.4 ps
   * - worst slew at SS (at most 320 ps)
     - 290.1 ps
     - 294.9 ps (``output3051/A``)
   * - clock pin slew at TT (at most 60 ps)
     - 55.4 ps
     - 55.4 ps (``spare_c06_flop0``)
   * - port skew, ``clk_core`` at SS (at most 55.6 ps)
     - 
     - 37.0 ps
   * - drop, VDD and VSS (at most 2%)
     - 0.559%, 0.477%
     - 0.559%, 0.477%
   * - power (record)
     - 
     - 278.6 mW

Routing
-------

The first round routed the 114 nets with 17,630 held and freed 890, as
in run eco3-02, and the close-net search then found the same 92 held
nets within 0.1 um of a routed wire, ``_00284_`` among them. Each pass
routed again from the rewired database with those nets freed as well:
the second found 11, the third one (the clock net
``u_clock_mux_part0.clk_out``) and the fourth none, so the stage stopped
after three passes with 994 held nets freed. The keep stage then gave
26 of the other routed nets their wire on ECO 2's top back, the clock
net among them, and kept no new wire, so the only clock nets with new
wires are those of the ECO's 115 nets (the register file's leaf nets
that gained a new flop). The routing session's own check left no marker on the ECO's
nets and their cells, and 32 elsewhere, on wires that the keep stage
wrote back from ECO 2's signed-off top.

Rebuild
-------

``make eco3 THREADS=8`` at 0c3d5c7 in ``build/eco3`` redid routing, the
close-net passes, keep and final from the same rewired database (the
rewire stage's stamp was unchanged). Its passes found the same 92, 11, 1
and 0 held nets, its keep report is the same, and its routed, keep and
final databases, DEF, final netlist and synthesized netlist have the
same SHA-256 digests as ``build/eco3c``'s. The SPEFs differ only in the
``*DATE`` line, and the GDS files have the same records once the BGNLIB
and BGNSTR dates are left out. The comparison was made with
``sha256sum``, ``diff`` and a short Python record reader at the command
line; ``tests/release/compare_builds.py`` compares the released levels
and ECO 1 only, and was not run on ECO 3.

The rebuild took 62 minutes beside sign-off's
``drc`` run, flat timing and the ``--release`` run: 16 minutes for the
first round, 13 to 15 for each of the three passes and its close search,
and 4 for keep and final.

Own checks
----------

On ``build/eco3c`` at 0c3d5c7 (``make -k eco3-verdict-NAME
ECO3_OUT=build/eco3c ECO3_STAMPS=build/stamps/eco3c
ECO3_CHECKS=build/eco3c_checks``, four threads, flat timing eight):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-eco3-status``
     - PASS: both tests pass on ECO 3's RTL and fail on release 2.1's
       (273 s)
   * - ``eco3-check-xprop``
     - PASS, planted lost reset found (9 s)
   * - ``eco3-check-chains``
     - PASS, every planted fault found (85 s)
   * - ``eco3-check-scan``
     - PASS, every chain shifted with its stitched length (334 s)
   * - ``eco3-check-layout``
     - PASS (31 s)
   * - ``eco3-check-flat``
     - PASS in every mode at SS and FF, 0 unconstrained endpoints, 205
       tied spare flops left out: setup +2.6 ps (func and capture SS, to
       ``ahb_hrdata[0]``), hold +4.0 ps (shift FF), +8.5 ps (func FF)
       (``runs/eco3_flat_timing.txt``, 1468 s)

Margins
-------

The setup margin into ``ahb_hrdata[0]`` is +2.6 ps at SS, in sign-off and
in flat timing alike; the path runs from the new ``frames_stable6`` flop
through the Gray decode and the read mux to the port. The routes of this
layout are final, so the margin stands for release 2.2, and any later
change that reroutes near the register file's read path must read it
again.

Layout picture: ``runs/eco3-03_final.png`` (the final stage's picture of
the whole top from ``build/eco3c``; the ECO's cells are too small to show
at that scale).
