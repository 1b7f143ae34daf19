Runs
====

Every run that decided something, newest last. Slack is setup at SS
(0.63 V, 100 C) with 5% OCV, the setup uncertainty and ideal clocks after
placement. Hold, overflow and DRC are given once the stage that measures
them has run. Areas are die areas.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - part-synth-01
     - synthesis, 16 and 8 states
     -
     -
     -
     -
     -
     - 6,346 / 4,385 cells and SRAMs
     - ``part-synth-01.rst``
   * - part-place-01
     - placement
     - +133.1
     - 0
     - not run
     - not run
     - not run
     - 14,027 (165.5 x 84.8 um)
     - ``part-place-01.rst``
   * - top-place-01
     - placement (func)
     - +34.6
     - 0
     - +12.3 (ideal clocks)
     - not run
     - not run
     - 106,328 (522.3 x 203.6 um)
     - ``top-place-01.rst``
   * - top-place-01
     - placement (capture)
     - -20.0
     - -20.0
     -
     -
     -
     -
     - ``top-place-01.rst``
   * - top-place-01
     - placement (shift)
     - +198.9
     - 0
     -
     -
     -
     -
     - ``top-place-01.rst``
   * - part-route-01
     - routed, sign-off timing and layout
     - +85.5 (extracted)
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 14,027
     - ``part-route-01.rst``
   * - part-route-02
     - routed, sign-off timing, layout, drc, lvs
     - +83.7 (extracted)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 14,027
     - ``part-route-01.rst``
   * - part-route-03
     - routed with scan chains, sign-off timing and layout
     - +51.9 (extracted)
     - 0
     - -2.7 (FF)
     - 0
     - 0
     - 14,027
     - ``part-route-03.rst``
   * - part-route-04
     - routed, sign-off timing and layout
     - +48.4 (extracted)
     - 0
     - +5.9
     - 0
     - 0
     - 14,027
     - ``part-route-04.rst``
   * - part-route-05
     - routed, whole sign-off run
     - +45.6 (extracted)
     - 0
     - +3.9
     - 0
     - 0
     - 14,027
     - ``part-route-05.rst``
   * - top-route-01
     - tree and global route, three runs
     - -146.5 (global route)
     - -16,937.6
     - -129.4 (FF)
     - 0
     - not run
     - 111,686 (522.3 x 213.8 um)
     - ``top-route-01.rst``
   * - top-route-02
     - routed, GDS, sign-off timing
     - +9.6 (flow, extracted); sign-off fails in shift and capture
     - 0
     - -193 (shift, SS)
     - 0
     - 0
     - 111,686
     - ``top-route-02.rst``
   * - top-route-03
     - ECO stage, routed, GDS, whole ``make signoff``
     - -11.9 (func, SS); -47.7 (capture output)
     - -308.4
     - -79.0 (FF, port inputs)
     - 0
     - 0 router violations; 2,039 sign-off M4.W.3 markers
     - 111,686
     - ``top-route-03.rst``
   * - top-route-03, final stage again
     - unique net names, top sign-off repeated
     - -12.3 (func, SS); -47.7 (capture output)
     - -324.8
     - -83.5 (FF, port inputs)
     - 0
     - 0 router violations; 2,039 sign-off M4.W.3 markers
     - 111,686
     - ``top-route-03.rst``
   * - part-route-06
     - routed, GDS, whole sign-off (SRAM grid landings at 72 nm)
     - +45.3 (sign-off)
     - 0
     - +3.9
     - 0
     - 0 (sign-off, sampled windows)
     - 14,027
     - ``part-route-06.rst``
   * - top-route-04
     - clock structure in the tree stage, new grid, whole top sign-off
     - -196.6 (flow, ``scan_in`` under the bound); sign-off setup met
     - -902.3 (flow)
     - -6.2 (FF, port inputs)
     - 0
     - 0 (sign-off, windows over all six partitions)
     - 111,686
     - ``top-route-04.rst``
   * - top-route-05
     - scan inputs from the ideal edge, select net repeaters, whole ``make signoff``
     - met in every mode (sign-off); -5.6 (flow, extracted)
     - 0 (sign-off)
     - -16.6 (FF, port inputs)
     - 0
     - 0 (sign-off, windows over all six partitions)
     - 111,686
     - ``top-route-05.rst``
   * - top-route-06
     - strip branches, clock nets in the ECO route, sign-off timing groups only
     - -24.6 (capture, reset bypass); -9.5 (func, SS)
     - -55.9 (func, SS)
     - -0.5 (FF, collector scan)
     - 0
     - not run
     - 111,686
     - ``top-route-06.rst``
   * - top-route-07
     - RTL fixes, one strip buffer, flow report only
     - -270.8 (flow, SS, llr_ready through shift hold buffers)
     - -45,508 (flow)
     - -1.0 (FF, flow)
     - 0
     - not run
     - 111,686
     - ``top-route-07.rst``
   * - top-route-08
     - strip feed above the partition's edge, whole ``make signoff``
     - +8.7 (sign-off, SS)
     - 0
     - +3.6 (FF, sign-off)
     - 0
     - 0 (sign-off, windows over all six partitions)
     - 111,686
     - ``top-route-08.rst``
   * - top-route-09
     - strip registers off the spine's tree, whole ``make signoff``: open on the solver's IR row alone
     - +29.5 (sign-off, SS)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0 (sign-off, six partitions)
     - 111,686
     - ``top-route-09.rst``
   * - release-1.0
     - fresh clone, ``make signoff``, views and release runs: partition SIGNOFF PASS, top open on the solver's IR row alone
     - +29.5 (sign-off, SS)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0 (sign-off, six partitions)
     - 111,686
     - ``release-1.0.rst``
   * - top-ir-01
     - release 1.0's database with M7 straps at each partition's middle column, sign-off's IR group only: 2.25% and 2.32%, flow not changed
     -
     -
     -
     -
     - not run
     - 111,686
     - ``top-ir-01.rst``
   * - top-ir-02
     - release 1.0's layout read on the partition abstract with its supply pins in pieces, sign-off's IR group only: 0.559% and 0.476%
     -
     -
     -
     -
     - not run
     - 111,686
     - ``top-ir-02.rst``
   * - release-1.1
     - fresh clone, ``make signoff``, views and release runs: SIGNOFF PASS at both levels, top drop 0.559% and 0.476%
     - +29.5 (sign-off, SS)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0 (sign-off, six partitions)
     - 111,686
     - ``release-1.1.rst``
   * - eco1-01
     - ECO 1 on release 1.1's top: 10 cells added, 1 removed, 0 moved, ``nets_rerouted`` 22; a first release attempt on the same database failed sign-off's electrical check alone (no port buffers on the six new inputs)
     - +29.5 (sign-off, SS)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0 (sign-off, six partitions)
     - 111,686
     - ``eco1-01.rst``
   * - release-1.2
     - ECO 1 on release 1.1's top from a fresh clone, ``make eco1-signoff`` and ``--release``: SIGNOFF PASS, 15 cells added, 1 removed, 0 moved, 26 nets rerouted, every own check on the ECO's database passing
     - +29.5 (sign-off, SS)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0 (sign-off, six partitions)
     - 111,686
     - ``release-1.2.rst``
   * - g1000-place-01
     - 1,000 MHz grade: trial synthesis (netlists equal to the release's) and placement, partition at 52.4% and top trial
     - +5.1 (partition), +2.2 (top)
     - 0
     - not run
     - not run
     - not run
     - 14,027 and 111,686
     - ``g1000-place-01.rst``
   * - g1000-ir-01
     - own top drop check at the grade's power: 2.070% on the released grid, 1.900% with twice the M7 straps (placed)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 111,686
     - ``g1000-ir-01.rst``
   * - g1000-part-01
     - grade partition from a fresh clone: SIGNOFF PASS (27 checks, ``--release`` 29)
     - +12.4 (sign-off, SS)
     - 0
     - +9.7 (FF, sign-off)
     - 0
     - 0 (sign-off)
     - 14,027
     - ``g1000-part-01.rst``
   * - g1000-top-01
     - first grade top: the capture session's hold repair buffered ``llr_ready``'s trunk
     - -161.0 (final, flow constraints)
     - -22,929.8
     - +1.1 (FF, flow)
     - 0
     - not run
     - 111,686
     - ``g1000-top-01.rst``
   * - g1000-top-02
     - grade top with ``llr_ready``'s hold at its loads and a Vt swap (38 cells): sign-off slack passes, routing and LVS fail on the swap's dropped patches
     - met (sign-off, every mode and corner)
     - 0
     - met (sign-off)
     - 0
     - about 18,000 routing markers
     - 111,686
     - ``g1000-top-02.rst``
   * - g1000-top-03
     - grade top on release 1.2's pins, built again from its floorplan: SIGNOFF PASS (29 checks), abstract equal to release 1.2's; flat timing fails by 2.1 ps on ``llr_ready``
     - +3.6 (sign-off, SS); -2.1 (flat)
     - 0 (sign-off); -8.5 (flat)
     - +7.1 (FF, sign-off)
     - 0
     - 0 (sign-off, six partitions)
     - 111,686
     - ``g1000-top-03.rst``
   * - g1000-top-04
     - grade top again from its routed database with ``llr_ready``'s wide enables split by location in the ECO: SIGNOFF PASS (29 checks), flat timing passes in every mode and corner (+12.4 setup, +6.0 hold), abstract equal to release 1.2's
     - +21.2 (sign-off, SS); +12.4 (flat)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0 (sign-off, six partitions)
     - 111,686
     - ``g1000-top-04.rst``
   * - eco2-rc-01
     - the flow's timing sessions against sign-off on the grade's top: the parasitics agree on every net; the port budgets' reference register differs with the order of reads (12.3 ps in the swap stage) and with the partitions' registers in flat timing's mean (5.3 ps)
     - +21.2 (sign-off's order); +8.9 (swap stage's order)
     - 0
     - not compared
     - 0
     - not run
     - 111,686
     - ``eco2-rc-01.rst``
   * - spare-route-01
     - routing the spare partition's tie nets on the released wiring: DRT-1231 in each of four rounds with the wiring loaded; every other net held for the session, 0 markers in 7.9 min
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers (sign-off found 36 shorts, run spare-part-01)
     - 14,027
     - ``spare-route-01.rst``
   * - spare-part-01
     - first spare partition (14 clusters on the plan's grid, tie nets routed around obstructions): sign-off fails frozen, routing and LVS
     - +45.3 (sign-off, SS)
     - 0
     - +3.9 (FF)
     - 0
     - 36 shorts at the spares
     - 14,027
     - ``spare-part-01.rst``
   * - spare-part-02
     - spare partition on stretches clear of M1 and M2 wiring, tie nets routed with the other nets held as special wires: SIGNOFF PASS (29 checks), 52.444% placed utilization with the spares, every other wire equal to release 1.1's
     - +45.3 (sign-off, SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 (sign-off)
     - 14,027
     - ``spare-part-02.rst``
   * - spare-top-01
     - first spare top (31 clusters, 322 cells, 1.48% of the top's cell area): sign-off fails routing and DRC on one M3 corner spacing between a tie net and a held wire, 28 checks pass
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 1 corner spacing (M3.S.6)
     - 111,686
     - ``spare-top-01.rst``
   * - eco2-01
     - first two sign-off runs of ECO 2: equivalence fails on the XOR read merge, then slews of 450 ps and 348 ps on ECO 2's nets and six corner spacings against held wires
     - met (sign-off, second run)
     - 0
     - met (sign-off, second run)
     - 0
     - 6 corner spacings (second run)
     - 111,686
     - ``eco2-01.rst``
   * - spare-part-03
     - spare partition rebuilt on release 1.1's rebuild, with the held routing's second round (54 close nets left to the router): SIGNOFF PASS (29 checks), 43,699 other wires equal to release 1.1's, 6 copied back, 1 kept
     - +45.3 (sign-off, SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0 (sign-off)
     - 14,027
     - ``spare-part-03.rst``
   * - spare-top-02
     - spare top on the spare partition of spare-part-03, with the held routing's second round (38 close nets): SIGNOFF PASS (30 checks, DRC over the six partitions), 18,420 other wires equal to release 1.2's, abstract equal to release 1.2's
     - +29.3 (sign-off, SS)
     - 0
     - +6.9 (FF)
     - 0
     - 0 (sign-off)
     - 111,686
     - ``spare-top-02.rst``
   * - eco2-02
     - ECO 2 with the buffered read merge (73 gates): electrical fails on keep's wire (496 ps slews at two buffers 20 and 40 um from its NOR2xp33), every other ended check passes
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - not judged (stopped before drc ended)
     - 111,686
     - ``eco2-02.rst``
   * - frozen-04
     - releases 1.1 and 1.2 rebuilt in a fresh clone on a new machine: 21 files equal in size to the releases' (SPEFs not compared), digests committed
     - as release 1.2
     - 0
     - as release 1.2
     - 0
     - not run
     - 111,686
     - ``release-2.1.rst``
   * - eco2-03
     - ECO 2 with load and keep through two inverters each (77 gates, 143 nets): ``--release`` SIGNOFF PASS (31 checks, frozen base_layers), flat timing passes (+33.0, +4.0), timing sessions within 0.05 ps of sign-off on every endpoint
     - +29.3 (sign-off, SS); +33.0 (flat)
     - 0
     - +7.0 (FF, sign-off); +4.0 (flat)
     - 0
     - 0 (sign-off)
     - 111,686
     - ``eco2-03.rst``
   * - frozen-05
     - release 1.1 rebuilt in a fresh clone on a new machine: 18 files equal to run frozen-04's digests, SPEFs included; releases 1.2 and 2.1 not rebuilt in the session
     - as release 1.1
     - 0
     - as release 1.1
     - 0
     - not run
     - 111,686
     - ``frozen-05.rst``
   * - eco3-01
     - ECO 3's first layout on release 2.1's top (51 gates, 16 flops, 124 nets, one new flop at the end of each of sixteen chains): sign-off fails electrical (one net, 402.7 ps of slew at SS), slack (-2.3 ps into ``ahb_hrdata[0]``) and clocks (65.4 ps of clock pin slew at TT); 27 checks pass, equiv, frozen, lvs, routing, crossings and drc (a run of its own) among them; the stage changed after it
     - -2.3 (sign-off, SS)
     - -2.3
     - +3.8 (FF, timing session)
     - 0
     - 0 (sign-off drc, 234 of 1,166 windows)
     - 111,686
     - ``eco3-01.rst``
   * - eco3-02
     - ECO 3's second layout on release 2.1's top, rebuilt on a new machine (49 gates, 16 flops, 115 nets, two new flops at the end of each of eight chains of partition 3): sign-off fails routing and drc on one M3 corner spacing between an ECO net and a held net; slack, electrical and clocks now pass, with 26 other checks; the routing stage gained a search for held nets close to the last round's wires after it
     - +2.6 (sign-off, SS)
     - 0
     - +6.6 (FF, sign-off)
     - 0
     - 1 (sign-off drc, the same M3 corner spacing, 234 of 1,166 windows)
     - 111,686
     - ``eco3-02.rst``
   * - eco3-03
     - ECO 3's third layout on release 2.1's top, the same rewiring as eco3-02 with three close-net passes after the routing rounds (92, 11 and 1 held nets freed): sign-off passes every check (``--record`` with drc and lock apart, then the ``--release`` run: SIGNOFF PASS, 31 checks); flat timing and every own check pass; a rebuild gives the same databases. Release 2.2
     - +2.6 (sign-off, SS)
     - 0
     - +6.6 (FF, sign-off)
     - 0
     - 0 (sign-off drc, 234 of 1,166 windows)
     - 111,686
     - ``eco3-03.rst``
