# Soft-mask transparency compositor

This block composites PDF transparency groups and soft masks into one 64 x 32-pixel CMYK tile at a time for a 1200-dpi office printer controller.
The raster engine loads a tile and streams source objects into it over 256-bit and 160-bit valid/ready streams, and the result is streamed back, while a host queues the passes over APB.
It is built on IHP SG13G2 at 117 MHz as a top level, `compositor`, holding four copies of one hardened partition, `plane` (one for each colorant), with 15 SRAM macros.

![plane after routing and repair (run P6)](runs/plane_repair.png)

**The design is not signed off.**
The plane has a whole `signoff` run (run P6) that is open on setup slack and electrical limits, and the top is not routed yet (see Status).

## Targets

Figures from the testbench are from `signoff run --only bench,coverage,mutants` in CI on commit dc2cb19.
Figures from layout name their run in `runs/runs.rst`, and the commit named holds the settings of that run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, plane | 117 MHz (8.547 ns) at slow_1p08V_125C, 5% OCV | sign-off setup -0.604 ns on one queue path (3 of 5,300 endpoints), hold +0.050 ns | P6 | 6adb775 |
| core clock, top | 117 MHz | not routed; setup -0.28 ns at global route | C7 | 4d4b091 |
| tile without nesting | at most 1,200 clocks | 1,179 | bench run workload | dc2cb19 |
| content-pass latency | at most 18 clocks | 13, also with source gaps | bench runs workload and gaps | dc2cb19 |
| plane cells | about 16,000 | 18,526 (flow synthesis) | P6 | 6adb775 |
| top cells | about 15,000 | 33,322 (flow synthesis), see Status | C2 | b62e303 |
| plane utilization | 52% at the start | 52.4% at the floorplan | P6 | 6adb775 |
| top aspect ratio | about 1.6:1 | 1.68 (3,380.2 x 2,014.7 um) | C7 | 4d4b091 |
| channels between planes | at most 30 um | 27.9 um | C7 | 4d4b091 |
| static IR drop, plane | 1.5% of the 2.5% per rail | 0.04% at sign-off (VDD) | P6 | 6adb775 |
| static IR drop, top | 1.0% of the 2.5% per rail | not judged yet | | |
| coverage | 90% of lines and branches | 100% at both levels | CI | dc2cb19 |
| mutants caught | 85% of 30, 70% of 20 control | top 26 of 30 and 20 of 20, plane 30 of 30 and 19 of 20 | CI | dc2cb19 |

## Status

- RTL freeze is declared at commit dc2cb19. A later RTL change needs a reason from a report, a review finding or a failing test.
- The RTL of both levels, the reference model and the top-level testbench are complete. All ten bench runs pass at both levels, every line and branch of both levels is covered, and the mutant bars are met.
- The plane (run P6) is routed, repaired on its routed database and streamed to GDS. Its whole sign-off run passes 26 checks, DRC and LVS among them, and is open on setup (-0.604 ns on an operand queue's read pointer), on slew, capacitance and fanout at the banks' write-data pins and one clock buffer, and on the two scan outputs, which have no port buffer. Commit dc2cb19 answers each of these, and run P7 with it was not finished when this was written (`runs/plane_repair.rst`).
- The top's scan chains (11, with the planes' 8), clock tree, antenna diodes and global routing are in the flow. Its best run, C7, ends at global route with setup -0.28 ns on the luminosity lanes and 37 edges over after the flow's repair, so detailed routing has not started and the top has no routed database, GDS or sign-off run yet (`runs/compositor_trials.rst`). The central column was widened to 1,000 um for routing, which gives an aspect ratio of 1.68.
- The top synthesizes to 33,322 cells against the estimate of 15,000 with lanes at 4. The eight alpha and luminosity lanes alone are 14,832 cells of a plain Yosys mapping, and the placed top holds 5,285 tie cells, one sg13g2_tiehi for the reset pin of each flop that has no reset, because the kit has no flip-flop without one. Nothing was padded or cut.
- The project's own checks pass on the plane (scan shift through both chains, four-state reset, flat timing in both modes and the floorplan targets, run P6) and fail on the top, whose final netlist and database do not exist yet.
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
| `make plane-abstract` | the plane from RTL to GDS and its views for the top, one stage at a time, each stage rerun only when the content of its inputs changes |
| `make compositor-place` | the top through placement |
| `make scan-check`, `make reset-check`, `make flat-timing`, `make target-check` | the project's own checks: scan shift through every chain, four-state reset, flat timing across the hierarchy, and the targets that `signoff` does not measure |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level and every own check; it fails unless each level gives SIGNOFF PASS |
