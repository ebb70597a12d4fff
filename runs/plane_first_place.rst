Plane, first placements (P1 and P2)
===================================

The first plane run used the first synthesis (18,601 cells from the flow's Yosys, 14,367 from a plain Yosys mapping) on a floorplan sized at 52% utilization.
Detailed placement failed in P1 (``3_5_place_dp`` failed, picture kept under the build folder), and P2 placed the design.
Global routing then stopped with ``GRT-0116 Global routing finished with congestion``, twice, with the congestion at the mouth of the bank channel where the address, write-data and capture registers of both banks meet the logic.

For P3 the bank channel was widened from 50 to 60 um and the macro halo along it cut from 5 to 2 um, as the committed configuration of that run shows.
P3 placed and routed.
The placed figures are before the flow's repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS / TNS at slow, before timing repair (ns)
     - result
   * - P1
     - n.a.
     - detailed placement failed
   * - P2
     - -1.43 / -542
     - global routing stopped on congestion (GRT-0116)
   * - P3
     - -1.21 / -398
     - routed, WNS -0.23 ns after routing

