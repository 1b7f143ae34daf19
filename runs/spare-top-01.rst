Run spare-top-01: the first spare top, one corner spacing at a spare's tie net
==============================================================================

Release 1.2's routed top with 31 spare clusters, built in the release
clone (``make spare-top`` on release 1.2's ``eco1/6_final.odb`` and the
spare partition of run spare-part-02, 8 threads) at commit a4e4a78, and
signed off with ``make spare-top-signoff`` (``SIGNOFF_CORES=5``, own
checks at 4 threads). That clone's build was lost with its machine before
its reports were copied; the figures below are those read from its
reports during the run.

Result
------

Sign-off failed on two checks and passed 28::

    SIGNOFF FAIL bcjr_top_spare: routing, drc

Both name one place: a corner spacing on M3 at (47.80, 117.10) um, between
the tie net of cluster 18 (``spare_c18_tie``) and the M3 wire of
``net5517``, a released net that the stage had held as a special wire
while it routed the tie nets. ``routing`` read it as the router's
Corner_Spacing marker, ``drc`` as M3.S.6. The held routing's single round
had ended with no marker, since the router keeps a special wire's
ordinary spacing but does not check corner spacing against it.

``frozen`` (no start cell moved or removed; ports, pins, pin order and
outline kept), ``lvs``, ``slack`` in every mode and corner, ``electrical``
and the clock checks passed. The own chain check, shift through every
chain and the abstract check against release 1.2's table passed.

The stage
---------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - clusters, cells
     - 31 clusters, 322 cells, 41.378 um2 (1.48% of the top's 2,791 um2
       of cells)
   * - where (``flow/spare/bcjr_top_regions.txt``)
     - 20 clusters at the spine's west end, 7 along the spine, 4 in the
       port strip
   * - hold-buffer cells
     - 12 ``HB1xp67``, in the west end's clusters

What changed
------------

The held routing now has a second round even when the first leaves no
marker: every held net with a shape within 0.1 um of a new tie-net shape
on the same layer is left to the router in that round as an ordinary net,
so the router holds every spacing rule between it and the tie net, and may
move it. The keep stage then writes the start's wire back on any net that
the router rewrote, unless the new wire lies within its clearance of a tie
net (commit 17f7c99). Run
spare-top-02 is the top built that way.
