Compositor, placement (C1 and C2)
=================================

The top was placed with the four planes as hardened blocks and the seven top macros in the central column.
The die is 3,300.5 x 2,014.7 um, an aspect ratio of 1.64, with a 30 um channel between the upper and lower plane of each column and a central column 920 um wide.
The column was first planned at 850 um, which overflowed beside the store stack at the first global route, so it was widened by 70 um to keep rows for the link registers of the northern planes.

C1 used a stand-in view of the plane.
C2 used the views written from the routed plane (P3), one corner to a session, and filled 44.3% of the rows with cells.

.. list-table::
   :header-rows: 1

   * - after placement, slow corner
     - C1
     - C2
   * - WNS (ns)
     - -1.51
     - +0.18
   * - TNS (ns)
     - -17.8
     - 0

The ideal-clock hold misses of C2 (-0.80 ns) are before the clock tree and hold repair, and are not judged.

The flow synthesized the top to 33,322 cells, against the planned 15,000.
The eight alpha and luminosity lanes are 14,832 cells of that in a plain Yosys mapping.
The placed top holds 5,285 tie cells, one sg13g2_tiehi for the reset pin of each flop that has no reset, because the kit has no flip-flop without a reset pin.

Hold with ideal clocks is -0.80 ns at the slow corner and -0.33 ns at the fast one, all on the data inputs of the stores, and is left for repair after the clock tree.
An analysis global route (not saved) left 10 overflowing edges, all in the west pin field, whose pins sit one Metal3 or Metal5 track (0.42 um) apart.
The alpha lane's ``masked_alpha`` stage (a multiply and the rounding divide by 255) took about 9.5 ns after placement in three of five earlier placements on a stand-in plane view, against 8.3 ns available, and passes in C2 with 0.61 ns.
Its margin depends on placement.
The static drop with every net toggling in a fifth of the cycles is 0.04% on VDD and 0.09% on VSS, and with the timer's default activity 2.83% on VDD, against the share of 1.0% allotted to the top.
It is to be judged again with the activity of the bench.

Not run: scan stitching of the top-level chains, clock tree, routing and sign-off of the top.
