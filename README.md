# Soft-mask transparency compositor

This block composites PDF transparency groups and soft masks into one 64 x 32-pixel CMYK tile at a time for a 1200-dpi office printer controller.
The raster engine loads a tile and streams source objects into it over 256-bit and 160-bit valid/ready streams, and the result is streamed back, while a host queues the passes over APB.
It is built on IHP SG13G2 at 117 MHz as a top level, `compositor`, holding four copies of one hardened partition, `plane` (one for each colorant), with 15 SRAM macros.

![top after routing and repair (run C14)](runs/compositor_route.png)

**The design is not signed off.**
The plane's whole `signoff` run on run P10 gives SIGNOFF PASS. The top (run C14) is routed without a marker and streamed to GDS, and its `signoff` run, stopped in its DRC step, fails on slew, load and setup misses that its repair stage left (see Status).

## Targets

Figures from the testbench are from `signoff run --only bench,coverage,mutants` on the commit named.
Figures from layout name their run in `runs/runs.rst`, and the commit named holds the settings of that run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, plane | 117 MHz (8.547 ns) at slow_1p08V_125C, 5% OCV | sign-off setup +0.466 ns at slow, hold +0.057 ns at fast, in both modes; SIGNOFF PASS | P10 | 145e7e8 |
| core clock, top | 117 MHz | sign-off setup -0.082 ns at slow (4 endpoints), hold met; shift mode -6.03 ns on the reset crossing bound (an SDC fault, see Status) | C14 | 99914bf |
| tile without nesting | at most 1,200 clocks | 1,179 | bench run workload | 67f7aa9 |
| content-pass latency | at most 18 clocks | 13, also with source gaps | bench runs workload and gaps | 67f7aa9 |
| plane cells | about 16,000 | 18,772 (flow synthesis) | P7 to P10 | dc2cb19 |
| top cells | about 15,000 | 33,733 (flow synthesis), see Status | C10 to C14 | 67f7aa9 |
| plane utilization | 52% at the start | 52.4% at the floorplan | P7 to P10 | dc2cb19 |
| top aspect ratio | about 1.6:1 | 1.675 (3,388.3 x 2,022.3 um) | C14 | 99914bf |
| channels between planes | at most 30 um | 28.9 um | C14 | 99914bf |
| static IR drop, plane | 1.5% of the 2.5% per rail | 0.051% (VDD) and 0.040% (VSS) at sign-off | P10 | 145e7e8 |
| static IR drop, top | 1.0% of the 2.5% per rail | 0.08% on each rail at sign-off | C14 | 99914bf |
| coverage | 90% of lines and branches | 100% at both levels | top: 67f7aa9, plane: CI | 67f7aa9, dc2cb19 |
| mutants caught | 85% of 30, 70% of 20 control | top 26 of 30 and 20 of 20, plane 30 of 30 and 19 of 20 | top: 67f7aa9, plane: CI | 67f7aa9, dc2cb19 |

## Status

- RTL freeze is declared at commit dc2cb19. A later RTL change needs a reason from a report, a review finding or a failing test. Commit 67f7aa9 changed the top's RTL for two reasons from global-route timing reports: the links' weight registers load through clock gates, so that synthesis no longer merges them into one flop for four planes and the alpha lanes, and the luminosity unit holds an assertion that covers the one multicycle path (pass weights to the lane sums).
- The RTL of both levels, the reference model and the top-level testbench are complete. All ten bench runs pass at both levels, every line and branch of both levels is covered, and the mutant bars are met.
- The plane's own sign-off passes: `signoff run signoff/plane.toml` on run P10 gave SIGNOFF PASS (28 checks, among them slack in both modes at every corner, electrical limits, clocks, equivalence, gate simulation, DRC, LVS, power 37.5 mW and IR drop), recorded in `runs/signoff.csv`. Run P10 starts from P7's routed database and differs from it only in the repair stage, which now reads parasitics scaled as sign-off scales them and buffers nets that routing took round the banks (`runs/plane_repair.rst`).
- The top's run C14 is routed without a marker or antenna violation, repaired on its routed database and streamed to GDS. Two changes made that possible: TopMetal1 tracks at its width plus spacing (3.28 um, where the technology's pitch of 2.28 um had let the global router count twice the usable tracks over the store stack), and the default wiring rule on the clock nets, whose double spacing held the last markers at the command queue and the west clock pins (`runs/compositor_route.rst`). Its `signoff run signoff/compositor.toml` was stopped in its DRC step, so it has no verdict and DRC of the top is not judged; of the other 29 checks, LVS, routing, antennas, equivalence, clocks, gate simulation, mutants and IR drop (0.08% per rail) pass, and it fails on electrical limits (slew up to 3.30 ns on 30 pins, load up to 530 fF on 12 pins, on nets that the repair stage buffered by wire load), on functional setup (-0.082 ns on four luminosity lane sums) and on the shift mode's reset crossing bound (-6.03 ns), which counts from the tester's 10 ns input delay and needs an SDC change. Hold is met in both modes at every corner.
- The top synthesizes to 33,733 cells against the estimate of 15,000 with lanes at 4. The eight alpha and luminosity lanes alone are 14,832 cells of a plain Yosys mapping, and every flop without a reset needs a tie cell for its reset pin, because the kit has no flip-flop without one (about 1,950 shared ties). Nothing was padded or cut.
- The project's own scan shift simulation passes through every chain of both levels (the plane's two chains of 1,264 and 1,265 flops, run P10, and the top's 11 chains with 2,314, 2,315 and 637 flops of its own, run C14), as do the four-state reset simulation and the target checks on both final databases.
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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level and every own check; it fails unless each level gives SIGNOFF PASS |
