Runs
====

Each row is one run of a level's flow, in the order they were made from 2026-12-20 to 2026-12-27.
Timing is at the slow corner (slow_1p08V_125C, 5% derates, 0.25 ns setup uncertainty) as the flow's own reports give it, unless a figure says that it comes from the project's flat timing script or from ``signoff``.
Hold before the clock tree is ideal-clock hold and is not repaired then, so it is not listed.
Area is the standard-cell and macro area over the core, from the flow's reports.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area, utilization
     - record
   * - P1
     - plane
     - detailed placement, failed
     - 
     - 
     - 
     - 
     - 
     - 52.4% at the floorplan
     - plane_first_place.rst
   * - P2
     - plane
     - global route, failed (GRT-0116)
     - -1.43 (placed)
     - -542 (placed)
     -
     - congestion at the bank channel
     -
     - 52.4% at the floorplan
     - plane_first_place.rst
   * - P3
     - plane
     - routed, GDS and views
     - -0.23 (routed), -1.21 (placed)
     - -0.56 (routed)
     - no violation (fast)
     - none left after detailed routing
     - 0
     - 676,212 um2, 61% after routing
     - plane_route.rst
   * - P4
     - plane
     - global route, failed (GRT-0232)
     -
     -
     -
     - congestion too high with a 70 um bank channel
     -
     -
     - plane_route.rst
   * - P5
     - plane
     - routed, repaired on the routed database, GDS and views
     - -0.32 (flow), -1.87 (placed)
     - -0.47
     - no violation (fast)
     - 0
     - 0
     - 52.4% at the floorplan
     - plane_repair.rst
   * - P6
     - plane
     - P5's route, repaired again with 0.25 ns setup margin, GDS and views
     - -0.05 (flow), +0.163 (own flat timing, sign-off constraints)
     - -0.05 (flow)
     - +0.048 (fast, own flat timing)
     - 0
     - 0
     - 52.4% at the floorplan
     - plane_repair.rst
   * - P7
     - plane
     - routed, repaired, names stage, GDS, views, sign-off
     - -0.57 (placed), +0.16 (global route), +0.427 (own flat timing), -0.066 (sign-off)
     - -61.5 (placed)
     - +0.058 (sign-off, fast)
     - 0 after 60 rounds
     - 0
     - 52.4% at the floorplan
     - plane_repair.rst
   * - P8
     - plane
     - P7's route, repair with scaled parasitics, GDS and views
     - +0.875 (own flat timing)
     -
     - +0.058 (own flat timing, fast)
     - 0
     - 0
     - 52.4% at the floorplan
     - plane_repair.rst
   * - P9
     - plane
     - P7's route, repair with long-net buffers, GDS, views, sign-off
     - +0.913 (own flat timing), +0.479 (sign-off)
     -
     - +0.058 (sign-off, fast)
     - 0
     - 0
     - 381,280 um2 of cells on 1,108,100 um2 of core
     - plane_repair.rst
   * - P10
     - plane
     - P7's route, long-net buffers against tightened limits, GDS, views, SIGNOFF PASS
     - +0.900 (own flat timing), +0.466 (sign-off)
     -
     - +0.057 (sign-off, fast)
     - 0
     - 0
     - 381,839 um2 of cells on 1,108,130 um2 of core, 61.5% with the banks
     - plane_repair.rst
   * - C1
     - compositor
     - placement, stand-in plane view
     - -1.51
     - -17.8
     -
     -
     -
     - 
     - compositor_place.rst
   * - C2
     - compositor
     - placement, routed plane's views
     - +0.18
     - 0.00
     -
     - 
     -
     - 535,018 um2 of cells on 1,208,044 um2 of rows, 44.3%
     - compositor_place.rst
   * - C3 to C8
     - compositor
     - global route at most (scan, tree and routing stages brought up)
     - -0.28 at global route (C7)
     - -3.40 (C7)
     - met (C7)
     - 37 edges after the repair (C7)
     -
     - 40,378 cells, 48.5% of rows (C7)
     - compositor_trials.rst
   * - C9
     - compositor
     - global route, pass-weight multicycle
     - -0.28 (global route)
     - -0.98
     - met
     - 26 edges at the first route
     -
     -
     - compositor_route.rst
   * - C10
     - compositor
     - detailed route stopped at round 13, gated weight links
     - -0.10 (global route)
     - -0.37
     - met
     - 1 edge at the first route
     - 422 markers when stopped
     -
     - compositor_route.rst
   * - C11
     - compositor
     - detailed route stopped at round 19, C10's placement, SRAM clocks 1 ns early
     - -0.08 (global route)
     - -0.65
     - met
     - 28 edges at the first route
     - 132 markers after round 18
     -
     - compositor_route.rst
   * - C12
     - compositor
     - global route from C11's tree, Metal4 blocked over the SRAMs
     - -0.10 (global route)
     - -0.26
     - met
     - 24 edges at the first route, none over the store stack
     -
     -
     - compositor_route.rst
   * - C13
     - compositor
     - detailed route stopped in round 12, TopMetal1 tracks at 3.28 um
     - -0.14 (global route)
     - -1.18
     - met
     - none at the end of the first route
     - 21 markers after round 11
     -
     - compositor_route.rst
   * - C14
     - compositor
     - GDS and sign-off run, its DRC run apart, default rule on clock nets
     - -0.082 (sign-off, func), -6.03 (sign-off, shift)
     - -0.20 (func)
     - met
     - none at the end of the first route
     - 0 markers after round 7 and after each antenna and repair round; sign-off DRC clean
     - 5,823,269 um2, 89% of the core (macros included)
     - compositor_route.rst
   * - C15
     - compositor
     - GDS and whole sign-off run, C14's routing repaired in two rounds
     - -0.523 (sign-off, func)
     - -1.01 (func)
     - met (+0.024, sign-off)
     - C14's route
     - 0 markers after each repair round; sign-off DRC clean
     - 5,828,508 um2, 89% of the core (macros included)
     - compositor_route.rst
   * - C16
     - compositor
     - GDS and whole sign-off run (SIGNOFF OPEN), C14's routing repaired in three rounds
     - -0.086 (sign-off, func)
     - -0.21 (func)
     - met (+0.025, sign-off)
     - C14's route
     - 0 markers after each repair round; sign-off DRC clean
     - 5,832,443 um2, 89% of the core (macros included)
     - compositor_route.rst
   * - C17
     - compositor
     - global route, stopped (850 um column, pair registers in the luminosity lanes, repeater bay)
     -
     -
     -
     - 3,067 edges after 25 rounds
     -
     - 91% at placement
     - compositor_closure.rst
   * - C18
     - compositor
     - global route, failed in the flow's repair at global route (DPL-0036), 920 um column
     -
     -
     -
     - none after 50 rounds
     -
     -
     - compositor_closure.rst
   * - C19
     - compositor
     - placement, stopped once C18 had routed (1,000 um column)
     -
     -
     -
     -
     -
     -
     - compositor_closure.rst
   * - C20
     - compositor
     - detailed route, stopped (920 um column without the flow's repair at global route)
     - -18.727 (global route)
     - -3,390 (global route)
     - -10.06 (global route)
     - none after 50 rounds, by detours
     -
     -
     - compositor_closure.rst
   * - C21
     - compositor
     - GDS, sign-off run without DRC and views (fails on electrical and clocks), 1,000 um column, repair in one stage
     - +0.047 (sign-off, func); -0.045 at global route
     - 0 (sign-off, func)
     - met (+0.097, sign-off)
     - none after the first round
     - 0 markers after routing and after the repair; DRC not run
     - 5,832,412 um2, 89% of the core (macros included)
     - compositor_closure.rst
   * - C22
     - compositor
     - GDS; sign-off not finished, build lost with the machine (every west net repeated, repair of f002e48)
     - +0.155 (repair stage, routed); -0.04 at global route
     -
     - +0.083 (repair stage)
     - none
     - 0 slew, capacitance and fanout misses after the repair; DRC not run
     -
     - compositor_closure.rst
   * - C23
     - compositor
     - global route, trial (plane on a fixed 1,132.8 x 1,000.2 um outline, clock-tree views; die 1.594:1)
     - -0.05 (global route, 2 endpoints)
     - -0.05 (global route)
     - met (global route)
     - none
     -
     - die 6,913,229 um2
     - compositor_closure.rst
   * - P11
     - plane
     - GDS and sign-off in make signoff (fixed 1,132.8 x 1,000.2 um outline), SIGNOFF FAIL on clocks, electrical, rebuilt and record
     - +0.697 (sign-off, func)
     -
     - +0.038 (sign-off, fast)
     -
     - DRC passes (sign-off)
     -
     - compositor_closure.rst
   * - P12
     - plane
     - GDS and sign-off in make signoff (85da484, repair passes on global routes), SIGNOFF PASS with --record
     - +0.683 (sign-off, func)
     -
     - +0.094 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off)
     - 382,554 um2 of cells in a 1,133,030 um2 die
     - compositor_closure.rst
   * - C24
     - compositor
     - repair stage, stopped in its third antenna round (top on P12's views, 85da484)
     - +0.152 (repair passes, global-route estimates); -0.38 at global route
     - -2.35 (global route)
     - -0.021 (repair passes, global-route estimates)
     - none
     - 0 markers before the antenna rounds; antenna violations 37, 236, then 161
     -
     - compositor_closure.rst
   * - P13
     - plane
     - GDS and sign-off in make signoff (5b34ce8, diodes placed by the repair), SIGNOFF PASS once its views were renewed
     - +0.693 (sign-off, func)
     -
     - +0.092 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off)
     - 382,680 um2 of cells in a 1,133,030 um2 die
     - compositor_closure.rst
   * - C25
     - compositor
     - GDS and sign-off in make signoff (912c84d, antenna rounds in sessions of their own), SIGNOFF FAIL
     - -1.282 (sign-off, func, 8 endpoints in alpha lane 0)
     - -8.676 (sign-off)
     - +0.096 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off); 0 markers, no antenna violation after one diode round
     - 750,500 um2 of cells in a 6,913,200 um2 die
     - compositor_closure.rst
   * - C26
     - compositor
     - GDS and sign-off in make signoff (00eb989, chained rebuffer cells removed by the repair), SIGNOFF FAIL on setup, the old views and the old record
     - -0.399 (sign-off, func, 4 endpoints in alpha lane 0)
     - -1.077 (sign-off)
     - +0.097 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off); 0 markers, no antenna violation after one diode round
     - 749,470 um2 of cells in a 6,913,200 um2 die
     - compositor_closure.rst
   * - C27
     - compositor
     - GDS and sign-off (c095703 to a403fe4, weak drivers buffered before the repair's passes), SIGNOFF PASS
     - +0.147 (sign-off, func)
     - 0.0 (sign-off)
     - +0.093 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off); 0 markers, no antenna violation after one diode round
     - 751,360 um2 of cells in a 6,913,200 um2 die
     - compositor_closure.rst
   * - R1
     - plane
     - make signoff from a fresh clone of 85fd8cc, SIGNOFF PASS (views byte for byte P13's)
     - +0.693 (sign-off, func)
     - 0.0 (sign-off)
     - +0.092 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off)
     - 382,680 um2 of cells in a 1,133,000 um2 die
     - release.rst
   * - R1
     - compositor
     - make signoff from a fresh clone of 85fd8cc, SIGNOFF FAIL on one SRAM input slew, the old views and the old record; flat timing hold -0.006 ns
     - +0.155 (sign-off, func)
     - 0.0 (sign-off)
     - +0.035 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off); 0 markers, no antenna violation after one diode round
     - 753,450 um2 of cells in a 6,913,200 um2 die
     - release.rst
   * - R2
     - compositor
     - R1's detailed route, then the repair, finish and sign-off of 28f5bdd, SIGNOFF PASS
     - +0.163 (sign-off, func)
     - 0.0 (sign-off)
     - +0.100 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off); 0 markers, no antenna violation after one diode round
     - 753,820 um2 of cells in a 6,913,200 um2 die
     - release.rst
   * - R3
     - plane
     - make signoff from a fresh clone of 6f98f7a, SIGNOFF PASS (views byte for byte P13's)
     - +0.693 (sign-off, func)
     - 0.0 (sign-off)
     - +0.092 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off)
     - 382,680 um2 of cells in a 1,133,000 um2 die
     - release.rst
   * - R3
     - compositor
     - global route of the same run, failed (GRT-0116, congestion after the repair's incremental route)
     - -0.048 (after the repair at global route)
     - 
     - -0.245 (after the repair at global route)
     - overflow after the repair
     - 
     - 
     - release.rst
   * - R4
     - compositor
     - GDS and sign-off (48b5563, second checkout on R3's plane), SIGNOFF FAIL on one output load (340.5 fF against 300 fF), own checks pass
     - +0.049 (sign-off, func)
     - 0.0 (sign-off)
     - +0.059 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off); 0 markers, no antenna violation after one diode round
     - 751,420 um2 of cells in a 6,913,200 um2 die
     - release.rst
   * - R4b
     - compositor
     - loads stage of 174556e on R4, stopped in its first antenna round (detailed route held 1 to 44 markers)
     - 
     - 
     - 
     - 
     - 1 to 44 markers in the antenna round, stopped
     - 
     - release.rst
   * - R5
     - compositor
     - R4's detailed route, then the repair, finish and sign-off of 76bda9a (load limit 0.26 pF), SIGNOFF PASS
     - +0.064 (sign-off, func)
     - 0.0 (sign-off)
     - +0.048 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off); 0 markers, no antenna violation after two diode rounds
     - 759,740 um2 of cells in a 6,913,200 um2 die
     - release.rst
   * - R6
     - plane
     - make signoff from a fresh clone of 2511373 on a new machine, SIGNOFF PASS (views byte for byte P13's)
     - +0.693 (sign-off, func)
     - 0.0 (sign-off)
     - +0.092 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off)
     - 382,680 um2 of cells in a 1,133,000 um2 die
     - release.rst
   * - R6
     - compositor
     - GDS and sign-off of the same run, SIGNOFF FAIL on three loads (321.9, 311.4 and 310.0 fF against 300 fF) and on views from another checkout, own checks pass
     - +0.091 (sign-off, func)
     - 0.0 (sign-off)
     - +0.085 (sign-off, fast)
     - none (global route)
     - DRC passes (sign-off); 0 markers
     - 756,120 um2 of cells in a 6,913,200 um2 die
     - release.rst
   * - R8
     - compositor
     - the top's flow of dd00df9 on R6's plane, to the hand-off views; timing and layout checks of sign-off only, which fail on one setup path and one load (304.3 fF)
     - -0.084 (sign-off, func)
     - -0.084 (sign-off)
     - +0.100 (sign-off, fast)
     - none (global route)
     - 0 markers; antennas and routing pass (sign-off); DRC not run
     - 
     - release.rst
   * - R9
     - compositor
     - the top's repair of 9cf2c4e (two rounds) on R8's detailed route, to the hand-off views; timing and layout checks of sign-off only, which meet both pending items
     - +0.172 (sign-off, func)
     - 0.0 (sign-off)
     - +0.104 (sign-off, fast)
     - none (global route)
     - 0 markers; antennas and routing pass (sign-off); DRC not run
     - 
     - release.rst
   * - R10
     - plane and compositor
     - make signoff from a fresh clone of 9cf2c4e, stopped in the top's detailed route; the top's databases to the clock tree equal R8's
     - 
     - 
     - 
     - 
     - 
     - 
     - release.rst
   * - R11
     - plane and compositor
     - make signoff from a fresh clone of b035271, ended by a machine restart in the top's detailed route
     - 
     - 
     - 
     - 
     - 
     - 
     - release.rst
   * - R12
     - plane and compositor
     - make signoff from a fresh clone of b035271, 4 hours; plane SIGNOFF PASS, top SIGNOFF FAIL on the rebuilt check alone (order of the reset pins' timing groups); the top repeats R9
     - +0.172 (sign-off, func)
     - 0.0 (sign-off)
     - +0.104 (sign-off, fast)
     - none (global route)
     - 0 (sign-off DRC)
     - 761,716 um2 (sign-off)
     - release.rst
   * - R13
     - plane and compositor
     - make signoff from a fresh clone of 9d131a2 on a new machine; plane SIGNOFF PASS with views equal to R12's; flat timing on the plane alone finds a clear-to-SRAM path at -0.492 ns; the top stopped in its clock tree once 1f4d715 changed the RTL
     - +0.693 (plane sign-off, func)
     - 0.0 (sign-off)
     - +0.092 (plane sign-off, fast)
     - 
     - 0 (plane sign-off DRC)
     - 382,680 um2 (plane sign-off)
     - release.rst
   * - R14
     - plane and compositor
     - make signoff from a fresh clone of 1f4d715; the plane's repair stopped after 3 h 44 min in a whole-plane reroute of its first antenna round, then rerun at 78184b0 with each round in a session of its own (1,301 s); plane SIGNOFF PASS with --record; the top's first sign-off SIGNOFF FAIL on one setup path (-0.116 ns), closed by the closure stage of 8a0a71f; its second sign-off had passed 22 checks, slack among them, when a machine restart ended it
     - +0.489 (plane sign-off, func); +0.076 (top's second sign-off, func)
     - 0.0 (plane sign-off); 0.0 (top's second sign-off)
     - +0.089 (plane sign-off, fast); +0.094 (top's second sign-off, fast)
     - none (top, global route)
     - 0 (plane sign-off DRC); 0 (top's first sign-off DRC); 0 markers (top's closure stage)
     - 384,076 um2 (plane sign-off)
     - release.rst
   * - R15
     - plane and compositor
     - make signoff from a fresh clone of bbf3d60 on a new machine, views byte for byte R14's; plane SIGNOFF PASS; top SIGNOFF FAIL on the record check alone (excepted endpoints 1,026 against R12's 1,028), every own check passes; the top's sign-off again with --record: SIGNOFF PASS compositor: 31 passed; make signoff again on the same build at 795a5c9: SIGNOFF PASS at both levels, every own check passes
     - +0.489 (plane sign-off, func); +0.076 (top sign-off, func)
     - 0.0 (sign-off)
     - +0.089 (plane sign-off, fast); +0.094 (top sign-off, fast)
     - none (top, global route)
     - 0 (sign-off DRC at both levels)
     - 384,080 um2 (plane sign-off); 755,080 um2 (top sign-off)
     - release.rst
   * - C28
     - compositor
     - global route of c9207d8's flow on the plane's views from its placed database (trial of the macro diodes): 1,455 diodes beside 1,239 macro inputs and 354 plane-driven gates, 323 of them legalized more than 50 um away; the first attempt crashed in the router's pin access during the repair after global routing (signal 11), the second completed in 650 s
     - 
     - 
     - 
     - none (global route)
     - 
     - 
     - release.rst
   * - R16
     - plane and compositor
     - make signoff from a fresh clone of c9207d8: plane SIGNOFF PASS, 31 passed; the top's global route placed 1,328 diodes and the repair rounds 126 and 37 more; the top's repair stage took 11,679 s and its antenna round left no violation; stopped in the top's closure stage; the GDS antenna check on the repair stage's layout found two plane inputs over the limit (388.7 and 247.5) and nothing else
     - +0.489 (plane sign-off, func); -0.041 (top, global route); +0.151 and +0.156 (top, first and second repair rounds, on their estimates)
     - -0.10 (top, global route)
     - +0.089 (plane sign-off, fast); +0.030 (top, global route)
     - none (top, global route)
     - 0 (plane sign-off DRC); 0 markers (top, after the repair stage's antenna round)
     - 384,080 um2 (plane sign-off)
     - release.rst
   * - R17
     - compositor (plane signed off again)
     - R16's build with the drivers, closure, timing and finish stages of ee1a992 and 6a62e1c: 700 buffers beside the plane inputs; the closure stage took 7,508 s; the timing stage resized 3 cells; the top's sign-off with --record SIGNOFF PASS, 31 passed; make signoff on the same build: SIGNOFF PASS at both levels (top 32 passed), every own check passes except the GDS antenna check, which finds two hold cells behind plane inputs over the limit (251.9 and 251.3 on Metal3)
     - +0.115 (top sign-off, func); -0.332 (top, hand-off timing before the timing stage)
     - 0.0 (top sign-off)
     - +0.090 (top sign-off, fast)
     - 
     - 0 (top sign-off DRC)
     - 773,909 um2 (top sign-off)
     - release.rst
   * - R18
     - plane and compositor
     - make signoff on a new machine from an empty build at f72615a: the plane's diode stage put 178 diodes behind its inputs; plane SIGNOFF PASS, 31 passed, once its views were renewed; the top's first repair round stopped in its detailed route (85 markers after 14 iterations), started again at af16e9c with TopMetal1 and Metal5 derated over the store stack, its route then read 5 markers at its 28th iteration and 5 to 30 up to its 50th, in a 50 um strip over the mask store and alpha bank 0, when the work was landed; the top did not reach its GDS
     - +0.517 (plane sign-off, func); -0.55 (top, global route); +0.194 (top, first repair round, on its estimates)
     - -3.18 (top, global route)
     - +0.075 (plane sign-off, fast); -0.073 (top, first repair round, on its estimates)
     - none (top, global route)
     - 0 (plane sign-off DRC); 30 markers (top, first repair round's route at its 50th iteration)
     - 385,072 um2 (plane sign-off)
     - release.rst
