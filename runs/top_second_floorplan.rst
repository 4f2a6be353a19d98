Top, second floorplan revision: runs v1 to v6
==============================================

The second revision puts ``u_resp`` in its own row at the south, all four
banks R0 above it, the responses out beside ``u_resp`` through fenced port
buffers, and the hub on the west edge above the response exit. Runs v1 and
v2 were built on the partitions' placed abstracts in the main build, and v3
to v6 in an experiment build on the same abstracts, each from the floorplan
to the global route. They are judged at global route, where the overflow
decides whether the detailed router can finish. The abstracts carry no
clock tree, so the top's clock stage hangs the partitions on the mean
register arrival with no insertion delay, and every hold figure that
involves a partition port (the returns into ``u_resp`` among them) is not
meaningful in these runs. The channel figures come from
``flow/channels.tcl`` (make channels-l1_cache), and the congestion from the
router's congestion report summed over 10 um bins.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 26

   * - run
     - change
     - overflow (tracks)
     - worst place
   * - t7
     - first floorplan (reference, routed views)
     - 6,757
     - hub beside ``u_bank2``, channel below ``u_resp``, ec
   * - v1
     - second revision as planned
     - 23,590
     - channel between the bank rows (x 10 to 60 um and 110 to 170 um)
   * - v2
     - returns kept free of repeaters
     - 9,660
     - mouth of the channel between the bank rows, hub and vc beside it
   * - v3
     - mouth kept free of global placement (soft blockage), request and
       store pins kept off the mouth, repeaters for the fill and L2 queue of
       ``u_bank3`` under an M7 band over ``u_bank1``
     - 5,301
     - ec beside ``u_bank1`` (about 10,000 tracks of vertical demand over
       capacity summed over its bins)
   * - v4
     - v3 with the band repeaters kept (placement had replaced them), and
       inputs padded at the port
     - 18,026
     - channel between the bank rows under the band, ec
   * - v5
     - band repeaters dropped, store data queues fenced in the north channel
       west of the L2 region, store pins 30 um lower
     - 186,506
     - north channel and the banks beside it
   * - v6
     - store queue fence dropped, L2 region's spill kept out of ec below
       its top 40 um (soft blockage)
     - 1,065
     - channel between the bank rows under ``u_bank0``, hub beside
       ``u_bank2``

v1: repair buffered the M7 returns
----------------------------------

The global route ended 23,590 tracks over. The channel script found 90
return nets of ``u_bank0`` crossing the channel between the bank rows 20 um
from the hub, and only 67 nets on M7 over ``u_bank2``, where the plan puts
271. One traced return net ran from ``u_bank0`` down M7 to a buffer in vc:
repair had put repeaters on the returns, and a repeater can stand only in a
channel, so the returns went down the hub and vc. The returns are now kept
free of repeaters (``keep_returns``), since the bank drives the wire's
23 fF. In v2 M7 over ``u_bank2`` carried 270 returns.

v2 and v3: the hub's spill
--------------------------

In v2 the overflow was 9,660 tracks, 12,000 of the summed horizontal
demand over capacity in the first 60 um of the channel between the bank
rows. 700 cells stood there, 466 of them lane flops (``SDFHx1``), with
109 ``OA332x1`` of the crossbar: the lane cluster fills the hub to the
placement density (44 to 48% of the 9.8 um strip above the channel) and
spilled sideways into the channel's mouth, where the clock and reset pins
also stand. A soft blockage keeps global placement out of the first 60 um
of that channel, and the request and store pins now end 1 um short of it.
The cut 20 um into the channel went from 111% to 61% of its usable tracks.

v3 and v4: ec beside u_bank1
----------------------------

In v3 ec beside ``u_bank1`` carried 539 nets at its lower cut against 480
usable tracks: the fill bus (257), and the L2 request queues of all four
banks (123) with their inputs, since about 900 flops of the L2 region stood
in ec down to the channel between the bank rows. Repeaters for the fill
beats and L2 queue of ``u_bank3`` and the L2 queue of ``u_bank2``, in a
fenced box under the east of ``u_bank1``, were meant to send those wires
over ``u_bank1`` on M7 (design review, T1). Timing-driven global placement
removed 267 of the 381 repeaters and put its own where it liked; kept
(v4), they made a hot spot of about 7,500 tracks in the channel between
the bank rows, where their wires turn east to ``u_bank3``'s pins in ec,
as design review T8 found. They were dropped.

v5: store data queues in the north channel
------------------------------------------

The store data queues (2,328 cells) were fenced in the north channel west
of the L2 region, where the store data bus arrives (design review, T15).
Their four heads then all crossed the north channel to the L2 output
register, and the route overflowed by 186,506 tracks, over the banks
beside the channel. Dropped.

v6
--

A soft blockage keeps global placement out of ec beside ``u_bank1`` below
the L2 region's top 40 um, so that the region spills west along the north
channel instead. The overflow fell to 1,065 tracks: about 1,300 of summed
horizontal demand over capacity in the channel between the bank rows under
``u_bank0`` and 460 of vertical demand in the hub beside ``u_bank2``. The
cuts at global route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cut
     - nets
     - usable
     - use
   * - north channel over ``u_bank1``, middle
     - 395
     - 442
     - 89%
   * - channel between the bank rows, 20 um from the hub
     - 294
     - 435
     - 68%
   * - hub beside ``u_bank2``, upper quarter
     - 474
     - 480
     - 99%
   * - vc beside ``u_bank0``
     - 447
     - 484
     - 92%
   * - ec beside ``u_bank1``, lower quarter
     - 427
     - 480
     - 89%
   * - response exit
     - 1,137
     - 2,040
     - 56%
   * - M7 over ``u_bank2`` (returns of ``u_bank0``)
     - 296
     - 1,872
     - 16%

Hold
----

In these runs the top took about 6,100 hold cells at the clock stage and
7,400 more at global route (v6). Of the nets that the hold cells join, the
L2 region's registers (store and request queues, 6,626 pins) and the lanes
(5,896) lead. A traced store data path (store register in the hub to a
store queue at the north-east corner) met hold with 18.8 ps at the fast
corner after repair, with the capture clock 42 ps after the launch clock
and 13.9 ps of common path credited: each store data bit loads eight queue
flops, and repair pads each load with a chain of its own. A traced request
input missed by about 55 ps at the fast corner before repair, because the
input delay counts from the early arrival of a reference register while
the capture register is taken late, with no common path to credit. Inputs
were then padded once at the port (v4, v6: 1,683 ports), and the flow now
pads once after any driver whose every path misses, ahead of its fanout
(``pad_drivers``), which run w1 is the first to use.

What was not checked
--------------------

None of these runs went past the global route, and their timing rests on
placed abstracts of the partitions.

Runs w1 to w3: on the routed partitions
---------------------------------------

From w1 on, the top reads the partitions' routed views (builds b30 and r30:
the bank with its returns closed against 23 fF, ``u_resp`` with every
return on its north edge and its clock entering in the middle of that
edge), so the clock stage aims each partition's clock pin at the top's
mean register arrival less the partition's insertion delay (288 ps for the
bank, 293 ps for ``u_resp``, against 334 ps with the clock at its east end).

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - run
     - change
     - clock stage setup / hold (ps)
     - global route overflow
     - router violations
     - final setup / hold (ps)
   * - w1
     - v6 with delay cells after each driver whose every path misses hold
     - -9.8 / +7.2
     - 2,125
     - 882 (stopped)
     - -274.2 / -15.2
   * - w2
     - lane store data in one flop a bit, partition feeds with added
       buffers, chains by clock gate
     - +3.5 / +8.8
     - 2,737
     - not routed
     - not routed
   * - w3
     - delay cells only on nets within 20 um, cells kept 3 um clear of the
       banks' fill, pass and L2 pin spans
     - -8.1 / +8.0
     - 2,148
     - 0
     - -109.4 / -1.2

In w1 the router stopped after six rounds with 882 violations, because the
count fell too slowly; the worst places were at ``u_bank1``'s fill pins in
ec, where it found more nets than tracks over 50 flops of the L2 region.
In w3 the 3 um in front of each bank's fill, pass and L2 pin spans was kept
free of global placement, and the router ended with 0 violations.

In w1 the worst setup path (-274.2 ps) ran from ``l2fill_data[52]``
through a delay cell that drove the input's two far loads (44.8 fF, a
572 ps edge). Delay cells now pad only nets whose pins lie within 20 um. The
clock stage of w2 and w3 hung every partition within 10 ps of its target
(in w1 ``u_bank0`` and ``u_bank2`` were 51 and 56 ps late, since no tree net
came close), and put in 4,309 (w2) and 4,338 (w3) delay and hold cells
against about 6,650 in w1.

The repair of w3's global route put in 7,537 hold cells, because the
global route made the hold at the store register miss by 134 ps: one stage
of the store register's gated tree, whose flops run the length of the hub,
read 148 ps on global routes against 41 ps on placement, its net taking
detours on M4. The top's clock now routes on M5 to M7 (run w4).

Hold at the top, counted at the end of w3's global route: 2,007 delay
cells after drivers and about 9,900 hold cells from repair, against the
goal of 3,000; the top holds 37,019 cells against the goal of 25,000.

Run w4: the clock on M5 to M7, and the reworked grid
----------------------------------------------------

w4 is w3 with the top's clock routed on M5 to M7 and the reworked top grid
(an M7 pair on each partition's middle, runs/top_ir.rst). At the first
global route the worst hold was -43.4 ps (-134.2 ps in w3), and the
router ended with 0 violations. The ECO stage left setup at -2.3 ps and
hold at +6.7 ps on the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - w3
     - w4
   * - global route overflow (tracks)
     - 2,148
     - 2,027
   * - worst hold at the first global route, fast (ps)
     - -134.2
     - -43.4
   * - hold cells from repair at the global route
     - 7,537
     - 4,219
   * - router violations
     - 0
     - 0
   * - cells after the ECO stage
     - 37,037
     - 33,947
   * - setup / hold after the ECO stage (ps)
     - -3.9 / +6.1
     - -2.3 / +6.7
   * - delay cells after drivers / hold cells from repair, in the final
       netlist
     - not counted
     - 1,949 / 6,577

Sign-off of w4
--------------

Sign-off's layout, timing and deck groups ran on w4 (``signoff run
signoff/l1_cache.toml --only layout,timing,decks``). Routing, DRC, LVS,
placement, grid, macros, corners, clocks, constrained, exceptions and sdc
pass: the top routes clean for the first time, its clock-pin slews and port
skew are met, and every response port has a top buffer. What failed:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - check
     - what sign-off read
     - cause and fix
   * - power, ir
     - the netlist did not flatten: a delay cell and its output net had
       one name (``pad_hold_1``)
     - the nets are now named apart
   * - parasitics
     - 1,684 nets without parasitics, the same ``pad_hold`` nets
     - as above
   * - electrical
     - slew 967 ps at ``u_resp/scan_out[0]`` and up to 416 ps at
       ``u_resp``'s return pins from ``u_bank0``, against 210 to 320 ps
     - the partitions now drive these long top wires with edges of at most
       100 ps (their constraints), builds b31 and r31
   * - slack
     - setup -14.0 ps on 4 endpoints (``l2fill_valid`` to the fill head's
       clock gate), hold -3.3 ps on one (``req2_data[6]``)
     - left to the next runs

The project's checks on w4: flat timing -0.4 ps setup and -1.0 ps hold
(t7: -24.4 and -2.3 ps), the clock tree 51.0 ps of skew at the fast corner
against 47.2 ps (t7: 108.7 ps), and ``u_resp`` at 65.8% against 64.0%.

Run w5: the partitions with sharp return edges
----------------------------------------------

w5 rebuilt the partitions with the new output constraints (b31: setup
+17.8 ps, hold +7.9 ps; r31: setup +26.0 ps, hold +10.0 ps, 64.5%) and the
top on them. Its global route ended 559 tracks over, but the router left
3,691 violations after 19 rounds, most of them in ec beside ``u_bank1``'s
fill pins (x 286 to 292 um, y 321 to 330 um), where it found more nets
than tracks over the L2 region's cells, which the soft blockage still
allowed in ec's top 40 um. The blockage now covers ec beside ``u_bank1``
whole (run w6).

Runs w6 and w7: the L2 region and ec
------------------------------------

Two more runs tried to keep the L2 region's cells away from ``u_bank1``'s
fill pins. In w6 global placement kept out of ec beside ``u_bank1`` whole:
the region then packed the north channel at x 200 to 250 um and the global
route ended 13,503 tracks over, so the run was stopped in the router. In
w7 ec's top 40 um took cells at 40% at most: the global route ended 3,563
tracks over and the router left 3,821 violations after 21 rounds, again at
the north-east corner (x 285 to 289 um, y 329 to 334 um), where the fill
pins of the die, the fill register, the fill pins of ``u_bank1`` and the
fill bus to ``u_bank3`` all meet. The flow went back to w4's rule. The
corner stays the top's weakest place: w4 routed clean and w5, with the same
rule and rebuilt partitions, did not.

The bank's chains were also tried one clock net at a time (b32), as in
``u_resp``: its cells fell from 24,326 to 22,538, but its setup after the
ECO stage read -1.0 ps, so the bank keeps the location order.
