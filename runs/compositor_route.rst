Top routing: runs C9 to C16
===========================

These runs follow C7 (Top runs C3 to C8: scan, clock tree, antennas and global routing, section Global routing), which ended at global route with setup -0.28 ns on the pass weights into the luminosity lanes.
All three use the central column of 1,000 um, the settings of C7 and the slow corner of the flow reports.

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS / TNS (ns), endpoints
     - hold
     - slew, capacitance
     - worst path
   * - C7
     - (for comparison)
     - -0.28 / -3.40, 26
     - met
     - 11, 0
     - pass weights (pass clock gate) to a luminosity lane sum
   * - C9
     - two clocks from the pass weights to the lane sums, with the assertion that covers it, and P6's views
     - -0.28 / -0.98, 30
     - met
     - 9, 1
     - ``u_link_c.wt_alpha_b[19]`` to an alpha lane's ``result_alpha``
   * - C10
     - the links' ``wt_alpha_b`` and ``wt_mix`` behind clock gates, and P7's views
     - -0.10 / -0.37, 13
     - met
     - 11, 0
     - an alpha lane's ``source_alpha`` to ``masked_alpha``
   * - C11
     - C10's placement, with each SRAM clock branch starting eight buffers above its leaf
     - -0.08 / -0.65, 18
     - met
     - 0, 0
     - a link's ``capture_low`` to a luminosity lane sum

In C9 the pass-weight paths were gone, and the worst path started at a register that synthesis had made out of five registers with the same input, the copies of the backdrop alpha in the four links and ``backdrop_alpha_2`` of the alpha lanes.
That one flop drove the result-alpha arithmetic and the pins of all four planes, and sat 0.33 ns later on the tree than the alpha lanes.
With the links' weight registers behind clock gates on their strobes, which is how the planes sample them, each link keeps separate registers and C10 improved to -0.10 ns.

Detailed routing of C10
-----------------------

C10's global route had one overflowing edge, beside the transfer tables.
The detailed router went from 22,374 markers after its first round to 8,609, 7,624 and then slowly down to 444 after ten rounds, which took 70 minutes on 8 threads::

   [INFO DRT-0199]   Number of violations = 22374.
   [INFO DRT-0199]   Number of violations = 8609.
   [INFO DRT-0199]   Number of violations = 7624.
   ...
   [INFO DRT-0199]   Number of violations = 444.

Of those 444, 301 were shorts and 129 spacing errors, 239 on Metal4 and 128 on TopMetal1, almost all at x 1,500 to 1,800 um and y 1,300 to 1,700 um, over the mask store and the lower alpha bank, many against VDD and VSS.
The nets there run from hold delay cells (``sg13g2_dlygate4sd3_1``) at y 1,270 um up across the mask store to the address and data pins of the lower alpha bank at y 1,724 um.
The tree repair had put 1,029 hold cells in, 200 of them straight in front of SRAM pins, because the SRAMs need about 1.0 ns of hold at slow and were clocked with their registers, and the full channel between the alpha banks pushed the cells out across the store stack.
The run was stopped at its thirteenth round (422 markers).

C11 hangs each SRAM clock eight buffers above the register leaf nearest to it, about 1 ns earlier at slow.
The hold on the SRAM inputs is then covered by the clock, and the SRAMs' read data get that much more time.
The tree repair put in 598 hold cells, 28 of them in front of SRAM pins.

Detailed routing of C11
-----------------------

C11 was routed with at most 20 rounds on 8 threads.
Its markers fell faster than C10's but stopped falling in the same place::

   round      0       1      2    3    4    5    6    7    8    9   10   11   12   13   14   15
   C10   22,374   8,609  7,624  ...  961  608  517  491  481  444
   C11   22,081   7,944  6,898  634  374  300  266  238  230  227  200  174  167  162  154  145

After round 15, 140 of C11's 145 markers lay over the mask store and the lower alpha bank (99 shorts, 41 spacing errors, 96 of them on Metal4, 21 on Metal5 and 18 on TopMetal1), many of them against VDD and VSS, on nets such as the alpha banks' read data (``alpha_capture``).
The SRAM abstract blocks Metal4 only in strips and carries its supply pins on Metal4, so the global router counts Metal4 tracks over the SRAMs that the detailed router cannot use cleanly, and vertical nets that cross the store stack are given those tracks.
Round 18 ended at 132 markers, and the run was stopped in round 19 to free the machine, before its antenna rounds, so it has no final database, GDS or sign-off run.

Run C12, global route only
--------------------------

C12 repeats C11's global route from its tree database with Metal4 blocked over each SRAM (``flow/compositor/global_route.tcl``), so that nets cross the SRAMs on Metal5 and TopMetal1 only.
Its first route had 24 overflowing edges (overflow 1 or 2), none of them over the store stack.
All lay at the west mouth of the transfer tables' channel, as in C11 (28).
After the flow's repair, setup was -0.10 ns (TNS -0.26 ns, 9 endpoints, an alpha lane's ``coverage`` to ``masked_alpha``), hold was met and no slew, load or fanout limit was missed.

Detailed routing of C12
-----------------------

C12 was detail-routed on 6 threads and stopped after its sixth round, since its marker count fell more slowly than that of C11::

   round      0       1      2    3    4    5
   C11   22,081   7,944  6,898  634  374  300
   C12   22,029   7,943  7,302  869  832  827

The Metal4 blockage had moved the trouble up one layer.
Of the 832 markers in the report after round 5, 565 were on TopMetal1 (342 spacing errors, 223 shorts) and 168 were Metal4 shorts, and 805 lay at x 1,500 to 1,750 um and y 1,250 to 1,750 um::

   violation type: Metal Spacing
           srcs: net:net15568 net:VSS
           bbox = (1591.3800, 1377.1800) - (1592.0800, 1390.8200) on Layer TopMetal1

These nets run from buffers at y 1,100 to 1,230 um, south of the store stack, up across the mask store to the write data and address pins of the lower alpha bank (y 1,724 um) and to the data inputs of the upper bank's port registers in the channel between the banks.
The technology gives TopMetal1 a pitch of 2.28 um, but its width and spacing are 1.64 um each, so two neighbouring tracks cannot both carry a wire.
The global router counted every track, while the detailed router could use at most every other one.

Run C13
-------

C13 is the committed flow from synthesis, with TopMetal1 tracks at 3.28 um (``flow/compositor/tracks.tcl``).
Its first route overflowed on one edge at the fifth extra iteration and none at the end, and the flow's repair left setup at -0.14 ns (TNS -1.18 ns) with hold met.
The detailed router cleared the store stack within four rounds::

   round      0       1      2    3    4   5   6   7   8   9  10  11  12
   C12   22,029   7,943  7,302  869  832  827
   C13   21,947   7,834  7,348  461  109  42  34  33  31  28  24  21  21

After round 10, 18 of the 24 markers were Metal2 shorts and spacing errors at the west end of the transfer tables (x 1,300 to 1,360 um, y 690 to 790 um), on the root nets of the command queue's gated entry clocks (``clknet_0_u_host_interface.u_queue.g_entry[8].entry_clock`` and its neighbours) against the queue's data nets.
Three more were spacing errors between the clk and pclk pins on the west edge, which sit one Metal3 track apart::

   violation type: Metal Spacing
           srcs: net:clk net:pclk
           bbox = (0.0000, 1002.6400) - (1.5400, 1002.8600) on Layer Metal3

The tree builder gives its root nets a non-default rule of double spacing, so neither could be mended where the tracks are full, and the router would have gone on to its 64th round at about six minutes a round.
C13 was stopped in round 12.
The next run takes the default rule on every clock net before global routing (``flow/compositor/global_route.tcl``, 201 nets).
The last three markers of C13 were Metal5 shorts at the write data pins of the lower alpha bank, on nets from buffers south of the store stack.

Run C14
-------

C14 is the committed flow from C13's tree database (the stages before global routing were unchanged), with the default rule on every clock net.
Global routing cleared its last overflow during the extra iterations, and the flow's repair left setup at -0.16 ns (TNS -1.08 ns) with hold met.
Detailed routing reached zero markers in eight rounds, 57 minutes on 8 threads::

   round      0       1      2    3    4    5    6    7
   C13   21,947   7,834  7,348  461  109   42   34   33
   C14   20,540   7,320  6,323  183   13    7    7    0

The last seven markers of rounds 5 and 6 were Metal5 shorts beside the west pins (``prdata``, ``pwdata``), which sit one track apart on Metal3 and Metal5, and one at the lower alpha bank's pins.
Round 7 cleared them.
The router's antenna repair then took three rounds (377, 28 and 3 violations, 682 diodes), each followed by a detailed route back to zero markers, and the stage ended after 1 hour 43 minutes with no marker and no antenna violation.

Repair stage and GDS of C14
---------------------------

The repair stage read C14's routed database with extracted parasitics scaled as sign-off scales them::

   eco before: setup -0.809 ns, hold -0.015 ns
   eco before: 39 slew, 51 capacitance, 19 fanout violations
   eco: 234 long nets buffered at their drivers
   eco: 1052 nets routed again

The detailed router took the 1,052 changed nets back to zero markers in seven rounds, and two antenna rounds (71 and 6 violations, 175 diodes) ended clean as well.
The stage took 38 minutes, and the final report and the GDS merge another five.

Sign-off of C14
---------------

``signoff run signoff/compositor.toml`` was started whole on C14's final database and GDS, on 12 threads.
Every check but DRC reported within 22 minutes, and 27 of those 29 passed, among them LVS (with the planes and SRAMs as black boxes), routing, antennas, equivalence, crossings, clocks, gate simulation, mutants, power and IR drop (0.08% on each rail against the top's share of 1.0%).
The kit's DRC decks were still running on the 192 MB merged GDS after 12 minutes, and the plane's decks had taken up to 49 minutes on its 73 MB GDS, so the run was stopped there to land the work.
It has no verdict and recorded no figures, and DRC of the top is not judged.
The timing and electrical checks came out as follows::

   FAIL  electrical   7 of 19 items passed
           fail slew/func/slow_1p08V_125C: 30 pins over; worst ANTENNA_410/A 3.299 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 12 pins over; worst fanout18077/X 530.5 fF (at most 300)
   FAIL  slack        38 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.081544 ns (at least 0), u_link_c.capture_low[30]$_DFF_P_/Q to
                u_luminosity_unit.g_lane[3].u_lane.sum_high[7]$_DFF_P_/D; 4 of 11839 endpoints miss, by 0.2048 ns in all
           fail setup/shift/slow_1p08V_125C: -6.0274 ns (at least 0), rst_n to u_host_interface.u_core_reset_sync.stage1$_DFF_PN1_/D

Hold is met in both modes at every corner.
The slew and capacitance misses are on nets that the repair stage itself buffered.
The fanout buffers that ``repair_design`` put on the backdrop-alpha broadcast (``fanout18075`` to ``fanout18077``, which drive the links' ``wt_alpha_b`` registers of three planes and the alpha lanes) and the long-net buffers were placed and judged by wire load, and their routed nets cross the column, so the routed loads reach 0.35 to 0.53 pF.
A second repair round on the routed and extracted database after the first is the fix that follows from this.
The four setup misses in the functional mode are the luminosity lane sums from the links' captured plane data, the same paths as at global route.

The shift-mode misses are not a layout fault.
In shift mode the SDC gives rst_n and presetn the tester's input budget of 10 ns, as every port has in that mode, and the crossing bound of 8.5 ns into the other domain's reset synchronizer then counts from that input delay, so no layout can meet it.
The bound has to count from the pin in shift mode, as the functional SDC does with an input delay of zero on the reset pins.

DRC of C14
----------

``signoff run signoff/compositor.toml --only drc`` was run again on C14 by itself, on 4 threads.
It took 63 minutes and found no violation in the top-level layout::

   FAIL  drc          3 of 4 items passed, 3775 s
           fail pending/*: nothing fails under the pending row compositor:drc: remove the row
           note: black boxes, not checked inside: plane (passed in .../signoff/plane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The only failing item is the pending row, which had listed DRC as not judged.
The check does not judge density, and the planes and SRAMs are black boxes in it.

Shift-mode reset crossing
-------------------------

The shift SDC gave ``rst_n`` and ``presetn`` the tester's 10 ns input delay, as every port has in that mode, and the crossing bound of 8.5 ns into the other domain's reset synchronizer counted from it.
The tester must hold both resets released while it shifts, because either one clears the chains, so the shift SDC now sets them to 1 by case analysis (commit 2d2ad64).
``signoff run --only slack,sdc,constrained,exceptions`` on C14's database then passed shift-mode setup and hold at every corner, where setup had been -6.03 ns, and the sdc, constrained and exceptions checks passed as well.

Runs C15 and C16: repair in rounds
----------------------------------

C14's misses sat on nets that its repair stage had made itself.
``repair_design`` in the repair session has no parasitics for a net that it creates (EST-0027, wire load models), so it split the backdrop-alpha broadcast under ``sg13g2_buf_1`` fanout buffers whose routed nets crossed the column, and the long-net step gave a net of 21 loads a single buffer, which then broke the fanout limit.
The stage now runs in rounds, each on the database and extracted parasitics of the round before, and each round ends with one more ``repair_design`` on placement estimates of every net (commit 06aefdf).
A long net with more loads than the fanout limit gets one buffer for each group of at most eight loads.
``repair_timing`` ahead of the first ``repair_design`` stopped with RSZ-0074 (no global route to one pin of a net), so the order stays as before.

C15 ran two rounds and C16 three, both from C14's routed database.
Each round read the round before through the flow's extraction, scaled as sign-off scales it (the setup figure includes the scan enable paths that the flow leaves unconstrained and sign-off holds constant)::

   round  input       setup    hold    slew  load  fanout  long-net buffers  nets routed again
   1      5_2_route  -0.809  -0.015    39    51     19          245             1,082
   2      5_4_eco    -1.005  +0.029     2    12      7          181               505
   3      5_5_eco    -0.523  +0.030     0     1      1          155               400

Every round routed back to zero markers, and its antenna rounds ended clean (65, 4 and 0 violations in round 1, 23 and 0 in round 2, 23, 2 and 0 in round 3).
Round 1 took 66 minutes, because its fourth and fifth detailed-routing rounds spent 12 minutes each on 15 markers, and rounds 2 and 3 took 26 and 33 minutes on 8 threads.

Sign-off of C15
---------------

``signoff run signoff/compositor.toml --record`` ran whole on C15 on 12 threads in 80 minutes, 76 of them in DRC, and C16's run later replaced the figures that it recorded::

   SIGNOFF FAIL compositor (not signed off): 27 passed; failed: drc; open: slack, electrical
   OPEN  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire18423/X 347.9 fF (at most 300)
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.52294 ns (at least 0), u_host_interface.u_queue.read_pointer[0]$_DFFE_PN0P_/Q
                to u_sequencer.run_load$_DFFE_PN0P_/D; 7 of 11839 endpoints miss, by 1.01 ns in all
   FAIL  drc          3 of 4 items passed, 4587 s
           fail pending/*: nothing fails under the pending row compositor:drc: remove the row

DRC, LVS, antennas, routing, IR drop and every other check passed.
The DRC failure is only the stale pending row.
Shift mode passed at every corner, and hold was +0.024 ns.
The one load miss is a ``repair_design`` wire buffer (``sg13g2_buf_1``) that round 2 placed by wire load, 900 um south of its load.
The setup miss runs through two long-net buffers in series and a fanout buffer of round 2 (``sg13g2_buf_1``, 262 fF, 1.26 ns)::

     2  282.8788    0.1881    0.1854    7.0875 ^ long_net_buffer_9918539/X (sg13g2_buf_8)
     3  262.0227    1.6541    1.2580    8.3455 ^ fanout18417/X (sg13g2_buf_1)

The third round reads both misses from the extracted parasitics, which is why C16 was run.

Sign-off of C16
---------------

``signoff run signoff/compositor.toml --record`` ran whole on C16 on 12 threads in 77 minutes, 72 of them in DRC::

   SIGNOFF OPEN compositor (not signed off): 28 passed; open: slack, electrical
   PASS  drc          3 of 3 items passed, 4331 s
   OPEN  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output5990/X 368.5 fF (at most 300)
   OPEN  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.086277 ns (at least 0), u_link_c.capture_low[30]$_DFF_P_/Q to
                u_luminosity_unit.g_lane[3].u_lane.sum_high[7]$_DFF_P_/D; 3 of 11839 endpoints miss, by 0.2051 ns in all

The third round mended C15's two misses, and two others are left.
``output5990`` is the output buffer of ``prdata[0]``, a ``sg13g2_buf_1`` at the west side of the central column (x 1,205 um), and its net runs 1,205 um through the west channel to the pin.
The kit's Liberty gives every cell the same limit of 0.3 pF (``default_max_capacitance``), so a larger buffer beside the driver, which is what the long-net step adds, cannot mend a net that is simply too long.
Its load was under the limit in C15 and came back over it in C16, so the next repair must put a repeater halfway along such a net.
The setup misses are the luminosity lane sums of C14 again.
The repair rounds time the nets that they change by wire load until they are routed again, and the third round had read this path as met.
DRC, LVS, antennas, routing, IR drop (0.08% per rail) and the other checks passed. Hold was met at every corner in both modes (+0.025 ns), and shift mode met setup with the reset pins held. Both open items stand in ``signoff/pending``.

The project's flat timing on C16 passed in both modes (setup +0.163 ns in func and +2.748 ns in shift at slow, hold +0.007 ns at fast in both, nominal extracted parasitics of both levels).

Antenna ratios by a stricter deck
---------------------------------

Sign-off's antenna check reads OpenROAD's antenna model, and the kit's antenna deck counts a net as protected when its driver's diffusion joins it, even through a higher metal only.
A stricter copy of the kit's deck, in which only an antenna diode protects a gate, was run on the GDS of C14 and C16 (``klayout -b``, about 30 minutes each, outside the project's scripts).
It flags these gates against the ratio limit of 200::

   run  gate                                                            ratio (cumulative metal to gate)
   C14  a gate at (1761.7, 1785.6) um                                     569.0 (Metal3)
   C14  hold17280 (sg13g2_dlygate4sd3_1) behind ld_data[201]              201.3
   C16  a gate inside u_luminosity_unit.g_table[1] at (1809.7, 822.5)     232.7 (Metal5)
   C16  a gate inside u_mask_store.u_bank at (1676.3, 1362.0)             221.2 (Metal3)
   C16  a gate inside u_alpha_store.g_bank[0].u_bank at (1689.1, 1713.5)  207.4 (Metal5)
   C16  hold17280 behind ld_data[201]                                     201.3

C14's worst gate was rerouted by the repair rounds.
Three of C16's four lie inside SRAMs, behind the nets to their input pins.
The router's antenna check passed those nets with the gate areas that the SRAM abstracts give, and the reason why the two readings differ has not yet been found.
They are a weakness of the layout that ``signoff`` does not judge, listed here until a diode at each such pin, or a proof that the stricter reading is wrong there, settles them.

Open points
-----------

- The 1,000 um column gives a die of 3,388.3 x 2,022.3 um (C14 to C16), an aspect ratio of 1.675 against the specification's 1.6:1.
