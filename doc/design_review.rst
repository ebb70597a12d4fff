Design review
=============

The compositor was reviewed against the requirements at the planning stage, before any design work.
The review worked concrete cases through the design, covering ordinary operation, limits and mode changes, and budgets across boundaries and corners.
A second reading found three more cases in the reset and table handling.

The changes made after RTL freeze were each read the same way, against the specification and the change alone.
They touched these parts of the design:

- the luminosity lanes (rows L)
- the top floorplan's repeater bay and column width (rows F)
- the plane's outline (rows O)
- the core reset, the SRAM port registers and the stream error events (rows S)

Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it.
Bench runs are named by their plusargs in the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Reads at fixed clocks after each beat meet the fixed writes on one bank at full rate (alpha bank 0 at clock 10, plane bank 0 at clock 16). Dropping src_ready on each clash costs 84 clocks a pass, and the tile comes to 1,265 clocks.
     - serious
     - Reads are prefetched in pixel order into operand queues and take free slots. Writes are half words at a fixed clock after each beat. The sequencer is the only scheduler.
     - bench runs workload and gaps (same tile and latency figures), bit-exact comparison with the model in each run
   * - R2
     - Whole-word writes make the first beat of a group wait for its partner, so a 3-clock src_valid gap inside a group writes beat 2g after 19 clocks.
     - serious
     - Half-word writes with the byte mask at a fixed clock after each beat.
     - bench run gaps (gaps of 1 to 3 clocks inside groups)
   * - R3
     - seq_done minus the last transfer times only the last beat, which is a second half, so a late first half would go unseen.
     - serious
     - Every beat has the same latency by construction, which the specification states.
     - bench run gaps, with a gap inside the last group and just before the last beat
   * - R4
     - With backdrop alpha 128 and color 0, a non-isolated group and one Normal object of color 255 and alpha 128, GROUP_END with effective alpha 192 writes (146, 224) where PDF gives (170, 192).
     - serious
     - A non-isolated group ends in Normal only, with result alpha a0 + mk(an - a0) and mix weight mk an / ar. Another mode is a command error.
     - bench run nonisolated, model test of the same case
   * - R5
     - An isolated mask group with a white object at alpha 128 over a black BC gives luminosity 255, where PDF composites over BC first and gives about 127.
     - minor
     - The mask-fill form of GROUP_BEGIN sets BC with alpha 255.
     - bench run maskedge
   * - R6
     - After ten commands both queue pointers are at 10. presetn alone then sets the write pointer to 0, and the core counts 22 entries and replays stale commands. rst_n alone replays ten, and the pass-done toggle raises a false interrupt the same way.
     - serious
     - Each reset reaches the other domain through a synchronizer and clears both sides of the queue, both pointer synchronizers and both toggle ends. Queued writes get PSLVERR while the core is seen in reset.
     - bench runs core_reset and apb_reset, unit bench of the host interface
   * - R7
     - A LOAD of tile N+1 started while WRITEBACK of tile N is stalled by wb_ready overwrites level 0. A blend-mode write queued between two CONTENT passes reaches pixels of the first pass still in flight.
     - serious
     - A pass starts only after the previous one drains and latches its parameters when it starts.
     - bench run stalls
   * - R8
     - seq_done was defined only on level-store writes, so WRITEBACK and MASK gave no event.
     - minor
     - seq_done pulses once for every pass, after its last store write or after the wb_last transfer.
     - each bench run counts one seq_done for each queued pass
   * - R9
     - The flow's platform carries no RM_IHPSG13_1P_256x16_c2_bm_bist, so the top cannot be synthesized or placed with its tables.
     - serious
     - Set-up adds the 256x16 views from the kit's SRAM library to the run-time platform, and a check fails on a missing view or on any 1024x64.
     - CI flow set-up and view check, seen to fail on a copy without the view
   * - R10
     - The flow's tracks on Metal3 and Metal5 are 0.48 um apart, so the 30 um west channel has about 124 tracks, not 140, and the stock pin placer uses Metal3 alone.
     - minor
     - West pins on Metal3 and Metal5 at one-track pitch, 86 wires in 124 tracks.
     - top floorplan check (pin sides and layers), global-route overflow at the first top-level route
   * - R11
     - The first writeback beat comes 8 to 9 clocks after the sequencer starts the pass, not 6.
     - minor
     - The tile budget is recounted with 9, giving 1,185 of 1,200.
     - FIGURE tile_cycles of bench run workload
   * - R12
     - The SRAM fast views are characterized at fast_1p32V_m55C and the cells at fast_1p32V_m40C, so an unpaired corner could leave SRAM hold unchecked.
     - minor
     - The corner set-up pairs them and says so.
     - fast-corner hold report of the sign-off run, which names the SRAM views it read
   * - S1
     - presetn alone falls 0.1 ns before a clk edge while the core pops a queued write. An asynchronous clear in the clk domain then changes the read pointer and empty flag inside the setup window of the sequencer, which can take a mixed entry. rst_n alone likewise changes PSLVERR and the write pointer while the APB master samples.
     - serious
     - A domain sees the other reset only through a two-flop synchronizer and clears its queue side synchronously. APB accesses get wait states for three pclk cycles after a reset until the other domain's state is known.
     - unit bench of the host interface, bench runs core_reset and apb_reset
   * - S2
     - A TABLE_WRITE queued behind MASK 0 reaches the single-port tables while the pass reads them, so four pixels get wrong coverage or the write is lost, and later pixels use a mix of two curves.
     - serious
     - A TABLE_WRITE entry is taken only while no MASK pass runs or drains.
     - bench run apb_errors (table write queued behind a MASK)
   * - S3
     - CONTENT has 400 beats left when presetn alone is pulsed, and the host queues LOAD. The finished CONTENT raises an interrupt that reads as the end of LOAD, so every later completion is counted one pass early.
     - serious
     - A pass that runs while presetn is seen in the clk domain finishes and pulses seq_done, but its completion is not sent to pclk.
     - bench run apb_reset, unit bench of the host interface
   * - L1
     - The luminosity lanes gain a register, so a MASK pass writes its last coverage word one clock later (T+13). With the old drain of 12 clocks the pass would end, and its write counter clear, one clock before that write.
     - serious
     - The sequencer's MASK drain is 13 clocks, and seq_done comes at S+524. A TABLE_WRITE queued behind the pass is taken only after the drain.
     - each bench run with a MASK pass (bit-exact mask store), bench run apb_errors
   * - L2
     - The weights now reach the pair registers through one multiplication and one addition, and were expected to meet one clock. They missed by 1.12 ns at global route.
     - minor
     - The two-clock exception stays, from the pass weights to the pair registers, with the assertion in the luminosity unit.
     - run C20 global-route timing, the assertion in each bench run
   * - F1
     - A clock net keeps a long wire after one repeater, because its root is at the column's centre, 1,000 um from the bay.
     - serious
     - Any repeated piece still over 100 fF on the global routes that runs on into the column gets a second repeater at the channel's mouth (160 fF up to run C21).
     - run C20's repeater step (every piece at most 154 fF, so no second repeater was needed), run C22's repeater step (44 second repeaters)
   * - F2
     - At 850 um the gaps beside the 784.5 um store stack are 32.6 um, too narrow for rows after the halos, so the northern planes' link registers lose their room.
     - serious
     - The column stays at 1,000 um. The die reaches 1.594:1 by the plane's outline instead (rows O).
     - runs C17 (3,067 overflowing edges after 25 rounds) and C20 (detours, setup -18.7 ns on global routes)
   * - F3
     - The bay's VSS strap and the bay's rows were placed by two separate rules, and a channel slightly taller would put the strap outside the bay and stop the flow.
     - minor
     - The bay accepts any TopMetal2 strap that crosses its TopMetal1 straps, and the added strap is placed inside the bay's rows.
     - floorplan of runs C17 to C22 and trial C23
   * - F4
     - A plane slightly taller would leave three bay rows, too few for the repeaters.
     - minor
     - The bay step stops unless the channel holds five rows.
     - floorplan of runs C17 to C21
   * - F5
     - The via template for the bay's TopMetal2 connection could be taken from a plane's macro grid, sized for its 3.0 um pins, not for the 2.2 um bay straps.
     - minor
     - Templates are taken only from the column's own grid, by name and size.
     - floorplan of run C21 (via6_7_2200_4000 in the bay)
   * - F6
     - The clock repeaters move every register's arrival after the port budgets were set at the tree.
     - minor
     - The constraints are read again after the repeaters go in, and hold repair keeps 0.1 ns in hand in the repair stage.
     - sign-off port budgets and hold
   * - F7
     - A tolerance of 0.05 passed 1.65 itself, which rounds to 1.7.
     - minor
     - The floorplan check fails at 1.65.
     - floorplan check on C16's database (fails at 1.675)
   * - O1
     - With the plane's outline derived from utilization and aspect ratio, a change of 0.001 in the ratio moves the west channel by a fraction of a row, and the bay drops from five rows to four (aspect 0.875).
     - serious
     - The plane has a fixed outline of 1,132.8 x 1,000.2 um, whose height leaves 2.28 um over whole rows, in the middle of the 2.01 to 2.56 um that give five bay rows. The bay step still stops unless the channel holds five rows (FLW 452).
     - floorplan of trial C23 (five bay rows)
   * - O2
     - If no regular TopMetal2 strap crosses the bay, a strap added outside the bay's rows would carry its TopMetal1 straps into the planes' halos.
     - minor
     - The supply step adds the missing net's strap only inside the bay, 2 um from its edges and 9 um from all other straps, and stops otherwise (FLW 402). The bay step checks that both nets cross the bay (FLW 455).
     - floorplan of trial C23 (regular VSS strap and added VDD strap over the bay)
   * - O3
     - The top's timing at the new outline was judged at global route with the plane's clock-tree views, not its routed views, so a routed plane may read differently at the top.
     - serious
     - The next full run builds the top on the routed plane's views and is judged by sign-off.
     - trial C23 global route (-0.05 ns on 2 endpoints). Run C24, on the routed plane P12, read -0.38 ns at global route without overflow. Run C26, on the routed plane P13, was judged by sign-off, with hold +0.097 ns and a setup miss of 0.399 ns on four registers of alpha lane 0. Run C27, the same route with weak drivers buffered by the repair, gave SIGNOFF PASS (setup +0.147 ns, hold +0.093 ns).
   * - O4
     - Comments in the flow still gave the 1,170 um channel and the 1.675:1 die.
     - minor
     - The comments give the new figures.
     - read of the flow's floorplan scripts
   * - S1
     - rst_n falls 0.1 ns before the edge that writes a queued TABLE_WRITE. The asynchronously cleared write request drops the table's A_MEN and A_WEN, raises A_REN and switches A_ADDR from the entry's index to a lane's luminosity inside the macro's setup window, so the byte may land at an index that the host never addressed and no error is raised. The port enables of the alpha, mask and plane banks were cleared the same way.
     - serious
     - The core reset passes the two-flop synchronizer in both directions, so the core and the planes clear just after the second clk edge after the fall. The registers that drive the SRAMs' enables and writes take the reset at the next edge through a timed path, so every SRAM input changes only at a clk edge and an access registered at the macro ports is made whole. A first version cleared those registers asynchronously, and the plane's reset tree, built for recovery alone, then brought the clear of its bank enables 0.49 ns late to the macros' setup at the next edge (run R13). Compositor interface, section Resets, gives the writes that a cut pass leaves.
     - ``make sram-pins-check`` (fails on the RTL before the in-step reset), bench run core_reset, and ``make flat-timing``, which fails on any path from a clear pin to an SRAM input (seen to fail on the plane of R13)
   * - S2
     - A LOAD with disagreeing last flags on beats 40 and 320 raises STREAM_ERROR for beat 40 only, after the host has cleared it. When the first disagreeing beat falls while presetn is seen, the pass raises none. The same holds for CONTENT.
     - serious
     - Every disagreeing last flag raises the event, merged only as section APB timing of the compositor interface states.
     - bench runs apb_errors and apb_reset (both fail on the earlier RTL)
   * - S3
     - The written reason for the queue-entry exception said that an entry is written a full pclk cycle before its write pointer changes, but both load at the same pclk edge.
     - minor
     - The reason given is that the core selects an entry only after its pointer has passed both synchronizer stages and ``write_seen``, at least three clk edges later.
     - read of the functional constraints against the command queue RTL
