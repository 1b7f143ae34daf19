top-route-06: strip branches, clock nets in the ECO route, slew repair on global routes
======================================================================================

``make top-final`` (THREADS=8) from the top's clock tree stage on the RTL
of top-route-05 (commit 2ea0d1e), then sign-off's timing groups only
(``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained``)
and flat timing in func and shift. The run decided three things, and its
database was not taken further.

Changes
-------

- The port strip's 15 leaf buffers share a branch buffer per four, fed by
  the buffer among the leaves.
- The ECO route reads the constraints before global routing. In
  top-route-05 it read none, so the global router found no clock net
  (``GRT-0019 Found 0 clock nets``) and routed the clock tree on the signal
  layers, the strip's feed partly on M2 and M3. Now it finds 540.
- After global routing the ECO route repairs slew and capacitance on the
  global routes' parasitics (15% margin) and routes the changed nets again.
- The ECO's sessions repair hold at the port inputs from the earlier of
  the top's mean clock arrival and the partitions' flops, with 20 ps more
  margin, in func (sample inputs) and shift (the top chains' scan inputs).

Findings
--------

The global router never uses the M7 over a partition, even with every
other way blocked: a net from the port strip to the spine right above it
(``net3509``, 88 um apart) took 202 um through the partition's edge on M2
and M3, and 369 um once that edge was closed to it. Repairs that estimate
such a net as a straight line leave it too weak, which is why the slew
repair now works on the global routes.

The ECO's functional session read the strip 45.6 ps after the core mean at
SS on the extracted route (-11.6 ps on estimates at the tree stage), and
the trim can only take delay out. The branch stage is one buffer too many::

    fail port_skew/func/SS/clk_core: 0.081554 ns (at most 0.05555),
         u_port_in.port_data[94]$_DFF_P_/CLK at 0.7836, mean 0.702;
         127 of 335 port registers over

With the clock tree on its own layers the port inputs' hold held at FF
(no sample input on the list, -16.6 ps in top-route-05). Sign-off's
timing groups::

    PASS  corners, parasitics, sdc, constrained
    OPEN  slack   setup/func/SS -9.5 ps, llr_ready to u_port_out.data2[46] (13 endpoints)
                  output_setup/capture/SS -24.6 ps, rst_core_n to llr_valid
                  hold/func/FF -0.5 ps, u_collector.window_info[23][0] to window_info[19][0]/SI (2)
    OPEN  electrical  slew/func/SS 6 pins, worst _17899_/D 384 ps (26 pins, 447 ps before)
    FAIL  clocks  port_skew, above

Flat timing (``tests/flat/run_flat.sh``, func and shift at SS and FF)
passes func at both corners, with +2.4 ps of hold at FF where
top-route-05 read -29.6 ps at the sample inputs. Shift still misses hold
from the AHB inputs into the register file (-8.9 ps at SS from
``ahb_hwdata[4]``, -7.0 ps at FF), which the shift session's margin did not
cover yet, and from the same two collector scan paths (-0.5 ps)::

    mode     corner     setup         TNS  count      hold         THS  count
    func     SS       16.0         0.0      0      41.4         0.0      0
    func     FF      206.5         0.0      0       2.4         0.0      0
    shift    SS      356.8         0.0      0      -8.9       -34.4      9
    shift    FF      612.6         0.0      0      -7.0       -27.4     14

The six slews are spine nets of 170 to 195 um driven by a BUFx2 or BUFx3
(``place1481`` at x = 119 um to ``_17899_`` at x = 312 um), which the
detailed route put partly on M2.

Next
----

The next run (top-route-07) goes back to one buffer among the strip's
leaves and keeps the clock nets and the repair on global routes. The repair
runs at least once, with 25% margin and no net over 150 um unbuffered; on
this run's ECO database it inserts 464 buffers on 399 nets. The ECO keeps
25 ps of setup and 10 ps of hold margin, and the capture session repairs
the reset bypass against a bound 40 ps tighter. The shift session's input
margin covers each group's functional inputs as well as its scan inputs.
