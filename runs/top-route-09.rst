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
at SS and 31.7 ps at FF against 55.6 ps. The clocks row has left
``signoff/pending``, so the only open item of these groups is the
solver's IR row. The whole ``make signoff`` on this database has not been
run yet.
