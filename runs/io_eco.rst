I/O ECO revision on the base database, runs i1 and i2
=====================================================

Both runs start from the top's routed database of run t7 (a clean build of
commit c5124ce, the base revision after its timing ECO stage) and reuse the
partitions of t7 as they were signed off. Each run is one ``make io-eco``
with ``ROUTE_SECONDS=2400`` in place of the default 3600, to fit two trials
into the time at hand. The figures come from the stage's own reports in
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
meet: the incremental global route of the moved nets ended 8,256 tracks
over, and the detailed router left 23,343 violations and 43 open nets (41
of them ``l2fill_data``), against 6,064 violations after the base's own ECO
stage.

The cause is the cut beside the north-east corner of ``u_bank1``. The L2
output register sits in the north channel between x = 220 and 286 um, and
only the north channel, about 10 um high, joins it to the east edge above
``u_bank1``. Its 349 request wires now cross that cut, where the wires from
the L2 request queues in ec into the register already run, and the port and
hold buffers of the fill port stood in the corner itself, where the fill
nets had to climb through the request wires. At full M4 and M6 density the
cut holds about 360 horizontal tracks. Because the first route before the
repair ran out of time with the fill nets still open, the repair timed them
too early and left the fill port 23.3 ps late.

i2: fill buffers beside their pins, repair in rounds
----------------------------------------------------

The 268 port and hold buffers behind the L2 inputs were moved to the east
edge of the core at the height of their pins, and legalized with every
other cell locked. The east column was full at that height, so the placer
took some of them up to 25.7 um away. The first route was given half of
the router's time, and the repair ran in rounds, each followed by a reroute
and an extraction, until no end was late. Two rounds were needed. The stage
took 29 minutes.

.. code-block:: text

   requests           slow setup     9.7 ps hold     9.1 ps, 0 ends late
   responses          slow setup    14.0 ps hold    95.4 ps, 0 ends late
   response_ready     slow setup    13.7 ps hold    69.2 ps, 0 ends late
   response_ready     fast setup   248.3 ps hold     0.6 ps, 0 ends late
   l2_requests        slow setup    48.9 ps hold    73.5 ps, 0 ends late
   l2_request_ready   slow setup    12.6 ps hold    91.4 ps, 0 ends late
   l2_fills           slow setup     7.1 ps hold    37.7 ps, 0 ends late

Results
-------

=====================================  ================  ==============  ==============
figure                                 base, ECO budgets  i1              i2
=====================================  ================  ==============  ==============
setup WNS, slow (stage's timer)        -55.7 ps          -23.3 ps        +7.1 ps
port ends late                         29                42              0
hold WNS, fast                         +3.1 ps           +1.5 ps         +0.6 ps
worst port group                       requests          l2_fills        l2_fills
cells added / resized / moved          0 / 0 / 0         0 / 74 / 28     0 / 205 / 295
limit on added and moved (10%)         3,891             3,891           3,891
router's DRC markers after the stage    6,064             23,343          19,914
open nets after the stage              0                 43              1
equivalence with the frozen RTL        passed (t7)       passed          passed
=====================================  ================  ==============  ==============

The counts are those of ``eco_count.rpt``, which compares the DEFs with
fill and taps left out (38,917 instances of the top). Both partitions count
0 of 730 (``l1_bank``) and 0 of 1,191 (``l1_resp``), since the revision
reuses them. The equivalence proof of i2 took the netlist without its scan
outputs, with the partitions as black boxes and the scan enable at 0, and
ended in 10 s (``tools/logs/io_eco_equivalence.txt``). The same script
failed, as it should, on the base netlist with one AND2 changed to an OR2.

Sign-off of i2
--------------

``signoff run signoff/l1_cache_eco.toml --out build/so_eco`` ran whole in
18 minutes and ended in SIGNOFF FAIL, with the checks that the base fails
in run t7 and no other (excerpt in ``runs/signoff/l1_cache_eco_i2.txt``).
``frozen`` passed: the ports, the clock tree, the outline and the pins
other than the 617 L2 pins are those of the base. ``sdc``, ``equiv``,
``rtl``, ``levels`` and ``goals`` passed, and so did ``parasitics``, which
failed in t7 on a stale pending row.

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 206 s
           fail setup/func/SS: -0.001559 ns (at least 0), u_l2_request.g_bank[1].u_request_queue.g_slot[1].slot_entry[54]$_DFF_P_/QN to u_l2_request.l2req_data[57]$_DFF_P_/D; 1 of 17911 endpoints miss
           fail hold/func/FF: -0.002952 ns (at least 0), resp3_ready to u_resp/resp3_ready; 4 of 17903 endpoints miss, by 0.007485 ns in all
   FAIL  clocks       14 of 16 items passed, 975 s
           fail slew/func/TT: 73.307 ps (at most 60), u_l2_request.l2req_data[98]$_DFF_P_/CLK; 47 of 7529 pins over

=================================  ===============  ===============
sign-off figure                    base (t7)        ECO (i2)
=================================  ===============  ===============
setup, func, slow                  -49.2 ps         -1.6 ps
hold, func, fast                   +2.1 ps          -3.0 ps
port skew                          34.5 ps          45.7 ps
clock-pin slew, typical            66.7 ps          73.3 ps
router violations                  7,198            23,081
shorts (routing check)             1,612            7,731
DRC markers judged                 1,110            2,985
IR drop, VSS                       2.22%            2.22%
=================================  ===============  ===============

Every setup end of the ports meets the ECO budgets at sign-off. The late
setup end lies inside the top, on a wire from a request queue in ec into the
output register across the north-east corner. The hold miss is on the
``respK_ready`` paths whose hold cells the stage resized for setup: the
stage kept 2 ps of hold behind each cell and read +0.6 ps at the end, and
sign-off reads them 3.6 ps worse. A hold margin of about 6 ps on those cells
would cover that gap. The new router violations lie in the north-east
corner, and the rows ``l1_cache_eco:*`` of ``signoff/pending`` carry them.

What was not checked
--------------------

The two trials ran with 2,400 s for the router, not the 3,600 s that
``make signoff`` gives it, and no ``make signoff`` from a clean checkout
has run the stage. The pending rows of the ECO revision were written after
its sign-off run, which was not run again with them. The ``sdc`` check was
not run on a bad input to see it refuse the base budgets under this
configuration.
