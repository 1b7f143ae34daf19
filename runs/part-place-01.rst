part-place-01: partition placement
==================================

``make part-place`` on the 16-state partition: floorplan at 52% from the
scan-substituted netlist with taps, four SRAMs on the south edge in two
back-to-back pairs (R0 and MY), pins on the north edge, timing-driven
global placement, repair and detailed placement.

::

    die 165.456 x 84.780 um
    core 161.136 x 80.460 um, 12965.0 um2
    cells 5616.9 um2, taps 53.2 um2, macros 1076.8 um2
    utilization 52.0%
    cells 38610  lvt 38506  rvt 104  slvt 0  scan 5462  buffers 1298

    slack levels  startpoint -> endpoint
    133.1     19  u_forward_branch.stage1_gen$_DFF_P_/QN -> u_forward_branch.difference.pair[5].second[0]$_SDFF_PP1_/D
    137.9     20  u_warm_branch.stage1_gen$_DFF_P_/QN -> u_warm_array.magnitudes[80]$_SDFF_PP1_/D
    139.1     19  u_backward_branch.stage1_gen$_DFF_P_/QN -> backward_magnitudes[43]$_SDFF_PP1_/D

The worst paths run through the branch-metric units, from the generation
select (fanout of about 170 behind three buffers) through the per-state
subtract and clip. The ACS loops, the planned critical path, have +279 ps
(forward), +250 ps (backward) and +330 ps (warm-up) because the branch
differences are precomputed outside the loop.

The first synthesis trials set the threshold voltage mix. Before placement
the worst slack was -4.8 ps with LVT and RVT offered together (ABC chose
RVT for about 31,000 cells), -102.5 ps with RVT alone and +204.6 ps with
LVT alone. Synthesis now maps to LVT, and RVT is left for leakage recovery
after the clock tree. SLVT is not used.

An earlier placement left ``scan_en`` unbuffered on 5,467 scan flops,
because case analysis holds it constant in func. The placement script now
lifts case analysis on the held ports during ``repair_design``.

Checked: ``signoff run --early`` on this database passed lock, taps,
constrained, exceptions and sdc in all three modes, and the floorplan check
passed. Not run yet: clock tree, hold, routing, IR drop, scan stitching.
