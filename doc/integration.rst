Integration notes
=================

The compositor is delivered as two hardened levels.
The partition ``plane`` is hardened once and placed four times inside the top level ``compositor``.
The top also contains seven SRAMs, and the chip sees one block with 15 SRAMs.
Each figure below names the run that produced it, as listed in the document Runs.
Figures for both levels are from run R15, ``make signoff`` on a fresh clone of commit bbf3d60, in which both levels were signed off with the views committed under views/ (Release runs, section Run R15).
From commit b3b0ca1 on, the plane has a fixed outline of 1,132.8 x 1,000.2 um and the top 3,319.2 x 2,082.8 um (1.594:1).
The LEF views of R15 are byte for byte those of runs P13 (plane) and R12 (top), so the outlines, pins and supply straps below were read from the final databases of those runs.
The clock arrivals come from the corner report on the final database of R15, and the other figures from the sign-off reports of R15 and from the project's own checks of R15, among them the scan shift simulation and the flat timing check on the final netlists and views of both levels.

Outlines and pins
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - signal pins
     - pin layers
     - run
   * - plane
     - 1,132.8 x 1,000.2
     - 243, all on one edge (east as drawn), between y = 620 and 925 um at 1.26 um
     - Metal3
     - P13
   * - compositor
     - 3,319.2 x 2,082.8
     - 792 (west 86, south 682, north 24)
     - west on Metal3 and Metal5 (43 each) at 0.42 um, south and north on Metal2 at 0.96 um
     - R12

The four planes are placed north-west (MX), south-west (R0), north-east (R180) and south-east (MY).
In these orientations the pin edge of each plane faces the central column.
On the top, the west edge carries APB, both clocks and both resets.
The south edge carries the three streams and ``seq_done`` in the order given in Compositor interface, section South-edge pin order.
The north edge carries the scan ports.
The ports themselves are listed in Compositor interface, sections Top-level ports and Plane partition ports.
All top outputs are driven from registers.

Power
-----

The supply pins of the plane are TopMetal1 straps, 3.0 um wide at a pitch of 37.8 um for each net over the whole height of the plane (29 VDD, 30 VSS, P13).
The top joins them to its power grid through a macro grid that only connects.
The supply pins of the top are TopMetal2 straps, 4.0 um wide, that run east to west across the whole die, with 27 straps of each net (R12).
The 27 VSS straps stand at a pitch of 75.6 um.
Of the VDD straps, 26 stand at the same pitch, and one more lies over the repeater bay of the west channel (y = 1,031.94 um), 24.7 um above the nearest regular VDD strap.
The integrator connects VDD and VSS to these straps.

The static IR-drop budget is 2.5% per rail, of which the plane takes 1.5% and the top 1.0%.
The drops below come from the static analysis of the sign-off, with the activity of the workload testbench run.

.. list-table::
   :header-rows: 1

   * - level
     - share per rail
     - VDD
     - VSS
     - run
   * - plane
     - 1.5%
     - 0.0509% (0.611 mV)
     - 0.0343% (0.411 mV)
     - R15
   * - compositor
     - 1.0%
     - 0.0768% (0.922 mV)
     - 0.0671% (0.805 mV)
     - R15

Power on the workload run at typical is 37.49 mW for one plane, and sign-off gives 202.7 mW for the top, in which each plane counts with the 37.49 mW of its own run (R15).

Clocks
------

``clk`` (117 MHz, 8.547 ns) and ``pclk`` (50 MHz, 20 ns) enter on the west edge and are asynchronous to each other.
The clock trees are built inside each level.
The integrator drives the two pins and accounts for the insertion delay of the block given below.
No clock latency outside the pins is assumed by the constraints.

The table gives the clock arrival at each kind of sink, measured from the clock pin of the top on the final database of R15 with extracted parasitics. R15 rebuilt R14's layout, and its corner report gives the same figures.
For the plane registers, the figure is the arrival at the plane clock pin plus the internal latency stated in the timing view of the plane that the top flow reads (``max_clock_tree_path``, mean of rise and fall, 1.569 ns at slow and 0.816 ns at fast, run R15).
That view is timed on the flow's own extraction of the plane at every corner.
The hand-off timing view of the plane, timed on the extraction scaled for each corner, states 1.645 ns at slow and 0.722 ns at fast, so through it the plane registers would read 0.077 ns later at slow and 0.095 ns earlier at fast than in the table.

.. list-table::
   :header-rows: 1

   * - sinks (R15)
     - count
     - slow, min / mean / max (ns)
     - fast, min / mean / max (ns)
   * - top registers on clk
     - 4,773
     - 3.214 / 3.478 / 3.743
     - 1.489 / 1.610 / 1.802
   * - plane clock pins
     - 4
     - 1.670 / 1.693 / 1.740
     - 0.825 / 0.836 / 0.850
   * - plane registers through the view
     - 4
     - 3.238 / 3.262 / 3.309
     - 1.641 / 1.652 / 1.666
   * - SRAM clock pins
     - 7
     - 2.464 / 2.490 / 2.534
     - 1.127 / 1.153 / 1.197
   * - top registers on pclk
     - 647
     - 1.797 / 1.885 / 1.977
     - 0.833 / 0.869 / 0.910

The SRAMs are clocked about 1 ns ahead of their registers on purpose, to cover their input hold at slow (0.99 ns between the means at slow, R15).
The sign-off clock check of R15 reports the following figures.

.. list-table::
   :header-rows: 1

   * - figure
     - plane
     - compositor
   * - mean clock latency at slow
     - 1.619 ns
     - 3.407 ns
   * - clock skew at slow
     - 0.407 ns
     - 0.522 ns
   * - skew of the port registers on clk at slow, limit 0.5 ns
     - 0.240 ns
     - 0.262 ns
   * - skew of the port registers on pclk at slow, limit 0.6 ns
     -
     - 0.097 ns
   * - worst clock slew at typical, limit 150 ps
     - 84.0 ps
     - 106.2 ps

The figures above come from the corner report of the top-level flow (slow and fast, on the final database of R15) and from the sign-off reports of R15.
The finishing report of the flow gives a setup skew of 2.31 ns on clk (R15).
That report counts the planes at their clock pins without their internal latency, and its figure is therefore not a skew between registers.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain.
Both enter on the west edge, are active low and are asynchronous to the clocks.
``presetn`` is asserted at once and released through a two-stage synchronizer.
``rst_n`` is asserted and released through a two-stage synchronizer, so the core sees it at the second rising edge of clk after the pin changes.
Each is seen in the other domain through a two-flop synchronizer.
The ``rst_n`` pins of the planes are driven from the core reset synchronizer of the top, and the integrator does not drive a plane reset.

Each reset pin must be held low for at least five pclk cycles (100 ns) with both clocks running, so that the other domain clears its end of the command queue and of the event toggles before the release.
Either reset can be applied alone, with the effects in the table.

.. list-table::
   :header-rows: 1

   * - item
     - rst_n alone
     - presetn alone
   * - running pass, sequencer, stream readies, wb_valid, seq_done
     - cleared at the second clk edge after rst_n falls, the pass is lost
     - not reset, a running pass finishes and pulses seq_done without PASS_DONE
   * - command queue, both sides
     - cleared
     - cleared
   * - IRQ_STATUS, IRQ_ENABLE, DONE_COUNT, irq
     - kept
     - cleared
   * - queued APB writes
     - PSLVERR while CORE_RESET reads 1
     - not possible during the reset
   * - stores and transfer tables
     - kept, with every write whose bank edge is at or before the third clk edge after rst_n falls
     - kept

The core sees ``presetn`` at the second rising edge of clk after it falls.
The pclk domain leaves reset at the second rising edge of pclk after ``presetn`` rises, and no access completes in the three cycles that follow.
The full rules are in Compositor interface, section Resets.

In the functional constraints each reset pin is timed from the clock of its domain with an input delay of 0.
Its path into the synchronizer of the other domain has a bound of 8.5 ns and no hold check.
With ``test_mode`` at 1 the synchronizers pass the reset pins straight through, and the tester then controls all resets.

Scan
----

All flops except the 17 synchronizer first stages of the top are scan flops, and the chains are stitched by the flow.
Chains 0 to 9 shift on clk and chain 10 on pclk.
The lengths below were measured by the scan shift simulation of the project on the final netlists, and all chains carried the pattern unchanged.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
     - length (flops)
     - run
   * - plane 0, 1
     - clk
     - the plane's own flops
     - 1,264 and 1,265
     - R15
   * - top 0 to 7
     - clk
     - one plane chain each, two for each plane
     - 1,264 or 1,265
     - R15
   * - top 8, 9
     - clk
     - the top's clk flops
     - 2,383 each
     - R15
   * - top 10
     - pclk
     - the top's pclk flops
     - 637
     - R15

The scan shift check of R15 finds these lengths on the final netlists, and the chains' lengths add up to the scan flops of the netlists (5,403 at the top and 2,529 in each plane).
The simulation gives each flop a clock-to-output delay of 0.1 ns.
With the kit's zero-delay flop models, a flop behind a deeper branch of the top's clock tree took its chain neighbour's new value on the same edge, and chains 8 and 9 of C27 read 2,330 and 2,344 shifts.
The check has given the flops that delay since commit 865dd03, and it now fails unless the chains' lengths add up to the scan flops.

The shift mode is timed with the case values below and with both clocks at 25 MHz (40 ns).

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - functional
     - reason
   * - scan_en
     - 1
     - 0
     - shift enable, also opens every clock gate
   * - test_mode
     - 1
     - 0
     - passes the reset pins straight to the registers
   * - rst_n, presetn
     - 1
     - free
     - a reset would clear the chains while they shift

The functional values of ``scan_en`` and ``test_mode`` are applied at sign-off only, and the flow leaves them free so that the shift paths get hold repair.
All shift-mode inputs and outputs have 10 ns outside the block.
Shift mode passed setup and hold at all corners in the sign-off of R15, with +2.779 ns setup at slow and +0.094 ns hold at fast.
Flat timing across the hierarchy, on the hand-off views of both levels in R15, gave +2.775 ns setup at slow and +0.086 ns hold at fast in shift mode, and +0.083 ns setup at slow and +0.086 ns hold at fast in the functional mode.

Port budgets
------------

A budget is the part of the clock period that is left outside the level, given as the maximum input or output delay from the clock at the pins, with a minimum of 0 ns everywhere.

Each plane input is captured by a register at its pin, and each output leaves a register.
In the top, each plane pin is driven from or captured in a link register of the central column, within about 600 um.
The budgets below are therefore what the wiring of the top between link registers and plane pins must meet.

.. list-table::
   :header-rows: 1

   * - plane ports
     - dir
     - func max (ns)
     - shift max (ns)
     - source
   * - cmd_*, bt_*, sd_data, wt_*
     - in
     - 5.0
     - 10.0
     - plane func and shift SDC, plane sign-off port rows
   * - rst_n
     - in
     - 3.5
     - 10.0
     - plane func SDC, sign-off default row
   * - scan_en, scan_in
     - in
     - 4.0
     - 10.0
     - plane func SDC, sign-off port rows
   * - rd_valid, rd_data
     - out
     - 5.0
     - 10.0
     - plane func SDC, sign-off port rows
   * - scan_out
     - out
     - 4.0
     - 10.0
     - plane func SDC, sign-off default row

The derivation is in Implementation notes, section Plane port budgets.
The reset has a smaller budget than the links, because it fans out over the whole plane and its recovery check missed by 0.23 ns with 5.0 ns outside (run P3).

The budgets of the top are those of the chip, and the logic that the integrator connects to the top must meet them.

.. list-table::
   :header-rows: 1

   * - top ports
     - dir
     - clock
     - func max (ns)
     - shift max (ns)
     - source
   * - ld_valid, ld_last, ld_data / ld_ready
     - in / out
     - clk
     - 3.4
     - 10.0
     - top func and shift SDC, top sign-off limits
   * - src_valid, src_last, src_data / src_ready
     - in / out
     - clk
     - 3.8
     - 10.0
     - top func and shift SDC, top sign-off limits
   * - wb_ready / wb_valid, wb_last, wb_data, seq_done
     - in / out
     - clk
     - 4.3
     - 10.0
     - top func and shift SDC, top sign-off limits
   * - paddr, psel, penable, pwrite, pwdata / prdata, pready, pslverr, irq
     - in / out
     - pclk
     - 8.0
     - 10.0
     - top func and shift SDC, top sign-off limits
   * - scan_en, test_mode, scan_in[9:0] / scan_out[9:0]
     - in / out
     - clk
     - 2.0
     - 10.0
     - top func and shift SDC, top sign-off limits
   * - scan_in[10] / scan_out[10]
     - in / out
     - pclk
     - 2.0
     - 10.0
     - top func and shift SDC, top sign-off limits
   * - rst_n, presetn
     - in
     - clk, pclk
     - 0.0, with an 8.5 ns bound into the other domain
     - held at 1
     - top func and shift SDC, top sign-off limits (max_delay_ns)

In the constraints of both levels, each input is driven by ``sg13g2_buf_4`` and each output has a load of 15 fF.
Beyond its pins the top has 19 timing exceptions in the functional mode, among them three multicycle paths, and 1,026 of its 25,266 timed endpoints are excepted, as the sign-off of R15 counts them.
The exceptions are the crossings, the bound on the reset pins and the pass-weight multicycle, and they are described in Implementation notes, section Timing exceptions.
The functional hand-off constraints hold the pass-weight multicycle as ``set_multicycle_path -setup 2`` with ``-hold 1``, from the 32 pass-weight registers of the sequencer to clk, where the only registers that the weights reach are the luminosity lanes' pair registers.

Hand-off views
--------------

``make handoff`` writes the views of each level from its final database under ``build/handoff/LEVEL/``, and fails when one is missing or empty.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - layout
     - ``LEVEL.gds``
     - the flow's final GDS, with the SRAMs and, at the top, the planes merged in
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` on the final database
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, each corner in a session of its own
   * - netlists
     - ``LEVEL.v``, ``LEVEL_supply.v`` (with supply pins)
     - ``write_verilog`` without fill and tap cells; the antenna diodes stay in, since LVS counts them and the extracted nets run through their pins
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extraction with the kit's nominal rules (at typical the flow's own), scaled by 1.12 at slow and 0.88 at fast on resistance and capacitance
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` after the project's SDC is read, read back in a fresh session, which must give the same worst setup and hold slack at every corner

In the top's hand-off SDC each port budget counts from the clock pin of one named register of the top: the register nearest the mean clock arrival of the top's own registers, with the planes and SRAMs read as macros by their Liberty, as sign-off reads the top.
Timed flat with the planes' netlists, the project's SDC would take the mean over the planes' registers as well and name a register inside a plane.
The project's flat timing check reads these views of both levels together.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - in each plane
     - at the top
     - total
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - color level store (plane), alpha level store and mask store (top)
     - 2
     - 3
     - 11
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - transfer tables
     - 0
     - 4
     - 4

The BIST pins of all macros are tied off and ``A_DLY`` is tied to 1.
No RM_IHPSG13_1P_1024x64 is instantiated.
The platform set-up leaves out the views of that macro, and the view check of ``make target-check`` fails on any netlist, LEF, DEF, database or GDS that names it.
That check and the top floorplan check (``no 1024x64 macro``) passed in the own checks of R15, on the final results of both levels.

Sign-off status
---------------

The plane is signed off, and the top is not signed off at this head.
A stricter copy of the PDK antenna deck found two gates behind plane inputs over the antenna limit in the GDS of run R17's final layout, 251.9 and 251.3 against 200, which sign-off and the router's antenna check pass (Release runs, section Run R17).
The plane now protects every gate behind its inputs with a diode, and in run R18 it was signed off again with its new views. The top has not yet been laid out on that plane, and the top's views under views/ are still R17's, built on the plane before its diodes.
The plane's figures below are R18's, and the top's are R17's.

Run R15, ``make signoff`` on a fresh clone of bbf3d60 with an empty build folder, rebuilt both levels with views byte for byte those committed, and sign-off gave SIGNOFF PASS for the plane.
The plane's sign-off passed again in R16 and on R17's build. Run R18 added the diodes behind its inputs, and its sign-off with the new Liberty and SDC views gave SIGNOFF PASS (the LEF is unchanged).
Run R17 ran the top's drivers, closure, timing and finish stages of commits ee1a992 and 6a62e1c on R16's build, whose earlier stages have the same inputs.
The top's sign-off on it ran with ``--record``, which renewed the top's rows of runs/signoff.csv, and gave SIGNOFF PASS. ``make signoff`` on the same build then gave SIGNOFF PASS at both levels (the top with 32 checks passed, the record check among them), and every own check passed except the GDS antenna check, so it failed.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - setup at slow
     - hold at fast
   * - plane
     - R18, at f72615a
     - SIGNOFF PASS, 31 checks passed
     - +0.517 ns (func)
     - +0.075 ns
   * - compositor
     - R17, at 6a62e1c
     - SIGNOFF PASS, 32 checks passed
     - +0.115 ns (func), +2.897 ns (shift)
     - +0.090 ns

In R17 the worst slew at the top at slow is 0.4528 ns at ``A_BM[8]`` of alpha bank 0, against 0.5952 ns, and the worst load is 48.66 fF at ``A_DOUT[7]`` of luminosity table 1, against 64 fF.
DRC took 1,677 s at the plane in R15 and 1,697 s at the top in R17, and LVS 417 s and 554 s.
The project's scan shift, four-state reset, SRAM pin, flat timing, target and south pin order checks passed in the own checks of R17, and its GDS antenna check failed.
Checks that did not apply: ``frozen`` at both levels (no ECO, so the configuration freezes nothing), ``faults`` at both levels (no fault is listed for a run), ``levels`` at the plane (it holds no hardened block), and ``record`` in the top's run with ``--record``, which the later run of R17 passed.

These were not measured, or not judged:

- The DRC and LVS of the top treat the planes and SRAMs as black boxes, and the DRC does not check density. The DRC and LVS of the plane itself are clean in R15 and R18.
- A stricter copy of the PDK antenna deck, which counts each layer's metal until a diode or driver joins the net, finds two hold cells behind plane inputs over the ratio limit of 200 in the GDS of R17's layout (251.9 and 251.3 on Metal3), which sign-off and the router's antenna check pass. R15's layout had five gates over it, up to 380. R18's plane, read by the same deck with a Metal3 plate on each input pin in place of the top's wire, has no gate over the limit. The top of the present flow has not been read, and it is not signed off at this head (signoff/pending, ``antenna-gds``).
