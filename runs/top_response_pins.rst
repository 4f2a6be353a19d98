Top routability: fast views, response pins, crosstalk repair, runs u1 to u7
===========================================================================

These runs take ``l1_cache`` from the floorplan to the global route on the
routed partitions of run t4 (``u_resp`` rebuilt where its pins changed),
and are judged at global route, where the overflow decides whether the
detailed router can finish. Timing rests on global-route parasitics, so
every figure is an estimate. Congestion was read from the router's
congestion report, summed by region and by direction, and the nets in the
worst gcells were traced to the cells that they join.

Starting point
--------------

In run t4 (and t3) the global route ended 13,465 tracks over. By region,
about 12,200 tracks of the overflow summed over the report lay in the hub
and the channel beside ``u_resp``'s south-west corner, 4,000 beside its
north-west corner, 5,200 in the north-east corner and 2,500 in ec. At the
clock stage the top held 6,253 hold cells (lanes 1,985, L2 request 931,
fill 866), and the repair of the global route added 11,210 buffers
("nets into or over blocks that need sharper edges", 9,083 of them) and
5,698 hold cells, so that the top grew from 29,616 cells at the clock stage
to 46,488.

u1: the partitions' fast views at the fast corner
-------------------------------------------------

The top's flow read only the partitions' slow views, and its fast scene
took them too, so the flow judged hold at partition ports with the slow
insertion and clock-to-output, which sign-off does not (it loads the fast
view at the fast corner). With the fast views the clock stage's fast hold
went from -26.7 to -9.0 ps. The overflow at global route stayed at
13,012 tracks. Kept (commit 3b9b89b).

u2: the corner responses stacked beside the channels
----------------------------------------------------

The 307 responses of each corner of ``u_resp`` had top pins stacked 20 um
down (and up) the west edge on M4 and M6, so half of them ran on past the
channel beside ``u_resp`` and down the hub, where the vertical overflow
lay (about 250 tracks a 3 x 4 um bin at y 116 to 144 um). Stacked on M2, M4
and M6 at 0.043 um, the pins stay within about 13 um of the corner. The
hub's vertical overflow there fell to about half, but the horizontal
overflow in the channel beside ``u_resp`` remained: 12,022 tracks. Kept,
with u4.

u3: a corridor kept free of cells
---------------------------------

Soft placement blockages over the west 24 um of both channels beside
``u_resp`` and over the hub beside the stacks sent the hub's logic further
east along those channels, and their horizontal overflow spread with it:
22,164 tracks. Dropped.

What fills the channels beside u_resp
-------------------------------------

In u3 a column of the channel below ``u_resp`` at x = 20.5 um had about 340
horizontal tracks and 479 nets across it: the 307 corner responses and the
hub's own nets (lane logic, input buffers and their repair buffers) that
the placer spreads into the channel. The corner responses alone take 90%
of the channel, as the plan's west 20 um of each corner asks (Floorplan).

u4: most responses on u_resp's west edge
----------------------------------------

``u_resp``'s west edge (38.3 um) now takes a pin on any M4 or M6 track
(those wires cross the hub straight, each on its own track, to a top pin
at the same height and layer), and the corners only 4 um: 928 response
pins on the west edge and 64 on each corner, against 442 and 307. The
partition routed with no violation, the ECO stage ended at setup +7.9 ps
and hold +9.7 ps at 65.0% utilization, and a whole sign-off run passed
every check but three (setup +14.4 ps, hold +7.0 ps): DRC and LVS could
not run, since this run wrote no GDS, and the record check failed on the
changed power (18.81 against 18.39 mW) and wire length. The top's global
route: 5,530 tracks over, against 12,022. Three passes of the detailed
router left 64,071 violations. Kept (commit 8d9b854). Run r13 built
``u_resp`` again from that commit to GDS and views, and its whole sign-off
run gave SIGNOFF PASS (26 passed; setup +14.4 ps, hold +7.0 ps), recorded in
``runs/signoff.csv`` with ``--record`` (excerpt
``runs/signoff/l1_resp_r13.txt``).

u5: no cells in the channels beside u_resp
------------------------------------------

Soft blockages over both channels along their whole length pushed the hub
logic into the hub and the north and south channels: the clock stage
missed setup by 175.9 ps, and the first global route overflowed by 244,222
tracks (23,287 at the end). The hub logic needs the room in these channels.
Dropped.

u6: no repairs against crosstalk
--------------------------------

The layout tool's repairs also buffer nets against their neighbours'
switching, which no limit of the specification or of sign-off asks for. In
u4 that put 8,783 buffers into 8,340 nets at global route; turned off for
the top (commit 8d9b854, and the settings hook in tools/), it put 160. The
top then ends global route at 37,966 cells (40,309 in u4), setup -117.9 ps
(-321.1 in u4), and 6,631 tracks over (5,530 in u4). Hold repair on the
global routes added 7,603 hold cells, about 4,600 more than in u4, where the
crosstalk buffers had lengthened the short paths: the hold cells now take
the place of those buffers. Kept.

u7: clock gates hung on earlier nets
------------------------------------

At the clock stage the L2 output register's gate and most lane gates had
their registers 10 to 65 ps after the mean register arrival (sign-off's
clocks check fails the L2 output register at 56.9 ps in t4). Hanging each
late gate on the ancestor net that brings its registers nearest the mean
(43 gates) loaded those nets, so the mean moved up by 16 ps and the
partitions' feeds, set before, came late (``u_resp`` +51.4 ps); hold at the
clock stage then failed by 64.4 ps with 6,239 hold cells. The script would
need the gates and the partition feeds to be set together. Stopped at the
clock stage; not kept.

u8: only the L2 output register's gate, before the partitions are fed
---------------------------------------------------------------------

The same search, limited to gates whose registers come more than 30 ps
after the mean and done before the partitions' feeds are set, moved one
gate: the L2 output register came from 528.3 to 476.7 ps against a mean of
477.1 ps. On u6's placement the clock stage then held the port registers
within 36.1 ps of the mean (65.3 in u6), and the global route ended with
hold +3.9 ps (-66.7 in u6), setup -190.4 ps (-117.9), 38,561 cells and
6,757 tracks over (6,631). Kept (commit df14186).

u9: input registers aimed 30 ps ahead of the mean
-------------------------------------------------

Each request and fill input asks for about 80 ps of hold delay at the slow
corner: its minimum delay of 0 ps counts from the reference register's
early arrival (0.95 of about 450 ps) and the capture register's late one
(1.05 of about 490 ps). Aiming the gates of the registers that take inputs
30 ps ahead of the mean moved 17 gates (lanes, fill tail, shootdown
range), but the mean fell by 10 ps with them. At the end of the clock stage
the worst hold path still ran into a register of ``u_lane0`` whose late
arrival was 513.9 ps against the reference's early 424.7 ps, not 30 ps
ahead as the search had measured before repair; why the tree moved was not
found. Hold repair stopped at its cap of about 6,200 cells as before (hold
-78.7 ps at the slow corner). Not kept.

t5: make signoff with u6 and u8
-------------------------------

Run t5 is ``make signoff`` from a fresh clone of commit 46e7519 (u_resp's
pins, no crosstalk repair, the L2 output register's gate), 48 minutes in
all. Both partitions give SIGNOFF PASS, ``u_resp``
with its recorded figures. The top's detailed router left 7,928 violations
after its four passes, 9,822 after the ECO stage, and the top's sign-off
run came out far nearer than t4's: setup -19.0 ps on 3 endpoints (-176.0
in t4), hold met (+4.1 ps), port skew met, 220 shorts in LVS (761), and no
open net, so the parasitics row no longer applies. New misses: the clock
pins of the L2 output register reach 66.7 ps of slew at the typical corner
(at most 60; in t4 the tree's edges there were sharper), and 895 response
ports meet ``u_resp``'s pins with no buffer of the top between them. Flat
timing across the hierarchy: setup -14.0 ps, hold -2.7 ps (-212.0 and
-21.0 in t4); the clock-tree check: skew 102.2 ps (125.0).

u10: the router's passes of the other levels
--------------------------------------------

The top's detailed router had been held to four passes to keep the route
and ECO stages within a sign-off run's time. With the overflow at about
6,800 tracks, the passes of the other levels took t5's global route from
18,818 violations to 1,394 in seven passes and 11 minutes, when the router
stopped because the count fell too slowly; the worst places are in the hub
at the north-west corner of ``u_bank2`` (x 2 to 10 um, y 139 to 144 um),
where it reports more nets than tracks. Kept (commit 37659b7).

u11 and t6: a buffer at every output
------------------------------------

The clock stage of a level that sets ``buffer_outputs`` put a BUFx2 on each
output after the tree: 1,453 at the top (the responses, the L2 requests,
the shootdown and test outputs). On u8's placement the clock stage then
ended at setup +7.3 ps (u11, commit ec3ebf6). But in run t6, ``make
signoff`` from a clone of that commit, the top's global route ended 18,168
tracks over, against 6,757 in t5: the buffers stand among the 928 response
wires that cross the hub straight from ``u_resp``'s west edge. t6 was
stopped in its detailed route (14,895 violations after 15 passes), and the
change was reverted (commit c5124ce); the response ports stay driven by
``u_resp``'s pins, and sign-off's port_buffers item stays open. A strong buffer beside the
re-hung gate was tried in the same run against the L2 register's clock
slew, but the slew (126 ps at the slow corner) was the same as without it
(124 ps in t5) and as in u6 (123 ps), which has no re-hung gate; with the
crosstalk repairs on (u4) it was 97 ps and in t4 78 ps. Not kept.

t7: make signoff with u10
-------------------------

Run t7 is ``make signoff`` from a fresh clone of commit c5124ce (t5's flow
with the router's full passes at the top), 67 minutes in all. Both
partitions give SIGNOFF PASS with t5's figures. The top's route stage ended
at 1,394 violations, but the ECO stage's reroute of the nets that it
touched (setup repair and 352 hold ends) went back up to 6,064 in its 20
passes, where the router stopped (sign-off counts 7,198). The top's sign-off
run (excerpt ``runs/signoff/l1_cache_t7.txt``):

- slack: setup -49.2 ps on 2 endpoints (``u_lane1.store_taken[1]`` to
  ``u_store_register.store_data[40]``), hold met (+2.1 ps);
- routing: no open net, 7,198 router violations; LVS: 140 shorts (220 in
  t5); DRC: about 1,100 spacing faults, most in the hub at y 130 to 140 um;
- clocks: port skew met, clock-pin slew 66.7 ps at typical on 47 pins of
  the L2 output register (at most 60);
- electrical: slew up to 660 ps on 26 pins of detoured nets, and the 895
  response ports without a buffer of the top;
- IR drop 2.09% (VDD) and 2.22% (VSS) against the top's 1% share.

Project checks: flat timing setup -24.4 ps and hold -2.3 ps (func), the
clock-tree check's skew 108.7 ps at the slow corner, SLVT share 12.3% at
the top; reset, scan shift, SLVT and channels pass, and ``u_resp``'s
utilization (65.0%) fails the outline check as before.

Where u6 stands
---------------

- Overflow 6,631 tracks (6,938 summed over the report): the channel below
  ``u_resp`` (about 2,700; in u4 its nets were mostly hub logic along it),
  ec above ``u_resp``'s north-east corner (about 2,500, vertical, not yet
  traced to its nets), and the north-west corner (about 900).
- Hold cells: about 6,200 at the clock stage, most of them on the request
  inputs of the lanes (two flops a bit) and the fill inputs, where the
  request input's minimum delay of 0 ps against the reference register's
  early arrival and the capture register's late arrival (5% derates on a
  tree about 300 ps deep at the fast corner) asks for 20 to 40 ps a path.
