I/O ECO revision on the base database, runs i1 to i14
=====================================================

Each run is one ``make io-eco`` on the top's routed database of run t7 (a
clean build of commit c5124ce, the base revision after its timing ECO
stage), with the partitions of t7 reused as they were signed off. Runs i1
and i2 gave the router 2,400 s in place of the default 3,600 s, and i3 ran
with the default. The figures come from the stage's own reports in
``build/l1_cache/io_eco`` unless a line names sign-off.

Starting point
--------------

Timed against the ECO constraints, the base database misses setup on the
lanes' inputs alone:

.. code-block:: text

   requests           slow setup   -55.7 ps hold    17.6 ps, 25 ends late
   response_ready     slow setup   -26.0 ps hold   101.7 ps, 4 ends late
   l2_fills           slow setup     4.5 ps hold    41.5 ps, 0 ends late

The worst request paths end at the enables of the lane slots' clock gates
(``req3_valid`` to ``u_lane3.g_slot[1].u_slot_gate``), whose gates are
clocked about 245 ps before the mean register arrival that the port budget
counts from. The ``respK_ready`` paths carry a hold cell in front of
``u_resp``, which leaves a window of about 15 ps at the slow corner between
setup and hold.

i1: pins moved, nets rerouted
-----------------------------

The 617 L2 ports were placed on the east edge from y = 343.17 um down to
325.07 um, every free M4 and M6 track, the requests above the fills. The
repair then met the lane ports by resizing 74 cells. The L2 ports did not
meet. The incremental global route of the moved nets ended 8,256 tracks
over, and the detailed router left 23,343 violations and 43 open nets (41
of them ``l2fill_data``), against 6,064 violations after the base's own ECO
stage.

The cause is the cut beside the north-east corner of ``u_bank1``. The L2
output register sits in the north channel between x = 220 and 286 um, and
only the north channel, about 10 um high, joins it to the east edge above
``u_bank1``. Its 349 request wires now cross that cut, where the wires from
the L2 request queues in ec into the register already run, and the port and
hold buffers of the fill port stood in the corner itself, so the fill nets
had to climb through the request wires. At full M4 and M6 density the cut
holds about 360 horizontal tracks. Because the first route before the
repair ran out of time with the fill nets still open, the repair timed them
too early and left the fill port 23.3 ps late.

i2: fill buffers beside their pins, repair in rounds
----------------------------------------------------

The 268 port and hold buffers behind the L2 inputs were moved to the east
edge of the core at the height of their pins, and legalized with every
other cell locked. The east column was full at that height, so the placer
took some of them up to 25.7 um away. The first route was given half of
the router's time, and the repair ran in rounds, each followed by a reroute
and an extraction, until no end was late. Two rounds were needed, and the
stage took 29 minutes. Every port group met its budget in the stage's
timing, the narrowest being hold at ``respK_ready`` (+0.6 ps at the fast
corner).

Sign-off of i2 (18 minutes) failed the checks that the base fails in t7
and no other. Every port met its setup budget there, but hold missed by
3.0 ps on four ``respK_ready`` paths into ``u_resp``, whose hold cells the
stage had resized for setup, and setup missed by 1.6 ps inside the top, on
a wire from a request queue in ec into the output register across the
north-east corner:

.. code-block:: text

   fail setup/func/SS: -0.001559 ns (at least 0), u_l2_request.g_bank[1].u_request_queue.g_slot[1].slot_entry[54]$_DFF_P_/QN to u_l2_request.l2req_data[57]$_DFF_P_/D; 1 of 17911 endpoints miss
   fail hold/func/FF: -0.002952 ns (at least 0), resp3_ready to u_resp/resp3_ready; 4 of 17903 endpoints miss, by 0.007485 ns in all

i3: margins from the sign-off of i2
-----------------------------------

Sign-off read the ``respK_ready`` hold 3.6 ps worse than the stage and the
late path 9 ps worse, so the sweep of buffer sizes now keeps 6 ps of hold
through every cell that it changes, and setup is repaired to 15 ps past
zero instead of 10. One repair round was enough. The stage took 33
minutes, about a third of them in the sweep, which went through 85 ends.

.. code-block:: text

   requests           slow setup     6.0 ps hold    11.5 ps, 0 ends late
   responses          slow setup    16.1 ps hold    94.1 ps, 0 ends late
   response_ready     slow setup     3.8 ps hold    72.2 ps, 0 ends late
   response_ready     fast setup   243.4 ps hold     6.7 ps, 0 ends late
   l2_requests        slow setup    57.4 ps hold    70.1 ps, 0 ends late
   l2_request_ready   slow setup     9.4 ps hold    88.9 ps, 0 ends late
   l2_fills           slow setup     1.3 ps hold    33.9 ps, 0 ends late

Results
-------

The stage's own figures:

=================================  ==========  ==========  ==========  ==========
figure                             base        i1          i2          i3
=================================  ==========  ==========  ==========  ==========
setup WNS, slow                    -55.7 ps    -23.3 ps    +7.1 ps     +1.3 ps
port ends late, slow               29          42          0           0
hold WNS, fast                     +3.1 ps     +1.5 ps     +0.6 ps     +3.9 ps
cells added                        0           0           0           0
cells resized                      0           74          205         232
cells moved                        0           28          295         326
router's DRC markers               6,064       23,343      19,914      21,031
equivalence with the frozen RTL    passed      passed      passed      passed
=================================  ==========  ==========  ==========  ==========

The base column is the database of t7 timed against the ECO constraints.
The counts are those of ``eco_count.rpt``, which compares each DEF with the
base's, fill and taps left out, and allows 3,891 added or moved instances
at the top (10% of 38,917). Sign-off's own ``frozen`` figures for i3 agree
(232 resized, 326 moved, none added or removed). Both partitions count 0
of 730 (``l1_bank``) and 0 of 1,191 (``l1_resp``), since the revision
reuses them. The equivalence proof took the netlist without its scan
outputs, with the partitions as black boxes and the scan enable at 0, and
ended in 4 s (``tools/logs/io_eco_equivalence.txt``). The same script
failed, as it should, on the base netlist with one AND2 changed to an OR2.

Sign-off
--------

``signoff run signoff/l1_cache_eco.toml --out build/so_eco`` on i3 ended in
SIGNOFF FAIL (excerpt in ``runs/signoff/l1_cache_eco_i3.txt``). Besides the
checks that the base fails in t7, which stood open under the rows that i2
had left, ``parasitics`` failed on the two nets that the router left open
in the north-east corner, one of them a clock leaf net:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 129 s
           fail SS: 2 of 43681 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_2__09956_, net20390
   OPEN  slack        33 of 36 items passed, 134 s
           fail setup/func/SS: -0.008463 ns (at least 0), u_l2_request.g_bank[1].u_request_queue.g_slot[1].slot_entry[54]$_DFF_P_/QN to u_l2_request.l2req_data[57]$_DFF_P_/D; 2 of 17911 endpoints miss
           fail hold/func/FF: -0.000211 ns (at least 0), l2fill_data[202] to u_fill.tail_entry[202]$_DFF_P_/D; 1 of 17903 endpoints miss

``frozen`` passed with the ports, the logic, the clock tree, the outline
and the pins other than the 617 L2 pins held to the base, and so did
``sdc``, ``equiv``, ``rtl``, ``levels`` and ``goals``. The rows
``l1_cache_eco:*`` of ``signoff/pending`` now carry the figures of i3,
``parasitics`` among them.

=================================  ===============  ===============  ===============
sign-off figure                    base (t7)        ECO (i2)         ECO (i3)
=================================  ===============  ===============  ===============
setup, func, slow                  -49.2 ps         -1.6 ps          -8.5 ps
hold, func, fast                   +2.1 ps          -3.0 ps          -0.2 ps
port skew                          34.5 ps          45.7 ps          45.9 ps
clock-pin slew, typical            66.7 ps          73.3 ps          73.0 ps
router violations                  7,198            23,081           24,156
shorts (routing check)             1,612            7,731            7,997
open nets                          0                0                2
DRC markers judged                 1,110            2,985            3,171
IR drop, VSS                       2.22%            2.22%            2.22%
=================================  ===============  ===============  ===============

The setup misses of both runs lie inside the top, on the wire from a
request queue in ec into the output register across the north-east corner,
which sign-off reads 9 ps or more worse than the stage. Every port meets
its setup budget at sign-off. The hold miss moved from the ``respK_ready``
paths (i2) to one fill input (i3). The base revision's sign-off run was not
repeated.

What was not checked
--------------------

No ``make signoff`` from a clean checkout has run the stage, and i1 and i2
gave the router less time than it has there. The pending rows of the ECO
revision were written after its sign-off run, which was not run again
with them. The router's violations in the north-east corner stay, since
moving the pins alone cannot relieve the cut that they cross.

i4: the stage on the second floorplan's base
--------------------------------------------

Run i4 took the stage unchanged on run f0's base database, which is
byte for byte the layout of the sign-off run f1. The reroute of the moved
L2 nets left 10,341 router violations after 9 rounds, again at the
north-east corner, where the east-edge L2 pins now land beside
``u_bank1``'s fill pins and the fill register, and the first repair round
left 882 ends short of the setup margin. The run was still in that round's
reroute when the session ended, so i4 has no count, proof or sign-off.
The second floorplan keeps the L2 region at the north-east corner for both
revisions (design review, T4), and this corner is the one that limits the
base's routing too.

i5: the cut above the north-east corner of u_bank1
---------------------------------------------------

The stage now reports, from the global route's guides, the nets that cross
the north channel 2 um west of ``u_bank1``'s east edge, against the
horizontal tracks between ``u_bank1`` and the die's north edge
(``io_eco_*.cut.rpt``), and the overflow of each global route inside the
corner (``io_eco_*.congestion.rpt``). On the base 353 nets cross that cut.
With the L2 pins on the east edge, 601 do, and M4 and M6 are over their
tracks before any cell is reached:

.. code-block:: text

   io_eco: north channel cut at x 283.3 um: M2 153 of 258, M4 163 of 207, M6 112 of 156, 353 nets, 5 of them on L2 request ports
   io_eco: io_eco_pins global route over by 5426 tracks, 5320 of them in the north-east corner
   io_eco: north channel cut at x 283.3 um: M2 246 of 258, M4 259 of 207, M6 172 of 156, 601 nets, 336 of them on L2 request ports

The nets at the cut, each named by the register or port behind it through
buffers and inverters, in a global-route trial with the pins of i5:

======================================================================  =====
nets across the cut                                                     count
======================================================================  =====
request data and mask, output register to the pins                        268
request address, output register to the pins                               39
queue outputs in ec into the address, context, tag and write registers     76
fill register and fill port, between the corner and the west half         147
scan, context and tag outputs and other                                    60
======================================================================  =====

The output register stands in its fence in the north channel between x =
219 and 281 um. Its data and mask come from the store path west of it, so
those 288 wires cross the cut wherever the east-edge pins are. The address,
context and tag registers take their data from the request queues in ec,
east of the cut, so each of those bits now crosses it twice. The fill
register was placed in two halves. One, 48 flops with their hold cells and
multiplexers, sits in the north channel at x = 200 to 219 um, west of the
output register. The other sits in the corner and down ec, where its port
buffers and hold cells (about 490 cells) fill 93% of the corner's area.
About 150 of its nets cross the cut between the halves. In the base all
this traffic met only the fill nets, because the request wires left the
register north, to their pins above it.

Run i5 placed the pins in groups from the north end down, the requests fed
from the west, then those fed from ec with the ready input, then the fill
port on every second track. The fill port's buffers moved to their pins as
in i4. The repair sweep took only late port paths, worst first, and stopped
after 600 s. The router stopped on its own after the pins' route with 8,063
violations, all but 31 in the corner. The first repair round changed 6,024
cells and rerouted 9,707 nets, and that route stopped with 9,652. The run
did not converge and was stopped in its second round.

i6: registers fed from ec beside their pins
-------------------------------------------

Each idea was first tried at global route: a scratch script ran the stage's
pin and move code on the base database and routed the changed nets
globally, with no detailed route. Overflow is the sum of the congestion
report, the corner the part of it east of x = 265 um and north of
y = 303 um.

=====  ==============================================================  ========  ======  =====
trial  pins and moves                                                  overflow  corner  cut
=====  ==============================================================  ========  ======  =====
A      as i4: every track, requests first, fill port buffers at pins      6,387   6,251    590
B      as i5: request groups, fill pins on every second track             5,517   5,370    590
C      fill pins first, requests below them                               7,906   7,825    642
D      fill pins on every fourth track, their buffers and hold cells      6,334   5,909    573
E      D, with the fill flops above ``u_bank1`` moved into ec            13,211  11,241    597
F      B, address, context and tag registers moved to their pins          5,414   5,211    583
G      F, registers out of the fence, pins from 38 um below the top       3,909   3,743    544
H      G, with the hold cells on the registers' data inputs               3,156   2,870    515
I      H, fill every third track, ec-fed pins every second from 43 um     2,893   2,629    508
J      I, with the corner's buffers and hold cells moved into ec          5,340   4,637    476
K      H, with the west half of the fill register moved into ec           7,923   6,106    545
=====  ==============================================================  ========  ======  =====

In F the legalizer put the moved registers back beside their old places,
since they were still members of the output register's fence. Moving cells
of the fill register (D, E, J, K) always raised the overflow. Each half of
it talks to the other and to its port cells, so a part moved alone pulls its
nets across the corner again, and the west half is clocked by leaf buffers
at x = 206 to 215 um, which the frozen tree keeps there. Run i6 took
trial I. The address, context and tag registers leave the fence and move,
with the inverters behind them and the hold cells that feed them alone, to
the east edge of the core beside their pins, 43 um below the top and
about 35 um from their clock leaf buffer. A cell whose master changed only
its threshold voltage keeps its place and its wires in the reroute.

.. code-block:: text

   io_eco: 617 L2 pins on the east edge from y 343.170 to 296.652 um
   io_eco: 316 register and inverter cells moved beside their pins
   io_eco: io_eco_pins global route over by 2795 tracks, 2560 of them in the north-east corner
   io_eco: north channel cut at x 283.3 um: M2 218 of 258, M4 231 of 207, M6 150 of 156, 524 nets, 288 of them on L2 request ports

The pins' route stopped with 2,909 violations. The first round changed
2,280 cells and rerouted 4,220 nets (3,085 violations, 165 ends late), and
the second changed 62 cells and ended with 2,857 violations, 2,119 in the
corner and 704 in the hub beside ``u_bank2``, where the repair of the lane
ports had rerouted nets that the base had routed clean. The count passed
(352 added and 1,247 moved of at most 3,737) and the netlist was proved
equal to the RTL. The tag register had moved without the multiplexers that
feed it, which stayed in the corner, and one of them (an AO32x1) drove a 51
fF wire to ``l2req_tag[7]``, which missed by 258 ps from ``l2req_ready``.
The last route also took ``l2fill_data[107]`` 12 ps under hold, after the
last hold repair.

i7: the time to the last route
------------------------------

Since the router stops once it judges the time left too short, i7 ran one
repair round and gave its route 5,400 s. It ran the stage's script with
make's settings in a scratch folder (``build/l1_cache/io_eco_i7``) while
i6's database was in sign-off. Up to the repair it repeated i6 exactly. The
route stopped after 841 s with 3,085 violations, as i6's first round did,
and asked for 4,963 s more. The count fell 94 in its last start, so the
corner does not close with more time. With one round 165 ends were left
late, and the layout had 3,086 violations.

i8: lane ports first, tag register in place
-------------------------------------------

Run i6's first round changed 2,280 cells, most of them on the lane ports in
the hub, and routed their nets together with the corner. The router stopped
on the corner's violations and left 704 in the hub beside ``u_bank2``,
which the base had routed clean. Run i8 repairs the lane ports first, on the
base's own wires, and routes those changes before the pins move. The tag
register and the ready input join the first pin group, and only the address
and context registers move to the east edge. Each round repairs slew and
load before setup, the sweep stops after 300 s a round, and ends that miss
hold on the final wires get a last hold repair with a reroute of the nets
that it touched.

.. code-block:: text

   io_eco: io_eco_ports, 2288 cells changed, wires removed from 4214 nets
   [INFO DRT-0199]   Number of violations = 0.
   io_eco: io_eco_pins global route over by 3063 tracks, 2821 of them in the north-east corner
   io_eco: north channel cut at x 283.3 um: M2 222 of 258, M4 223 of 207, M6 159 of 156, 523 nets, 292 of them on L2 request ports
   io_eco: io_eco_round1, 2511 cells changed, wires removed from 4446 nets
   io_eco: io_eco_round2 leaves 11 ends late
   io_eco: 671 cells added, 4201 resized, 1682 moved, 0 removed
   io_eco: 2550 DRC violations

The lane ports' changes routed clean, and the pins' route stopped with
2,442 violations, 2,403 of them in the corner. The first round after the
pins found 449 ends under the setup margin on the new wires and repaired
them with 3,244 resized cells and 331 new buffers. It changed hub cells
again, and its route ended with 3,332 violations, 1,414 of them outside the
corner (1,335 in the hub). The second round and the hold repair changed 16
cells, and their routes brought the layout to 2,550 violations, 1,726 in
the corner, 762 in the hub beside ``u_bank2`` and 61 in the channel between
the bank rows at vc. One end missed hold after the second round, and none
at the end.

Ports at the end of i8, against the ECO budgets:

.. code-block:: text

   requests           slow setup   -24.7 ps hold    16.8 ps, 3 ends late
   requests           fast setup   161.6 ps hold     4.1 ps, 0 ends late
   request_ready      slow setup    35.8 ps hold   146.4 ps, 0 ends late
   responses          slow setup     0.7 ps hold    78.3 ps, 0 ends late
   response_ready     slow setup     0.4 ps hold    90.4 ps, 0 ends late
   l2_requests        slow setup    17.4 ps hold   114.7 ps, 0 ends late
   l2_request_ready   slow setup   -11.2 ps hold    92.0 ps, 2 ends late
   l2_fills           slow setup    -5.7 ps hold    15.6 ps, 2 ends late
   l2_fills           fast setup   205.2 ps hold    12.9 ps, 0 ends late
   l2_fill_ready      slow setup    78.2 ps hold   255.6 ps, 0 ends late
   shootdown          slow setup    76.8 ps hold    54.2 ps, 0 ends late
   shootdown_ready    slow setup   112.5 ps hold   169.7 ps, 0 ends late

The worst path of the stage, from ``u_fill.tail_entry[67]`` to
``u_fill.head_entry[67]``, lies inside the fill register and misses by
309 ps, on a net between the register's two halves that the last routes
took round the corner.

i9: the hub held after the pins
-------------------------------

Trial i9 ran by hand in ``build/l1_cache/io_eco_i9`` while i8 was in
sign-off. It repaired the lane ports until no end was late, in up to three
passes, and then held the hub's cells out of the rounds after the pins. The
passes did not converge. They left 76, 85 and 58 ends late, since the worst
of them end at the lane slots' clock gates, which the repair cannot bring
in, and the routes of the second and third passes stopped with 852 and 925
violations in the hub while the corner was still untouched. A second repair
of the hub's lane paths therefore breaks its routing even when nothing else
is open. The trial was stopped in the pins' route, to make room for i10.

i10: l2req_valid in its place
-----------------------------

In i6 and i8 the pattern that picks the registers to move also matched
``l2req_valid``, so its register went to the top of the east edge, 70 um
from its own clock leaf buffer. Sign-off read 108 ps of clock-pin slew at
the typical corner on it in i6. Run i10 moves only the two buses and is
otherwise i8. It was made by make with ``IO_ECO_DIR`` set to
``build/l1_cache/io_eco_i10``, since i8's database was still in sign-off,
and so were its count, proof and GDS. The proof's working folder is the
one that the recipe names outright, ``build/l1_cache/io_eco/equivalence``.

.. code-block:: text

   io_eco: 295 register and inverter cells moved beside their pins
   io_eco: io_eco_pins global route over by 2799 tracks, 2632 of them in the north-east corner
   io_eco: north channel cut at x 283.3 um: M2 218 of 258, M4 224 of 207, M6 157 of 156, 517 nets, 292 of them on L2 request ports
   io_eco: io_eco_round1, 649 cells changed, wires removed from 1073 nets
   io_eco: io_eco_round2 leaves 7 ends late
   io_eco: 0 ends miss hold after the last round
   io_eco: 655 cells added, 2231 resized, 1174 moved, 0 removed
   io_eco: 2791 DRC violations

The pins' route stopped with 2,536 violations, 2,526 of them in the corner.
With the valid register in place, the first round after the pins found 41
late port paths where i8 had found 12, but it changed only 649 cells and
rerouted 1,073 nets, and its route ended with 2,884 violations. The layout
ends with 2,791, 1,784 in the corner, 980 in the hub beside ``u_bank2`` and
25 in the channel between the bank rows at vc. The stage's setup WNS is
-32.5 ps at the slow corner (``u_sd.mask_start[11]`` to
``u_lane0.newer_mask[0]``), where i8's fill path had missed by 309 ps, and
hold is met at both corners (+3.8 ps at the fast one).

.. code-block:: text

   requests           slow setup   -19.7 ps hold    31.2 ps, 3 ends late
   requests           fast setup   165.3 ps hold     3.8 ps, 0 ends late
   request_ready      slow setup    43.4 ps hold   148.8 ps, 0 ends late
   responses          slow setup     0.9 ps hold    74.2 ps, 0 ends late
   response_ready     slow setup    -2.6 ps hold    97.6 ps, 1 ends late
   l2_requests        slow setup    33.9 ps hold   112.2 ps, 0 ends late
   l2_request_ready   slow setup    12.1 ps hold    79.0 ps, 0 ends late
   l2_fills           slow setup    -6.8 ps hold    15.4 ps, 2 ends late
   l2_fill_ready      slow setup    79.5 ps hold   253.0 ps, 0 ends late
   shootdown          slow setup    75.4 ps hold    55.3 ps, 0 ends late
   shootdown_ready    slow setup   113.5 ps hold   168.4 ps, 0 ends late

Results on the second floorplan's base
--------------------------------------

The stage's own figures. The base column is run f0's database timed
against the ECO constraints, and its router figure is f1's. Run i10 is the
stage as committed. Run i5 was stopped in its second round, so its last
figures are those of its first. Run i7 ran in a scratch folder and was not
counted, proved or signed off.

====================================  ============  ============  ============  ============  ============  ============
figure                                base          i5            i6            i7            i8            i10
====================================  ============  ============  ============  ============  ============  ============
nets at the north channel cut         353           601           524           524           523           517
global route over, pins' route        -             5,426         2,795         2,795         3,063         2,799
of it in the north-east corner        -             5,320         2,560         2,560         2,821         2,632
router violations, pins' route        -             8,063         2,909         2,909         2,442         2,536
router violations at the end          0             9,652         2,857         3,086         2,550         2,791
of them in the north-east corner      -             -             2,119         2,184         1,726         1,784
setup WNS, slow                       -65.7 ps      -             -257.7 ps     -381.6 ps     -309.0 ps     -32.5 ps
ends late at the end, slow            -             22            122           165           11            7
hold WNS, fast                        +1.9 ps       -             -8.5 ps       +3.7 ps       +4.1 ps       +3.8 ps
cells added                           0             -             352           352           671           655
cells moved                           0             -             1,247         1,197         1,682         1,174
equivalence with the frozen RTL       -             -             passed        -             passed        passed
====================================  ============  ============  ============  ============  ============  ============

The counts are those of ``eco_count.rpt``. On this base the top has 37,371
instances without fill and taps, so the limit is 3,737 rather than the
3,891 of the first floorplan's base. Both partitions count 0 of 730 and
1,047. The proof took the netlist without its scan outputs, with the
partitions as black boxes and the scan enable at 0
(``tools/logs/io_eco_equivalence_i8.txt`` for i8, and the same verdict in
``build/l1_cache/io_eco_i10/equivalence.log`` for i10).

Sign-off on the second floorplan's base
---------------------------------------

``signoff run signoff/l1_cache_eco.toml`` ran in full on i6
(``--out build/so_eco_i6``) and on i8 (``--out build/so_eco``). Both end
in SIGNOFF FAIL with the same checks open or failed.

.. code-block:: text

   SIGNOFF FAIL l1_cache_eco (not signed off): 22 passed; failed: parasitics, levels; open: routing, drc, lvs, slack, clocks, electrical, record; not applicable: antenna, rebuilt, faults

=================================  ===============  ===============  ===============
sign-off figure                    base (f1)        ECO (i6)         ECO (i8)
=================================  ===============  ===============  ===============
setup, func, slow                  -35.1 ps         -239.8 ps        -247.6 ps
hold, func, fast                   -3.7 ps          -10.3 ps         -1.1 ps
port skew, slow                    155.5 ps         160.2 ps         150.1 ps
clock-pin slew, typical            56.4 ps          108.4 ps         124.8 ps
router violations                  0                3,435            3,048
DRC markers judged                 0                594              521
shorts (LVS trace)                 0                134              137
open nets                          0                0                0
IR drop, VSS                       0.45%            0.46%            0.46%
cells added and moved (frozen)     -                352 and 1,247    671 and 1,682
=================================  ===============  ===============  ===============

In i8 the worst setup path is the fill register's
(``u_fill.tail_entry[67]`` to ``u_fill.head_entry[67]``, -247.6 ps), on a
net between its two halves that the last routes took round the corner, and
20 ends miss. Hold misses by 1.1 ps at ``req1_data[188]`` at the fast
corner. ``frozen``, ``equiv``, ``rtl``, ``ir``, ``power``, ``gatesim``,
``sdc`` and ``constrained`` pass. The port skew at the L2 output register
is the base's (its tree is frozen), and the clock-pin slew comes from the
address and context registers' leaf, which now reaches 40 um down ec
(``l2req_va[28]`` at 124.8 ps). ``parasitics`` fails only on its
``signoff/pending`` row, since no net is open any more, and ``levels``
because the partitions' sign-off reports in this build folder
(``build/so_bank``, ``build/so_resp``) are older than
``rtl/resp_skid.sv``.

Run i10 was judged only in part, with ``-D stage=io_eco_i10 --only
slack,electrical,frozen,routing,parasitics --out build/so_eco_i10``, since
a whole run takes about 30 minutes at this level. ``frozen`` passed (655
added, 1,174 moved, 2,231 resized). Setup misses by 30.6 ps on the scan
link from ``u_sd.mask_start[11]`` to ``u_lane0.newer_mask[0]``, whose net
the reroute in the hub took round (888 ps of slew), and 19 ends miss. Hold
misses by 0.4 ps at ``req1_data[188]`` at the fast corner. The router's
check counts 3,357 violations, and slew is over on 11 pins at the slow
corner. ``parasitics`` fails on its pending row alone, as in i8.

What failed or went unchecked on this base
------------------------------------------

The corner does not route clean in any run on this base. After the changes
of i8, 523 nets still cross the north channel above ``u_bank1``'s
north-east corner, against 621 tracks. They are the 288 data and mask wires
of the output register, which cross it wherever the pins are, and about 150
links between the fill register's two halves, which only a move of the
register's west half would take off the cut. The frozen tree keeps that
half's clock leaf buffers at x = 206 to 215 um. The router stops on the
corner at about 1,700 violations and with it on the hub's rerouted nets, so
every repair round after the pins leaves violations in the hub beside
``u_bank2`` (762 in i8), and trial i9 showed that a second repair of the
hub breaks its routing even when nothing else is open.

The rows ``l1_cache_eco:*`` of ``signoff/pending`` still carry i3's
figures, and the parasitics row has to go. The partitions' sign-off was not
run again for ``levels``. No ``make signoff`` from a clean checkout has run
the stage. Runs i7 and i9 and the global-route trials ran by hand with
make's settings, and i10 into its own folder. The sweep's share of the
gains was not measured on its own. At the end of i10 the responses, the
request readies, the L2 requests and their ready input, the fill ready and
the shootdown ports meet the ECO budgets, and the requests (the lane slots'
clock gates, -19.7 ps), one ``respK_ready`` path (-2.6 ps) and two fill
inputs (-6.8 ps) do not. Sign-off's drc, lvs, clocks and the other checks
were not run on i10, so its clock-pin slew is not known. Its address and
context registers sit on the same leaf as in i8.

i11: the stage on run f2's base
-------------------------------

Run f2's ``make signoff`` stopped the stage in its first repair round: the
size sweep tried another master on ``port_buffer0``, a port buffer that the
base's ECO stage now adds and keeps dont_touch (ODB-0368). With the sweep
leaving such cells alone (commit 6268763), i11 is ``make BLOCK_VIEWS=routed
io-eco-gds io-eco-count io-eco-equivalence`` in f2's checkout, on f2's
routed base, whose port skew sign-off reads at 45.9 ps. It took 46
minutes.

.. code-block:: text

   io_eco: io_eco_pins global route over by 2490 tracks, 2365 of them in the north-east corner
   io_eco: io_eco_round2 global route over by 1 tracks, 0 of them in the north-east corner
   io_eco: 73 cells added, 2045 resized, 727 moved, 0 removed
   io_eco: 1468 DRC violations
   PASS eco_count: l1_cache 73 added, 727 moved, 800 of at most 3,672 (10% of 36,722); 2,045 resized, 0 removed
   PASS eco_count: l1_bank 0 added, 0 moved, 0 of at most 730 (3% of 24,334); 0 resized, 0 removed
   PASS eco_count: l1_resp 0 added, 0 moved, 0 of at most 1,047 (3% of 34,915); 0 resized, 0 removed

The proof with the frozen RTL ended EQUIVALENT. The stage's port figures at
the slow corner: requests -21.1 ps (39 ends late), responses -4.9 ps (67),
response ready -1.7 ps, L2 request ready -0.5 ps, L2 fills -37.7 ps (4),
and every other group met; hold is met at both corners (+4.9 ps at the
fast corner). The router left 1,468 violations, against 2,791 in i10.

Sign-off of i11 (``signoff run signoff/l1_cache_eco.toml --out
build/so_eco_i11`` in f2's checkout, excerpt in
``runs/signoff/l1_cache_eco_i11.txt``) ended in SIGNOFF FAIL with 23
checks passed. The port skew now passes, since the base's ECO stage
brought it to 45.9 ps and the tree stays frozen. ``frozen``, ``equiv``,
``ir``, ``power``, ``gatesim``, ``sdc`` and ``constrained`` pass.
``parasitics`` failed only on its pending row, which that checkout still
had and which is now removed.

.. code-block:: text

   fail setup/func/SS: -0.031511 ns (at least 0), l2fill_data[36] to u_fill.head_entry[36]$_DFF_P_/D; 43 of 17891 endpoints miss
   fail slew/func/TT: 104.22 ps (at most 60), u_l2_request.l2req_va[28]$_DFF_P_/CLK; 53 of 7521 pins over
   fail slew/func/SS: 7 pins over; worst u_lane0.newer_mask[0]$_DFF_P_/SI 0.545 ns (at most 0.32)
   fail shorts: 104 shorts
   fail rule/M4.S.2: 196 of 'Min. horizontal spacing between M4 : 40nm' at (288.53, 341.82) in l1_cache

Every routing, DRC and LVS fault lies in the north-east corner or in the
hub beside the clock and reset pins, as in i8 and i10.

i12: the stage in run f3, on the touched-up base
------------------------------------------------

Run f3's ``make signoff`` built the ECO revision beside the base's
sign-off runs, on f3's base, which signs off (runs/signoff_f3.rst). The
base's DEF differs from f2's only by the touch-up (two clock gates hung
on a later net and made LVT, three buffers moved off the west edge, six
nets routed again), and the stage now reads the base's SPEF from
OpenROAD, with the kit's via resistances.

.. code-block:: text

   io_eco: north channel cut at x 283.3 um: M2 150 of 258, M4 163 of 207, M6 100 of 156, 349 nets, 4 of them on L2 request ports
   io_eco: 292 register and inverter cells moved beside their pins
   io_eco: north channel cut at x 283.3 um: M2 211 of 258, M4 227 of 207, M6 141 of 156, 514 nets, 290 of them on L2 request ports
   io_eco: io_eco_round2 leaves 56 ends late
   io_eco: 66 cells added, 2094 resized, 745 moved, 0 removed
   io_eco: 1585 DRC violations
   PASS eco_count: l1_cache 66 added, 745 moved, 811 of at most 3,672 (10% of 36,722); 2,094 resized, 0 removed
   PASS eco_count: l1_bank 0 added, 0 moved, 0 of at most 730 (3% of 24,334); 0 resized, 0 removed
   PASS eco_count: l1_resp 0 added, 0 moved, 0 of at most 1,047 (3% of 34,915); 0 resized, 0 removed

The proof with the frozen RTL ended EQUIVALENT. Sign-off
(``runs/signoff/l1_cache_eco_f3.txt``) ended SIGNOFF OPEN with 24 checks
passed, every failure under a pending row: routing and DRC (the router's
unfinished places round x 284 to 291 um, y 333 to 343 um, and a few
beside the west edge), LVS (110 shorts among the L2 request data wires),
slack (setup -56.7 ps on 84 ends, worst ``u_fill.head_entry[58]`` to
``u_bank3/fill_data[58]``), clocks (clock-pin slew 108.2 ps at the
address registers beside their pins) and electrical (7 slew pins, worst
571 ps). Port skew, frozen, equiv, IR, power and gatesim pass.

The same stage run an hour earlier on e7's base, whose DEF equals f3's,
while fewer runs shared the machine, gave 54 added, 769 moved and 1,632
router violations. The stage's repair sweeps stop after 300 s of wall
time (``sweep stopped after 300 s with 470 ends left`` in f3, 467 in the
earlier run), so its result depends on the machine's load: a weakness of
the stage, which the base's stages do not share.

The cut above ``u_bank1`` carries 349 nets before the pins move and 514
after, against 621 tracks, 83% where the plan's budget allows 70%. Within
the ECO's rules (tree frozen, at most 10% of the top's instances moved or
added, the top's layers M2 to M7, partitions as signed off) no run from
i5 to i12 has routed that corner clean; the L2 request bus would need the
middle channel and the east channel, which its frozen clock leaves and
its registers' wires do not reach, or a layer above M7, for which the
kit's extraction rules have no patterns.

i13: the stage repeats exactly
------------------------------

Commit 3fbb59d makes each setup sweep take 24 ends and always runs both
repair rounds, in place of the 300 s and 30 minute bounds. i13 is ``make
BLOCK_VIEWS=routed io-eco-gds io-eco-count io-eco-equivalence`` at that
commit, twice side by side in two checkouts on f3's base; the two DEFs are
equal byte for byte.

.. code-block:: text

   io_eco: io_eco_ports, sweep stopped after 24 ends with 455 ends left
   io_eco: io_eco_round1, sweep stopped after 24 ends with 33 ends left
   io_eco: io_eco_round2, sweep stopped after 24 ends with 13 ends left
   io_eco: north channel cut at x 283.3 um: M2 224 of 258, M4 228 of 207, M6 142 of 156, 509 nets, 287 of them on L2 request ports
   io_eco: 73 cells added, 2124 resized, 789 moved, 0 removed
   io_eco: 1863 DRC violations
   PASS eco_count: l1_cache 73 added, 789 moved, 862 of at most 3,672 (10% of 36,722); 2,124 resized, 0 removed
   PASS eco_count: l1_bank 0 added, 0 moved, 0 of at most 730 (3% of 24,334); 0 resized, 0 removed
   PASS eco_count: l1_resp 0 added, 0 moved, 0 of at most 1,047 (3% of 34,915); 0 resized, 0 removed

The proof ended EQUIVALENT. Sign-off (``signoff run
signoff/l1_cache_eco.toml --out build/so_i13`` in one of the checkouts,
with f3's partitions and their f3 sign-off runs; excerpt in
``runs/signoff/l1_cache_eco_i13.txt``) ended SIGNOFF OPEN with 24 checks
passed: routing, DRC (M4.S.2 218 and more at the corner), LVS (139
shorts), slack (setup -169.1 ps on 72 ends at the slow corner, worst
``l2fill_data[102]`` to ``u_fill.tail_entry[102]``, which misses at the
typical and fast corners too), clocks (clock-pin slew 100.6 ps, and port
skew 47.25 ps against 47.15), electrical (13 slew pins) and record. The
result is worse than i12's, and it is the one that ``make signoff`` at
this commit gives: the corner's reroute decides it, not the sweeps.

i14: the stage on run f4's base
-------------------------------

Run f4's ``make signoff`` built the stage at commit 287d5b5 on f4's base,
whose top carries the touch-up of run m5 (runs/top_touchup.rst), and an
earlier run of the same recipe on m5's layout, whose DEF f4's equals, gave
the same counts and the same router result.

.. code-block:: text

   io_eco: io_eco_ports, sweep stopped after 24 ends with 479 ends left
   io_eco: io_eco_round1, sweep stopped after 24 ends with 351 ends left
   io_eco: io_eco_round2, sweep stopped after 24 ends with 47 ends left
   io_eco: north channel cut at x 283.3 um: M2 238 of 258, M4 224 of 207, M6 129 of 156, 513 nets, 291 of them on L2 request ports
   io_eco: 632 cells added, 2435 resized, 1328 moved, 0 removed
   io_eco: 1773 DRC violations
   PASS eco_count: l1_cache 632 added, 1,328 moved, 1,960 of at most 3,672 (10% of 36,723); 2,435 resized, 0 removed
   PASS eco_count: l1_bank 0 added, 0 moved, 0 of at most 730 (3% of 24,334); 0 resized, 0 removed
   PASS eco_count: l1_resp 0 added, 0 moved, 0 of at most 1,047 (3% of 34,915); 0 resized, 0 removed

The proof ended EQUIVALENT. The base's touch-up left more ends near the
ECO constraints' margins, so the first sweep started from 851 ends short
of the margin (455 in i13), and the stage changed more than twice as many
instances as in i13, still within the budget. Sign-off (excerpt in
``runs/signoff/l1_cache_eco_f4.txt``) ended SIGNOFF OPEN with 24 checks
passed. Open, each under its pending row: routing (1,773 violations,
most at x 282 to 291 um, y 333 to 343 um, and a few beside the west edge
at y 158 to 175 um), DRC (M4.S.2 170, M5.S.2 100 and fewer of other
rules at the same places), LVS (147 shorts among the L2 request data
wires), slack (setup -335.3 ps on 19 ends at the slow corner, worst
``l2fill_data[75]`` to ``u_fill.tail_entry[75]``, which misses at the
typical and fast corners too), clocks (clock-pin slew 97.3 ps on 56 pins,
worst ``u_l2_request.l2req_va[28]``), electrical (slew over 320 ps on 9
pins, worst 1,168 ps at ``load_slew6932/A``) and record. Port skew now
passes (43.8 ps), as do frozen, equiv, IR, power, gatesim and mutants.
The cut above ``u_bank1`` carries 513 nets against 621 tracks, 83%, as
in i13.

i15: the stage on run f5's base
-------------------------------

Run f5's ``make signoff`` built the stage at commit fe36a24 on f5's base,
whose touch-up now ends by taking out 4,095 hold cells
(runs/hold_trim.rst). The top has 32,628 instances without fill and taps,
so the limit is 3,262.

.. code-block:: text

   io_eco: 617 L2 pins on the east edge from y 343.170 to 297.132 um
   io_eco: io_eco_pins global route over by 2548 tracks, 2438 of them in the north-east corner
   io_eco: north channel cut at x 283.3 um: M2 213 of 258, M4 220 of 207, M6 141 of 156, 512 nets, 292 of them on L2 request ports
   io_eco: io_eco_round2 leaves 188 ends late
   io_eco: 46 cells added, 450 resized, 584 moved, 0 removed
   io_eco: 2067 DRC violations
   PASS eco_count: l1_cache 46 added, 584 moved, 630 of at most 3,262 (10% of 32,628); 450 resized, 0 removed
   PASS eco_count: l1_bank 0 added, 0 moved, 0 of at most 730 (3% of 24,334); 0 resized, 0 removed
   PASS eco_count: l1_resp 0 added, 0 moved, 0 of at most 1,047 (3% of 34,915); 0 resized, 0 removed

The proof ended EQUIVALENT. Sign-off (excerpt in
``runs/signoff/l1_cache_eco_f5.txt``) ended SIGNOFF OPEN with 24 checks
passed, every failure under its pending row, and ``frozen`` found no change
to the ports, logic, clock tree, outline or pins.

=================================  ===============  ===============
sign-off figure                    i14 (f4 base)    i15 (f5 base)
=================================  ===============  ===============
setup, func, slow                  -335.3 ps        -31.2 ps
ends late at the slow corner       19               20
hold, fast                         +0.6 ps          +0.2 ps
clock-pin slew, typical            97.3 ps, 56      92.9 ps, 50
port skew, worst corner            43.8 ps          43.0 ps
slew pins over 320 ps, slow        9, 1,168 ps      1, 323 ps
router violations (stage)          1,773            2,067
shorts (LVS trace)                 147              56
instances added and moved          1,960 of 3,672   630 of 3,262
=================================  ===============  ===============

Every routing, DRC and LVS fault lies at x 282 to 293 um, y 332 to 343 um,
the north-east corner above ``u_bank1``, and none beside the west edge,
where i14 had some. The fill inputs, which i14's reroute took round the
corner, now meet setup. The worst path is ``req0_valid`` to the enable of
``u_lane0``'s slot gate (-31.2 ps at the slow corner, +90.6 ps at the
typical one), the request clock gates that already stood late against the
ECO's 470 ps input budget before any cell moved. The cut above ``u_bank1``
still carries 512 nets against 621 tracks, so the corner stays open, and
the rows ``l1_cache_eco:*`` of ``signoff/pending`` now carry i15's figures.
