Runs
====

Every layout run that decided something has a row here, and a record beside this file where it
changed the design or the flow. Timing is at SS 0.63 V 100 C with 5% OCV and the specification's
uncertainties. Before the clock tree, clocks are ideal and hold is shown unrepaired. Overflow and
router DRC counts appear once a run reaches global and detailed routing. Rows of routed trial runs give
the flow's own final report, and rows marked SIGNOFF PASS the sign-off command's figures. Rows ECO T1 to
ECO R11 are rounds of the release 1.1 ECO on the routed 1.0 top, T on a trial patch and R on the
release patch. Their overflow is that of the incremental global route, which the detailed router cleared in
every round.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Cells placed
     - Record
   * - P1
     - tile
     - detailed placement
     - −60.0
     - −2,126.6
     - −8.7
     - 
     - 
     - 
     - 14,337
     - ``placement_trial.rst``
   * - P2
     - tile
     - detailed placement
     - −9.9
     - −65.5
     - −8.7
     - 
     - 
     - 
     - 14,171
     - ``placement_trial.rst``
   * - P3
     - tile
     - detailed placement
     - +41.5
     - 0
     - −8.7
     - 
     - 
     - 3,145
     - 18,347
     - ``placement_trial.rst``
   * - P3
     - top
     - detailed placement
     - +30.3
     - 0
     - −8.5
     - 
     - 
     - 
     - 6,548
     - ``placement_trial.rst``
   * - P4
     - top
     - detailed placement
     - +25.6
     - 0
     - −8.5
     - 
     - 
     - 
     - 
     - ``ir_floorplan.rst``
   * - R1
     - tile
     - GDS, sign-off
     - +0.25
     - 0
     - +6.0
     - 0
     - 0
     - 3,501
     - 21,199
     - ``tile_backend.rst``
   * - R2
     - tile
     - GDS, sign-off
     - +11.0
     - 0
     - +5.8
     - 0
     - 0
     - 3,464
     - 20,461
     - ``tile_backend.rst``
   * - F1
     - tile
     - GDS, SIGNOFF PASS
     - +16.0
     - 0
     - +5.7
     - 0
     - 0
     - 3,472
     - 20,912
     - ``final_signoff.rst``
   * - F1
     - top
     - GDS, SIGNOFF PASS
     - +34.1
     - 0
     - +9.4
     - 0
     - 0
     - 1,316
     - 10,556
     - ``final_signoff.rst``
   * - C1
     - tile
     - routed, commit 4b24f43
     - +7.9
     - 0
     - +10.4
     - 0
     - 0
     - 
     - 19,428
     - ``closure_signoff.rst``
   * - C1
     - top
     - routed, flat insertion 648.1 ps
     - +24.5
     - 0
     - +13.6
     - 0
     - 0
     - 
     - 11,114
     - ``closure_signoff.rst``
   * - C2
     - tile
     - routed, LVT clock buffers
     - +20.6
     - 0
     - +8.1
     - 0
     - 0
     - 
     - 19,143
     - ``closure_signoff.rst``
   * - C2
     - top
     - global route, stopped
     - 
     - 
     - 
     - 2 edges
     - 
     - 
     - 
     - ``closure_signoff.rst``
   * - C3
     - top
     - routed, channels as in C1
     - +49.0
     - 0
     - +8.4
     - 0
     - 0
     - 
     - 10,937
     - ``closure_signoff.rst``
   * - C4
     - top
     - routed, flat insertion 478.7 ps
     - +68.5
     - 0
     - +12.8
     - 0
     - 0
     - 
     - 10,878
     - ``closure_signoff.rst``
   * - C5
     - tile
     - routed, partial load 45.1%
     - +16.4
     - 0
     - +10.7
     - 0
     - 0
     - 
     - 18,918
     - ``closure_signoff.rst``
   * - C5
     - top
     - routed
     - +70.4
     - 0
     - +11.5
     - 0
     - 0
     - 
     - 11,017
     - ``closure_signoff.rst``
   * - F2
     - tile
     - GDS, SIGNOFF PASS
     - +15.5
     - 0
     - +10.0
     - 0
     - 0
     - 3,311
     - 19,011
     - ``closure_signoff.rst``
   * - F2
     - top
     - GDS, SIGNOFF PASS
     - +70.4
     - 0
     - +8.0
     - 0
     - 0
     - 1,392
     - 10,688
     - ``closure_signoff.rst``
   * - F3
     - tile
     - GDS, SIGNOFF PASS, release bars
     - +15.5
     - 0
     - +10.0
     - 0
     - 0
     - 3,311
     - 19,011
     - ``release_1_0.rst``
   * - F3
     - top
     - GDS, SIGNOFF PASS, release bars
     - +70.4
     - 0
     - +8.0
     - 0
     - 0
     - 1,392
     - 10,688
     - ``release_1_0.rst``
   * - ECO T1
     - top, trial patch
     - final, flow report
     - +32.7
     - 0
     - +11.4
     - 14
     - 0
     - 
     - 11,059
     - ``release_1_1.rst``
   * - ECO T3
     - top, trial patch
     - final, sign-off slack
     - +70.9
     - 0
     - +6.0
     - 0
     - 0
     - 
     - 
     - ``release_1_1.rst``
   * - ECO R1
     - top, 1.1 patch
     - final, scan shift and clock slew fail
     - −78.3
     - 
     - −312 at the clock stage
     - 144
     - 
     - 
     - 
     - ``release_1_1.rst``
   * - ECO R4
     - top, 1.1 patch
     - final, flow report
     - +61.0
     - 0
     - −2.7
     - 181
     - 0
     - 
     - 
     - ``release_1_1.rst``
   * - ECO R5
     - top, 1.1 patch
     - final, sign-off slack
     - +57.4
     - 0
     - +9.2
     - 11
     - 0
     - 
     - 
     - ``release_1_1.rst``
   * - ECO R7
     - top, 1.1 patch
     - final, sign-off clock slew fails
     - +62.3
     - 0
     - +3.5
     - 1
     - 0
     - 
     - 
     - ``release_1_1.rst``
   * - ECO R9
     - top, 1.1 patch
     - final, sign-off port skew fails
     - +49.4
     - 0
     - +9.2
     - 9
     - 0
     - 
     - 
     - ``release_1_1.rst``
   * - ECO R11
     - top, 1.1 patch
     - final, sign-off slack and clocks pass
     - +66.7
     - 0
     - +9.1
     - 2
     - 0
     - 1,481
     - 11,612
     - ``release_1_1.rst``
   * - F4
     - tile
     - GDS, SIGNOFF PASS
     - +15.5
     - 0
     - +10.0
     - 0
     - 0
     - 3,311
     - 19,011
     - ``release_1_1.rst``
   * - F4
     - top 1.0
     - GDS, SIGNOFF PASS
     - +70.4
     - 0
     - +8.0
     - 0
     - 0
     - 1,392
     - 10,688
     - ``release_1_1.rst``
   * - F4
     - top 1.1
     - GDS, SIGNOFF PASS
     - +66.7
     - 0
     - +9.1
     - 2
     - 0
     - 1,481
     - 11,612
     - ``release_1_1.rst``
