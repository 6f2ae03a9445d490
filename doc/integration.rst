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

The views below come from ``top-route-28`` and ``bank-route-14`` of release 1.4 (layouts of commit 3f94bcb),
gathered by ``make handoff`` during the top's whole sign-off run. The netlists and SPEF are written from each
level's routed DEF with the flow's own extraction, and ``flat-28`` timed the sign-off runs' netlists and
extraction of the same layouts. The views were not opened in a layout viewer for release 1.4. The sign-off's DRC, LVS and routing checks and the routing check's outline item passed at the bank,
and LVS, routing and the outline item at the top, whose DRC did not finish in release 1.4. The GDS is streamed without timestamps, so a rebuild of the same layout gives the same sums.

.. list-table:: Views of ``seaspray_lfe``, from ``top-route-28`` of release 1.4
   :header-rows: 1
   :widths: 30 52 18

   * - File
     - Content
     - SHA-256 (first 12 digits)
   * - ``seaspray_lfe.gds``
     - The block's layout, with the four banks, standard cells and fillers merged in. The RAMs are the kit's
       fakeram abstracts, which have no layout of their own
     - 959a05116ed6
   * - ``seaspray_lfe.lef``
     - Abstract: outline, signal pins, the supply straps as pins, and obstructions on every layer it uses
     - 86f76fa914dd
   * - ``seaspray_lfe.ss.lib``
     - Timing model at SS, 0.63 V, 100 C. Each corner is written in a session of its own, with the clock
       insertion delay inside the arcs
     - 7519ab0a047a
   * - ``seaspray_lfe.tt.lib``
     - Timing model at TT, 0.70 V, 25 C
     - 0817bd159d67
   * - ``seaspray_lfe.ff.lib``
     - Timing model at FF, 0.77 V, 0 C
     - f51fca9b85cc
   * - ``seaspray_lfe.v``
     - Routed netlist, which instantiates ``reassembly_bank`` four times. Taps and fillers are left out
     - ca78d6700c20
   * - ``seaspray_lfe.spef``
     - Extracted parasitics of the top's own nets. The kit has one set of extraction rules, so the same file
       serves every corner
     - d02b72f36780
   * - ``seaspray_lfe.func.sdc``
     - Constraints of ``func`` as the sign-off reads them, with each port budget bound to the register whose
       clock arrival stands for the mean at the port registers (``-reference_pin``)
     - 89983b661a5d
   * - ``seaspray_lfe.shift.sdc``
     - Constraints of ``shift``, written the same way
     - 7ac9607e5d38

.. list-table:: Views of ``reassembly_bank``, from ``bank-route-14`` of release 1.4, for flat timing
   (netlist and SPEF) and for reference
   :header-rows: 1
   :widths: 30 52 18

   * - File
     - Content
     - SHA-256 (first 12 digits)
   * - ``reassembly_bank.gds``
     - The partition's layout, the same as the bank cell in ``seaspray_lfe.gds``
     - e38b6533bb36
   * - ``reassembly_bank.lef``
     - Abstract, as read by the top's floorplan
     - 4309383722e9
   * - ``reassembly_bank.ss.lib``
     - Timing model at SS
     - 5e63866df633
   * - ``reassembly_bank.tt.lib``
     - Timing model at TT
     - 3b1d60465c95
   * - ``reassembly_bank.ff.lib``
     - Timing model at FF
     - 0b9ecb01fff7
   * - ``reassembly_bank.v``
     - Routed netlist
     - 2e1126a38fa0
   * - ``reassembly_bank.spef``
     - Extracted parasitics
     - df7c91b6d471
   * - ``reassembly_bank.func.sdc``
     - Constraints of ``func``, with the port budgets of the bank (see Partition budgets)
     - 0538567be490
   * - ``reassembly_bank.shift.sdc``
     - Constraints of ``shift``
     - bcd144871d53

The models leave out path exceptions with ``-through`` or ``-to``, so they can be slightly pessimistic on the
reset and crossing paths that those exceptions cover. Paths through the RAMs rest on their typical view only,
with a 10% derate, at every corner.

Opening the views
~~~~~~~~~~~~~~~~~

We opened both GDS files and both LEF files of the hand-off of d55ed7c with KLayout's Python module (0.30.12),
as the chip team will, and read the pin names and directions of each netlist and SS Liberty beside the LEF.
The banks stand where the floorplan note puts them, both LEF sizes equal the frozen outlines, every signal pin
carries a text label of its name in the GDS, and nothing in either GDS stands past its outline. Up to
``top-route-19`` the top's rows ran to the north and south edges, and the rails of the edge rows, the via
stacks onto them and the M9 strap ends stood 0.040 um past the outline. The rows now stop one row short of
those edges (run record: The top's rows inside its outline), and the routing check fails on any shape past a
level's outline. The TT and FF Liberty and the SPEF were checked here only by their sums and headers, and the
constraints by their headers and, for the bank's ``func``, by the budget of every port.

Some lines of what the checking scripts printed for the top::

    seaspray_lfe bounding box (0.000, 0.000) to (406.026, 392.850), 406.026 x 392.850 um
    bank at (24.000, 218.500) R0 [r0 *1 24,218.5], 186.000 x 173.000 um
    bank at (24.000, 1.350) MX [m0 *1 24,174.35], 186.000 x 173.000 um
    bank at (219.960, 218.500) MY [m90 *1 405.96,218.5], 186.000 x 173.000 um
    bank at (219.960, 1.350) R180 [r180 *1 405.96,174.35], 186.000 x 173.000 um
    macro seaspray_lfe outline (0.000, 0.000) to (406.026, 392.850), 406.026 x 392.850 um, frozen outline 406.026 x 392.850: equal
    seaspray_lfe M9.PIN VDD 75 widths [1.2] heights [392.328, 392.359] x 3.45 .. 404.25 y 0.261 .. 392.62

.. list-table:: What the hand-off views of ``top-route-20`` and ``bank-route-7`` showed when opened
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - Sums
     - All 18 files match ``SHA256SUMS``, and it lists every file of the hand-off
   * - Top cells of the GDS files
     - ``seaspray_lfe`` (259 cells) and ``reassembly_bank`` (201 cells), one top cell in each
   * - Bounding boxes in the GDS
     - Bank (0, 0) to (186.000, 173.000). Top (0, 0) to (406.026, 392.850). Nothing stands past either
       outline
   * - Banks in the top GDS
     - Four instances at (24.000, 218.500) R0, (219.960, 218.500) MY, (24.000, 1.350) MX and
       (219.960, 1.350) R180, each 186.000 x 173.000 um, as in the floorplan note. GDS instances carry no
       names and are matched to ``u_bank_0`` to ``u_bank_3`` by the positions that the routed DEF gives
   * - Bank cell in the top GDS
     - The same 200 child cells as ``reassembly_bank.gds``, and no difference on any of the 49 layers of the
       top file (XOR of the two cells)
   * - RAM cells in the GDS
     - ``fakeram_256x128`` (8 in each bank), ``fakeram7_256x32`` (1 in each bank, 2 in the top) and
       ``fakeregfile_64x64`` (8 in the top) are empty cells
   * - LEF size against the frozen outline
     - Top 406.026 x 392.850 um and bank 186.000 x 173.000 um, both equal
   * - LEF obstructions
     - Both: every layer that the level uses (bank M1 to M6, top M1 to M9) and the threshold-voltage layers,
       over the whole outline and no further
   * - Top LEF signal pins (875)
     - West: 335 on M4, 201 on M6. East: 140 on M4, 109 on M6. North: 46 on M5. South: 44 on M5
   * - Bank LEF signal pins (584)
     - South: 566 on M5. North: 18 on M5
   * - Supply pins
     - Top: 75 M9 straps of each net from y = 0.23 to 392.62 um, the ends of the M1 and M2 rails at the east
       and west edges (194 of VDD and 193 of VSS on each layer), 32 M8 pads of each net at the east edge, and
       26 M8 via pads of VSS at the west edge.
       Bank: 32 M6 straps of each net, 183.816 um long, inside the outline
   * - Pin names
     - Every signal pin of each LEF is a port of its netlist and a pin of its SS Liberty with the same
       direction, and the other way round (top 683 inputs and 192 outputs, bank 255 and 329). The top
       netlist instantiates ``u_bank_0`` to ``u_bank_3``
   * - Text labels in the GDS
     - Each signal pin has one label on the label layer of its pin layer (top 475 on M4, 310 on M6, 90 on M5,
       bank 584 on M5), and ``VDD`` and ``VSS`` are labelled on the supply pin layers
   * - Bank constraints
     - ``reassembly_bank.func.sdc`` gives all 583 ports other than ``clk`` the budgets of the table in
       Partition budgets
   * - Not checked here
     - DRC and LVS of the GDS (left to the sign-offs of d55ed7c), the LEF in a chip router (pin
       access and antenna data), the TT and FF Liberty, the SPEF, and the top's constraints beyond their headers

Placement and pins
------------------

The block was placed and run through the sign-off in orientation R0 only. The lane ports are on the west edge, the core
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
between straps of one net, running from y = 0.23 to 392.62 um, the whole height of the rows. The chip connects to them from above. The
block's static IR drop was analysed with every M9 strap held at the ideal supply, so the chip's grid must reach
every strap, and its own drop to the straps comes on top of the block's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Static IR drop at the top, each rail
     - 0.78% (VDD), 0.90% (VSS), against a 1.5% share
     - Top sign-off of release 1.4 (e7769c2), its ``ir`` check
   * - Static IR drop in a bank, each rail
     - 0.78% (worst rail), against a 1.5% share
     - Bank sign-off of release 1.4 (e7769c2)
   * - Static IR drop from the straps to a bank's cells, each rail
     - 1.55% (VDD), 1.65% (VSS), against 3%
     - ``make check-signoff-targets`` on both sign-off runs of release 1.4
   * - Power in the workload, whole block
     - 252.2 mW in release 1.3; each bank 54.2 mW in release 1.4
     - Top sign-off of release 1.3, and the bank sign-off of release 1.4 (the top's run of release 1.4
       stopped before its power figure was written)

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
the top's sign-off run of release 1.3. The top's run of release 1.4 stopped before it wrote these figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 434 ps
     - 326 ps
     - 264 ps
   * - ``lane0_clk`` to ``lane7_clk``
     - 86 to 209 ps
     - 63 to 157 ps
     - 51 to 129 ps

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

Partition budgets
-----------------

The bank was implemented against budgets on its own ports, which the chip needs only to time a bank on its
own. A budget is the top's share of the flat path through a bank port, counted from the mean clock arrival at
the bank's registers, and it is the bank's input or output delay. The bank keeps the rest of 718.7 ps, which
is the period less the setup uncertainty. The budgets were set by the plan's rule (Bank ports) from the parts
measured in ``flat-18``, and for four groups in release 1.2 from later flat timing, which gives the top and
the bank the same margin in each group, except that no
budget goes below its first budget from the floorplan (``cmd_valid`` and ``cmd_ready`` keep theirs). ``make
handoff`` delivers them in ``reassembly_bank.func.sdc``, where each port's delay is bound to a bank register
by ``-reference_pin``.

For an input the top's part runs from the top's register to the bank's port buffer, and the bank's part from
there to the bank's register, and for an output the other way round. The setup and hold slacks are those of
the whole flat path through the group's pins.

.. list-table:: Bank port budgets and flat timing in ``func`` (ps), each figure the worst over the four banks,
   from ``flat-28``
   :header-rows: 1
   :widths: 40 6 9 9 9 13 14

   * - Bank ports
     - Dir
     - Budget
     - Top part
     - Bank part
     - Setup slack, SS
     - Hold slack, FF
   * - ``wr_valid``
     - in
     - 320
     - 263.1
     - 361.0
     - +97.6
     - +105.8
   * - ``wr_lane*``, ``wr_kind*``, ``wr_crc_ok``, ``wr_data*``
     - in
     - 410
     - 378.4
     - 271.7
     - +119.5
     - +70.5
   * - ``wr_ready``
     - out
     - 430
     - 395.5
     - 255.1
     - +68.1
     - +100.4
   * - ``rd_request``, ``head_credit``
     - in
     - 310
     - 213.1
     - 309.9
     - +195.6
     - +88.5
   * - ``rd_valid``, ``rd_data*``, ``head_valid``, ``head_completion_time*``, ``head_capture_time*``,
       ``head_length*``, ``head_tunnel*``, ``head_type*``, ``head_loss``, ``head_watermark*``
     - out
     - 380
     - 257.2
     - 288.7
     - +198.4
     - +16.4
   * - ``cmd_valid``
     - in
     - 300
     - 322.3
     - 361.5
     - +50.2
     - +104.3
   * - ``cmd_op*``, ``cmd_context*``, ``cmd_argument*``
     - in
     - 400
     - 402.8
     - 260.6
     - +95.7
     - +123.8
   * - ``sts_valid``
     - out
     - 540
     - 441.2
     - 173.3
     - +107.4
     - +31.5
   * - ``sts_data*``
     - out
     - 420
     - 231.9
     - 234.8
     - +307.6
     - +39.2
   * - ``cmd_ready``
     - out
     - 400
     - 179.2
     - 231.8
     - +307.7
     - +57.2
   * - ``ptp_time*``
     - in
     - 330
     - 239.8
     - 247.8
     - +265.2
     - +60.1
   * - ``rst_n``
     - in
     - 320
     - 346.3
     - 344.6
     - +28.8
     - +123.9

The figures come from ``flat-28`` (``make flat-timing``), the flat timing of the two sign-off runs of release
1.4 on the sign-off's own netlists and extraction. Each column takes its worst bank on its own, so one row
can mix banks. Every flat path meets, and every bank part keeps its share, but four of the 48
group-and-bank items miss on the top's side, which is a miss of release 1.4: ``rst_n`` in banks 1 and 3 by
26.3 and 24.3 ps, ``cmd_valid`` in bank 0 by 22.3 ps and the command group in bank 3 by 2.8 ps. The bank's side
of each of those paths keeps 54.7 to 63.0 ps of its own share, so each flat path meets. The top's parts moved
when the top was placed again for this release. The budgets of ``wr_valid``, ``wr_ready``, ``sts_valid`` and
``sts_data`` were set again for release 1.2 by the same rule. The scan ports (``scan_in*``,
``scan_en``, ``test_mode`` and ``scan_out*``) have 40% of the period, 296.3 ps, on either side and form no
group in flat timing. Every minimum input and output delay is 0.

Test
----

The block has 44 scan chains (interface document, Scan chains), each on one clock. Their lengths and
inversions below are as ``make scan-shift`` traced them in the routed netlists of release 1.3 (layouts of
commit c01788e), where a
pattern shifted through every chain came out intact. On the routed netlists of release 1.4 ``make scan-shift``
passed again on every chain, with bank chains of 2,973 and 2,974 flops; the other lengths were not entered
here again.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length in flops
     - Inverting
   * - ``scan_in[0]`` to ``scan_in[31]``, eight a bank
     - ``core_clk``
     - 2,973 or 2,974
     - 12 of the 32, those of 2,973 flops (chains 0, 2 and 5 of each bank)
   * - ``scan_in[32]`` to ``scan_in[35]``
     - ``core_clk``
     - 3,315 or 3,316
     - ``scan_in[32]`` and ``scan_in[34]``, those of 3,315 flops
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

The views rebuild from a clean checkout with ``make layout`` and then ``make handoff``. ``make signoff`` lays
both levels out first, as ``make layout`` does, then runs the sign-off of both levels and the project's own
checks on the result. The README gives the sign-off state of
each level and what is still open.
