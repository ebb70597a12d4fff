Verification
============

The top-level testbench (``tb/compositor_tb.sv``) is written from the specification and the compositor interface.
It compares each writeback beat with the bit-exact reference model (``model/compositor_model.py``) through generated case files (``tests/cases/``, written by ``tests/gen_cases.py``).
It tests the plane in place, as instance ``dut.u_plane_c``, and one testbench therefore serves both levels.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - workload
     - back-to-back plain tiles at full stream rate, printing ``FIGURE tile_cycles`` and ``FIGURE latency_cycles``
   * - nested
     - non-isolated groups with a luminosity soft mask, mask-fill group, MASK and masked GROUP_END
   * - modes
     - all 12 blend modes on isolated groups
   * - gaps
     - source gaps of 1 to 3 clocks inside groups and before the last beat, masked CONTENT with gaps, and the latency figure
   * - stalls
     - long ``wb_ready`` and ``ld_valid`` stalls across tiles, a gap before the last load beat, a LOAD behind a stalled WRITEBACK, a mode change between two CONTENT passes
   * - nonisolated
     - partial backdrop alpha, the non-Normal non-isolated GROUP_END error and the other command errors
   * - maskedge
     - an antialiased mask edge over BC
   * - core_reset
     - rst_n alone in mid-traffic, seen by the core at the second clk edge after the fall, passes cut by the reset and written back without a reload (a LOAD cut after an alpha beat keeps words 0 and 1 of that beat, one cut after a color beat loses that beat), access in the first cycle after the reset
   * - apb_reset
     - presetn alone in mid-traffic and behind a running pass, exact wait states after the release, a LOAD and a CONTENT whose first disagreeing last flag is lost with presetn and whose second one raises STREAM_ERROR
   * - apb_errors
     - PSLVERR cases, queue full, IRQ_STATUS and IRQ_ENABLE, TABLE_WRITE queued behind a MASK, wrong last flags, two disagreeing last flags in one LOAD and in one CONTENT, each raising STREAM_ERROR after the host cleared the first

Each run counts one ``seq_done`` for each queued pass and checks that no stream ready is 1 while the core is in reset.
In each CONTENT pass at full source rate, the testbench checks that ``src_ready`` stays 1 from its rise to the last beat.

Coverage
--------

The sign-off coverage check counts all testbench runs together, at each level.
Because the runs reach all lines and branches of both levels, no exclusion is listed.
The figures are from CI on commit 1f4d715.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - compositor
     - 867 of 867
     - 354 of 354
   * - plane (``dut.u_plane_c``)
     - 251 of 251
     - 83 of 83

CI runs the check at both levels on each landing.

Project checks
--------------

Five short project checks cover what the sign-off command does not trace.

- ``make reset-check`` simulates the RTL of each level in Icarus with four-state values, from asserted resets and known inputs, and fails if a control output (``ld_ready``, ``src_ready``, ``wb_valid``, ``wb_last``, ``seq_done``, ``pready``, ``pslverr``, ``irq`` and ``scan_out`` at the top, ``rd_valid`` and ``scan_out`` in the plane) is unknown from the fifth pclk cycle of the reset until 400 clk cycles after its release. It runs in CI.
- ``make sram-pins-check`` simulates the top's RTL in Icarus with random traffic on all streams and queued TABLE_WRITE bursts, and drops ``rst_n`` 24 times at a random phase of clk (seed 1), aimed in turn at table writes, LOAD and CONTENT beats, MASK writes and WRITEBACK beats. It fails when any input of the 15 SRAMs changes at a time other than a rising clk edge, when any SRAM is enabled at an edge later than the one after the edge where the core sees ``rst_n``, before the core leaves reset, when a table is written with anything but the host's TABLE_WRITE entries in order, or when a shadow of each macro's writes differs from the macro model after a reset. It also fails unless at least 20 resets ran, one of them cut a table burst, and every macro was read and written. It runs in CI. Because the macro model samples the same pins as the shadow, the content comparison mostly catches wiring and unknown addresses, and it does not prove that every write up to the edge where the core sees ``rst_n`` was made (the bench run core_reset checks that through the writeback data). A copy of the RTL whose bank enables were cleared asynchronously passes it, because the simulation has no delays, and only the flat timing check finds that fault. It drives no presetn and no test mode.
- ``make scan-check`` shifts a marker and a ``0011`` pattern through all chains of the final netlist of each level in shift mode, and fails on a broken, inverting or unknown chain, and when the chains' lengths do not add up to the scan flops of the netlists (each plane instance counted at the top). It prints the length of each chain. The check simulates a run-time copy of the kit's cell models in which each flop has a clock-to-output delay of 0.1 ns. The kit's flop models switch in zero time, and with them a flop behind a deeper branch of the clock tree takes its neighbour's new value on the same edge.
- ``make flat-timing`` times the hand-off views of both levels flat, in one ``sta`` session for each mode and corner: the top's netlist with the plane's netlist in each of the four plane instances, the SPEF of the corner at both levels and the hand-off SDC of the mode. It fails on negative slack and on any driver whose loads are not all in its parasitics. In the functional mode it also fails on any path from a register's clear pin, through the clear-to-output arc that the timer follows only when told to, to an SRAM input. Every SRAM input must come from registers that take the reset at a clock edge. The check failed on the plane of run R13 alone (``FLAT_DESIGN=plane``, its hand-off views), whose bank enables were still cleared asynchronously: setup -0.492 ns at slow from ``rst_n``, at its port budget of 3.5 ns, through the plane's reset tree (2.47 ns of ``sg13g2_buf_1`` stages with up to 1.2 ns of slew) and the clear of ``u_store/g_bank[0].port_enable`` to ``A_MEN``.

- ``make antenna-check`` reads the plane's final GDS and then the top's, with the planes and SRAMs inside, by a copy of the kit's antenna deck that the script derives at run time. The copy counts each layer's metal on a gate's net until a diode or a driver joins the net on that layer or below, and judges every gate by the limit of 200 without a diode. A ratio up to 220 on the metal rules stands and is listed, and any other marker fails the check, as do a klayout error, a missing report and a marker without its ratio. The router's own antenna check sees a macro only through its LEF, so it misses gates behind the plane's pins, metal inside the SRAMs and drivers that only a higher metal joins. The plane is read with a Metal3 plate of 150 um2 on each input pin (``flow/antenna_plates.py``), which stands in for the top's wire of any length on the pin's layer. A gate behind an input therefore passes only if a diode inside the plane joins its net on Metal3 or below.
  It runs in ``make signoff`` beside the top's sign-off (``make antenna-gds``), and CI runs it on five generated gates (``make antenna-cases``).
- ``make stage-order`` reads a dry run of a clean build of both levels (``make -n -B compositor-finish``) and fails when a stage reads another database than the one that the step before it wrote. It runs in CI.

Each was seen to fail on a bad input:

- a copy of the RTL with the reset of one valid register removed
- the RTL before the core reset was asserted in step with clk (``make sram-pins-check``: 202 changes of SRAM inputs between clk edges, the first a luminosity table's write pin 3.788 ns after an edge), and a copy of the luminosity unit without the reset of its table write request (a table enabled at an edge while the core is in reset)
- a plane netlist with one chain link cut, and another with an inverter in a chain
- the kit's own zero-delay cell models with the top netlist of run C27 (chains 8 and 9 read 2,330 and 2,344, and the chains held 15,427 stages against 15,520 scan flops)
- the negative slack that the plane had in an earlier run
- a generated gate of 0.2 um2 under a Metal2 plate, at a ratio of 300.8 (``make antenna-cases``, which also passes a gate at 210.8 as within the allowance and a gate beside a diode)
- a generated gate of 0.2 um2 behind a Metal3 input pin that carries a plate, at a ratio of 779.5 (``make antenna-cases``, which passes the same gate behind a pin when a diode joins it on Metal1)
- the plane of run R18 without its diode stage, its repair-stage database finished in a folder of its own, with the plates on its input pins (294 gate shapes over the limit, up to 1,573.0 on Metal3, where R18's plane has none)
- a copy of the flow whose finish stage waits for the closure stage rather than the timing stage (``make stage-order``: the finish step reads ``5_route.odb`` where the last database written is ``5_6_eco.odb``)
- the flow's netlist of the top, which leaves out the antenna diodes through whose pins the extracted nets run (122 drivers with loads outside their parasitics, with the hand-off SPEF of run C26, where the flat timing of C26 on the flow's netlists and SPEF had read 158)

Timing exception check
----------------------

The multicycle path from the pass weights to the luminosity lanes' pair registers rests on an assertion in ``rtl/luminosity_unit.v``.
It fails when a word enters the lanes in the clock after the weights changed.
All ten testbench runs execute it and pass.
It was seen to fail on a bad input.
A short Verilator testbench of the luminosity unit alone, which changes the weights one clock after a capture starts, stops at the assertion.
This was shown before run C17, when the exception led to the lane sums.
A sequencer whose MASK drain was cut from 12 clocks to 1 (before run C17) failed four testbench runs on writeback data without firing the assertion.
The testbench therefore does not show that a pass with new weights can follow a MASK pass that is still reading.

Mutant survivors
----------------

The sign-off mutant check passes at both levels. In the sign-off of run R15 (commit bbf3d60) the top caught 26 of 30 and 20 of 20 control mutants, and the plane 30 of 30 and 19 of 20. The check set aside the plane's lane clock gate mutant there, which survived in CI on commit 1f4d715 (29 of 30).
The survivors of its draw listed below remain.
For each of them no behaviour at the ports can differ, and no test can therefore catch it.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port behaviour differs
   * - an SRAM's A_REN held at 1 during a write (store and table wrappers)
     - the write-through data is never captured, because a capture register samples only on the edge after a read of its own bank, and a table write never meets a lookup
   * - ``b != 0`` held true in the ColorDodge quotient of ``blend_lane``
     - with b = 0 the quotient is 0 anyway, and the exhaustive unit bench of the lane passes on the mutated lane
   * - ``capture_valid`` of the black plane's link held at 1
     - the low half of that capture equals the high half whenever no read is pending, so copying it every clock changes nothing
   * - the held half word of the plane reloaded on half-1 beats
     - it is read at that same edge, before the reload, and reloaded by the next half-0 beat before its next use
   * - a lane clock gate's test pin held on
     - the extra loads are never used, because the mode is held for a whole pass

Two "never reset" mutants (the pending alpha beat of the tile loader and the capture valid of the mask store) are caught only by a core reset in test mode with clk held.
In functional mode the reset synchronizer always lets clk edges through the reset, and those edges clear both valids.
