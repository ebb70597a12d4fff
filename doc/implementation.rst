Implementation notes
====================

These notes give the floorplan of both levels, the plane's port budgets and the power and clock plans as they are built by the flow scripts under ``flow/``.
Figures name the run in ``runs/`` that produced them.

Plane floorplan
---------------

The plane is drawn as the south-west copy, with every signal pin on its east edge in the upper half.
The core is sized from the first synthesis at 52% utilization of cells and macros, which gave a die of 1,163.4 x 967.0 um (run P3) against the 1,180 x 975 um of the plan.

- The two 784.5 x 191.3 um banks form a face-to-face pair on the west edge, at the height of the pin group: the lower bank is mirrored (MX) with its pins up, the upper one is R0 with its pins down.
- The channel between the banks holds the address, write-data and capture registers, so the SRAM read path goes from the macro pins to a capture register within the channel.
- Over the banks only Metal5 and TopMetal1 are free for routing, so the buses that cross them use those layers.
- The remaining area east and south of the banks holds the four pixel lanes and the operand queues.

Plane port budgets
------------------

Every plane input is captured by a register at its pin and every output leaves a register.
The top drives each input from a link register in the central column and captures each output in one, and a plane's pins lie within about 600 um of those registers.
At the slow corner a link register's clock-to-output is about 0.5 ns, and 600 um of repeated wire on Metal3 to Metal5 takes about 2 ns, so the top needs about 3 ns of an 8.547 ns period.
We give the outside 5.0 ns for every input and output, which leaves the plane 3.3 ns after the 0.25 ns uncertainty for its pin buffer and the register's setup, or its clock-to-output and output buffer.
Scan ports come from the top's own pins, which have 2.0 ns outside the top, so the plane gives them 4.0 ns outside.

The synchronized reset is the exception.
It fans out over the whole plane, and with 5.0 ns outside its recovery check was 0.23 ns short at the slow corner in run P3.
The top drives all four planes' reset pins from one synchronizer in the centre of the column, about 0.5 ns of clock-to-output and up to 1.5 ns of buffered wire, so the reset gets 3.5 ns outside the plane.

Top floorplan
-------------

The die is 3,388.3 x 2,022.3 um, an aspect ratio of 1.675 (run C14).
Its width is two planes and a central column of 1,000 um, and its height is two planes and a 30 um channel.
With a 920 um column (run C2, 1.64:1) the global router cleared the corners of the store stack only by sending the northern planes' link buses round the die once scan, the tree and its hold cells were in (run C4).
The rows between the two planes of a side are cut back to the column, so the channels hold no cells.

- Cyan is north-west (MX), magenta south-west (R0), yellow north-east (R180) and black south-east (MY), so every plane's pin edge faces the central column and its pins cluster near the mid-height channel.
- The central column holds the two alpha banks at its north end, face to face, with the mask store below them facing the centre, and the four transfer tables in the centre beside the luminosity lanes.
- The stream port registers, the tile loader and the writeback unit sit at the south end of the column, next to their pins.
- The three streams and ``seq_done`` leave the south edge in the order of ``flow/compositor/south_pins.txt``, which the pin script reads.
- APB, clocks and resets enter on the west edge inside the span of the west channel, on Metal3 and Metal5 at one-track pitch (0.42 um), and the scan ports are on the north edge.

Top routing
-----------

- Over the SRAMs only Metal5 and TopMetal1 carry signals. The SRAM abstract blocks Metal4 only in strips between its Metal4 supply pins, so Metal4 is blocked over each SRAM before global routing.
- TopMetal1 tracks are 3.28 um apart, its width plus spacing. With the technology's pitch of 2.28 um, two neighbouring tracks cannot both carry a wire, and the global router counted twice the tracks that the detailed router could use over the store stack (runs C12 and C13).
- Clock nets take the default wiring rule. The tree builder's double spacing on its root nets could not be met at the command queue's sixteen gated clocks or between the clk and pclk pins (run C13).

Power
-----

The plane's supply pins are TopMetal1 straps, and Metal5 straps cross the banks to pick up their Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and the logic's Metal1 rails.
The top runs TopMetal2 straps across the whole die, joined to each plane's TopMetal1 pins by a macro grid that only connects, and TopMetal1 and Metal5 straps in the central column.
The static IR-drop share is 1.5% in the plane and 1.0% at the top.
The plane's sign-off of run P10 gave 0.051% on VDD and 0.040% on VSS.
The top's sign-off of run C14 gave 0.08% on each rail.

Clocks
------

Both levels build their own tree with clusters of at most 8 sinks, because the kit's Liberty limits fanout to 8.
The top's tree is rooted at the centre of the die and balances its registers against the planes' clock pins plus the internal latency in the planes' timing views, which are written one corner to a session.
In the plane the two banks' clock pins hang on a branch of their own, one buffer straight from the clock pin, so the banks launch read data and take write data ahead of the registers.
At the top each SRAM's clock pin gets a buffer of its own, driven from the net eight buffers above the register leaf nearest to it, which clocks the SRAMs about 1 ns ahead of their registers at slow.
The SRAMs want about 1.0 ns of hold at slow on their inputs, and clocked with their registers they needed 200 delay cells at their pins, which the full channels could not hold (run C10).
After the tree is built, any clock buffer that drives more than eight sinks has its sinks split by location under buffers of their own.

Repair on the routed plane
--------------------------

The router takes many wires round the banks, so slews, loads and setup slack of the routed plane come out worse than the estimates at global routing.
A stage after routing reads parasitics extracted from the router's wiring in a session of its own, because extraction rewrites wires at off-grid macro pins into jogs that the router cannot read back.
The extracted capacitance is scaled by 1.12 for the slow corner and 0.88 for the fast one, as sign-off scales the kit's nominal rules.
It repairs slew and capacitance with 25% margin and setup with 0.25 ns margin, because repaired nets are timed by wire load until they are routed again, then slew and capacitance once more, and it buffers the two scan outputs, which the chain stitch leaves driven straight from a flop.
Because the repair judges nets by wire load, a net that the router took round a bank can keep a miss that only the extracted parasitics show, so every net still above 2.2 ns of slew or 0.26 pF of load then gets a buffer beside its driver (26 nets in run P10).
A last stage gives the buffers of the clock fanout split names that differ from their nets' names.
New and resized cells are legalized with every other cell locked, and only the nets whose pins changed are routed again.
The top has the same stage, without the scan output buffers, which the top's chain stitch already places, and runs it in three rounds, each on the database and the extracted parasitics of the round before.
At the top, ``repair_design`` had placed fanout buffers (``sg13g2_buf_1``) by wire load whose routed nets crossed the column with up to 530 fF (run C14), so each round ends with one more ``repair_design`` on placement estimates of every net.
A long net with more loads than the fanout limit gets one buffer for each group of at most eight loads, placed among them.
``repair_design`` runs ahead of ``repair_timing`` in each round, because ``repair_timing`` run first stopped with RSZ-0074 on the incremental global routes.

Timing exceptions
-----------------

Apart from the crossings and the reset pins, the func mode of the top has one exception.
The luminosity weights are copied into the sequencer's pass registers when a pass starts, and those registers sit behind the pass clock gate, whose branch of the tree arrived 0.32 to 0.46 ns after the lanes' own leaves in runs C6 and C7.
Their paths through the four multiplications of each lane into its sum register were the only setup misses of run C7 at global route (-0.28 ns, 26 endpoints).
No READ_OUT word enters the lanes in the clock after a pass start, because the reads of a MASK pass begin later and the previous pass has drained, so the sums are given two clocks from the weights (``set_multicycle_path -setup 2`` with ``-hold 1``).
An assertion in the luminosity unit fails any simulation in which the weights change while a word is in the lanes, and every bench run executes it.

The shift mode holds ``rst_n`` and ``presetn`` at 1 by case analysis, because the tester must not reset the chains while it shifts.
Given the 10 ns tester budget of every shift-mode input, the reset pins' paths into the other domain's reset synchronizer could not meet the 8.5 ns crossing bound otherwise (-6.03 ns in run C14).

