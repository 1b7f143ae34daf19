Run eco2-rc-01: the flow's timing sessions against sign-off on the grade's top
==============================================================================

Two differences from sign-off were left open on the grade's top. The Vt
swap stage read the worst setup path 16 ps worse than sign-off in run
``g1000-top-03`` (12 ps in run ``g1000-top-04``), and flat timing read
``llr_ready``'s launch reference about 5 ps later. We compared the
parasitics of the flow's extraction and of sign-off's, net by net on those
paths, and timed the same databases in OpenROAD and OpenSTA sessions with
either SPEF and with the reads in either order. Everything ran at commit
91d8230 with at most four threads a tool, on the release clone's build of
the grade (``build/g1000``, run ``g1000-top-04``). The ``signoff`` command
was not run.

Cause
-----

The parasitics are the same. The flow extracts with the kit's
``rcx_patterns.rules`` and the via resistances of the platform's
``setRC.tcl``, and sign-off extracts with the same rules after setting the
same via resistances (17.2, 11.8, 8.2 and 6.3 ohm) on the database's cut
layers. Sign-off's ``parasitics/SS.spef`` equals the final stage's
``6_final.spef`` byte for byte after the date line, and its ``FF.spef``
and ``TT.spef`` are copies of it. The swap session's ``swap_func.spef``
differs from them only in the cell names of the 239 instances that the
session swapped after writing it. All 18,504 nets carry the same values.

The difference is the register that the port budgets count from.
``functional_ports.sdc`` sets the core ports' delays against
``at_mean_arrival clk_core``, the register nearest the mean clock arrival
when the constraints are read. Sign-off reads the SPEF before the
constraints and once more after them, so its mean includes the wires, and
it picks ``u_collector.gen_queue[4].u_queue.entry0[31]``. The swap stage
reads the constraints first and extracts afterwards, as the ECO and final
stages do, so its mean is taken on a tree without wires. On ``5_eco.odb``
that picks ``u_collector.window_info[10][0]``, which hangs on a long leaf
net (``clknet_4_5__leaf_clk_core_c``, 15.2 ps of wire delay at SS). With
the wires read in, its clock arrives 12.3 ps after sign-off's reference,
so every input budget on ``clk_core`` starts 12.3 ps later and every
output budget ends 12.3 ps later. The data path and the capturing clock
read exactly as in sign-off.

Sign-off (``timing/func/SS/setup.rpt``)::

    0.6818 ^ u_collector.gen_queue[4].u_queue.entry0[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    1.1318 ^ input external delay
    1.5334   data arrival time
    1.6085 ^ u_port_out.frames[7]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0212   slack (MET)

The swap session, run again on ``5_eco.odb`` (it swapped the same 239
cells and ended at ``SS setup 8.9`` as in ``reports/vt_swap_func.rpt``)::

     694.1202 ^ u_collector.window_info[10][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    1144.1202 ^ input external delay
    1545.7223   data arrival time
    1608.5273 ^ u_port_out.frames[7]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
       8.8726   slack (MET)

Run ``g1000-top-03``'s 16 ps is the same cause. Its swap session picked
``window_info[10][0]`` as well (701.8 ps with the wires), sign-off's order
picks ``gen_queue[4].u_queue.entry3[23]`` (685.4 ps), and
``u_port_out.data2[47]`` reads -12.9 against +3.6 ps. With the fast corner
loaded the register is still chosen without wires, so the difference
stayed. The choice is not even stable. On ``6_final.odb``, where the same
cells are swapped, the constraints read first pick ``cfg_scale[5]``, whose
clock arrives 37.8 ps before sign-off's reference, and the path reads 37.8
ps better than sign-off. The final stage, which also reads its constraints
before extraction, lists it at +55.7 ps (``reports/final_paths.rpt``).

Sessions
--------

Setup at SS in func, ``llr_ready`` into ``u_port_out.frames[7]`` (sign-off's
worst path and, after the swap, the swap session's), on
``6_final.odb`` unless named:

.. list-table::
   :header-rows: 1

   * - session
     - SPEF
     - budget reference
     - its clock, late (ps)
     - slack (ps)
     - against sign-off
   * - sign-off
     - sign-off's ``SS.spef``
     - ``gen_queue[4].u_queue.entry0[31]``
     - 681.8
     - +21.2
     -
   * - SPEF, constraints, SPEF (sign-off's order)
     - sign-off's
     - ``entry0[31]``
     - 681.8
     - +21.2
     - 0.0
   * - the same
     - the flow's ``swap_func.spef``
     - ``entry0[31]``
     - 681.8
     - +21.2
     - 0.0
   * - SPEF, then constraints
     - sign-off's
     - ``entry0[31]``
     - 681.8
     - +21.2
     - 0.0
   * - constraints, then SPEF (the flow's order)
     - either
     - ``cfg_scale[5]``
     - 644.0
     - +59.0
     - +37.8
   * - Vt swap session on ``5_eco.odb``, after its swaps
     - its own extraction
     - ``window_info[10][0]``
     - 694.1
     - +8.9
     - -12.3
   * - flat timing
     - ``6_final.spef``, partition's on each partition
     - ``u_part2/u_llr_unit.sums0[102]``
     - 687.1
     - +15.9
     - -5.3

The capturing clock arrives at 1,608.5 ps and the data path takes 401.6 ps
from the input delay in every row. Over the whole mode, sign-off's order
on the flow's SPEF gives every one of the 6,913 setup and 6,535 hold
endpoints in ``timing/func/SS/sta.tsv`` its sign-off slack exactly, to the
0.001 ps that the file prints. The flow's order moves 462 setup endpoints
by up to 37.8 ps and 265 hold endpoints by up to 30.8 ps, all of them port
paths.

Parasitics on the paths
-----------------------

Wire capacitance and resistance from the two files, and the wire's own
Elmore delay from the driver to the path's sink (the files hold no pin
capacitance, and coupling is taken to ground). Every one of the 42 nets
reads the same in both to the last digit, so the sums stand for them.

.. list-table::
   :header-rows: 1

   * - part of the path
     - nets
     - C (fF), flow / sign-off
     - R (ohm), flow / sign-off
     - Elmore (ps), flow / sign-off
   * - clock to sign-off's reference ``entry0[31]``
     - 22
     - 114.37 / 114.37
     - 20,459 / 20,459
     - 49.66 / 49.66
   * - clock to the swap session's reference ``window_info[10][0]``
     - 22
     - 120.92 / 120.92
     - 20,892 / 20,892
     - 52.36 / 52.36
   * - data, ``llr_ready`` to ``frames[7]/D``
     - 13
     - 60.05 / 60.05
     - 11,639 / 11,639
     - 50.44 / 50.44
   * - capturing clock to ``frames[7]/CLK``
     - 22
     - 119.72 / 119.72
     - 21,260 / 21,260
     - 51.85 / 51.85
   * - of these, ``net1604`` (``place1604`` to ``_19243_``)
     - 1
     - 20.40 / 20.40
     - 2,827 / 2,827
     - 29.38 / 29.38
   * - ``clknet_4_5__leaf_clk_core_c`` (to ``window_info[10][0]``'s leaf buffer)
     - 1
     - 10.68 / 10.68
     - 2,082 / 2,082
     - 5.93 / 5.93
   * - ``clknet_4_15__leaf_clk_core_c`` (to ``entry0[31]``'s leaf buffer)
     - 1
     - 5.65 / 5.65
     - 1,329 / 1,329
     - 0.92 / 0.92

Flat timing's reference
-----------------------

Flat timing reads the top's ``6_final.spef``, which is sign-off's, and the
partition's ``6_final.spef`` on each partition, and it reads the
constraints after the parasitics, as sign-off does. Its clock is
propagated through the top's tree into each partition's own tree. On the
top's registers it reads sign-off's clock. At ``entry0[31]`` the mean of
early and late arrival is 641.12 ps in both, and the mean over the top's
2,586 ``clk_core`` registers is 641.11 ps against sign-off's 641.12 ps.

The mean that picks the reference counts every register on ``clk_core``,
though. In the flat netlist the partitions' 32,796 registers are plain
flops on the same tree, so they count too, and the mean of all 35,382 is
645.09 ps. The register nearest it is ``u_part2/u_llr_unit.sums0[102]``,
at the end of the partition's own tree (the top's trunk to 201.0 ps, the
top's branch and mux for ``u_part2`` to the partition's first buffer at
476.6 ps, six partition buffers to 687.1 ps). That is 5.3 ps after
sign-off's reference, so ``llr_ready`` reads +15.9 ps against +21.2 ps.
The earlier records put this on the clock at a collector register, but it
is a different register, inside a partition. The worst path to the
outputs, which run ``g1000-top-04`` left untraced, is
``u_reset_sync_core.stable`` into ``llr_valid``. It reads +77.8 ps in flat
timing against +72.5 ps in sign-off, 5.3 ps better for the same reason
(flat sessions run again with each class's path named, all figures as in
``runs/flat_timing_1000.txt``). The flat run on the partitions' views
picks ``entry0[56]`` and reads +21.7 ps from the inputs.

Vt swap on the clock tree
-------------------------

The swap stage takes every cell on a path's pins that is not a register,
clock gate or hold buffer, and a path's pins run back to the clock
source. Of the 239 cells that it took to SLVT in run
``g1000-top-04``, 21 are on the ``clk_core`` tree: ``clkbuf_0_clk_core``,
``clkbuf_1_0_0_clk_core``, ``clkbuf_1_0_1_clk_core``, ``delaybuf_69`` to
``delaybuf_80``, group A's root mux ``u_clock_mux_core_a.u_mux`` and five
buffers of its branch. Sign-off's clock and hold checks passed on that
tree (hold +5.1 ps at FF), but it is no longer the tree that the clock
stage balanced. These 21 swaps alone, made on ``5_eco.odb``, move the
wireless choice from ``window_info[10][0]`` to ``cfg_scale[5]``, which is
why ``5_eco.odb`` and ``6_final.odb`` pick different references.

What follows
------------

The two SPEF files are interchangeable, so an ECO session can read its own
extraction. What it must take from sign-off is the order: extract and read
the SPEF, then read the constraints, then read the SPEF once more. Read
that way, the flow's SPEF reproduced sign-off's func slack at SS on every
endpoint. The swap, ECO and final stages read the constraints first. Flat
timing would pick sign-off's reference if the pins inside the partitions
were left out of the mean.

Not checked
-----------

- Only func at SS was compared endpoint by endpoint. Capture and shift
  were not, nor FF. The ECO and final stages time SS and FF in one
  session, where the reference must be nearest the mean at both corners.
- The stages' scripts were not changed and no stage was run with the
  reads reordered. The ECO's hold repair and its 25 ps setup margin on
  port paths were judged against a reference chosen without wires (on
  the final database that moves port hold by up to 30.8 ps at SS), and
  they were not re-evaluated.
- Flat timing with the partitions' registers left out of the mean was not
  run. The +21.2 ps that it should then read is an estimate from the
  arrival at ``entry0[31]``.
- The skew and hold effect of the 21 clock tree swaps on their own was not
  measured.

Files read
----------

In the release clone's ``build/g1000``:

- ``bcjr_top``: ``5_eco.odb``, ``5_swap_func.odb``, ``6_final.odb`` (the
  same bytes as sign-off's ``layout/final.odb``), ``5_swap_func.swaps``,
  ``swap_func.spef``, ``swap_capture.spef``, ``6_final.spef``,
  ``6_final.v``, ``reports/vt_swap_func.rpt``,
  ``reports/vt_swap_func_timing.rpt``, ``reports/final_paths.rpt`` and
  ``logs/5_swap_func.log``
- ``signoff/bcjr_top/parasitics``: ``SS.spef``, ``FF.spef``, ``TT.spef``,
  ``SS.tcl`` and ``SS.log``
- ``signoff/bcjr_top/timing/func/SS``: ``setup.rpt``, ``sta.tsv`` and
  ``sta.tcl``
- ``bcjr_part``: ``views/bcjr_part_SS.lib``, ``views/bcjr_part_FF.lib``,
  ``6_final.v`` and ``6_final.spef``
- ``flat_work/routed``: ``netlists/bcjr_top.v``, ``netlists/bcjr_part.v``,
  ``func/SS/summary.txt`` and ``func/SS/view/summary.txt``

Of run ``g1000-top-03``, a copy of its ``5_eco.odb``, ``6_final.odb`` and
``reports/vt_swap_func.rpt``. The constraints in
``constraints/bcjr_top_1000`` and ``constraints/bcjr_top``, and the
sign-off helper that ``functional_ports.sdc`` sources
(``/opt/signoff/sdc.tcl``).
