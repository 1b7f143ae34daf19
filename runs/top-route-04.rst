top-route-04: clock structure in the tree stage, new grid, partitions' power counted
===================================================================================

``make top-final`` (THREADS=8) from the top's floorplan, with the changes
planned after top-route-03, then ``signoff run signoff/bcjr_top.toml``
(``build/signoff/top04``) on the result. The partition under it is
part-route-06 (SIGNOFF PASS, same views as part-route-05).

Changes
-------

- Clock tree stage: the decode-gate copy removed, the select inverters
  beside their muxes, the port strip given its own feed from its root mux
  (a buffer in the spine above the strip, one wire down, a buffer among the
  strip's leaf buffers), the shift repeaters and the shift balance. The
  ECO keeps only a trim of the strip feed's delay and repairs setup with
  15 ps of margin.
- Top grid: M8 and M9 straps of 2 um every 6 um for each net, from the
  partitions' 3.2 W/mm2 (specification, section Power).
- RTL: the partitions' ``stat_error`` outputs drive ``STATUS.overflow``.
- Configuration: crossings and allowances listed.

Clock tree and ECO
------------------

::

    core_b   15 leaves, 127 registers at (233.2, 3.0):  -29.0 ps from the core mean,  0 delay buffers,  -29.0 ps after
    latest root at 768.9 ps at SS, partitions with their stated insertion of 248.0 ps

On the route's extracted wires the strip sat 10.6 ps after the core mean,
so the ECO's trim added nothing. The functional session read setup
-46.5 ps (SS) and hold +11.7 ps (FF). The setup miss was on ``scan_in``
paths, which the repair took to -1.8 ps against its 15 ps margin; capture
setup (``rst_core_n`` to ``llr_valid``) went from -46.2 to +26.3 ps.
Routing the ECO's 530 changed nets into the kept wires was tried once
more on this smaller edit set: the detailed router read 307,541
violations at 50% of its first pass and was stopped, so the ECO keeps its
whole new route (19,384 nets, 0 violations after 60 iterations).

After the whole route the final stage's extraction read setup -196.6 ps
(SS) on the flow's constraints, all of it on ``scan_in`` into far
registers, and the hold buffers took 9.04% of the cell area (3,392). Both
have one cause each:

- ``scan_in`` took its zero input delay from the mean register arrival
  (756 ps) under the 1 ns latency-free bound, which left 244 ps for a path
  across the die, the same mistake that the reset pins had in top-route-02.
  It now counts from the ideal edge, like the reset pins.
- The ECO no longer took out the route stage's hold buffers, which that
  stage inserts with 20 ps of margin on global route estimates and with
  every mode's clocks at once. It takes them out again and repairs hold per
  mode on extracted wires.

Sign-off
--------

``build/signoff/top04``::

    PASS  structure, design, equiv, rtl, grid, placement, macros, power, bench,
          parasitics, corners, coverage, lvs, clocks, constrained, exceptions,
          gatesim, sdc, routing, mutants
    FAIL  crossings    11 of 13 items passed
          fail unlisted/func: 1 crossings with no [[crossing]] entry: overflow (clk_core) to u_regfile.u_sync_overflow.meta (clk_fabric)
    FAIL  electrical   10 of 19 items passed
          fail slew/func/SS: 41 pins over; worst u_clock_mux_part5.u_mux/B2 0.492 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed
          fail hold/func/FF: -0.006213 ns (at least 0), smp_data[66] to u_port_in.port_data[66]$_DFF_P_/D; 51 of 6448 endpoints miss
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.6301 % (at most 2), 25.4 mV at u_part3 (84.888, 170.823)

Port register skew, gate simulation (all 24 runs, ``shift_clock`` with
the testbench's settling rule), structure and power now pass. Power counts
each partition copy with its own run's 44.85 mW. The new crossing is the
overflow flag that the RTL change brought; it is listed now. The slews
sit on the root muxes' select net, which the route stage's repair had left
as a 220 um branch with 12 loads: the tree stage now puts a repeater beside
each mux and a chain back to the driver. The port input hold misses by
6.2 ps with the strip 10.6 ps late, on the route stage's hold buffers; the
ECO's per-mode hold repair on extracted wires takes it.

The functional drop fails on the solver's model of a hardened block, which
takes each partition's current at the centres of its pin shapes: 3.63%
against 4.94% on the old grid. With the current spread over the via
landings (``make check-ir-top``) the floorplan grid read 6.8 mV at
269 mW, 0.97%. The row stays pending with a ``tool:`` reason.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-03
     - top-route-04
   * - port register skew (SS)
     - 99 ps
     - within 55.6 ps (clocks passes)
   * - hold (FF), sample port inputs
     - -83.5 ps
     - -6.2 ps
   * - slews over 320 ps (SS)
     - 50 pins, 592 ps
     - 41 pins, 492 ps
   * - sign-off functional drop, VDD
     - 0.46% (top cells only, 9.1 mW)
     - 3.63% (278 mW, partitions lumped)
   * - hold buffers
     - 2.52%
     - 9.04%
