top-ir-01: straps at the partitions' centres against the solver's lumped current
================================================================================

Sign-off's drop check on the top reads 3.63% (VDD) and 3.67% (VSS) at the
workload, at the node of one partition each, while the top's own cells
read at most 1.40% and 1.25% in the same run. The solver takes each
partition's current at the centre of its M6 pin shapes, which all lie on
the partition's middle column (x = 84.888 um for ``u_part0`` and
``u_part3``). The nearest M7 straps of the top's grid cross the partition
every 10.24 um for each net, so a partition's current first runs along
its M6 pins to the next crossing. The drop of each partition's node
follows that distance: ``u_part3`` lies 4.9 um from a VDD strap and reads
25.4 mV on VDD, but 0.2 um from a VSS strap and reads 14.0 mV on VSS.

We tried whether the grid could give that lumped current a direct path.
A copy of the final database of release 1.0 (equal to top-route-09) got
one VDD and one VSS M7 strap of 0.544 um over each partition, 0.6 um
either side of its middle column, each with a V6 cut array onto every
one of the partition's 15 M6 pins of its net and a V7 array onto every
M8 strap of its net that it crosses. Only sign-off's IR group was run on
it (``--only ir``). The straps were placed by a short odb script in a
scratch folder, which is not part of the flow, and were not checked for
DRC; over ``u_part2`` and ``u_part5`` the new VSS strap overlaps a VDD
strap, which the solver, taking one net at a time, does not see.

.. list-table:: Drop at each partition's node (mV)
   :header-rows: 1

   * - partition
     - VDD before
     - VDD with the straps
     - VSS before
     - VSS with the straps
   * - ``u_part0``
     - 24.8
     - 15.3
     - 12.4
     - 11.7
   * - ``u_part1``
     - 21.5
     - 11.7
     - 16.2
     - 8.6
   * - ``u_part2``
     - 16.7
     - 13.3
     - 23.9
     - 14.4
   * - ``u_part3``
     - 25.4
     - 15.8
     - 14.0
     - 13.6
   * - ``u_part4``
     - 17.9
     - 8.2
     - 20.3
     - 12.5
   * - ``u_part5``
     - 15.7
     - 12.5
     - 25.7
     - 16.2

::

    OPEN  ir           0 of 2 items passed, 417 s
            fail drop/VDD: 2.2539 % (at most 2), 15.8 mV at u_part3 (84.888, 170.823)
            fail drop/VSS: 2.3183 % (at most 2), 16.2 mV at u_part5 (437.4, 171.207)

The straps remove most of the run along the M6 pins, but the worst nodes
still read 2.25% and 2.32%. What remains follows the node's distance to
the nearest bump of its net: ``u_part1``, 17 um from a VSS bump, reads
8.6 mV, and ``u_part5``, about 31 um from one, reads 16.2 mV. Meeting
2.0% in this model would take bumps placed over each partition's middle
column as well, which is a floorplan built around the solver's point
current rather than the partition's spread one. The flow was not
changed, the IR row stays in ``signoff/pending`` with its ``tool:``
reason, and ``make check-ir-top`` judges the top's drop in its place.
