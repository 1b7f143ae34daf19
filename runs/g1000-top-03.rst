Run g1000-top-03: the grade's top on release 1.2's pins, signed off
====================================================================

The grade's top built again from its floorplan in the release clone
(commits b1e1036 to 6efcda7, eight threads a tool), after the abstract
check of run ``g1000-top-02`` had found 86 west-edge AHB pins away from
release 1.2's places. The partition is run ``g1000-part-01``'s, unchanged.

What changed
------------

- Pins (``flow/bcjr_top_1000/pins.tcl``, commit b1e1036): every signal
  pin is placed with ``place_pin`` on its shape in the table of release
  1.2's top abstract (``tests/views/bcjr_top_abstract.txt``), in place of
  the released script's ``place_pins`` inside a region, whose order
  follows the netlist. The floorplan then had all 642 signal pins on the
  table's rectangles but 128: ``place_pin`` puts a pin's centre on a whole
  nanometre, so the M6 pins, 69 nm wide in release 1.2, came out 70 nm
  wide. The views check found them on the first final database (128
  differences).
- Pin shape stage (``flow/scripts/pin_shapes.tcl``, target ``5_pins``,
  commit 6efcda7): on the routed top, after the Vt swap, each signal
  pin's rectangle is set to the table's. The stage stops on a pin more
  than 2 nm off its rectangle or on another layer; it changed the 128 M6
  pins by 1 nm each and left 514 as they were. No wire changes.
- Vt swap stage (``flow/scripts/vt_swap.tcl``, commit 13656db): timed at
  SS alone, and where a path under 0 ps has only SLVT logic left, its
  capturing register takes its SLVT twin.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result (flow constraints, SS setup / FF hold, ps)
   * - floorplan, placement, scan, clock tree
     - 07:41 to 07:55
     - after the tree: +6.2 / +9.9
   * - route
     - 08:51 (56 min)
     - -3.4 / +20.0, no router violation
   * - ECO func, capture, shift
     - 08:54
     - func: 3,058 hold buffers removed, 1,308 put back (3.63% of cell
       area); capture: ``llr_ready``'s hold repaired at 2 loads; shift:
       1,784 hold buffers (4.88%)
   * - ECO route
     - 09:59 (65 min)
     - no router violation (2 M4 spacing markers from iteration 20 to
       the last, cleared at the end)
   * - Vt swap, pin shapes, final
     - 10:29 to 11:07
     - +44.5 / +7.1

Vt swap
-------

From ``reports/vt_swap_func.rpt`` (capture mode swapped nothing further)::

    round 0: 196 endpoints under 10 ps, worst -46.3 ps; 301 cells to SLVT
    round 1: 86 endpoints under 10 ps, worst -20.0 ps; 0 cells to SLVT
    registers: 58 endpoints under 0 ps, 58 registers to SLVT
    after: 40 endpoints under 0 ps, worst -12.9 ps

After the logic swaps alone, sign-off's slack check read -3.5 ps on 11
endpoints (``u_port_out.data2[42]`` to ``[52]``, from ``llr_ready``
through the 65-load enable buffer ``place1560``), with every cell on those
paths already SLVT. With the registers swapped as well it read +3.6 ps.
The stage's own session reads 16 ps worse than sign-off on these paths,
with or without the fast corner loaded; the cause was not found, and
sign-off judges the result.

Sign-off and own checks
-----------------------

At commit 6efcda7, with the partition's sign-off run of the same clone
(``make g1000-signoff RECORD=--record``, stopped once the first final
database had failed the abstract check, gave the partition SIGNOFF PASS,
28 checks, and every partition check), then on the final database with
the pin shapes:

::

    signoff run signoff/bcjr_top_1000.toml -D g=build/g1000 \
      -D part_report=build/g1000/signoff/bcjr_part/report.json --record -j 6
    make -k -j3 g1000-verdict-check-NAME ...   (the top's own checks)

Sign-off gave ``SIGNOFF PASS bcjr_top_1000: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record`` (59 min, DRC 58 of them): slack
54 of 54, setup +3.6 ps at SS and hold +7.1 ps at FF; clocks 27 of 27,
electrical 19 of 19, routing, DRC and LVS over the six partitions,
gatesim 24 of 24, mutants with the six survivors that the verification
plan lists, IR 0.528% (VDD) and 0.512% (VSS) at 308.85 mW on the
workload, and the goals on width and height. The run wrote the top's 15
rows of ``runs/signoff.csv`` (``bcjr_top_1000``). Then, at the same commit,
``signoff run signoff/bcjr_top_1000.toml --release`` gave SIGNOFF PASS
with 30 checks, the record compared (17 items), and the partition's
``--release`` run SIGNOFF PASS with 29.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``check-views-top``
     - PASS: every view linked with equal pin lists, the constraints of
       each mode from ``constraints/bcjr_top_1000``, and the abstract
       equal to release 1.2's table (642 signal pins, 2 supply pins, 814
       pin shapes, 15 obstructions); the planted moved pin and missing
       pin found
   * - ``check-views-part``
     - PASS, the same for the partition
   * - ``check-ir-top``
     - PASS: functional VDD 1.899%, VSS 1.636% at 587.81 mW (vectorless,
       an upper bound); shift 0.603%, 0.616% at 125.86 mW
   * - ``check-layout-top``
     - PASS: SLVT 617 of 17,596 cells (3.51%), hold buffers 4.65% of
       cell area, 80.1% final utilization
   * - ``check-scan-top``, ``check-chains-top``, ``check-floorplan-top``,
       ``check-bumps``
     - PASS
   * - ``check-flat-timing``
     - FAIL: setup -2.1 ps at SS in func and capture, 8 endpoints
       (``llr_ready`` to ``u_port_out.data2[47]`` and its neighbours),
       -8.5 ps in all; every other mode and corner passes, hold +7.1 ps
       (shift, FF). The same run on the partition's views reads +4.7 ps
       (``runs/flat_timing_1000.txt``)

Flat timing
-----------

Sign-off reads +3.6 ps on the worst of these paths and flat timing
-2.1 ps. The data path and the capturing clock read within 0.2 ps of each
other (429.6 against 429.4 ps from the port, capture clock 620.6 against
620.5 ps): the difference is the launch reference of ``llr_ready``'s input
budget, the clock at a collector register, which flat timing reads 5.6 ps
later (691.0 against 685.4 ps), with the partitions' own netlists on the
core clock's tree in place of their Liberty pins. The wire from the
65-load enable buffer ``place1560`` to the farthest load takes 71 ps and
215 ps of slew at SS: the port strip's ``llr_ready`` enable net is one
long net, and every cell on the path is already SLVT, so a further Vt
swap cannot close it. The means left, in the order of the grade's
section of the specification, are sizing and the strip's high-fanout
enables restructured (a buffer tree for that net by location in the ECO's
capture session, ahead of its route), with the Vt swap stage's register
phase at the stage's 10 ps margin in place of 0 ps. Neither was run.
