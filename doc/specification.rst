Soft-mask compositor specification
==================================

The compositor composites PDF transparency groups and soft masks into one 64 x 32-pixel CMYK tile at a time for a 1200-dpi office printer controller.
It is built on IHP SG13G2 at 117 MHz as a top level, ``compositor``, that holds four copies of one hardened partition, ``plane``, one for each colorant.
The raster engine loads a tile, streams source objects into it, and takes the result back, while a host queues the passes over APB.
Inside a tile the block composites four pixels per clock, and a tile without nesting takes at most 1,200 clocks from its first load beat to its last writeback beat.

Ports, stream formats and registers are given in the compositor interface, sections Top-level ports, Stream formats and Registers.

Passes
------

A tile is worked in passes.
Each pass is one COMMAND write, and the sequencer runs the passes back to back in the order they were queued.
A pass starts only when the previous pass has drained, which means its last store write is done, or its last writeback beat has been taken.
A pass latches its parameters (constant alpha, luminosity weights, backdrop color BC, blend mode and the command fields) when it starts.

.. list-table::
   :header-rows: 1

   * - pass
     - reads
     - writes
     - rate
   * - LOAD
     - tile load stream
     - level 0, color and alpha
     - one beat per clock
   * - GROUP_BEGIN d
     - level d-1 (non-isolated), or nothing
     - level d
     - four pixels per clock
   * - CONTENT d
     - source stream, level d, mask level m
     - level d
     - four pixels per clock
   * - GROUP_END d
     - level d, level d-1, mask level m
     - level d-1
     - four pixels per clock
   * - MASK m from level d
     - level d, all four planes
     - mask level m
     - four pixels per clock
   * - WRITEBACK
     - level 0
     - writeback stream
     - one beat per clock

Each level holds the color and the alpha of each pixel.
Level 0 is the page backdrop, and levels 1 to 3 hold nested groups.
Knockout groups are not supported.

Arithmetic
----------

Each value is an 8-bit integer from 0 to 255, and 255 stands for 1.0.
Two rounding functions are used throughout.

.. code-block:: text

   div255(v) = (v + 128 + ((v + 128) >> 8)) >> 8        for 0 <= v <= 65535
   mul8(a, b) = div255(a * b)

``div255(v)`` is ``v / 255`` rounded to the nearest integer, with halves rounded up.
``mix(a, b, w) = div255((255 - w) * a + w * b)`` moves from ``a`` to ``b`` by the weight ``w``.

Blend modes
~~~~~~~~~~~

The blend functions of the PDF transparency model act on additive values, so for CMYK each colorant is complemented first.
With backdrop color ``Cb`` and source color ``Cs`` the blend result is

.. code-block:: text

   b = 255 - Cb
   s = 255 - Cs
   B = 255 - f(b, s)

where ``f`` is one of the functions below.

.. list-table::
   :header-rows: 1

   * - code
     - mode
     - f(b, s)
   * - 0
     - Normal
     - s
   * - 1
     - Multiply
     - mul8(b, s)
   * - 2
     - Screen
     - b + s - mul8(b, s)
   * - 3
     - Overlay
     - HardLight with b and s exchanged
   * - 4
     - Darken
     - min(b, s)
   * - 5
     - Lighten
     - max(b, s)
   * - 6
     - ColorDodge
     - 0 if b = 0, else 255 if b >= 255 - s, else (255 b + ((255 - s) >> 1)) / (255 - s)
   * - 7
     - ColorBurn
     - 255 if b = 255, else 0 if 255 - b >= s, else 255 - (255 (255 - b) + (s >> 1)) / s
   * - 8
     - HardLight
     - mul8(b, 2s) if s <= 127, else t + b - mul8(t, b) with t = 2s - 255
   * - 9
     - SoftLight
     - b - mul8(255 - 2s, mul8(b, 255 - b)) if s <= 127, else b + mul8(2s - 255, D(b) - b)
   * - 10
     - Difference
     - abs(b - s)
   * - 11
     - Exclusion
     - b + s - 2 mul8(b, s)

Division is integer division, rounded down, after the rounding term has been added.
In ColorDodge the quotient is below 255 because ``b < 255 - s``, and in ColorBurn it is at most 255.

``D(b)`` is the PDF soft-light function at ``x = b / 255``, scaled back to 8 bits:

.. code-block:: text

   b <= 63:  D(b) = (b * ((16 b - 3060) b + 260100) + 32512) / 65025
   b >= 64:  D(b) = round(sqrt(255 b)), where r = isqrt(255 b), and r + 1 if 255 b - r*r > r

The first line is ``((16x - 12)x + 4)x`` times 255 with ``x = b/255``, rounded, and ``D(b) >= b`` for every ``b``.
The plane holds ``D`` as a 256-entry table of constants.

Compositing
~~~~~~~~~~~

A CONTENT pass composites each source pixel (color ``Cs``, alpha ``as``) onto the pixel of level ``d`` (color ``Cb``, alpha ``ab``), with coverage ``m`` and constant alpha ``k``.
Coverage is the mask value of the pixel at mask level ``mask_level`` when ``mask_enable`` is 1, and 255 otherwise.
The top computes the alpha and the mix weight, and each plane computes the color of its colorant.

.. code-block:: text

   e  = mul8(mul8(as, m), k)                  effective source alpha
   ar = min(255, ab + e - mul8(ab, f))        result alpha, with f = e
   w  = 0 if ar = 0, else min(255, (255 e + (ar >> 1)) / ar)     mix weight
   X  = mix(Cs, B, ab)                        source corrected by backdrop alpha
   Cr = mix(Cb, X, w)                         result color

The result ``Cr`` and ``ar`` are written back to level ``d``.
A pixel with ``e = 0`` is written back unchanged, because ``w = 0`` and ``ar = ab``.

GROUP_END
~~~~~~~~~

GROUP_END d composites level ``d`` (the group) onto level ``d-1``, with the same coverage and constant alpha rules as CONTENT.
The group's color and alpha take the place of ``Cs`` and ``as``, and level ``d-1`` is the backdrop.

For an isolated group (``isolated`` 1) the equations are those of CONTENT, in any blend mode.

A non-isolated group started as a copy of level ``d-1``, so its stored alpha ``an`` already contains the backdrop alpha ``a0``.
It may end only in Normal, and the result is level ``d-1`` moved toward the group by the coverage.

.. code-block:: text

   e  = mul8(mul8(an, m), k)
   ar = min(255, a0 + e - mul8(a0, f))        with f = mul8(m, k)
   w  = 0 if ar = 0, else min(255, (255 e + (ar >> 1)) / ar)
   Cr = mix(C0, Cn, w)

With ``m = k = 255`` this gives ``ar = an`` and ``Cr = Cn`` exactly where ``an > 0``.
A pixel whose alpha is still 0 was never painted and still holds ``C0``.
A non-isolated GROUP_END in another mode is a command error, because another mode would need the group's own alpha, which the stores do not hold.

GROUP_BEGIN
~~~~~~~~~~~

GROUP_BEGIN d writes each pixel of level ``d`` in one of three forms.

.. list-table::
   :header-rows: 1

   * - form
     - color
     - alpha
   * - 0, non-isolated
     - color of level d-1
     - alpha of level d-1
   * - 1, isolated
     - 0
     - 0
   * - 2, mask fill
     - BC
     - 255

The mask-fill form composites a luminosity mask group over an opaque backdrop BC, as the PDF model requires for a luminosity soft mask.

MASK
~~~~

MASK m reads level ``d`` of all four planes and writes one coverage value for each pixel into mask level ``m``.
The alpha of level ``d`` is not read, because a mask group is begun with the mask-fill form and is opaque.

.. code-block:: text

   S = (wC C + wM M + wY Y + wK K + 128) >> 8
   L = 255 - min(255, S)
   coverage = bits 8m+7:8m of table[L]

The transfer table has 256 entries of 16 bits and is written with TABLE_WRITE.
Bits 7:0 hold mask level 0, and bits 15:8 hold mask level 1.
The top holds one copy of the table for each of its four lanes, and TABLE_WRITE writes all four.

Each luminosity lane takes three clocks from the captured plane words to ``L``.
The first adds the products in pairs (``wC C + wM M`` and ``wY Y + wK K``), the second forms ``S``, and the third clamps and complements it.
A MASK pass carries no latency bound, so the pair register costs one clock at the end of the pass and nothing else.

LOAD and WRITEBACK
~~~~~~~~~~~~~~~~~~

LOAD takes 320 beats and writes the color and alpha of level 0.
WRITEBACK reads level 0 and sends it in the same format.
Neither changes any other level.

Stores
------

.. list-table::
   :header-rows: 1

   * - store
     - level
     - macros
     - word
     - address
   * - color level store
     - plane
     - 2 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - one colorant of 8 pixels
     - bank g[0], row {d, g[7:1]}
   * - alpha level store
     - top
     - 2 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - alpha of 8 pixels
     - bank g[0], row {d, g[7:1]}
   * - mask store
     - top
     - 1 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - coverage of 8 pixels
     - row {m, g}
   * - transfer table
     - top
     - 4 x RM_IHPSG13_1P_256x16_c2_bm_bist
     - both mask levels
     - L

A group ``g`` is 8 horizontally adjacent pixels, ``8g`` to ``8g+7``, and there are 256 groups in a tile.
Pixel ``8g+i`` is in byte ``i`` of its word.
Pixel ``4n+i`` of a source beat runs in lane ``i``, and there are four lanes in each unit.
The BIST pins of all macros are tied off and ``A_DLY`` is tied to 1.
The 1024x64 macro of the kit is not available in the memory release and is never instantiated.

Bank slots
~~~~~~~~~~

Groups alternate between the banks, so each pass spreads its accesses evenly.
Each bank has one port, and a clock slot on it is a read, a write or idle.

Writes are fixed and reads are elastic.
In a CONTENT pass the four pixels of each source beat are written as a half word, with the byte mask, at a fixed clock after that beat's own transfer, so no beat waits for its partner.
The backdrop color, backdrop alpha and coverage of each group are read ahead of the source, in pixel order, into operand queues of four words, and a read takes any slot on its bank that no write has reserved.
At full rate each bank sees one group every four clocks, which is two half-word writes and one read, so one slot in four is spare.

The exact clock of a read depends on gaps in the source stream and is not fixed.
Passes without a stream (GROUP_BEGIN, GROUP_END, MASK, WRITEBACK) are paced by the sequencer, and GROUP_BEGIN and GROUP_END write whole words.
The sequencer is the only scheduler.

Slot schedule
~~~~~~~~~~~~~

The top's link register captures a plane command or beat at link edge T, and the plane's input register captures it at T+1, which is P0.
All times below are link edges.

.. list-table::
   :header-rows: 1

   * - access issued at T
     - bank edge
     - result
   * - plane READ_A or READ_B
     - T+3
     - in the plane's operand queue at T+5, usable by a beat issued at T+4
   * - plane READ_OUT
     - T+3
     - in the top's capture register at T+6
   * - plane WRITE
     - T+3
     - whole word
   * - plane beat
     - T+12
     - half word in CONTENT, whole word on the half-1 beat of a paced pass
   * - alpha or mask read from the port register
     - T+1
     - captured at T+2, in the top's operand queue at T+3
   * - alpha write of a beat
     - T+5
     - half word in CONTENT, whole word on the half-1 beat of a paced pass, from the alpha port register loaded at T+4

A read issued at T would meet the plane write of a beat issued at T-9, or the alpha write of a beat issued at T-4, on the same bank.
The sequencer keeps the bank of each beat issued in the last nine clocks and issues no read into such a slot, so writes never move.
Five read channels (plane A, plane B, alpha A, alpha B and coverage) each read their groups in order whenever their queue has room and their bank is free.
The two plane channels share the command port, and the one further behind goes first.
A queue word counts from its read until the half-1 beat that pops it is taken, and a later read lands at least three clocks after that pop.
A paced beat issued at T uses words read at T-4 or earlier.
``src_ready`` is set at edge X only when every operand of the next source beat was read at X-2 or earlier, because that beat is taken at X+1 and issued at X+2.

.. list-table::
   :header-rows: 1

   * - pass (starts at edge S)
     - reads and beats
     - seq_done
   * - LOAD
     - ld_ready from S+1. Color beat j of run r, taken at E0, is a WRITE of group 4r+j on its plane bank at E0+4. An alpha beat writes words 0 and 1 to alpha banks 0 and 1 at E0+2, and words 2 and 3 at E0+3.
     - S+324, 3 clocks after the last transfer
   * - CONTENT
     - Plane B, alpha B and coverage read up to four groups ahead from S+1. src_ready from S+3, first transfer at S+4. Alpha written at E6, color at E13.
     - 13 clocks after the last transfer (S+528 at full rate)
   * - GROUP_BEGIN, non-isolated
     - Plane A and alpha A of level d-1. A beat every clock from S+5.
     - S+528
   * - GROUP_BEGIN, isolated or mask fill
     - No reads. A beat every clock from S+1.
     - S+524
   * - GROUP_END
     - Plane and alpha A of level d, plane and alpha B of level d-1, and coverage. A beat every clock from S+6.
     - S+529
   * - MASK
     - READ_OUT of group g at S+1+2g. Tables read at T+10 and T+11, coverage word of the group written at T+13.
     - S+524
   * - WRITEBACK
     - One slot per beat from S+1. A color beat is a READ_OUT at T and an alpha read of its group at T+4, with the output register at T+7. First transfer at S+9.
     - at the wb_last transfer (S+328 at full rate)

A ready and seq_done are given at the edge that loads them, so seq_done is sampled 1 one edge later.
A transfer is given at the edge where it takes place.
A COMMAND is taken at the edge that loads the previous pass's seq_done, and one clock later after WRITEBACK.
A WRITEBACK beat that finds the output and skid registers both full is dropped, and the reads restart from it once the slots in flight have drained.

Source port and latency
-----------------------

``src_ready`` is 1 only when the operands of the beat it would accept are already read or are certain to arrive before they are needed.
As a result, every accepted source pixel has the same latency, whatever the gaps in the source stream, and ``src_ready`` never drops for a bank conflict.

The bound is 18 clocks from the edge that captures a source beat (E0) to the edge that writes its color and alpha into the level stores.
The planned latency is 13 clocks.

.. list-table::
   :header-rows: 1

   * - edge
     - top, alpha path
     - plane, color path
   * - E0
     - source port register
     -
   * - E1
     - link register, beat issued to the planes
     -
   * - E2
     - as x m
     - plane input register (P0), source color and beat
   * - E3
     - x k, giving e, and backdrop alpha launched
     - operands from the queue heads
   * - E4
     - result alpha ar
     - backdrop alpha captured
   * - E5
     - alpha write register
     - blend
   * - E6
     - alpha written, and mix weight division
     - blend
   * - E7
     - mix weight division
     - blend result B
   * - E8
     - mix weight launch register
     - X products
   * - E9
     -
     - X, and mix weight captured
   * - E10, E11
     -
     - mix products, sum and rounding
   * - E12
     -
     - write data and address register
   * - E13
     -
     - color written

``seq_done`` of a CONTENT pass is 1 in the clock after E13 of its last beat.
The clock of an event is the rising edge of ``clk`` at which it is sampled, so a transfer is at the edge where valid and ready are both 1, and ``seq_done`` at the edge where it is 1.
The testbench measures the latency as the clock of ``seq_done`` minus one minus the clock of the pass's last source transfer.
It measures passes at full rate and passes with gaps inside groups and just before the last beat, and prints ``FIGURE latency_cycles N``.
Because writes are fixed, the last beat's latency is every beat's latency.

Tile budget
-----------

A tile without nesting is LOAD, CONTENT at level 0 and WRITEBACK.
The planned count was 1,185 clocks, and the sequencer as built needs 1,179.

.. list-table::
   :header-rows: 1

   * - phase
     - planned
     - built
   * - LOAD, 320 beats
     - 320
     - 320
   * - LOAD drain and pass turnaround
     - 5
     - 3
   * - CONTENT operand fill before the first source transfer
     - 4
     - 3
   * - CONTENT, 512 source beats
     - 512
     - 512
   * - CONTENT drain and turnaround
     - 15
     - 13
   * - WRITEBACK read path to the first beat
     - 9
     - 8
   * - WRITEBACK, 320 beats
     - 320
     - 320
   * - total
     - 1,185
     - 1,179 of 1,200

An alpha beat of LOAD carries four words, which drain into the two alpha banks during the color beats that follow, so ``ld_ready`` stays 1 for a whole load at full rate.
The testbench prints ``FIGURE tile_cycles N`` for the worst tile without nesting whose streams run at full rate.
It counts from the clock of the first load transfer to the clock of the last writeback transfer, both included.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - clk
     - 8.547 ns (117 MHz)
     - everything but the APB slave
   * - pclk
     - 20 ns (50 MHz)
     - APB slave, write side of the command queue, interrupt status

The clocks are asynchronous, and these are the only crossings:

- the command queue (an asynchronous FIFO of 16 entries with Gray-coded pointers)
- the three event toggles (PASS_DONE, CMD_ERROR, STREAM_ERROR) toward pclk
- the reset of each domain into the other
- the queue level toward pclk

Each synchronizer is a two-flop wrapper.

``presetn`` is asserted asynchronously in the pclk domain and released through a reset synchronizer.
``rst_n`` is asserted and released through a two-flop synchronizer in the clk domain, so the core and the planes enter reset just after a clk edge.
The registers that drive the SRAMs' enables and writes take that reset at the next edge through a timed path, and no SRAM input changes between clk edges.
Each domain sees the other's reset through a two-flop synchronizer, so both of its edges are synchronous there.
The synchronized reset clears that domain's end of the queue and of the event toggles synchronously.
While the clk domain is in reset, or while the pclk domain sees it so, all stream readies are 0 and a queued APB write completes with PSLVERR and no effect.
After either reset is released, APB accesses get wait states for three pclk cycles, until the synchronized state of the other domain is known.
When presetn is seen in the clk domain while a pass runs, that pass finishes and pulses ``seq_done``, but its completion is not sent to pclk, so the host never counts it as the completion of a later command.
The compositor interface, section Resets, lists what each reset alone does to each register, stream and event.

Modes are ``func`` and ``shift``.
In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz (40 ns).
Each clock gate is a wrapper around sg13g2_slgcp_1 with its test enable on ``scan_en``.
With ``test_mode`` 1 the reset synchronizers pass the reset pins straight through, so scan controls every reset.
The tester must hold ``rst_n`` and ``presetn`` high while it shifts, because either reset would clear the chains, and the shift-mode constraints time the design so.

Every flip-flop except the first stage of a synchronizer is a scan flop.
Each plane has two chains and the top has two on clk and one on pclk, so the top has 11 chains, ``scan_in[10:0]`` to ``scan_out[10:0]``.
The scan ports are declared in the RTL of both levels with the outputs tied low, and the chains are stitched by the flow.

Partitions and floorplan
------------------------

The planes sit in two columns, two high, on either side of a central column that holds all top logic and the seven top macros.
The plane link registers sit in one row for each plane in the central column, so the 64-bit buses into and out of each plane start and end in registers.
The floorplan, the power grid and the derivation of the plane's port budgets are given in the implementation notes, sections Plane floorplan, Top floorplan, Power and Plane port budgets.

Size
----

With the lanes at 4, the design is about twice the size that the requirements estimated for the top, and somewhat larger in the plane.
The figures below are the standard cells of the flow's synthesis.
They include the buffers that synthesis adds and the floorplan removes.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized cells
     - of which
   * - plane
     - about 16,000
     - 18,772 (runs P7 to P10), of which 821 buffers
     - blend lanes 48%, mix lanes 30%, store and operand queues 15%
   * - compositor
     - about 15,000
     - 34,402 (run C20), of which 5,742 buffers
     - alpha lanes with their dividers 35%, luminosity lanes 26%, alpha and mask stores 12%
   * - all four planes and the top
     - about 79,000
     - 109,490
     -

The cell counts by unit are in the implementation notes, section Cell counts by unit.
They show that the lanes are as small as their function allows, so the corrected sizes now stand in place of the estimates.
