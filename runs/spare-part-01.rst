Run spare-part-01: first sign-off of the spare partition
========================================================

The first spare partition was built in the release clone at commit
405b63e (``make spare-part`` from release 1.1's ``bcjr_part/6_final.odb``,
8 threads) with the tie nets routed around obstructions, and signed off
with ``make spare-part-signoff SPARE_RECORD=--record``. Sign-off failed
three checks and the own shift check failed. None of its figures were
kept: its rows were not committed, and the stage was changed before the
next build.

::

    SIGNOFF FAIL bcjr_part_spare (not signed off): 26 passed; failed: frozen, routing, lvs
    fail shorts: 36 shorts: net1144 to spare_c00_tie on M2 at 14.193 67.077 um, ...
    fail clock_tree: 28 changes: spare_c00_flop0 (added), ...
    fail listed: 667 frozen.except names that match no change: FILLER_163_228, ...
    scan: FAIL, the netlist holds 5490 scan flops and the chains 5462

Causes and fixes
----------------

- ``routing`` and ``lvs``: the tie nets crossed held wires at the spares'
  pins (46 M2 shorts), and the spare flops' own M2 and V1 shapes sat
  under wires that the release had run over its fillers (52). The router
  reported neither, since both met obstructions, not nets. The held nets
  are now special nets for the routing session, with their nearby shapes
  as special wires (``runs/spare-route-01.rst``).
- ``frozen``: sign-off counts each spare flop as a flop added to the
  clock tree, and its placement item does not count fillers, so the 667
  removed fillers under ``except`` matched no change and failed the
  ``listed`` item. The except list now holds the 28 spare flops, and the
  removed fillers stay in the stage's ``reports/spare_fillers_removed.txt``.
- Own shift check: it counted every SDFH of the netlist against the chains,
  tied spares too. It now leaves out ``spare_*`` flops; the chain check
  shows that each is tied, and a spare put on a chain would make the
  chains longer than the count and fail.

What passed
-----------

Every other check passed on that database, among them ``equiv`` and
``rtl``, ``gatesim`` 24 of 24, ``drc`` (36 of the die's 153 windows),
``ir`` and the goals on die width and height. The own checks gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization with the spares (``check-utilization-spare``)
     - PASS, 52.444% (placed 52.30%, 140 spares of 18.371 um2, 0.142
       points), window 51.55 to 52.45%
   * - chains, with ``bypass`` and ``spare_clocked`` planted
     - PASS, 28 tied spare flops listed; both faults found
   * - layout (SLVT and hold buffers)
     - PASS
   * - abstract against release 1.1's table, with a moved pin
     - PASS
   * - shift through every chain
     - FAIL, see above

Setup and hold were unchanged from release 1.1 (+45.3 ps, +3.9 ps), as
expected of a stage that moves no cell and reroutes only tie nets and six
nets beside them.
