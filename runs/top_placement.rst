Top placement
=============

These runs take ``seaspray_lfe`` from its synthesized netlist through floorplan, power grid, scan swap and
placement, with the four banks as the placed abstract of ``bank-place-5``. They ran as ``make top-floorplan
top-pdn top-scan top-place top-picture``, and ``make check-targets-top`` holds the result to the floorplan
and scan targets. Times are at the slow corner in ``func`` with 5% OCV and the uncertainty of the
constraints, on ideal clocks and estimated wires.

Floorplan
---------

The die follows from the bank abstract (186 x 173 um). Across, that is 24 um of lane column, two banks and
a 10 um channel. Up, it is two banks, the 44 um band and a strip of 1.35 um between each bank's outer edge
and the die edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 406.026 x 392.850 um (rows and sites rounded up)
   * - Band
     - y = 174.35 to 218.50 um
   * - Channel between the banks
     - 9.96 um, after the mirrored banks snapped onto the M5 tracks
   * - Lane slice
     - 32.59 um, four a half, with a 44 um map RAM slot between lanes 1 and 2 and between lanes 5 and 6
   * - Free area, cells with their scan flops
     - 24,509 um2 and 8,502 um2 at the floorplan (34.7%)

The strip is new. Each bank has its scan pins, ``scan_en`` and ``test_mode`` on its outer edge, and with
the bank flush with the die edge no top wire could reach them. The strip holds one halo and one free row
for the port buffers, and the bank chains' ports stand right over the bank's own pins. It makes the die
2.85 um taller than 2 x 173 + 44 = 390 um.

The first floorplan stopped in pin placement, with every CDC RAM flush with the west edge::

    [WARNING PPL-0110] Constraint has 67 pins, but only 59 available slots.
    [ERROR PPL-0111] 8 constraint(s) does not have available slots for the pins.

The pin placer closes the edge on every layer where a macro touches it, so each lane had only the 2.6 um of
its slice beside the RAM. We moved every CDC and map RAM one keep-out (1 um) off the edge, and the lane pins
now take their whole slice on M4 and M6.

.. list-table::
   :header-rows: 1

   * - RAMs at the west edge
     - Pin slots
     - Result
   * - Flush (x = 0)
     - 58 to 65 in each lane slice, for 67 pins
     - Pin placement stopped
   * - One keep-out off (x = 1 um)
     - 16,346 on the whole die
     - All 875 ports placed

Power grid and scan
-------------------

The top grid has 1.2 um M9 straps at 5.4 um for each net over the whole die, via stacks from M9 to the M2
rails, the RAMs' M4 rails and the banks' M6 straps, and 1.0 um M8 straps over the banks between the banks'
M6 pairs. ``check_power_grid`` found both nets in one piece. The grid dropped 296 stacks at the RAMs' east
edges, where an M9 strap overhangs the end of the RAM's M4 rail (``PDN-0195``), and every CDC RAM still
takes 18 or more stacks a net.

The scan swap turned 13,218 flops into scan flops and kept 178 off the chains: 128 synchronizer first stages
and the 50 flops of the 25 reset synchronizers. The stitch gave four core chains of 3,122 or 3,123 flops and
one chain of 91 flops in each lane domain. The stitch now runs a chain with its ports on the south edge from
the south, and the bank, whose chain ports are on its north edge, came out of a new placement with the same
database byte for byte.

Placement
---------

``top-place-1`` placed the netlist of ``top-synth-2`` in a scratch build. ``top-place-2`` is the same flow on
the later RTL of the configuration port, which synthesis took to 47,437 cells, and is the database in
``build/seaspray_lfe``.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst setup slack (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
     - Cell area (um2)
     - SLVT
   * - ``top-place-1``
     - 0
     - +40.4
     - 0
     - +3.2
     - 0.098
     - 50,693
     - 9,080
     - 13.0%
   * - ``top-place-2``
     - 0
     - +14.6
     - 0
     - +2.6
     - 0.099
     - 53,041
     - 9,220
     - 12.5%

In ``top-place-2`` the design repair added 1,262 buffers for fanout, slew and long wires, and timing repair
then met the 371 failing endpoints with 209 more buffers and 128 resized cells. The worst paths left are the configuration inputs, the core reset into the banks and the
merger's head compare (from ``reports/place_paths.txt``)::

    slack_ps depth startpoint endpoint
    14.6 7 cfg_valid u_config.cfg_ready_q$_DFF_P_/D
    17.0 8 u_core_reset_sync.stage[1]$_DFF_P_/QN u_bank_2/rst_n
    25.7 18 u_merger.g_head[0].read_pointer[0]$_DFFE_PP_/QN u_merger.candidate[0]$_DFF_P_/D
    28.7 11 g_lane[2].u_decoder.in_word[25]$_DFF_P_/QN g_lane[2].u_decoder.state[1]$_SDFFE_PP0P_/D

The paths through the bank ports run from a top register to the bank's port register, or back, through the
abstract's own arcs. Every group has room, the merger's read return included.

.. list-table::
   :header-rows: 1

   * - Bank pins
     - Worst slack (ps)
   * - ``rd_data`` to the merger's return buffer
     - +239.5
   * - ``rd_valid``
     - +118.4
   * - ``head_valid``, ``head_length``, ``head_capture_time``, ``head_watermark``
     - +303.5 or more
   * - ``wr_ready`` to the crossbar
     - +108.9
   * - ``sts_*`` to the configuration port
     - +63.2
   * - ``rd_request``, ``head_credit``, ``wr_*`` and ``cmd_*`` into the bank
     - +177.3 or more
   * - ``rst_n`` from the core reset synchronizer
     - +17.0

The placer put the logic where its nets pulled it. The merger's flops center at x = 311 um and the
configuration port's at x = 228 um, so the plan's grouping of the configuration port and the output register
at the east end of the band is not there, nor are the map's valid bits beside the map RAMs (they center at
x = 136 um in the band). The decoders moved out of their slices towards the band's west end. Timing met
without a region for any of them, so we set none.

A trial global route of ``top-place-2`` on M2 to M7 with a 25% layer adjustment, outside the flow, ended with
1,159 tracks over the adjusted capacity on 1,065 gcell edges, all within the full capacity, most of them on M6
(845) and M4 (259). The tightest spot is the band's south edge at the south-east bank's port corner, (247.4,
173.3) um.

Checks
------

``make check-targets-top`` passes all 15 checks on ``top-place-2``, and ``make check-targets-bank`` all 12 on
the bank::

    pass  utilization   37.1% (9220 um2 of cells in 24836 um2 free), not a partition
    pass  band          no macro in 174.3 < y < 218.5, map RAMs between lanes 1 and 2, lanes 5 and 6
    pass  channels      between the banks 9.960 and 9.960 um, at most 10.0
    pass  scan          44 chains, 13396 flops, 178 synchronizer flops off the chains, longest chain 3123
    pass  constrained   every endpoint timed, 25 by a set_max_delay alone

The 25 endpoints that the timer calls unconstrained are the first stages of the reset synchronizers. Each is
bounded by the reset ports' ``set_max_delay`` and has no hold check, as the constraints intend, so the check
counts them as timed. ``make check-targets-cases`` shows each check failing on its own bad case, and both
levels passing as placed.

The early sign-off run on ``place.def`` of ``top-place-2`` passed, with the bank's placed views::

    PASS  placement    2 of 2 items passed, 12 s
    PASS  constrained  19 of 19 items passed, 198 s
    PASS  exceptions   3 of 3 items passed, 198 s
    PASS  sdc          28 of 28 items passed, 199 s

Not checked
-----------

These are placed figures on ideal clocks. The clock tree, hold repair, detailed routing and extraction have
not been run at the top, and no DRC has been run on this version of the grid. The bank's side of every port
path rests on its placed abstract and the RAM figures on their typical view, so all of them are estimates.
