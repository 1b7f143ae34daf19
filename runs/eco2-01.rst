Run eco2-01: the first sign-off runs of ECO 2
=============================================

ECO 2 (``flow/eco2/rewire.tcl``) on the spare top of run spare-top-01,
built with ``make eco2`` and signed off with ``make eco2-signoff``
(``SIGNOFF_CORES=5``, own checks at 4 threads) in the release clone, twice:
at commit f77d13c and at commit fa068bf. That clone's build was lost with
its machine before its reports were copied; the figures below are those
read from its reports during the runs. Both runs failed sign-off, and
each failure changed the gate plan or the held routing.

First run, commit f77d13c
-------------------------

The read merge put SCRATCH onto ``ahb_hrdata[7:0]`` with an XOR of the
released read data and the new term, one spare XOR2 a bit.

- ``equiv`` failed on ``ahb_hrdata[7:0]``. The XOR equals the RTL's OR
  only where the released read data is 0 whenever SCRATCH is selected,
  which holds in every register state that the block reaches, but not in
  every state that the solver may start from.
- ``electrical`` read 450 ps slews on the AO22 inputs (``B1``) that the
  load and keep terms drove: each term reached its eight loads on one
  spare gate's output across the spine's west end.
- ``frozen`` passed its items (no cell added, moved or removed; ports,
  pins, pin order, outline, base layers).

Commit fa068bf makes the merge an OR as the RTL has it: a NAND of the
inverted read data and NAND(flag, scratch), and gives load, keep and the
flag two buffers each, with the load and keep gates beside the taps: 65
gates, 129 nets with new pins.

Second run, commit fa068bf
--------------------------

- ``equiv``, ``slack`` in every mode and corner, ``lvs``, ``bench``,
  ``gatesim`` and ``frozen`` (5 of 5 items) passed.
- ``electrical`` read 348 ps slews on the wires from each read merge's
  inner NAND to the read data's buffer at the west edge.
- ``routing`` and ``drc`` read six corner spacings on M2 and M3 between
  rewired nets and held released wires, as in run spare-top-01.

Commit 17f7c99 puts a buffer after each inner NAND (73 gates, 139 nets
with new pins, and the ``nets_rerouted`` bound of ``signoff/eco2.toml``
at 160 with its derivation), and gives the held routing its second round
for held nets within 0.1 um of a new wire, which the ECO's routing shares
with the spare stage. Run eco2-02 is ECO 2 built that way.

Not kept
--------

The reports, databases and logs of both runs were lost with the machine.
The own checks of those runs are not quoted here.
