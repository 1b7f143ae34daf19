Run eco2-02: ECO 2 with the buffered read merge, one slew left
==============================================================

ECO 2 at commit ecf0a45 (``flow/eco2/rewire.tcl`` as of commit 17f7c99:
the OR read merge with a buffer after each inner NAND, 73 gates) on the
spare top of run spare-top-02, in the same fresh release clone: ``make
eco2`` (8 threads) and ``make -j2 eco2-signoff ECO2_RECORD=--record
SIGNOFF_CORES=5 THREADS=4`` at commit a69c20f, beside the spare top's
sign-off.

Sign-off
--------

``electrical`` failed, and every other check that had ended passed:
``frozen`` (5 of 5, ``base_layers`` kept), ``equiv``, ``lvs``,
``routing`` (6 of 6), ``slack`` (54 of 54), ``clocks``, ``bench``,
``gatesim``, ``crossings``, ``ir`` and the rest. The run was stopped
before ``drc`` and ``mutants`` had ended, once the cause was known, so
those two were not judged on this database, and no row was recorded::

    FAIL  electrical   16 of 19 items passed, 893 s
            fail slew/func/SS: 3 pins over; worst spare_c11_buf/A 0.4957 ns (at most 0.32), spare_c02_buf/A 0.4954 ns (at most 0.32)

The three pins are one net, ``eco2_keep``: the keep term's
``NOR2xp33`` (``spare_c13_nor`` at 54.9, 112.0 um) drives its two copy
buffers, ``spare_c02_buf`` at 32.6, 104.8 um and ``spare_c11_buf`` at
14.3, 112.1 um. The buffers nearest the taps had gone to the read merge's
copies, which the stage takes first, so keep's buffers were the nearest
free ones, 20 and 40 um west. A timing session on the same database and
sign-off's parasitics, read in sign-off's order, read the same slews
(495.7 ps at ``spare_c11_buf/A``) and 304.6 ps on load's wire to its
buffers (``spare_c07_buf``, ``spare_c01_buf``), under the 320 ps limit
by 15 ps.

The routing
-----------

The first round routed the 139 nets with new pins with 18,426 nets held
and left no marker. 638 held nets had a shape within 0.1 um of a new
wire, and the second round left them to the router. It left no marker on
the ECO's nets and 20 among the others (Lef58EolKeepOut, end-of-line
spacing and metal spacing, between freed nets and on the register file's
clock root ``clknet_0_clk_regfile``). The keep stage compared the 18,401
other routed nets with the spare top: 18,386 equal, 15 written back to
the start's wire, none kept new, so those markers lay on wires that the
final database does not hold. Sign-off's ``routing`` check passed.

What changed
------------

Load and keep now reach their two buffers through two spare inverters
each, taken nearest each NOR after every other gate, so that no other
gate changes place (commit a6f7187): 77 gates, at most 143 nets with new
pins, and the ``nets_rerouted`` bound of ``signoff/eco2.toml`` at 160 as
before, with its derivation. Run eco2-03 is ECO 2 built that way.

Run times
---------

``make eco2`` took 24 min beside the spare top's sign-off. Sign-off had
run 31 min when it was stopped.
