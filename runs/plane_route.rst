Plane, first route (P3 and P4)
==============================

The plane was taken from synthesis to a routed database, GDS and timing views at the 117 MHz clock, on the planned floorplan.
The two banks sit as a face-to-face pair on the west edge with the channel between them, and the signal pins are on the east edge in the upper half.
The die is 1,163.4 x 967.0 um at 52.4% utilization at the floorplan (cells and macros over the core).

Detailed routing took 61 minutes at 8 threads and left no violation.
The finishing report gives these lines::

   tns max -0.56
   wns max -0.23
   hold violation count 0
   max slew violation count 35
   max fanout violation count 15
   max cap violation count 17
   Design area 676212 um^2 61% utilization.

The only setup miss is the recovery check from ``rst_n`` into the reset tree of the plane's valid pipeline.
The plane's port budget gives every input 5.0 ns outside the plane, and that is too much for the reset, which fans out across the whole partition.
The reset comes from the reset synchronizer of the top in the central column, so its budget can be set from the top-level tree rather than from a link register.
This is the next change to the plane constraints.

The slew, capacitance and fanout misses are the byte-mask and write-data pins of the banks.
Each mask register drives 32 ``A_BM`` pins of its bank, and the flow's repair did not buffer them.
They need dedicated buffer rows in the bank channel.

Run P4 widened the bank channel from 60 to 70 um to give the 210 or so nets that leave it at its east end more room, and global routing then failed with ``GRT-0232 Routing congestion too high`` after 21 minutes.
The wider channel did not cure the congestion at the channel mouth, so the cause is the density of nets there and not the channel width alone.
P3's database is the one that the top uses.

Not run: ``signoff`` on the routed plane, antenna check by the kit's deck, DRC and LVS decks, static IR drop.

Caveat on these records
-----------------------

During this work the build link was committed by mistake, so the CI checks run from clean clones wrote into the same flow folder as these runs and overwrote placement results and logs twice.
The settings that each run used are therefore not certain.
The final analysis of the routed plane by the flow names a 70 um bank channel, while the committed configuration and the CI floorplan check hold 60 um.
That analysis, with extracted parasitics, gives slow-corner WNS -0.025 ns and TNS -0.054 ns on five bank write-data registers, hold +0.009 ns at the fast corner, 25 slew, 10 capacitance and 7 fanout misses, and a flow-estimated VDD drop of 1.52% (18.2 mV) against the plane's 1.5% share, where the stage report quoted above gives -0.23 ns on the reset path.
The next run of the plane, from the committed settings into a separate build folder, replaces both sets of figures.
The write-data misses come from the bank write-data mux placed east of the banks, about 1 mm from the channel.
The proposed fix moves the input mux of each channel register into the channel region.
For the drop, a TopMetal1 strap pitch of about 38 um instead of 50.4 um is proposed.
