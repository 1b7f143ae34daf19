Run spare-route-01: routing the spare partition's tie nets on the released wiring
==================================================================================

The spare stage places 14 clusters (140 cells) on filler sites of release
1.1's routed partition and then has to route only their 14 tie nets. We
first routed them the way ECO 1 routed its nets on the top: the whole
routed database in the detailed router, three passes. That did not work
on the partition, and this record gives the attempts that led to the
stage's held routing (``flow/spare/route.tcl``). Every attempt ran in a
scratch build at commit 9e61fcb or its working tree, with 8 threads, on
the same insertion (``5_1_patch.odb``).

What failed
-----------

With the released wiring loaded, the router stopped in its first pass,
2.5 minutes in, with DRT-1231 on a pin far from any spare cell (12 um from
the nearest cluster)::

    [ERROR DRT-1231] Pin u_reorder_buffer.entry\[58\]\[6\]$_DFFE_PP_/SE does not have access point

The error ends the session, so it cannot be caught. Unrouting that pin's
net and routing again, as the tool notes suggest, moved the stop to
another scan pin in each of four rounds (``branch_sum[12].beta1[11]/SI``,
``branch_sum[12].beta1[8]/SI``, ``branch_magnitudes[104]/SI``), with no
sign of an end. The router rips up and reroutes released nets where its
first pass reads markers of its own in the released wiring (ECO 1's route
stage notes 276 of them on release 1.0's top), and some of those nets
have a pin whose access the router cannot find once the wire is there.
Pin access itself found no pin without an access point
(``#stdCellPinNoAp = 0``).

So the router must not see the other nets as nets. We held them: every
net other than the tie nets has its wire detached and its cell pins
disconnected for the session, and its shapes are entered as obstructions,
so the tie nets are routed around them. After routing, each held net gets
its own wire and pins back unchanged, and the keep stage then compares
every net with the release.

.. list-table::
   :header-rows: 1

   * - attempt
     - held nets
     - passes
     - time
     - markers left on tie nets
   * - ECO 1's way, released wiring loaded
     - none
     - stopped in pass 1
     - 2.5 min a round
     - DRT-1231 in each of 4 rounds
   * - every other net held
     - 43,715
     - 64
     - 29 min
     - 4 (2 shorts with held M2 wires, 2 end-of-line)
   * - nets with a shape over a cluster left to the router
     - 40,780 (2,935 left)
     - stopped in pass 3
     - 8 min
     - DRT-1231 on a released scan net
   * - every other net held, 12 passes, held nets at a marker left to the
       router in a second round
     - 43,715, then 43,709
     - 12 + 12
     - 7.9 min
     - 0

The last was the stage's first form. In its first round 12 markers remained, all against
held wires at the spares' pins, and six held nets owned those wires
(``backward_magnitudes[32]``, ``net1182``, ``_24686_``, ``net1139``,
``_21704_``, ``net1237``). The second round left those six to the router
with their wires, and ended with no marker and no antenna violation. The
keep stage writes the start's wire back on any of the six that the router
moved, unless it lies within 2 um of a tie net.

Sign-off of that partition (run ``spare-part-01``, commit 405b63e) then
failed ``routing`` and ``lvs``: 36 shorts, 46 between tie nets and held
wires at the spares' pins and 52 between the spare flops' own M2 and V1
shapes and held wires that ran over the fillers. The router had left no
marker, so it had not held the tie nets clear of the obstructions there,
and an obstruction under a placed cell is no marker at all. The stage now
makes each held net a special net for the session, with its nearby shapes
as special wires. The router keeps clear of those as it does of the
supply rails, reports a held wire that crosses a spare cell, and never
reroutes it. Its cell pins are still disconnected, since with them on a
special net the router crashed writing access points at the end.

.. list-table::
   :header-rows: 1

   * - attempt
     - held shapes
     - rounds
     - time
     - markers left
   * - obstructions
     - 1,039,394
     - 2 (6 nets left to the router)
     - 7.9 min
     - 0, but 36 shorts at sign-off
   * - special wires
     - 489,288
     - 2 (5 nets left to the router)
     - 5.4 min
     - 0

On the top, the first held round stopped at once with ODB-0372, since the
top's clock nets are ``dont_touch`` and their pins cannot be disconnected.
The session clears the flag on each held net and sets it back afterwards.

Notes
-----

- Held shapes are drawn only in a 10 um bin that a routed net's pin box,
  grown by 5 um, reaches. On the partition that still covers most of the
  die, and the session with obstructions peaked at about 22 GB. A second
  routing session beside it was killed for memory once, so the spare
  stages run one at a time.
- The sessions read the flow scripts line by line as they run, so a
  script edited during a run can end the run with a Tcl error. One round
  was lost that way and run again.
- What the router does near a held shape is judged on obstructions, not on
  the merged wires, so sign-off's DRC on the final GDS is the check that
  counts.
