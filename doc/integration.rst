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

The views below come from ``top-route-5`` and ``bank-route-2``, the layouts signed off at commit 629e79c.
The flow stamps every layout stage and view with the SHA-256 of each script, constraint and RTL file that
went into it, and every one of them equals its file at 629e79c. They also equal those of 4b90cb0, the commit
that the run table gives for ``top-route-5``, because 629e79c changed only the testbench. The sign-off
reports of 629e79c list the same GDS and final DEF of each level, and the log of the flow's export gives the
netlists the same sums as here.

.. list-table:: Views of ``seaspray_lfe``, from ``top-route-5`` at commit 629e79c
   :header-rows: 1
   :widths: 30 52 18

   * - File
     - Content
     - SHA-256 (first 12 digits)
   * - ``seaspray_lfe.gds``
     - The block's layout, with the four banks, standard cells and fillers merged in. The RAMs are the kit's
       fakeram abstracts, which have no layout of their own
     - 3efe37260068
   * - ``seaspray_lfe.lef``
     - Abstract: outline, signal pins, the supply straps as pins, and obstructions on every layer it uses
     - 8bbf13bd7dde
   * - ``seaspray_lfe.ss.lib``
     - Timing model at SS, 0.63 V, 100 C. Each corner is written in a session of its own, with the clock
       insertion delay inside the arcs
     - 3c293012f3e7
   * - ``seaspray_lfe.tt.lib``
     - Timing model at TT, 0.70 V, 25 C
     - 36ab04e248ac
   * - ``seaspray_lfe.ff.lib``
     - Timing model at FF, 0.77 V, 0 C
     - 5ff171e29c0c
   * - ``seaspray_lfe.v``
     - Routed netlist, which instantiates ``reassembly_bank`` four times. Taps and fillers are left out
     - 3829f7042286
   * - ``seaspray_lfe.spef``
     - Extracted parasitics of the top's own nets. The kit has one set of extraction rules, so the same file
       serves every corner
     - 1f4d8fd119ee
   * - ``seaspray_lfe.func.sdc``
     - Constraints of ``func`` as the sign-off reads them, with each port budget bound to the register whose
       clock arrival stands for the mean at the port registers (``-reference_pin``)
     - 5f4dfdcd7a36
   * - ``seaspray_lfe.shift.sdc``
     - Constraints of ``shift``, written the same way
     - 317929b7afea

.. list-table:: Views of ``reassembly_bank``, from ``bank-route-2`` at commit 629e79c, for flat timing
   (netlist and SPEF) and for reference
   :header-rows: 1
   :widths: 30 52 18

   * - File
     - Content
     - SHA-256 (first 12 digits)
   * - ``reassembly_bank.gds``
     - The partition's layout, the same as the bank cell in ``seaspray_lfe.gds``
     - a20cc20c5f02
   * - ``reassembly_bank.lef``
     - Abstract, as read by the top's floorplan
     - 4309383722e9
   * - ``reassembly_bank.ss.lib``
     - Timing model at SS
     - 0d842e63c9c4
   * - ``reassembly_bank.tt.lib``
     - Timing model at TT
     - 8aef349413fc
   * - ``reassembly_bank.ff.lib``
     - Timing model at FF
     - 54c6da92cff8
   * - ``reassembly_bank.v``
     - Routed netlist
     - 5d2195e2808a
   * - ``reassembly_bank.spef``
     - Extracted parasitics
     - 32c8822480a0
   * - ``reassembly_bank.func.sdc``
     - Constraints of ``func``
     - d2ad089dcc9c
   * - ``reassembly_bank.shift.sdc``
     - Constraints of ``shift``
     - fdc72a7acfd9

The models leave out path exceptions with ``-through`` or ``-to``, so they can be slightly pessimistic on the
reset and crossing paths that those exceptions cover. Paths through the RAMs rest on their typical view only,
with a 10% derate, at every corner.

Opening the views
~~~~~~~~~~~~~~~~~

We opened both GDS files and both LEF files with KLayout's Python module (0.30.12), as the chip team will,
and read the pin names of each netlist and SS Liberty beside the LEF. The banks stand where the floorplan note
puts them, and both LEF sizes equal the frozen outlines. The one surprise is at the top's north and south
edges, where its M9 straps and the obstructions of its LEF on every layer reach 0.040 um past the outline
that the LEF declares, so the chip must leave that much room there. The rows run to the die edge, so the
rails of the first and last rows lie on it, half outside, and the via stacks from M9 to those rails stand
0.040 um past it. This is listed in the README as open. The Liberty, SPEF and constraint files
were checked here only by their sums and headers, and the SS Liberty also by its pin names. Note that the netlists and SPEF in
``build/handoff`` are the flow's own export of the final DEFs, while the sign-off and ``flat-12`` wrote and
extracted their own from the same DEFs, so these two files were not themselves timed.

.. list-table:: What the hand-off views of 629e79c showed when opened
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - Sums
     - All 18 files match ``SHA256SUMS``
   * - Top cells of the GDS files
     - ``seaspray_lfe`` (253 cells) and ``reassembly_bank`` (197 cells), one top cell in each
   * - Bounding boxes in the GDS
     - Bank (0, 0) to (186.000, 173.000). Top (0, -0.040) to (406.026, 392.890), because the M9 straps stand
       past the north and south edges, and shapes of lower layers along those edges by up to 0.027 um
   * - Banks in the top GDS
     - Four instances at (24.000, 218.500) R0, (219.960, 218.500) MY, (24.000, 1.350) MX and
       (219.960, 1.350) R180, each 186.000 x 173.000 um, as in the floorplan note. GDS instances carry no
       names and are matched to ``u_bank_0`` to ``u_bank_3`` by position
   * - Bank cell in the top GDS
     - The same 196 child cells as ``reassembly_bank.gds``, and no difference on any of the 49 layers
       (XOR of the flattened cells)
   * - RAM cells in the GDS
     - ``fakeram_256x128`` (8 in each bank), ``fakeram7_256x32`` (1 in each bank, 2 in the top) and
       ``fakeregfile_64x64`` (8 in the top) are empty cells
   * - LEF size against the frozen outline
     - Top 406.026 x 392.850 um and bank 186.000 x 173.000 um, both equal
   * - LEF obstructions
     - Bank: M1 to M6 and the threshold-voltage layers over the whole outline. Top: M1 to M9 and the
       threshold-voltage layers from y = -0.040 to 392.890 um
   * - Top LEF signal pins (875)
     - West: 317 on M4, 219 on M6. East: 146 on M4, 103 on M6. North: 46 on M5. South: 44 on M5
   * - Bank LEF signal pins (584)
     - South: 566 on M5. North: 18 on M5
   * - Supply pins
     - Top: 75 M9 straps of each net over the full height, the ends of the M1 and M2 rails at the east and
       west edges, the ends of the M8 straps at the east edge, and 24 M8 via pads of VSS at the west edge.
       Bank: 32 M6 straps of each net, 183.816 um long, inside the outline
   * - Pin names
     - Every signal pin of each LEF is a port of its netlist and a pin of its SS Liberty, and the other way
       round
   * - Not checked here
     - DRC and LVS of the GDS (the sign-off of 629e79c ran them), text labels in the GDS, the LEF in a chip
       router (pin access and antenna data), the TT and FF Liberty and the constraints beyond their
       headers, and the SPEF

Placement and pins
------------------

The block was placed and signed off in orientation R0 only. The lane ports are on the west edge, the core
clock, core reset, timebase, configuration port and output stream on the east edge, and the scan ports on the
north and south edges. The floorplan note gives the regions inside the block, the place of each bank and RAM,
and the measured read latency of each bank.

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
