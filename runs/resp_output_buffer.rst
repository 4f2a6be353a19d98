Response output stage as a two-entry buffer
===========================================

Run r9 takes ``l1_resp`` with the output stage changed as described below.
Constraints, floorplan and flow scripts are as in run r8. The run reached
detailed routing, which stopped with 200 violations, and the final stage
failed at extraction, so no GDS and no views were written.

Cause
-----

In run r8 the output register of each lane had to hold while
``respK_valid`` was high and ``respK_ready`` low. The ready therefore drove
the hold multiplexer of all 265 output-register bits of its lane through a
215 ps buffer tree, and the 182 failing endpoints (WNS -47.5 ps) were all
such paths.

Fix
---

The output stage of each lane is now a buffer of two entries. An entry is
written only when its valid flag is clear, on a clock gate whose enable is
formed from the crossbar valid flag, the write pointer and the entry's
valid flag, all registers. An entry drained at an edge is not reused until
the next one, so ``respK_ready`` reaches no clock-gate enable and no hold
multiplexer. ``respK_data`` and ``respK_id`` are driven through a 2:1
multiplexer of the two entries, selected by a read-pointer flop. The ready
updates only the read pointer, the two valid flags and ``respK_valid``,
which stays a register. The hit path is unchanged (crossbar register at
E6, entry and ``respK_valid`` at E7, taken at E8), and with the ready held
high the entries are written in turn, so each lane takes one response a
cycle.

Cost
----

=====================================  ==========  ==========  ==========
figure                                 r7          r8          r9
=====================================  ==========  ==========  ==========
flops after synthesis                  8,661       9,713       9,725
cells after synthesis                  21,832      26,054      25,492
cell area after synthesis (um2)        4,039       4,654       4,622
clock gates                            32          32          36
outline (um)                           271.0 x     271.1 x     271.1 x
                                       34.3        39.2        38.9
=====================================  ==========  ==========  ==========

Against r8 the stage adds three flops a lane (write pointer, a second
valid flag and the read pointer) and one clock gate a lane, and saves 562
cells and 32 um2, because one multiplexer a bit replaces the hold and
selection logic. Against r7 it still costs 1,064 flops, 3,660 cells and
583 um2.

Results
-------

=====================  ==========  ==========  ==========  ==========
figure                 r8 clock    r8 global   r9 clock    r9 global
                       tree        route       tree        route
=====================  ==========  ==========  ==========  ==========
WNS, slow (ps)         +3.2        -39.8       -2.0        -49.7
TNS, slow (ps)         0           -800        -2          -1,256
logic WNS (ps)         0           -39.8       -2.0        -36.3
hold, fast (ps)        7.3         9.2         6.6         9.0
overflow (tracks)                  17,196                  47,528
cells                  37,335      38,848      37,885      40,047
cell area (um2)        6,237       6,352       6,220       6,386
=====================  ==========  ==========  ==========  ==========

The ready paths now pass after global routing (worst +5.0 ps, into
``resp_valid`` of lane 1). The 132 failing endpoints there are 111
response output paths (``respK_data`` and ``respK_id``, worst -36.3 ps on
``resp2_data[111]``), 12 paths from ``ret0_valid`` and ``ret2_valid`` into
the skid clock gates, 6 from the entry valid flags into the same gates, 2
from ``scan_en`` and one into a crossbar register. The worst output path leaves an entry flop clocked
80 ps after the mean arrival, behind the new entry gate, and spends 187 ps
in that flop's output:

::

    415.51 ^ clkbuf_leaf_7__09756_/Y (BUFx16f_ASAP7_75t_R)
    620.80 v g_lane[2].u_lane.entry_data[367]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    719.20 ^ _24875_/Y (AO22x2_ASAP7_75t_SL)
    747.13 ^ resp2_data[111] (out)
    -36.27   slack (VIOLATED)

Detailed routing ended at 200 violations, every one within 60 um of the
west edge (69 end-of-line keep-out, 64 shorts, 26 end-of-line spacing, 21
cut spacing, 17 corner spacing, 3 metal spacing):

::

    [WARNING DRT-9910] 200 violations are left after 9 rounds; this call does not close the route.
    [ERROR RCX-0577] 120 faults of the layout; no parasitics are kept.

The cause is the fence of the lane outputs. The floorplan places the fan-in
cone of the response ports up to the first flops, together with the cells
named ``u_lane.resp_*``, in the narrow columns at the west end. In r8 that
was the output register of each bit. In r9 the cone holds the output
multiplexers and the read pointer's buffer tree, while the two entries
(``entry_data``, ``entry_id``) match no name and are placed outside the
columns. Every response bit therefore brings two wires into the columns
in place of one, which nearly triples the overflow, and the entry flops
drive long wires to their multiplexers.

Next step
---------

The entry registers can be named so that the fence takes them with their
multiplexers, or the fence can name them. The columns were sized for one
register a bit and must then hold two, so their area needs checking. The
read pointer can be kept in one flop for every 16 data bits to remove its
buffer tree from the output paths, which the ECO budget (95 ps less than
the base) will need, because the output paths already miss the base budget.

Not checked
-----------

The testbench passed every run in Verilator and in the four-state
simulator with hit latency 8 and 128 bytes a cycle, and lint of
``l1_resp`` shows only the accepted waivers. No final timing, hold,
utilization or DRC figure exists for r9, no GDS or views were written, and
no equivalence check or sign-off was run.

Decision
--------

The change was not kept. The RTL of run r8 stays, because r9 did not route
and its output paths missed the base budget by 36.3 ps at global route. A
further attempt needs the entry registers inside the west columns of the
floorplan, which were sized for one register a bit.
