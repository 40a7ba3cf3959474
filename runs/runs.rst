Runs
====

Every layout run that decided something has a row here, and a record beside this file where it
changed the design or the flow. Timing is at SS 0.63 V 100 C with 5% OCV and the specification's
uncertainties. Before the clock tree, clocks are ideal and hold is shown unrepaired. Overflow and
router DRC counts appear once a run reaches global and detailed routing.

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
