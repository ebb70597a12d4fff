# Soft-mask transparency compositor

This block composites PDF transparency groups and soft masks into one 64 x 32-pixel CMYK tile at a time for a 1200-dpi office printer controller.
The raster engine loads a tile and streams source objects into it over 256-bit and 160-bit valid/ready streams, and the result is streamed back, while a host queues the passes over APB.
It is built on IHP SG13G2 at 117 MHz as a top level, `compositor`, holding four copies of one hardened partition, `plane` (one for each colorant), with 15 SRAM macros.

![top after routing and repair (run R8, not signed off)](runs/compositor_release.png)

**The plane gives SIGNOFF PASS from a fresh clone. The top is not signed off.**
`make signoff` on a fresh clone of 2511373 (run R6, 3 hours 30 minutes) rebuilt the plane byte for byte with SIGNOFF PASS, for the fourth time. Its top differed from R5's and failed sign-off on three output loads (up to 321.9 fF against 300 fF) and on the committed views, with setup +0.091 ns and hold +0.085 ns and every own check passing. The top's global placement depended on the lengths of the paths and of the environment that the tools see. The top's flow now runs every tool at fixed paths with a fixed environment (c4d2137, 8589136), which repeated the placement steps across checkouts and environments, and its repair splits nets over 0.23 pF (52d0acb). Run R8, that flow on R6's plane, reached the hand-off views, and the timing checks of sign-off failed on one setup path (-0.084 ns, alpha lane 0) and one load (304.3 fF). Run R9 ran the repair of 9cf2c4e, which repairs a second time on the extraction of its first detailed route, on R8's route, and the timing checks of sign-off gave setup +0.172 ns and hold +0.104 ns with every load under 300 fF. R5 (76bda9a) is the only top that passed a whole sign-off, and it cannot be rebuilt from a clone. views/compositor now holds R9's views (`runs/release.rst`).
Only SIGNOFF PASS signs the design off.

## Targets

Figures from the testbench are from the bench, coverage and mutant checks of the sign-off run named.
Figures from layout name their run in `runs/runs.rst`, and the commit named holds the settings of that run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, plane | 117 MHz (8.547 ns) at slow_1p08V_125C, 5% OCV | sign-off setup +0.693 ns at slow, hold +0.092 ns at fast, in both modes; SIGNOFF PASS | P13, rebuilt as R1 and R3 | 85fd8cc, 6f98f7a |
| core clock, top | 117 MHz | sign-off setup +0.091 ns at slow, hold +0.085 ns at fast, shift +2.448 ns and +0.085 ns, SIGNOFF FAIL on three loads and the views (R6); timing checks of sign-off setup -0.084 ns, hold +0.100 ns (R8); R5 passed with +0.064 ns and +0.048 ns | R6, R8 (R5) | 2511373, dd00df9 (76bda9a) |
| tile without nesting | at most 1,200 clocks | 1,179 | bench run workload in the sign-off of R6, both levels | 2511373 |
| content-pass latency | at most 18 clocks | 13, also with source gaps | bench runs workload and gaps in the sign-off of R6, both levels | 2511373 |
| plane cells | about 16,000 | 18,772 (flow synthesis) | P7 to P13 | dc2cb19 |
| top cells | about 15,000 | 34,402 (flow synthesis, 5,742 of them buffers that the floorplan removes), see Status | C21 to C27 | eaec267 |
| plane utilization | 52% at the start | 52% at the floorplan, on a fixed outline of 1,132.8 x 1,000.2 um | P11 to P13 | b3b0ca1 |
| top aspect ratio | about 1.6:1 | 1.594 (3,319.2 x 2,082.8 um) routed, target check passes | R6 | 2511373 |
| channels between planes | at most 30 um | 29.46 um, the west one with a repeater bay | R6 | 2511373 |
| static IR drop, plane | 1.5% of the 2.5% per rail | 0.056% (VDD) and 0.038% (VSS) at sign-off | P13 | 5b34ce8 |
| static IR drop, top | 1.0% of the 2.5% per rail | 0.072% (VDD) and 0.067% (VSS) at sign-off | R6 | 2511373 |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | sign-off of R6, both levels | 2511373 |
| mutants caught | 85% of 30, 70% of 20 control | top 26 of 30 and 20 of 20, plane 30 of 30 and 19 of 20 | sign-off of R6, both levels | 2511373 |

## Status

- Open: one `make signoff` from a fresh clone that passes at both levels. R1, R3 and R6 passed the plane. R6 failed the top on three loads (the repair left sg13g2_buf_1 cells over its own limit, and its detailed route lengthened a net it had not changed) and on views from another checkout. R8 (the fixed-path flow with split nets, not a fresh clone) missed setup by 0.084 ns on alpha lane 0 and a load by 4.3 fF at a register whose split left its wire whole. R9 (a second repair round, split buffers halfway along the wire, on R8's route) met both in the timing checks of sign-off. DRC, LVS and power were not run on it. The release note and the tag wait for a passing run.
- Closed in R5: the top's output load at `fanout17281/X`, 340.5 fF against 300 fF at slow in R4. The repair had placed that sg13g2_buf_1 and timed its new net on the global route. The repair now keeps the load limit at 0.26 pF, as the plane's does. The thinnest margin of R5 is the load of `place11989/X`, 299.9 fF against 300 fF, on a net that the repair left unchanged among 28 pins over 0.26 pF; this was not traced. A stage that strengthened drivers on the routed wires instead (run R4b) did not converge in its antenna round and was taken out again.
- Closed in 48b5563: the top did not repeat between runs. Eight runs of its timing-driven global placement from one database wrote eight different files, and the repair after it then buffered fanouts differently, so C27, R1 and R3 each had a top of its own. The top's flow now runs with address randomization off and its global placement on one thread, and reads the RTL by relative paths, since Yosys named some wires after the checkout's path. A second checkout then wrote databases byte for byte equal to R4's from synthesis to the clock tree (`runs/release.rst`, Run R3). The detailed route and later stages had repeated from one global route database before (Repeatability of the top). R2's top cannot be rebuilt, and the top's views and figures now come from R4.
- The plane's views were byte for byte equal in P13, R1 and R3, built in three different folders. Its global placement was not probed for repeatability, and it keeps its earlier settings.
- Closed: the scan shift simulation had counted 2,330 and 2,344 shifts on the top's chains 8 and 9, where the top floorplan check traces 2,383 and 2,384 scan flops. The kit's flop models switch in zero time, so a flop behind a deeper branch of the clock tree took its neighbour's new value on the same edge. The simulation now gives each flop a clock-to-output delay of 0.1 ns, reads 2,383 and 2,384 on R2, and fails unless the chains' lengths add up to the scan flops (integration notes, section Scan).
- RTL freeze is declared at commit dc2cb19. A later RTL change needs a reason from a report, a review finding or a failing test. Commit 67f7aa9 changed the top's RTL for two reasons from global-route timing reports (the links' weight registers load through clock gates, and the luminosity unit holds an assertion for its one multicycle path), and commit 31f3426 gave the luminosity lanes a register after their products, because the four products and their sum did not fit one clock. A reviewer who saw only the specification and that change found no fault.
- The RTL of both levels, the reference model and the top-level testbench are complete. In the sign-off of R5 and of R3's plane all ten bench runs pass at both levels, every line and branch of both levels is covered, and the mutant bars are met.
- The top's repair on the routed database (`runs/compositor_closure.rst`, `runs/release.rst`) times every change on its global routes, splits far clock sinks, removes chained rebuffer cells, places its own antenna diodes, and, before its passes, buffers weak drivers of setup-critical wires, strengthens the drivers of SRAM and plane inputs over 75% of their slew limit and delays the scan outputs.
- The hand-off views of both levels are built by `make handoff`. The top's hand-off SDC counts its port budgets from a register of the top, as sign-off does, and the hand-off netlists keep the antenna diodes, through whose pins the extracted nets run. The project's flat timing reads these views of both levels and passes on R5: func setup +0.039 ns at slow and hold +0.056 ns at fast, shift +2.627 ns and +0.056 ns, with every driver's loads in its parasitics.
- The project's own checks on R6's build pass (flat timing func +0.067 ns setup and +0.054 ns hold), as they did on R5's: the scan shift simulation through all 11 chains of the top (4,777 shifts) and both of the plane, the four-state reset simulation at both levels, flat timing, the target check (aspect 1.594, channels 29.46 um, no 1024x64 SRAM, layers) and the south pin order check.
- The top synthesizes to 34,402 cells against the estimate of 15,000 with lanes at 4, and the four planes and the top to 109,490 against about 79,000. The alpha lanes are 35% of the top and the luminosity lanes 26%, and both are as small as their function allows (implementation notes, Cell counts by unit). Nothing was padded or cut.
- The DRC and LVS of the top treat the planes and SRAMs as black boxes, and the DRC does not check density. The plane's own DRC and LVS are clean at its sign-off.
- A stricter copy of the kit's antenna deck, in which only a diode protects a gate, flagged four gates in C16's GDS against the ratio limit of 200 (three inside SRAMs, 232.7 at most, and one hold cell at 201.3). `signoff` and the router's antenna check pass them. They stay listed as a weakness, and no further copy of the deck was run.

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
| `make scan-check`, `make reset-check`, `make flat-timing`, `make target-check` | the project's own checks: scan shift through every chain, four-state reset, flat timing across the hierarchy on the hand-off views, and the targets that `signoff` does not measure |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level (the plane's beside the top's flow) and every own check; it fails unless each level gives SIGNOFF PASS, and each stage's wall time goes to `build/stage_times.tsv` |
| `make handoff` | the hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, a standalone SDC for each mode, read back against the project's SDC) |
| `make handoff-views` | copies the LEF, Liberty and SDC views into `views/`, which `signoff` holds equal to the built ones |
| `make pin-order-check`, `make pin-table` | compare the south pin list, the final top database and the table in the interface notes, or write that table |
| `make unit-cells` | cell counts by unit from a synthesis that keeps the hierarchy |
