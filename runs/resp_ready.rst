Response ready off the skid controls
====================================

Run r8 takes ``l1_resp`` from synthesis to a routed, filled database, GDS
and the three timing views, with the lane's output stage changed as
described below. Everything else (constraints, floorplan and flow scripts)
is as in run r7 (commit 0ca5c33).

Cause
-----

In run r7 every failing path started at a ``respK_ready`` input. Each lane
stage moved on "empty or draining", so the ready reached the crossbar
register, the lane arbiter, every skid buffer's pop, its pointers, the
clock gate of its head and the credit in the same cycle. The skid buffers
of banks 1 and 3 lie up to 250 um east of the ready pins, and the input
budget leaves about 330 ps inside the partition.

Fix
---

The output stage of each lane now holds two entries, the output register
and one spare entry. The crossbar register moves into the output stage
whenever the spare entry is empty, and the spare fills only when the output
register is full and not taken. The signal that the crossbar register sees
is therefore the spare's valid flop. The crossbar register, the arbiter, the
skid pops and the credits depend on flops alone, and ``respK_ready`` reaches
only the output register and the two valid flags of its own lane. The hit
path is unchanged (skid at E5, crossbar register at E6, output register and
``respK_valid`` at E7, taken at E8), and with the ready held high the spare
stays empty, so each lane still takes one response a cycle.

No clock-gate enable depends on the ready. The spare entry is gated with
the enable "spare empty, crossbar register valid and output register full",
and it is loaded even when the output register drains in that cycle, in
which case the spare's valid flag stays low. The output register must hold
while ``respK_valid`` is high and the ready is low, so it has a plain
enable (a hold multiplexer on each bit) in place of its clock gate.

Cost
----

=====================================  ==========  ==========  ==========
figure                                 r7          r8          change
=====================================  ==========  ==========  ==========
flops after synthesis                  8,661       9,713       +1,052
cells after synthesis                  21,832      26,054      +4,222
cell area after synthesis (um2)        4,039       4,654       +615
clock gates                            same        same        0
outline (um)                           271.0 x     271.1 x     +4.9 high
                                       34.3        39.2
=====================================  ==========  ==========  ==========

The flops are 4 x 263 (the spare's data and id, and its valid flag). Most
of the other added cells are the two-level selection in front of each
output register bit. The outline is derived from the scan-mapped area at
54%, so ``u_resp`` and the die become 4.9 um taller.

Results
-------

The router again ended with no gcell edge short of tracks, and detailed
routing ended clean:

::

    M2              218072        166216           76.22%             3 /  0 / 4813
    M4              277297        242254           87.36%             3 /  0 / 6702
    M6              166909        149729           89.71%             2 /  0 / 5680
    [INFO DRT-0199]   Number of violations = 0.

=====================  ==========  ==========  ==========  ==========
figure                 r7 global   r7 final    r8 global   r8 final
                       route       (extracted) route       (extracted)
=====================  ==========  ==========  ==========  ==========
overflow (tracks)      17,051      routed      17,196      routed
DRC violations         not routed  0           not routed  0
WNS, slow (ps)         -185.0      -144.6      -39.8       -47.5
TNS, slow (ps)         -8,826      -6,247      -800        -2,128
logic WNS (ps)         -110.4      -87.4       -39.8       -47.5
hold, fast (ps)        7.7         3.3         9.2         5.5
cells                  36,969      36,969      38,848      38,848
cell area (um2)        5,779       5,779       6,352       6,352
utilization            67%         67%         64%         64%
=====================  ==========  ==========  ==========  ==========

The clock tree database met setup (+3.2 ps). SLVT cells are 4.0% of the
final cells.

Remaining misses
----------------

There are 182 failing endpoints, and each is the output register or the
spare valid flag of the lane whose ready starts the path (resp_data 173,
resp_id 8, spare_valid 1). No path from a ready leaves the west end.

::

    Startpoint: resp3_ready (input port clocked by clk)
    Endpoint: g_lane[3].u_lane.resp_data[45]$_DFFE_PP_
                      530.0  881.1 v input external delay
                             -47.5   slack (VIOLATED)

The ready of a lane drives about 265 flops. On the worst path its tree
takes 215 ps through three buffers, two of them added by hold repair
after the clock tree and left on the trunk. The output registers are also
clocked 58 ps ahead of the mean register arrival (293 against 351 ps),
from which the input delay counts. Both are matters of the tree and of the
repair of the ready nets, not of the logic.

Not checked
-----------

The routed netlist of r8, with its scan outputs taken off, was proved
equal to the RTL with the scan enable held at 0, and so was the netlist of
its global placement. The testbench passed every run in both simulators,
and the four-state reset check passed on the RTL. No sign-off was run, and
the four-state and scan shift checks were not run on netlists, because they
need the top's. The GDS and views were written but not compared with the
top, and the top was not rebuilt with the taller outline. Timing at the
fast corner was read off the flow's report.
