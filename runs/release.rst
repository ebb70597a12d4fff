Release runs
============

A release run is ``make signoff`` on a fresh clone of ``main`` with ``build/`` linked to an empty folder and an empty ``HOME``.
The plane's stages ran on 14 threads, the top's on 8 up to global routing and 12 after, the plane's sign-off on 3 threads beside the top's flow and the top's sign-off on 12.

Run R1: fresh clone of 85fd8cc
------------------------------

R1 started at 09:13 and ended at 11:36 on 2026-12-23, 2 hours 23 minutes in all.
Its stage wall times (``build/stage_times.tsv``):

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - plane: platform, synthesis, floorplan
     - 17
   * - plane: placement
     - 74
   * - plane: clock tree
     - 39
   * - plane: routing
     - 2,649
   * - plane: repair on the routed database
     - 970
   * - plane: names, finish, views
     - 80
   * - plane's flow in all
     - 3,829 (1 h 4 min)
   * - plane: sign-off, beside the top's flow
     - 1,284
   * - top: synthesis, floorplan
     - 38
   * - top: placement
     - 151
   * - top: clock tree
     - 103
   * - top: global route with repeaters
     - 270
   * - top: detailed route
     - 1,677
   * - top: repair on the routed database
     - 672
   * - top: finish
     - 112
   * - top: sign-off, with the own checks beside it
     - 1,566

The verdict lines::

   SIGNOFF PASS plane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL compositor (not signed off): 29 passed; failed: electrical, rebuilt, record; not applicable: frozen, faults

The plane's views are byte for byte those of P13 and of views/plane, and its figures are P13's (setup +0.693 ns at slow, hold +0.092 ns at fast, 37.56 mW).
The top's metrics from global placement to the clock tree equal those of the build that made C27 in every field.
From global routing on they differ, and the top of R1 is a database of its own.

The top's sign-off failed on three checks:

- electrical: ``u_alpha_store.g_bank[0].u_bank.u_macro/A_DIN[19]`` 0.6073 ns against 0.5952 ns at slow, in both modes.
- rebuilt: the views in views/compositor are C27's, and R1's differ (``compositor_slow.lib``: 3,109 entries).
- record: ``excepted_endpoints`` 1,028 against 1,032 recorded from C27.

Setup was +0.155 ns at slow and hold +0.035 ns at fast, power 202.99 mW, and DRC (1,564 s), LVS, antennas and IR drop passed.

The own checks passed except flat timing, which read hold -0.006 ns at fast in both modes at ``scan_out[0]``::

   Startpoint: u_plane_c/alpha_b[7]$_DFF_P_
   Endpoint: scan_out[0] (output port clocked by clk)
                               1.190    1.190   clock network delay (propagated)
   ...                         0.094    1.554 v output6152/X (sg13g2_buf_1)
                               1.511    1.511   clock network delay (propagated)
                                       -0.006   slack (VIOLATED)

Flat timing read setup +0.155 ns (func) and +2.847 ns (shift).
The scan shift, four-state reset, target and south pin order checks passed.

Causes
~~~~~~

``A_DIN[19]`` is driven by a sg13g2_buf_4 beside its source register, 585 um below the SRAM.
On the routed database its slew was 0.49 ns against the flow's limit of 0.60 ns, 82%, under the 85% at which the repair strengthens a macro input.
The net itself was not changed by the repair, but the detailed route of the repair's changes rerouted it, and its wire capacitance rose from 0.206 to 0.255 pF (slew 0.62 ns on the flow's extraction).

``scan_out[0]`` ends chain 0 in plane c, whose flop is clocked at 1.19 ns, while the port budget counts from a top register clocked at 1.51 ns.
Hold at the port rests on the flop's clock-to-output and two buffers.
On R1's routed database it read -0.04 ns before the repair and +0.036 ns at sign-off, where the plane is timed by its Liberty view.

The fixes, in commit 28f5bdd:

- The repair strengthens every SRAM or plane input over 75% of its slew limit, which leaves room for a quarter more wire. On R1's routed database that is 39 of 1,905 nets.
- Each scan output gets a sg13g2_dlygate4sd3_1 ahead of the buffer that drives its port. On R1's routed database this took the hold of every scan output above +0.5 ns on placement estimates, with over 4.9 ns of setup left at fast.

Run R2: the top's repair on R1's routed database
------------------------------------------------

R2 is R1's build folder with the clone moved to commit 28f5bdd.
``make handoff`` ran the top's repair, finish and views again from R1's detailed route (801 s, 116 s and about 3 minutes), and the plane's stages and views stayed R1's.
``make handoff-views`` then copied the top's views into views/compositor, and ``signoff run signoff/compositor.toml --record`` ran alone on 12 threads (29 minutes, DRC 1,682 s) beside ``make own-checks``.

The repair strengthened 39 of 1,905 macro input nets and put delay cells on the 11 scan outputs.
Its four passes ended at setup +0.201 ns on its own estimates, the last two without a new cell, and the detailed route of 678 changed nets went from 6,956 markers to none.
Its own hold estimate stayed at -0.059 ns on the mixed parasitics, as in R1, while sign-off read +0.100 ns. Which endpoint it reads there was not traced.
One antenna round placed 51 diodes on 21 nets, and the next found none.

The verdict line::

   SIGNOFF PASS compositor: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - C27
     - R1
     - R2
   * - setup at slow (func)
     - +0.147 ns
     - +0.155 ns
     - +0.163 ns
   * - hold at fast (func)
     - +0.093 ns
     - +0.035 ns
     - +0.100 ns
   * - shift mode, setup at slow and hold at fast
     - +2.767 ns, +0.094 ns
     - 
     - +2.876 ns, +0.100 ns
   * - worst SRAM input slew at slow (limit 0.5952 ns)
     - 0.5650 ns
     - 0.6073 ns
     - 0.5099 ns (``A_DIN[35]`` of alpha bank 0)
   * - worst output load at slow (limit 300 fF)
     - 
     - 
     - 298 fF (``place13252/X``)
   * - flat timing hold at fast, func and shift
     - +0.064 ns
     - -0.006 ns
     - +0.066 ns
   * - flat timing setup at slow, func and shift
     - +0.153 ns, +2.764 ns
     - +0.155 ns, +2.847 ns
     - +0.155 ns, +2.873 ns
   * - power
     - 202.92 mW
     - 202.99 mW
     - 203.01 mW
   * - static IR drop, VDD and VSS
     - 0.074%, 0.067%
     - 
     - 0.073%, 0.066%
   * - cell area
     - 751,356 um2
     - 753,450 um2
     - 753,822 um2
   * - wire length
     - 3.206 m
     - 3.225 m
     - 3.226 m

The R1 column is left empty where the R1 report was not read for that figure.
The own checks of R2 passed: the scan shift simulation with the new check (chains 8 and 9 of 2,383 and 2,384, 4,777 shifts at the top, 2,537 in the plane), the four-state reset simulation, flat timing, the target check (aspect 1.594) and the south pin order check.
The worst output load of 298 fF passes its limit by 2 fF and is the thinnest margin of R2.

R2 is not a run from a fresh clone.
Its top stages up to the detailed route are R1's, which come from a fresh clone of 85fd8cc, and its repair and later stages are those of 28f5bdd.
The next release run is ``make signoff`` on a fresh clone of the commit that holds R2's views and figures.

Run R3: fresh clone of 6f98f7a
------------------------------

R3 started at 14:15 on 2026-12-23 and stopped at 15:42 with an error in the top's global route stage.
The plane's stages took 3,745 s (route 2,560 s, repair 960 s), and its sign-off, beside the top's flow, 1,431 s::

   SIGNOFF PASS plane: 31 passed; not applicable: frozen, levels, faults

The plane's views were byte for byte those in views/plane again, and its figures P13's.
The top's synthesis, floorplan, placement and clock tree took 21, 26, 183 and 129 s, and the global route stage failed::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its repair after global routing ended at setup -0.048 ns and hold -0.245 ns (``u_link_m.capture_high[13]``), where R1 ended at -0.173 ns and +0.034 ns, and the incremental route of the repair's changes then overflowed.
No top sign-off ran, and the own checks did not run.

Cause
~~~~~

R3's top was not R1's, although every input of its stages was equal.
The DEF of R3's floorplan and global placement equals R1's once the checkout's folder is taken out of the net names, and the two part at the repair after global placement, where 670 lines of DEF differ in which sinks each fanout buffer drives.
Two causes were found by running single steps of the top's flow in folders of their own.

- Yosys names the result wires of the alpha lanes' functions after the path of the source file (``divide_pair$func$/work/.../alpha_lane.v:112$1341.$result``), so the top's netlist differed between checkouts in different folders (256 wires).
- Timing-driven global placement does not repeat. Eight runs from one placed-pins database, two each on 8 threads, on 8 threads with address randomization off, on 1 thread, and on 1 thread with address randomization off, wrote eight different database files. The DEFs of the four that were written out are equal, and so are the instances, nets and pins, with their order and ids, of the two that were listed, yet their files differ in 15,374 bytes. The repair after global placement gave a different buffering from each of the five that it was run on. Only the two runs on 1 thread with address randomization off wrote the same file.

The repair after global placement repeats from one input file: 14 runs from one database, on 1 and 8 threads, with and without address randomization, gave one result.
The earlier finding that the global route stage repeats from one clock tree database still stands; the variation enters before it.
The plane's global placement was not probed, and its views were byte for byte equal in P13, R1 and R3, which were built in three different folders.

The fix, in commit 48b5563:

- The top's RTL is read by paths relative to the checkout's root, and the flow runs there.
- Every step of the top's flow runs with address randomization off (``setarch -R``).
- The top's timing-driven global placement runs on 1 thread. Its global placement command took 88 s in R4, against 63 s in R1 on 8 threads.
- The run settings go into the hash of the top's first stage.

A build in a second folder, from the same commit and the same plane, then wrote databases byte for byte equal to R4's from synthesis to the clock tree.
Their global route databases differ in file bytes, but their DEF, their instances and nets and their routing guides, net by net and in order, are equal.

Run R4: the fixed top flow
--------------------------

R4 is commit 48b5563 in a second checkout, with a copy of R3's build folder, so that the plane's stages and views stayed R3's and the top ran from synthesis.
A third checkout ran the top's stages up to global routing beside it, and wrote the same databases from synthesis to the clock tree, as described above.
The top's stages took 21 s (synthesis), 25 s (floorplan), 186 s (placement), 124 s (clock tree), 227 s (global route), 1,491 s (detailed route), 960 s (repair) and 126 s (finish).
Its global route ended without overflow, and its repair after global routing at setup -0.346 ns and hold -0.186 ns (``u_link_m.capture_high[2]``), which the repair on the routed database then took up.
That repair began at setup -0.718 ns and hold -0.150 ns, and its four passes ended at setup +0.207 ns on its own estimates, with its hold estimate at -0.036 ns.
One antenna round placed 45 diodes on 24 nets, and the next found none.

``signoff run signoff/compositor.toml --record`` on 12 threads gave::

   SIGNOFF FAIL compositor (not signed off): 30 passed; failed: electrical; not applicable: frozen, faults, record

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout17281/X 340.5 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout17281/X 307 fF (at most 300)

Setup was +0.049 ns at slow and hold +0.059 ns at fast, power 202.87 mW, IR drop 0.070%, and DRC, LVS, antennas, routing, the views (rebuilt) and every other check passed.
The own checks passed: scan shift through all chains (4,777 shifts at the top, 2,537 in the plane), four-state reset, flat timing, the target check and the south pin order check.

``fanout17281`` is a sg13g2_buf_1 that the repair placed beside one of its five loads, while the other four lie about 1 mm away.
The repair timed the new net on its global route, and the detailed route gave it 0.321 pF of wire at slow.
In R2 the worst load, 298 fF against 300 fF, had the same kind of margin.

The fix, in commit 174556e, is a stage of its own after the repair, ``loads``:

- It extracts the repair's database with the slow corner's capacitance raised by a further 1 / 0.85, so that every driver over 85% of its capacitance or slew limit at sign-off reads as a violation.
- It strengthens every such driver (a buffer or inverter to size 8, any other cell by a sg13g2_buf_8 beside it), legalizes the changes and routes the changed nets.
- Antenna diodes for these nets are placed in rounds of their own, as after the repair.

Run R4b: the loads stage on R4
------------------------------

R4b ran the loads stage of commit 174556e on R4's build.
It flagged 17 nets, 12 of them driven by sg13g2_buf_1 (``net17273`` of ``fanout17281`` among them), and strengthened every driver, and the detailed route of the 34 changed nets went from 405 markers to none.
The first antenna round then placed 6 diodes on 5 nets, and its detailed route did not converge::

   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer      To..l1
   Metal Spacing        1

The markers read 159, 32, 22 and 3 in the first iterations, then stayed between 1 and 6 (TopMetal1 spacing first) for 37 more, and read 44 in the last one before the run was stopped in the 50th iteration.
No finish, view or sign-off ran on R4b, and the stage was taken out again in commit d9b1137, so the top's flow is that of R4.
The cause of the stubborn marker was not traced.
R4's output load stays open in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R4
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, electrical (now open in signoff/pending)
   * - setup at slow (func)
     - +0.163 ns
     - +0.049 ns
   * - hold at fast (func and shift)
     - +0.100 ns
     - +0.059 ns
   * - shift mode setup at slow
     - +2.876 ns
     - +2.684 ns
   * - worst output load at slow (limit 300 fF)
     - 298 fF
     - 340.5 fF (``fanout17281/X``)
   * - flat timing, func setup at slow and hold at fast
     - +0.155 ns, +0.066 ns
     - +0.023 ns, +0.061 ns
   * - power
     - 203.01 mW
     - 202.87 mW
   * - static IR drop, VDD
     - 0.073%
     - 0.070%
   * - clock latency and skew (clk, slow)
     - 3.811 ns, 0.601 ns
     - 3.879 ns, 0.615 ns
   * - cell area
     - 753,822 um2
     - 751,423 um2
   * - wire length
     - 3.226 m
     - 3.199 m

R4's views, record (``runs/signoff.csv``) and layout picture are in commit 4eb708f.
A ``make signoff`` from a fresh clone of that commit should rebuild R4 byte for byte and give SIGNOFF OPEN for the top, on the one pending output load, but it has not been run.

Run R5: the tightened load limit on R4
--------------------------------------

R5 is R4's build with commit 76bda9a, whose repair on the routed database keeps the load limit at 0.26 pF, as the plane's repair has since run P9.
``make handoff-compositor`` ran the top's repair (1,140 s), finish (141 s) and views again from R4's detailed route.
The repair's four passes changed 1,243 nets and added 539 cells, and ended at setup +0.157 ns on its own estimates, hold -0.057 ns, and 28 pins still over 0.26 pF.
The antenna rounds placed 145 diodes on 71 nets, then 3 on 2 nets, and the third round found none.
``make handoff-views`` copied the views, and ``signoff run signoff/compositor.toml --record`` ran on 12 threads with the own checks beside it.
A first sign-off run, started with R4's pending row still listed, read every electrical limit met and failed only that row, so it was stopped, the row was removed, and sign-off ran again::

   SIGNOFF PASS compositor: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - setup at slow (func)
     - +0.049 ns
     - +0.064 ns
   * - hold at fast (func and shift)
     - +0.059 ns
     - +0.048 ns
   * - shift mode setup at slow
     - +2.684 ns
     - +2.629 ns
   * - worst output load at slow (limit 300 fF)
     - 340.5 fF (``fanout17281/X``)
     - 299.9 fF (``place11989/X``)
   * - worst SRAM input slew at slow (limit 0.5952 ns)
     - 0.4675 ns
     - 0.503 ns (``A_DIN[24]`` of alpha bank 0)
   * - power
     - 202.87 mW
     - 203.14 mW
   * - static IR drop, VDD and VSS
     - 0.070%, 0.067%
     - 0.073%, 0.067%
   * - clock latency and skew (clk, slow)
     - 3.879 ns, 0.615 ns
     - 3.872 ns, 0.606 ns
   * - cell area
     - 751,423 um2
     - 759,742 um2
   * - wire length
     - 3.199 m
     - 3.206 m
   * - DRC
     - passes (2,051 s)
     - passes (2,112 s)

The own checks passed on R5: scan shift through all chains (4,777 shifts at the top), four-state reset, flat timing (func +0.039 ns setup at slow and +0.056 ns hold at fast, shift +2.627 ns and +0.056 ns), the target check (aspect 1.594) and the south pin order check.
The worst output load now passes by 0.1 fF.
``place11989`` is a buffer from placement whose net the repair did not change, and it is probably among the 28 pins that the repair left over 0.26 pF, which was not traced.
That margin is the thinnest of R5 and is listed as a weakness.
R5 is not a run from a fresh clone: its stages up to the detailed route are R4's, which ran in a second checkout on R3's plane.
The next release run is ``make signoff`` on a fresh clone of the commit that holds R5's views and figures.

Repeatability of the top
------------------------

The build that made C27 and R1 ran the top's global route stage with equal input hashes and 8 threads, and their logs part at the repair after global routing.
Two more runs of that stage from R1's clock tree database, side by side in folders of their own, gave logs equal to R1's line for line.
The stage therefore repeats from equal inputs at 8 threads.
A copy of R2's build folder, with a clone of a40998d and the top's route, repair and finish stamps removed, ran ``make handoff-compositor`` again (detailed route on 12 threads and the rest as in R2).
Its detailed route and repair logs equal R2's line for line, apart from times and paths, and the top's six views it wrote are byte for byte those in views/compositor.
Synthesis to the clock tree was not run again beyond R1, whose metrics equal those of the build that made C27.
C27's database was built stage by stage over several sessions, and no record shows what in those sessions made its global route differ.
C27 cannot be rebuilt from a clone, so the top's views and recorded figures came from R2, whose database is R1's through the detailed route.
Run R3 then found the variation in the top's timing-driven global placement, which wrote a different database on every run (section Run R3), and R2 cannot be rebuilt either.
The top's views and figures now come from R5, whose stages up to the detailed route are R4's.

Scan chains 8 and 9
-------------------

The scan shift simulation counted 2,330 and 2,344 shifts on the top's chains 8 and 9 of C27 (2,333 and 2,343 on R1), where the top floorplan check traces 2,383 and 2,384 scan flops.
A trace of chains 8 and 9 through C27's final netlist gave the floorplan check's lengths as well, and their flops sit 25 to 31 cells deep in the clock tree, with a neighbour up to five cells deeper.
The kit's flop models switch in zero time, so in the simulation a flop whose clock comes through more cells took its neighbour's new value on the same edge.
A three-flop chain with three buffers in one flop's clock showed the same in Icarus, and it shifted correctly once the flops had a clock-to-output delay.

In commit 865dd03 the check simulates a run-time copy of the kit's cell models with 0.1 ns on every flop, and fails unless the chains' lengths add up to the netlists' scan flops.
On C27's netlists it read 2,383 and 2,384 and passed, and with the kit's own models it failed::

   scan: chain 8 length 2330
   scan: chain 9 length 2344
   scan: FAIL, the chains hold 15427 stages and the netlists 15520 scan flops, after 4697 shifts

Run R6: fresh clone of 2511373
------------------------------

R6 is ``make signoff`` on a fresh clone of 2511373 in ``/work/rel6``, on a new machine of the same kind.
It started at 20:30 on 2026-12-23 and ended at 00:00, 3 hours 30 minutes in all.
Each stage took about a third longer than in R1 to R4 (the plane's route 3,457 s against 2,649 s), and the top's detailed route 3,502 s against 1,491 s in R4.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - plane: platform, synthesis, floorplan
     - 23
   * - plane: placement
     - 85
   * - plane: clock tree
     - 53
   * - plane: routing
     - 3,457
   * - plane: repair on the routed database
     - 1,064
   * - plane: names, finish, views
     - 88
   * - plane: sign-off, beside the top's flow
     - 1,482
   * - top: synthesis, floorplan
     - 49
   * - top: placement
     - 212
   * - top: clock tree
     - 125
   * - top: global route with repeaters
     - 217
   * - top: detailed route
     - 3,502
   * - top: repair on the routed database
     - 1,335
   * - top: finish
     - 136
   * - top: sign-off, with the own checks beside it
     - 2,065

The verdict lines::

   SIGNOFF PASS plane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL compositor (not signed off): 30 passed; failed: electrical, rebuilt; not applicable: frozen, faults

The plane's views were byte for byte those in views/plane for the fourth time, and its figures P13's.
The top was not R5's.
Its repair after global routing ended at setup -0.404 ns and hold -0.015 ns (``u_link_m.capture_high[2]``), where R4 ended at -0.346 ns and -0.186 ns.
The rebuilt check found 2,929 to 2,980 Liberty entries of each corner and the functional SDC different from views/compositor, whose port budgets count from ``u_alpha_unit.alpha_b[4]``.
The electrical check failed on three loads at slow::

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place11993/X 321.9 fF (at most 300), fanout14305/X 311.4 fF (at most 300)

The third was ``fanout14306/X`` at 310.0 fF.
All three are sg13g2_buf_1 cells from placement.
The repair's pass reports listed ``place11993/X`` at 0.28 pF and ``fanout14305/X`` at 0.30 pF against its limit of 0.26 pF in all four passes, so repair_design left them alone.
``fanout14306`` drives ``net14298``, whose wire the repair did not change: 0.231 pF at slow on the flow's extraction of the detailed route and 0.291 pF in the hand-off parasitics of the final database, after the repair's detailed route had rerouted it.

Every other figure passed: setup +0.091 ns at slow, hold +0.085 ns at fast, shift +2.448 ns and +0.085 ns, power 203.14 mW, IR drop 0.072%, clock latency 3.825 ns with a skew of 0.619 ns, port skew 0.243 ns, and DRC (2,058 s), LVS and antennas passed.
The record check passed, as R6's main figures lie within 2% of R5's.
The own checks passed: scan shift through all chains (4,777 shifts at the top), four-state reset, flat timing (func +0.067 ns setup at slow and +0.054 ns hold at fast, shift +2.445 ns and +0.054 ns), the target check and the south pin order check.

Cause of the new top
~~~~~~~~~~~~~~~~~~~~

R4 ran in ``/work/p1`` with its build folder in ``/var/cache/p1-build``, R6 in ``/work/rel6`` and ``/var/cache/rel6-build``.
The top's placement steps (global placement and its repair) were run again from R6's floorplan database in two more checkouts, through the flow's own make targets, on 1 thread with address randomization off as before.

.. list-table::
   :header-rows: 1

   * - flow
     - checkout and build folder
     - environment
     - placement databases
   * - as in R6
     - ``/work/rel7``, ``/var/cache/rel7-build`` (the lengths of R6's)
     - the session's
     - equal to R6's
   * - as in R6
     - ``/work/release-probe-long``, ``/var/cache/release-probe-long-build``
     - the session's
     - differ from R6's
   * - fixed paths
     - both of the above
     - the session's
     - equal to each other
   * - fixed paths
     - ``/work/rel7``, ``/var/cache/rel7-build``
     - one more variable of 700 characters and a longer ``HOME``
     - differ from the row above
   * - fixed paths and environment
     - ``/work/rel7`` with the longer environment, and ``/work/release-probe-long`` with the session's
     - as given
     - equal to each other

Global placement therefore depends on the lengths of the paths and of the environment that the tools see, probably through the layout of the heap.
R4's folders were shorter than R6's, and the two checkouts that had repeated each other before (``/work/p1`` and ``/work/p2``) had paths of equal length.
Whether the top also depends on the machine was not tested, since no database of R4 or R5 is left.
The plane's flow repeated in four checkouts of different lengths, on two machines, so its steps do not show this.

The fixes, in commits c4d2137, 8589136 and the commit after them:

- Every tool of the top's flow runs in a mount namespace of its own (``flow/compositor/fixed_paths.sh``), which mounts the checkout at ``/mnt/compositor`` and the build folder at ``/mnt/build``, and with a fixed environment (``PATH``, ``HOME``, ``TMPDIR``, ``LANG``, ``FLOW_HOME`` and ``PYTHON_EXE``). The same two placement steps then wrote the same databases from ``/work/rel7`` with the longer environment and from ``/work/release-probe-long`` with the session's.
- Before its passes, the top's repair splits every signal net whose load on the routed parasitics is over 0.23 pF. A sg13g2_buf_4 at the centre of the farther half of the loads drives that half. On R6's detailed route this splits 302 nets. Resizing the driver, as c4d2137 first did, cannot help, since the limit is on the net's load and not on the cell.

Runs R7 and R8: the new flow on R6's plane
------------------------------------------

R7 ran the repair on R6's detailed route in a copy of R6's build folder, once with the first load fix of c4d2137 (drivers over the load limit resized) and once with the split of 52d0acb.
Both were stopped to free the cores for R8, the first after its passes and the second after its third pass (setup +0.231 ns and hold -0.062 ns on the repair's estimates, 302 nets split).
The first fix was withdrawn, because resizing a driver does not lower the load of its net.

R8 is the top's whole flow of dd00df9 (fixed paths and environment, split of loaded nets), from synthesis to the hand-off views, in ``/work/r8`` on R6's plane.
The plane's stamps were marked current by hand, since the plane's inputs equal R6's.
Its stages took 26 s (synthesis), 31 s (floorplan), 241 s (placement), 132 s (clock tree), 258 s (global route), 2,277 s (detailed route), 1,060 s (repair) and 127 s (finish).
The repair after global routing ended at setup +0.001 ns and hold -0.270 ns (``u_link_m.capture_high[12]``), and the global route had no overflow.
The repair on the routed database split 299 nets over 0.23 pF and ended at setup +0.179 ns and hold -0.174 ns on its own estimates.
No whole sign-off was run on R8. A run of the timing and layout checks alone gave::

   signoff run signoff/compositor.toml --only parasitics,slack,electrical,clocks,antenna,routing
   FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sequencer.run_load$_DFFE_PN0P_/Q 304.3 fF (at most 300)
   FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.08442 ns (at least 0), u_alpha_unit.coverage[3]$_SDFF_PN1_/Q to u_alpha_unit.g_lane[0].u_lane.masked_alpha[5]$_DFF_P_/D; 1 of 12113 endpoints miss

Hold was +0.100 ns at fast, and antennas, routing, parasitics and clocks passed.

- ``run_load`` read 230 fF on the routed parasitics and was split, with the new buffer at the centre of its four farther loads. The register still drives the wire to that buffer, so a split at the far loads halves the loads but not the wire. A net whose wire alone nears the limit needs a repeater along the wire instead.
- The setup miss is the alpha lane 0 path of C26 and C27 again, with an xor2_1 (``_32128_``) driving 58.7 fF at 0.78 ns of slew. The repair read +0.179 ns on its estimates, so its detailed route cost about 0.26 ns on this path.

R8's views are committed in views/compositor, since a fresh clone of the same commit should rebuild them if the top now repeats across checkouts.
Its layout picture is runs/compositor_release.png.

Run R9: a second repair round on R8's route
-------------------------------------------

R9 ran the top's repair of 9cf2c4e on R8's detailed route, in a copy of R8's build folder.
In 9cf2c4e the repair runs a second round on the extraction of the first round's detailed route, and a split buffer stands halfway between the driver and the centre of the farther loads.

.. list-table::
   :header-rows: 1

   * - step
     - round 1 (on R8's route)
     - round 2 (on round 1's route)
   * - setup and hold on the flow's extraction, before the round
     - -0.610 ns, -0.222 ns
     - -0.043 ns, +0.092 ns
   * - weak drivers buffered
     - 11
     - 1 (``_32128_``, xor2_1, 0.711 ns)
   * - nets over 0.23 pF split
     - 299
     - 81
   * - nets routed again
     - 1,200
     - 196
   * - setup and hold on the round's estimates, after its passes
     - +0.179 ns, -0.084 ns
     - +0.216 ns, +0.039 ns
   * - violations left by the round's detailed route
     - 1 short on TopMetal1
     - 1 short on TopMetal1

Both shorts lie over the mask store between ``net11823`` and a neighbour (``net14130``, then ``net11973``), 36 um long.
R8's route had taken ``net11823`` straight up TopMetal1 across the store, and round 1's route patched it round the new wires with 70 pieces of Metal5 between the store's Metal5 straps.
The router held the short from its 5th iteration to its 64th in both rounds, which cost most of each round's 17 to 25 minutes of detailed routing.
The first antenna round (210 diodes on 122 nets) routed it clean, the second placed 10 diodes and the third none.

A script edit during the first antenna round ended that openroad session with an error after it had written its database, since the session reads its script as it goes.
The remaining antenna rounds, the finish and the views then ran by hand with the scripts of 9cf2c4e, and the top's stamps were not marked current.
The timing and layout checks of sign-off gave::

   signoff run signoff/compositor.toml --only parasitics,slack,electrical,clocks,antenna,routing
   FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row compositor:electrical: remove the row
   FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row compositor:slack: remove the row
   figures: wire_length_um=3.3229e+06 period_ns=8.547 setup_slack_ns=0.1723 hold_slack_ns=0.10364

Setup is +0.172 ns at slow and hold +0.104 ns at fast, and every load is under 300 fF.
Antennas, routing, parasitics and clocks passed, and DRC, LVS, power and the rest were not run.
The two pending rows were removed, and views/compositor now holds R9's views.

R9's wire length is 3.7% over the 3.206 mm that runs/signoff.csv held from R5, so the record check of a whole run would have failed.
A run of every check but coverage, mutants, rtl, drc, lvs and levels with ``--record`` on R9 passed them all and renewed the top's cell area (761,716 um2), setup and hold slack and wire length in runs/signoff.csv.
Its power check read 53.2 mW, because R9's folder holds no plane sign-off of its plane's GDS, and the four planes' 150 mW were left out (R6 read 203.1 mW with them).
The power figure in runs/signoff.csv therefore stays R5's 203.14 mW.

Run R10: fresh clone of 9cf2c4e, stopped
----------------------------------------

R10 was ``make signoff`` on a fresh clone of 9cf2c4e in ``/work/rel10``, started at 02:13 on 2026-12-24 beside R9.
It was stopped at 03:53 in the top's detailed route, once R9 had shown that the top meets both items of 9cf2c4e's pending list, which a whole run then fails.
Its plane stages took 1 s (platform), 9 s (synthesis), 14 s (floorplan), 105 s (placement), 43 s (clock tree), 3,199 s (routing), 1,240 s (repair), 73 s (names and finish) and 25 s (views).
The plane's sign-off had passed lock, rebuilt, size, design, structure, equiv, antenna, crossings, placement, grid, lvs, routing and macros when it was stopped, so its views were again those in views/plane.
The top's synthesis, floorplan, placement and clock tree databases were byte for byte R8's, built the day before from ``/work/r8``.
Its global route stage wrote a database that differs from R8's in its bytes, and a log equal to R8's line for line apart from run times.
Its stages took 23 s (synthesis), 30 s (floorplan), 198 s (placement), 148 s (clock tree) and 325 s (global route).
Run R11: fresh clone of b035271, ended by a machine restart
-----------------------------------------------------------

R11 was ``make signoff`` on a fresh clone of b035271 in ``/work/rel11``, started at 04:11 on 2026-12-24.
The machine was restarted at about 06:25, in the top's detailed route, which ended the run, and its build folder did not survive.
Its plane stages took 1 s (platform), 7 s (synthesis), 11 s (floorplan), 108 s (placement), 53 s (clock tree), 3,324 s (routing), 1,183 s (repair), 3 s (names), 86 s (finish) and 26 s (views).
The top's stages took 29 s (synthesis), 35 s (floorplan), 241 s (placement), 141 s (clock tree) and 305 s (global route).
The top's synthesis, placement and clock tree databases were byte for byte R8's, and its global route log was R8's apart from run times.
The plane's sign-off had passed its first checks when the run ended.

Run R12: fresh clone of b035271
-------------------------------

R12 is ``make signoff`` on a fresh clone of b035271 in ``/work/rel12``, with ``build/`` linked to the empty folder ``/var/cache/rel12-build`` and an empty ``HOME``, on a new machine of the same kind.
It started at 06:18 on 2026-12-24 and ended at 10:18, 4 hours in all.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - plane: platform, synthesis, floorplan
     - 29
   * - plane: placement
     - 92
   * - plane: clock tree
     - 49
   * - plane: routing
     - 3,310
   * - plane: repair on the routed database
     - 928
   * - plane: names, finish, views
     - 87
   * - plane: sign-off, beside the top's flow
     - 1,357
   * - top: synthesis, floorplan
     - 44
   * - top: placement
     - 189
   * - top: clock tree
     - 108
   * - top: global route with repeaters
     - 240
   * - top: detailed route
     - 1,850
   * - top: repair on the routed database, two rounds and three antenna rounds
     - 4,774
   * - top: finish
     - 201
   * - top: sign-off, with the own checks beside it
     - 2,258

The verdict lines::

   SIGNOFF PASS plane: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL compositor (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, faults

The plane's views were byte for byte those in views/plane for the fifth time, and its figures P13's.
The top repeated R9 on a new machine.
The repair after global routing ended at setup +0.001 ns and hold -0.270 ns (``u_link_m.capture_high[12]``), as in R8.
The first repair round read -0.610 ns before its passes, buffered 11 weak drivers and split 299 nets, the second buffered ``_32128_`` alone and split 81, and the first antenna round placed 210 diodes on 122 nets, all as in R9.
The LEF, the SDC of both modes and every value of the Liberty views equal views/compositor.

The rebuilt check failed on the order of two timing groups::

   fail views/compositor/compositor_slow.lib: 4 entries differ from build/handoff/compositor/compositor_slow.lib: compositor/presetn/timing/(its groups), compositor/presetn/timing/(its groups), compositor/rst_n/timing/(its groups), compositor/rst_n/timing/(its groups)

Each reset pin has one setup group against ``clk`` and one against ``pclk``.
The timer wrote them with ``clk`` first in R9 and with ``pclk`` first in R12, at every corner, with the same values.
The hand-off sessions do not run under the fixed paths of the top's flow, and the order was not traced further.
In commit 4244b27 ``make handoff`` puts the timing groups of each pin in the order of their related pins (``flow/handoff/sort_timing_groups.py``).
Sorted, R12's Liberty views and R9's are byte for byte equal, R9's committed views are already in that order, and the plane's views, whose pins have one related clock each, do not change.
The script fails on a file whose braces do not balance and when it is given no file, as seen on a cut copy of ``plane_slow.lib``.

Every other check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - R9 (timing and layout checks)
     - R12
   * - setup at slow, func and shift
     - +0.172 ns
     - +0.172 ns, +2.359 ns
   * - hold at fast, func and shift
     - +0.104 ns
     - +0.104 ns, +0.104 ns
   * - worst output load at slow (limit 300 fF)
     - under 300 fF
     - 295.6 fF (``place13252/X``)
   * - worst SRAM input slew at slow (limit 0.5952 ns)
     -
     - 0.4982 ns (``A_DIN[34]`` of alpha bank 0)
   * - clock latency and skew at slow, port skew on clk and pclk
     - 3.879 ns, 0.679 ns, 0.229 ns
     - 3.879 ns, 0.679 ns, 0.229 ns and 0.112 ns
   * - worst clock slew at typical (limit 150 ps)
     - 90.06 ps
     - 90.06 ps
   * - power at typical on the workload
     -
     - 203.47 mW
   * - static IR drop, VDD and VSS
     -
     - 0.072%, 0.067%
   * - cell area, wire length
     - 761,716 um2, 3.323 m
     - 761,716 um2, 3.323 m
   * - DRC, LVS
     - not run
     - pass (2,251 s and 870 s)

The own checks passed: scan shift through all chains (chains 8 to 10 of 2,383, 2,384 and 637 flops, 4,777 shifts at the top, 2,537 in the plane), four-state reset at both levels, flat timing (func +0.159 ns setup at slow and +0.073 ns hold at fast, shift +2.356 ns and +0.073 ns), the target check (aspect 1.594, channels 29.46 um) and the south pin order check.
The record check passed against runs/signoff.csv.
A run of the power check alone with ``--record`` on R12's build folder then wrote R12's 203.47 mW into runs/signoff.csv, in place of R5's 203.14 mW, and the top's other figures there already equal R12's.
Mutants: 26 of 30 caught at the top and 20 of 20 control mutants, coverage 100% of lines and branches.

The top's repair took 4,774 s, against 1,060 s for R8's one round.
Each round's detailed route again held one short on TopMetal1 over the mask store from about its 5th iteration to its 64th, and the first antenna round routed it clean.
A run of R12's length fits a session, but that short costs about half an hour.

``make handoff`` of 4244b27 then ran again on R12's build folder (about 9 minutes, no flow stage ran again) and wrote views byte for byte equal to views/plane and views/compositor.
The rebuilt check alone then read::

   signoff run signoff/compositor.toml --only rebuilt
   PASS  rebuilt      6 of 6 items passed, 1 s
   signoff run signoff/plane.toml --only rebuilt
   PASS  rebuilt      6 of 6 items passed, 0 s

A whole sign-off of the top of 4244b27 on R12's build folder, after that hand-off (``signoff run signoff/compositor.toml`` on 8 threads, 58 minutes), gave::

   SIGNOFF PASS compositor: 32 passed; not applicable: frozen, faults

with R12's figures.
This is not a run from a fresh clone, and it does not release the design. The next release run is ``make signoff`` on a fresh clone of 4244b27 or a later commit.

Run R13: fresh clone of 9d131a2, stopped in the top's clock tree
------------------------------------------------------------------

R13 is ``make signoff`` on a fresh clone of 9d131a2, the first commit with the core reset asserted in step with clk and STREAM_ERROR raised for every disagreeing last flag, in ``/work/rel13`` with an empty build folder and an empty ``HOME``, on a new machine.
It started at 20:46 on 2026-12-24.
The testbench and cases of later commits were pulled into the clone before its sign-off stages began, and no flow input changed with them.

.. list-table::
   :header-rows: 1

   * - stage
     - R12 wall time (s)
     - R13 wall time (s)
   * - plane: platform, synthesis, floorplan
     - 29
     - 56
   * - plane: placement
     - 92
     - 251
   * - plane: clock tree
     - 49
     - 111
   * - plane: routing
     - 3,310
     - 7,679
   * - plane: repair on the routed database
     - 928
     - 2,309
   * - plane: names, finish, views
     - 87
     - 234
   * - top: synthesis, floorplan
     - 44
     - 115
   * - top: placement
     - 189
     - 509

Other runs shared the machine with R13 (CI, simulations and, from 23:55, R14), which slowed every stage.
The plane's RTL is the same as R12's, and sign-off counted the same 18,772 cells after synthesis.
Its layout came out close to R12's but not equal: 382,680 um2 of cells against 382,554, and 1.2026 m of wire against 1.2022.
The first detailed route of the plane took 3,624 s, and the two antenna rounds that followed (35 and 6 diodes) ended with 5 shorts on Metal5 between signal nets of the store and the supply straps over bank 0::

   violation type: Short
   	srcs: net:u_store/_0015_ net:VSS
   	bbox = (130.4600, 720.5600) - (130.6600, 722.5600) on Layer Metal5

The repair stage's detailed route then reached 0 violations.
R12's route log is lost with its machine, so whether R12 held the same shorts is not known.

The flat timing check's new part, which times every path from a clear pin to an SRAM input with the timer's clear-to-output arcs enabled, was run on the plane alone with its hand-off views of R13 (``FLAT_DESIGN=plane``)::

   flat_timing: plane func slow setup clear to SRAM input -0.492 ns, 280 SRAM input pins
   flat_timing: plane func fast hold clear to SRAM input 0.693 ns, 280 SRAM input pins

The worst path runs from ``rst_n`` at its port budget of 3.5 ns through four ``sg13g2_buf_1`` stages of the plane's reset tree (2.47 ns, with up to 1.2 ns of slew), the clear of ``u_store/g_bank[0].port_enable`` (0.89 ns) and ``A_MEN`` of bank 0, 0.492 ns after the macro's setup time at the next edge.
The flow times no such path, so it built the reset tree for recovery alone, and sign-off does not time it either.
With the core reset asserted just after a clk edge, a bank enable cleared so late can still change inside the macro's setup window.
In 1f4d715 the registers that drive every SRAM's enable and write take the reset at a clock edge through a timed path instead, so no path runs from a clear to an SRAM input, and the check now fails on any such path.
The top's flow of R13 was stopped in its clock tree at 23:55, since its RTL was then out of date.

The plane's sign-off, beside the top's flow and on 3 threads, ended at 00:48 on 2026-12-25::

   SIGNOFF PASS plane: 31 passed; not applicable: frozen, levels, faults

Its views were byte for byte those in views/plane, and its figures within the record's tolerance of runs/signoff.csv: setup +0.693 ns at slow, hold +0.092 ns at fast, power 37.56 mW, DRC clean in 3,504 s and LVS in 858 s.
This signs off the plane of the RTL before 1f4d715, not the present one.

Run R14: fresh clone of 1f4d715, plane repaired again at 78184b0
------------------------------------------------------------------

R14 is ``make signoff`` on a fresh clone of 1f4d715 in ``/work/rel14``, with an empty build folder and an empty ``HOME``, started at 23:55 on 2026-12-24.
The clone was later moved to 78184b0 and f5f6169. Neither changed an input of a stage ahead of the plane's repair, so each ``make signoff`` resumed from the stages already stamped.

.. list-table::
   :header-rows: 1

   * - plane stage
     - wall time (s)
   * - platform, synthesis, floorplan
     - 50
   * - placement
     - 404
   * - clock tree
     - 104
   * - routing
     - 2,920, 0 violations
   * - repair on the routed database (at 78184b0)
     - 1,301
   * - names, finish, views
     - 166

The repair's first detailed route reached 0 violations, and its antenna check then found 28 nets over the limit.
In the repair's openroad session the detailed route of their 70 diodes started over the whole plane from its guides, as a second detailed route in one session does::

   [INFO FLW-0913] 70 antenna diodes placed on 28 nets (28 violations)
   [INFO DRT-0199]   Number of violations = 60346.

It reached 0 violations after 19 iterations and 3 h 44 min, the last ones on one thread, and the antenna check then found 64 nets over the limit, more than before, so a third route of the whole plane began.
The run was stopped there at 06:30 on 2026-12-25, since it was not converging.
The top's repair had already run each antenna round in an openroad session of its own for the same cause (run C25), and the plane's had not, because its rounds had converged up to run R13.

Commit 78184b0 gives the plane the top's scheme, with one round script for both levels.
The repair itself was unchanged, and R14's ``make signoff`` resumed from the plane's routed database.
The repair's four passes went from setup -0.099 ns and hold +0.028 ns on the extracted route to +0.492 ns and +0.050 ns on their own estimates, and changed 451 nets.
Its detailed route reached 0 violations, the first antenna round (70 diodes on the same 28 nets) routed only their nets, from 676 markers to none in six iterations, and the second found no violation::

   [INFO FLW-0913] 70 antenna diodes placed on 28 nets (28 violations)
   [INFO DRT-0199]   Number of violations = 676.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The whole repair stage then took 1,301 s.
The plane's Liberty views differ from R12's in every timing value, and the reset pin now has setup and hold constraints for its falling edge too, since it reaches the data pins of the bank enables. The LEF is unchanged.
They are committed in f5f6169, and ``make signoff``'s own sign-off of the plane was stopped at its start, since it would have judged the old views.
Its layout picture is runs/plane_release.png.

The flat timing check on the plane alone, with its hand-off views (``FLAT_DESIGN=plane``), finds no path from a clear to an SRAM input::

   flat_timing: plane func slow setup WNS 0.487 ns TNS 0.000 ns
   flat_timing: plane func slow no path from 2529 clear pins to 280 SRAM inputs
   flat_timing: plane func fast hold WNS 0.084 ns TNS 0.000 ns
   flat_timing: plane func fast no path from 2529 clear pins to 280 SRAM inputs

The plane's sign-off then ran alone on 6 threads beside the top's flow, with ``--record``, from 06:57 to 07:32::

   signoff run signoff/plane.toml --out build/signoff/plane -j 6 --record
   SIGNOFF PASS plane: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R13 (RTL of 9d131a2)
     - R14 (RTL of 1f4d715)
   * - setup at slow, func
     - +0.693 ns
     - +0.489 ns
   * - hold at fast, func
     - +0.092 ns
     - +0.089 ns
   * - cells after synthesis
     - 18,772
     - 18,775
   * - cell area
     - 382,680 um2
     - 384,076 um2
   * - wire
     - 1.2026 m
     - 1.2045 m
   * - power on the workload at typical
     - 37.56 mW
     - 37.49 mW
   * - static IR drop, worst rail
     - 0.056%
     - 0.051%
   * - DRC
     - 0 in 3,504 s
     - 0 in 2,143 s

Setup moved by more than the record's tolerance of 2% of the period, so the run renewed the plane's rows of runs/signoff.csv, and the record check did not compare them.
The worst setup path at slow ends at ``g_lane[0].u_lane/u_mix/mix_sum_3[15]``, in the mix lane, and not on the new reset paths.
This signs off the plane of the present RTL.

The top's flow of R14 started once the plane's views were written, and the work was landed while it ran.
Its stages took 37 s (synthesis), 46 s (floorplan), 387 s (placement), 225 s (clock tree) and 455 s (global route), and global route read setup -0.01 ns and TNS -0.02 ns on its estimates, with no overflow.
Its detailed route took 3,128 s and ended with 0 violations at 08:05 on 2026-12-25, and its repair on the routed database was in progress when the work was landed.
The top's repair, finish, views, its sign-off and the project's own checks (scan shift, four-state reset, flat timing across the hierarchy, targets, south pin order) of the present RTL have therefore not run.
The views under views/compositor are still R12's, so the top's rebuilt check will fail until the views of this run are committed.
