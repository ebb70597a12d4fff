Integration notes
=================

The compositor is delivered as two hardened levels.
The partition ``plane`` is hardened once and placed four times inside the top level ``compositor``.
The top also contains seven SRAMs, and the chip sees one block with 15 SRAMs.
Each figure below names the run that produced it, as listed in the document Runs.
Figures for the plane are from run P10, whose views the top read up to run C21.
Figures for the top are from run C16 and are marked (C16), because C16 was the last complete sign-off run of the top on the earlier outline.
From commit b3b0ca1 on, the plane has a fixed outline of 1,132.8 x 1,000.2 um and the top 3,319.2 x 2,082.8 um (1.594:1).
The current databases on that outline are P13 and C26, whose sign-off results are given under Sign-off status below and in the document Top closure. The other figures of this document have not yet been measured again on them.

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
     - 1,167.3 x 970.2
     - 243, all on one edge (east as drawn), between y = 590 and 895 um
     - Metal3
     - P10
   * - compositor
     - 3,388.3 x 2,022.3 (C16)
     - 792 (west 86, south 682, north 24)
     - west on Metal3 and Metal5 (43 each) at 0.42 um, south and north on Metal2
     - C16

The four planes are placed north-west (MX), south-west (R0), north-east (R180) and south-east (MY).
In these orientations the pin edge of each plane faces the central column.
On the top, the west edge carries APB, both clocks and both resets.
The south edge carries the three streams and ``seq_done`` in the order given in Compositor interface, section South-edge pin order.
The north edge carries the scan ports.
The ports themselves are listed in Compositor interface, sections Top-level ports and Plane partition ports.
All top outputs are driven from registers.

Power
-----

The supply pins of the plane are TopMetal1 straps, 3.0 um wide at a pitch of 37.8 um over the whole height of the plane (30 VDD, 31 VSS).
The top joins them to its power grid through a macro grid that only connects.
The supply pins of the top are TopMetal2 straps, 4.0 um wide, that run east to west across the whole die, with 26 straps of each net at a pitch of 75.6 um (C16).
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
     - 0.051% (0.615 mV)
     - 0.040% (0.474 mV)
     - P10
   * - compositor
     - 1.0%
     - 0.076% (0.907 mV) (C16)
     - 0.076% (0.917 mV) (C16)
     - C16

Power on the workload run is 37.5 mW at typical for one plane (P10), and sign-off gives 201.0 mW for the top (C16).

Clocks
------

``clk`` (117 MHz, 8.547 ns) and ``pclk`` (50 MHz, 20 ns) enter on the west edge and are asynchronous to each other.
The clock trees are built inside each level.
The integrator drives the two pins and accounts for the insertion delay of the block given below.
No clock latency outside the pins is assumed by the constraints.

The table gives the latest clock arrival at each kind of sink, measured from the clock pin of the top on the final database of C16 with extracted parasitics.
For the plane registers, the figure is the arrival at the plane clock pin plus the internal latency stated in the timing view of the plane (``max_clock_tree_path``, 1.467 ns at slow and 0.703 ns at fast from run P10).

.. list-table::
   :header-rows: 1

   * - sinks (C16)
     - count
     - slow, min / mean / max (ns)
     - fast, min / mean / max (ns)
   * - top registers on clk
     - 4,636
     - 3.00 / 3.25 / 3.64
     - 1.40 / 1.51 / 1.71
   * - plane clock pins
     - 4
     - 1.58 / 1.59 / 1.62
     - 0.77 / 0.78 / 0.81
   * - plane registers through the view
     - 4
     - 3.04 / 3.06 / 3.09
     - 1.47 / 1.48 / 1.51
   * - SRAM clock pins
     - 7
     - 2.20 / 2.22 / 2.24
     - 1.02 / 1.03 / 1.06
   * - top registers on pclk
     - 647
     - 1.74 / 1.82 / 1.90
     - 0.82 / 0.85 / 0.89

The SRAMs are clocked about 1 ns ahead of their registers on purpose, to cover their input hold at slow.
The sign-off clock check reports the following figures for the same tree.

.. list-table::
   :header-rows: 1

   * - figure
     - plane (P10)
     - compositor (C16)
   * - mean clock latency at slow
     - 1.613 ns
     - 3.195 ns (C16)
   * - clock skew at slow
     - 0.296 ns
     - 0.647 ns (C16)
   * - skew of the port registers on clk at slow, limit 0.5 ns
     - 0.149 ns
     - 0.211 ns (C16)
   * - skew of the port registers on pclk at slow, limit 0.6 ns
     -
     - 0.083 ns (C16)
   * - worst clock slew at typical, limit 150 ps
     - 55.9 ps
     - 111.6 ps (C16)

The figures above come from the corner report of the top-level flow (slow and fast, written for the final database of C16) and from the sign-off reports of P10 and C16.
The finishing report of the flow gives a setup skew of 2.08 ns on clk.
That report counts the planes at their clock pins without their internal latency, and its figure is therefore not a skew between registers.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain.
Both enter on the west edge, are active low, and are asserted asynchronously.
Each is released through a two-stage synchronizer in the domain that it resets, and is seen in the other domain through a two-flop synchronizer.
The ``rst_n`` pins of the planes are driven from the core reset synchronizer of the top, and the integrator does not drive a plane reset.

Each reset pin must be held low for at least five pclk cycles (100 ns) with both clocks running, so that the other domain clears its end of the command queue and of the event toggles before the release.
Either reset can be applied alone, with the effects in the table.

.. list-table::
   :header-rows: 1

   * - item
     - rst_n alone
     - presetn alone
   * - running pass, sequencer, stream readies, wb_valid, seq_done
     - cleared at once, the pass is lost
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
     - kept, with every write made before rst_n fell
     - kept

The core sees ``presetn`` at the second rising edge of clk after it falls.
The pclk domain leaves reset at the second rising edge of pclk after ``presetn`` rises, and an access then gets three wait states until the state of the other domain is known.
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
     - P10
   * - top 0 to 7
     - clk
     - one plane chain each, two for each plane
     - 1,264 or 1,265
     - C16
   * - top 8, 9
     - clk
     - the top's clk flops
     - 2,225 and 2,240 (C16)
     - C16
   * - top 10
     - pclk
     - the top's pclk flops
     - 637 (C16)
     - C16

The top floorplan check traces the same chains through the database and counts 2,314 and 2,315 scan flops on chains 8 and 9 (C16), against the 2,225 and 2,240 shifts of the simulation.
We have not yet found the cause of that difference.
A tester program must therefore take its lengths from the simulation and be checked against the next run.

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
Shift mode passed setup and hold at all corners in the sign-off of C16.
Flat timing across the hierarchy gave +2.748 ns setup at slow and +0.007 ns hold at fast in shift mode (C16).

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
Beyond its pins the top has 19 timing exceptions in the functional mode, among them three multicycle paths, and 840 of its 24,728 endpoints are excepted (C16).
The exceptions of C16, which are the crossings and the pass-weight multicycle, are described in Implementation notes, section Timing exceptions.
The constraints that C17 is built with no longer hold the pass-weight multicycle.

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
That check and the top floorplan check (``no 1024x64 macro``) passed on the final results of P10 and C16.

Sign-off status
---------------

The design is not signed off.
The plane signs off and the top does not.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - setup at slow
     - hold at fast
     - open items
   * - plane
     - P13
     - SIGNOFF PASS, 31 checks passed
     - +0.693 ns (func)
     - +0.092 ns
     - none
   * - compositor
     - C26
     - not signed off
     - -0.399 ns on 4 endpoints (func), met (shift)
     - +0.097 ns
     - functional setup, one SRAM input slew

The open items of C26 are these:

- Four registers of alpha lane 0 miss functional setup at slow by up to 0.399 ns (TNS -1.077 ns), on paths through the lane's divider with long wires on weak drivers.
- The data input ``A_DIN[18]`` of ``u_alpha_store.g_bank[0]`` reads 0.6069 ns of slew at slow against the pin's limit of 0.5952 ns.

On C26 the sign-off passed DRC, LVS, antennas, routing, equivalence, crossings, clocks, gate simulation, mutants, power and IR drop, and the outline goal.
The project's scan shift, four-state reset and target checks passed on both final databases.
Flat timing across the hierarchy failed on C26, with -0.001 ns setup at slow and -0.074 ns hold at fast in the functional mode, the hold misses on the top's stream input registers where sign-off reads hold met.

These were not measured, or not judged:

- The DRC and LVS of the top treat the planes and SRAMs as black boxes, and the DRC does not check density. The DRC and LVS of the plane itself are clean in P13.
- A stricter copy of the PDK antenna deck, in which only a diode protects a gate, flags four gates in the GDS of C16 against the ratio limit of 200, three of them inside SRAMs. Sign-off and the router's antenna check pass them, and the cause is open.
