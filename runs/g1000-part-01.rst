Run g1000-part-01: the grade's partition, routed and signed off
===============================================================

``make g1000-part-final`` in a fresh clone at commit a73939b, eight threads
a tool (43 min, route 31 min), then ``make g1000-verdict-signoff-part
RECORD=--record`` (15 min, six jobs) and ``signoff run
signoff/bcjr_part_1000.toml --release`` (three jobs), the latter two at
commit 06cbe85, whose partition stages are unchanged.

The synthesized netlist and the placement are those of run
``g1000-place-01``, byte for byte. The flow then went as it did for the
release at 1.111 ns:

::

    after the tree, after repair
      SS  setup     0.7  TNS       0.0  hold    26.4  THS       0.0
      FF  setup   350.0  TNS       0.0  hold     9.7  THS       0.0
    after global route, after repair
      SS  setup     1.1  TNS       0.0  hold    39.3  THS       0.0
      FF  setup   277.1  TNS       0.0  hold    16.5  THS       0.0
    router violations 0
    hold buffers 3880, 282.9 um2, 4.66% of cell area (limit 8%)

The final stage's extracted figures on the flow's constraints read
-7.3 ps at SS. Every one of those paths is ``scan_en`` into the scan
enables, which the flow's constraints time from the clock edge only to
bound the enable's buffer tree; every sign-off mode holds ``scan_en`` by
case analysis.

Sign-off
--------

``SIGNOFF PASS bcjr_part_1000: 27 passed`` (lock not applicable in the
clone, which had no lock beside it), and with ``--release``, the lock
compared and the record read back, ``SIGNOFF PASS bcjr_part_1000: 29
passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (1.111 ns)
     - grade (1.000 ns)
   * - setup slack, SS (func and capture)
     - +45.3 ps
     - +12.4 ps
   * - hold slack, FF
     - +3.9 ps
     - +9.7 ps
   * - power at the workload (TT)
     - 44.9 mW
     - 49.7 mW
   * - sign-off drop, VDD
     - 0.23%
     - 0.260%
   * - clock skew, port register skew, clock pin slew
     -
     - 34.7 ps, 17.1 ps, 20.2 ps
   * - cells, SLVT
     - 43,254, 20
     - 43,296, 34 (0.08%)
   * - utilization, placed and final
     - 52.3%, 55.5%
     - 52.4%, 55.5%
   * - throughput (bench, per 1,000 cycles)
     - 5,997
     - 5,997

Mutants caught 28 of 30 over all modules and 20 of 20 in control logic,
as in release 1.1. The flow closed the partition with 14 more SLVT cells
than release 1.1 and no other means, so the ACS arrays keep their
released placement.
