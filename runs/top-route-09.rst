top-route-09: strip registers off the spine's tree
==================================================

``make top-final`` (THREADS=8) from the ECO stage on the routed database of
top-route-08, at commit 9ccd8df (the flow files of top-route-08 with one change): the ECO's
functional session moves a strip register that the tree builder hung on
a spine buffer to the nearest leaf of its root's strip. Only sign-off's
timing, power, IR and record groups were run on it
(``signoff run --only slack,electrical,clocks,power,ir,record``); DRC, LVS,
gate simulation and the rest of the whole run were not.

The ECO moved one register::

    eco: u_port_in.port_data\[0\]$_DFF_P_ moves from clkbuf_3_4_0_clk_core_b to strip leaf clkbuf_leaf_72_clk_core_b (1.8 um away)

The strip's trim read -43.4 ps and ended at -4.0 ps from the core mean,
and the final stage's extraction read +19.9 ps of setup at SS and +6.9 ps
of hold at FF on the flow's constraints.

Sign-off's partial run::

    PASS  power        4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    FAIL  clocks       27 of 28 items passed
          fail pending/*: nothing fails under the pending row bcjr_top:clocks: remove the row
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.6303 % (at most 2), 25.4 mV at u_part3 (84.888, 170.823)
    PASS  record       5 of 5 items passed
    figures: power_mw=278.57 setup_slack_ns=0.029451 hold_slack_ns=0.006944

Clock pin slew is at most 51.8 ps at TT, and port register skew is 37.0 ps
at SS and 31.7 ps at FF against 55.6 ps. The clocks row then left
``signoff/pending``.

The whole ``make -j4 signoff THREADS=8 RECORD=--record`` followed on the
same databases (commit e6415ef, no stage rebuilt). Every own check passed,
the partition gave SIGNOFF PASS again, and the top is open on the solver's
IR row alone::

    PASS  gatesim      24 of 24 items passed, 894 s
    PASS  mutants      2 of 2 items passed, 1876 s
    PASS  drc          3 of 3 items passed, 2442 s
    PASS  lvs          7 of 7 items passed, 505 s
    PASS  clocks       27 of 27 items passed, 548 s
    OPEN  ir           0 of 2 items passed, 768 s
    SIGNOFF OPEN bcjr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every check passed or is open on the pending list

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-08
     - top-route-09
   * - setup, sign-off (SS)
     - +8.7 ps
     - +29.5 ps
   * - hold, sign-off (FF)
     - +3.6 ps
     - +6.9 ps
   * - worst clock pin slew (TT)
     - 146 ps
     - 51.8 ps
   * - flat timing, setup and hold
     - +19.2 ps, +2.7 ps
     - +32.3 ps, +4.0 ps
   * - hold buffers, SLVT, utilization
     - 4.77%, 0.74%, 80.1%
     - 4.77%, 0.74%, 80.1%
   * - own functional drop, top (VDD, VSS)
     - 1.458%, 1.261%
     - 1.458%, 1.261%
   * - own shift drop, top (VDD, VSS)
     - 0.619%, 0.711%
     - 0.616%, 0.711%
   * - sign-off verdict, top
     - FAIL (clocks), ir open
     - OPEN, ir alone

The recorded figures in ``runs/signoff.csv`` are this run's. Flat timing
is in ``runs/flat_timing.txt``. Its worst hold is +4.0 ps in shift at FF,
and func at FF is +8.4 ps at ``smp_data[5]``.
