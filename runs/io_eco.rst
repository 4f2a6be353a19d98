I/O ECO revision on the base database, runs i1 to i3
====================================================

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
