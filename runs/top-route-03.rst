top-route-03: the top through its ECO stage, and the first make signoff
=======================================================================

``make -j4 signoff THREADS=8`` from the partition of part-route-05: the
top rebuilt from its floorplan with the reset pins' new input delay, the
new ECO stage, the final stage, then every sign-off and own check with its
verdict in ``build/checks``.

Causes found in top-route-02
----------------------------

The reports of top-route-02 were read path by path before this run.

- Capture setup (-436 ps to registers, -707 ps to ``llr_valid``). The reset
  pins' input delay counted from the mean register arrival (695 ps at SS)
  while their bound ignores clock latency, so the arrival carried the
  latency and the requirement did not. That left 305 ps from the west
  edge to any register and -195 ps to ``llr_valid``. The input delay now
  counts from the ideal edge.
- Shift hold (-193 ps). In shift the clock enters each root mux on its
  shift input, behind the functional balance, so a partition's root is
  late by its insertion delay against the top's roots and the register
  file's. The worst link ran from a register file flop clocked at 410 ps
  to ``part_rst_n[0]``, which the tree builder clocks with the partition's
  flops at 700 ps.
- Slews up to 547 ps. Each root mux's select inverter had been placed up
  to 140 um from its mux. Other long nets were repaired on global route
  estimates, which read about 40% less capacitance than extraction (a
  171 um net at 49.5 fF, driven by a BUFx2).
- Port register skew (125 ps). The port strip's leaf buffers were driven
  from the spine through a 10 um channel where no buffer could go (393 ps
  of slew at the leaves).
- Partitions 2 and 5 unclocked in shift: the placement's resizer had
  copied ``shift_clk_c``'s decode gate, and the copy carried no clock.
- Hold buffers (11.45%): 1,621 of the 4,349 sat on the collector's scan
  links and 663 on the port inputs into the late strip, repaired with
  20 ps of margin on estimated wires.

ECO stage
---------

The functional session worked on the extracted route database (setup
+9.6 ps SS, hold +6.1 ps FF, as sign-off read it):

::

    eco: clone_1_u_test_clock.u_decode_c.u_and removed, its loads moved to u_test_clock.u_decode_c.u_and
    eco: wire5723 fed only the copy and is removed
    eco: 4349 hold buffers removed
    eco: clknet_3_0_0_clk_core_b buffered at (208.3, 3.0) for 8 loads
    eco: clknet_3_2_0_clk_core_b buffered at (256.2, 3.4) for 9 loads
    eco: u_clock_mux_part2 gets 2 shift clock repeaters over 172 um
    eco: u_clock_mux_part5 gets 2 shift clock repeaters over 171 um
    group a: latest root at 714.5 ps at SS
      u_clock_mux_core_a     479.7 ps before, 13 buffers,   719.9 ps after
      u_clock_mux_fabric     477.3 ps before, 13 buffers,   718.6 ps after
      u_clock_mux_part0      697.1 ps before,  1 buffers,   714.9 ps after
      u_clock_mux_part3      713.8 ps before,  0 buffers,   713.8 ps after

Groups B and C came out the same way (core roots 166 and 210 ps early).
Repair then took 214 buffers on 170 slew misses and 784 hold buffers
(2.26% of the cell area, against 11.45%), with 6 ps of hold margin and
20% on slew and capacitance, since the database is routed again at the
end.

.. list-table::
   :header-rows: 1

   * - session
     - before (extracted)
     - repair
   * - func
     - setup +9.6 ps (SS), hold +6.1 ps (FF)
     - 214 slew buffers, 784 hold buffers
   * - capture
     - setup -8.4 ps (SS), hold -14.1 ps (FF)
     - setup met (+3.5 ps), 24 hold buffers
   * - shift
     - hold -56.9 ps (SS), -40.2 ps (FF), 37 endpoints
     - 71 hold buffers

The capture and shift sessions read the changed nets without wires.

Three ways of routing only the changed nets failed before this run, on
the database of top-route-02. The global router's incremental mode stopped
(GRT-0703) at the first moved pin of a routed net. A full global route
over the kept wires sent the detailed router into connectivity errors
("checkConnectivity break") and a segmentation fault. With the changed
nets routed by the incremental global route after their wires were
removed, the detailed router read 265,000 violations at 40% of its first
pass and was stopped. The ECO's last session therefore routes the whole
database again (16,902 nets). Its global route had no overflow, and
detailed routing ended with 0 violations after 60 iterations, the last
fifty on one stubborn violation.

The final stage's extraction, with the flow's constraints: setup -11.2 ps
(SS), hold -50.8 ps (SS) and -78.9 ps (FF), all of it at the sample port
inputs; hold buffers 879, 2.52% of the cell area; utilization 79.9%.

Sign-off
--------

``make signoff`` ran to the end (``build/checks``)::

    check                    verdict  seconds
    signoff-part             PASS        876
    signoff-top              FAIL       2285
    check-bumps              PASS          0
    check-flat-timing        FAIL       1731
    check-ir-shift-part      PASS        300
    check-ir-shift-top       PASS        531
    check-layout-part        PASS         19
    check-layout-top         PASS         30
    check-scan-part          PASS        102
    check-scan-top           PASS        303
    check-chains-part        PASS         34
    check-chains-top         PASS         50
    check-floorplan-part     PASS          8
    check-floorplan-top      PASS          3
    check-depth              PASS          5
    check-xprop              PASS         12
    check-crossing           PASS         87
    check-states8            PASS          9
    make signoff: 2 checks failed or did not run

The top's run::

    SIGNOFF FAIL bcjr_top (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, drc, parasitics, constrained, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
    final/build error yosys exited with 1: .../layout/final.v:47253: ERROR: Cannot add cell `\clock_branch_clknet_3_0_0_clk_core_b9011' because a signal with the same name was already created
    fail hold/func/FF: -0.07898 ns, smp_data[69] to u_port_in.port_data[69]$_DFF_P_/D; 131 of 6439 endpoints miss
    fail setup/func/SS: -0.011921 ns, llr_ready to u_port_out.frames[5]$_SDFFE_PN0P_/D; 49 of 6643 endpoints miss
    fail output_setup/capture/SS: -0.04768 ns, rst_core_n to llr_valid; 2 of 253 endpoints miss
    fail slew/func/SS: 50 pins over; worst u_clock_mux_part2.u_inv/A 0.5917 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.091947 ns (at most 0.05555), u_port_in.port_data[98]$_DFF_P_/CLK at 0.7368, mean 0.6449
    fail rule/M4.W.3: 2039 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (107.84, 15.46) in bcjr_top ...
    fail pending/*: nothing fails under the pending row bcjr_top:constrained: remove the row

Against top-route-02:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-02
     - top-route-03
   * - capture setup (SS)
     - -436 ps, output -707 ps
     - -11.9 ps, output -47.7 ps
   * - shift hold (SS)
     - -193 ps on scan links, 95 endpoints
     - -49.8 ps, 72 of 76 endpoints at the sample port inputs
   * - func hold (FF)
     - +5.7 ps
     - -79 ps at the sample port inputs
   * - slews over 320 ps (SS)
     - 94 pins, worst 547 ps
     - 50 pins, worst 592 ps
   * - port register skew (SS)
     - 125 ps
     - 92 ps
   * - unclocked in shift
     - partitions 2 and 5
     - none
   * - hold buffers
     - 11.45%
     - 2.52%

The shift clock balance and the decode gate fix did most of what they
were for: four scan links miss hold in shift (two into ``part_rst_n``),
against 95 endpoints before, and nothing is unclocked. The reset
constraint took capture from -707 ps to -47.7 ps. The rest of the misses
come from the ECO itself. Its repair sessions read every net that it had
touched without a wire, so they did not see the select net's slew or the
late clock of the port strip's new branch, and the whole new route moved
setup by about 20 ps. The branch buffer and its net got one name, which
stopped Yosys on the final netlist, and with it gate simulation,
equivalence, the RTL and structure checks, crossings, power and IR.

Flat timing (``make check-flat-timing``) fails: func setup -253.5 ps (SS)
from ``scan_in`` into u_part2's first scan flop under the 1 ns bound, hold
-93.4 ps (FF) at the sample port inputs, and 1,159 unconstrained endpoints
in shift (``scan_out`` ports and the first scan flop inside each
partition). The shift endpoints were not traced further in this run.

Sign-off DRC, which had not run on the top before, finds 2,039 markers of
M4.W.3 (M4 96 nm wide) over the partitions' SRAM rows in the 234 of 1,166
windows that it drew. The partition's own sampled run (part-route-05)
passed, so its windows may have missed the same shapes. Not traced in
this run.

Final stage again, with unique names
------------------------------------

The final stage now renames a net that has a cell's name (the two branch
nets here), and ``signoff run signoff/bcjr_top.toml`` was run again on its
output (``build/signoff/bcjr_top_final``), with the pending rows of the
make run above. Equivalence, the RTL check, parasitics, power and IR now
pass. Timing moved by a few ps, since the branch nets now have their
parasitics: hold -83.5 ps (FF), setup -12.3 ps (SS), port skew 99 ps.
Checks that had not run before found these misses:

::

    fail final/test=shift_clock: fails from seed1, seed2, seed3, ones: BENCH FAIL shift_clock: core cycle 340, 459000 ps: hreadyout low or hresp high with no transfer
    fail constant_output: 23 constant outputs not listed under [[allow]] what = "constant_output": ahb_hrdata[10], ahb_hrdata[11], ...
    fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[10], ahb_haddr[11], ahb_haddr[6], ...
    fail unlisted/func: 222 crossings with no [[crossing]] entry: acknowledge (clk_core) to u_regfile.u_sync_acknowledge.meta (clk_fabric), ...
    fail unlisted/capture: 479 crossings with no [[crossing]] entry

Functional drop: VDD 0.46%, VSS 0.40% at 9.1 mW (TT), but only the top's
own cells count, since the partition's abstract gives no power and the
configuration states none for it (``power.macro_mw``); the six partitions
draw about 270 mW through the same grid. The run also failed ``levels``:
the changed final stage had written the partition's GDS again after the
partition's own run, so the partition's run was repeated afterwards (SIGNOFF PASS, 28 passed).

The gate simulation of the routed top had never run before, so it is not
known whether the ECO brought the shift_clock failure; the other 23 runs
pass. The structure and crossing lists of the top's configuration have
not been written yet.

The DRC markers were traced to the partition: each marker pair lies on
the M4 landing (216 x 96 nm) of an M4-M5 via of an SRAM grid, for example
the via at x = 105.576 um in partition 0, which sits at (2.16, 8.64) in the
top. The partition's own sampled DRC run did not draw those windows.

Next
----

- Move the structural edits (decode gate copy, select inverters, port strip
  clock branch, shift balance) ahead of detailed routing, so that the
  ECO's sessions read every net with its wire and make only local repairs.
- Give the branch buffer's net a name of its own at its source.
- Change the SRAM grid's M4-M5 vias so that their M4 landing is not an
  even multiple of the minimum width.
- Write the top's [[crossing]] and [[allow]] lists, and trace the
  shift_clock gate simulation failure and the flat timing misses.
- State the partition's power to the top's configuration, so that the
  top's functional drop counts it.
