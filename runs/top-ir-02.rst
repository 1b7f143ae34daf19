top-ir-02: the partition's supply pins in pieces, on release 1.0's layout
========================================================================

Release 1.0 stayed open on the top's functional drop, 3.63% (VDD) and
3.67% (VSS) in sign-off's solver against 2.0%. The solver takes a hardened
block's current at the centre of each of its supply pin shapes, and the
partition's abstract drew each supply pin as one M6 bar across the whole
partition, so each partition's current entered at the 15 points of its
middle column. In the layout the partition's M5 straps feed every M6
strap through a V5 array every 2.7 um. The cause sat in our abstract, so
we cut each M6 pin rectangle into one piece for each V5 landing on it
(``flow/scripts/pin_pieces.tcl``), with the cuts halfway between
neighbouring landings. The pieces are separate shapes of the same port
and their union is the old pin.

We tried this before rebuilding the top. The partition's views stage
wrote the cut abstract (968 pieces on VDD, 974 on VSS, from 15 rectangles
each). Release 1.0's final DEF of the top was read twice in a scratch
folder, once on the uncut abstract as a control and once on the cut one,
and sign-off's IR group alone (``--only ir``) ran on each with the
release's bench activity.

.. list-table:: Sign-off's ``ir`` on release 1.0's layout
   :header-rows: 1

   * - abstract
     - VDD
     - VSS
   * - uncut (control)
     - 3.630%, 25.4 mV at ``u_part3``
     - 3.674%, 25.7 mV at ``u_part5``
   * - cut at the V5 landings
     - 0.559%, 3.91 mV at a top cell (234.2, 3.0)
     - 0.475%, 3.33 mV at a top cell (97.3, 124.7)

::

    PASS  ir           2 of 2 items passed, 522 s

The control reproduces release 1.0's figures exactly, so the change in
reading comes from the pins alone. With the pieces, every partition's
node reads 1.9 to 2.7 mV, and the worst node of the whole die is one of
the top's own cells.

The same cut abstract under the top's floorplan stage showed a side
effect in the grid. pdngen fits each V6 array into one pin shape, and
where a cut between two pieces runs under an M7 strap, the array lost
columns: 608 of the 2,942 arrays over the partitions came out 4 x 4 to
4 x 6 cuts instead of 4 x 7, and 78,296 cuts in all instead of 82,376.
The top's grid script now puts the full array back at each such
crossing, since the M6 strap under it is whole in the partition's
layout. With that, the floorplan has 2,942 arrays and 82,376 cuts, as
release 1.0 has.

The scratch databases were made from the DEF and not routed again, so
DRC, LVS and timing were not run on them. The top is built again on the
cut abstract in release 1.1, which judges all of that.
