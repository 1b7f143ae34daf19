part-route-06: SRAM grid landings that the deck accepts
=======================================================

The top's first sign-off DRC (top-route-03) found 2,039 markers of M4.W.3
over the partitions' SRAM rows. Each lay on the M4 landing of an M4-M5 via
of the SRAM grid: pdngen draws the landing as the crossing of the SRAM's
96 nm supply bar and the 216 nm M5 strap, and 96 nm is an even multiple of
M4's 24 nm minimum width, which M4.W.3 forbids. The partition's own
sampled run had drawn none of those windows.

First fix: landings grown to 120 nm. ``make part-final`` from the
floorplan, then ``signoff run signoff/bcjr_part.toml``::

    FAIL  drc  3 of 4 items passed
          fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (59.09, 35.66) in bcjr_part, (59.31, 35.66) in bcjr_part; stock blocks have none
          note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64

Sign-off draws the black-box SRAMs' LEF pins into the layout it checks,
so the grown landing stood 12 nm out of the bar on both sides and bent the
merged M4 outline. The window with the markers (window 35, 64 markers)
was run again through the kit's own deck after its landings were cut to
72 nm (3 x 24 nm, inside the bar) over one centred row of cuts: no
M4.AUX.3 and no M4.W.3, and the other M4 and V4 categories the same as
before (M4.S.2, M4.S.3, V4.M5.AUX.2, which stock blocks break too).

Second fix, this run: ``flow/bcjr_part/pdn.tcl`` sets every M4-bottom via
whose landing is an even multiple of 24 nm to one row of cuts and a 72 nm
landing. ``make part-final`` from the floorplan (THREADS=6), then the
whole sign-off run::

    PASS  drc          3 of 3 items passed, 1126 s
    SIGNOFF PASS bcjr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The placement, routing and timing views came out the same as in
part-route-05 (the abstract and the three Liberty views are byte for
byte equal), so the top, which was already being routed on them, did not
have to start again. The sampled DRC drew 36 of 153 windows and is not
by itself evidence for every SRAM row; the top's sign-off DRC, which
draws windows over all six copies, is.

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-05
     - part-route-06
   * - sign-off DRC (sampled)
     - pass (the SRAM rows' M4.W.3 unseen)
     - pass
   * - setup WNS at SS (sign-off)
     - +45.6 ps
     - +45.3 ps
   * - hold (sign-off, worst corner)
     - +3.9 ps
     - +3.9 ps
   * - IR drop at the workload, VDD / VSS
     - 0.23% / 0.20%
     - 0.23% / 0.22%
   * - power at the workload
     - 44.9 mW
     - 44.9 mW
