Top runs C3 to C8: scan, clock tree, antennas and global routing
================================================================

These runs brought up the top's stages after placement in a separate work folder, on 6 threads.
C3 and C4 read the plane's views of run P3, and C5 to C8 those of run P5, which have the same outline and pins.
None reached detailed routing, so the top has no routed database yet.

Scan
----

All top-level flops except the 17 synchronizer first stages are replaced by their scan equivalents before the power grid is built, 5,042 in all.
After global placement the flops are stitched by location into chain 8 (2,202 flops) and chain 9 (2,203) on clk and chain 10 (637) on pclk, each with a buffer at its scan input, and the ties that held ``scan_out[10:8]`` low are removed.
The swap first failed in C3, because it deleted the entry flops of the command queue that the crossing exceptions in the SDC name, and the written SDC then held an exception with an empty ``-from``.
The script now drops those exceptions before the swap and reads the SDC again after it.
The top floorplan check traces all 11 chains and was seen to fail on a database with one scan input cut and chain 10 cut from its port.

Clock tree
----------

The plane's view gives its internal latency as ``max_clock_tree_path`` (1.61 ns at slow for P3, 1.49 ns for P5), and the tree builder counts it at the plane's clock pin.
In C7 the plane pins are reached at 1.70 to 1.79 ns at slow, so plane registers sit at 3.19 to 3.28 ns, against 3.04 to 3.55 ns (mean 3.27 ns) for the top-level registers and 3.24 to 3.49 ns for the SRAM clock pins. At fast the plane registers sit about 0.15 ns after the mean of the top-level registers.
The clock pin of each SRAM is taken out of the tree before it is built, and gets a dedicated buffer beside the nearest register leaf afterwards.
After the tree the port budgets are read again and timing and hold are repaired at both corners (setup +0.002 ns and 1,041 hold cells in C4).

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result at global route
   * - C3
     - scan, tree hooks, diodes at the planes, Metal5 derated 0.1 instead of 0.3
     - West pin field clean (it overflowed on C2's placement, where the 86 APB, clock and reset wires cross the 27.9 um channel on Metal3 and Metal5 only). Over the store stack 934 to 965 edges overflowed without falling, and the run was stopped at iteration 15.
   * - C4
     - ties shared by up to eight pins in 20 um (5,282 to 1,949), derating Metal3 0.2, Metal4 0.15, Metal5 0.1, TopMetal1 0.15
     - no overflow, but about 25 link nets of the northern planes detoured 7 to 11 mm round the die (4.36 m routed against 2.76 m estimated), setup -8.90 ns
   * - C5
     - P5's views, column 920 um
     - Stopped after the tree. The grid failed in the east channel (PDN-0179) until the rows between the planes of a side were cut back to the column
   * - C6
     - central column 1,000 um instead of 920 um
     - No overflow, 3.86 m routed. After the flow's repair setup -0.19 ns (26 endpoints), hold -0.03 ns. The antenna repair then left 38 overflowing edges west of the transfer tables
   * - C7
     - antenna repair after detailed routing instead of at global routing
     - no overflow at the first route, 37 edges over by 1 to 3 at the west mouth of the tables' channel after the repair, setup -0.28 ns / -3.40 ns on the luminosity lane sums, hold met
   * - C8
     - tables' channel 60 um instead of 40 um, tree balanced in levels across clock gates
     - Setup -0.69 ns during the repair, stopped. The wider channel moved the luminosity lanes, and the level balancing is obsolete in this OpenROAD version (CTS-0132). Both are reverted, and the settings are those of C7.

The overflow over the store stack in C3 came from hold cells in front of the alpha banks' data inputs (the SRAMs need about 1.0 ns of hold at slow) and from tie cells left outside the full channel, which legalization pushed over the SRAMs.
The worst setup path of C6 and C7 runs from the sequencer's pass weights on a gated branch (3.42 ns) to a luminosity lane sum on an ungated leaf (3.10 ns), so 0.32 ns of it is skew between a gated and an ungated branch.

Open points
-----------

- The 1,000 um column gives a die of 3,380.2 x 2,014.7 um, an aspect ratio of 1.68 against the specification's 1.6:1.
- The pass parameters are held for a whole pass, so the paths from them to the luminosity lanes could take a multicycle constraint with a bench assertion, or a pipeline stage.
  Neither has been made yet.
- Detailed routing, the antenna repair after it, fill, the final report, the GDS merge and any sign-off run of the top have not run.
- Synthesis merges the link registers of the four planes on the shared weight buses (``wt_mix`` and likely ``wt_alpha_b``), so one register per bit drives the pins of all four planes across the column, about 2 mm of wire, instead of one link row per plane.
- The SRAM clock pins are on the register tree, so their 1.0 ns hold is met by delay cells. The early bank branch of the plane has not been tried at the top.

The open points above are taken up in runs C9 to C11 (Top routing: runs C9 to C16).
