# Soft-mask transparency compositor

This block composites PDF transparency groups and soft masks into one 64 x 32-pixel CMYK tile at a time for a 1200-dpi office printer controller.
The raster engine loads a tile and streams source objects into it over 256-bit and 160-bit valid/ready streams, and the result is streamed back, while a host queues the passes over APB.
It is built on IHP SG13G2 at 117 MHz as a top level, `compositor`, holding four copies of one hardened partition, `plane` (one for each colorant), with 15 SRAM macros.

![top after routing and repair (run R17, flow of 6a62e1c)](runs/compositor_release.png)

**The plane is signed off. The top is not signed off at this head.**
A stricter copy of the kit's antenna deck, which counts each layer's metal until a diode or driver joins the net, found gates behind the top's macro pins over the ratio limit of 200 in every top GDS so far, which `signoff` and the router's antenna check pass, because they see a macro only through its LEF.
`make signoff` runs that deck on the plane's and the top's GDS (`make antenna-check`) and fails when a gate is over the limit, and the item stands in signoff/pending.
In run R17's final layout two hold cells behind plane inputs read 251.9 and 251.3 on Metal3, because the top's buffers beside those pins were joined to them only above Metal3.
The plane now puts a diode against every gate that one of its inputs drives, and the top a diode beside every SRAM input and every plane-driven gate.
In run R18 the plane's GDS, read with a Metal3 plate on each input pin in place of the top's wire, has no gate over the limit, against 294 gate shapes up to 1,573.0 without the diodes, and the plane's sign-off gave `SIGNOFF PASS plane: 31 passed` (setup +0.517 ns at slow, hold +0.075 ns at fast) with the views under views/plane.
The top of this flow has not yet reached its GDS, so its antenna check, sign-off, views and own checks have not been run. The views under views/compositor are still R17's, built on the plane before its diodes.
Until commit 170954e the top's finish stage waited for the closure stage instead of the timing stage, so a build from a clean checkout would have finished the detailed route's database. R17 ran its stages by hand and is not affected, and `make stage-order` in CI now checks the order of both levels.
R15, the last `make signoff` that passed at both levels, R16, R17 and R18 are described in `runs/release.rst`.

## Targets

Figures come from run R15 on the present RTL, the testbench figures from its sign-off of both levels, except the plane's timing and IR drop, which come from the plane's sign-off in run R18 on the flow of f72615a, and the top's timing, IR drop and power, which come from the top's sign-off in run R17 on the flow of 6a62e1c.
Channel and aspect figures come from the floorplan, which is unchanged since run R12.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, plane | 117 MHz (8.547 ns) at slow_1p08V_125C, 5% OCV | setup +0.517 ns at slow, hold +0.075 ns at fast in both modes; SIGNOFF PASS | R18 | f72615a |
| core clock, top | 117 MHz | setup +0.115 ns at slow, hold +0.090 ns at fast; shift +2.897 ns and +0.090 ns; flat timing +0.131 ns and +0.084 ns, shift +2.894 ns and +0.084 ns; SIGNOFF PASS of the top's sign-off on R15's plane, but not signed off (GDS antenna check); the top has not been laid out on R18's plane | R17 | 6a62e1c |
| tile without nesting | at most 1,200 clocks | 1,179 | R15, both levels | bbf3d60 |
| content-pass latency | at most 18 clocks | 13, also with source gaps | R15, both levels | bbf3d60 |
| plane cells | about 16,000 | 18,775 (sign-off count of the flow synthesis) | R15 | bbf3d60 |
| top cells | about 15,000 | 34,040 (sign-off count of the flow synthesis), see Status | R15 | bbf3d60 |
| plane utilization | 52% at the start | 52.3% at the floorplan, on a fixed outline of 1,132.8 x 1,000.2 um | R14 | f5f6169 |
| top aspect ratio | about 1.6:1 | 1.594 (3,319.2 x 2,082.8 um), target check passes | R12 | b035271 |
| channels between planes | at most 30 um | 29.46 um, the west one with a repeater bay | R12 | b035271 |
| static IR drop, plane | 1.5% of the 2.5% per rail | 0.047% (VDD) and 0.034% (VSS) at sign-off | R18 | f72615a |
| static IR drop, top | 1.0% of the 2.5% per rail | 0.082% (VDD) and 0.069% (VSS) at sign-off | R17 | 6a62e1c |
| power on the workload at typical | none stated | plane 37.49 mW (R15 and R18); top with four planes 203.31 mW (R17) | R15, R17 | bbf3d60, 6a62e1c |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | R15, both levels | bbf3d60 |
| mutants caught | 85% of 30, 70% of 20 control | top 26 of 30 and 20 of 20, plane 30 of 30 and 19 of 20, every survivor one listed in the verification notes | R15, both levels | bbf3d60 |

## Status

- One item stands in signoff/pending, the project's own GDS antenna check (`antenna-gds`). The flat timing check across the hierarchy passed on R17 and finds no path from a clear pin to an SRAM input at the top (15,536 clear pins and 1,712 SRAM inputs).
- The top's repair rounds time the nets that they change on placement estimates. The closure stage repairs once more on the extraction of the antenna-repaired database, because R14's first sign-off of the top read setup -0.116 ns through one such net. It added 1,683 s to the top's flow in R15 and 7,508 s in R17, whose antenna round after it routed for about an hour. A timing stage then resizes cells on an extraction scaled as the hand-off views' is, because the routes of the closure round and its antenna round left setup at -0.332 ns in R17 where the round's estimates read +0.180 ns; it resized 3 cells in 214 s.
- The top's repair on the routed database took 4,774 s of R12's 4 hours, and 2,000 s in R15 on a faster machine. In R16, with the new diodes, it took 11,679 s, and the second round's detailed route held 4 to 14 shorts from its 20th iteration on. The detailed route of each repair round held one short on TopMetal1 over the mask store for about 60 iterations before the first antenna round routed it clean. It costs about half an hour and is not fixed. In R18 the first round's detailed route still held 85 markers after fourteen iterations at about six minutes each, most of them over the store stack, and each repair round now derates TopMetal1 and Metal5 there (implementation notes, Repair on the routed levels).
- The thinnest margins of R15 were the output load of `place12190/X` (295.1 fF against 300 fF at slow) and the SRAM input slew at `A_DIN[34]` of alpha bank 0 (0.474 ns against 0.595 ns).
- The top synthesized to 34,402 cells in R12 and 34,040 in R15 against the estimate of 15,000 with lanes at 4. The alpha lanes are 35% of the top and the luminosity lanes 26%, and both are as small as their function allows (implementation notes, Cell counts by unit). Nothing was padded or cut.
- RTL freeze is declared at commit dc2cb19. Commits 67f7aa9 and 31f3426 changed the top's RTL for timing. Commits 9d131a2 and 1f4d715 changed the reset of the core and of the SRAM enables and the STREAM_ERROR events at both levels after layout, as a new run rather than an ECO, so no ECO script or metal patch stands outside the flow.
- The hand-off views of both levels are built by `make handoff`, and the LEF, Liberty and SDC views are committed under views/, which sign-off holds equal to the built ones.
- The DRC and LVS of the top treat the planes and SRAMs as black boxes, and the DRC does not check density. The plane's own DRC and LVS are clean at its sign-off.
- The GDS antenna check failed on every top layout measured so far (signoff/pending). A diode or buffer beside a plane pin at the top protects the gates behind it only from the layer on which the router joins it to the pin's net, and the plane routed some of its ports straight to a hold cell, 104 um away for one of the two over the limit in R17. The plane now protects those gates itself (implementation notes, Plane antenna protection), and the check reads the plane with a plate on each input pin before the top. The top of the present flow has not yet been read.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog of both levels, one module per file |
| tb/ | the top-level testbench, which also tests the plane where it stands (instance dut.u_plane_c) |
| model/ | the bit-exact reference model of every pass, with its own tests |
| tests/ | the case generator and its generated cases, unit benches, the scan shift, four-state reset and SRAM pin simulations, and the CI script |
| constraints/ | SDC of both levels, one file for each mode (func and shift) |
| flow/ | run-time platform set-up, the OpenROAD-flow-scripts configuration and Tcl hooks of each level, the repair stage, the flat timing script and the target checks |
| signoff/ | sign-off configuration of each level and the limits of the specification |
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
| `make ci` | the test command of continuous integration: model tests, generated cases up to date, unit benches, the four-state reset simulation, the SRAM pin check, the GDS antenna check on generated gates, the stage order of a clean build, `signoff --only lock,design,bench,coverage,mutants` on both levels, the plane through global placement with its floorplan, scan and view checks, and `signoff --early` on both levels |
| `make bench`, `make coverage`, `make mutants` | those sign-off checks at both levels |
| `make plane-abstract` | the plane from RTL to GDS and its views for the top, one stage at a time (through the repair on the routed database, the diodes behind the input ports and a names stage), each stage rerun only when the content of its inputs changes |
| `make compositor-finish` | the top from RTL to GDS one stage at a time (synthesis, floorplan, placement, tree, global route, detailed route, repair on the routed database, closure repair, timing stage, final report and GDS), each stage rerun only when the content of its inputs changes |
| `make scan-check`, `make reset-check`, `make sram-pins-check`, `make flat-timing`, `make target-check` | the project's own checks: scan shift through every chain, four-state reset, SRAM inputs under resets at random phases, flat timing across the hierarchy on the hand-off views (with any clear-to-SRAM path), and the targets that `signoff` does not measure |
| `make antenna-check`, `make antenna-cases` | the antenna ratios of the plane's final GDS, with a plate on each input pin for the top's wire, and of the top's final GDS, planes and SRAMs included, by a stricter copy of the kit's antenna deck derived at run time (over half an hour), and the same check on five generated gates, which must fail on the one over the limit and the one behind a bare pin |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each level (the plane's beside the top's flow), every own check and the GDS antenna check of the top; it fails unless each level gives SIGNOFF PASS, and each stage's wall time goes to `build/stage_times.tsv` |
| `make handoff` | the hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, a standalone SDC for each mode, read back against the project's SDC) |
| `make handoff-views` | copies the LEF, Liberty and SDC views into `views/`, which `signoff` holds equal to the built ones |
| `make stage-order` | a dry run of a clean build of both levels, in which each stage must read the database that the stage before it wrote, and the same on a copy whose finish stage skips the timing stage, which must fail |
| `make pin-order-check`, `make pin-table` | compare the south pin list, the final top database and the table in the interface notes, or write that table |
| `make unit-cells` | cell counts by unit from a synthesis that keeps the hierarchy |
