Port budgets from flat timing
=============================

In ``flat-12`` (the sign-off runs of 629e79c) the top's part of the worst flat path through a bank port
was over its budget in six of nine groups, while every flat path met. These runs find why, mend the two
largest at their cause, set every budget from measured parts and teach ``make flat-timing`` to judge both
sides of each budget. All layouts below come from the flow (``make top-route``, ``make bank-abstract``) and
were timed with ``make flat-timing FLAT_SOURCE=routed``, that is on the flow's own extraction rather than the
sign-off command's. Figures are at SS in ``func`` unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Setup, hold (ps)
   * - ``top-route-6``
     - Return registers, one bank copy of ``ptp_time``, on ``bank-route-2``
     - +31.2, +10.0
   * - ``top-route-7``
     - A ``ptp_time`` copy for each bank (flat timing ``flat-14``)
     - +25.2, +10.0
   * - ``bank-route-3``
     - The bank against the new budgets
     - +18.8, +10.2
   * - ``top-route-8``
     - ``top-route-7`` on the views of ``bank-route-3`` (flat timing ``flat-15``)
     - +23.2, +10.1
   * - ``top-route-9``
     - A placement region for the port registers at each bank, dropped
     - +22.0, +10.0

The setup and hold figures are the flow's own, after its ECO stage. ``bank-route-3`` and ``top-route-8`` end
with no DRC violation, and the others were not checked for it.

Read return
-----------

Each bank's ``rd_valid`` and ``rd_data`` went straight into the merger's eight return slots. For every bit,
the slot's input was the bank's data ANDed with its ``rd_valid``, ORed over the four banks and muxed with the
record header, so each ``rd_valid`` drove 128 AND gates (through a fanout buffer with 44 to 64 loads) and each
ORed bit drove eight slot muxes (a BUFx2 with 14 loads). The placer put the slots at x = 266 to 322 um
(median 304) and the port corners stand at x = 210 and 220 um, so the ORed bit crossed the band and then ran
about 90 um east on BUFx2 repeaters. In ``top-route-5`` the worst return path of bank 0 was::

     625.1  u_bank_0/rd_valid                          reassembly_bank
     698.9  rebuffer535/Y         BUFx3  (224.1,216.3)  fanout 44
     771.8  _60919_/Y             AO32   (225.2,216.5)
     858.4  remap7041/Y           AO21   (225.4,180.1)
     902.1  rebuffer4258/Y        BUFx2  (256.0,179.8)
     966.7  load_slew19466/Y      BUFx2  (276.8,180.4)  fanout 14
    1027.9  u_merger.g_slot[2].stored[42]$_DFF_P_/D    (316.6,182.0)

About 200 ps of that is in gates that would cost the same with no wire at all, so a placement region for the
slots alone would not have brought it under 200 ps. Each bank now has a return register of 129 flops, loaded
straight from its pins, and the slots load from those registers. The placer put every return register
within about 10 um of its bank's read pins without any guide. The latency still counts 6 from the request
register to the return register, and a return into the slot that drains next goes straight on to the output
register, so a slot is held 7 cycles as before (plan, Merger read). In ``flat-14`` the return hop reads::

    5-6  response             103.2     445.4      28.7  u_bank_3/u_reader.rd_data[92]$_DFF_P_/QN -> hold22813/A
    5-6  return                96.4     445.4      28.7  hold22813/A -> u_merger.g_return[3].data[92]$_DFF_P_/D

against 131.9 and 410.4 ps with 114.5 ps of slack in ``flat-12``. The hold buffer comes from the flow's hold
repair at FF, on what is now a short path.

Other groups
------------

``ptp_time``
  One register fed the eight decoders in the west and all four banks. It stood at x = 320 to 356 um and
  reached the west banks' pins (x = 152 to 158 um) through five BUFx2 repeaters, 443 ps. A single bank copy
  (``top-route-6``) was placed between the two pairs of banks, whose ``ptp_time`` pins lie 120 um apart, and
  still took 446 ps to the far pair. Each bank now has a copy of its own, loaded from the port in the same
  edge, and the group's top part is 194 ps.
``cmd_*``
  ``cmd_op``, ``cmd_context`` and ``cmd_argument`` are one set of registers in the configuration port for all
  four banks, placed at x = 260 to 290 um, 100 to 130 um from the west banks' pins. ``cmd_valid`` is one a
  bank and short, but the bank takes it into its handshake logic (360 ps inside the bank).
``sts_*``
  The bank's status goes through two repeaters and two levels of AO332 select into the configuration port's
  reply register at x = 265 um. ``sts_valid`` goes on through about eight levels of the configuration port's
  logic (to ``quota_sum``).
``rd_request``, ``head_credit``
  Merger registers placed 60 to 90 um from the pins, with an inverter and a buffer. At 150 to 180 ps they are
  now well inside any budget.
``wr_*``, ``wr_ready``
  The crossbar's output registers are pulled west by the eight lanes' beat buffers and stood at x = 88 to
  199 um, up to 140 um from an east bank's write pins. ``wr_ready`` goes into the crossbar's room and load
  logic, the output register's clock gate and the lanes' taken flags at x = 110 um.

A placement region beside each bank's pins for the crossbar's output registers was tried
(``top-route-9``). The scan swap after the floorplan destroys and creates every flop again, so only the clock
gates stayed in their regions, and the flops were placed as before. The region was dropped.

Budgets
-------

Each budget is now the top's part plus half of what the two measured parts leave of 718.7 ps (plan, Bank
ports). The worst part of each side over the four banks and the group's pins comes from ``flat-14``
(``top-route-7`` on ``bank-route-2``). The write, command and status valids had to leave their groups,
because their bank part (``wr_valid``, ``cmd_valid``) or top part (``sts_valid``) together with the worst of
the other side left nothing to share. The bank was then implemented against the new budgets
(``bank-route-3``: setup +18.8 ps, hold +10.2 ps, no DRC), and the top again on its views (``top-route-8``,
setup +23.2 ps, hold +10.1 ps), timed as ``flat-15``.

.. list-table:: Top's part and bank's part, worst over the four banks (ps)
   :header-rows: 1

   * - Group
     - Old budget
     - Top, ``flat-12``
     - Top, ``flat-14``
     - Bank, ``flat-14``
     - New budget
     - Top, ``flat-15``
     - Bank, ``flat-15``
   * - ``wr_valid``
     - 200
     - 183 (with data)
     - 179.7
     - 462.1
     - 220
     - 218.3
     - 436.0
   * - ``wr_lane``, ``wr_kind``, ``wr_crc_ok``, ``wr_data``
     - 200
     - 183 (with valid)
     - 329.8
     - 253.9
     - 400
     - **441.0**
     - 248.7
   * - ``wr_ready``
     - 350
     - 367
     - 386.9
     - 287.8
     - 410
     - **415.8**
     - 264.2
   * - ``rd_request``, ``head_credit``
     - 200
     - 293
     - 182.5
     - 282.2
     - 310
     - 168.7
     - 325.8
   * - ``rd_valid``, ``rd_data``, ``head_*``
     - 200
     - 434
     - 275.9
     - 293.0
     - 350
     - 270.4
     - 299.9
   * - ``cmd_valid``
     - 300
     - 406 (with the rest)
     - 291.8
     - 360.4
     - 330
     - 287.3
     - 341.8
   * - ``cmd_op``, ``cmd_context``, ``cmd_argument``
     - 300
     - 406 (with the valid)
     - 369.8
     - 240.3
     - 420
     - 397.1
     - 244.5
   * - ``sts_valid``
     - 300
     - 423 (with the data)
     - 441.1
     - 210.5
     - 470
     - **472.7**
     - 237.4
   * - ``sts_data``
     - 300
     - 423 (with the valid)
     - 322.2
     - 252.4
     - 390
     - 332.0
     - 274.0
   * - ``cmd_ready``
     - 400
     - 208
     - 226.6
     - 181.4
     - 400
     - 219.5
     - 186.1
   * - ``ptp_time``
     - 300
     - 443
     - 193.8
     - 228.4
     - 340
     - 196.3
     - 202.2
   * - ``rst_n``
     - 300
     - 296
     - 259.7
     - 354.2
     - 310
     - 295.7
     - 358.3

``flat-12`` took the top's part from the worst path of each group and counted the wire out of an output port
to the bank, so its figures differ a little in method from the later ones, which take each side's worst over
all the group's pins and count that wire to the top.

In ``flat-15`` the bank keeps its share in every group and bank, with 11.3 ps the least (``sts_valid`` of
bank 0). The top misses its share in four items of three groups, the write data of banks 1 and 3,
``wr_ready`` of bank 3 and ``sts_valid`` of bank 2 (the worst of each below)::

    port group                      dir  budget  top part  margin verdict bank part  margin verdict  worst pins (top, bank)
    wr_lane* wr_kind* wr_crc_o ...   in   400.0     441.0   -41.0 FAIL        248.7    70.0 pass     wr_data[87], wr_data[94]
    wr_ready                        out   410.0     415.8    -5.8 FAIL        242.3    66.4 pass     wr_ready, wr_ready
    sts_valid                       out   470.0     472.7    -2.7 FAIL        231.6    17.1 pass     sts_valid, sts_valid

``bank-route-3`` was implemented with 380 ps on ``cmd_ready``, which the rule gives. The bank's sign-off holds
every output delay to at least its first budget, so the constraints keep 400 ps there, which leaves the bank
318.7 ps against the 186.1 ps it takes. A flat session on the layouts of ``flat-15`` with the final
constraints judged the same four items as failing and nothing else.

These are the groups whose top end floats. The top's part of the write data was 330 ps in ``top-route-7``
and 441 ps in ``top-route-8``, on the same RTL, as the crossbar's output registers moved. Every flat path
still meets, so ``make flat-timing`` fails only on the budget items.

.. list-table:: Whole design in flat timing (ps)
   :header-rows: 1

   * - Run
     - ``func`` SS setup
     - ``func`` FF hold
     - Worst bank port path, SS
     - Read latency
   * - ``flat-12``
     - +35.3
     - +9.2
     - +70.6
     - 6, 6, 6, 6
   * - ``flat-14``
     - +28.6
     - +8.7
     - +67.1
     - 6, 6, 6, 6
   * - ``flat-15``
     - +14.3
     - +4.6
     - +14.3
     - 6, 6, 6, 6

The worst setup path in ``flat-15`` runs from bank 2's ``sts_valid`` register into the configuration port's
``reply_value[22]``, and the least hold on a bank port path at FF is +22.1 ps. ``shift`` passes at SS and FF.
Routing the top again from the final files, after the region trial, gave ``flat-15`` to the tenth of a
picosecond.

Judging the budgets
-------------------

``scripts/flat_timing.tcl`` now reads every ``-max`` input and output delay of the bank's func constraints,
with the ports that it names, by running that file with the delay commands recorded and every other command
ignored, so no budget is typed twice. For each bank and group it prints the top's part and the bank's part
with their margins, and judges each as an item (``bank_N/budget/PORT/top`` and ``.../bank``) that fails the
session when negative, like any other item. ``make flat-timing-case`` passes all nine cases, among them the
new one, which cuts the ``rd_request`` budget to 20 ps and raises the read data budget to 700 ps::

    pass  tight_budgets: 12 budget shares fail, the top's on rd_request and the bank's on rd_valid

There the top's share of ``rd_request`` fails in every bank (-137.0 ps in bank 0) and so does the bank's
share of the read data (-281.2 ps), besides the four items that fail in ``flat-15`` anyway.

Simulation and equivalence
--------------------------

All five bench runs print ``BENCH PASS`` on the final RTL, and together took 31.1 s of CPU. The workload
keeps ``ingress_gbps`` at 128.0, reports ``read_latency_bank0`` to 3 as 6, and gives 0.640 for
``out_beats_per_cycle`` (0.653 in the last logged run before the change). ``make four-state`` passes, and
``make equivalence-top`` proves the routed netlist of ``top-route-8`` equal to the RTL. The floorplan and
scan targets and the routing checks (``make check-targets-bank check-targets-top check-route-bank
check-route-top``) pass on ``bank-route-3`` and ``top-route-8``, with the final constraints.

``make sim`` itself reports every run as failed, because it compares the log's last line with ``BENCH PASS``
and the simulator prints its run report after that line. The logs of earlier runs end the same way.

Not run
-------

The sign-off command was not run on these layouts, and neither were the gate-level bench runs, the bank's
equivalence, the scan shift simulation or the early sign-off checks. Both levels were taken only as far as flat timing
needs (``make bank-abstract`` and ``make top-route``), without GDS. Hold at FF was judged over all port paths
of each bank (+22.1 ps at least in ``flat-15``), not group by group. The budgets rest on one placement of the
top, and the three groups that miss need their top ends fixed before the budgets can hold from run to run. A
region for the crossbar's output registers needs the scan swap to keep region membership, and ``sts_valid``
and ``wr_ready`` go through logic of the configuration port and the crossbar.

Fixed places for the top's port registers
-----------------------------------------

In ``flat-16`` (the sign-off runs of 5b75a13) the top missed its share in four items: ``rd_request`` and
``head_credit`` (up to 333.3 ps of 310) and the command data (438.1 ps of 420). Their top ends are single
registers: one ``rd_request`` and one ``head_credit`` flop a bank in the merger, and one set of command
registers in the configuration port for all four banks, which stood at x = 260 to 290 um, 100 to 130 um from
the west banks' pins. None had a placement region, and the command part went from 370 to 450 ps between
placements of the same netlist.

``flow/port_registers.tcl`` now runs in the placement stage of the top, right after the incremental global
placement. It follows each bank input pin of ``rd_request``, ``head_credit``, ``cmd_op``, ``cmd_context``,
``cmd_argument`` and ``rst_n`` back through at most three buffers or inverters to its register, and puts the
register and those cells at the centre of the pins that they reach. Repair and detailed placement then work
on these places. A net that drives bank pins and also the top's own logic first gets a ``BUFx6f`` of its own
for the bank pins (61 nets in ``top-route-15``). The script fails when it finds no register at all.

.. code-block:: text

    port registers: 61 nets with bank pins and other loads split
    port registers: 248 cells, 49 of them registers, moved 37256 um in all

The command registers now stand at about (214, 196) um, the middle of the band, and in ``flat-17`` (the
fixed places alone, ``top-route-12`` on ``bank-route-5``) the two groups came down to 210.6 and 376.8 ps.
That run missed on ``sts_valid`` instead (478.0 ps of 470, bank 2), whose top end is the configuration
port's reply logic.

Budgets again
-------------

The plan's rule (Bank ports) was applied again, first to ``sts_valid`` alone from ``flat-17``
(``bank-route-6``, 500 ps) and then to every group from ``flat-18``. Each change of the bank's constraints
gives a new bank layout and, through its views, a new top. The runs:

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Flat run
     - Layouts
     - ``func`` SS setup (ps)
     - Budget items that fail (top or bank side)
   * - ``flat-17``
     - ``top-route-12`` on ``bank-route-5``
     - +16.7
     - ``sts_valid`` top 478.0 of 470
   * - ``flat-18``
     - ``top-route-13`` on ``bank-route-6`` (``sts_valid`` 500)
     - +38.1
     - ``wr_ready`` top 433.7 of 410 (banks 1 and 3), read group top 355.7 of 350 (bank 2)
   * - ``flat-19``
     - ``top-route-14`` on ``bank-route-7`` (every group from ``flat-18``)
     - +2.8
     - ``rst_n`` top 320.9 of 320 (bank 0)
   * - ``flat-20``
     - ``top-route-15`` on ``bank-route-8`` (worst top part of four runs), split buffers
     - -11.6 (inside bank 2)
     - ``wr_ready`` bank 1.0 over, ``sts_valid`` bank 1.9 over
   * - ``flat-21``
     - ``top-route-16`` on ``bank-route-7``, split buffers
     - +9.9
     - none

``bank-route-8`` tried the rule on the worst top part of ``flat-16`` to ``flat-19`` instead of one run. It
moved nine budgets by 10 to 30 ps, and the bank's own setup slack after routing fell from +14.8 ps to +0.4 ps
on internal paths (``u_completions.send_pointer`` to ``head_watermark``, ``u_retire.index`` to
``u_control.counter``), which are 11.6 ps short in flat timing. It was dropped, and the bank went back to
the budgets from ``flat-18``. Built again, its final DEF and views have the same SHA-256 as ``bank-route-7``,
so the bank flow repeats exactly with the same thread count.

In ``flat-21`` every item passes. The least margins are 8.9 ps on the bank's side of ``sts_valid`` and
14.4 ps on the top's side of ``rst_n``. The split buffer did not shorten ``rst_n`` much, because repair
rebuilt its branch inside the top's reset tree (305.6 ps, six buffers after the synchronizer).

The top's flow ended ``top-route-16`` at 0.0 ps of setup in its own timing, on ``cfg_valid`` into
``u_config.state[0]``, where the ECO round after the scan-mode hold repair was undone for too little gain.
Repair with every gain counted and with levelling (``top-route-17``, ``top-route-18``) changed nothing and
was taken out again. The sign-off command's slack check on these layouts gives:

.. code-block:: text

    top:  setup/func/SS 0.002547 ns (at least 0), cfg_valid to u_config.state[0]$_SDFF_PP0_/D
          hold/func/FF 0.00965 ns (at least 0), lane5_data[48] to g_lane[5].u_ingress.input_data[48]$_DFF_P_/D
    bank: setup/func/SS 0.020185 ns (at least 0), rst_n to u_contexts.g_context[6].u_bitmap_gate.u_icg/ENA
          hold/func/FF 0.008557 ns (at least 0), u_payload.g_entry[0].entry_data_r[29]$_DFF_P_/QN to ...

The configuration port's state register takes its clock 61 ps before the reference register of the input
delays, and ``cfg_valid`` passes five gates and a hold buffer, which leaves the top 2.5 ps. This is the
thinnest figure of the block and is listed in the README.

Not run here: the whole sign-off (run later on the same layouts), and hold at FF group by group.

Port buffers and the signed-off top
-----------------------------------

The top's whole sign-off run on ``top-route-16`` failed one item of its electrical check::

    FAIL  electrical   12 of 13 items passed, 535 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_last

``buffer_ports`` had given ``cfg_last`` its buffer, and the setup repair of the placement stage took it out
again, because ``cfg_last`` feeds the configuration port's state logic on the top's tightest path. The
placement stage now marks the net between every port and its buffer dont_touch right after
``buffer_ports``, at the top only, so every later repair works behind the buffer. The run was stopped, and
the top was built again as ``top-route-19``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-16``
     - ``top-route-19``
   * - Flow's own setup after the ECO stage (ps)
     - +0.0 (``cfg_valid`` to ``u_config.state[0]``)
     - +21.7
   * - Sign-off slack check, setup at SS (ps)
     - +2.5
     - +19.7
   * - Sign-off slack check, hold at FF (ps)
     - +9.7
     - +11.9
   * - Sign-off electrical check
     - fails on ``cfg_last``
     - passes
   * - Flat timing (``flat-21``, ``flat-22``), ``func`` SS setup and FF hold (ps)
     - +9.9, +9.2
     - +9.9, +9.2
   * - Least budget margin (ps)
     - 8.9
     - 4.8 (the bank's side of ``sts_valid``)

With the buffer back on ``cfg_last``, the path to ``u_config.state[0]`` no longer sets the top's worst slack.
Two more things then failed in the project's own checks and were mended without changing the layout. The
equivalence check's copy of the netlist takes the scan outputs away, which the dont_touch nets refused, so
it now clears the flag first. The target check found 66 supply pins open in the placed database, those of
the buffers that ``flow/port_registers.tcl`` makes, which were connected only at routing; the script now
connects them where it makes them, and the routed DEF came out with the same SHA-256. A bad case of the
target check rewires ``scan_en`` and now clears the flag too.

``flat-23`` is ``make flat-timing`` on the netlists and parasitics of the two whole sign-off runs (bank at
c0ba021, top at 16687a1). Every item passes: ``func`` +19.4 ps at SS, hold +8.5 ps at FF, read latency 6 in
every bank, and every group's two shares, the least 10.3 ps on the bank's side of ``sts_valid``. The
integration notes give the budgets beside the parts.
