top-route-08: strip feed above the partition's edge, shift margins without llr_ready
====================================================================================

``make top-final`` (THREADS=8) from the clock tree stage on the scan
database of top-route-07 (same RTL), at commit dca5faf, then the whole
``make -j4 signoff THREADS=8 RECORD=--record``.

Flow
----

The tree stage put the strip's feed buffer (BUFx24) in the spine above
the west edge of partition 1 (x = 178.4 um), where the global router takes
its wire, and estimated the strip 18.9 ps before the core mean. On the
extracted route the ECO read it 43.4 ps before the mean, so the estimate
now errs early, and the trim added two delay buffers to bring it to 4.1 ps
before (49.4 ps after the mean in top-route-07)::

    core_b   126 registers:  -43.4 ps from the core mean, 0 delay buffers removed, 2 added,   -4.1 ps after

The ECO's sessions inserted 1,573 (func, after taking out the route
stage's 2,992), 24 (capture) and 230 (shift) hold buffers, 4.77% of the
cell area at the end. The ECO route found 529 clock nets, repaired 82 slew
violations on the global routes with 455 buffers on 397 nets, and routed
17,985 nets with no violation. The final stage's extraction, on the flow's
constraints::

    extracted
      SS  setup     2.0  TNS       0.0  hold    18.6  THS       0.0
      FF  setup   209.1  TNS       0.0  hold     3.6  THS       0.0

and no slew or capacitance over its limit.

Sign-off
--------

``build/checks`` (``make signoff``): 20 of 21 checks pass, flat timing
among them for the first time::

    check                    verdict  seconds
    signoff-part             PASS        809
    signoff-top              FAIL       2188
    check-flat-timing        PASS       1560
    check-ir-top             PASS        682
    check-format-error       PASS         10
    check-commit-reset       PASS         62
    (the 15 other own checks PASS)

The partition's run gives SIGNOFF PASS (28 checks). The top's run ended
``SIGNOFF FAIL bcjr_top (not signed off): 25 passed; failed: slack, clocks,
electrical, record; open: ir``. Slack, electrical and record failed only
on their pending rows, which had nothing left to hold::

    FAIL  slack        54 of 55 items passed
          fail pending/*: nothing fails under the pending row bcjr_top:slack: remove the row
    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row bcjr_top:electrical: remove the row
    FAIL  clocks       24 of 27 items passed
          fail slew/func/TT: 146.08 ps (at most 60), u_port_in.port_data[0]$_DFF_P_/CLK; 1 of 2724 pins over
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.6303 % (at most 2), 25.4 mV at u_part3 (84.888, 170.823)
    figures: setup_slack_ns=0.008668 hold_slack_ns=0.003601 power_mw=278.57 die_area_um2=1.1169e+05

So setup (+8.7 ps, SS), hold (+3.6 ps, FF), every slew and capacitance,
port register skew, DRC over all six partitions, LVS, gate simulation,
mutants, crossings and the goals pass. The one real miss is the clock
slew at ``u_port_in.port_data[0]``, a strip register that the tree builder
hung alone on a spine buffer (``clkbuf_3_4_0_clk_core_b``, 165 um of
wire, down the partition's edge). The run was made with
``RECORD=--record``, so ``runs/signoff.csv`` now has the top's row. The
IR drop reads as in top-route-05 and stays a ``tool:`` row; the own check
reads 1.458% and 1.261% in func and 0.619% and 0.711% in shift.

With those three rows removed from ``signoff/pending`` and a row for the
clock pin added, a partial run on the same database
(``signoff run --only slack,electrical,clocks,record,ir,power``) reads::

    PASS  power        4 of 4 items passed
    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  clocks       24 of 27 items passed
    OPEN  ir           0 of 2 items passed
    PASS  record       5 of 5 items passed
    SIGNOFF PARTIAL bcjr_top (not signed off): 4 passed; open: ir, clocks

Flat timing (``runs/flat_timing.txt``) meets setup and hold in every mode
at SS and FF with every endpoint constrained: hold +2.7 ps at FF in func
and capture (-29.6 ps in top-route-05) and +5.6 ps in shift (-30.8 ps).

Next
----

The ECO's functional session moves a strip register found on a spine
buffer to the nearest leaf of its root's strip and takes out the emptied
buffer (run top-route-09, from this run's routed database).
