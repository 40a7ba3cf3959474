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
Rows D1 to D22 are the release 1.2 development rounds of the top, each a rebuild from synthesis on the
folded sources with the change that its record names. Their figures are the flow's own final report
(or, where a round stopped at global route, the clock stage's), and their cells are counted without
taps, endcaps, fill and macros. These rounds kept no cell area figure. Runs F5 and F7 are whole
``make signoff`` runs of release 1.2, F7 the release run.
Rows L1 to L10 are the release 1.3 rounds of the tile from the clock tree to GDS on a saved placement,
rows M1 to M4 those of the top, and rows I1 and I3 integration builds of both levels from clean clones
(``release_1_3.rst``). Their figures are the flow's own final report, with the spare cells among the
cells, except where a row names the sign-off. Their overflow, router DRC and area were not kept, and a
blank cell means the figure was not recorded. Run F8 is the release 1.3 run.
Rows E1 and E2 are rounds of the release 1.4 metal-only ECO on F8's routed top, and F9 is the release
1.4 run (``release_1_4.rst``). Their figures are the sign-off command's for the ECO top, and their
overflow is left blank, because only the changed nets are routed again. F9a is a second
``make signoff`` of release 1.4 on a clean clone of its final commit, F10 the first run of release
1.4.1's cases and F11 the release 1.4.1 run (``release_1_4_1.rst``), whose layouts equal F9a's byte for
byte. F12 is a ``make signoff`` of release 1.4.2's folded sources and constraints, and F13 the release
1.4.2 run (``release_1_4_2.rst``), whose layouts equal F11's byte for byte.
Runs F14 and F15 and rounds G1 to G6 are the 1.2 GHz grade of release 1.5 (``release_1_5.rst``), at 833
ps. F14 is the first trial, the 833 ps constraints alone, with ``make signoff`` on its layouts. G1 to G6
are builds of both levels from synthesis, each with the change that the record names, and their figures
are the flow's own final reports. F15 is the release run, and F16 the same call on commit 12177d0, whose
layouts and figures equal F15's.
Rounds H1a to H1e and runs F17 and F18 are release 1.5.1 (``release_1_5_1.rst``). Round H1 is the tile
of release 1.5.1's flow with release 1.5's port budgets, and H1a to H1e its top with the successive steps
of the routing rule for coupled nets; their figures are the flow's own final reports, hold at FF, with
the crosstalk bound in the stage column. F17 stopped after the tile's sign-off, and F18 is the release
run.
Runs F19 to F22 and rounds J1 to J7 are release 1.5.2 (``release_1_5_2.rst``). F19 is release 1.5.1
built again, equal to F18. F20 stopped at the top's global route, and J1 to J7 are trials on its top
from the floorplan, judged at global route; their rows give the overflow after the first route, or
before and after the repairs, and the synthesized cell count where it changed. F21 and F22 are whole
``make signoff`` runs of commits acc7266 and f716f6e with equal layouts, F22 the release run. Their
tile rows would repeat F18's and are left out.
Run K1 is a bench run, not a layout run, and has no row: the rate of even blocks across ingress halves
at 833 ps (record Rate of even blocks across ingress halves at 833 ps, run K1).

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
   * - D1
     - top
     - global route, stopped
     - +31.4
     - 0
     - +5.8
     - 1
     - —
     - —
     - —
     - ``release_1_2.rst``
   * - D2
     - top
     - final
     - +55.3
     - 0
     - +7.5
     - 0
     - 0
     - —
     - 7,427
     - ``release_1_2.rst``
   * - D3
     - top
     - final
     - +72.6
     - 0
     - +12.8
     - 0
     - 0
     - —
     - 7,156
     - ``release_1_2.rst``
   * - D4
     - top
     - final
     - +99.1
     - 0
     - +9.0
     - 0
     - 0
     - —
     - 6,911
     - ``release_1_2.rst``
   * - D5
     - top
     - global route, stopped
     - +35.7
     - 0
     - +9.3
     - 373
     - —
     - —
     - —
     - ``release_1_2.rst``
   * - D6
     - top
     - global route, stopped
     - −52.1
     - —
     - +5.0
     - 13
     - —
     - —
     - —
     - ``release_1_2.rst``
   * - D7
     - top
     - final
     - +40.7
     - 0
     - +11.2
     - 0
     - 0
     - —
     - 7,542
     - ``release_1_2.rst``
   * - D8
     - top
     - final
     - +29.6
     - 0
     - +10.5
     - 0
     - 0
     - —
     - 7,864
     - ``release_1_2.rst``
   * - D9
     - top
     - final
     - +14.7
     - 0
     - +13.4
     - 0
     - 0
     - —
     - 9,626
     - ``release_1_2.rst``
   * - D10
     - top
     - global route, stopped
     - −73.9
     - —
     - +5.5
     - 1
     - —
     - —
     - —
     - ``release_1_2.rst``
   * - D11
     - top
     - final
     - +64.9
     - 0
     - +12.4
     - 0
     - 0
     - —
     - 6,953
     - ``release_1_2.rst``
   * - D12
     - top
     - final
     - +67.2
     - 0
     - +11.6
     - 0
     - 0
     - —
     - 7,859
     - ``release_1_2.rst``
   * - D13
     - top
     - global route, stopped
     - +18.7
     - 0
     - +6.1
     - 1
     - —
     - —
     - —
     - ``release_1_2.rst``
   * - D14
     - top
     - global route, stopped
     - +40.7
     - 0
     - +5.3
     - 1
     - —
     - —
     - —
     - ``release_1_2.rst``
   * - D15
     - top
     - final
     - +39.6
     - 0
     - +10.9
     - 0
     - 0
     - —
     - 7,998
     - ``release_1_2.rst``
   * - D16
     - top
     - final
     - +64.9
     - 0
     - +8.4
     - 0
     - 0
     - —
     - 7,860
     - ``release_1_2.rst``
   * - D17
     - top
     - final
     - +33.5
     - 0
     - +6.6
     - 0
     - 0
     - —
     - 7,735
     - ``release_1_2.rst``
   * - D18
     - top
     - final
     - +41.7
     - 0
     - +12.9
     - 0
     - 0
     - —
     - 7,565
     - ``release_1_2.rst``
   * - D19
     - top
     - final
     - +14.5
     - 0
     - +9.4
     - 0
     - 0
     - —
     - 8,692
     - ``release_1_2.rst``
   * - D20
     - top
     - final
     - +72.2
     - 0
     - +13.8
     - 0
     - 0
     - —
     - 7,567
     - ``release_1_2.rst``
   * - D21
     - top
     - final
     - +93.1
     - 0
     - +14.1
     - 0
     - 0
     - —
     - 7,718
     - ``release_1_2.rst``
   * - D22
     - top
     - final
     - +63.8
     - 0
     - +14.1
     - 0
     - 0
     - —
     - 7,571
     - ``release_1_2.rst``
   * - F5
     - tile
     - GDS, SIGNOFF PASS
     - +22.0
     - 0
     - +7.0
     - 0
     - 0
     - 3,327
     - 19,000
     - ``release_1_2.rst``
   * - F5
     - top
     - GDS, SIGNOFF PASS
     - +33.3
     - 0
     - +11.1
     - 0
     - 0
     - 1,173
     - 7,565
     - ``release_1_2.rst``
   * - F7
     - tile
     - GDS, SIGNOFF PASS
     - +26.3
     - 0
     - +6.2
     - 0
     - 0
     - 3,363
     - 19,404
     - ``release_1_2.rst``
   * - F7
     - top
     - GDS, SIGNOFF PASS
     - +63.3
     - 0
     - +13.6
     - 0
     - 0
     - 1,186
     - 7,571
     - ``release_1_2.rst``
   * - L1
     - tile
     - GDS
     - +9.8
     - 0
     - +11.2
     - 
     - 
     - 
     - 19,191
     - ``release_1_3.rst``
   * - L2
     - tile
     - GDS
     - +8.0
     - 0
     - +10.5
     - 
     - 
     - 
     - 19,213
     - ``release_1_3.rst``
   * - L3
     - tile
     - GDS
     - +26.9
     - 0
     - +5.2
     - 
     - 
     - 
     - 19,016
     - ``release_1_3.rst``
   * - L4
     - tile
     - GDS
     - +8.1
     - 0
     - +6.2
     - 
     - 
     - 
     - 19,182
     - ``release_1_3.rst``
   * - L5
     - tile
     - GDS
     - +24.4
     - 0
     - +9.9
     - 
     - 
     - 
     - 19,134
     - ``release_1_3.rst``
   * - L6
     - tile
     - GDS, sign-off slack and electrical
     - +32.2
     - 0
     - +3.3
     - 
     - 
     - 
     - 19,007
     - ``release_1_3.rst``
   * - L7
     - tile
     - GDS
     - +14.4
     - 0
     - +8.0
     - 
     - 
     - 
     - 19,019
     - ``release_1_3.rst``
   * - L8
     - tile
     - GDS
     - +34.7
     - 0
     - +4.9
     - 
     - 
     - 
     - 19,063
     - ``release_1_3.rst``
   * - L9
     - tile
     - GDS, whole tile sign-off
     - +46.3
     - 0
     - +7.1
     - 
     - 0
     - 
     - 19,104
     - ``release_1_3.rst``
   * - L10
     - tile
     - GDS
     - +16.6
     - 0
     - +8.1
     - 
     - 
     - 
     - 18,866
     - ``release_1_3.rst``
   * - M1
     - top
     - GDS
     - +61.6
     - 0
     - +11.2
     - 
     - 0
     - 
     - 7,211
     - ``release_1_3.rst``
   * - M2
     - top
     - GDS
     - 
     - 
     - +6.7
     - 
     - 
     - 
     - 7,186
     - ``release_1_3.rst``
   * - M3
     - top
     - GDS
     - 
     - 
     - 
     - 
     - 
     - 
     - 6,873
     - ``release_1_3.rst``
   * - M4
     - top
     - GDS, sign-off slack, electrical, clocks and DRC
     - +53.4
     - 0
     - +6.6
     - 
     - 0
     - 
     - 6,883
     - ``release_1_3.rst``
   * - I1
     - tile
     - GDS
     - +21.9
     - 0
     - +8.3
     - 
     - 
     - 
     - 18,975
     - ``release_1_3.rst``
   * - I1
     - top
     - GDS, flat check
     - +31.7
     - 0
     - −2.4
     - 
     - 
     - 
     - 7,132
     - ``release_1_3.rst``
   * - I3
     - tile
     - GDS, sign-off slack, electrical and clocks
     - +42.6
     - 0
     - +5.4
     - 
     - 
     - 
     - 18,745
     - ``release_1_3.rst``
   * - I3
     - top
     - GDS, sign-off slack, electrical and clocks
     - +79.2
     - 0
     - +3.2
     - 
     - 
     - 
     - 6,925
     - ``release_1_3.rst``
   * - F8
     - tile
     - GDS, SIGNOFF PASS
     - +42.6
     - 0
     - +5.4
     - 0
     - 0
     - 3,318
     - 18,745
     - ``release_1_3.rst``
   * - F8
     - top
     - GDS, SIGNOFF PASS
     - +79.2
     - 0
     - +3.2
     - 0
     - 0
     - 1,145
     - 6,925
     - ``release_1_3.rst``
   * - E1
     - ECO top
     - ECO GDS, frozen, equiv and rtl pass, bench core-reset case fails
     - 
     - 
     - 
     - 
     - 
     - 
     - 6,925
     - ``release_1_4.rst``
   * - E2
     - ECO top
     - ECO GDS, frozen, equiv, rtl and crossings pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 6,925
     - ``release_1_4.rst``
   * - F9
     - tile
     - GDS, SIGNOFF PASS
     - +42.6
     - 0
     - +5.4
     - 
     - 0
     - 3,318
     - 18,745
     - ``release_1_4.rst``
   * - F9
     - ECO top
     - ECO GDS, SIGNOFF PASS (second pass on 98d859d; the first, on 5336c9e, failed the ownership expectation)
     - +78.1
     - 0
     - +4.2
     - 
     - 0
     - 1,145
     - 6,925
     - ``release_1_4.rst``
   * - F9a
     - tile
     - GDS, SIGNOFF PASS
     - +42.6
     - 0
     - +5.4
     - 
     - 0
     - 3,318
     - 18,745
     - ``release_1_4_1.rst``
   * - F9a
     - ECO top
     - ECO GDS, SIGNOFF PASS (commit 10ddbcb, 27 min)
     - +78.1
     - 0
     - +4.2
     - 
     - 0
     - 1,145
     - 6,925
     - ``release_1_4_1.rst``
   * - F10
     - tile
     - GDS, SIGNOFF PASS
     - +42.6
     - 0
     - +5.4
     - 
     - 0
     - 3,318
     - 18,745
     - ``release_1_4_1.rst``
   * - F10
     - ECO top
     - ECO GDS, SIGNOFF PASS (commit 1138671, 29 min 32 s, the EGR_FULL cases in the bench)
     - +78.1
     - 0
     - +4.2
     - 
     - 0
     - 1,145
     - 6,925
     - ``release_1_4_1.rst``
   * - F11
     - tile
     - GDS, SIGNOFF PASS
     - +42.6
     - 0
     - +5.4
     - 
     - 0
     - 3,318
     - 18,745
     - ``release_1_4_1.rst``
   * - F11
     - ECO top
     - ECO GDS, SIGNOFF PASS (commit 4ca807e, 29 min 31 s, the monitor's rules and the set-edge clears)
     - +78.1
     - 0
     - +4.2
     - 
     - 0
     - 1,145
     - 6,925
     - ``release_1_4_1.rst``
   * - F12
     - tile
     - GDS, SIGNOFF PASS
     - +42.6
     - 0
     - +5.4
     - 
     - 0
     - 3,318
     - 18,745
     - ``release_1_4_2.rst``
   * - F12
     - ECO top
     - ECO GDS, SIGNOFF PASS (commit 5017ee2, 31 min 7 s, the folded sources and the constraints written from the periods)
     - +78.1
     - 0
     - +4.2
     - 
     - 0
     - 1,145
     - 6,925
     - ``release_1_4_2.rst``
   * - F13
     - tile
     - GDS, SIGNOFF PASS
     - +42.6
     - 0
     - +5.4
     - 
     - 0
     - 3,318
     - 18,745
     - ``release_1_4_2.rst``
   * - F13
     - ECO top
     - ECO GDS, SIGNOFF PASS (commit 45a3323, 29 min 55 s, the bench following the periods and the power ratios at SS)
     - +78.1
     - 0
     - +4.2
     - 
     - 0
     - 1,145
     - 6,925
     - ``release_1_4_2.rst``
   * - F14
     - tile
     - GDS, SIGNOFF PASS
     - +13.2
     - 0
     - +6.9
     - 
     - 0
     - 3,330
     - 19,126
     - ``release_1_5.rst``
   * - F14
     - top
     - GDS, SIGNOFF PASS (commit 2a60158 on 783c3b1's layouts, 28 min 44 s, the 833 ps constraints alone)
     - +43.4
     - 0
     - +3.2
     - 
     - 0
     - 1,125
     - 7,038
     - ``release_1_5.rst``
   * - G1
     - tile
     - final (new tile port budgets)
     - +4.7
     - 0
     - +7.2
     - 
     - 0
     - 
     - 
     - ``release_1_5.rst``
   * - G1
     - top
     - final
     - +39.7
     - 0
     - −0.2
     - 
     - 0
     - 
     - 
     - ``release_1_5.rst``
   * - G2
     - tile
     - final (pin files, top spare corner rule)
     - −25.6
     - −673
     - +7.4
     - 
     - 0
     - 
     - 
     - ``release_1_5.rst``
   * - G2
     - top
     - final
     - +54.8
     - 0
     - +7.9
     - 0
     - 0
     - 
     - 
     - ``release_1_5.rst``
   * - G3
     - tile
     - final (G1 and G2, fix stage at the top)
     - +11.1
     - 0
     - +6.6
     - 
     - 0
     - 
     - 
     - ``release_1_5.rst``
   * - G3
     - top
     - final
     - +34.3
     - 0
     - +7.7
     - 0
     - 0
     - 
     - 
     - ``release_1_5.rst``
   * - G4
     - tile
     - final (tile spares for 30 um)
     - +16.5
     - 0
     - −1.4
     - 
     - 0
     - 
     - 
     - ``release_1_5.rst``
   * - G4
     - top
     - final
     - +34.7
     - 0
     - +7.0
     - 0
     - 0
     - 
     - 
     - ``release_1_5.rst``
   * - F15
     - tile
     - GDS, SIGNOFF PASS (G5 and G6: tile clock delay buffers at the top, fix stage in the tile)
     - +30.0
     - 0
     - +4.8
     - 
     - 0
     - 3,322
     - 18,966
     - ``release_1_5.rst``
   * - F15
     - top
     - GDS, SIGNOFF PASS (commit b225189, 35 min 57 s, clean clone, release run)
     - +38.7
     - 0
     - +0.6
     - 0
     - 0
     - 1,167
     - 7,267
     - ``release_1_5.rst``
   * - F16
     - tile
     - GDS, SIGNOFF PASS
     - +30.0
     - 0
     - +4.8
     - 
     - 0
     - 3,322
     - 18,966
     - ``release_1_5.rst``
   * - F16
     - top
     - GDS, SIGNOFF PASS (commit 12177d0, 33 min 38 s, clean clone, layouts equal to F15's)
     - +38.7
     - 0
     - +0.6
     - 0
     - 0
     - 1,167
     - 7,267
     - ``release_1_5.rst``
   * - H1
     - tile
     - GDS, flow's final report (release 1.5 budgets, release 1.5.1 flow); crosstalk bound +8.73 setup, +4.24 hold at FF
     - +28.1
     - 0
     - +4.4
     - 
     - 0
     - 
     - 18,986
     - ``release_1_5_1.rst``
   * - H1a
     - top
     - GDS; rule given after global route: 266 nets gave up its spacing; bound at FF -0.84
     - +98.6
     - 0
     - +6.7
     - 0
     - 0
     - 
     - 7,187
     - ``release_1_5_1.rst``
   * - H1b
     - top
     - GDS; trunks spaced from the start, M6 8%, SRAM address hold goal; bound at SS -17.94
     - +99.5
     - 0
     - +5.9
     - 0
     - 0
     - 
     - 7,196
     - ``release_1_5_1.rst``
   * - H1c
     - top
     - GDS; read mux spaced; bound at SS -11.47; port budgets derived
     - +72.6
     - 0
     - +5.8
     - 0
     - 0
     - 
     - 7,202
     - ``release_1_5_1.rst``
   * - H1d
     - top
     - global route, stopped: reset spread spaced, one edge over after repair
     - 
     - 
     - 
     - 1
     - 
     - 
     - 
     - ``release_1_5_1.rst``
   * - H1e
     - top
     - GDS; 10% held back (commit 865e700's flow); every bound at or above 0 (+8.65 setup at SS, +2.22 hold at FF)
     - +76.6
     - 0
     - +6.8
     - 0
     - 0
     - 
     - 7,191
     - ``release_1_5_1.rst``
   * - F17
     - tile
     - tile sign-off FAIL (``sdc``: shift mode's stream load 27.1 fF), stopped
     - +22.3
     - 0
     - +7.7
     - 
     - 0
     - 
     - 
     - ``release_1_5_1.rst``
   * - F18
     - tile
     - GDS, SIGNOFF PASS; crosstalk bound +10.43 setup, +3.32 hold at FF
     - +22.3
     - 0
     - +7.7
     - 
     - 0
     - 3,336.9
     - 19,077
     - ``release_1_5_1.rst``
   * - F18
     - top
     - GDS, SIGNOFF PASS (commit 0432ac6, 37 min 12 s, clean clone, release run); own check crosstalk FAIL, flat setup bound -10.51 at SS
     - +22.6
     - 0
     - +9.1
     - 0
     - 0
     - 1,182.5
     - 7,350
     - ``release_1_5_1.rst``
   * - F19
     - top
     - GDS, SIGNOFF PASS (commit 0a92c36, clean clone); layouts and figures equal to F18's; crosstalk FAIL -10.51
     - +22.6
     - 0
     - +9.1
     - 0
     - 0
     - 1,182.5
     - 7,350
     - ``release_1_5_2.rst``
   * - F20
     - top
     - global route, stopped (commit 5c73d65; synthesis 5,273 cells)
     - 
     - 
     - 
     - 3
     - 
     - 
     - 
     - ``release_1_5_2.rst``
   * - J1
     - top
     - global route: soft blockages at the lower channels' mouths
     - 
     - 
     - 
     - 10
     - 
     - 
     - 
     - ``release_1_5_2.rst``
   * - J2
     - top
     - global route: routability-driven placement, placement unchanged
     - 
     - 
     - 
     - 3
     - 
     - 
     - 
     - ``release_1_5_2.rst``
   * - J3
     - top
     - global route: 5% region adjustment at the mouths
     - 
     - 
     - 
     - 26
     - 
     - 
     - 
     - ``release_1_5_2.rst``
   * - J4
     - top
     - global route: read mux unspaced (probe)
     - 
     - 
     - 
     - 0, 0
     - 
     - 
     - 
     - ``release_1_5_2.rst``
   * - J5
     - top
     - global route: read mux nets under 10 um unspaced, whole route again after the update
     - 
     - 
     - 
     - 0, 1
     - 
     - 
     - 
     - ``release_1_5_2.rst``
   * - J6
     - top
     - detailed route: read mux spaced after global route; 1,064 nets gave up the rule, stopped
     - 
     - 
     - 
     - 0, 0
     - 0
     - 
     - 
     - ``release_1_5_2.rst``
   * - J7
     - top
     - global route: synthesis without hold exceptions (4,685 cells)
     - 
     - 
     - 
     - 0, 0
     - 
     - 
     - 
     - ``release_1_5_2.rst``
   * - F21
     - top
     - GDS, SIGNOFF PASS (commit acc7266, clean clone, lock not applicable there); crosstalk FAIL -2.19
     - +65.4
     - 0
     - +10.1
     - 0
     - 0
     - 1,186.6
     - 7,419
     - ``release_1_5_2.rst``
   * - F22
     - top
     - GDS, SIGNOFF PASS (commit f716f6e, 31 min 20 s, clean clone, release run); own check crosstalk FAIL, flat setup bound -2.19 at SS
     - +65.4
     - 0
     - +10.1
     - 0
     - 0
     - 1,186.6
     - 7,419
     - ``release_1_5_2.rst``
