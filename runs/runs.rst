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
