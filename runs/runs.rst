=======================
Simeulue-SRP run table
=======================

The following table gives every flow run that decided something, newest last. Setup slack is at SS
(0.63 V, 100 C) with 5% OCV and the constraints' uncertainty, hold at FF. Overflow is the total
global-route overflow in routing tracks. Area is standard cells and taps over the core, with the
macros counted in the utilization. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization (%)
     - Record
   * - Synthesis, three ways
     - f68c8b5
     - synthesis
     - +205.2
     - 0
     - -
     - -
     - -
     - 4,094.6
     - -
     - Trial synthesis: number of lookup ways
   * - Synthesis, four ways
     - f68c8b5
     - synthesis
     - +210.0
     - 0
     - -
     - -
     - -
     - 4,179.1
     - -
     - Trial synthesis: number of lookup ways
   * - Synthesis, six ways
     - f68c8b5
     - synthesis
     - +164.9
     - 0
     - -
     - -
     - -
     - 4,539.4
     - -
     - Trial synthesis: number of lookup ways
   * - P0, routability-driven placement
     - f68c8b5
     - placement, trial global route
     - +10.3
     - 0
     - -
     - 1,289
     - -
     - -
     - -
     - Placement
   * - P0, timing-driven placement
     - f68c8b5
     - placement, trial global route
     - +1.1
     - 0
     - -
     - 966
     - -
     - -
     - -
     - Placement
   * - P1, floorplan to placement through make
     - f68c8b5
     - placement, global route
     - +0.1
     - 0
     - -35.7 (before hold repair)
     - 626
     - -
     - 5,217.3
     - 49.53
     - Placement
   * - P2, placement
     - 639a7d6
     - placement, trial global route
     - +1.3
     - 0
     - -31.3 (before hold repair)
     - 1,002
     - -
     - 5,510.7
     - 49.29
     - Placement
   * - C0, clock trees
     - 639a7d6
     - clock tree, stopped in repair
     - -336.3 (before repair)
     - -8,069.6
     - -
     - -
     - -
     - -
     - -
     - Clock tree runs C0 and C1
   * - P3, placement
     - 30b1171 (reset part)
     - placement, trial global route
     - +1.8
     - 0
     - -31.5 (before hold repair)
     - 817
     - -
     - 5,518.6
     - 49.31
     - Placement
   * - C1, clock trees
     - 30b1171 (reset part)
     - clock tree, stopped in repair
     - -268.7 (before repair)
     - -9,909.3
     - -
     - -
     - -
     - -
     - -
     - Clock tree runs C0 and C1
   * - P4, placement
     - 30b1171
     - placement; trial global route stopped (GRT-0229)
     - +1.7
     - 0
     - -35.7 (before hold repair)
     - -
     - -
     - 5,582.6
     - 49.48
     - Placement
   * - P5, placement
     - 6116f47
     - placement, trial global route at 0.15 derating
     - +1.7
     - 0
     - -35.7 (before hold repair)
     - 36
     - -
     - 5,582.6
     - 49.48
     - Placement
   * - C2, clock trees
     - 6116f47
     - clock tree with repair
     - -53.4
     - -11,518.9
     - +7.7
     - -
     - -
     - -
     - -
     - Clock tree run C2
   * - R1, routing
     - 6116f47
     - global route, repair stopped
     - -
     - -
     - -
     - 54
     - -
     - -
     - -
     - Routing
   * - R2, routing
     - 6116f47
     - detailed route, stopped at iteration 13
     - -
     - -
     - -
     - 54
     - 487
     - -
     - -
     - Routing
   * - R3, routing
     - 6116f47
     - detailed route, 15 iterations; stopped at fill
     - -
     - -
     - -
     - 54
     - 330
     - -
     - -
     - Routing
   * - R4, routing
     - 6116f47
     - detailed route, 15 iterations, fill
     - -
     - -
     - -
     - 54
     - 330
     - -
     - -
     - First full pass
   * - S1, first full sign-off
     - 6116f47
     - final, GDS, views, sign-off in both modes
     - -306.3
     - -58,480
     - -83.1 (SS), -78.0 (FF)
     - -
     - 330 router, 10,235 deck markers
     - 5,829.7
     - -
     - First full pass
   * - C3, clock trees
     - 30b1171
     - clock tree with repair (SRAM branch by groups)
     - -106.2
     - -
     - +8.6
     - -
     - -
     - -
     - -
     - Clock tree run C2, section 4
   * - C4, clock trees
     - c8a5e5c
     - clock tree with repair
     - +3.4
     - 0
     - +5.9
     - -
     - -
     - -
     - -
     - Clock tree run C2, section 4
   * - C5, clock trees
     - c8a5e5c
     - clock tree with repair, port-register leaves lengthened
     - +3.4
     - 0
     - +5.7
     - -
     - -
     - -
     - -
     - Clock tree run C2, section 4
   * - R5, routing
     - c8a5e5c
     - detailed route, 15 iterations; ECO stopped
     - -325.5 (extracted)
     - -371,527
     - -362.0 (extracted)
     - -
     - 348
     - -
     - -
     - Routing, section 3
   * - C6, clock trees
     - 34deb04
     - clock tree with repair
     - +5.1
     - 0
     - -12.8
     - -
     - -
     - -
     - -
     - Clock tree run C2, section 4
   * - R6, routing
     - 34deb04
     - detailed route, 15 iterations; ECO repair failed
     - -414.4 (extracted)
     - -257,492
     - -373.4 (extracted)
     - -
     - 176
     - -
     - -
     - Routing, section 4
   * - C7, clock trees
     - 34deb04
     - clock tree with repair, SRAM branch repeaters
     - +2.1
     - 0
     - +5.7
     - -
     - -
     - -
     - -
     - Routing, section 3
   * - R7, routing
     - 34deb04
     - detailed route, 15 iterations
     - -500.9 (extracted)
     - -
     - -107.4 (extracted)
     - -
     - 188
     - -
     - -
     - README
   * - S3, sign-off
     - 34deb04
     - final, GDS, views, sign-off in both modes
     - -521.9
     - -121,300
     - -95.5 (SS), -98.4 (FF)
     - -
     - 19,616 sign-off router markers, 25,028 deck markers
     - 6,009.0
     - 48.14 (floorplan)
     - README
   * - G1, global route
     - 34deb04
     - global route of C7, repair stopped in incremental routing
     - -566.0 (global route)
     - -120,202
     - -96.2 (global route)
     - 44
     - -
     - -
     - -
     - Timing correlation and global route
   * - G2, global route
     - 34deb04
     - global route of C7 without M6 straps over the large macros
     - -92.7 (global route)
     - -22,833
     - -33.5 (global route)
     - 0
     - -
     - -
     - -
     - Timing correlation and global route
   * - G3, global route
     - 34deb04
     - G2 with repair on global-route parasitics
     - +10.0 (global route)
     - 0
     - -26.5 (hold repair stalled)
     - 0
     - -
     - -
     - -
     - Timing correlation and global route
   * - D1, round-trip check on S3
     - 34deb04
     - routed database of R7 against the final database and GDS of S3
     - -
     - -
     - -
     - -
     - 61,085 patches lost, 344 shapes missing from the GDS
     - -
     - -
     - DEF round trip
   * - D2, ECO, final and GDS stages on R7
     - 34deb04
     - final, GDS; ECO stage writes ahead of extraction
     - -524.4 (final stage, extracted)
     - -145,651
     - -114.3 (FF)
     - -
     - no shape lost
     - -
     - -
     - DEF round trip
   * - D3, sign-off routing, drc and lvs on D2
     - 34deb04
     - sign-off, three checks
     - -
     - -
     - -
     - -
     - 188 sign-off router markers, 10,901 deck markers
     - -
     - -
     - DEF round trip
   * - D4, Pad crash on the kit's gcd
     - -
     - detailed route, stopped in track assignment
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - DEF round trip
   * - C8, clock trees
     - 3144274
     - clock tree with repair, grid without M6 over the large macros
     - -16.2
     - -16
     - +4.4
     - -
     - -
     - -
     - -
     - Clock tree, section 5
   * - R8, routing
     - 3144274
     - repair on global-route parasitics, detailed route, 15 iterations
     - +2.8 (global route), -55.8 (extracted)
     - 0 (global route)
     - +11.5 (global route), -25.0 (extracted)
     - 0
     - 109
     - -
     - -
     - Closure pass S4
   * - S4, sign-off
     - 3144274
     - final, GDS, views, sign-off in both modes
     - -59.3
     - -2,828
     - -28.4 (SS), -17.8 (FF)
     - -
     - 95 sign-off router markers and 49 shorts, 4 deck classes
     - 6,198.4
     - 48.14 (floorplan)
     - Closure pass S4
   * - C9, clock trees
     - 3144274
     - C8 with the overshooting delay chains trimmed
     - -14.1
     - -17
     - -6.0
     - -
     - -
     - -
     - -
     - Clock tree, section 5
   * - P6, placement
     - 3144274
     - placement with the way channels open to logic, trial global route
     - +4.4
     - 0
     - -30.9 (before hold repair)
     - 17,173
     - -
     - 5,790.5
     - 49.69
     - Placement, section 4
   * - E0, grid of run S3 re-estimated
     - 34deb04
     - grid, drop estimate 29.9 mV VDD, 37.0 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 2
   * - E1, grid
     - 34deb04
     - grid, drop estimate 32.2 mV VDD, 31.7 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 3
   * - E2, grid
     - 34deb04
     - grid, drop estimate 35.5 mV VDD, 30.6 mV VSS; dropped
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 3
   * - E3, grid
     - 34deb04
     - grid, drop estimate 28.9 mV VDD, 27.2 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 3
   * - E4, grid
     - 34deb04
     - grid, drop estimate 23.4 mV VDD, 25.0 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 3
   * - E5, grid
     - 34deb04
     - grid, drop estimate 23.3 mV VDD, 25.0 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 3
   * - E6, floorplan and grid
     - 34deb04
     - grid, drop estimate 23.5 mV VDD, 21.2 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 3
   * - E7, grid
     - 34deb04
     - grid, drop estimate 21.4 mV VDD, 21.2 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 3
   * - E8, grid
     - 34deb04
     - grid, drop estimate 20.0 mV VDD, 18.7 mV VSS; not kept
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 3
   * - E9, grid
     - 34deb04
     - grid, drop estimate 20.4 mV VDD, 19.8 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 3
   * - E10, grid
     - 34deb04
     - grid, drop estimate 19.6 mV VDD, 18.6 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 3
   * - E11, grid
     - 34deb04
     - grid, drop estimate 19.5 mV VDD, 18.5 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 4
   * - P7, placement
     - 34deb04
     - placement, trial global route without repair
     - +3.3
     - 0
     - -35.7 (before hold repair)
     - 10,793
     - -
     - 5,744.8
     - 49.57
     - Power grid, section 5
   * - R9, routing
     - 3144274
     - C9 routed as R8, six threads; ECO stage stopped twice (DRT-1231, overlaps)
     - -2.9 (global route), -46.4 (extracted)
     - -5 (global route)
     - +10.4 (global route), -14.3 (extracted)
     - 0
     - 70
     - -
     - -
     - Closure pass S4, section 5
   * - S6, release run
     - 3144274
     - ``make signoff RECORD=1`` from a clean clone of b994741 at eight threads, every stage anew; SIGNOFF FAIL (rebuilt models of S4, electrical row no longer needed), six classes open
     - -20.2 (routed), -66.8 (sign-off)
     - -2,575 (sign-off)
     - -10.7 (routed), functional met and shift -7.5 (sign-off)
     - 0
     - 102 router-check markers, 59 shorts
     - 6,226.2
     - 51.20
     - Closure pass S4, section 6
   * - T1, ECO routing trial
     - 3144274
     - ECO repair and routing of commit 1597dc4 on S5's routed database at three threads; DRT-1231 once, second router run from the repaired database
     - -46.4 (routed), +7.0 (repair's own timing)
     - -
     - -14.3 (routed), +8.0 (repair's own timing)
     - -
     - 57 router violations
     - -
     - -
     - Closure pass S4, section 7
   * - C10, clock tree
     - 3144274
     - clock tree on the M4 wire estimate, from S5's scan-stitched database
     - +4.2
     - 0
     - +7.3
     - -
     - -
     - -
     - -
     - Clock tree, section 6
   * - S7, sign-off
     - 3144274
     - C10 routed at six threads with the ECO of a4bd292 (axi_clk realigned, ECO routing restarted once); SIGNOFF FAIL (rebuilt models of S4), six classes open
     - +1.4 (global route), -55.7 (routed), -86.7 (sign-off)
     - -2,767 (sign-off)
     - +12.0 (global route), -4.7 (routed), -3.9 (sign-off)
     - 0
     - 39 router-check markers, 23 shorts
     - 6,122.7
     - 50.93
     - Closure pass S4, section 7
   * - E12, grid
     - 3144274
     - grid, drop estimate 26.7 mV VDD, 23.5 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E13, grid
     - 3144274
     - grid, drop estimate 26.7 mV VDD, 23.5 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E14, grid
     - 3144274
     - grid, drop estimate 20.4 mV VDD, 19.4 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E15, grid
     - 3144274
     - grid, drop estimate 20.6 mV VDD, 19.4 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E16, grid
     - 3144274
     - grid, drop estimate 21.1 mV VDD, 19.4 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E17, grid
     - 3144274
     - grid, drop estimate 20.6 mV VDD, 19.4 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E18, grid
     - 3144274
     - grid, drop estimate 24.2 mV VDD, 19.4 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E19, grid
     - 3144274
     - grid, drop estimate 20.6 mV VDD, 19.4 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E20, grid
     - 3144274
     - grid, drop estimate 20.6 mV VDD, 19.4 mV VSS; trial global route 10,979
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E21, grid
     - 3144274
     - grid, drop estimate 21.8 mV VDD, 19.4 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E22, grid
     - 3144274
     - grid, drop estimate 20.6 mV VDD, 19.4 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E23, grid
     - 3144274
     - grid, drop estimate 20.6 mV VDD, 19.0 mV VSS; trial global route 10,572
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E24, grid
     - 3144274
     - grid, drop estimate 20.6 mV VDD, 19.0 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - E25, grid on the floorplan of S5
     - 3144274
     - grid, drop estimate 26.3 mV VDD, 25.6 mV VSS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Power grid, section 9.1
   * - P8, placement
     - 3144274
     - placement of the grid of E24, trial global route without repair
     - +2.6
     - 0
     - -35.6 (before hold repair)
     - 10,485
     - -
     - 5,795.9
     - 49.70
     - Power grid, section 9.3
   * - P9, placement
     - 3144274
     - placement of the grid of S5 on the floorplan of E24, trial global route without repair
     - +2.6
     - 0
     - -35.6 (before hold repair)
     - 11,020
     - -
     - 5,795.9
     - 49.70
     - Power grid, section 9.3
   * - K1, grid variants on the floorplan of S4
     - 3144274
     - grid and drop estimate; grid patterns counted
     - -
     - -
     - -
     - -
     - M5 bends 6,314 to 0, M5.W.3 widths 130 to 0
     - -
     - -
     - Deck classes and shorts, section 4
   * - K2, deck on ten windows of S4 with the new grid
     - 3144274
     - GDS of S4's final DEF with the new grid, platform deck
     - -
     - -
     - -
     - -
     - M5.AUX.3 1,528 to 0, V1.S.3 13 to 0, M5.W.3 12 to 0
     - -
     - -
     - Deck classes and shorts, section 4
   * - K3, cut-down route of the east hotspot of S4
     - 3144274
     - detailed route of 1,701 nets, 8 and 7 iterations to no violation
     - -
     - -
     - -
     - -
     - 1,003 and 658 after the first iteration
     - -
     - -
     - Deck classes and shorts, section 4
   * - R10, global route
     - 3144274
     - flow of 18dc13b (grid of E24 with the deck fixes, C10) from the floorplan to the routing stage's global route, four threads
     - +6.4 (clock tree), -57.4 before and +3.6 after repair (global route)
     - -
     - +8.6 (clock tree), +3.8 (global route)
     - 0
     - -
     - -
     - -
     - Power grid, section 9.6
   * - S8, release run
     - 3144274
     - ``make signoff RECORD=1`` from a clean clone of a4e3c1c at eight threads, every stage anew; SIGNOFF FAIL (ir, drc and lvs rows no longer needed, rebuilt models of S6), routing, slack and clocks open
     - +6.4 (clock tree), +3.6 (global route), -36.1 (routed), -38.2 (sign-off)
     - -711 (sign-off)
     - +8.6 (clock tree), +3.8 (global route), -7.8 (routed), functional +9.1 and shift -15.1 (sign-off)
     - 0
     - 3 router-check markers, no short; no deck class beyond a stock block's
     - 6,077.1
     - 50.81
     - Closure pass S4, section 8
   * - T2, clock tree trial
     - 3144274
     - ``cts.tcl`` with the shared clock-arrival procedures and the leaf split off, from S8's scan-stitched database, three threads
     - +6.4, as S8
     - -
     - +8.6, as S8
     - -
     - -
     - -
     - -
     - Closure pass S4, section 9
   * - T3, clock tree trial
     - 3144274
     - ``cts.tcl`` with the split of long leaves (40 ps, 25 um), from S8's scan-stitched database, three threads; 8 leaf buffers on 5 nets
     - -3.0
     - -
     - +8.6
     - -
     - -
     - -
     - -
     - Closure pass S4, section 9
   * - T4, ECO trial
     - 3144274
     - ECO with setup repair by sizing and swaps only, on S8's routed database, four threads; bus rule for lost pin access taken at the third restart
     - +8.1 (repair's reading), -41.2 (final stage, extracted)
     - -2,135 (final stage)
     - +6.2 (final stage)
     - -
     - 3 router violations
     - -
     - -
     - Closure pass S4, section 9
   * - T5, shift-mode hold trial
     - 3144274
     - shift constraints with ``scan_en`` free over S8's final database and parasitics, hold repair only, not routed
     - -
     - -
     - shift -15.0 at SS before, +10.3 after 10 buffers
     - -
     - -
     - -
     - -
     - Closure pass S4, section 9
   * - T7, shift-mode hold trial
     - 3144274
     - as T5 with the functional endpoints taken out of the hold repair, not routed
     - -
     - -
     - shift -15.0 at SS before, +10.3 after 3 buffers
     - -
     - -
     - -
     - -
     - Closure pass S4, section 9
   * - T6, clock tree and global route trial
     - 3144274
     - ``cts.tcl`` with the leaf split and the trim of delay buffers below forks, from S8's scan-stitched database, then global route and repair, four threads
     - -5.1 (clock tree), -31.7 before and +9.6 after repair (global route)
     - -
     - +7.7 (clock tree), -7.7 and +5.3 (global route)
     - 0
     - -
     - -
     - -
     - Closure pass S4, section 9
   * - S9, sign-off
     - 3144274
     - S8's build to scan stitching, T3's tree, routing, the ECO of 24b1e7d and ``make signoff`` at six threads; SIGNOFF FAIL (lvs, rebuilt), routing, slack and clocks open
     - +6.5 (global route), -31.7 (routed), -131.0 (final stage), -103.8 (sign-off)
     - -14,610 (sign-off)
     - +11.7 (global route), -4.0 (routed), functional and shift met (sign-off)
     - 0
     - 12 router-check markers with 3 shorts, 1 LVS short; no deck class beyond a stock block's
     - -
     - 50.73
     - Closure pass S4, section 10
   * - S10, release run
     - 3144274
     - ``make signoff RECORD=1`` at eight threads from a clean clone of 2c0d94d with an empty build folder (2 h 6 min); SIGNOFF FAIL (clocks and lvs rows no longer needed, rebuilt), routing and slack open
     - -5.1 (clock tree), +9.6 (global route), -27.0 (routed, derived rules), +9.5 (ECO repair's reading), -28.9 (final stage, derived rules), -19.7 (sign-off)
     - -295.4 (sign-off)
     - +7.7 (clock tree), +5.3 (global route), -8.9 (routed), functional and shift met (sign-off, +4.9 at FF)
     - 0
     - 3 router-check markers, no short; no deck class beyond a stock block's; LVS clean
     - 6,036.7
     - 50.71
     - Closure pass S4, section 11
   * - T9, threshold pass trial
     - 3144274
     - ``eco_threshold.tcl`` on S10's routed database before the ECO, four threads, derived rules
     - -27.0 before, +10.4 after 18 threshold swaps
     - -
     - -
     - -
     - -
     - -
     - -
     - Closure pass S4, section 12
   * - T11, extraction trial
     - 3144274
     - extraction of S11's routed and final databases with the kit's and the derived rules, one thread
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Closure pass S4, section 12
   * - S11, sign-off
     - 3144274
     - S10's build to routing, the ECO of 96c2e89 (threshold swaps first, threshold pass after routing) and ``make signoff RECORD=1`` at eight threads from a clean clone; SIGNOFF FAIL (drc, clocks row, rebuilt), routing, lvs and slack open
     - +10.4 (ECO repair's reading), +8.0 (threshold pass, derived rules), -26.5 (final stage, derived rules), -16.2 (sign-off)
     - -52.5 (sign-off)
     - functional and shift met (sign-off, +5.5 at FF)
     - 0
     - 5 router-check markers with 2 shorts, 1 LVS short, M6.S.1 (2 markers)
     - 6,035.7
     - 50.71
     - Closure pass S4, section 13
   * - T10, ECO routing trial
     - 3144274
     - ``eco_route.tcl`` of ddc3126 (nets of the router's last violations routed again) on S10's repaired ECO database, six threads
     - -
     - -
     - -
     - -
     - 3 router violations before and after the violation round, at the same places
     - -
     - -
     - Closure pass S4, section 12
   * - T12, grid trial
     - 3144274
     - ``pdn.tcl`` with the stacks within 0.8 um of the context-segment pin edges taken out, on S10's floorplan, four threads; stopped by PSM-0069
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Closure pass S4, section 12
   * - T13, grid trial
     - 3144274
     - as T12 with a 0.4 um band and only the stacks' vias and pads taken out; grid check passes, drop estimate 23.6 mV on VSS at ``u_context.g_segment[1]``
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Closure pass S4, section 12
   * - S12, sign-off
     - 3144274
     - S10's build to routing, the ECO of ddc3126 (kit's extraction rules, violation rounds) and ``make signoff RECORD=1`` at eight threads from a clean clone; SIGNOFF FAIL (parasitics, slack and clocks rows, rebuilt), routing and lvs open
     - -36.2 (routed, kit's rules), +9.0 (ECO repair's reading), +7.6 (threshold pass), +1.7 (final stage), +1.7 (sign-off)
     - 0 (sign-off)
     - functional and shift met (sign-off, +7.3)
     - 0
     - 2 router-check markers with 1 short, 17 open nets; 1 LVS short
     - 6,036.4
     - 50.71
     - Closure pass S4, section 14
   * - S13, sign-off
     - 3144274
     - S10's build to routing, the ECO of 2952c05 and ``make signoff RECORD=1`` at eight threads from a clean clone; SIGNOFF FAIL (parasitics, slack and clocks rows, rebuilt), routing and lvs open; ``runs/signoff.csv`` and ``views/`` from it
     - -36.2 (routed, kit's rules), +9.0 (ECO repair's reading), +1.5 and +6.9 (threshold pass), +1.8 (final stage), +1.8 (sign-off)
     - 0 (sign-off)
     - functional and shift met (sign-off, +7.4 at FF)
     - 0
     - 1 router-check marker, 17 open nets (LVS 17 opens, no short); no deck class beyond a stock block's
     - 6,036.4
     - 50.71
     - Closure pass S4, section 15
   * - T14, threshold swap trial
     - 3144274
     - ``eco_threshold_apply.tcl`` of a981cc0 on S13's routed ECO database with S13's 4 swaps, then the final stage, the GDS and sign-off's routing, lvs, parasitics and slack checks, eight and six threads
     - +1.8 (final stage and sign-off)
     - 0
     - +7.8 (final stage)
     - -
     - 1 router-check marker, no open net, LVS clean (sign-off's routing and lvs checks only)
     - -
     - -
     - Closure pass S4, section 16
   * - S14, sign-off
     - 3144274
     - S10's build to routing, the ECO of a981cc0 and ``make signoff RECORD=1`` at eight threads from a clean clone; SIGNOFF FAIL (lvs, slack and clocks rows, rebuilt), routing open; ``runs/signoff.csv`` and ``views/`` from it
     - +1.8 (final stage), +1.8 (sign-off)
     - 0 (sign-off)
     - functional and shift met (sign-off, +7.3)
     - 0
     - 1 router-check marker (M4, abutting behaviour-table SRAMs), no open net, LVS clean
     - -
     - -
     - Closure pass S4, section 16
   * - T15, floorplan trial
     - 3144274
     - floorplan of 50150b5 (2.16 um between the behaviour-table macros), grid, drop estimate and placement on S14's synthesis, six threads; floorplan check passes
     - -
     - -
     - -
     - -
     - drop estimate VDD 20.6 mV (``u_context.g_segment[3]``), VSS 20.6 mV (west-edge endcap)
     - -
     - 49.72 (placement)
     - Closure pass S4, section 17
   * - T16, extraction trial
     - 3144274
     - S14's routed ECO result extracted from the database, from its DEF with the routing technology and from its DEF with the platform's technology, four threads
     - +6.90, +6.90 and +1.84 (final stage and sign-off +1.84)
     - -
     - -
     - -
     - -
     - -
     - -
     - Closure pass S4, section 17
   * - S15, release
     - 3144274
     - ``make signoff RECORD=1`` at eight threads from a clean clone of 204996a with an empty build folder (2.16 um between the behaviour-table macros, ECO extractions on the platform's technology); SIGNOFF FAIL (routing, slack, rebuilt), 26 checks pass
     - +0.8 (global route), -43.7 (routed, ECO's extraction), -4.4 (final stage), -4.4 (sign-off, 6 endpoints)
     - -14.2 (sign-off)
     - functional and shift met (sign-off, +7.9 at FF)
     - 0
     - 10 at the routing stage; sign-off 4 router-check markers at ``u_context.g_segment[1]`` (3 M6, 1 M3), none at the behaviour-table macros; LVS clean; drop 19.0 and 18.7 mV
     - 6,072.2
     - -
     - Closure pass S4, section 18
   * - T17, threshold pass trial
     - 3144274
     - threshold pass of 33ceb79 on S15's routed ECO result, with and without pin swaps, four threads
     - -4.4 (pass without pin swaps, as the final stage)
     - -
     - -
     - -
     - -
     - -
     - -
     - Closure pass S4, section 18
   * - S16, sign-off
     - 3144274
     - S15's build to routing, the ECO of 33ceb79 and ``make signoff RECORD=1`` at eight threads from a clean clone; SIGNOFF FAIL (routing, lvs, slack, rebuilt), 25 checks pass
     - +8.2 (ECO repair's reading), -1.8 (final stage), -2.4 (sign-off, ``in_valid`` port budget)
     - -12.3 (sign-off)
     - functional and shift met (sign-off)
     - 0
     - 7 router-check items failing at ``u_context.g_segment[1]``, among them an M5 short VSS to ``rdata[27]`` (LVS short)
     - -
     - -
     - Closure pass S4, section 19
   * - T18, routing trial
     - 3144274
     - S15's build to the clock tree, routing of 3729ccc (band on M5 and M6 inside each macro's pin edge), eight threads; stopped after global route
     - -
     - -
     - -
     - 230 (173 on M6)
     - -
     - -
     - -
     - Closure pass S4, section 19
   * - T19, timing trials
     - 3144274
     - S16's final database with the constraints read after the SPEF, and the threshold pass of 98dd5c6 and f55eff4 on S16's routed result, four and six threads
     - -2.6 (constraints after the SPEF; sign-off -2.4), +4.2 (threshold pass with register swaps)
     - -
     - +7.9 at FF
     - -
     - -
     - -
     - -
     - Closure pass S4, section 19
   * - S17, routing
     - 3144274
     - S15's build to the clock tree, routing of 4f15342 (band on M5 inside each macro's pin edge), eight threads; stopped after the routing stage
     - +5.5 (global route)
     - -
     - +9.0 at FF (global route)
     - 0
     - 31 at the routing stage (14 shorts), at the corners of ``u_context.g_segment[1]`` and ``[3]``
     - -
     - -
     - Closure pass S4, section 20
   * - S18, sign-off
     - 3144274
     - S15's build to routing, the ECO of e1b7d39 and ``make signoff RECORD=1`` at eight threads from a clean clone; SIGNOFF FAIL (routing, rebuilt), 27 checks pass; ``runs/signoff.csv``, ``views/`` and the routed picture from it
     - -43.7 (routed), +8.2 (ECO repair's reading), -13.8 and +0.7 (threshold pass), +0.7 (final stage), +0.7 (sign-off)
     - 0 (sign-off)
     - functional and shift met (sign-off, +7.9 at FF)
     - 0
     - 4 router-check markers at ``u_context.g_segment[1]`` (3 M6, 1 M3), no open net, LVS clean; drop 19.0 and 18.7 mV
     - 6,069.1
     - 50.79
     - Closure pass S4, section 21
   * - T20, routing trial
     - 3144274
     - routing stage of 2947ddc (grid stacks out at the pin-edge corners of ``u_context.g_segment[1]`` and ``[3]``, M2 strips along the macro edges) on S15's clock-tree database, six threads
     - +5.4 (global route)
     - -
     - +4.7 at FF (global route)
     - 0
     - 0 router violations after nine iterations (S15: 10 after fifteen)
     - -
     - -
     - Closure pass S4, section 22
   * - S19, sign-off
     - 3144274
     - ``make signoff RECORD=1`` at eight threads from a clean clone of 2947ddc, build seeded from S15 up to the floorplan; SIGNOFF FAIL (clocks, rebuilt, stale routing row), 26 checks pass
     - -43.2 (routed), +8.1 (ECO repair's reading), -2.2 and +5.2 (threshold pass), +5.2 (sign-off)
     - 0 (sign-off)
     - functional and shift met (sign-off, +7.9 at FF, +10.3 at SS)
     - 0
     - no router-check marker, no short, no open net; LVS clean; drop 19.0 and 18.6 mV; port registers 48.2 ps from the mean at SS
     - 6,064.9
     - 50.78
     - Closure pass S4, section 22
   * - T21, threshold pass trial
     - 3144274
     - threshold pass of 8177886 (leaf clock buffers of late port registers to SLVT) on S19's routed ECO result, four threads
     - +5.2
     - 0
     - +7.9 at FF
     - -
     - -
     - -
     - -
     - Closure pass S4, section 23
   * - S19, second ECO and sign-off
     - 3144274
     - S19's build to routing, the ECO of 8177886 (``make handoff``) and ``make signoff THREADS=8 RECORD=1`` with ``views/`` of that build; SIGNOFF PASS, 29 checks pass, every own check passes; ``runs/signoff.csv``, ``views/`` and the routed picture from it
     - -43.2 (routed), +8.1 (ECO repair's reading), -2.2 and +5.2 (threshold pass), +5.2 (final stage), +5.2 (sign-off)
     - 0 (sign-off)
     - functional and shift met (sign-off, +7.9 at FF, +10.3 at SS)
     - 0
     - no router-check marker, no short, no open net; LVS clean; no deck class beyond a stock block's; drop 19.0 and 18.6 mV; port registers 41.8 ps from the mean at SS
     - 6,064.9
     - 50.78
     - Closure pass S4, section 23
   * - S20, release run
     - 3144274
     - ``make signoff RECORD=1`` at eight threads from a clean clone of d353e31 with an empty build folder, every stage from synthesis (2 h 2 min); SIGNOFF PASS, 29 checks pass, every own check passes; stages, sign-off figures, views and ``runs/signoff.csv`` equal S19's second ECO; the block is signed off with this run
     - -43.2 (routed), +8.1 (ECO repair's reading), -2.2 and +5.2 (threshold pass), +5.2 (final stage), +5.2 (sign-off)
     - 0 (sign-off)
     - functional and shift met (sign-off, +7.9 at FF, +10.3 at SS)
     - 0
     - no router-check marker, no short, no open net; LVS clean; no deck class beyond a stock block's; drop 19.0 and 18.6 mV; port registers 41.8 ps from the mean at SS
     - 6,064.9
     - 50.78
     - Closure pass S4, section 24
   * - E1, table-error ECO
     - 3144274 with ``eco/table_error``
     - ECO on S20's final DEF, routing of the changed nets, threshold pass: 31 cells, the code 3 term formed from the old code bits
     - -240.2 (routed), -106.0 (threshold pass)
     - -
     - -
     - -
     - 46 router violations
     - -
     - -
     - Table-error ECO, section 3
   * - E2, table-error ECO
     - 3144274 with ``eco/table_error``
     - as E1, 44 cells, the term formed from registers, sites chosen with costs for crowded pins and the die edge
     - not run
     - -
     - -
     - -
     - 15 router violations
     - -
     - -
     - Table-error ECO, section 3
   * - E3, table-error ECO
     - 3144274 with ``eco/table_error``
     - as E2, with a cost for sites within 6 um of a macro
     - -30.3 (routed), -2.8 (threshold pass)
     - -
     - -
     - -
     - 3 router violations
     - -
     - -
     - Table-error ECO, section 3
   * - E4, table-error ECO
     - 3144274 with ``eco/table_error``
     - 68 cells, a tap beside each register; the nets whose wires crossed a new cell lost their wires and were left unrouted; stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Table-error ECO, section 3
   * - E5, table-error ECO
     - 3144274 with ``eco/table_error``
     - as E4, no site under a signal wire on M1, V1 or M2; sign-off trial of its final database
     - -52.5 (routed), +5.0 (threshold pass)
     - -
     - -
     - -
     - 1 short
     - -
     - -
     - Table-error ECO, section 3
   * - E6, table-error ECO
     - 3144274 with ``eco/table_error``
     - 69 cells, the term's last gate an AND3x4 with a BUFx4 (the ECO script of cc62672); 130 nets routed; repeated exactly by the release build of S21
     - -28.3 (routed), +5.1 (threshold pass, 85 swaps), +5.1 (final stage)
     - 0 (final stage)
     - +7.8 at FF, shift mode +8.3
     - -
     - 0 router violations
     - -
     - -
     - Table-error ECO, section 3
   * - S21, release run
     - 3144274, and 3144274 with ``eco/table_error``
     - Stages of both designs from a clean clone of cc62672 with an empty build folder (2 h 4 min), then ``make signoff RECORD=1`` at eight threads in that build at ed08a7e, which rebuilt nothing (1 h 27 min). ``srp``: SIGNOFF PASS, 28 checks pass, every figure as S20, every own check passes. ``srp_eco``: SIGNOFF OPEN, 28 checks pass, equiv open on its 'tool:' rows; own checks pass but the verdict and the four-state run (bench fixed in d37f206, then passed); ECO stage as E6
     - ``srp`` +5.2 (sign-off); ``srp_eco`` -28.3 (routed ECO), +5.1 (threshold pass and sign-off)
     - 0 (sign-off)
     - ``srp`` +7.9 at FF; ``srp_eco`` +7.8 at FF, +10.5 at SS
     - 0
     - no router-check marker, LVS clean, no deck class beyond a stock block's in both; drop 19.03 mV (VDD) in both
     - 6,064.9 and 6,071.5
     - 50.78 and 50.80
     - Table-error ECO, section 5
   * - S22, release run
     - 3144274, and 3144274 with ``eco/table_error``
     - One ``make signoff RECORD=1`` at eight threads from a clean clone of 633a9cf with an empty build folder: stages of both designs (1 h 48 min), sign-off and own checks of both (1 h 30 min), 3 h 18 min in all. ``srp``: SIGNOFF PASS, 29 checks pass, every figure as S20. ``srp_eco``: SIGNOFF OPEN, 29 checks pass, equiv open on its 'tool:' rows (428 registers, 20 macro inputs, 2,544 s); every own check passes but ``eco_verdict`` (verdict OPEN). Final databases, netlists and GDS equal S21's byte for byte
     - ``srp`` +5.2 (sign-off); ``srp_eco`` -28.3 (routed ECO), +5.1 (threshold pass and sign-off)
     - 0 (sign-off)
     - ``srp`` +7.9 at FF; ``srp_eco`` +7.8 at FF, +10.5 at SS
     - 0
     - no router-check marker, LVS clean, no deck class beyond a stock block's in both; drop 19.03 mV (VDD) in both
     - 6,064.9 and 6,071.5
     - 50.78 and 50.80
     - Table-error ECO, section 5
   * - G1, speed grade
     - 3144274 with ``eco/table_error``
     - ``srp_1120`` at six threads: synthesis at 893 ps, setup margins 25, 30 and 25 ps, VDD gap straps over two more macros; to the ECO stage, whose threshold pass stopped on a bracketed register name
     - +25.8 (placed, ideal clocks), +16.9 (global route), -26.1 (routed), +5.8 (routed ECO)
     - -
     - -12.4 (routed), +8.0 (routed ECO)
     - 0
     - 1 router violation after detailed routing
     - 5,779.2 (placed)
     - 49.66 (placed)
     - Speed grade, section 3
   * - G2, speed grade
     - 3144274 with ``eco/table_error``
     - G1 with the SRAM clock branch from the register tree's root net and a 20 ps SRAM lead; stopped in the threshold pass (port registers 91.0 ps from the mean)
     - -75.6 (clock tree before repair), +4.3 (global route), +0.4 (routed), +6.8 (routed ECO)
     - -
     - +12.0 (global route), -13.6 (routed), -3.1 (routed ECO)
     - 0
     - 7 router violations after detailed routing
     - -
     - -
     - Speed grade, section 3
   * - G3, speed grade
     - 3144274 with ``eco/table_error``
     - G2 with gap straps kept off the pin edges; the grid stage stopped on a script fault
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Speed grade, section 3
   * - G4, speed grade
     - 3144274 with ``eco/table_error``
     - G2 with early port-register leaves lengthened in front of their registers and a 40 ps margin at global route; through hand-off, then the sign-off command in full: 25 checks pass, slack (one hold endpoint), routing (one M6 marker) and record fail
     - +1.3 (global route), -6.5 (routed), +8.6 (routed ECO, threshold pass, final stage and sign-off)
     - 0 (sign-off)
     - -11.3 at FF, -4.4 at SS (sign-off)
     - 0
     - 1 router violation (M6 spacing at ``u_context.g_segment[3]``'s pin edge)
     - 6,091.6
     - 50.85
     - Speed grade, section 4
   * - S23, release run of the three designs (stopped in the speed grade's ECO)
     - 3144274, and 3144274 with ``eco/table_error``
     - ``make layouts THREADS=8`` from a clean clone of a8cba36 (brought to 7bf454b before any ECO stage) with an empty build folder. ``srp`` and ``srp_eco``: every stage, final databases, netlists and GDS equal S22's byte for byte; the sign-off command on each by hand at four threads: ``srp`` SIGNOFF PASS (29 checks), ``srp_eco`` SIGNOFF OPEN (equiv on its 'tool:' rows, 2,590 s). Speed grade (six threads, gap-strap stacks 2 um off ``u_context.g_segment[3]``'s pin edge): through the ECO's repair; the ECO's routing lost pin access on that macro's read data in eleven attempts, one pin each, and the run was stopped
     - ``srp`` +5.2 (sign-off); grade +16.4 (global route), -19.1 (routed), +8.1 (ECO repair, before routing)
     - ``srp`` 0 (sign-off)
     - ``srp`` +7.9 at FF (sign-off); grade -9.2 (routed)
     - 0
     - grade: 10 router violations after routing (5 at ``u_context.g_segment[3]``'s pin edge, 5 at ``u_context.u_state_ram0``'s)
     - ``srp`` 6,064.9
     - -
     - Speed grade, section 6
   * - X1, speed grade ECO routing trial
     - 3144274 with ``eco/table_error``
     - S23's repaired ECO database routed with all 256 read-data nets of ``u_context.g_segment[3]`` listed to be routed anew at once: the router finished
     - -
     - -
     - -
     - -
     - 9 router violations
     - -
     - -
     - Speed grade, section 6
   * - G6, speed grade (not ended when recorded)
     - 3144274 with ``eco/table_error``
     - Settings of commit 8db458a: no VDD gap straps over ``u_context.g_segment[3]``, no pin-edge keepout; six threads from an empty build folder. Recorded in the ECO's threshold pass, after the ECO's routing (3 restarts for lost pin access) and its hold round
     - +5.0 (global route), +1.0 (routed), +12.0 (routed ECO and hold round, extracted)
     - -
     - -9.4 (routed), -0.4 (routed ECO), +5.7 at the worst corner (after the hold round, extracted)
     - 0
     - 0 router violations after routing, after the ECO's routing and after the hold round
     - -
     - -
     - Speed grade, section 6
   * - S24, ``srp`` (release 4.0)
     - 7d24d61
     - ``make layouts THREADS=8`` from an empty build folder, with the ECO and final stages of 84cb340 run again on its routed database; sign-off by ``make signoff RECORD=1`` at 9a0232a in the same build folder
     - +6.5 (global route), -48.9 (routed), -13.4 (ECO routed), -10.2 (final)
     - -82.8 (final)
     - -0.9 (routed), +5.9 (final)
     - 0
     - 2 router violations after routing and after the ECO's routing; the final stage took out the 2 VSS stacks of the last two
     - 6,143.7
     - 50.99
     - Release 4.0
   * - S24, ``srp_1120`` (release 4.0)
     - 7d24d61
     - As ``srp``, at six threads
     - +4.7 (global route), -14.8 (routed), -58.5 (ECO routed), -44.0 (final)
     - -1,967.5 (final)
     - -5.9 (routed), +4.7 (final)
     - 0
     - 0
     - 6,170.5
     - 51.06
     - Release 4.0
   * - T22, clock-tree hold trial
     - 7d24d61
     - Clock-tree stage of S25's settings with the hold repair kept off input ports' nets, ``srp``, eight threads; stopped, and the change taken back
     - -11.1
     - -77.2
     - -20.6 at FF (163 hold buffers, repair stopped at -26.6)
     - -
     - -
     - -
     - -
     - Release 4.0, section 9
   * - T23, ECO trials on S24's databases
     - 7d24d61
     - ECO, final and GDS stages of the working tree on copies of S24's routed databases (eight and six threads), three variants of the ECO scripts
     - ``srp``: -13.5 (first variant, ECO routed), -0.7 (last, ECO routed), +6.8 (last, final); ``srp_1120``: -45.1 (second), -12.2 (last, final)
     - -
     - ``srp`` +5.9, ``srp_1120`` +4.3 at FF (last variant)
     - -
     - 0 router violations after the stack removal
     - -
     - -
     - Release 4.0, section 9
   * - S25, ``srp`` (release 4.0)
     - 7d24d61
     - ``make layouts THREADS=8`` at 5150cdf in a copy of S24's build folder (synthesis and floorplan unchanged, every stage from the grid on run again); ``make signoff RECORD=1`` in the same folder, and ``signoff run --record`` again at bf679dd with S25's views committed: SIGNOFF PASS, 29 checks pass, every own check passes
     - +6.7 (global route), -32.5 (routed), +2.3 (ECO routed), +5.8 (final and sign-off)
     - 0 (final)
     - 0.0 (routed), +7.5 (final and sign-off)
     - 0
     - 0 after routing and after the ECO's routing
     - 6,138.7
     - 50.97
     - Release 4.0, sections 8 to 11
   * - S25, ``srp_1120`` (release 4.0)
     - 7d24d61
     - As ``srp``, at six threads; sign-off with the grade's pending rows of bf679dd: not signed off, setup and slew open
     - +3.6 (global route), -26.3 (routed), -43.4 (ECO routed), -26.8 (final), -27.3 (sign-off)
     - -39.5 (final), -41 (sign-off)
     - -7.6 (routed), +5.8 (final and sign-off)
     - 0
     - 0 after routing and after the ECO's routing
     - 6,174.8
     - 51.07
     - Release 4.0, sections 10 and 11
   * - T24, ECO guard trial
     - 7d24d61
     - ECO, final and GDS stages of 6799fe9 with the hold-repair guard's slew term at 0.5 in place of 0.15, on a copy of S25's routed ``srp_1120`` database, six threads; ``signoff run --only slack,electrical,ir``
     - +1.5 (final and sign-off)
     - 0
     - +5.8 at FF
     - -
     - 0 router violations after the ECO's routing
     - -
     - -
     - Release 4.0, section 13

   * - S26, ``srp`` (release 4.0)
     - 7d24d61
     - ``make layouts THREADS=8`` at 566aca9 in a copy of S25's build folder (the ECO and the stages after it run again); the ECO's result is byte for byte S25's, so the final stage did not run again
     - +2.3 (ECO routed), +5.8 (final)
     - 0 (final)
     - +7.5 (final)
     - -
     - 0 after the ECO's routing
     - 6,138.7
     - 50.97
     - Release 4.0, section 14
   * - S26, ``srp_1120`` (release 4.0)
     - 7d24d61
     - As ``srp``, at six threads; ``signoff run`` without ``--record`` on its final database: every check passes but ``record`` (S25's recorded setup)
     - -26.3 (routed), +1.5 (ECO routed, final and sign-off)
     - 0 (final)
     - -7.6 (routed), +5.8 (final and sign-off)
     - -
     - 0 after the ECO's routing
     - 6,174.6
     - -
     - Release 4.0, section 14
   * - S27, ``srp`` (release 4.0, release run)
     - 7d24d61
     - ``make signoff RECORD=1 THREADS=8`` on a clean checkout with an empty build folder, at the files of 7e41cb9: every stage from synthesis, SIGNOFF PASS, 29 checks pass, every own check passes; placed and routed databases equal S25's, final database S25's and S26's
     - +6.7 (global route), -32.5 (routed), +2.3 (ECO routed), +5.8 (final and sign-off)
     - 0 (final)
     - 0.0 (routed), +7.5 (final and sign-off)
     - 0
     - 0 after routing and after the ECO's routing
     - 6,138.7
     - 50.97
     - Release 4.0, section 15
   * - S27, ``srp_1120`` (release 4.0, release run)
     - 7d24d61
     - As ``srp``, at six threads: SIGNOFF PASS, 29 checks pass, every own check passes; databases equal S26's
     - +3.6 (global route), -26.3 (routed), +1.5 (ECO routed, final and sign-off)
     - 0 (final)
     - -7.6 (routed), +5.8 (final and sign-off)
     - 0
     - 0 after routing and after the ECO's routing
     - 6,174.6
     - 51.07
     - Release 4.0, section 15
