Release 2.1
===========

Release 2.1 holds the 900 MHz block of release 1.2 with spare cells in
both levels, and ECO 2 made on them in metal only (specification and
plan, section Spare cells and a metal-only ECO):

- ``bcjr_part_spare``: release 1.1's routed partition with 14 spare
  clusters (140 cells), judged by ``signoff/bcjr_part_spare.toml``.
- ``bcjr_top_spare``: release 1.2's routed top with 31 spare clusters
  (322 cells) on the spare partition, judged by
  ``signoff/bcjr_top_spare.toml``.
- ``eco2``: ``SCRATCH`` at offset 0x20 (``eco/eco2.patch`` on ECO 1's
  patch) made on the spare top by rewiring nine spare flops and 77 spare
  gates, judged by ``signoff/eco2.toml`` against the spare top with
  ``base_layers`` frozen.

Each configuration includes the released, locked 900 MHz limits and adds
its own die goals, ``[frozen]`` table and rows in ``runs/signoff.csv``.
The modules stay ``bcjr_part`` and ``bcjr_top``. @@VERDICTS@@

Commits and commands
--------------------

@@COMMANDS@@

Results
-------

@@RESULTS@@

The released builds
-------------------

@@FROZEN@@

Run times
---------

@@TIMES@@
