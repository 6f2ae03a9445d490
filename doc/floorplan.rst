seaspray-lfe floorplan
======================

``seaspray_lfe`` is a hard block of 406.026 x 392.850 um, with standard-cell rows outside the macros from
one row (0.27 um) inside its north and south edges, and from edge to edge across. It holds four copies of the partition ``reassembly_bank``, 186 x 173 um, whose rows cover
183.816 x 170.640 um from 1.08 um inside its lower-left corner. Both outlines are frozen. Lane data enters on
the west edge and packets leave on the east edge. Every position and pin count here is read from the routed
DEFs and abstracts of ``top-route-20`` and ``bank-route-7``, the layouts signed off at commit d55ed7c.

.. figure:: images/seaspray_lfe_routed.png
   :alt: Routed top level with the lane column, the four banks and the band between them
   :width: 100%

   The routed top of ``top-route-28``, with the banks drawn as abstracts. The positions and slacks below are
   those of ``top-route-20`` and ``flat-24``, the flat timing of its sign-off runs.

Regions
-------

Each lane runs on its own clock until its CDC RAM, and its pins, RAM and write side share a 32.588 um slice of
the lane column, 24 um wide along the west edge. Lanes 0 to 3 lie north of the band and lanes 4 to 7 south of
it. A tunnel-map RAM serves the four lanes of its half and stands in a 44 um slot between their slices, away
from the band's mouth. Every RAM of the column stands 1 um off the west edge and is placed MY with its pins
facing east, which keeps the edge open for lane pins on every layer.

Every fragment and every read passes through the center. The four banks therefore fill the corners with
their port corners turned toward the middle of a horizontal band (y = 174.35 to 218.50 um). A plain channel of
9.96 um separates the west and east banks, and a strip of 1.35 um along each bank's outer edge lets the top
reach the bank's scan pins. The strip holds wires only, since the rows stop 0.27 um short of the die edge and
the bank's keep-out covers the rest, so that no rail or via stack stands past the outline. Over the banks the top routes only vertical M7, and every wire between the lane
column and the east edge runs through the band.

No unit has a placement region. The flow places the top's registers on the banks' command, read request,
credit and reset pins at the centre of the pins that they drive, and the reply register at the centre of the
status pins that it reads, and the rest of the top's logic sits where
its nets pulled it. The crossbar takes words from the decoders and feeds the four write ports, and it landed
in the west half of the band, up to the west banks' write pins. The merger reads the four
banks and drives the output stream, and it spans the channel, with each bank's return register beside that
bank's read pins. The configuration port serves the east pins, the banks' command ports and the map. Its
command registers for all four banks stand in the middle of the band, and so does its reply register, which
the flow holds at the centre of the banks' ``sts_data`` pins with the multiplexer before it. Most of its other
cells stand east of the merger. The tunnel map's logic landed in the lane column and just east of it, between its two RAMs.

.. list-table:: Placement in ``top-route-20``
   :header-rows: 1
   :widths: 30 52 18

   * - Object
     - Position (um), for a unit the 10th to 90th percentile of its cells
     - Orientation
   * - ``u_bank_0``, north-west
     - lower-left corner (24.00, 218.50), port corner south-east
     - R0
   * - ``u_bank_1``, north-east
     - (219.96, 218.50), port corner south-west
     - MY
   * - ``u_bank_2``, south-west
     - (24.00, 1.35), port corner north-east
     - MX
   * - ``u_bank_3``, south-east
     - (219.96, 1.35), port corner north-west
     - R180
   * - Bank port pins on the band
     - x = 151.7 to 208.4 (west banks), 221.5 to 278.3 (east banks)
     -
   * - CDC RAMs of lanes 0 to 7
     - lower-left corners at x = 1.00, y = 362.592, 330.000, 253.392, 220.800, 144.096, 111.504, 34.896, 2.304
     - MY
   * - Tunnel-map RAMs 0 and 1
     - lower-left corners at x = 1.00, y = 284.688 and 66.192
     - MY
   * - ``u_crossbar``
     - x = 112 to 169, y = 185 to 210
     -
   * - ``u_merger``
     - x = 201 to 286, y = 180 to 213
     -
   * - ``u_config``
     - x = 262 to 370, y = 182 to 210
     -
   * - ``u_tunnel_map`` logic
     - x = 11 to 52, y = 126 to 283
     -
   * - Lane decoders
     - from the lane column into the band, median x = 20 to 91
     -
   * - Port registers at the top
     - registers on the banks' command pins x = 209 to 273, y = 184 to 215. Return registers within 21 um of
       their bank's read pins. ``ptp_time`` copies x = 153 to 187 (west banks) and 269 to 281 (east banks)
     -

Pins and layers
---------------

The 536 lane pins stand on the west edge inside their slices (335 on M4, 201 on M6). The 249 pins of the
core clock and reset, the timebase, the configuration port and the output stream stand on the east edge
beside the band (140 on M4, 109 on M6). The 90 scan pins are on M5, 46 on the north edge and 44 on the south
edge. Drawn at R0, the bank has its 566 port pins on M5 along the south edge within 58.3 um of the south-east
corner, read path nearest the corner, and its 18 scan and test pins on M5 along the north edge.

The bank routes signals on M2 to M6 and the top on M2 to M7, clocks on M4 and above. The bank has rails on M1
and M2 and a strap pair every 5.4 um on M5 (vertical, 0.12 um) and M6 (horizontal, 0.288 um), and its 32 M6
straps of each net are its supply pins. The top has rails on M1 and M2, 75 M9 straps of each net (1.2 um,
5.4 um pitch) over the whole die and M8 straps (1.0 um, 10.8 um pitch) over the banks only, with via stacks
from M9 down to the rails, the RAMs' M4 rails and the banks' M6 straps.

Read latency
------------

A read request leaves the merger's request register, which stands beside the bank's ``rd_request`` pin, and
is registered in the bank's reader (``request_q``), about 30 um west and 97 um north of that pin in the bank's
own frame. The reader turns it into a payload RAM address, and the beat returns through the bank's response
register, which lies along the bank's port edge 42 to 87 um short of its read pins, to the merger's return
register. That makes 6 register stages in every bank, against the specification's limit of 7 cycles. Flat
timing gives one slack per hop, which the stages of that hop share. The hops inside a bank have the same
slack in all four copies, and the worst address and RAM paths end at payload RAM 0, the one nearest the port
corner.

.. list-table:: Read path of each bank, in cycles and then in setup slack (ps, ``func`` at SS)
   :header-rows: 1
   :widths: 12 24 9 9 9 9 28

   * - Edges
     - Stages
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
     - Run
   * - 0 to 6
     - Cycles from request register to return register
     - 6
     - 6
     - 6
     - 6
     - Bench ``+test=workload`` in the sign-off runs of d55ed7c, ``FIGURE read_latency_bankN``
   * - 0 to 6
     - Register stages
     - 6
     - 6
     - 6
     - 6
     - ``flat-24``
   * - 0 to 1
     - Request out, bank port
     - +406.7
     - +413.9
     - +370.7
     - +364.6
     - ``flat-24``
   * - 1 to 2
     - Cursor
     - +402.5
     - +402.5
     - +402.5
     - +402.5
     - ``flat-24``
   * - 2 to 3
     - Address
     - +105.8
     - +105.8
     - +105.8
     - +105.8
     - ``flat-24``
   * - 3 to 4
     - RAM, data (with the 8:1 select)
     - +137.4
     - +137.4
     - +137.4
     - +137.4
     - ``flat-24``
   * - 4 to 5
     - Response register
     - +425.1
     - +425.1
     - +425.1
     - +425.1
     - ``flat-24``
   * - 5 to 6
     - Response, return
     - +381.4
     - +399.6
     - +388.6
     - +399.9
     - ``flat-24``
