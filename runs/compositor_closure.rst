Top closure: runs C17 to C27
============================

These runs follow C16 (Top routing: runs C9 to C16, section Sign-off of C16), which gave SIGNOFF OPEN on one output load of 368.5 fF and a setup miss of 0.086 ns in the luminosity lanes.
All of them carry three changes against C16.

- Each luminosity lane registers its products in pairs before the final sum, and the pass-weight multicycle is gone (Soft-mask compositor specification, section MASK).
- The west channel has a repeater bay at its midpoint, and every west-pin net over 160 fF on the global routes gets a repeater there (Implementation notes, section Top floorplan).
- Hold repair keeps 0.1 ns in hand (0.03 ns up to C16), and the repair stage on the routed database runs once and times its changes on global routes.

Every run used 8 threads up to global routing.

Column width
------------

.. list-table::
   :header-rows: 1

   * - run
     - column
     - die (um), aspect
     - result
   * - C16
     - 1,000 um
     - 3,388.3 x 2,022.3, 1.675
     - global route cleared in 57 s
   * - C17
     - 850 um
     - 3,238.1 x 2,022.3, 1.601
     - stopped in global routing, 3,067 overflowing edges after 25 rounds
   * - C18
     - 920 um
     - 3,308.2 x 2,022.3, 1.636
     - global route cleared in 954 s, then the flow's repair at global route failed (DPL-0036)
   * - C19
     - 1,000 um
     - 3,388.3 x 2,022.3, 1.675
     - stopped after placement as a fallback, once C18 had routed
   * - C20
     - 920 um
     - 3,308.2 x 2,022.3, 1.636
     - C18 without the flow's repair at global route. Global route cleared in 867 s, setup -18.7 ns on its routes, stopped in detailed routing
   * - C21
     - 1,000 um
     - 3,388.3 x 2,022.3, 1.675
     - the flow's repair at global route again, the pass-weight multicycle restored

The global router's overflow by round, from its congestion reports (edges, then total overflow)::

   round      5            10           15           20           25           30
   C17    4,772/6,338  5,193/5,896  5,052/6,356  1,508/1,757  3,067/3,429      -
   C18      238/315      152/176      100/102      110/115      217/261       35/35

The store stack is 784.5 um wide.
At 850 um it leaves 32.6 um on each side, which the 5 um plane halos and the 30 um minimum row length reduce to no rows at all, so the northern planes' link registers have no room beside the stack.
C17's overflow lay below the transfer tables (y 600 um, x 1,200 to 1,900 um) and at both upper corners of the stack (y 1,300 um), and it was rising again at round 25 when the run was stopped.
At 920 um the gaps keep rows, and C18's last overflow beside the stack's west corner cleared within the router's 50 rounds.
The flow's repair on global-route parasitics then failed in C18, on three wire buffers that it had put where no row lay within the legalizer's reach::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  wire15958
   [INFO DPL-0035]  wire15965
   [INFO DPL-0035]  wire15966
   [ERROR DPL-0036] Detailed placement failed.

C20 skipped that repair to see the global routes themselves, and they show how the overflow was cleared.
Timed on them at slow, the worst path ran from the tile loader to the alpha store's port registers through one gate that drove 1.32 pF::

   1.320   19.194    9.886   18.281 ^ _37288_/Y (sg13g2_o21ai_1)
          25.210    9.038   27.319 ^ u_alpha_store.port_data[0][14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                            -18.727   slack (VIOLATED)

Setup was -18.7 ns (TNS -3,390 ns), hold -10.1 ns, and 616 slew and 183 capacitance limits were broken, where C16's global route had 11 and 0 before its repair.
A load of 1.32 pF is about 6 mm of wire, so the router had sent nets round the crowded corners of the stack, as in C4.
C20 was stopped in its detailed routing.
The 920 um column therefore fails at global route too, and the column stays at 1,000 um (C21), with the die at 1.675:1.
A die of 1.60:1 with a wide enough column needs a plane about 30 um narrower and 26 um taller at the same area, which means a new plane run, and was not tried.
The floorplan check reads the requirements' "about 1.6:1" to one decimal (1.55 up to 1.65), so it fails on 1.675, and the miss stays in the pending list.

C20 also showed that the pass weights miss one clock into the new pair registers (-1.12 ns at global route), so their two-clock exception, which C17 to C20 had dropped, is back from C21 on.
The lane sums themselves met on C20's global routes (+0.27 ns into ``sum_high``).

Global route of C21
-------------------

C21 is C16's floorplan with the three changes above and the pass-weight exception restored.
Its global route cleared in 34 s, and the flow's repair at global route took 2 minutes.
The repeater step then put 40 of the 86 west-pin nets through the bay, and afterwards every piece of them read at most 144 fF on the global routes, so no second repeater was needed at the channel's mouth.

.. list-table::
   :header-rows: 1

   * - global route, slow corner
     - C13
     - C20 (920 um)
     - C21
   * - setup WNS / TNS (ns)
     - -0.14 / -1.18
     - -18.727 / -3,390
     - -0.045 / -0.088
   * - hold (ns)
     - met
     - -10.06
     - +0.028
   * - slew, capacitance, fanout limits broken
     - not recorded
     - 616, 183, 3
     - 7, 0, 0
   * - luminosity pair registers from the links' capture registers
     - (no pair register)
     - -1.12 (from the weights, one clock)
     - -0.045
   * - luminosity sum registers
     - -0.086 at sign-off
     - +0.269
     - +0.467
   * - pair registers from the pass weights (two clocks)
     - 
     - 
     - +7.23

The lane sums now have almost half a nanosecond, but the pair registers in front of them do not have the several hundred picoseconds that the pipeline was meant to give.
Their worst path, from ``u_link_c.capture_low[3]`` into ``g_lane[0].u_lane.sum_cm[15]``, is 45 gates deep and holds almost no wire (0.55 ns clock-to-output, then 7.2 ns of logic), because synthesis folds both products and their sum into one multiply-accumulate.
A register after the four products themselves, ahead of both additions, would split the lane more evenly, at 256 flops where the pairs take 136.
C21 went on to detailed routing with this miss, since the repair on the routed database covers a setup miss of 45 ps.

Detailed route and repair of C21
--------------------------------

Detailed routing ran on 12 threads.
The first route went from 21,447 markers after its first round to 0 after its seventh, and three antenna rounds (332, 26 and 2 violations) each routed back to 0 markers, in 68 minutes in all, where C14's route took 103 minutes on 8 threads.

The repair stage read C21's routed database with extracted parasitics scaled as sign-off scales them::

   eco before: setup -1.101 ns, hold 0.058 ns
   eco before: 43 slew, 55 capacitance, 13 fanout violations
   eco pass 1: 692 nets changed so far, 156 cells added, setup 0.152 ns, hold -0.025 ns, 5 slew, 0 capacitance, 0 fanout violations
   eco pass 2: 714 nets changed so far, 16 cells added, setup 0.152 ns, hold 0.080 ns, 5 slew, 0 capacitance, 0 fanout violations
   eco pass 3: 714 nets changed so far, 0 cells added, setup 0.152 ns, hold 0.080 ns, 5 slew, 0 capacitance, 0 fanout violations
   eco: 714 nets routed again

Each pass is judged with the changed nets on their global routes and every other net on its extracted parasitics.
The first attempt of the stage stopped in its second pass, where repair_design built its trees from global routes::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place11693/X' and net 'net11685' at grid (1796400, 918000): found route to 1 pins, expected 3

From the second pass on, the repair itself now works on placement estimates for the changed nets, and only the judgement after each pass uses their global routes.
The stage settled in its third pass.
Five SRAM input slews stayed over the pins' 0.6 ns limit on the global-route estimates (``g_table[3]`` A_ADDR[2] at 0.87 ns, ``g_table[2]`` A_ADDR[0] and [2], ``g_bank[0]`` of the alpha store A_DIN[3], ``g_table[1]`` A_ADDR[6]), which the repair on placement estimates does not see, so it changed nothing more.
The 714 changed nets were routed again to 0 markers, with two antenna rounds (20 violations, then none), in 23 minutes for the whole stage.
Area after the repair is 5,832,412 um2, 89% of the core.

Stage wall times
----------------

From ``build/stage_times.tsv`` (8 threads up to global routing, 12 for detailed routing and the repair):

.. list-table::
   :header-rows: 1

   * - stage
     - C21 (s)
   * - synthesis
     - 40
   * - floorplan
     - 48
   * - placement
     - 349
   * - clock tree
     - 223
   * - global route with repeaters
     - 473
   * - detailed route
     - 4,054
   * - repair on the routed database
     - 1,368 (the failed first attempt took about 1,500 more)
   * - finish and GDS
     - 243
   * - top flow in all
     - 6,798 (1 h 53 min)

The plane's sign-off, run again in this session on P10 with the new outline goal and the committed views, passed in 60 minutes on 3 threads, 60 of them in DRC.
From an empty build folder, one ``make signoff`` would run the plane flow (about 2 hours, from P10's logs), the top flow (about 1 h 55 min), the top hand-off views (about 20 minutes) and the top sign-off (77 minutes on C16 at 12 threads), with the plane sign-off and the project checks beside them.
The total is about 6 hours, which has not yet been measured in one run.

Sign-off of C21
---------------

``signoff run signoff/compositor.toml`` was run on C21's final database with every check but ``drc`` and ``rebuilt``, on 6 threads, beside the hand-off views and the project checks.
DRC was left out because it alone takes over an hour at the top, and ``rebuilt`` because the top's views were being built from the same database at the time.
Neither was judged on C21.

.. list-table::
   :header-rows: 1

   * - figure
     - C16
     - C21
   * - func setup at slow (ns)
     - -0.086 (3 endpoints)
     - +0.047
   * - func hold at fast (ns)
     - +0.025
     - +0.097
   * - shift setup at slow, hold at fast (ns)
     - met
     - +2.673, +0.097
   * - capacitance over 300 fF at slow
     - 1 (prdata[0] output buffer, 368.5 fF)
     - 1 (wire16860 on prdata[4], 331.3 fF)
   * - SRAM input slews over the limit at slow
     - 0
     - 4 (up to 0.872 ns against 0.595 ns)
   * - clock slew over 150 ps at typical
     - 0
     - 1 (187.8 ps)

The run also passed LVS (the planes as black boxes, each signed off in a separate run), static IR drop (0.078%, 0.935 mV), gate simulation, mutants, equivalence, crossings, routing, antennas and the outline goal (die 6,852,200 um2 against at most 6,950,000 um2).
Its verdict line::

   SIGNOFF FAIL compositor (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, faults; not run: drc, rebuilt, record

``slack`` failed only because nothing failed any more under the old pending row for functional setup.
After the run the top's views were built from C21 (``make handoff-compositor``, read-back SDC equal to the project's in both modes at every corner) and committed, and ``signoff run --only rebuilt`` passed on them.
The hand-off read-back session, which links the top flat with the planes' netlists, gave hold of -0.030 ns at fast and -0.043 ns at typical in both modes, where the sign-off run gave +0.097 ns and +0.16 ns and the project's flat timing +0.057 ns at fast. Setup at slow agrees with sign-off to the ps (+0.047 ns). The hand-off SDC reads back equal to the project's, but the session's hold figures differ from sign-off's, and the cause (the session's extraction of the fast and typical parasitics, or paths inside the planes) was not traced in this session.

The worst setup path now runs inside an alpha lane (``source_alpha`` to ``masked_alpha``), and the luminosity lanes have left the top of the list.
The functional setup item passes, so its pending row was removed, as the tool requires.

The west channel's nets that were repeated all pass.
The one load still over the limit is on prdata[4], which the repeater step left out.
On the global routes its piece from the channel's mouth to the pin read under 160 fF, against 331.3 fF at sign-off, a ratio over 2 where prdata[0] in C16 had given 1.55.
Every west-pin net runs the whole channel, so repeating all of them, whatever their global-route load, is the next change, and it does not need a threshold at all.

The four SRAM input slews are the address inputs of three transfer tables and one data input of an alpha bank.
The repair on the routed database saw them on the global routes of its changed nets (0.87 ns at most) but repairs on placement estimates from its second pass on, which read them within the limit, so it changed nothing more.
The clock slew at typical is on one register of the alpha store's write port and was not traced in this session.
These three items stand in ``signoff/pending``.

In the project checks on C21 the scan shift simulation passes through all 11 chains (the top-level chains of 2,230, 2,273 and 637 flops, 4,555 shifts, 15 minutes), flat timing passes in both modes (func setup +0.336 ns at slow, hold +0.057 ns at fast), the four-state reset simulation passes, and the target check fails only on the aspect ratio, which stands in ``signoff/pending`` under ``target-check``.

Run C22
-------

C22 is C21's design with the repair of commit f002e48, on P10's views, 8 threads up to global routing and 12 after.

- Every west-pin net that has loads got a repeater in the bay (84 repeaters), and 44 pieces over 100 fF that run on into the column got a second one at the channel's mouth.
- Setup at global route read -0.04 ns (reported before the repeaters went in).
- The routing stage took about 1 h 54 min, on a machine shared with trial runs, with its antenna rounds.

The repair stage on the routed database gave these figures.

.. list-table::
   :header-rows: 1

   * - point
     - setup at slow (ns)
     - hold at fast (ns)
     - slew, capacitance, fanout misses
   * - before the repair
     - -0.726
     - +0.046
     - 49, 41, 19
   * - after pass 1
     - +0.024
     - +0.059
     - 0, 0, 0
   * - after pass 2
     - +0.155
     - +0.083
     - 0, 0, 0
   * - after pass 3
     - no change
     - no change
     - 0, 0, 0

Before its first pass the stage split three clock nets whose far register clock pins read over 0.150 ns of slew at slow, and each pass strengthened the drivers of slow pins.
729 nets were routed again, and the stage ended with GDS.
Sign-off, the hand-off views and the project checks were started on C22 at the end of that session and did not finish.
The machine was then replaced and its build folder lost, so C22 has no sign-off figures.

The hand-off hold figures of C21 were traced further on C22's scripts, without a new run of the top.
A session with the fast corner alone gave the same -0.030 ns as the session with three corners, so the difference from sign-off is not the corners mixing.
Scaling the wires' resistance as well as their capacitance to the corner (``adjust_rc -res_factor`` in the views script) gave -0.005 ns, against sign-off's +0.097 ns.
The rest, probably the difference between the minimum-RC extraction of sign-off and that of the flow, was not traced.

Trial C23: the plane's fixed outline
------------------------------------

The plane on a fixed outline of 1,132.8 x 1,000.2 um (Implementation notes, section Top floorplan) was taken through its clock tree, and the top was built on those views to global route in a separate build.

.. list-table::
   :header-rows: 1

   * - trial
     - plane outline (um)
     - top die (um), aspect
     - bay rows
     - top at global route
   * - aspect 0.875
     - from utilization
     - 
     - 4
     - stopped at the bay step (FLW 452)
   * - aspect 0.876, C21's supply step
     - 1,136.5 x 996.6
     - 
     - 5
     - stopped at the supply step, no VDD strap over the bay (FLW 455)
   * - aspect 0.876, supply step adds the missing strap
     - 1,136.5 x 996.6
     - 
     - 5
     - setup -0.11 ns on 6 endpoints, no overflow
   * - C23
     - 1,132.8 x 1,000.2 (fixed)
     - 3,319.2 x 2,082.8, 1.594 (6,913,229 um2)
     - 5
     - setup -0.05 ns on 2 endpoints (TNS -0.05 ns), no overflow, no slew, capacitance, fanout or hold misses

On the plane itself, the 0.876 outline routed globally without overflow at +0.18 ns of setup (+0.16 ns in P10), but placement read worse than P10 (worst slack -1.05 ns against -0.57 ns, TNS -604 ns against -61 ns, -0.13 ns after the clock tree against +0.49 ns).
The plane on C23's fixed outline was stopped in detailed routing (6 markers at its 50th iteration) to free the cores, so no routed plane at the fixed outline exists yet.
C23 is committed as the design (commit b3b0ca1).
The next full run builds the plane and the top on it.

First make signoff from an empty build
--------------------------------------

With the build folder lost, ``make signoff`` was started on a fresh clone of b3b0ca1 with ``build/`` linked to an empty folder.
It stopped in its first minute, because the outer ``-j 3`` reached the make of the flow, which then ran the plane's synthesis goals in parallel, and ``do-yosys`` found no output of ``do-yosys-canonicalize``.
Each call of the flow's make now takes ``-j 1`` (commit 93f34f9), and the run was started again on a fresh clone of that commit, with the plane's stages on 14 threads.

The second attempt, on a fresh clone of 93f34f9 with build/ linked to an empty folder, gave the stage wall times below (from ``build/stage_times.tsv``).
The plane ran on 14 threads and the top on 8 up to global routing and 12 after, and the CI script ran beside the first 15 minutes of the plane flow.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - plane: platform, synthesis, floorplan
     - 22
   * - plane: placement
     - 396
   * - plane: clock tree
     - 72
   * - plane: routing
     - 2,758
   * - plane: repair on the routed database
     - 800
   * - plane: names, finish, views
     - 98
   * - plane's flow in all
     - 4,146 (1 h 9 min)
   * - plane: sign-off, beside the top's flow (3 threads)
     - 1,512
   * - top: synthesis, floorplan
     - 46
   * - top: placement
     - 187
   * - top: clock tree
     - 116
   * - top: global route with repeaters
     - 255
   * - top: detailed route
     - 2,404

The top's repair stage was running when the session had to end, and the run stopped there.

The plane on the fixed outline (run P11) was judged by ``signoff`` inside this run.
Setup is +0.697 ns at slow (+0.466 ns in P10) and hold +0.038 ns at fast, and DRC, LVS, slack at every corner, power (37.6 mW) and the outline goal (1,133,000 um2) pass.
Its verdict line::

   SIGNOFF FAIL plane (not signed off): 27 passed; failed: clocks, electrical, rebuilt, record; not applicable: frozen, levels, faults

- ``electrical`` failed on three slews at slow over the limit (fanout3216/A 3.075 ns against 2.507 ns, and D pins of ``u_store/u_queue_a``) and three loads over 300 fF (wire4791/X 476.1 fF at slow). The cause has not yet been traced.
- ``clocks`` failed on 12 of 2,529 clock pins over 150 ps at typical, the worst 263.25 ps at ``held_half[12]``. The cause has not yet been traced.
- ``rebuilt`` failed because the committed plane views are P10's, on the earlier outline.
- ``record`` failed because setup differs from P10's recorded figure by more than the record allows.

These stand in ``signoff/pending`` as plane rows. P11's build was left in place, where the next session may find it.

Run P12: the plane's repair on global routes
--------------------------------------------

P11's slew and load misses sat on buffers named as ``repair_design`` names its own (``wire4791``, ``fanout3216``).
P11's build was lost with the machine, so which repair made them was not traced.
The cause was taken to be the same as for the top's new misses in C15 and C16.
There the repair stage timed the buffers that it made by wire load, and they were only routed afterwards.
P11's worst clock pin was ``held_half[12]`` on the ``hold_clk`` tree. On P12's clock-tree database, on placement estimates, no clock pin read over 101 ps at slow, and P12's repair found ``held_half`` clock pins at up to 289 ps at slow on the routed wires.

The plane's repair now runs the top's passes, which time every change on its global routes, and splits far clock sinks before them (commit 85da484).
Both levels source the procedures from one file.
Two faults turned up on the way:

- The copy of the SPEF without the changed nets compared names with their escapes. The SPEF escapes dots as well as brackets and odb escapes only brackets, so changed nets such as ``g_lane[2].u_lane/alpha_line[1][7]`` kept their old parasitics (STA-1651 and STA-1655 warnings on reading the copy). Names are now compared without escapes. The top's C21 and C22 repairs ran with this fault.
- ``global_route -end_incremental -congestion_report_file`` wrote its report to a file named ``\001`` in the working folder in one pass, and in the third pass stopped with ``[ERROR ODB-0269] Unable to open clknet_1_0_0_u_store/u_queue_b/g_entry[0].entry_clk to write markers``. The passes now end the incremental route without a report.

P12 was built in ``make signoff`` on commit 85da484, from the plane's routed database of this session (place, clock tree and route as in P11's scripts).
The repair stage reported these lines::

   eco before: setup -0.610 ns, hold 0.018 ns
   eco before: 46 slew, 5 capacitance, 9 fanout violations
   [INFO FLW-0911] 3 clock nets split at their far sinks
   eco pass 1: 333 nets changed so far, 134 cells added, setup 0.340 ns, hold -0.036 ns, 0 slew, 3 capacitance, 0 fanout violations
   eco pass 2: 340 nets changed so far, 7 cells added, setup 0.340 ns, hold -0.036 ns, 0 slew, 3 capacitance, 0 fanout violations
   eco pass 3: 340 nets changed so far, 0 cells added, setup 0.340 ns, hold -0.036 ns, 0 slew, 3 capacitance, 0 fanout violations

The three loads are against the tightened limit of 0.26 pF in the stage. The hold figure of the passes is on global-route estimates, which the repair (on placement estimates from the second pass) does not see. Sign-off read hold +0.094 ns on the routed result.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - P11
     - P12
   * - setup at slow (func)
     - +0.697 ns
     - +0.683 ns
   * - hold at fast
     - +0.038 ns
     - +0.094 ns
   * - worst slew against limit
     - 3.075 ns against 2.507 ns
     - passes
   * - worst load
     - 476.1 fF against 300 fF
     - passes
   * - clock pins over 150 ps at typical
     - 12 of 2,529
     - none
   * - power
     - 37.6 mW
     - 37.56 mW

``signoff run signoff/plane.toml`` inside ``make signoff`` failed only on the rows of ``signoff/pending`` whose items now pass, and on the old views and record.
With those rows removed, views/plane copied from P12's hand-off and ``--record``, the plane gave::

   SIGNOFF PASS plane: 30 passed; not applicable: frozen, levels, faults, record

.. figure:: plane_fixed_outline.png

   P12's final database on the 1,132.8 x 1,000.2 um outline (``make plane-picture`` on 6_final.odb)

Stage wall times of P12, on 14 threads with nothing beside the plane:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis and floorplan
     - 22
   * - placement
     - 75
   * - clock tree
     - 41
   * - routing
     - 2,762
   * - repair
     - 953
   * - names, finish and views
     - 96

Its sign-off took 1,364 s on 3 threads beside the top's flow.

Run C24: the top on P12
-----------------------

The same ``make signoff`` built the top on P12's views (commit 85da484, 8 threads up to global route and 12 after).
At global route setup read -0.38 ns (TNS -2.35 ns), against -0.05 ns in trial C23 on the plane's clock-tree views.
The worst path runs inside the alpha unit, from ``u_alpha_unit.source_alpha[2]`` to ``g_lane[0].u_lane.masked_alpha[6]``, and ends in a sg13g2_xnor2_1 with 0.78 ns of slew, which raised the register's setup time to 0.50 ns.
There was no overflow.

Detailed routing took 4,630 s, against 2,404 s for the same stage in the previous session's ``make signoff``.
Most of the difference lay in guides-tiles iterations that ran on one thread for 3 to 9 minutes each with about 35 markers left, and in three antenna rounds (31, 10 and then 0 net violations).

The repair stage reported these lines::

   eco before: setup -0.962 ns, hold -0.010 ns
   eco before: 25 slew, 34 capacitance, 15 fanout violations
   [INFO FLW-0911] 3 clock nets split at their far sinks
   eco pass 1: 791 nets changed so far, 233 cells added, setup 0.065 ns, hold -0.021 ns, 0 slew, 0 capacitance, 0 fanout violations
   eco pass 2: 843 nets changed so far, 34 cells added, setup 0.152 ns, hold -0.021 ns, 0 slew, 0 capacitance, 0 fanout violations
   eco pass 3: 860 nets changed so far, 9 cells added, setup 0.152 ns, hold -0.021 ns, 0 slew, 0 capacitance, 0 fanout violations
   eco pass 4: 856 nets changed so far, 4 cells added, setup 0.152 ns, hold -0.021 ns, 0 slew, 0 capacitance, 0 fanout violations
   [WARNING FLW-0901] The repair still changed the design in pass 4, whose changes are timed on global routes only

The detailed route of the 856 changed nets reached 0 markers.
Its antenna check then found 37 violations, and the router's antenna repair inserted 67 diodes.
The detailed route that followed started again from its first iteration with 62,329 markers, and after it the check found 236 net violations (372 diodes), so the antenna rounds diverged where the rounds of the routing stage had converged.
The second round started with 75,867 markers, and each of its first iterations took 10 to 15 minutes on 12 threads.
It ended at 0 markers, and the check then found 161 net violations (230 diodes).
The run was stopped in its third round at 22:21, since the rounds did not converge and no top sign-off could finish in the session.

In the routing stage the same antenna loop converged (596, 42, 16, 3 and 1 diodes), and its rounds began with 10,959, 1,556, 731 and 70 markers.
In the repair stage a round began with 62,329 markers after 67 diodes, so the router there took up far more than the nets of the new diodes.
The reason was not traced. The repair session's global router holds routes only for the nets that it rerouted itself, and the incremental global route of the antenna repair may then give new guides to many more nets.
The next step is to keep the antenna repair out of the detailed route of the repair stage, either with diodes for the changed nets placed on their global routes before the detailed route, or with a diode beside each gate that the check names, legalized with every other cell locked and routed as a changed net.
C22's repair stage, stopped at the end of its session with 28,249 markers at 60% of an iteration, probably met the same.

Runs P13 and C25: diodes placed by the repair
---------------------------------------------

The repair stage of both levels now places antenna diodes itself (commit 5b34ce8).
Each net that the antenna check flags after the detailed route of the changed nets gets a sg13g2_antennanp beside each of its gates, the diodes are legalized with every other cell locked, and only those nets lose their wires and are routed again.
The first build wrote diode names that began with a digit (``5_4_eco_1_antenna_0``), which the netlist cannot hold, and the plane's sign-off stopped in gate simulation, equivalence and power with a Yosys syntax error at the first of them. The names now begin with ``antenna_``.

P13 is the plane's repair with the diodes, in ``make signoff`` on commit 5b34ce8 (14 threads). Its repair passes match those of P12 figure for figure. Two rounds placed diodes, and the third check found none::

   [INFO ANT-0002] Found 28 net violations.
   [INFO FLW-0913] 61 antenna diodes placed on 28 nets (28 violations)
   [INFO ANT-0002] Found 2 net violations.
   [INFO FLW-0913] 11 antenna diodes placed on 2 nets (2 violations)
   [INFO ANT-0002] Found 0 net violations.

P13's sign-off, with its views copied into ``views/plane/``, gave ``SIGNOFF PASS plane: 31 passed`` (setup +0.693 ns, hold +0.092 ns, power 37.56 mW, all within the P12 record).
The plane's flow gave the same LEF and timing views in two builds from its routed database, so its repair is repeatable at 14 threads.

C25 is the top on P13's views. Its detailed route took 1,686 s and ended with no antenna violation, against 4,630 s for C24.
The repair stage reported these lines::

   eco before: setup -0.669 ns, hold -0.146 ns
   eco before: 25 slew, 38 capacitance, 14 fanout violations
   [INFO FLW-0911] 1 clock nets split at their far sinks
   eco pass 1: 626 nets changed so far, 168 cells added, setup -0.070 ns, hold -0.124 ns, 0 slew, 0 capacitance, 0 fanout violations
   eco pass 2: 674 nets changed so far, 48 cells added, setup 0.098 ns, hold -0.124 ns, 0 slew, 0 capacitance, 0 fanout violations
   eco pass 3: 765 nets changed so far, 68 cells added, setup -0.253 ns, hold -0.124 ns, 0 slew, 0 capacitance, 0 fanout violations
   eco pass 4: 790 nets changed so far, 17 cells added, setup -0.116 ns, hold -0.124 ns, 0 slew, 0 capacitance, 0 fanout violations
   [WARNING FLW-0901] The repair still changed the design in pass 4, whose changes are timed on global routes only

The detailed route of the 790 changed nets began with 6,318 markers and ended with none.
The antenna check then found 33 nets, and 68 diodes were placed.
The detailed route that followed in the same session began again with 63,716 markers, as C24's had after the router's antenna repair, so the fault lay not in that repair but in a second detailed route within one session.
It was stopped, and the top's antenna rounds now run each in a separate OpenROAD session that loads the repaired database (commit 912c84d).
Rerun that way, the round placed the same 68 diodes, its detailed route began with 679 markers and ended with none, and the next round found no violation.

C25's sign-off (``make signoff``, 12 threads) gave ``SIGNOFF FAIL compositor: 27 passed; failed: slack, clocks, rebuilt, record; open: electrical``.
DRC passed (1,826 s), the first DRC run on a top database at the 1.594:1 outline, as did LVS, antennas, routing, IR drop, power (202.85 mW) and the outline goal.
The clocks check passed every item, and failed only because a pending row stood under it.
The target check passed at both levels, so the aspect ratio of 1.594:1 is met on a routed top.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - C25
   * - setup at slow (func)
     - -1.282 ns, 8 endpoints (``u_alpha_unit.g_lane[0].u_lane.masked_alpha[0]`` to ``[7]``), TNS -8.676 ns
   * - hold at fast
     - +0.096 ns
   * - SRAM input slew at slow
     - 0.6049 ns against 0.5952 ns on ``u_alpha_store.g_bank[0].u_bank.u_macro/A_DIN[18]``
   * - clock slew at typical
     - met
   * - DRC, LVS, antennas
     - pass

The setup misses are all in alpha lane 0. On the routed database before the repair the worst of them read -0.669 ns, with an xnor2_1 driving 78 fF at the end of the path.
After the repair the path ran through two chains of rebuffer cells, 21 and 5 sg13g2_buf_1 in series, each driving only the next, which the setup repair had strung on it. On placement estimates the repaired path read -0.476 ns, and at sign-off -1.282 ns.
The repair now removes every rebuffer cell whose only load is another buffer after each setup repair (commit 912c84d).
Its first build called ``remove_buffers``, which stopped the repair in its first pass with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``, since the global route was incremental.
A probe on C25's routed database met the same error with ``remove_buffers`` and none when each chained cell's load was reconnected to the cell's input net and the cell and its output net were destroyed by odb, so the repair now does that (commit 00eb989).

The project's flat timing on C25 read func setup -0.978 ns at slow on the same path and hold -0.073 ns at fast (TNS -13.1 ns) on the top's stream input registers (``u_source_port.beat_data``, ``u_tile_loader.beat_data``), where sign-off read hold +0.096 ns.
Sign-off times the top on the planes' views, and its port budgets take the top register nearest the mean clock arrival (``u_alpha_store.port_data[0][28]``, in its effective SDC). The flat session reads the same SDC over the flat layout, where the planes' registers join that mean, so its budgets probably count from another register. This was read from the scripts and not yet confirmed by a run. The flat check fails on it.
The scan shift simulation passed through all 11 chains (4,697 shifts), and the four-state reset simulation passed at both levels.

Run C26: the repair without buffer chains
-----------------------------------------

C26 is C25's routed top repaired again with the chain removal, in ``make signoff`` on commit 00eb989 (P13's views, unchanged, and 12 threads after global route).
The repair stage reported these lines::

   [INFO FLW-0914] 13 chained rebuffer cells removed
   eco pass 1: 631 nets changed so far, 155 cells added, setup -0.070 ns, hold -0.124 ns, 0 slew, 0 capacitance, 0 fanout violations
   [INFO FLW-0914] 42 chained rebuffer cells removed
   eco pass 2: 639 nets changed so far, 12 cells added, setup 0.061 ns, hold -0.124 ns, 0 slew, 0 capacitance, 0 fanout violations
   [INFO FLW-0914] 40 chained rebuffer cells removed
   eco pass 3: 654 nets changed so far, 3 cells added, setup -0.045 ns, hold -0.124 ns, 0 slew, 0 capacitance, 0 fanout violations
   [INFO FLW-0914] 44 chained rebuffer cells removed
   eco pass 4: 650 nets changed so far, 0 cells added, setup -0.039 ns, hold -0.124 ns, 0 slew, 0 capacitance, 0 fanout violations
   [WARNING FLW-0901] The repair still changed the design in pass 4, whose changes are timed on global routes only

Every pass strung about 40 new chained cells, which the removal then took out, so the passes did not settle.
The detailed route of the 650 changed nets went from 6,217 markers to none.
One antenna round placed 58 diodes on 27 nets in a separate session (598 markers at its start, none at its end), and the next found no violation.
The stage took 726 s.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - C25
     - C26
   * - setup at slow (func)
     - -1.282 ns, 8 endpoints, TNS -8.676 ns
     - -0.399 ns, 4 endpoints, TNS -1.077 ns
   * - hold at fast
     - +0.096 ns
     - +0.097 ns
   * - SRAM input slew at slow
     - 0.6049 ns on A_DIN[18]
     - 0.6069 ns on A_DIN[18] (limit 0.5952 ns)
   * - flat timing, func setup at slow
     - -0.978 ns
     - -0.001 ns
   * - flat timing, hold at fast
     - -0.073 ns
     - -0.074 ns, TNS -13.6 ns

The worst path now runs from ``u_alpha_unit.source_alpha[0]`` to ``g_lane[0].u_lane.masked_alpha[1]`` through about 30 cells of the lane's divider, without chained cells.
An xor2_1 on it drives 63.8 fF with 0.84 ns of slew (0.75 ns of delay), so the lane's cells lie far apart, and the setup repair keeps building chains in place of a buffer at that driver.
C26's sign-off in ``make signoff`` gave ``SIGNOFF FAIL compositor (not signed off): 28 passed; failed: slack, rebuilt, record; open: electrical``, with DRC (1,803 s), LVS, antennas, clocks, power (202.82 mW) and IR drop (0.074% on VDD, 0.067% on VSS) passing. The views check failed only because ``views/compositor/`` still held C21's views, and the record because ``runs/signoff.csv`` still held C16's figures.
Both were renewed from C26 after the run.
The setup miss stands in ``signoff/pending`` with this figure. The next attempt should place alpha lane 0 closer together or give such weak drivers of long setup-critical wires a buffer, and judge either at global route.

Run C27: weak drivers buffered, and flat timing on the hand-off views
-----------------------------------------------------------------------

C27 is C25's routed top repaired again (commits c095703 to a403fe4, 12 threads after global route), on P13's views, which did not change.
Before its passes the repair now buffers the weak drivers of setup-critical wires and strengthens the drivers of macro inputs near their slew limit, both on the extracted parasitics of the routed database (Implementation notes, section Repair on the routed levels).
A probe on C25's routed database, with the far clock sink split and the first step alone, read -0.048 ns of setup on the repair's estimates after the step.
The worst path had read -0.686 ns before it.
The stage reported these lines::

   eco before: setup -0.669 ns, hold -0.146 ns
   [INFO FLW-0911] 1 clock nets split at their far sinks
   [INFO FLW-0916] 18 weak drivers buffered on 12 paths within 0.150 ns
   [INFO FLW-0919] 25 of 1905 macro input nets over 85% of their slew limit strengthened
   eco drivers: 87 nets changed, setup -0.048 ns, hold -0.146 ns
   [INFO FLW-0914] 13 chained rebuffer cells removed
   eco pass 1: 606 nets changed so far, 151 cells added, setup 0.200 ns, hold -0.124 ns, 0 slew, 0 capacitance, 0 fanout violations
   eco pass 2: 609 nets changed so far, 1 cells added, setup 0.200 ns, hold -0.124 ns, 0 slew, 0 capacitance, 0 fanout violations
   eco pass 3: 609 nets changed so far, 0 cells added, setup 0.200 ns, hold -0.124 ns, 0 slew, 0 capacitance, 0 fanout violations

The passes settled in the third, the first run of the top's repair to do so.
Nine of the 18 buffered drivers lie on lane 0's paths: a source_alpha register, seven xor2_1 and xnor2_1 cells of the divider (0.32 to 1.02 ns of slew) and an o21ai_1. The other nine are logic cells on other paths within the margin.
The first build of the stage stopped in its first pass with RSZ-0074, since the new step had left the repair on global routes.
The step now hands the first pass placement estimates for the changed nets, as the later passes have.
The detailed route of the 609 changed nets went from 5,953 markers to none. One antenna round placed 55 diodes on 26 nets (561 markers at its start, none at its end), and the next found no violation. The stage took 936 s.

The hand-off SDC of the top is now written and read back with the planes and SRAMs as macros by their Liberty, as sign-off reads the top. C26's flat session had named a plane register as the reference of the port budgets (``u_plane_y/u_store/g_bank[0].port_enable``), and C27's names a register of the top. The read-back gave the same slack as the project's SDC at every corner in both modes (setup +0.153 ns at slow and hold +0.038 ns at fast in func mode), and the two sessions take about a minute each, against 6 to 9 before. Those sessions time the hand-off parasitics, scaled from the nominal extraction, with one reference register for all three corners, so their hold at fast differs from sign-off's (+0.093 ns), which extracts afresh and chooses the reference at each corner.
The hand-off netlists now keep the antenna diodes. With the flow's netlist of C26, which leaves them out, 122 to 158 drivers had loads outside their parasitics, among them the clock pin of ``u_plane_k``, because the extracted wires run through the diodes' pins.
The project's flat timing now reads the hand-off netlists, SPEF and SDC of both levels, and fails on any such driver.

.. list-table::
   :header-rows: 1

   * - figure
     - C26
     - C27
   * - sign-off setup at slow (func)
     - -0.399 ns, 4 endpoints
     - +0.147 ns (alpha lane 0: +0.180 ns)
   * - sign-off hold at fast (func)
     - +0.097 ns
     - +0.093 ns
   * - worst SRAM input slew at slow (limit 0.5952 ns)
     - 0.6069 ns
     - 0.5650 ns
   * - sign-off shift mode, setup at slow and hold at fast
     - met
     - +2.767 ns and +0.094 ns
   * - flat timing, func setup at slow and hold at fast
     - -0.001 ns and -0.074 ns
     - +0.153 ns and +0.064 ns
   * - flat timing, shift setup at slow and hold at fast
     - +3.053 ns and -0.074 ns
     - +2.764 ns and +0.064 ns

C27's views were copied into ``views/compositor/``, the pending rows of the setup miss, the SRAM slew and flat timing were removed, and ``signoff run signoff/compositor.toml --record`` on C27 gave ``SIGNOFF PASS compositor: 31 passed; not applicable: frozen, faults, record``.
Every check passed, among them slack in both modes at every corner, electrical limits, clocks (worst clock slew 97.6 ps at typical, port-register skew 0.239 ns on clk), DRC (1,932 s), LVS with the plane taken as clean from the plane's report, antennas, equivalence, gate simulation, mutants, power (202.92 mW) and IR drop (0.074% on VDD, 0.067% on VSS).
Its figures are recorded in ``runs/signoff.csv``.
The plane's sign-off on P13's database, in the same ``make signoff`` (on the tree of commit bdd35fa), had given ``SIGNOFF PASS plane: 31 passed``, within 2% of the recorded figures.

A first top run beside that plane run failed LVS with ``error inside/plane: nothing shows that this macro is clean``, because the plane's run had emptied its folder, report included, while it worked. Run alone afterwards, the same LVS passed with the plane's report. The top's sign-off now waits for the plane's in ``make signoff`` (commit a403fe4).
That first run's DRC also took over 110 minutes, with a determinism probe of the plane's flow at 14 threads beside it, and was stopped. Run alone it took 1,932 s.

The project checks in the same ``make signoff`` passed: the scan shift simulation (11 chains of the top in 4,697 shifts, 2 of the plane in 2,537), the four-state reset simulation and the target check at both levels, and flat timing in both modes.
The south pin order check, which ``make signoff`` did not yet run, failed on the table in Compositor interface, section South-edge pin order, which still held the pins of the 1.675:1 outline.
``make pin-table`` wrote the table anew from C27, the check then passed, and ``make signoff`` now runs the check with the other project checks (commit ce49ca4).
This is not yet one ``make signoff`` from a fresh clone.
The plane's stages were those of P13, the top's up to its detailed route those of C25, and the top's sign-off ran separately after the plane's.

A determinism probe built the plane from a fresh clone of commit a403fe4 with an empty build folder (``make plane-abstract`` on 14 threads, with 146 s from synthesis to the clock tree, 2,928 s for the detailed route and 852 s for the repair).
Its metrics from global placement to detailed route equal P13's in every field, and its LEF and its Liberty views at the three corners are byte for byte those of P13's build.
The top was not built in the probe.
