# Soft-mask transparency compositor

This block composites PDF transparency groups and soft masks into one 64 x 32-pixel CMYK tile at a time for a 1200-dpi office printer controller.
The raster engine loads a tile and streams source objects into it over 256-bit and 160-bit valid/ready streams, and the result is streamed back, while a host queues the passes over APB.
It is built on IHP SG13G2 at 117 MHz as a top level, `compositor`, holding four copies of one hardened partition, `plane` (one for each colorant), with 15 SRAM macros.

![top after routing and repair (run R2)](runs/compositor_release.png)

**Both levels give SIGNOFF PASS, but not yet in one `make signoff` from a fresh clone.**
`make signoff` on a fresh clone of 85fd8cc with an empty build folder (run R1, 2 hours 23 minutes) gave SIGNOFF PASS for the plane, with views byte for byte equal to P13's, and SIGNOFF FAIL for the top on one SRAM input slew, its committed views and its recorded figures. Commit 28f5bdd fixed the slew and a flat-timing hold miss at a scan output in the top's repair. Run R2 ran that repair on R1's detailed route, and `signoff run signoff/compositor.toml --record` gave SIGNOFF PASS for the top (31 checks), with every own check passing on the same build. Commit 5ea0a6d holds R2's views and figures (`runs/release.rst`).
Only SIGNOFF PASS signs the design off.

## Targets

Figures from the testbench are from the bench, coverage and mutant checks of the sign-off run named.
Figures from layout name their run in `runs/runs.rst`, and the commit named holds the settings of that run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, plane | 117 MHz (8.547 ns) at slow_1p08V_125C, 5% OCV | sign-off setup +0.693 ns at slow, hold +0.092 ns at fast, in both modes; SIGNOFF PASS | P13, rebuilt as R1 | 85fd8cc |
| core clock, top | 117 MHz | sign-off setup +0.163 ns at slow, hold +0.100 ns at fast; shift mode +2.876 ns and +0.100 ns; SIGNOFF PASS | R2 | 5ea0a6d |
| tile without nesting | at most 1,200 clocks | 1,179 | bench run workload in the sign-off of R2 and of R1 | 5ea0a6d, 85fd8cc |
| content-pass latency | at most 18 clocks | 13, also with source gaps | bench runs workload and gaps in the sign-off of R2 and of R1 | 5ea0a6d, 85fd8cc |
| plane cells | about 16,000 | 18,772 (flow synthesis) | P7 to P13 | dc2cb19 |
| top cells | about 15,000 | 34,402 (flow synthesis, 5,742 of them buffers that the floorplan removes), see Status | C21 to C27 | eaec267 |
| plane utilization | 52% at the start | 52% at the floorplan, on a fixed outline of 1,132.8 x 1,000.2 um | P11 to P13 | b3b0ca1 |
| top aspect ratio | about 1.6:1 | 1.594 (3,319.2 x 2,082.8 um) routed, target check passes | R2 | 5ea0a6d |
| channels between planes | at most 30 um | 29.46 um, the west one with a repeater bay | R2 | 5ea0a6d |
| static IR drop, plane | 1.5% of the 2.5% per rail | 0.056% (VDD) and 0.038% (VSS) at sign-off | P13 | 5b34ce8 |
| static IR drop, top | 1.0% of the 2.5% per rail | 0.073% (VDD) and 0.066% (VSS) at sign-off | R2 | 5ea0a6d |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | sign-off of R2 and of R1 | 5ea0a6d, 85fd8cc |
| mutants caught | 85% of 30, 70% of 20 control | top 26 of 30 and 20 of 20, plane 30 of 30 and 19 of 20 | sign-off of R2 and of R1 | 5ea0a6d, 85fd8cc |

## Status

- Open: one `make signoff` from a fresh clone that passes at both levels. R1 ran `make signoff` on a fresh clone of 85fd8cc in 2 hours 23 minutes (plane flow 64 minutes, its sign-off 21 minutes beside the top's flow, top flow 50 minutes, top sign-off 26 minutes). The plane passed and the top failed on `A_DIN[19]` of alpha bank 0 (0.6073 ns against 0.5952 ns), on its views, which were C27's, and on its recorded figures. Flat timing read hold -0.006 ns at `scan_out[0]`. The causes and fixes are in `runs/release.rst`. The release note and the tag wait for a passing run from a fresh clone of 5ea0a6d or later.
- The top of C27 cannot be rebuilt. The build that made it ran the top's global route stage with the same input hash as R1 and differs from it, while two more runs of that stage from R1's clock tree database repeat R1's log line for line. The top's views and figures now come from R2, whose stages up to the detailed route are R1's. A rerun of the top's detailed route, repair and views from R1's global route gave views byte for byte equal to R2's (`runs/release.rst`, Repeatability of the top).
- Closed in R2: the SRAM input slew (now at most 0.5099 ns), because the repair strengthens every macro input over 75% of its limit, and the scan-output hold (flat timing +0.066 ns), because each scan output has a delay cell ahead of its port buffer. The thinnest margin of R2 is an output load of 298 fF against 300 fF (`place13252/X`).
- Closed: the scan shift simulation had counted 2,330 and 2,344 shifts on the top's chains 8 and 9, where the top floorplan check traces 2,383 and 2,384 scan flops. The kit's flop models switch in zero time, so a flop behind a deeper branch of the clock tree took its neighbour's new value on the same edge. The simulation now gives each flop a clock-to-output delay of 0.1 ns, reads 2,383 and 2,384 on R2, and fails unless the chains' lengths add up to the scan flops (integration notes, section Scan).
- RTL freeze is declared at commit dc2cb19. A later RTL change needs a reason from a report, a review finding or a failing test. Commit 67f7aa9 changed the top's RTL for two reasons from global-route timing reports (the links' weight registers load through clock gates, and the luminosity unit holds an assertion for its one multicycle path), and commit 31f3426 gave the luminosity lanes a register after their products, because the four products and their sum did not fit one clock. A reviewer who saw only the specification and that change found no fault.
- The RTL of both levels, the reference model and the top-level testbench are complete. In the sign-off of R2 and of R1 all ten bench runs pass at both levels, every line and branch of both levels is covered, and the mutant bars are met.
- The top's repair on the routed database (`runs/compositor_closure.rst`, `runs/release.rst`) times every change on its global routes, splits far clock sinks, removes chained rebuffer cells, places its own antenna diodes, and, before its passes, buffers weak drivers of setup-critical wires, strengthens the drivers of SRAM and plane inputs over 75% of their slew limit and delays the scan outputs.
- The hand-off views of both levels are built by `make handoff`. The top's hand-off SDC counts its port budgets from a register of the top, as sign-off does, and the hand-off netlists keep the antenna diodes, through whose pins the extracted nets run. The project's flat timing reads these views of both levels and passes on R2: func setup +0.155 ns at slow and hold +0.066 ns at fast, shift +2.873 ns and +0.066 ns, with every driver's loads in its parasitics.
- The project's own checks on R2's build pass: the scan shift simulation through all 11 chains of the top (4,777 shifts) and both of the plane, the four-state reset simulation at both levels, flat timing, the target check (aspect 1.594, channels 29.46 um, no 1024x64 SRAM, layers) and the south pin order check.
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
