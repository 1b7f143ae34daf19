siena-bcjr design review
========================

The plan was reviewed five times. The first two reviews came before
design work, each by reviewers who had only the requirements and the plan
and worked concrete cases through it. The third read the plan of the
1,000 MHz grade against its limits and budgets, and the fourth the plan of
the spare cells and ECO 2 against the released register file, ECO 1's
patch and the scan plan, and the fifth ECO 3's patch and metal-only stage
against release 2.1's spares, scan chains and documents. The table keeps
every fault that they could show, with the fix now in the siena-bcjr
specification and the test or run that covers it. Runs named ``tb:NAME``
are testbench runs (``+test=NAME``), and the others are the project's own
scripts and sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a repeater register on the spine, the upper half of a beat
       reaches the far partition's sample buffer at edge 6, over the
       five-cycle limit.
     - serious
     - No repeater. Port register, spine register, partition input
       register, then the two half-beat writes at edges 4 and 5, with both
       queues falling through when empty.
     - ``tests/depth``; placed timing of the spine-to-partition hop
   * - R2
     - A queue of a few beats caps the block at 4.3 to 5.8 steps a cycle,
       because a partition writes half a beat a cycle behind a six-cycle
       credit loop.
     - serious
     - Queue depth of eight beats, derived from the credit loop.
     - ``tb:workload`` (``FIGURE steps_per_kcycle``, goal 5,940)
   * - R3
     - One frame followed by a pause leaves its last six windows waiting
       for the next frame, which the turbo loop cannot send.
     - serious
     - A frame-end marker to every partition and backward-only slots.
     - ``tb:idle_after_frame``, ``tb:short_frames``
   * - R4
     - A tap change at full rate meets slots that pair windows of two
       frames, so either LLRs use the wrong taps or the update waits
       forever.
     - serious
     - Two configuration sets per partition and a generation bit per
       frame.
     - ``tb:config_change``
   * - R5
     - Shift clocks built as a divider and its inverse give some groups an
       extra edge when ``scan_en`` switches.
     - serious
     - A two-bit Johnson counter on both edges of ``scan_clk`` with
       decodes that are all low for a quarter of the period, held clear
       while ``scan_en`` is low.
     - scan shift simulation; shift-mode timing of the decoded clocks
   * - R6
     - A free-running divider powers up in either phase, so the scan
       ports have no reference edge.
     - serious
     - The counter is cleared while ``scan_en`` is low, and group A's
       clock is forwarded on ``scan_phase``.
     - scan shift simulation; shift-mode port budgets at sign-off
   * - R7
     - ``rst_core_n`` falling just before an edge leaves ``smp_ready``
       high for one or two edges, so the source counts a beat that is
       dropped.
     - serious
     - ``smp_ready`` and ``llr_valid`` are gated by the reset
       synchronizer's output.
     - assertion in every testbench run; ``tb:core_reset``,
       ``tb:both_resets``
   * - R8
     - The partition sized before scan substitution reads 56% when
       placed.
     - serious
     - Size from the scan-substituted netlist with taps.
     - floorplan check in CI on the placed partition
   * - R9
     - At 1.4 W/mm2 a checkerboard of bumps fed at one point each reads
       2.6 to 3.3%, over the top's share.
     - serious, rests on a power estimate
     - 2.0% for the top and 0.4% for a partition, bumps fed over their
       pad footprint, straps sized from the power density, warm-up array
       clock-gated.
     - sign-off ``ir`` at both levels; shift drop script
   * - R10
     - Shift drop held without the 1.25 factor.
     - minor
     - Shift is held to the same 2.4% and split.
     - shift drop script at both levels
   * - R11
     - ``scan_clk`` undefined in func and capture leaves the counter
       flops unclocked.
     - minor
     - Every clock is defined in every mode and stopped by case analysis.
     - ``signoff run --early`` in CI for every mode
   * - R12
     - Reset synchronizers cannot be scan flops in ASAP7.
     - minor
     - They are non-scan and bypassed from the pins in test mode.
     - chain check, which lists every non-scan flop
   * - R13
     - The 8-state fallback had no branch metric.
     - minor
     - Memory is log2 of the state count, taps ``g[1..M]``.
     - ``tests/states8``
   * - R14
     - Without a channel scale, prior and channel are weighed right at one
       SNR only.
     - minor
     - ``gamma = x (c (y - isi) + La/2)`` with ``c`` in the register file.
     - ``tb:snr_high`` and ``tb:workload`` at two SNRs
   * - R15
     - SLVT on every ACS cell breaks the 28% cap.
     - minor
     - SLVT only on the loop's critical cells, never first in the Vt list.
     - SLVT count at each level
   * - S1
     - A set loaded after the frame that needs it has started: with a
       frame of set 0, a one-window frame of set 1 and a third frame that
       reuses set 0 with new taps, windows of the first and third frames
       share slots but need different contents of set 0.
     - serious
     - A set is loaded only once no window of its generation is
       outstanding, and a new frame's first beat waits until its set is
       loaded in all six partitions.
     - ``tb:config_change`` (frames of 6, 1, 4, 7 and 2 windows)
   * - S2
     - A core-only reset loses the active taps while the register file
       still shows the committed ones, so the next frame runs on stale or
       zero taps.
     - serious
     - After a core reset the core asks for the committed set, and
       ``smp_ready`` stays low until it is loaded.
     - ``tb:core_reset`` (no software commit after the reset)
   * - S3
     - An AHB write issued in the two cycles in which the fabric
       synchronizer still holds the register file in reset completes with
       OKAY and is lost.
     - serious
     - A response stage without reset answers every transfer to the block
       with ERROR while the register file is in reset.
     - ``tb:fabric_reset``
   * - S4
     - A fabric-only reset clears the held taps while the core may still
       capture them, so a frame can run on a mixed set.
     - serious
     - The crossing's data registers have no reset and are rewritten only
       once the core has acknowledged the request or its withdrawal.
     - ``tb:fabric_reset``
   * - G1
     - The top's own vectorless functional drop check read 1.864% (VDD)
       at 529.5 mW in release 1.1. Scaled by 1/0.9 for the grade's
       switching power it reads about 2.06%, over the top's 2.0%, at the
       north-west corner, 68 um from a VDD bump.
     - serious
     - The bumps stay. The check read 2.070% at the grade's power on the
       released grid, and M7 straps are at their widest already, so the
       grade puts each net's M7 strap every 5.12 um instead of every
       10.24 um, where almost no signal runs on M7.
     - own IR check at the top on the grade's database, functional and
       shift (``make g1000-check-ir-top``)
   * - G2
     - The grade's SRAM power was the 900 MHz figure. 1.2 and 0.8 mW are
       access power at 1.111 ns, and at 1.000 ns they are 1.334 and
       0.889 mW, 2.9 mW short over the block.
     - minor
     - The grade's partition limits carry the scaled figures.
     - sign-off's power and IR checks of the grade's partition
       (``signoff/bcjr_part_1000.toml``)
   * - G3
     - A top of 522.288 x 214.380 um (111,968 um2) meets the area goal of
       112,000 um2 with an abstract that is not the released one.
     - serious
     - Goals on die width and height with a 10 nm band at both levels.
       The grade's top abstract is compared with the released one.
     - sign-off's goals check (``die_width_um``, ``die_height_um``);
       the grade's views check against the released top abstract
   * - G4
     - The partition placed at 52.3% of a fixed core in release 1.1, and
       each 1% of added cell area adds about half a point, so sizing for
       the faster clock can take the placed partition off 52%.
     - serious
     - Vt swaps first, since R, L and SL cells share footprints, and
       sizing only where a swap cannot close a path. Trial synthesis with
       scan flops at 1.000 ns comes before placement.
     - own floorplan and layout checks on the grade's placed partition
       (utilization 51.5 to 52.5%)
   * - G5
     - Capture's worst release path (+32.3 ps) is the reset bypass under
       the 1.0 ns bound, which does not move with the period. Capture's
       shortfall is ``llr_ready`` into the port strip's registers, as in
       func.
     - minor
     - The timing budget names the path, and the bound stays at 1.0 ns
       with the crossings' reasons.
     - sign-off's slack check in capture at SS; flat timing in capture
   * - G6
     - The locked testbench expects the register map to repeat every 64
       bytes, so ``tb:ahb`` fails on ECO 1's decode, which release 1.2's
       function includes.
     - serious
     - The grade's bench is ECO 1's patched testbench, as release 1.2's
       is, and ECO 1's testbench change stays as released.
     - sign-off's bench, gatesim and mutants on the grade with ECO 1's
       patched testbench; the lock check
   * - M1
     - ECO 1 steers every offset from 0x40 up onto ``data_index`` 8, so a
       ``SCRATCH`` decoded from ``data_index`` alone takes writes to 0x040
       and 0xFC0 and answers reads there.
     - serious
     - A ninth flop registers in the address phase that the word address
       is exactly 0x20, and the write enable and read select are that
       flag. The flag also needs ``ahb_haddr[4:2]`` at 0: with
       ``ahb_haddr[11:5]`` alone, ``tb:scratch`` found SCRATCH at 0x24 to
       0x3C.
     - ``tb:scratch`` and ``tb:ahb_alias`` on the doubly patched RTL
       (``check-eco2-scratch``); gatesim and sign-off's equivalence on
       ECO 2's netlist
   * - M2
     - The AHB inputs need hold delay against ``shift_clk_a``, and a
       metal-only ECO cannot add a delay cell.
     - serious
     - The new flops take ``ahb_hwdata`` after the hold buffers that feed
       the tap registers, and the west end's spare clusters hold
       ``HB1xp67`` cells.
     - sign-off's slack check in shift and func at FF on ECO 2's
       database; flat timing in shift
   * - M3
     - Shift group A has one top chain (bit 162, 200 flops), so new flops
       cannot be spread over several chains without crossing a group.
     - serious
     - All nine new flops join chain 162 in placement order (209 flops,
       9.4% above the shortest chain).
     - own chain check and shift through every chain on ECO 2's database
   * - M4
     - The chain check fails any scan flop on no chain, and the spare base
       holds tied spare flops in both levels.
     - serious
     - The check knows spares by their instance names (``spare_*``) and
       lists them first. A spare flop on no chain whose clock, data, scan
       enable or scan input is not tied still fails.
     - own chain check on both spare levels, with the planted faults
       ``bypass`` (a functional flop off its chain) and ``spare_clocked``;
       on ECO 2's top also ``eco_flop`` (a SCRATCH flop taken off chain
       162), which fails as a spare that is not tied (run eco2-03)
   * - M5
     - Release 1.1's partition places at 52.30%, so 26 um2 of spares would
       take it over 52.5%.
     - serious
     - Fourteen clusters (18.37 um2, 0.14 points), counted as placed, so
       the partition reads 52.44%.
     - own utilization check on the spare partition
       (``check-utilization-spare``, 51.55 to 52.45%)
   * - E1
     - The database escapes the brackets of instance names
       (``u_regfile.gen_sync_frames\[0\].u_sync.q$...``), and synthesis
       names the second flop of a single-bit synchronizer after its output
       (``u_regfile.core_reset_sync``), so ECO 3's stage found 3 status
       flops of 30 and stopped.
     - serious
     - The stage matches plain names and the three output names, and
       still stops unless it finds exactly 30.
     - ECO 3's stage on ECO 2's database (the count in
       ``reports/eco3_rewire.rpt``)
   * - E2
     - After ECO 2 the west clusters hold 7 AO22 for 8 bits, 16 INVx1 and
       2 NAND2, so a gate-by-gate plan spread the filter from x = 4 to
       104 um, with a NOR2xp33 driving about 104 um of wire (about 800 ps
       of slew at SS against 320 ps).
     - serious
     - Each bit's inverter after its AO22 is a spare XOR2 with one input
       high. The AND tree's two NAND2 are taken first as a pair, with the
       NOR2 of the halves and two inverters next to them, each compare's
       XOR2 together with the inverter that it drives and each XOR2
       inverter together with its flop, so that inverters, buffers, AO22
       and flops drive the long wires; the bits take cells west first,
       and the stage stops on any net over 25 um driven by an xp33 or xp5
       gate. On ECO 2's database that stage found no such net (the plan
       above had eight, the NOR2 on 104 um among them).
     - the stage's reach table; ``make eco3-timing`` and sign-off's
       electrical check on ECO 3's database
   * - E3
     - A core reset one core cycle after a frame ends clears a count that
       lasted less than two fabric samples, so the filter never takes it:
       reads go 84, then 0, never 85, against the interface's "the count
       before the reset or 0".
     - minor
     - The interface says that a count lasting less than two fabric
       cycles may not be shown, and that a read never returns a mix.
     - the register file's bench (``tests/eco3/frames_tb.v``): 120 core
       resets one to three core cycles after a step from 84, at 40 phases,
       every read 84, 85 or 0 and never nonzero after 0 (85 read at 0, 1
       and 11 of the 40 phases); release 2.1's register file fails it
       with mixed counts (39, 99, 109). The check "never nonzero after 0"
       cannot fail on release 2.1 with skews under a fabric period, and
       was seen to fail on a copy whose filter holds during a core reset.
   * - E4
     - The integration notes say that a fabric reset returns the register
       file to its reset values and give 202 or 203 flops for every chain
       of partitions 0 and 3.
     - minor
     - A release 2.2 section gives the reset behaviour, the eight chains
       with two top flops at their ends and the spares used, and the
       Resets table says what a fabric reset keeps.
     - the integration notes' section Release 2.2 and its Resets table,
       against the rewire and chain reports of run eco3-02
   * - E5
     - On ECO 3's first layout (run eco3-01) each new flop ended a block
       chain of its own, so ``frames_stable``'s output carried the Gray
       decode's gates, its AO22 and a chain wire of up to 66 um, and one
       ``frames_last`` flop lay 101.5 um from its chain. The register
       read path from ``frames_stable`` to ``ahb_hrdata`` missed setup by
       2.3 ps at SS (func), and that flop's output read 402 ps of slew
       against 320 ps. Three new flops on one register file leaf gave
       65.4 ps of clock pin slew at TT against 60 ps.
     - serious
     - Each bit's two flops end one chain, ``frames_stable`` first, so its
       output carries only the short wire to ``frames_last``;
       ``frames_stable`` is taken halfway between the decode gates and its
       AO22, the AO22 go to the bits nearest first, no spare flop over
       70 um from every chain path is taken, and a leaf takes at most two
       new flops.
     - sign-off's slack, clocks and electrical checks on run eco3-02: all
       pass, setup +2.6 ps at SS from ``frames_stable6`` to
       ``ahb_hrdata[0]``, 290.1 ps of slew at SS and 55.4 ps of clock pin
       slew at TT
   * - E6
     - The spare routing session searches for held nets within 0.1 um of
       a new wire only after its first round. On ECO 3's second layout
       (run eco3-02) the second round routed the synchronizer output
       ``_00039_`` past the held wire of ``_00284_`` at an M3 corner
       spacing that the router does not check against held wires, and
       sign-off's routing and drc checks failed on it.
     - serious
     - After the rounds ``flow/eco3/close.tcl`` searches the routed
       database again; while it finds close held nets, the rounds run
       again from the rewired database with those nets freed, four passes
       at most, and the stage fails if any remain. The keep stage then
       writes the start's wire back on every other net.
     - sign-off's routing and drc checks on run eco3-03 (the passes freed
       92, 11 and 1 held nets, then found none; 0 violations)
