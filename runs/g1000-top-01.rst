Run g1000-top-01: the grade's first routed top
==============================================

``make g1000-top-final`` in a fresh clone at commit a73939b (M7 straps
pulled in at 72d4569 before the top's floorplan), eight threads a tool,
on the grade's routed partition (run ``g1000-part-01``). Floorplan to
final took 127 min (route 68 min, the ECO's route 42 min).

The flow went as planned up to the ECO. The floorplan gave the released
die and bump table, placement read +3.1 ps, and the tree stage +1.5 ps
at SS and +9.9 ps hold at FF after repair. The route stage's global route
had no overflow (M7 at 0.50%) and the router no violation. The func
session of the ECO started at +1.1 ps on extracted wires and left
``llr_ready``'s paths at +72.1 ps.

The final stage then read this on the flow's constraints::

    extracted
      SS  setup  -161.0  TNS  -22929.8  hold    23.2  THS       0.0
      FF  setup   102.7  TNS       0.0  hold     1.1  THS       0.0

    -161.0     14  llr_ready -> u_port_out.data2[49]$_DFFE_PP_/D

Cause
-----

The path starts with four hold buffers on ``llr_ready``'s trunk, ahead of
its fanout to some 200 registers of the port strip::

    450.0  450.0 v input external delay
     35.8  487.3 v hold9646/Y (BUFx2_ASAP7_75t_R)
     18.9  506.3 v input2859/Y (BUFx12f_ASAP7_75t_SL)
     50.1  556.4 v hold9647/Y (BUFx2_ASAP7_75t_R)
     ...
     69.3  717.9 v hold9648/Y (BUFx2_ASAP7_75t_R)
     29.9  787.7 v hold9649/Y (BUFx2_ASAP7_75t_R)

They appear first in ``5_eco_capture.odb``. Before that session the
capture mode read hold -12.2 ps at FF on ``llr_ready`` into
``u_port_out.count[1]``, with most of the strip's other loads within
10 ps of the ECO's hold margin, because the strip's clock arrives about
70 ps after the top's mean, from which the port budgets count. The hold
repair fixed them all at once on the shared net, where the capture
session, whose own paths from ``llr_ready`` had slack to spare, saw no
setup cost.

Fix
---

The grade's capture hook (``flow/bcjr_top_1000/eco/llr_ready_hold.tcl``)
buffers each load of ``llr_ready`` under the margin at its own register,
then takes ``llr_ready`` out of the session's hold repair. On the same
database (``5_eco_func.odb`` with the capture session's extraction) it
buffered 22 loads in three rounds:

.. list-table::
   :header-rows: 1

   * - capture session
     - ``llr_ready`` setup, SS
     - ``llr_ready`` hold, FF
   * - before the ECO
     - +72.1 ps
     - -12.2 ps
   * - mode's repair (this run)
     - -161.0 ps after the final stage
     - +10 ps or more
   * - loads buffered (``g1000-top-02``)
     - +71.5 ps
     - +10.7 ps

The released top keeps its own capture hook, where the margin at
1.111 ns absorbs the same repair. Sign-off was not run on this database.
