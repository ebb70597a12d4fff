# Soft-mask transparency compositor

This block composites PDF transparency groups and soft masks into one 64 x 32-pixel CMYK tile at a time for a 1200-dpi office printer controller.
The raster engine loads a tile and streams source objects into it over 256-bit and 160-bit valid/ready streams, and the result is streamed back, while a host queues the passes over APB.
It is built on IHP SG13G2 at 117 MHz as a top level, `compositor`, holding four copies of one hardened partition, `plane` (one for each colorant), with 15 SRAM macros.

![top after routing and repair (run C26)](runs/compositor_closure.png)

**The design is not signed off.**
The plane gives SIGNOFF PASS on its fixed outline of 1,132.8 x 1,000.2 um (run P13, in `make signoff` on commits 5b34ce8 to 00eb989), and its committed views in `views/plane/` come from that run.
The top (run C26, `make signoff` on commit 00eb989) is routed and repaired on that outline at 1.594:1 and passes DRC, LVS, antennas, hold, clock slew and IR drop at sign-off. It misses setup by 0.399 ns on four endpoints in alpha lane 0 and one SRAM input slew by 12 ps, and the project's flat timing fails on hold at the top's stream inputs. These stand in `signoff/pending`, and `views/compositor/` holds C26's views. With those views and rows, `signoff run signoff/compositor.toml --record` on C26 gave SIGNOFF OPEN (29 passed; open: slack, electrical), and the top's figures in `runs/signoff.csv` come from that run.
Only SIGNOFF PASS signs the design off.

## Targets

Figures from the testbench are from `signoff run --only bench,coverage,mutants` on the commit named.
Figures from layout name their run in `runs/runs.rst`, and the commit named holds the settings of that run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, plane | 117 MHz (8.547 ns) at slow_1p08V_125C, 5% OCV | sign-off setup +0.693 ns at slow, hold +0.092 ns at fast, in both modes; SIGNOFF PASS | P13 | 5b34ce8 |
| core clock, top | 117 MHz | sign-off setup -0.399 ns at slow (4 endpoints, alpha lane 0), hold +0.097 ns at fast; shift mode met at every corner | C26 | 00eb989 |
| tile without nesting | at most 1,200 clocks | 1,179 | bench run workload | 31f3426 |
| content-pass latency | at most 18 clocks | 13, also with source gaps | bench runs workload and gaps | 31f3426 |
| plane cells | about 16,000 | 18,772 (flow synthesis) | P7 to P12 | dc2cb19 |
| top cells | about 15,000 | 34,402 (flow synthesis, 5,742 of them buffers that the floorplan removes), see Status | C21, C26 | eaec267, 00eb989 |
| plane utilization | 52% at the start | 52% at the floorplan, on a fixed outline of 1,132.8 x 1,000.2 um | P11, P12 | b3b0ca1 |
| top aspect ratio | about 1.6:1 | 1.594 (3,319.2 x 2,082.8 um) routed, target check passes | C26 | 00eb989 |
| channels between planes | at most 30 um | 29.46 um, the west one with a repeater bay | C26 | 00eb989 |
| static IR drop, plane | 1.5% of the 2.5% per rail | 0.056% (VDD) and 0.038% (VSS) at sign-off | P12, P13 | 85da484, 5b34ce8 |
| static IR drop, top | 1.0% of the 2.5% per rail | 0.074% (VDD) and 0.067% (VSS) at sign-off | C26 | 00eb989 |
| coverage | 90% of lines and branches | 100% at both levels | top: 67f7aa9, plane: CI | 67f7aa9, dc2cb19 |
| mutants caught | 85% of 30, 70% of 20 control | top 26 of 30 and 20 of 20, plane 30 of 30 and 19 of 20 | top: 67f7aa9, plane: CI | 67f7aa9, dc2cb19 |

## Status

- RTL freeze is declared at commit dc2cb19. A later RTL change needs a reason from a report, a review finding or a failing test. Commit 67f7aa9 changed the top's RTL for two reasons from global-route timing reports: the links' weight registers load through clock gates, so that synthesis no longer merges them into one flop for four planes and the alpha lanes, and the luminosity unit holds an assertion that covers the one multicycle path (pass weights to the lane sums).
- The RTL of both levels, the reference model and the top-level testbench are complete. All ten bench runs pass at both levels, every line and branch of both levels is covered, and the mutant bars are met.
- The plane's own sign-off passes on its fixed outline: `signoff run signoff/plane.toml --record` on run P12 gave SIGNOFF PASS (30 checks, among them slack in both modes at every corner, electrical limits, clock slew at most 122.95 ps at typical, equivalence, gate simulation, DRC, LVS, power 37.56 mW and IR drop). Run P11, the plane's first run on that outline, had failed on three slews and three loads at buffers that repair had made, and on 12 clock pins over 150 ps. From P12 on, the plane's repair stage runs the same passes as the top's, which time every change on its global routes and split far clock sinks (`runs/compositor_closure.rst`). Run P13, whose repair places its own antenna diodes, gave SIGNOFF PASS with 31 checks in `make signoff`, within 2% of P12's recorded figures.
- The top's run C14 was the first routed without a marker or antenna violation, once TopMetal1 tracks were set at its width plus spacing and the clock nets took the default wiring rule (`runs/compositor_route.rst`). C16 repaired it in three rounds and gave SIGNOFF OPEN on one output load in the west channel and a setup miss of 0.086 ns in the luminosity lanes.
- After RTL freeze the luminosity lanes gained a register after their products, added in pairs (commit 31f3426), because the four products and their sum did not fit one clock. A MASK pass now ends one clock later, and nothing else moves. The pass weights still miss one clock into the new registers (-1.12 ns at global route), so their two-clock exception stays (a90be8b). A reviewer who saw only the specification and the change found no fault.
- The west channel has a repeater bay at its midpoint, with its own supply, and every west-pin net over 160 fF on the global routes gets a repeater there (80ff73c). The repair on the routed database runs once, times its changes on global routes, and keeps 0.1 ns of hold (`runs/compositor_closure.rst`).
- Run C26 is the top's current database. Its sign-off in `make signoff` passes hold (+0.097 ns at fast), shift mode, clock slew, DRC, LVS (with the planes as black boxes), antennas, routing, equivalence, crossings, gate simulation, power, IR drop (0.074% (VDD) and 0.067% (VSS)), mutants and the outline goal. It misses setup by 0.399 ns on four endpoints in alpha lane 0 (TNS -1.077 ns) and one SRAM input slew (0.6069 ns against 0.5952 ns at u_alpha_store.g_bank[0] A_DIN[18]). The top's views in `views/compositor/` are built from C26.
- The die was 1.675:1 up to C22. An 850 um column overflowed at global route (C17), and a 920 um column routed only by detours that left setup at -18.7 ns on its global routes (C20). The plane now has a fixed outline about 30 um narrower and 26 um taller at the same 52% utilization, which gives 1.594:1 with the 1,000 um column. Trial C23 reached global route with it (-0.05 ns on 2 endpoints, no overflow), on the plane's clock-tree views (implementation notes, Top floorplan).
- Run C22 repeats every west-pin net in the bay and adds a second repeater at the channel's mouth to any piece over 100 fF (f002e48). Its repair stage split the clock nets of far register clock pins and strengthened the drivers of slow pins, and ended at +0.155 ns setup, +0.083 ns hold and no slew, capacitance or fanout miss on its own reports. Its sign-off run did not finish before the machine was replaced, and its build was lost.
- Run C24 is the top on P12's views. Its repair stage's antenna rounds did not converge (37, 236 and then 161 net violations) and the run was stopped. The cause was a second detailed route in one openroad session, which routed the whole top again (runs C24 and C25). The repair now places its own diodes beside the gates of each violating net, and at the top each antenna round runs in a session of its own, which converged in one round on C25 and C26.
- Run C25 missed setup by 1.282 ns at sign-off, on a lane 0 alpha path that ran through chains of 21 and 5 sg13g2_buf_1 strung by the setup repair. From C26 on the repair removes every rebuffer cell whose only load is another buffer, which brought the miss to 0.399 ns. The rest of the path is about 30 cells of the lane's divider with long wires on weak drivers.
- The shift-mode constraints hold both reset pins released, since the tester must not reset the chains while it shifts.
- A stricter copy of the kit's antenna deck, in which only a diode protects a gate, flagged four gates in C16's GDS against the ratio limit of 200 (three inside SRAMs, 232.7 at most, and one hold cell at 201.3). `signoff` and the router's antenna check pass them. They stay listed as a weakness, and no further copy of the deck was run.
- The top synthesizes to 34,402 cells against the estimate of 15,000 with lanes at 4, and the four planes and the top to 109,490 against about 79,000. The alpha lanes are 35% of the top and the luminosity lanes 26%, and both are as small as their function allows (implementation notes, Cell counts by unit). Nothing was padded or cut.
- The project's own checks on C26: the scan shift simulation passes through all 11 chains (4,697 shifts), the four-state reset simulation and the target check pass at both levels, and flat timing fails. Flat timing reads func setup -0.001 ns at slow and hold -0.074 ns at fast (TNS -13.6 ns) on the top's stream input registers, where sign-off reads hold +0.097 ns. Sign-off counts the port budgets from a top register nearest the mean clock arrival, and the flat session over the flat layout with the planes' registers, which is the probable cause, not yet confirmed by a run.
- `make signoff` has not yet finished in one go from an empty build folder. Its stages took, in this and the previous session's runs: the plane's flow 66 minutes (detailed route 46, repair 16), the plane's sign-off 22 to 26 minutes beside the top, the top up to global route 10 minutes, its detailed route 28 minutes (C25), its repair 12 minutes (C26), its hand-off views about 9 minutes and its sign-off 31 minutes (`build/stage_times.tsv`, `runs/compositor_closure.rst`).
- Open items stand in `signoff/pending`, each with its figure and cause.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog of both levels, one module per file |
| tb/ | the top-level testbench, which also tests the plane where it stands (instance dut.u_plane_c) |
| model/ | the bit-exact reference model of every pass, with its own tests |
| tests/ | the case generator and its generated cases, unit benches, the scan shift and four-state reset simulations, and the CI script |
| constraints/ | SDC of both levels, one file for each mode (func and shift) |
| flow/ | run-time platform set-up, the OpenROAD-flow-scripts configuration and Tcl hooks of each level, the repair stage, the flat timing script and the target checks |
| signoff/ | sign-off configuration of each level, the limits of the specification and the pending list |
| doc/ | specification, interface, design review, implementation and verification notes |
| runs/ | the table of runs, a record of each run that decided something, and layout pictures |

## Tools

The project needs these tools installed, and builds from its own checkout with them:

- `signoff`, the sign-off command that judges both levels (only its SIGNOFF PASS signs the design off)
- OpenROAD-flow-scripts with OpenROAD, Yosys and OpenSTA, and the IHP SG13G2 kit under `$PDK_ROOT`
- Verilator 5, Icarus Verilog, Python 3.11 with pytest

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration: model tests, generated cases up to date, unit benches, the four-state reset simulation, `signoff --only lock,design,bench,coverage,mutants` on both levels, the plane through global placement with its floorplan, scan and view checks, and `signoff --early` on both levels |
| `make bench`, `make coverage`, `make mutants` | those sign-off checks at both levels |
| `make plane-abstract` | the plane from RTL to GDS and its views for the top, one stage at a time (through the repair on the routed database and a names stage), each stage rerun only when the content of its inputs changes |
| `make compositor-finish` | the top from RTL to GDS one stage at a time (synthesis, floorplan, placement, tree, global route, detailed route, repair on the routed database, final report and GDS), each stage rerun only when the content of its inputs changes |
| `make scan-check`, `make reset-check`, `make flat-timing`, `make target-check` | the project's own checks: scan shift through every chain, four-state reset, flat timing across the hierarchy, and the targets that `signoff` does not measure |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level (the plane's beside the top's flow) and every own check; it fails unless each level gives SIGNOFF PASS, and each stage's wall time goes to `build/stage_times.tsv` |
| `make handoff` | the hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, a standalone SDC for each mode, read back against the project's SDC) |
| `make handoff-views` | copies the LEF, Liberty and SDC views into `views/`, which `signoff` holds equal to the built ones |
| `make pin-order-check`, `make pin-table` | compare the south pin list, the final top database and the table in the interface notes, or write that table |
| `make unit-cells` | cell counts by unit from a synthesis that keeps the hierarchy |
