Flat timing of the routed levels
================================

``make flat-timing`` links the routed netlists of both levels as the sign-off runs of commit ef85736 wrote
them, with the bank in all four places, and reads each level's extracted parasitics (the bank's under the
path of each instance). Each mode is timed at SS and FF in a session of its own, with the top's
constraints and propagated clocks. A session takes about a minute on four threads.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Read latency, banks 0 to 3
   * - ``func`` SS
     - -145.8
     - +28.5
     - 6, 6, 6, 6
   * - ``func`` FF
     - +223.0
     - -11.5
     - 6, 6, 6, 6
   * - ``shift`` SS
     - +9113.5
     - +28.5
     - 6, 6, 6, 6
   * - ``shift`` FF
     - +9482.3
     - -11.5
     - 6, 6, 6, 6

The worst setup path at SS runs from each bank's ``sts_valid`` register through its port to the
configuration port's ``cfg_ready_q``::

    setup  registers      -145.8  FAIL      u_bank_2/u_control.sts_valid$_SDFF_PP0_/QN -> u_config.cfg_ready_q$_DFF_P_/D

Banks 0, 1 and 3 miss on the same path by 123.5, 91.7 and 81.0 ps. On the read path only the last hop
misses, in bank 0, where the wire from the bank's ``rd_valid`` register to the merger's slots takes 435 ps::

    5-6  response             153.9     -21.9     307.9  u_bank_0/u_reader.rd_valid$_SDFF_PP0_/QN -> fanout7105/A
    5-6  return               435.0     -21.9     307.9  fanout7105/A -> u_merger.g_slot[0].stored[52]$_DFF_P_/D

The hold miss at FF is on the crossbar's ``main_beat`` into ``u_bank_0``'s ``port_data``.

The top's own sign-off passes setup and hold at every corner, because it times each bank by the bank's SS
view. That view's clock tree path is 186 to 223 ps, while the bank's own sign-off reads a clock latency of
272 ps, so the top's tree was balanced against a bank clock that the view shows up to about 85 ps earlier than the
bank's registers see it. The
view is the first suspect, with the bank's port budgets (the plan's Bank ports section) second. Neither has
been changed yet, and the misses stand in ``signoff/pending``.

The read latency, counted in register stages from the merger's request register to its return register,
is 6 cycles in every bank, as in simulation and the plan. Paths at the top's own ports are printed but not
judged here, because in a flat session the port budgets count from a mean clock arrival that takes in the
banks' registers.

After the view fix (``flat-8``)
-------------------------------

The bank's views were written from bare cells (runs record: Bank views, reset crossings and the shift ECO).
With views written on extracted wires, the top was routed again (``top-route-3``) and signed off at commit
de0d5b1. ``make flat-timing`` on that sign-off run, with the bank's sign-off run of ef85736 (whose DEF and
netlist are unchanged), passes every session:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Read latency (cycles)
   * - ``func`` SS
     - +40.1
     - +22.2
     - 6, 6, 6, 6
   * - ``func`` FF
     - +226.7
     - +9.5
     - 6, 6, 6, 6
   * - ``shift`` SS
     - +9299.4
     - +22.2
     - 6, 6, 6, 6
   * - ``shift`` FF
     - +9486.0
     - +9.5
     - 6, 6, 6, 6

The worst setup path is now inside bank 2, and the read path's last hop, which missed by 21.9 ps, has
110 ps or more in every bank::

    setup  registers        40.1  pass      u_bank_2/u_retire.until_w[6]$_DFFE_PP_/QN -> u_bank_2/u_links.u_link_ram.u_macro/wd_in[14]
    5-6  return               426.8     110.2     144.8  fanout6934/A -> u_merger.g_slot[5].stored[97]$_DFF_P_/D

The worst hold at FF is inside bank 0, on a payload RAM's write data, at +9.5 ps. The bank's own sign-off reads
+10.2 ps as its worst hold, so the flat session takes under 1 ps from the block.

Port budgets on the routed design
---------------------------------

Each session at SS in ``func`` now also shows, for every bank and port group, the top's part of the worst
flat path through the group's pins, counted from the mean clock arrival of the bank's registers as the bank's
constraints count its budgets. It is shown and not judged. The figures below are from ``make flat-timing`` on
the top's sign-off run of ce262ea and the bank's of fd9ab3c (script of commit 02e59f2). A session of its own
on the flow's routed exports of the same layout (``FLAT_SOURCE=routed``), whose parasitics come from the
flow's extraction, gave top parts within 30 ps of these and a worst port path of +63.1 ps. The worst of the
four banks:

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget (ps)
     - Top part placed (ps)
     - Top part routed (ps)
     - Worst flat slack routed (ps)
   * - ``wr_*`` but ``wr_ready``
     - 200
     - 293
     - 239
     - +73.1
   * - ``rd_request``, ``head_credit``
     - 200
     - 258
     - 317
     - +112.1
   * - ``cmd_*`` but ``cmd_ready``
     - 300
     - 205
     - 370
     - +152.0
   * - ``ptp_time``
     - 300
     - 371
     - 440
     - +84.1
   * - ``rst_n``
     - 300
     - 315
     - 290
     - +69.1
   * - ``rd_valid``, ``rd_data``, ``head_*``
     - 200
     - 480
     - 449
     - +110.2
   * - ``wr_ready``
     - 350
     - 371
     - 332
     - +149.5
   * - ``sts_*``
     - 300
     - 427
     - 330
     - +112.5
   * - ``cmd_ready``
     - 400
     - 87
     - 143
     - +431.9

The top's part is over its budget in six groups, and every flat path through the ports meets. The placed
figures are from ``top-place-2`` on estimated wires and ideal clocks, so the two columns differ in method as
well as in layout. The rest of the four sessions gave the same figures as before: ``func`` setup +40.1 ps at
SS and hold +9.5 ps at FF, ``shift`` met, and a read latency of 6 cycles in every bank.

A first version of this section searched one path through each pin. In bank 1 the path object's points
stopped answering the property query after several hundred searches, although the same path read in a session
of its own gave all its points, so the section now takes one path a group.

After the register-file change (``flat-12``)
---------------------------------------------

``make flat-timing`` on the whole sign-off runs of commit 629e79c (``bank-route-2`` and ``top-route-5``)
passes in every session::

    mode   corner   setup ps    hold ps  read latency   result
    func   FF          224.9        9.2  6 6 6 6        PASS 0 negative items allowed
    func   SS           35.3       21.9  6 6 6 6        PASS 0 negative items allowed
    shift  FF         9484.2        9.2  6 6 6 6        PASS 0 negative items allowed
    shift  SS         9296.2       21.9  6 6 6 6        PASS 0 negative items allowed

The worst setup path at SS runs from the core reset synchronizer into the configuration port's
``cmd_valid``, and the worst bank-port path has +70.6 ps (bank 2). The top's part of each port group, the
largest over the four banks, is over its budget in six groups, as before, though not the same six: the
``wr_*`` inputs are now within theirs and ``wr_ready`` is over.

.. list-table:: Port groups in ``flat-12``, func at SS, worst over the four banks
   :header-rows: 1

   * - Group
     - Budget (ps)
     - Top's part (ps)
     - Worst flat slack (ps)
   * - ``wr_*`` but ``wr_ready``
     - 200
     - 183
     - +95.0
   * - ``rd_request``, ``head_credit``
     - 200
     - 293
     - +152.5
   * - ``cmd_*`` but ``cmd_ready``
     - 300
     - 406
     - +70.6
   * - ``ptp_time``
     - 300
     - 443
     - +109.1
   * - ``rst_n``
     - 300
     - 296
     - +77.8
   * - ``rd_valid``, ``rd_data``, ``head_*``
     - 200
     - 434
     - +114.5
   * - ``wr_ready``
     - 350
     - 367
     - +110.0
   * - ``sts_*``
     - 300
     - 423
     - +89.5
   * - ``cmd_ready``
     - 400
     - 208
     - +352.8

Measured budgets (``flat-16``)
------------------------------

``make flat-timing`` on the whole sign-off runs of commit 5b75a13 (``bank-route-5`` and ``top-route-11``), with
the bank's twelve budget groups judged on each side (run record Port budgets):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Read latency (cycles)
   * - ``func`` SS
     - +26.3
     - +28.1
     - 6, 6, 6, 6
   * - ``func`` FF
     - +221.8
     - +8.1
     - 6, 6, 6, 6
   * - ``shift`` SS
     - +9285.6
     - +28.1
     - 6, 6, 6, 6
   * - ``shift`` FF
     - +9481.1
     - +8.1
     - 6, 6, 6, 6

Every path meets, but the ``func`` SS session fails on four budget items. The top's part exceeds its share
for ``rd_request`` and ``head_credit`` (333.3 and 320.7 ps against 310) and for the command data (438.1 and
432.6 ps against 420), in two banks each. The bank keeps its share in all 48 items. With the return register
beside each bank's read pins, the read path's last hop now ends there, and the response takes 270.9 ps::

    5-6  response             270.9     399.0      41.3  u_bank_1/u_reader.rd_data[69]$_DFF_P_/QN -> u_merger.g_return[1].data[69]$_DFF_P_/D
    cmd_op* cmd_context* cmd_a ...   in   420.0     438.1   -18.1 FAIL        259.6    39.1 pass     cmd_context[3], cmd_argument[10]

The misses stand in ``signoff/pending``.
