part-route-01 and part-route-02: partition clock tree, routing and sign-off
==========================================================================

``make part-final`` on the placement of part-place-01 (scan chains not yet
stitched), then ``signoff run signoff/bcjr_part.toml --only
timing,layout``.

The first complete run routed with no global overflow and no DRC, with
+85.5 ps of setup slack at SS and +5.2 ps of hold at FF after extraction.
Sign-off failed three checks::

    FAIL  clocks  slew/func/TT: 73.047 ps (at most 60), u_forward_branch.difference.pair[0].first[4]$_SDFF_PP1_/CLK; 23 of 5462 pins over
    FAIL  parasitics  SS: 203 of 40717 loaded nets have no or partial parasitics (unrouted or open?): scan_tie_lo_137, ...
    ERROR power  yosys exited with 1: final.v:178353: ERROR: Failed to detect width for identifier \_73595__3!

The 23 slow clock pins sat on the four leaf nets on which the SRAM clock
pins had been hung after the tree, so each SRAM now gets its own buffer
of the nearest leaf's size. The placement stage's tie splitting named a
new tie cell and its net alike, which Verilog and SPEF readers cannot tell
apart. For part-route-02 the final stage renamed such nets; since then
the placement and floorplan stages give the nets their own names, and
the partition has not been routed again on that placement.

The second run:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold at SS / FF
     - overflow
     - DRC
   * - clock tree
     - +114.8 ps
     - +32.7 / +10.0 ps
     -
     -
   * - global route estimate
     - +60.5 ps
     - +37.7 / +10.3 ps
     - 0
     -
   * - final, extracted
     - +83.7 ps
     - +36.8 / +7.1 ps
     -
     - 0

Insertion delay is 197 to 279 ps at SS, skew between flops 35 ps, clock
slew 18.3 ps. 882 hold buffers take 1.1% of the cell area (limit 8%).
No cell is SLVT. Sign-off passed placement, grid, macros, electrical,
parasitics, corners, slack, exceptions, constrained, clocks, sdc, routing
and power (44.4 mW), and drc and lvs in a separate run. It failed ir::

    FAIL  ir  drop/VDD: 0.67271 % (at most 0.4), 4.71 mV at clkbuf_macro_0 (38.718, 27.81)
              drop/VSS: 1.3011 % (at most 0.4), 9.11 mV at clkbuf_3_4_0_clk_regs (114.858, 37.8)

Of the 44.4 mW, 24.4 mW is SRAM power: each macro's own Liberty energy
(about 4.8 mW) plus the 1.2 or 0.8 mW that the configuration adds, where
the specification counts only the latter. The worst points lie beside the
SRAMs, and VSS drops twice as far as VDD, which points at the grid over the
macros. Both are open. The FF hold margin (+7.1 ps) is thin.
