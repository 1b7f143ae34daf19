siena-bcjr verification
=======================

The design is checked against a bit-exact reference model written from the
siena-bcjr specification. The model writes stimulus and expected LLRs for
each test case, and a self-checking top-level testbench drives the block
with them, under the traffic, backpressure and resets that each run calls
for, and compares every LLR beat.

Reference model
---------------

``model/bcjr_model.py`` computes the LLRs of a frame window by window, as
the Algorithm section of the specification gives them, with Python
integers. It wraps state metrics modulo 4096 exactly as the hardware does,
and it also keeps the same recursions in plain integers to check at every
step that the metric spread stays within ``M * 254`` and that every
compare is decided correctly by the modulo rule. A broken bound stops it
with an error.

``model/gen_cases.py`` draws faster-than-Nyquist BPSK symbols for one real
dimension, forms the matched-filter output of a root-raised-cosine pulse
at 0.8 symbol spacing with its coloured noise, quantizes samples and priors
to the specification's formats, and writes the cases below into
``tests/cases``. Every generated file starts with a comment line that names
the generator. ``make cases`` writes them again, and the files are
committed.

Case files
----------

Each case is a folder ``tests/cases/NAME`` with four files for
``$readmemh``. Comment lines start with ``//``.

.. list-table::
   :header-rows: 1

   * - file
     - line format
   * - ``count.hex``
     - three 32-bit words, one a line: frames, sample beats, LLR beats
   * - ``frames.hex``
     - one 64-bit word a frame: bits 7:0 ``c``, 15:8 ``g[1]``, 23:16
       ``g[2]``, 31:24 ``g[3]``, 39:32 ``g[4]``, 55:40 windows in the
       frame, 57:56 pass number
   * - ``beats.hex``
     - one 128-bit sample beat a line, as at ``smp_data``, tags included,
       every frame in order
   * - ``llr.hex``
     - one 64-bit LLR beat a line, as at ``llr_data``, every frame in order

.. list-table:: Cases
   :header-rows: 1

   * - case
     - contents
   * - ``workload``
     - four-pass traffic at low SNR: frames of 24 windows, passes 0 to 3 in
       turn with priors that grow more reliable, one configuration, at least
       1,000 windows in all
   * - ``snr_high``
     - frames of 12 windows at high SNR, with a second configuration
   * - ``single_frame``
     - one frame of 12 windows
   * - ``short_frames``
     - frames of one to seven windows, then seven to one
   * - ``config_change``
     - back-to-back frames of 6, 1, 4, 7 and 2 windows, each with its own
       taps and scale
   * - ``extremes``
     - full-scale samples and priors with the largest scale, so that every
       branch metric clips and the state metrics wrap many times
   * - ``short_traffic``
     - frames of 12 windows at mid SNR, used by the reset and bus runs

Testbench runs
--------------

``tb/bcjr_tb.sv`` instantiates ``bcjr_top`` as ``dut`` and takes
``+test=NAME``. Each run prints ``BENCH PASS`` as its last line, or
``BENCH FAIL`` with the reason. A watchdog ends a run that hangs.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - sustained full-load traffic; prints ``FIGURE steps_per_kcycle N``
       over the steady part, at least 10,000 cycles; gives the activity for
       power
   * - ``idle_after_frame``
     - one frame followed by idle input: every LLR comes out (review R3)
   * - ``short_frames``
     - frames of one to seven windows (review R3)
   * - ``config_change``
     - a new configuration before each of back-to-back frames, checked frame
       by frame against the model (review R4 and the load rule)
   * - ``bursty``
     - random gaps at the source and random ``llr_ready`` backpressure,
       including during frame ends, then a steady source into a slow sink
       so that a backward pass often ends while the other reorder bank is
       still leaving
   * - ``snr_high``
     - a second SNR and scale (review R14)
   * - ``core_reset``
     - ``rst_core_n`` alone at its minimum length in mid-traffic and in each
       cycle of a sample and an LLR transfer; the configuration is reloaded
       without software; a transfer in the first cycle after the reset
   * - ``fabric_reset``
     - ``rst_fabric_n`` alone at its minimum length in mid-traffic and while
       a commit crosses; AHB transfers during and just after the reset
   * - ``both_resets``
     - both resets together from a state reached by random traffic
   * - ``ahb``
     - every register, byte-lane writes, unmapped addresses, commit while
       pending; ``STATUS.overflow`` reads 0 after reset and after a write
       of 1
   * - ``extremes``
     - clipped branch metrics and wrapping state metrics
   * - ``shift_clock``
     - ``scan_phase`` in shift: 1.25 ns pulses every 5 ns, the first with
       the first rising edge of ``scan_clk`` after ``scan_en`` rises; no
       functional transfer in shift; after returning to func, the AHB
       response stage settles as below, a transfer whose address phase
       meets the second ``clk_fabric`` edge gets the ERROR response of the
       fabric reset, and a frame is checked (reviews R5 and R6 at the
       ports)

Every run checks in every cycle that no sample or LLR handshake completes
while ``rst_core_n`` or its synchronized release is low, and that no AHB
transfer addressed to the block gets OKAY while the fabric side is in
reset. With no transfer in progress ``ahb_hreadyout`` must be 1 and
``ahb_hresp`` 0, except while the response stage settles. That stage has
no reset and shift loads it, so after power-up and after shift the
outputs sampled at the first rising edge of ``clk_fabric`` are not
judged, ``ahb_hreadyout`` must be 1 at the second edge, and the idle
response is required from the third edge on.

Every run reads ``STATUS.overflow`` as 0 after each fabric reset, power-up
included, and at its end, and ``core_reset`` also reads it after its core
resets. Only a fault in the top's credit count can set the flag, and the
testbench drives the ports alone, so it never sees the flag set. The own
check ``tests/overflow`` forces a partition's queue to overflow and checks
the flag set, held and cleared by a core reset.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - script
     - what it shows
   * - ``tests/depth``
     - on an idle path both halves of a beat reach the far partition's
       sample buffer by edge 5 (review R1)
   * - ``tests/xprop``
     - a four-state Icarus run in which no control output is unknown after
       reset
   * - ``tests/crossing``
     - a fabric reset of minimum length swept across a commit's request:
       the held set never changes while the core may sample it, and every
       set taken is a committed one (review S4). It sends no traffic, so
       a capture put off by a waiting first beat is left to
       ``tests/commit_reset``
   * - ``tests/floorplan``
     - the placed partition against its floorplan and scan targets
   * - ``tests/views``
     - the hand-off views of each level read back and linked with equal
       pin lists, and the partition's abstract with its supply pins in
       pieces against the uncut one (``make check-pin-pieces``): the pieces
       of each strap must tile it with no gap or overlap
   * - ``tests/states8``
     - the block with every partition at 8 states against the model's
       8-state case (review R13)
   * - ``tests/overflow``
     - a partition's input queue overflowed with the LLR port stalled:
       ``STATUS.overflow`` reads 0 before, 1 within six reads after, holds
       through reads and a write of 1, and is cleared by a core reset,
       after which a frame matches the model
   * - ``tests/format_error``
     - one misplaced tag, and two on consecutive core cycles, at 20 phases
       of ``clk_fabric`` against ``clk_core``: ``STATUS.format_error``
       reads 1 after each
   * - ``tests/commit_reset``
     - a fabric reset swept across a commit while the first beat of a
       frame waits, so that the core's capture is put off by an edge; each
       capture must take one whole set, with the held paths given delays
       up to their 1,000 ps bound
   * - ``tests/shift_order``
     - the testbench's ``shift_clock`` run with a second top module that
       watches the clock pins of every partition and of the top's clocked
       modules by hierarchical name: in every shift period groups A, B and
       C each pulse once, in that order and 1,250 ps apart within 1 ps, and
       every pin pulses as often as ``scan_phase``. It passes only with the
       testbench's pass line and the monitor's, counting at least one
       period. Icarus cannot compile the testbench, so this check builds
       it with Verilator as sign-off does
   * - ``tests/sram_shift``
     - the testbench's ``shift_clock`` run with a second top module that
       holds the read and write requests of every SRAM wrapper high while
       ``scan_en`` is high, because the core reset keeps them low in this
       run, and checks that ``ren_in`` and ``wen_in`` of all 24 macros stay
       low at every macro clock edge and from 1 ps after ``scan_en`` rises.
       The shift drop figures assume it. It passes only with the
       testbench's pass line and the monitor's, counting at least one
       shift cycle
   * - ``tests/scan``
     - a shift simulation through every chain of the stitched netlists,
       entering shift from capture and leaving it again, with the edges of
       each group counted and group A's edge first after ``scan_en`` rises
       (review R5, R6), and a trace of every chain on the routed database:
       lengths, groups, non-scan flops and their reasons, synchronizers
   * - ``tests/ir``
     - static IR drop in shift, every flop output toggling at 0.5 a shift
       cycle, against each level's share of the limit (review R9, R10), the
       top's functional drop at 0.5 a core cycle, and the partition's
       functional drop with every instance at its power in the sign-off
       run, to compare with the sign-off solver
   * - ``tests/layout``
     - the SLVT share of the cells (review R15), the hold buffers' share of
       the cell area, and the utilization of a routed level
   * - ``tests/flat``
     - setup and hold of the whole block in every mode, with both routed
       netlists and every partition's parasitics in one timing run
   * - ``tests/eco1``
     - ECO 1's bench test ``ahb_alias`` with ``ahb`` on the patched copy's
       RTL, where both must pass, and ``ahb_alias`` on the same copy with
       the released register file, where it must fail on an aliased write
       (``make check-eco1-alias``)
   * - ``tests/release``
     - the final files of both levels and the partition's views of a
       build, byte for byte against a release's, the dates that the SPEF
       and GDS writers stamp aside (``make check-release-build``): the
       frozen design still builds its release

Each own check runs once on the design, where it must pass, and once on a
planted fault (a patch marked as a deliberate test bug, a one-line edit
made on a copy of the RTL at run time, or a damaged database or
parasitics file), where it must fail. Each has a ``check-``
target in make, and ``make signoff`` runs all of them after the sign-off
runs of both levels and records every verdict in ``build/checks``.
``tests/eco1`` and ``tests/release`` are not part of ``make signoff``:
the first runs in ``make ci`` and in ``make eco1-signoff``, the second is
run by hand against a release's build. For ``check-eco1-alias`` the
released register file is the fault, and ``check-release-build`` flips
one byte of the first file that it compares.

ECO 1's sign-off (``make eco1-signoff``) runs sign-off on
``signoff/eco1.toml`` and these own checks on the ECO's database, with the
start release's partition: flat timing in every mode at SS and FF, the
shift simulation through every chain, the chain trace and the layout
check, each with the planted faults that it has in ``make signoff``, and
``check-eco1-alias``. On release 1.2 all of them passed
(``runs/release-1.2.rst``).
The ECO stage's keep step compares each wire that it copies back with the
start's, and ``make check-eco1-keep-fault`` moves one point of a copy to
see that comparison fail.

The 1,000 MHz grade's sign-off (``make g1000-signoff``) runs sign-off on
``signoff/bcjr_part_1000.toml`` and ``signoff/bcjr_top_1000.toml`` and
every own check of ``make signoff`` on the grade's databases in
``build/g1000``, with the grade's level folders and constraints, each with
the planted fault that it has there. Three checks are the grade's own:

- ``check-utilization-part`` (part of ``check-layout-part`` in the grade)
  reads the placed utilization from ``3_place.odb`` the way the flow's
  floorplan report gives it, cells, taps and macros over the core area
  with fillers left out, and fails outside 52% within half a point; its
  planted fault adds unconnected buffers of two points of the core area
  to a copy of the database.
- ``check-views-part`` and ``check-views-top`` write both levels' hand-off
  views from the grade's constraints and check them as ``make views``
  does, and also that each mode's hand-off constraints came from the
  grade's folder.
- ``check-views-top`` then compares the top's abstract with
  ``tests/views/bcjr_top_abstract.txt``, a table of release 1.2's top
  abstract (outline, pins in order, pin shapes, obstructions) that
  ``make abstract-table`` writes from release 1.2's views. A copy of the
  abstract with one pin moved must fail. The grade places its signal pins
  from the same table, so the check shows that the placement took.

The spare base (``make spare-part-signoff`` and ``make spare-top-signoff``)
runs sign-off on ``signoff/bcjr_part_spare.toml`` and
``signoff/bcjr_top_spare.toml`` and these own checks on each level's spare
database:

- ``check-utilization-spare`` reads release 1.1's placed partition and
  adds the area of every ``spare_*`` cell of the spare database as if it
  had been placed with it. It fails outside 51.55 to 52.45%, which keeps
  0.05 points from each edge of the 51.5 to 52.5% window, and also when
  the spare database is missing, holds no spare, or is another block. The
  planted fault is the buffer copy above.
- The chain trace lists each spare flop on no chain with its tie net
  before it looks for scan flops off a chain. A spare flop on no chain with
  any input that no tie cell drives fails (``FAIL spare``), and a spare
  flop on a chain counts as a member. Both levels run the planted faults of
  ``make signoff`` (``bypass`` takes a functional flop off its chain) and
  ``spare_clocked``, which puts one tied spare flop's clock on a clock net.
  A level with no tied spare flop stops that fault with an error. On
  ECO 2's top, ``bypass`` skips the SCRATCH flops, which are spares by
  name, and takes the first functional flop from the eleventh of the
  first chain on; ``eco_flop`` takes a SCRATCH flop off chain 162, and
  the check must fail it as a spare that is not tied.
- The layout check and the shift simulation through every chain, as in
  ``make signoff``.
- The partition's abstract against ``tests/views/bcjr_part_abstract.txt``,
  a table of release 1.1's partition abstract (``make abstract-table-part``),
  with the moved pin as its planted fault.

``make check-eco2-scratch`` runs ECO 2's test ``scratch`` as
``check-eco1-alias`` runs ECO 1's: ``ahb,ahb_alias,scratch`` must pass on
the doubly patched copy, and ``scratch`` must fail on the same copy with
release 1.2's register file.

``check-grade-configs`` in ``make ci`` regenerates the grade's sign-off
configurations from the released ones and compares them with the
committed files, and ``ci-grade`` runs their ``lock``, ``design`` and
``bench`` checks.


Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic at each level. With the twelve runs the top catches 28 of 30
and 16 of 20, and the partition 28 of 30 and 20 of 20. Each remaining
survivor was read, and none can be seen at the ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - why no port shows it
   * - core reset synchronizer's first flop stuck at 1
     - top
     - The reset then releases one edge earlier, but both data ports stay
       closed until the committed set has been reloaded across the
       asynchronous crossing, which takes longer. ``STATUS.core_reset`` is
       synchronized to ``clk_fabric``.
   * - ``qr`` inverted at the group B decode gate
     - top
     - Group B's shift clock then pulses with group C's. The testbench may
       not look inside the design, and no port carries group B's clock in
       the RTL, so the sign-off count stays 28 of 30.
       ``make check-shift-order`` plants this mutant and finds it, and the
       netlist shift simulation of ``tests/scan`` also times each chain
       against its group.
   * - warm-up area busy flag never set for area 0
     - top
     - The flag can only hold back the next warm-up into the same area, two
       windows later, which always arrives after the area has been read.
   * - ``pending_area`` also loaded in a backward-only slot
     - top
     - That slot clears the pending window, and the next forward-only slot
       loads the area again before anything reads it.
   * - a partition's input register valid loses its reset
     - top
     - The top's spine valid is cleared one stage earlier by the same reset,
       so the input register loads 0 in every reset cycle anyway.
   * - flush taken without a valid head
     - top
     - The distributor raises ``in_flush`` only with ``in_valid``, so the
       head's flush flag is never set without its valid flag.
   * - forward read enabled in every rotation slot 0
     - partition
     - Only adds sample buffer reads whose data only the forward fetch
       takes, and only while the forward pass runs, when the same word is
       read anyway.
   * - warm-up fill area held at 0 or not reset
     - partition
     - The two warm-up areas are interchangeable, so only the memory words
       used and the cycle of a credit return change, which the
       specification leaves free.
