Implementation runs
===================

Every run is the flow of this repository at the stated commit or working state, at SS with the functional constraints, scan flops, clock gates, 5% OCV and 3% setup uncertainty, with ideal clocks.
Slack is in ps; area is standard-cell area in um2 from the placer.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-d8
     - synthesis, depth 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,061 (92,108 cells)
     - ``synthesis.rst``
   * - synth-d4, synth-d16
     - synthesis, depth 4 and 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,457 (81,073 cells); 14,576 (124,180 cells)
     - ``synthesis.rst``
   * - place-1
     - timing-driven global placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place_scan_enable.rst``
   * - place-2
     - detailed placement, failed (DPL-0017)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place_fences.rst``
   * - place-3
     - detailed placement
     - -707
     - -1,207,362
     - not run
     - not run
     - not run
     - 13,606
     - ``place_timing.rst``
   * - place-4
     - detailed placement
     - -383
     - -126,428
     - not run
     - not run
     - not run
     - 13,606
     - ``place_timing.rst``
   * - place-5
     - detailed placement with setup repair, depth 4
     - 0
     - 0
     - not run
     - not run
     - not run
     - 20,672 (design area with macros)
     - ``place_timing.rst``
