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

Repeatability of the top
------------------------

The build that made C27 and R1 ran the top's global route stage with equal input hashes and 8 threads, and their logs part at the repair after global routing.
Two more runs of that stage from R1's clock tree database, side by side in folders of their own, gave logs equal to R1's line for line.
The stage therefore repeats from equal inputs at 8 threads.
A copy of R2's build folder, with a clone of a40998d and the top's route, repair and finish stamps removed, ran ``make handoff-compositor`` again (detailed route on 12 threads and the rest as in R2).
Its detailed route and repair logs equal R2's line for line, apart from times and paths, and the top's six views it wrote are byte for byte those in views/compositor.
Synthesis to the clock tree was not run again beyond R1, whose metrics equal those of the build that made C27.
C27's database was built stage by stage over several sessions, and no record shows what in those sessions made its global route differ.
C27 cannot be rebuilt from a clone, so the top's views and recorded figures now come from R2, whose database is R1's through the detailed route.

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
