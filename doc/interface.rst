Compositor interface
====================

The compositor is driven by a host over APB and by the raster engine over three wide valid/ready streams.
The host queues register writes and pass commands, and the core runs the passes in order.
Each finished pass is reported on ``seq_done`` and in the interrupt status.
The equations that a pass applies are in the specification, section Passes.

Top-level ports
---------------

All stream signals are sampled and driven on the rising edge of ``clk``.
A transfer takes place at a rising edge where both valid and ready are 1.
APB signals are on ``pclk`` and follow the APB protocol with wait states (``pready``) and error response (``pslverr``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk
     - in
     - 1
     -
     - west
     - core clock, 117 MHz
   * - rst_n
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - pclk
     - in
     - 1
     -
     - west
     - APB clock, 50 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - paddr
     - in
     - 12
     - pclk
     - west
     - byte address, bits 1:0 ignored
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - west
     - APB control
   * - pwdata
     - in
     - 32
     - pclk
     - west
     - write data
   * - prdata
     - out
     - 32
     - pclk
     - west
     - read data, 0 when not reading
   * - pready
     - out
     - 1
     - pclk
     - west
     - transfer complete
   * - pslverr
     - out
     - 1
     - pclk
     - west
     - error response, valid with pready
   * - irq
     - out
     - 1
     - pclk
     - west
     - level interrupt, OR of enabled status bits
   * - ld_valid, ld_ready, ld_last
     - in, out, in
     - 1 each
     - clk
     - south
     - tile load handshake and last beat
   * - ld_data
     - in
     - 256
     - clk
     - south
     - tile load beat
   * - src_valid, src_ready, src_last
     - in, out, in
     - 1 each
     - clk
     - south
     - source handshake and last beat
   * - src_data
     - in
     - 160
     - clk
     - south
     - four source pixels
   * - wb_valid, wb_ready, wb_last
     - out, in, out
     - 1 each
     - clk
     - south
     - writeback handshake and last beat
   * - wb_data
     - out
     - 256
     - clk
     - south
     - writeback beat
   * - seq_done
     - out
     - 1
     - clk
     - south
     - one-clock pulse for each finished pass
   * - scan_en, test_mode
     - in
     - 1 each
     - clk
     - north
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 11 each
     - clk, pclk
     - north
     - scan chains 0 to 9 on clk (8 through the planes), chain 10 on pclk

All outputs of the top are driven from registers.
The stream readies are 0 while the core is in reset and while no pass of their kind runs.
Once ld_ready or src_ready has risen in a pass, it stays 1 until the pass's last beat is taken, whatever the gaps in the stream.

Stream formats
--------------

A tile is 64 x 32 pixels in raster order, 2,048 pixels.
A pixel has four 8-bit colorants, C, M, Y and K, and an 8-bit alpha.
Values are not premultiplied, and 255 means full ink or full opacity.

Load and writeback beats
~~~~~~~~~~~~~~~~~~~~~~~~

The tile load stream and the writeback stream share one format of 320 beats.
The tile is sent as 64 runs of 32 pixels, and run ``r`` holds pixels ``32r`` to ``32r+31``.
Each run is four color beats followed by one alpha beat.

.. list-table::
   :header-rows: 1

   * - beat in run
     - bits
     - content
   * - 0 to 3 (color beat ``j``)
     - ``32i+31:32i``
     - pixel ``32r+8j+i`` for ``i`` = 0 to 7, with C in bits 7:0, M in 15:8, Y in 23:16 and K in 31:24
   * - 4 (alpha beat)
     - ``8i+7:8i``
     - alpha of pixel ``32r+i`` for ``i`` = 0 to 31

``ld_last`` must be 1 on beat 320 of a LOAD pass and 0 on all other beats.
``wb_last`` is 1 on beat 320 of a WRITEBACK pass.

Source beats
~~~~~~~~~~~~

A CONTENT pass takes 512 source beats of four pixels each, in raster order.
Beat ``n`` carries pixels ``4n`` to ``4n+3``, and pixel ``4n+i`` is in bits ``40i+39:40i`` as C, M, Y, K and A from the low byte.
A source pixel with alpha 0 leaves its backdrop unchanged.
``src_last`` must be 1 on beat 512 and 0 on all other beats.

A last flag that disagrees with the beat count raises the STREAM_ERROR event.
It does not change the pass, which always takes 320 or 512 beats.

South-edge pin order
~~~~~~~~~~~~~~~~~~~~

The pins to the raster engine are placed west to east in the order below, with each bus in ascending bit order and its handshake first.
The pin script reads the order from ``flow/compositor/south_pins.txt``, which holds one port name per line.

.. list-table::
   :header-rows: 1

   * - group
     - pins, west to east
   * - tile load
     - ld_valid, ld_ready, ld_last, ld_data[0] to ld_data[255]
   * - source
     - src_valid, src_ready, src_last, src_data[0] to src_data[159]
   * - sequencer
     - seq_done
   * - writeback
     - wb_valid, wb_ready, wb_last, wb_data[0] to wb_data[255]

The pin order check writes the table below from the final top database (run C27), with one row for each bus and one for each handshake pin.
A position is the x coordinate of the pin centre on the south edge, in um from the west edge of the die.
The check fails when the pin list, the database and this table do not agree on the order and the layer.

.. south pin table begin

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - order
     - layer
     - x (um)
     - pitch (um)
   * - ld_valid
     - south
     - 1
     - Metal2
     - 1332.480
     -
   * - ld_ready
     - south
     - 2
     - Metal2
     - 1333.440
     -
   * - ld_last
     - south
     - 3
     - Metal2
     - 1334.400
     -
   * - ld_data[0] to ld_data[255]
     - south
     - 4 to 259
     - Metal2
     - 1335.360 to 1580.160
     - 0.96
   * - src_valid
     - south
     - 260
     - Metal2
     - 1581.120
     -
   * - src_ready
     - south
     - 261
     - Metal2
     - 1582.080
     -
   * - src_last
     - south
     - 262
     - Metal2
     - 1583.040
     -
   * - src_data[0] to src_data[159]
     - south
     - 263 to 422
     - Metal2
     - 1584.000 to 1736.640
     - 0.96
   * - seq_done
     - south
     - 423
     - Metal2
     - 1737.600
     -
   * - wb_valid
     - south
     - 424
     - Metal2
     - 1738.560
     -
   * - wb_ready
     - south
     - 425
     - Metal2
     - 1739.520
     -
   * - wb_last
     - south
     - 426
     - Metal2
     - 1740.480
     -
   * - wb_data[0] to wb_data[255]
     - south
     - 427 to 682
     - Metal2
     - 1741.440 to 1986.240
     - 0.96

.. south pin table end

Registers
---------

Addresses are byte offsets on ``paddr``.
An access completes with OKAY unless the table below or section Access outcomes says otherwise.
An access of either kind to an address that is not listed, or a write to a read-only register, completes with PSLVERR and has no effect.
Because bits 11:2 of ``paddr`` are decoded in full, no register appears at more than one address.
Bits that are not named by a field read as 0 and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x534D4301
     - block identifier
   * - 0x004
     - STATUS
     - RO
     - see fields
     - bit 0 CORE_RESET (core held in reset), bit 1 QUEUE_EMPTY, bit 2 QUEUE_FULL, bits 8:4 QUEUE_LEVEL (entries written and not yet taken, as seen on pclk). QUEUE_EMPTY is QUEUE_LEVEL = 0 and QUEUE_FULL is QUEUE_LEVEL = 16, in the same read.
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 PASS_DONE, bit 1 CMD_ERROR, bit 2 STREAM_ERROR. A bit is set by its event and cleared by writing 1.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - bits 2:0, one for each IRQ_STATUS bit
   * - 0x010
     - DONE_COUNT
     - RO
     - 0
     - bits 15:0, PASS_DONE events since presetn, wrapping
   * - 0x100
     - COMMAND
     - WO, queued
     - none
     - queues a pass, see Commands
   * - 0x104
     - CONST_ALPHA
     - WO, queued
     - 255
     - bits 7:0, constant alpha ``k``
   * - 0x108
     - LUMA_WEIGHTS
     - WO, queued
     - 0
     - bits 7:0 C, 15:8 M, 23:16 Y, 31:24 K weights
   * - 0x10C
     - BACKDROP_COLOR
     - WO, queued
     - 0
     - bits 7:0 C, 15:8 M, 23:16 Y, 31:24 K of the mask backdrop BC
   * - 0x110
     - TABLE_WRITE
     - WO, queued
     - none
     - bits 7:0 index, 15:8 value, bit 16 mask level. A write sets one entry of the transfer table of that mask level.

A read of a queued register returns 0 with OKAY.
STATUS reads 0x003 while CORE_RESET reads 1.
The reset value of a queued register is the value that the core holds after ``rst_n``.
``irq`` is 1 while any bit of IRQ_STATUS AND IRQ_ENABLE is 1.

Queued writes
~~~~~~~~~~~~~

A write to a queued register enters a 16-entry command queue that crosses from pclk to clk.
The core takes entries in order.
The core takes at most one entry per clk cycle, each at the first edge at which it is at the head of the queue and allowed.
A parameter write (CONST_ALPHA, LUMA_WEIGHTS, BACKDROP_COLOR) takes effect when the core takes it, and a pass uses the parameters that are in effect when it starts.
A COMMAND entry is taken only when the previous pass has drained.
Any entry that follows a COMMAND therefore takes effect after that pass has started, and parameter writes can be taken while it runs.
A TABLE_WRITE entry is taken only while no MASK pass is running or draining.
As a result, a MASK pass uses the tables as they stood when it started.
The transfer tables are not cleared by any reset.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 2:0
     - op
     - 0 LOAD, 1 GROUP_BEGIN, 2 CONTENT, 3 GROUP_END, 4 MASK, 5 WRITEBACK
   * - 5:4
     - level
     - group level ``d``, 0 to 3
   * - 9:8
     - form
     - GROUP_BEGIN form (0 non-isolated, 1 isolated, 2 mask fill)
   * - 12
     - isolated
     - 1 if the group of a GROUP_END is isolated
   * - 16
     - mask_enable
     - take coverage from the mask store (CONTENT and GROUP_END)
   * - 17
     - mask_level
     - mask level ``m``, read by CONTENT and GROUP_END and written by MASK
   * - 23:20
     - mode
     - blend mode of CONTENT and GROUP_END, see the specification, section Blend modes

Fields that an op does not use are ignored.
LOAD and WRITEBACK always use level 0.
A command is a command error, and runs no pass, when any of these holds:

- op is 6 or 7
- GROUP_BEGIN or GROUP_END with level 0
- GROUP_BEGIN with form 3
- CONTENT or GROUP_END with mode 12 to 15
- GROUP_END with isolated 0 and a mode other than Normal (0)

A command error raises the CMD_ERROR event and gives no ``seq_done``.
The entries behind it in the queue go on normally.

Events and seq_done
~~~~~~~~~~~~~~~~~~~

``seq_done`` is a one-clock pulse for each pass that runs.
It is 1 in the clock after the last store write of the pass, and for WRITEBACK in the clock after the ``wb_last`` transfer.
Each pulse also raises PASS_DONE in IRQ_STATUS and adds one to DONE_COUNT, with the delay given in section APB timing.
CMD_ERROR and STREAM_ERROR are raised from the core in the same way.

APB timing
~~~~~~~~~~

An access without wait states takes two pclk cycles, and ``pready``, ``pslverr`` and ``prdata`` come from registers.
The outcome of an access and its effect (a register write, a queue entry or a status clear) are decided together in its last cycle and take effect at the pclk edge that sets pready, so that they are seen from the completing edge.
``prdata`` is 0 on an error response and in all cycles other than the completing cycle of a read.
A write to a queued register always takes two wait states.
Its outcome is decided two cycles after its setup phase, by which time a core reset that fell before the access has passed the synchronizer.
A queued write that starts after ``rst_n`` falls therefore completes with PSLVERR.
The core can take a queued entry three to five clk cycles after the pclk edge that sets pready for its write.
QUEUE_LEVEL counts the entry until the pclk side sees it taken, which is two to three pclk cycles after the core takes it.
PASS_DONE, CMD_ERROR and STREAM_ERROR reach IRQ_STATUS three to four pclk cycles after the event in the core, and DONE_COUNT and ``irq`` change on the same edge.
The clock of a CMD_ERROR event is the clk edge after the one that takes its COMMAND, and a COMMAND is taken only once the previous pass has drained.
The clock of a STREAM_ERROR event is the clk edge after the transfer of the beat whose last flag disagrees.
The core sends at most one event of each kind every four clk cycles, and events of one kind closer together than that are merged.
This loses nothing, because a pass lasts far longer than four clk cycles and the error bits only record that an event occurred.

Access outcomes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to a queued register with the queue full
     - PSLVERR and no effect, and QUEUE_FULL reads 1
   * - write to a queued register that starts after rst_n falls, or while CORE_RESET reads 1
     - PSLVERR, no effect
   * - write to a queued register in progress when rst_n falls
     - either outcome. An entry accepted with OKAY stands if the core takes it at or before the edge where the core sees rst_n, and is otherwise discarded with the queue.
   * - any access in the first three pclk cycles after presetn is released, or after CORE_RESET falls
     - wait states until those three cycles have passed, then as usual, so that after presetn no access completes before the seventh rising edge of pclk after the rise. Events in those cycles are not raised.
   * - COMMAND written while a pass runs
     - queued, and started when that pass and all commands before it have drained
   * - LOAD queued while a WRITEBACK is stalled by wb_ready
     - LOAD waits until the wb_last transfer and does not overwrite level 0 early
   * - parameter written while a pass runs
     - applied when taken, seen only by passes that start later
   * - TABLE_WRITE queued behind a MASK command
     - held at the head of the queue until that MASK pass has drained, with later entries waiting behind it
   * - two writes to one queued register
     - taken in order, the later one stands
   * - IRQ_STATUS write of 1 in the same pclk cycle as an event on that bit
     - the event wins and the bit stays 1
   * - source beats offered outside a CONTENT pass, load beats outside LOAD
     - not taken, and the ready stays 0
   * - a stream held valid through a reset and after it
     - not taken until a pass of its kind is taken from the queue, because the reset has emptied the queue
   * - a stream stalls in mid-pass
     - the pass waits, and every accepted source pixel still reaches its store 13 clocks after its transfer

Resets
~~~~~~

presetn is asserted asynchronously and is released through a two-stage synchronizer in the pclk domain.
rst_n passes a two-stage synchronizer in the clk domain in both directions, so the core sees it fall and rise at the second rising edge of clk after the pin does, and the core and the planes clear just after that edge.
The registers that drive the SRAMs' enables take the reset at the next edge, so no SRAM input changes between clk edges because of a reset.
Each domain sees the other's reset only through a two-stage synchronizer, so a reset of one domain cannot change a register of the other domain asynchronously.
Each reset pin must be held low for at least five pclk cycles (100 ns) with both clocks running, so that the other domain clears its end of the queue and of the event toggles before the release.
The core sees presetn at the second rising edge of clk after it falls.
Entries that the core takes up to that edge remain taken, and the rest are cleared without being taken.
A COMMAND that would have started at the third edge or later therefore does not run.
A pass that was running in any clock while presetn was seen on clk raises no PASS_DONE when it completes.
Its CMD_ERROR and STREAM_ERROR events are raised as usual once presetn is no longer seen on clk, and those that occur while it is seen are lost.

The pclk domain leaves reset at the second rising edge of pclk after presetn rises, and no access completes in the three cycles that follow.
An access then takes its usual two cycles.
For example, an access whose setup phase is at the first rising edge of pclk after the rise completes at the seventh.

.. list-table::
   :header-rows: 1

   * - item
     - rst_n alone
     - presetn alone
   * - sequencer, running pass, parameters, stream readies, wb_valid, seq_done
     - cleared at the edge where the core sees rst_n, with the readies and wb_valid at 0 from then on, and the pass is lost
     - not reset. A running pass finishes and pulses seq_done, but raises no PASS_DONE and adds no DONE_COUNT.
   * - command queue, both sides, and its pointer synchronizers
     - cleared. The pclk side is cleared through the synchronized copy of rst_n and holds clear until it is released.
     - cleared. The clk side is cleared through the synchronized copy of presetn.
   * - IRQ_STATUS, IRQ_ENABLE, DONE_COUNT, irq
     - kept, and the reset raises no event
     - cleared
   * - APB writes to queued registers
     - PSLVERR while CORE_RESET reads 1
     - not possible during the reset
   * - level, alpha and mask stores, transfer tables
     - contents kept, with every write whose bank edge is at or before the edge after the one where the core sees rst_n
     - kept

A pass cut short by rst_n runs as usual up to and including the edge where the core sees rst_n.
An access registered at the macro ports at that edge is made whole at the next edge, and no store or table is accessed after that.
The writes that stand are therefore those whose bank edge is at or before the edge after the one where the core sees rst_n, which is the third rising edge of clk after the fall.
A beat transferred at the edge where the core sees rst_n is lost with the pass.
The clocks of these writes are given in the specification, section Slot schedule.
A CONTENT pass cut short thus leaves the color of each source beat whose E13 is at or before that third edge, and the alpha of each beat whose E6 is.
A LOAD cut short leaves each color beat whose E0+4 is at or before that edge, and each alpha word whose drain edge (E0+2 or E0+3) is.
A TABLE_WRITE stands if the edge after the one that takes it is at or before that edge.
A WRITEBACK queued after the reset without a new LOAD returns level 0 as it stands.
In test mode rst_n bypasses the synchronizer and clears the core's registers at once, except those that drive the SRAMs' enables, and it is applied only while clk is held.
A pass is then cut at the fall, and an access registered at the macro ports is made at the first rising edge of clk after it.

Plane partition ports
---------------------

The plane has all its signal pins on one edge.
Each input is captured by a register at the pin, and each output is driven by a register.
The boundary timing is set by the link registers in the top.
The cycle in which an input register of the plane captures a value is called P0 below.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk, rst_n
     - in
     - 1 each
     - core clock, and the reset already synchronized at the top
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 2, 2
     - scan. The plane has no test_mode, because its reset arrives synchronized from the top.
   * - cmd_valid
     - in
     - 1
     - a store operation in this cycle
   * - cmd_op
     - in
     - 2
     - 0 READ_A, 1 READ_B, 2 READ_OUT, 3 WRITE
   * - cmd_level, cmd_group
     - in
     - 2, 8
     - word address of the operation
   * - cmd_mode
     - in
     - 4
     - blend mode, held for a whole pass
   * - cmd_fill
     - in
     - 8
     - fill value of this plane's colorant, held for a whole pass
   * - cmd_whole
     - in
     - 1
     - write whole words (paced passes), held for a whole pass
   * - bt_valid
     - in
     - 1
     - a beat of four pixels in this cycle
   * - bt_src
     - in
     - 2
     - source color (0 stream on sd_data, 1 operand A, 2 fill)
   * - bt_use_b
     - in
     - 1
     - backdrop color from operand B, else 0
   * - bt_half
     - in
     - 1
     - pixels 0 to 3 (0) or 4 to 7 (1) of the word
   * - bt_level, bt_group
     - in
     - 2, 8
     - word address that the beat's result is written to
   * - sd_data
     - in
     - 64
     - eight bytes of a word for a WRITE, or four bytes in bits 31:0 for a beat from the stream
   * - wt_alpha_b_valid, wt_alpha_b
     - in
     - 1, 32
     - backdrop alpha of the beat's four pixels, byte ``i`` for pixel ``i`` of the half
   * - wt_mix_valid, wt_mix
     - in
     - 1, 32
     - mix weight of the beat's four pixels
   * - rd_valid, rd_data
     - out
     - 1, 64
     - word read by READ_OUT

Plane timing
~~~~~~~~~~~~

A store word holds one colorant of 8 pixels, pixel ``i`` of group ``g`` in bits ``8i+7:8i``.
The word of group ``g`` at level ``d`` is in bank ``g[0]``, row ``{d, g[7:1]}``.

.. list-table::
   :header-rows: 1

   * - operation captured at P0
     - effect
   * - WRITE
     - sd_data written whole at the SRAM edge P0+2
   * - READ_A, READ_B
     - word read at the SRAM edge P0+2 and pushed into operand queue A or B at P0+4. Each queue holds four words.
   * - READ_OUT
     - word read at P0+2, on rd_data with rd_valid 1 in the cycle after P0+4
   * - beat
     - operands taken from the heads of the queues at P0+1, backdrop alpha captured at P0+2 (wt_alpha_b_valid), mix weight captured at P0+7 (wt_mix_valid), and result written at the SRAM edge P0+11
   * - beat with bt_half 1
     - pops operand A if bt_src is 1, and operand B if bt_use_b is 1
   * - beat with cmd_whole 1
     - the half-0 result is held and both halves are written as one word with the half-1 result. With cmd_whole 0 each half is written alone with the byte mask.

The result write of a beat takes its bank at P0+11, where it would meet an operation on the same bank captured at P0+9.
The top never issues such a pair, nor a read whose word would overflow an operand queue.
For this reason the plane contains no arbitration.
