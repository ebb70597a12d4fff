Plane runs P5 and P6: bank write strobes, reset budget and repair on the routed plane
=====================================================================================

Runs P5 and P6 start from commit 6adb775.
P5 starts with an empty plane folder, and P6 repeats only the repair stage and the stages after it.
Both ran on 8 threads for routing and the repair and 6 for the other stages.

What P3 left
------------

Run P3 ended with a reset-recovery miss of -0.23 ns, a write-data path of -0.02 ns at extraction, 35 slew, 17 capacitance and 15 fanout misses at the banks' pins, and a VDD drop of 1.52% in the flow analysis against the plane's share of 1.5%.
Its worst write-data path started at the beat pipeline's last stage, decoded the bank of the write in two gates and then fanned the strobe out over 64 data multiplexers and a clock gate through eight ``sg13g2_buf_1`` in a chain::

   0.40    3.97 ^ _184_/Y (sg13g2_a21oi_1)
   0.60    4.56 v u_store/_1130_/Y (sg13g2_nand2_2)
   0.50    5.06 v u_store/fanout3123/X (sg13g2_buf_1)
   ...
   0.29    7.78 v u_store/fanout3110/X (sg13g2_buf_1)
   1.52    9.30 ^ u_store/_1280_/Y (sg13g2_o21ai_1)
          -0.02   slack (VIOLATED)

Changes
-------

- The bank of a write is decided one stage early and held in one register per bank (``write_bank`` in the plane), so the strobe starts at a register.
- The reset's port budget is 3.5 ns outside the plane (Implementation notes, section Plane port budgets).
- TopMetal1 straps at 37.8 um instead of 50.4 um.
- A repair stage on the routed plane (``flow/plane/extract.tcl`` and ``eco.tcl``). The routed wiring is extracted in a separate session, because extraction rewrites the wires at off-grid macro pins into jogs that the router cannot read back (DRT-1010). The repair then runs ``repair_design`` and ``repair_timing`` on those parasitics, legalizes only new and resized cells, and routes only the nets whose pins changed.

Two earlier forms of the repair stage failed and are not kept.
With extraction in the same session, the router stopped on DRT-1010 at nets that the repair had not touched.
Routing every net again after that extraction started at 12,420 markers against 1,901 in the flow's route and took 8 minutes per iteration, so it was stopped.

Results
-------

P5 repaired setup with a margin of 0.02 ns and came back at -0.10 ns, because the changed nets are timed by wire load until they are routed again.
P6 repeats the repair with a setup margin of 0.25 ns.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, flow's report)
     - P3
     - P5
     - P6
   * - placed WNS / TNS (ns)
     - -1.21 / n.a.
     - -1.87 / -473
     - same placement
   * - after the tree (ns)
     - n.a.
     - +0.21 (0.2 ns margin)
     - same
   * - global route overflow
     - 0
     - 0
     - same
   * - extracted WNS before repair (ns)
     - n.a.
     - -0.33 (scan enable of the write-data registers)
     - -0.33
   * - repaired nets routed again
     - none
     - 56
     - 61
   * - final WNS / TNS (ns)
     - -0.23 / -0.56
     - -0.32 / -0.47
     - -0.05 / -0.05
   * - slew / capacitance / fanout misses
     - 35 / 17 / 15
     - 4 / 2 / 1
     - 6 / 2 / 1
   * - DRC markers after routing
     - 0
     - 0
     - 0
   * - worst drop VDD / VSS
     - 1.52% / n.a.
     - 0.54% / 0.99%
     - 0.54% / 0.99%

The flow's report times the scan enable in the functional mode, because the flow leaves it unconstrained so that shift paths get hold repair.
With the sign-off constraints (scan enable held at 0) the project's flat timing script gives for P6 a setup slack of +0.163 ns at slow_1p08V_125C and a hold slack of +0.048 ns at fast_1p32V_m40C in the functional mode, and +26.985 ns and +0.048 ns in shift mode.
The reset's recovery check has +2.03 ns.

The worst path left in the flow's report runs from an operand queue's read pointer through a chain of fanout buffers to a lane's backdrop register.
The remaining electrical misses are one SRAM data pin with a slew of 0.76 ns against 0.38 ns, a write-data register input, two capacitance misses on fanout buffers, and a clock-tree buffer of the read-out gate that drives 16 sinks against the limit of 8.

Sign-off of P6
--------------

``signoff run signoff/plane.toml`` on the P6 database took 56 minutes on 4 threads, most of it in the DRC decks.
It passed 26 checks, among them equivalence, the RTL match, gate-level simulation, DRC, LVS, antennas, clocks, power (37.3 mW on the workload run) and IR drop (0.04% on VDD).
It failed ``record``, because no run has been recorded in ``runs/signoff.csv`` yet, and was open on two checks::

   OPEN  slack  fail setup/func/slow_1p08V_125C: -0.6041 ns (at least 0),
         u_store/u_queue_b/read_pointer[1]$_DFFE_PN0P_/Q to g_lane[3].u_lane/backdrop[0]$_SDFF_PN0_/D;
         3 of 5300 endpoints miss
   OPEN  electrical  slew/func/slow_1p08V_125C: 17 pins over; worst u_store/g_bank[1].port_data[44]$_DFF_P_/D
         2.923 ns (at most 2.507)
         fanout: clkbuf_0_u_store/read_out_clk/X 16 (at most 8)
         port_buffers: scan_out[0], scan_out[1]

Sign-off extracts at maximum resistance and capacitance, and read the queue path 0.77 ns worse than the project's flat timing script on the flow's nominal extraction.
Of its 8.2 ns, 5.4 ns are a chain of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` that the repair built for the read pointer's fanout over 64 multiplexers.
Commit dc2cb19 addresses each miss.
Each byte of a queue head gets a separate copy of the read pointer, the sinks of the clock buffer are split, the scan outputs are buffered, and the repair keeps a margin of 25% on slew and capacitance.

Run P7
------

Run P7 builds commit dc2cb19 from synthesis in a separate folder, so that the sign-off of P6 could finish on its files.
Its first global route ended 30 rounds with one Metal5 edge over by one track (GRT-0116).
With 60 rounds it ended without overflow.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, flow's report)
     - P5
     - P7
   * - placed WNS / TNS (ns)
     - -1.87 / -473
     - -0.57 / -61.5
   * - after the tree (ns, 0.2 ns margin)
     - +0.21
     - +0.21
   * - at global route (ns)
     - +0.18
     - +0.16
   * - scan chains
     - 1,250 and 1,251
     - 1,264 and 1,265
   * - extracted before the repair
     - -0.33 ns, 10 slew, 3 capacitance, 12 fanout
     - -0.07 ns, 32 slew, 0 capacitance, 7 fanout

The clock buffer of the read-out branch had its 16 sinks split under two buffers after the tree.
The repair routed 90 nets again, and the detailed router reached 0 markers after 20 rounds and two antenna rounds.

The first sign-off run of P7 stopped in gate simulation, power and IR drop, because the final netlist declared two names twice::

   ERROR: Cannot add cell `\clkbuf_0_u_store/read_out_clk_split_0' because a signal with the same
   name was already created

The clock split had named each new buffer after the net that it drives.
The same names carry a ``/``, so the repair stage read no parasitics for those two nets (STA-1652, 240 lines).
A names stage after the repair now renames them (commit ea7ea5b), and with their parasitics read the views give the plane 29 ps more clock latency at slow (1.473 ns against 1.444 ns).

Sign-off of P7
--------------

``signoff run signoff/plane.toml --record`` on P7 with the names stage took 57 minutes on 4 threads.
It passed 26 checks, DRC (3,414 s) and LVS among them, with power 37.5 mW, and was open on two::

   OPEN  slack  fail setup/func/slow_1p08V_125C: -0.065516 ns (at least 0),
         g_lane[0].u_lane/backdrop[2]$_SDFF_PN0_/Q to g_lane[0].u_lane/u_blend/factor_y_1[0]$_DFF_P_/D;
         1 of 5356 endpoints miss
   OPEN  electrical  slew/func/slow_1p08V_125C: 8 pins over; worst u_store/g_bank[1].port_data[37]$_DFF_P_/D
         3.496 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 4 pins over; worst u_store/read_word[15]$_DFF_P_/Q 329.2 fF (at most 300)

``record`` failed only on its pending row, which nothing failed under once the figures were written to ``runs/signoff.csv``.
The fanout and scan-output misses of P6 are gone, and the queue path of P6 passes.
The project's flat timing script on the flow's nominal extraction gave +0.427 ns setup at slow and +0.065 ns hold at fast, so sign-off read this plane 0.49 ns worse than the nominal parasitics.
The scan shift simulation passes through both chains (1,264 and 1,265 flops).

Runs P8 and P9
--------------

Both start from P7's routed database and change only the repair stage.

- In P8 the repair reads parasitics scaled as sign-off scales the kit's nominal rules (capacitance times 1.12 at slow and 0.88 at fast, ``adjust_rc``), removes no buffers for setup, and repairs slew and capacitance once more after the timing repair, which had left 31 slew and 28 capacitance misses behind.
  The project's flat timing gave +0.875 ns setup and +0.058 ns hold, but the flow's final report still showed the same four bank write-data nets at 2.85 to 3.25 ns of slew.
- The cause is that each of these nets runs from an ``sg13g2_o21ai_1`` in the bank channel round the upper bank to a write-data register about 215 um away, with 0.24 pF of routed wire. ``repair_design`` judges nets by wire load (EST-0027 in the log) and counts them repaired.
- In P9, after the repair, each net that the extracted parasitics still show over a slew or capacitance limit gets an ``sg13g2_buf_8`` beside its driver. Four nets were buffered, and the flow's final report showed no slew, capacitance or fanout miss.
- In P10 the same step judges against 2.2 ns and 0.26 pF instead of the limits, which buffered 26 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - P7
     - P8
     - P9
     - P10
   * - project flat timing, setup at slow / hold at fast (ns)
     - +0.427 / +0.065
     - +0.875 / +0.058
     - +0.913 / +0.058
     - +0.900 / +0.057
   * - flow's final report: slew, capacitance, fanout misses
     - 8, 0, 0
     - 8, 0, 0
     - 0, 0, 0
     - 0, 0, 2
   * - sign-off setup at slow (ns)
     - -0.066
     - not run
     - +0.479
     - +0.466
   * - sign-off electrical misses
     - 8 slew, 4 capacitance
     - not run
     - 1 capacitance (``u_store/read_word[10]`` Q, 312.5 fF against 300 fF)
     - none (worst 258.7 fF and 0.549 ns against 0.595 ns at an SRAM data pin)

The sign-off run of P9 (57 minutes on 4 threads) passed 27 checks, among them slack in every mode and corner (setup +0.479 ns, hold +0.058 ns), DRC, LVS, IR drop, gate simulation and mutants, and failed only on that one capacitance pin.
The two fanout misses of P10's flow report are repair buffers that drive 8 and 8 pins plus two and one antenna diodes of the router's repair, which sign-off leaves aside.

Sign-off of P10
---------------

``signoff run signoff/plane.toml --record`` on P10 took 47 minutes on 4 threads and ended::

   SIGNOFF PASS plane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup is +0.466 ns at slow in the functional mode and +26.0 ns in shift mode, hold +0.057 ns at fast, clock skew 0.296 ns and port skew 0.149 ns at slow.
Power on the workload run is 37.5 mW at typical, and the worst static drop is 0.051% on VDD and 0.040% on VSS.
DRC (862 rules) and LVS are clean, and gate simulation passes on the synthesized and the final netlist.
The project checks pass on P10 as well: scan shift through both chains, flat timing in both modes and the floorplan and target checks.
The views of P10 are the ones that the top reads.

