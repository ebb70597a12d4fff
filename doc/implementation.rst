Implementation notes
====================

The compositor die holds four copies of the hardened plane, two on either side of a central column that holds all top logic and the seven top macros.
Both levels are built by the flow scripts under ``flow/``, and each figure below names the run in ``runs/`` that produced it.

Plane floorplan
---------------

The plane is drawn as the south-west copy, with all signal pins on its east edge in the upper half.
The plane has a fixed outline of 1,132.8 x 1,000.2 um at 52% utilization of cells and macros, from run P11 on.
Up to run P10 the core was sized from the first synthesis at that utilization, which gave a die of 1,163.4 x 967.0 um (run P3) against the planned 1,180 x 975 um.
Section Top floorplan gives the reason for the change.

- The two 784.5 x 191.3 um banks form a face-to-face pair on the west edge, at the height of the pin group. The lower bank is mirrored (MX) with its pins up, and the upper one is R0 with its pins down.
- The channel between the banks holds the address, write-data and capture registers, so the SRAM read path goes from the macro pins to a capture register within the channel.
- Over the banks only Metal5 and TopMetal1 are free for routing, so the buses that cross them use those layers.
- The remaining area east and south of the banks holds the four pixel lanes and the operand queues.

Plane port budgets
------------------

Each plane input is captured by a register at its pin and each output leaves a register.
The top drives each input from a link register in the central column and captures each output in one, and a plane's pins lie within about 600 um of those registers.
At the slow corner a link register's clock-to-output is about 0.5 ns, and 600 um of repeated wire on Metal3 to Metal5 takes about 2 ns, so the top needs about 3 ns of an 8.547 ns period.
The outside gets 5.0 ns for each input and output.
After the 0.25 ns uncertainty, this leaves the plane 3.3 ns for its pin buffer and the register's setup, or for its clock-to-output and output buffer.
Scan ports come from the top's pins, which have 2.0 ns outside the top, so the plane gives them 4.0 ns outside.

The synchronized reset is the exception.
It fans out over the whole plane, and with 5.0 ns outside its recovery check was 0.23 ns short at the slow corner in run P3.
The top drives all four planes' reset pins from one synchronizer in the centre of the column.
That path takes about 0.5 ns of clock-to-output and up to 1.5 ns of buffered wire, so the reset gets 3.5 ns outside the plane.

Top floorplan
-------------

The die is as wide as two planes and a central column of 1,000 um, and as high as two planes and a channel of about 30 um.

- Cyan is north-west (MX), magenta south-west (R0), yellow north-east (R180) and black south-east (MY), so each plane's pin edge faces the central column and its pins cluster near the mid-height channel.
- The central column holds the two alpha banks at its north end, face to face, with the mask store below them facing the centre, and the four transfer tables in the centre beside the luminosity lanes.
- The stream port registers, the tile loader and the writeback unit sit at the south end of the column, next to their pins.
- The three streams and ``seq_done`` leave the south edge in the order of ``flow/compositor/south_pins.txt``, which the pin script reads.
- APB, clocks and resets enter on the west edge inside the span of the west channel, on Metal3 and Metal5 at one-track pitch (0.42 um), and the scan ports are on the north edge.

The requirements give the ratio as about 1.6:1, to one decimal, so the floorplan check accepts 1.55 up to, but not including, 1.65.
Up to run C22 the plane's outline followed from its utilization and an aspect ratio of 0.83.
This made the die 3,388.3 x 2,022.3 um, 1.675:1, which missed the check.
The plane now has a fixed outline of 1,132.8 x 1,000.2 um at the same 52% utilization, about 30 um narrower and 26 um taller.
This makes the die 3,319.2 x 2,082.8 um, 1.594:1 (trial C23).

- The plane's height sets the west channel, and the channel must hold the five rows of the repeater bay. A height that leaves 2.01 to 2.56 um over whole 3.78 um rows gives five. The fixed height of 1,000.2 um leaves 2.28 um, in the middle of that window.
- A plane derived from utilization at an aspect ratio of 0.875 gave four bay rows, and the bay step stopped (FLW 452). At 0.876 (1,136.5 x 996.6 um) the bay had five rows, but no VDD strap crossed it and the bay step stopped (FLW 455). The bay's supply step now adds whichever strap the bay lacks, and the outline is fixed, so that the bay no longer depends on a few hundredths of a micron of outline.
- At the top's global route, with the plane's views from its clock-tree stage in place of its routed views, the 0.876 plane gave the top -0.11 ns of setup on 6 endpoints and no overflow. The fixed outline (trial C23) gave -0.05 ns on 2 endpoints, no overflow, and no slew, capacitance, fanout or hold misses.
- The plane itself, at an aspect ratio of 0.876, routed globally without overflow at +0.18 ns of setup (+0.16 ns in P10), though its placement read worse (worst slack -1.05 ns against -0.57 ns). On the fixed outline the plane was routed in runs P11 and P12 (Top closure: runs C17 to C27).

Narrower columns were tried once the Metal3 and Metal5 tracks were on the cells' grid and TopMetal1 had its real pitch (runs C12 and C13), and neither routes.

- The store stack is 784.5 um wide. An 850 um column (1.601:1, run C17) leaves 32.6 um beside it, which after the halos is too narrow for rows, so the northern planes' link registers lose their room there. The global router still had 3,067 overflowing edges after 25 rounds, below the transfer tables and at the corners of the stack, and the run was stopped.
- A 920 um column (1.636:1, runs C18 and C20) routes globally without overflow, but only by detours round the crowded corners. On its global routes one net to the alpha store's port registers carried 1.32 pF, setup was -18.7 ns, and 616 slew and 183 capacitance limits were broken. The same detours had sent the northern planes' link buses round the die in run C4.

The channels between the two planes of a side hold repeaters only.
Their rows are cut back to the column, except for a bay of five rows and 120 um at the midpoint of the west channel.

- Every APB, clock and reset net runs the whole west channel, about 1,130 um, and a buffer at either end cannot shorten that wire (prdata[0] drove 368.5 fF against the kit's 300 fF at sign-off in run C16).
- After global routing, each net of a west pin gets a repeater in the bay (sg13g2_buf_16 on a clock, sg13g2_buf_4 otherwise), except paddr[1:0], which nothing reads. Up to run C21 only nets over 160 fF on the global routes were repeated. prdata[4] then reached 331.3 fF at sign-off from a load under that threshold, because sign-off read up to twice the global router's load on these wires.
- A repeated piece over 100 fF on the global routes that runs on into the column (a clock net towards its root at the column's centre) gets a second repeater where the channel meets the column's rows.
- The repeaters are inserted on placement estimates and routed together. With parasitics from the global routes, each insertion rerouted all changed nets, and with 65 repeaters at one spot a single insertion took over ten minutes (run C22's first attempt).
- The bay's rows are made only when the repeaters go in. With rows under a blockage from the floorplan on, the placer put port buffers beside the bay, out of the legalizer's reach (DPL-0036 in run C17's first placement).
- pdngen cannot supply rows between the planes (PDN-0179). The regular TopMetal2 straps stand every 37.8 um, VSS first, so the bay holds one of them at most. The supply step adds a strap of the missing net over the bay, at least 9 um from the others and 2 um inside the bay. The bay's rails and TopMetal1 straps reach both nets through copies of the column's via stacks.

Top routing
-----------

- Over the SRAMs only Metal5 and TopMetal1 carry signals. The SRAM abstract blocks Metal4 only in strips between its Metal4 supply pins, so Metal4 is blocked over each SRAM before global routing.
- TopMetal1 tracks are 3.28 um apart, its width plus spacing. With the technology's pitch of 2.28 um, two neighbouring tracks cannot both carry a wire, and the global router counted twice the tracks that the detailed router could use over the store stack (runs C12 and C13).
- Clock nets take the default wiring rule. The tree builder's double spacing on its root nets could not be met at the command queue's sixteen gated clocks or between the clk and pclk pins (run C13).
- Before global routing, a sg13g2_antennanp goes beside every SRAM input that no tie cell drives, outside the macro's halo, and beside every gate that a plane output drives. An SRAM input's own wire inside the macro takes up to 41% of the ratio limit, and the plane's abstract states no driver behind its outputs, so the router does not see that these nets need protection.
- The repair after global routing and each repair round on the routed database put hold delays ahead of SRAM inputs and buffers behind plane outputs, and split long nets. Each repair round on the routed database therefore gives a diode to every SRAM input and plane-driven gate that has none within reach, 150 um for a pin and 25 um for a gate, before its changes are routed.
- The gates behind a plane's inputs are protected inside the plane (section Plane antenna protection), so the top places nothing at a plane input. A diode or buffer beside the pin at the top protects those gates only from the layer on which the router joins it to the net. Up to run R17 the top placed a diode and then a buffer beside each plane input, and in R17's final layout the stricter antenna deck still found the hold cells behind two plane inputs over the limit on Metal3, at 251.9 behind ``u_plane_y/sd_data[61]`` and 251.3 behind ``u_plane_m/wt_alpha_b[15]`` (Release runs, section Run R17).

Power
-----

The plane's supply pins are TopMetal1 straps, and Metal5 straps cross the banks to pick up their Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and the logic's Metal1 rails.
The top runs TopMetal2 straps across the whole die, joined to each plane's TopMetal1 pins by a macro grid that only connects, and TopMetal1 and Metal5 straps in the central column.
The static IR-drop share is 1.5% in the plane and 1.0% at the top.
The sign-off runs gave the static IR drops below.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off run
     - VDD
     - VSS
   * - plane
     - P10
     - 0.051%
     - 0.040%
   * - compositor
     - C14
     - 0.08%
     - 0.08%

Clocks
------

Each level builds its clock tree with clusters of at most 8 sinks, because the kit's Liberty limits fanout to 8.
The top's tree is rooted at the centre of the die and balances its registers against the planes' clock pins plus the internal latency in the planes' timing views, which are written one corner to a session.
In the plane the two banks' clock pins hang on a separate branch, one buffer straight from the clock pin, so the banks launch read data and take write data ahead of the registers.
At the top each SRAM's clock pin gets a dedicated buffer, driven from the net eight buffers above the register leaf nearest to it.
This clocks the SRAMs about 1 ns ahead of their registers at slow.
The SRAMs want about 1.0 ns of hold at slow on their inputs, and clocked with their registers they needed 200 delay cells at their pins, which the full channels could not hold (run C10).
After the tree is built, any clock buffer that drives more than eight sinks has its sinks split by location under separate buffers.

Repeatable runs
---------------

Each stage of a level runs again only when the content of its inputs changes, and a fresh clone must rebuild the committed views byte for byte.
The top's timing-driven global placement wrote a different database on each run on several threads, even with address randomization off, and the repair after it then buffered high-fanout nets differently (run R3).
The DEFs of those databases are equal, and the difference lies in parts of the database that DEF does not show.
The top's flow therefore runs all tools with address randomization off (``setarch -R``), and its global placement on one thread, which took 88 s against 63 s on eight.
Yosys also names the result wires of RTL functions after the path of the source file, so the top's RTL is read by paths relative to the checkout's root.
The thread counts and these settings go into the hash of the top's first stage.
With them, two checkouts in different folders wrote the same databases from synthesis to the clock tree (run R4).
Those two folders had paths of equal length, and a fresh clone in a longer folder built a different top (run R6).
Global placement on one thread also depends on the lengths of the paths and of the environment that the tools see, probably through the layout of the heap.
Each tool of the top's flow therefore runs in a mount namespace of its own, with the checkout mounted at ``/mnt/compositor``, the build folder at ``/mnt/build``, and a fixed environment (``flow/compositor/fixed_paths.sh``).
With it, the placement steps wrote the same databases from checkouts and environments of different lengths (Release runs, section Run R6).
This needs unprivileged user namespaces, or root, on the machine that runs the flow.
The plane keeps its settings, and its views were byte for byte equal in runs P13, R1, R3 and R6, in four folders on two machines.

Repair on the routed levels
---------------------------

The router takes many wires round the banks and across the channels, so slews, loads and setup slack of a routed level come out worse than the estimates at global routing.
At both levels a stage after routing reads parasitics extracted from the router's wiring in a separate session, because extraction rewrites wires at off-grid macro pins into jogs that the router cannot read back.
The extracted capacitance is scaled by 1.12 for the slow corner and 0.88 for the fast one, the flow's corner factors for the kit's nominal rules.

Both levels then run the same repair passes, which repeat until a pass changes nothing.
Repairs judged by wire load left new misses in each round of the top's runs C15 and C16, and in the plane's run P11 two buffers that the repair itself had made drove 476 fF and 3.1 ns slews at sign-off.

- Before the first pass, each register clock pin over 150 ps of slew at slow moves, with the net's other sinks within 100 um, to a sg13g2_buf_16 placed among them. The top's tree builder had connected u_alpha_store.port_data[1][7] directly to a branch net across an SRAM, and its clock pin read 187.8 ps at typical against the specification's 150 ps (run C21). In the plane, three hold_clk nets were split in run P12, where P11 had 12 clock pins over 150 ps at typical.
- Also before the first pass, and at the top only, four steps act on the routed database. Each logic cell on a setup path within 0.15 ns whose output slew is over 0.3 ns at slow gets a sg13g2_buf_4 beside it, which then drives the whole net. The lane 0 alpha path of run C26 missed setup by 0.399 ns through an xor2_1 that drove 63.8 fF with 0.77 ns of slew and xnor2_1 cells with up to 78 fF. The library has no larger size of either, and the setup repair had placed its buffers at the far ends of those wires. The driver of each SRAM or plane input over 75% of its slew limit is strengthened as below. Sign-off read 11% more slew than the flow's extraction at ``A_DIN[18]`` of ``u_alpha_store.g_bank[0]`` (0.607 against 0.545 ns, run C26), and the detailed route of the repair's changes lengthened the untouched net of ``A_DIN[19]`` from 0.206 to 0.255 pF (run R1), so the share leaves room for a quarter more wire. Each scan output also gets a sg13g2_dlygate4sd3_1 ahead of the buffer that drives its port. Chains 0 to 7 end on a plane flop clocked about 0.3 ns before the top registers that the port budgets count from, and flat timing read -0.006 ns hold at ``scan_out[0]`` in R1 (+0.066 ns in R2). Each signal net whose load on the routed parasitics is over 0.23 pF is split, with a sg13g2_buf_4 that drives its farther half of loads. The buffer is placed halfway between the driver and the centre of those loads, or further along that line where the midpoint falls on a macro. Placed at the centre of the loads in run R8, it left ``run_load`` with its 800 um wire from the register and 304.3 fF at sign-off. The detailed route of the repair's changes reroutes nets that the repair left alone, and in run R6 it took the wire of ``net14298`` from 0.231 to 0.291 pF at slow, so that its sg13g2_buf_1 drove 310 fF at sign-off against 300 fF. ``repair_design`` had also left two other sg13g2_buf_1 cells over the repair's own limit of 0.26 pF through all four passes. On R6's detailed route 302 nets are split. The changed nets are then routed globally and timed as a pass would time them.
- A pass runs ``repair_design`` with 25% margin on slew and capacitance, ``repair_timing`` for setup (0.25 ns in hand at the plane, 0.15 ns at the top) and for hold (0.1 ns in hand), and ``repair_design`` again. ``repair_design`` goes first, because ``repair_timing`` run first stopped with RSZ-0074 on the incremental global routes.
- The pass then strengthens the driver of each signal pin still over its slew limit. A buffer or inverter is resized to the _8 cell of its kind, and any other driver gets a sg13g2_buf_8 beside it. ``repair_design`` had left four SRAM address and data pins over their limit, each about 200 um from a sg13g2_buf_1 or _2 that it neither resized nor buffered (run C21).
- New and resized cells are legalized with all other cells locked, and the changed nets are routed globally at once.
- The pass is then judged with the changed nets on those global routes and all other nets on their extracted parasitics, read from a copy of the SPEF without the changed nets.
- From the second pass on, the repair itself reads placement estimates for the changed nets, because ``repair_design`` stopped with RSZ-0074 on global routes of nets that only the detailed router had wired (run C21).
- After each setup repair, each rebuffer cell whose only load is another buffer is removed. The setup repair had strung 21 and 5 sg13g2_buf_1 in series on the lane 0 alpha path, which read -1.28 ns at sign-off (run C25).
- One detailed route of the changed nets closes the repair. At the top the whole repair then runs a second round on the extraction of the first round's detailed route. In run R8 the first round's estimates read setup +0.179 ns and sign-off read -0.084 ns, through an xor2_1 whose wire the detailed route had made 58.7 fF. In run R9 the second round found setup -0.043 ns on that extraction, buffered the same xor2_1 (0.711 ns of slew) and changed 196 nets, against 1,200 in the first round.
- Each antenna violation left after it gets a sg13g2_antennanp beside each gate of the violating net, the diodes are legalized with all other cells locked, and only those nets are routed again, for up to five rounds. The router's own antenna repair had routed the whole top again from its guides in each round after the repair of run C24, and the violations grew from 37 nets to 236.
- Each antenna round runs in a separate openroad session at both levels, because a second detailed route in one session started over the whole design. At the top that gave 63,716 markers after 68 diodes in run C25, against 6,318 for the repair's 790 nets in the first route. In the plane it gave 60,346 markers after 70 diodes on 28 nets in run R14, where the route took 3 h 44 min and left 64 nets over the antenna limit.
- At the top each round derates TopMetal1 by 0.5 and Metal5 by 0.4 over the store stack (the alpha banks and the mask store) for the global route of its changes. The nets between the banks' channel and the lanes cross the stack on those two layers only, and the global router counted tracks there that the detailed router could not use. In R18 the first round's detailed route without it held 372 markers after three iterations, 275 of them over the stack, and 85 after fourteen at about six minutes an iteration; a trial of the same round with the derating held 149 after three, 77 over the stack. With the derating the round's route held 5 markers at its 28th iteration and then between 5 and 30 up to its 50th, nearly all in a 50 um strip over the mask store and alpha bank 0, on nets that run from buffers below the stack straight up to bank 0's write pins. The derating does not settle that strip (Release runs, section Run R18).
- At the top a closure stage then runs the whole repair once more, on the extraction of the antenna-repaired database, with antenna rounds of its own. The second round times the nets that it changes on placement estimates. In run R14 it split the 230 fF net of a sg13g2_buf_1 with a buffer beyond the alpha banks, the detailed route took the wire around them (200 fF), and sign-off read setup -0.116 ns through it where the round's estimates read +0.176 ns. The closure round read the same -0.116 ns on its own extraction, changed 213 nets and reached +0.190 ns on its estimates, and a sign-off of the closed top read +0.076 ns before a machine restart ended it.
- A timing stage then extracts the closed top as the hand-off views are extracted, with resistance and capacitance scaled (1.12 at slow, 0.88 at fast), resizes cells only (``repair_timing`` with the moves sizeup and swap, and a hold repair at a margin of 0.05 ns), and routes the resized cells' nets again, with antenna rounds of its own (``flow/compositor/timing_eco.tcl``). The detailed routes of the closure round and of its antenna round change wires that the round did not time: in run R17 the hand-off extraction of the closed top read setup -0.332 ns at slow through a sg13g2_buf_1 that drove 250 fF (1.22 ns), where the closure round's estimates had read +0.180 ns. The stage resized 3 cells, which read +0.153 ns on the same extraction, and routed 6 nets again.

The plane's repair keeps its limits about an eighth under the library's (0.26 pF and 2.2 ns), because sign-off still found a register output at 312 fF against 300 fF that the scaled parasitics had kept under the limit (run P9).
It also buffers the two scan outputs, which the chain stitch leaves driven straight from a flop.
A last plane stage gives the buffers of the clock fanout split names that differ from their nets' names.

Plane antenna protection
------------------------

The plane's abstract states no antenna values, so neither the top's router nor its antenna check sees the gates behind a plane input, and the top's wire on a plane input adds to the plane's own wire behind the pin.
The stricter antenna deck counts each layer's metal on a gate's net until a diode or driver joins it.
Behind ``sd_data[61]`` of R17's plane the wire ran 104 um on Metal3 straight to a hold cell, about 199 times the cell's gate area of 0.1092 um2 before any top wire was added.

- After the repair, and so after the last hold cell that it adds behind an input, a stage of its own (``flow/plane/port_diodes.tcl``) puts a sg13g2_antennanp against every gate that an input port drives, in the gate's own row. The rows beside the pins are full of input buffers and hold cells, and a legalizer with every other cell locked had put half of the diodes more than 12 um from their gates, so the cells between the gate and the nearest gap on the side with fewer cells move over by the diode's width instead. The port nets and the moved cells' nets are routed again, so that each diode joins its net at the gate's own pin on the lowest layers, and antenna rounds follow as after the repair.
- The clock and reset inputs get their diodes too.
- ``make antenna-check`` reads the plane's GDS with the stricter deck before the top's, with a Metal3 plate of 150 um2 on each input pin in place of the top's wire. Nothing drives the plane's inputs there, so a gate behind an input passes only if a diode inside the plane joins its net on Metal3, the pins' layer, or below.

In run R18 the stage put 178 diodes behind the 176 input ports, moved 411 cells aside and routed 717 nets again, and one antenna round then placed 5 diodes on 5 nets whose routes the stage had changed, four of them from input buffers to their registers.
With the plates, the plane without the stage (R18's repair-stage database, finished in a folder of its own) had 294 gate shapes over the limit, up to 1,573.0 on Metal3, and R18's plane has none (Release runs, section Run R18).
Sign-off of the plane with the diodes gave setup +0.517 ns at slow and hold +0.075 ns at fast, against +0.489 ns and +0.089 ns in R15.

Timing exceptions
-----------------

Apart from the crossings and the reset pins, the func mode of the top has one exception.
The luminosity weights are copied into the sequencer's pass registers when a pass starts.
Those registers sit behind the pass clock gate, whose branch of the tree arrived 0.32 to 0.46 ns after the lanes' own leaves in runs C6 and C7.
The registers that the weights reach are given two clocks (``set_multicycle_path -setup 2`` with ``-hold 1``), because no READ_OUT word enters the lanes in the clock after a pass start.
The reads of a MASK pass begin later, and the previous pass has drained.

Up to run C16 the registers that the weights reach were the lane sums, through four multiplications and their sum.
The lane sums themselves had missed by 0.086 ns at sign-off from the plane links' capture registers in run C16, which led to the pair register.
From run C17 each lane registers its products in pairs, so the weights reach only the pair registers, through one multiplication and one addition.
Even so, one clock missed by 1.12 ns at global route in run C20, so the exception stays.
An assertion in the luminosity unit fails any simulation in which the weights change while a word is in the lanes, and each bench run executes it.

The shift mode holds ``rst_n`` and ``presetn`` at 1 by case analysis, because the tester must not reset the chains while it shifts.
Given the 10 ns tester budget of each shift-mode input, the reset pins' paths into the other domain's reset synchronizer could not meet the 8.5 ns crossing bound otherwise (-6.03 ns in run C14).

Cell counts by unit
-------------------

The flow synthesizes the top flat, so its count of 33,733 cells (four planes and seven SRAMs among them) cannot be split by unit.
Both levels were synthesized once more with the hierarchy kept, mapped as the flow maps them, with:

- the IHP SG13G2 typical Liberty
- the flow's ABC area script with the 8,547 ps period
- the flow's dont-use list, latch map and tie cells
- the SRAMs and, at the top, the plane as black boxes

The command is::

   make unit-cells

It writes the statistics of each module and a table of cells by module to ``build/unit_cells/`` (``compositor.units.txt``, ``plane.units.txt``), with the hashes of the RTL that it read.
The counts below are from the RTL as it stood for run C17, with the pipelined luminosity lane, and they are standard cells only.

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells per instance
     - total cells
     - share
   * - APB slave and registers, with the event crossings
     - 1
     - 323
     - 323
     - 1.0%
   * - command queue
     - 1
     - 1,603
     - 1,603
     - 5.0%
   * - sequencer
     - 1
     - 322
     - 322
     - 1.0%
   * - source port
     - 1
     - 242
     - 242
     - 0.8%
   * - tile loader
     - 1
     - 638
     - 638
     - 2.0%
   * - writeback
     - 1
     - 1,582
     - 1,582
     - 4.9%
   * - slot scheduler with its five operand channels
     - 1
     - 917
     - 917
     - 2.9%
   * - alpha unit, without its lanes
     - 1
     - 704
     - 704
     - 2.2%
   * - alpha lanes, each with its divider
     - 4
     - 2,846
     - 11,384
     - 35.4%
   * - of which the dividers
     - 4
     - 880
     - 3,520
     - 11.0%
   * - alpha store with its two operand queues
     - 1
     - 2,954
     - 2,954
     - 9.2%
   * - mask store with its operand queue
     - 1
     - 1,013
     - 1,013
     - 3.2%
   * - luminosity lanes
     - 4
     - 2,089
     - 8,356
     - 26.0%
   * - transfer tables, their lookup and coverage registers
     - 1
     - 269
     - 269
     - 0.8%
   * - plane links
     - 4
     - 450
     - 1,800
     - 5.6%
   * - reset synchronizers and the top's own cells
     - 1
     - 18
     - 18
     - 0.1%
   * - top level
     -
     -
     - 32,125
     - 100%

The eight alpha and luminosity lanes are 19,740 cells, or 61% of the top.
They alone exceed the 15,000 cells planned for the top.
The earlier figure of 14,832 cells for the same lanes came from a plain Yosys mapping, not from this mapping.

Plane
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells per instance
     - total cells
     - share
   * - blend lanes
     - 4
     - 2,251
     - 9,004
     - 48.3%
   * - mix lanes
     - 4
     - 1,391
     - 5,564
     - 29.9%
   * - pixel lane pipelines around them
     - 4
     - 200
     - 800
     - 4.3%
   * - store with its two operand queues
     - 1
     - 2,812
     - 2,812
     - 15.1%
   * - pin registers and beat pipeline
     - 1
     - 449
     - 449
     - 2.4%
   * - plane
     -
     -
     - 18,629
     - 100%

Against the flow's synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - synthesis
     - RTL of run
     - cells
     - buffers
     - ties
     - flops
     - cells without buffers and ties
   * - top, flow, flat (run C16)
     - C16
     - 33,722
     - 5,531
     - 2
     - 5,283
     - 28,189
   * - top, this mapping, flat
     - C16
     - 33,823
     - 5,647
     - 2
     - 5,283
     - 28,174
   * - top, this mapping, by unit
     - C16
     - 32,758
     - 1,340
     - 45
     - 5,450
     - 31,373
   * - top, this mapping, flat
     - C17
     - 33,732
     - 5,643
     - 2
     - 5,421
     - 28,087
   * - top, this mapping, by unit
     - C17
     - 32,125
     - 1,307
     - 45
     - 5,588
     - 30,773
   * - plane, flow, by unit (runs P7 to P10)
     - P7
     - 18,772
     - 821
     - 21
     - 2,530
     - 17,930
   * - plane, this mapping, by unit
     - C17, the plane's unchanged since P7
     - 18,629
     - 809
     - 21
     - 2,530
     - 17,799
   * - plane, this mapping, flat
     - C17
     - 17,728
     - 1,108
     - 2
     - 2,520
     - 16,618

Flattened, this mapping of C16's RTL comes within 15 cells of the flow's count once buffers and ties are left out, so the two mappings agree.
The plane's flow keeps the same hierarchy as that synthesis, and the two counts agree within 1%.

By unit, the top has about 2,700 more cells of logic than flat (30,773 against 28,087), because flat synthesis merges identical registers across units and carries constants through their boundaries.
Flat synthesis keeps 167 fewer flops, among them the copies of the pass's constant alpha and isolation flag that each alpha lane registers.
Flat ABC, on the other hand, inserts about 4,300 more buffers on the one large netlist, so the hierarchical total comes out lower than the flat one.
The table by unit therefore overstates the units by about 10% in sum, and its shares are the figures to use.
Runs of one module alone can differ from the same module in the top's run by up to 7%, because ABC maps each netlist afresh.

None of these counts is the count of the placed design:

- All buffers of synthesis are removed at the floorplan (5,531 in C16), and the resizer adds its own later.
- Constant pins get tie cells of their own at the floorplan (4,892 sg13g2_tiehi and 617 sg13g2_tielo in C16), among them the reset pin of each flop without a reset, because the kit has no flip-flop without one. The top's placement then shares them to about 1,950.
- Every flop except the 17 synchronizer first stages becomes a scan flop at the floorplan (5,266 in C16). This replaces cells one for one, so the count does not change, but sg13g2_sdfrbpq_1 is 63.5 um2 against 49.0 um2 for sg13g2_dfrbpq_1.

Divider and multipliers
~~~~~~~~~~~~~~~~~~~~~~~

The alpha lane and the luminosity lane were read and each was mapped alone with the same script.
The divider's share was measured by mapping the alpha lane again with its ``weight`` output cut after the coarse synthesis, so that only the divider and its registers drop out::

   UNIT_TOP=alpha_lane UNIT_NAME=alpha_lane_without_weight UNIT_CUT=alpha_lane/weight \
       yosys -c flow/unit_cells.tcl

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - flops
     - buffers
   * - alpha lane
     - 2,846
     - 149
     - 126
   * - alpha lane without its weight output
     - 1,966
     - 65
     - 76
   * - divider with its pipeline (difference)
     - 880
     - 84
     - 50
   * - bare radix-2 restoring divider, 8 quotient bits, no pipeline
     - 536
     - 0
     - 20
   * - luminosity lane, pipelined (C17's RTL)
     - 1,946
     - 52
     - 73
   * - luminosity lane, one stage (C16's RTL)
     - 2,303
     - 18
     - 77
   * - bare 8 x 8 product
     - 456
     - 0
     - 17
   * - bare sum of two products
     - 983
     - 0
     - 33
   * - bare sum of four products and the rounding constant
     - 1,986
     - 0
     - 77

The bare modules were written only for this comparison, mapped alone by the same script from a separate folder (``UNIT_RTL``), and are not kept in the repository.

The divider computes the weight as (255e + r/2) / r in four radix-4 restoring steps over three clocks, one step in each of the first two clocks and two in the last.
Each step tries the divisor once, twice and three times, with three times the divisor computed once and carried along, and keeps the largest fit.
It has no duplicated stage.
Each of its 84 flops holds a distinct part of the division (remainder, remaining numerator bits, quotient so far, divisor, triple divisor and the zero flag), and bit 0 of the triple divisor is already merged with the divisor's.
Its 746 cells of logic hold 12 trial subtractions, the numerator and the triple.
A radix-2 array of 536 cells holds 8 trial subtractions, so the radix-4 form costs about 210 cells a lane, or 840 for the top.
It gives a clock path of at most two radix-4 steps, where a radix-2 divider over the same three clocks would chain three subtractions.
Recomputing the triple in each stage instead of carrying it would trade 9 flops a stage for a 10-bit adder, which saves no cells.

Each luminosity lane holds four 8 x 8 products, and its 1,821 cells of logic are what four bare products and their adders take (1,824 for the products alone).
Synthesis folds each pair of products and its sum into one multiply-accumulate, so no partial-product tree is duplicated.
All four lanes use the same pass weights, but each multiplies them by its own pixel, so there is no product to share between lanes.
The pipeline stage of C17's RTL adds 34 flops a lane and still maps to 357 fewer cells alone (167 fewer in the top's run). The difference probably comes from ABC's delay target on the one-clock sum of four products, but this was not checked further.

Only registers are left unshared.
Each alpha lane registers its own copy of the pass's constant alpha and isolation flag, 27 flops in all beyond the first lane's.
Flat synthesis merges them, as it merges the other identical registers noted above, so they cost nothing in the flow's netlist.
