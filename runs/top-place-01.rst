top-place-01: top placement
===========================

``make top-place`` with the six partitions as placed abstracts (LEF and
SS/FF timing views from part-place-01), in two rows of three with 10.8 um
channels, a 23.2 um spine and a 6.5 um port strip.

::

    die 522.288 x 203.580 um
    core 517.968 x 199.260 um, 103210.3 um2
    cells 1959.6 um2, taps 35.5 um2, macros 84164.2 um2
    cells 12141  lvt 3927  rvt 8214  slvt 0  scan 2712  plain flops 6  buffers 1051

    mode     WNS (ps)  TNS (ps)
    func      +34.6       0
    capture   -20.0     -20.0
    shift    +198.9       0

    slack levels  startpoint -> endpoint
    34.6     10  llr_ready -> u_port_out.frames[7]$_SDFFE_PN0P_/D
    66.2      9  u_reset_sync_core.stable$_DFF_PN0_/QN -> llr_valid

The spine register reaches the far partition's input pin
(``u_part3/in_data[101]``) at 407 ps, with 594 ps to spare, so the
265 um hop of the plan is not critical. The capture miss is
``rst_core_n`` to ``llr_valid`` through the test-mode reset bypass. The
flow repairs func only, so it never sees this path. Moving the reset pin
beside the port strip made it worse (-102 ps), and it was put back.

Open: the partition views used here predate its clock tree, so they show
no insertion delay; long routes reach some partition input pins with
slews up to 1.27 ns, which the partition's Liberty does not limit; the
second timing-driven placement round aborts in OpenSTA's required-time
search and runs once. Hold repair, the top's scan chains and IR drop are
not run.
