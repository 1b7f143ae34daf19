top-route-07: RTL fixes, one strip buffer again, input hold margins per mode
===========================================================================

``make top-final`` (THREADS=8) from synthesis, on the RTL with the two
fixes that the new own checks called for (``check-format-error``,
``check-commit-reset``), started at commit a6f7c71 and taken to c192fc9
before its ECO stage (only ECO scripts changed in between). The flow's own
final report decided the run, and sign-off was not run on it.

What it showed
--------------

- Slews: the repair on the global routes (25% margin, no net over 150 um
  unbuffered) inserted 442 buffers on 381 nets, and the final stage's
  extraction reads no slew or capacitance over its limit (26 pins in
  top-route-05, 6 in top-route-06).
- The strip, back to one buffer among its leaves, still came 49.4 ps after
  the core mean at SS on the extracted route (16 ps before it on the tree
  stage's estimates). Its feed ran 204 um, down the partition's west edge
  and back along the strip, where the tree stage had estimated 91 um
  straight down. The port skew would have failed as in top-route-06.
- The shift session's hold margin on each group's functional inputs put
  hold buffers on ``llr_ready``, which that session times in shift only
  (818 hold buffers, 7.23% of the cell area). In func they cost 271 ps of
  setup at SS::

      extracted
        SS  setup  -270.8  TNS  -45508.0  hold    29.9  THS       0.0
        FF  setup    60.8  TNS       0.0  hold    -1.0  THS      -1.0

      Startpoint: llr_ready (input port clocked by clk_core)
      Endpoint: llr_data[50]$_DFFE_PP_
           hold10773/Y, hold10759/Y, hold10774/Y ... hold10762/Y (BUFx2)
                                  -270.8   slack (VIOLATED)

Changes for the next run
------------------------

The strip's feed buffer moves to the spine above the nearer edge of the
partition over the strip, so that the tree stage's estimate follows the
route, and both strip buffers become BUFx24. ``llr_ready`` keeps the
common hold margin in the shift session. Top-route-08 starts from this
run's scan database.
