seaspray-lfe integration notes
==============================

``seaspray_lfe`` is delivered as one hard block of 406.026 x 392.850 um for the capture chip. It holds four
copies of the hardened partition ``reassembly_bank``, which the chip never sees on its own except in flat
timing and flat verification. These notes give what the chip needs to place, supply, clock, time and test the
block. The ports and their behaviour are specified in the interface document, and the design in the plan.

Hand-off views
--------------

``make handoff`` gathers the views of both routed levels in ``build/handoff``, with their SHA-256 sums in
``build/handoff/SHA256SUMS``. It rebuilds whatever layout stage is out of date first. Each file is generated
from the routed database of its level.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``seaspray_lfe.gds``
     - The block's layout, with the four banks, standard cells and fillers merged in. The RAMs are the kit's
       fakeram abstracts, which have no layout of their own
   * - ``seaspray_lfe.lef``
     - Abstract: outline, signal pins, the supply straps as pins, and obstructions on every layer it uses
   * - ``seaspray_lfe.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - Timing models at the three corners, each written in a session of its own, with the clock insertion
       delay inside the arcs
   * - ``seaspray_lfe.v``
     - Routed netlist, with ``reassembly_bank`` as a module instantiated four times. Taps and fillers are left
       out
   * - ``seaspray_lfe.spef``
     - Extracted parasitics of the top's own nets. The kit has one set of extraction rules, so the same file
       serves every corner
   * - ``seaspray_lfe.func.sdc``, ``.shift.sdc``
     - Constraints of each mode as the sign-off reads them, with each port budget bound to the register whose
       clock arrival stands for the mean at the port registers (``-reference_pin``)
   * - ``reassembly_bank.*``
     - The same views of the partition, for flat timing (netlist and SPEF) and for reference

The models leave out path exceptions with ``-through`` or ``-to``, so they can be slightly pessimistic on the
reset and crossing paths that those exceptions cover. Paths through the RAMs rest on their typical view only,
with a 10% derate, at every corner.

Placement and pins
------------------

The block was placed and signed off in orientation R0 only. The lane ports are on the west edge, the core
clock, core reset, timebase, configuration port and output stream on the east edge, and the scan ports on the
north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Edge
     - Ports
     - Layers
     - Count
   * - West
     - ``laneN_clk``, ``laneN_rst_n``, ``laneN_valid``, ``laneN_data``, in eight slices of 32.59 um, lane 0
       at the north
     - M4 and M6
     - 536
   * - East
     - ``core_clk``, ``core_rst_n``, ``ptp_time``, ``cfg_*``, ``m_axis_*``
     - M4 and M6
     - 249
   * - North
     - ``scan_en``, ``test_mode`` and half of ``scan_in`` and ``scan_out``
     - M5
     - 46
   * - South
     - The other half of ``scan_in`` and ``scan_out``
     - M5
     - 44

The block routes its signals on M2 to M7. M8 carries supply straps over the four banks, and M9 carries supply
straps over the whole block, so the chip has no layer left to route across the block.

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps, 1.2 um wide, with 75 straps of each net at a pitch of 5.4 um
between straps of one net, running the full height of the block. The chip connects to them from above. The
block's static IR drop was analysed with every M9 strap held at the ideal supply, so the chip's grid must reach
every strap, and its own drop to the straps comes on top of the block's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Static IR drop at the top, each rail
     - 0.78% (VDD), 0.91% (VSS), against a 1.5% share
     - Top sign-off, 629e79c
   * - Static IR drop in a bank, each rail
     - 0.89% (VDD), 0.91% (VSS), against a 1.5% share
     - Bank sign-off, 629e79c
   * - Static IR drop from the straps to a bank's cells, each rail
     - 1.68% (VDD), 1.81% (VSS), against 3%
     - ``make check-signoff-targets`` on both sign-off runs
   * - Power in the workload, whole block
     - 255.1 mW, of which each bank 54.6 mW
     - Top sign-off, 629e79c, with the banks from their own run of the same commit

The power figures are at the typical corner, with activity from the workload run of the testbench (all eight
lanes at full rate) and without glitch power. The RAMs count at the figures that the plan gives them (Power)
wherever their views have no power data of their own, so these figures are estimates.

Clocks
------

Every clock enters at its own port and has its own tree inside the block. ``core_clk`` runs at 1.35 GHz
(740.7 ps) and each ``laneN_clk`` at 250 MHz, asynchronous to the core and to each other. In ``shift`` every
clock runs at 100 MHz. The block's constraints give each clock 22 ps of setup and 8 ps of hold uncertainty,
which the chip's clock must stay within.

The mean insertion delay to the port registers, which is where the port budgets count from, was as follows in
the top's sign-off run of 629e79c.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 480 ps
     - 362 ps
     - 294 ps
   * - ``lane0_clk``
     - 190 ps
     - 144 ps
     - 119 ps
   * - ``lane1_clk`` to ``lane7_clk``
     - 75 to 189 ps
     - 56 to 145 ps
     - 46 to 119 ps

The Liberty models carry this delay in their arcs, so a chip that times the block by its models needs no
latency of its own for it. A chip that balances its own registers against the block's port registers should
take these figures.

Port timing
-----------

The budgets below are the block's input and output delays, counted from the mean clock arrival at the port
registers. Every port was timed with a ``BUFx4_ASAP7_75t_L`` driving it and a 4 fF load. The chip's side of
each path must fit within the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``laneN_data``, ``laneN_valid``
     - ``laneN_clk``
     - 0 to 2.0 ns
     -
   * - ``m_axis_tready``
     - ``core_clk``
     - 0 to 0.30 ns
     -
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``core_clk``
     -
     - 0 to 0.33 ns
   * - ``cfg_valid``, ``cfg_data``, ``cfg_last``, ``ptp_time``, and ``cfg_ready``
     - ``core_clk``
     - 0 to 0.40 ns
     - 0 to 0.40 ns
   * - Scan ports and ``test_mode``, and every port in ``shift``
     - the chain's clock
     - 0 to 40% of the period
     - 0 to 40% of the period

The reset ports are asynchronous. Each is synchronized inside the block into every domain that it clears, and
its minimum length is given in the interface document (Resets). ``laneN_rst_n`` must be held while
``laneN_clk`` is absent.

Test
----

The block has 44 scan chains (interface document, Scan chains), each on one clock. Their lengths and
inversions below are as ``make scan-shift`` traced them in the routed netlists of commit 4b90cb0, where a
pattern shifted through every chain came out intact.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length in flops
     - Inverting
   * - ``scan_in[0]`` to ``scan_in[31]``, eight a bank
     - ``core_clk``
     - 2,884 or 2,885
     - 12 of the 32, those of 2,885 flops (chains 2, 5 and 7 of each bank)
   * - ``scan_in[32]`` to ``scan_in[35]``
     - ``core_clk``
     - 3,122 or 3,123
     - ``scan_in[33]`` and ``scan_in[35]``
   * - ``scan_in[36]`` to ``scan_in[43]``
     - ``laneN_clk``
     - 91
     - every one

In ``shift``,
``scan_en`` and ``test_mode`` are 1 and every clock runs at 100 MHz from its own port. ``test_mode`` bypasses
every reset synchronizer, so the reset ports act directly on the flops. In ``func`` both are 0. The scan
flops have only an inverted output, so a chain can invert its data between ``scan_in`` and ``scan_out``. The synchronizers' first stages and
the reset synchronizers are on no chain.

Rebuilding
----------

The views rebuild from a clean checkout with ``make layout`` and then ``make handoff``. ``make signoff`` runs
the sign-off of both levels and the project's own checks on the result. The README gives the sign-off state of
each level and what is still open.
