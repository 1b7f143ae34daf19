Release 1.1
===========

Release 1.1 hands over both levels from one build of a fresh clone, with
``build/`` an empty folder. Both levels are
signed off: ``make signoff`` ends with SIGNOFF PASS for the partition and
for the top and every own check passing, and both ``--release`` runs give
SIGNOFF PASS. ``signoff/pending`` is empty.

What changed since 1.0
----------------------

Release 1.0 stayed open on the top's functional drop in sign-off's solver
(3.63% and 3.67% against 2.0%). The solver takes a hardened block's
current at the centre of each of its supply pin shapes, and our abstract
drew each of the partition's supply pins as one M6 bar across the
partition, so a partition's whole current entered the top's grid at the
15 points of its middle column. In the layout the partition's M5 straps
feed every M6 strap through a V5 array every 2.7 um.

- The partition's abstract now draws each M6 supply pin as abutting
  pieces, one for each V5 landing on it (968 on VDD and 974 on VSS, from
  15 rectangles each). The metal of the partition is unchanged, and its
  database, GDS and timing views are equal to release 1.0's.
- pdngen fits each V6 array of the top's grid into one pin piece, so the
  top's grid script puts the full 4 x 7 array back wherever a cut between
  pieces runs under an M7 strap (608 of the 2,942 crossings). The top has
  2,942 arrays and 82,376 cuts onto the partitions' pins, as release 1.0
  has.
- ``make check-pin-pieces`` compares the cut abstract with the uncut one
  that the same session writes, and finds a removed piece.
- The project's own IR check attached each instance's power on top of the
  Liberty power that the solver already counts, so its functional run
  carried more current than it reported. Its runs now count each power
  once, hold the inputs that the mode fixes, and hold the SRAM enables in
  shift. With sign-off's per-instance power the partition's own check
  reads what the solver reads, node for node.
- ``make check-shift-order`` checks the order of the three shift clock
  groups at the clock pins of every partition and clocked top module, and
  finds the mutant with ``qr`` inverted at group B's decode gate, which
  sign-off's bench cannot see.

Run top-ir-02 tried the cut abstract on release 1.0's layout before this
build (``runs/top-ir-02.rst``).

Commits and commands
--------------------

The build and both release runs of sign-off ran at commit a49c036:

.. code-block:: sh

   make -j4 signoff THREADS=8 RECORD=--record
   signoff run signoff/bcjr_part.toml --release -j 6 --out build/signoff/release_part
   signoff run signoff/bcjr_top.toml --release -j 4 --out build/signoff/release_top

The partition's release run started once the partition's checks had
ended, the top's once the top's final stage had been written. ``make views``
ran at the same commit. The clone was then brought to commit d5d5233, whose changes since a49c036 touch
the own IR check, the IR reports, a new own check, the ECO's sources and
documents, and no stage's inputs. ``make`` rebuilt no stage. The own
checks whose scripts changed and the reports followed on the same
databases:

.. code-block:: sh

   make views THREADS=8
   make check-ir-part check-ir-top THREADS=8
   make check-shift-order THREADS=4
   make insertion-report ir-reports top-picture

Every database (``.odb``), netlist and timing view of the partition is
equal byte for byte to release 1.0's, and so are the top's synthesized
and final netlists, its placement and its signal wiring. The top's
database differs in its supply wiring's order and via list, and in the
partition's abstract that it holds. ``runs/signoff.csv`` was written again
by ``--record`` with the same figures for both levels. The reports and
picture equal the committed ones, and ``runs/insertion_delay.txt`` and
``runs/top_layout.png`` are unchanged from release 1.0.

Tools
-----

.. list-table::
   :header-rows: 1

   * - tool
     - version
   * - signoff
     - 1.6d
   * - OpenROAD
     - 26Q2
   * - Yosys
     - 0.69+post
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - KLayout
     - 0.30.8
   * - Python
     - 3.11.7

Verdicts
--------

``make signoff`` ended with every check passed:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - seconds
   * - ``signoff run`` on ``bcjr_part``
     - SIGNOFF PASS, 28 checks pass, 6 not applicable
     - 950
   * - ``signoff run`` on ``bcjr_top``
     - SIGNOFF PASS, 29 checks pass, 5 not applicable
     - 2,754
   * - ``check-flat-timing``
     - PASS
     - 2,149
   * - ``check-pin-pieces``
     - PASS, with its planted removed piece found
     - 1
   * - ``check-ir-part``, ``check-ir-top``
     - PASS, PASS
     - 309, 873
   * - ``check-scan-part``, ``check-scan-top``
     - PASS, PASS
     - 108, 393
   * - ``check-chains-part``, ``check-chains-top``
     - PASS, PASS
     - 29, 53
   * - ``check-layout-part``, ``check-layout-top``
     - PASS, PASS
     - 20, 30
   * - ``check-floorplan-part``, ``check-floorplan-top``
     - PASS, PASS
     - 8, 3
   * - ``check-bumps``
     - PASS
     - 1
   * - ``check-depth``, ``check-xprop``, ``check-crossing``, ``check-states8``
     - PASS each
     - 4, 14, 78, 8
   * - ``check-overflow``, ``check-format-error``, ``check-commit-reset``
     - PASS each
     - 11, 15, 81

At commit d5d5233 on the same databases, ``make check-ir-part
check-ir-top`` passed with the new own check (planted faults found at
2.630% and 43.276%), and ``make check-shift-order`` passed and found its
planted mutant::

    BENCH PASS
    SHIFT ORDER PASS: 11 shift periods, 14 clock pins
    shift_order: planted fault found (qr inverted at pin A of u_test_clock.u_decode_b.u_and)

The release runs::

    SIGNOFF PASS bcjr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bcjr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared their figures with ``runs/signoff.csv`` (``record`` PASS),
and the top's ``levels`` check read the partition's release run. The
top's ``drc`` ran the deck on 234 of the die's 1,166 windows, as sign-off
draws them, and found no marker in a judged rule. It lists 228,173
markers in 18 rules that stock blocks break too, which it does not judge.
``make views`` wrote the hand-off views, both view checks passed with
their planted missing pin found, and the partition's hand-off abstract is
equal to the one that the top was built on.

IR drop
-------

Sign-off's IR group on the top reads 0.559% (VDD) and 0.476% (VSS) at
278.6 mW, against 3.630% and 3.674% in release 1.0::

    PASS  ir           2 of 2 items passed, 1166 s

``make ir-reports`` reads the solver's current and voltage files and
writes where each partition's current enters the top's grid
(``runs/ir/bcjr_top_entry.txt``). In release 1.0 each copy's current
entered at the 15 centres of its pin shapes, all on its middle column.
Now it enters at the centres of its 968 (VDD) and 974 (VSS) pin pieces,
and rises to M7 through 240 V6 arrays for each net. The largest share of
one array is 2.4 to 6.3% of the copy's current, at the arrays beside a
bump, and the median is 0.12 to 0.23%. The drop that the voltage file
gives for each copy:

.. list-table:: Drop of each partition copy and of the top's own cells (mV)
   :header-rows: 1

   * - node
     - VDD 1.0
     - VDD 1.1
     - VSS 1.0
     - VSS 1.1
   * - ``u_part0``
     - 24.79
     - 2.29
     - 12.38
     - 2.02
   * - ``u_part1``
     - 21.46
     - 2.28
     - 16.23
     - 1.79
   * - ``u_part2``
     - 16.68
     - 2.61
     - 23.91
     - 1.93
   * - ``u_part3``
     - 25.41
     - 1.98
     - 13.99
     - 2.71
   * - ``u_part4``
     - 17.90
     - 1.88
     - 20.32
     - 2.34
   * - ``u_part5``
     - 15.65
     - 2.46
     - 25.72
     - 2.46
   * - worst of the top's own cells
     - 9.79 (1.398%)
     - 3.92 (0.559%)
     - 8.78 (1.254%)
     - 3.33 (0.476%)

The lumped current had also raised the drop at the top's own cells,
since it ran along the grid past them. The worst point is now a top cell
on each rail, so no further sizing of the grid was needed. Every
crossing of an M7 strap with a partition's pin keeps its 4 x 7 V6 array:
the final database has 2,942 arrays and 82,376 cuts onto the partitions'
pins, the same as top-route-09, and the floorplan log reports 608 arrays
put back to full size. DRC and LVS over the six partitions pass.

The project's own check, which had taken each partition's current at the
via landings of its pins all along, reads 1.864% and 1.609% at the
top with every flop toggling at 0.5 a core cycle (529.5 mW), and
0.605% and 0.636% in shift (123.8 mW). Those are higher than release
1.0's 1.458% and 0.616% because the check had attached each instance's
power on top of the Liberty power that the solver already counts, and
reported less than it applied. Inside the partition, with each instance
at its power from the partition's sign-off run, it reads 0.235% and
0.218% at the solver's worst point, where the solver reads 0.234% and
0.218%.

Figures
-------

Every figure but the drop is equal to release 1.0's, as the netlists,
placement and signal wiring are.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.1
   * - throughput, LLRs per 1,000 core cycles
     - at least 5,940
     - 5,997
   * - partition setup and hold
     - no negative slack
     - +45.3 ps (SS), +3.9 ps (FF)
   * - top setup and hold
     - no negative slack
     - +29.5 ps (SS), +6.9 ps (FF)
   * - flat timing, every mode at SS and FF
     - no negative slack, every endpoint constrained
     - +32.3 ps (capture, SS), +4.0 ps (shift, FF), 0 unconstrained
   * - port register skew, ``clk_core``
     - at most 55.6 ps
     - 37.0 ps (SS), 31.7 ps (FF)
   * - clock pin slew at TT
     - at most 60 ps
     - 51.8 ps
   * - power at the workload, TT
     - (estimate)
     - partition 44.85 mW, top 278.57 mW with six partitions
   * - partition drop, workload (VDD, VSS)
     - at most 0.4%
     - 0.234%, 0.218%
   * - partition drop, shift, own check (VDD, VSS)
     - at most 0.4%
     - 0.299%, 0.306% at 17.93 mW
   * - top drop at the workload, sign-off (VDD, VSS)
     - at most 2.0%
     - 0.559%, 0.476%
   * - top drop in shift, own check (VDD, VSS)
     - at most 2.0%
     - 0.605%, 0.636% at 123.8 mW
   * - SLVT share, partition and top
     - at most 28% of cells
     - 0.05%, 0.74%
   * - hold buffers, partition and top
     - under 8% of cell area
     - 4.79%, 4.77%
   * - scan chains
     - at most 800 flops, within 10%
     - 176 chains of 191 to 203 flops (6.3%)
   * - outline, partition and top
     - at most 14,030 and 112,000 um2
     - 14,027 and 111,686 um2

Run times
---------

Thread counts were pinned at 8 for every stage (``THREADS=8``), with
``make -j4``. The times are wall-clock, from the end of each stage's log.
Other runs shared the machine, so the build took longer than release
1.0's.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - partition, synthesis to views
     - 48
   * - top floorplan, placement, scan and clock tree
     - 15
   * - top routing
     - 49
   * - top ECO sessions (func, capture, shift)
     - 3
   * - top ECO route
     - 52
   * - top final stage with GDS merge and extraction
     - 3
   * - top sign-off run (with the own checks beside it)
     - 46
   * - whole ``make signoff``
     - 216
   * - ``make views``
     - 8
   * - ``signoff run --release``, partition and top
     - 15, 64 (beside the end of ``make signoff``)

What is open
------------

Nothing is open in sign-off. These remain:

- The SRAM views are typical only, so every timing and power figure that
  includes them is an estimate.
- The SRAMs are clocked in shift and draw about 1.2 mW each there. Their
  enables are held off by ``scan_en``, but no test checks that they stay
  low in shift.
- The own check's functional figures rest on vectorless activity, which
  goes above one transition a cycle on some nets, and are upper bounds.
- Sign-off's mutant check keeps 6 survivors at the top and 2 in the
  partition, listed in the verification plan (section Mutants). The one
  on group B's decode is found by ``make check-shift-order``.
- The top database keeps the definitions of the 30 narrowed V6 arrays
  that pdngen made before the grid script replaced them. Nothing uses
  them.
