part-synth-01: trial synthesis and the state count
==================================================

The partition was synthesized with the flow's Yosys script
(``make part-synth``) on the ASAP7 SS libraries, once at 16 states and once
at 8 with the same script and settings.

::

    STATES=16:  40113 cells  Chip area for module '\bcjr_part': 6345.663820
                5462 DFFHQNx1, 2999 BUFx2
    STATES=8:   27364 cells  Chip area for module '\bcjr_part': 4385.231940
                4187 DFFHQNx1, 2054 BUFx2
    top:        11948 cells  Chip area for module '\bcjr_top': 1621.718820

Against the plan's estimate of 22,000 cells both counts are over, 82% at 16
states and 24% at 8. By unit, a hierarchical trial gave about 12,000 cells
for the 48 ACS units, 7,700 for the branch-metric units, 5,600 for the LLR
unit, 5,400 for the input queue, 4,900 for the reorder buffer and 3,400 for
the configuration sets, so much of the excess does not depend on the state
count. ASAP7 counts more cells than the plan assumed (its adders and muxes
are built from small gates).

We kept 16 states. The sign-off configuration plans 44,000 cells for the
partition, and 40,113 lies inside it. The forward metric store of three
128 x 64 memories is laid out for sixteen 12-bit metrics a step, so at 8
states one of its memories would have no use, and the block would no
longer hold the 24 SRAMs of the plan. The choice is recorded in the
specification, section Size.
