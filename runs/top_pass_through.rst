Top floorplan with the fill pass-through, runs q1 to q7 and t2
===============================================================

These runs take ``l1_cache`` from the floorplan through the clock stage and
the global route on the routed views of the partitions (LEF and one
Liberty view a corner), and count the channel cuts with
``flow/channels.tcl``. Runs q1 to q7 changed the floorplan script between
runs and were judged at global route; t2 is the committed flow through
detailed routing and the final stage. Timing rests on the partitions'
views and on placement or global-route parasitics, so every figure is an
estimate until sign-off.

Clock plan
----------

With routed views the partitions' clock pins were fed so that the pin
itself reached the top's mean register arrival, about 500 ps, and the
partitions' own trees (254 ps in the bank, 308 ps in ``u_resp`` at the
slow corner, from the max_clock_tree_path tables of the views) came on top
of that. The clock stage then found 7,338 hold violations and stopped hold
repair at its cap of 6,059 buffers. The feed now aims each pin at the mean
less the partition's insertion delay, and a ladder of buffer sizes on the
long feed wire takes up the 30 to 50 ps between the levels of the tree::

    clock: u_bank0 fed from clknet_0_clk through BUFx24 at 241.9
    clock: u_resp fed from clk through BUFx12f at 211.4
    clock: port registers within 30.9 ps of the mean 517.7

Fill bus
--------

In q1 and q2 the fill register and the L2 request queues sat in ec beside
``u_resp``, with the banks' fill and L2 pins at the end of their east edge
that faces it. The cut beside ``u_bank1`` carried the fill port, 308 nets,
down ec, and the corner where ec meets the channel above ``u_resp`` carried
the port, the fill bus to ``u_bank1`` and the bus to ``u_bank0`` westward.
No arrangement of these three within 9.8 um channels fitted, so the RTL
changed: banks 1 and 3 pass the beats of banks 0 and 2 on through a
register, and the fill bus reaches only the east column (design review,
row A1). The bank's fill pins moved to the far end of its east edge, beside
the data macros, so that the fill register can sit under the fill pins in
the north-east corner.

Fences
------

Runs q3 to q5 fenced the fill register, the request queues and the store
data queues around the north-east corner. The overflow grew to 193,626 and
549,176 tracks, with 1,503 nets at the north channel's middle cut above
``u_bank1`` and up to 2,116 in ec. The cause was the fences themselves:
global placement keeps every cell outside a group out of its region, so the
unnamed logic between fenced registers and their ports was evicted. The
inverters that drive ``l2req_data`` sat at x = 99 um, 130 um from both their
register and their pins::

    _17360_ INVx2_ASAP7_75t_R 99.684 333.18
    u_l2_request.l2req_data\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R 230.31 332.91

A group now takes in each unnamed cell that connects mostly to its members
(904 cells in q5). With all L2 logic fenced the corner was still too full
(q5, 294,259 tracks); with only the output register fenced under its pins
and the rest left to the placer (q6), the overflow fell to 11,907 tracks.

=====  ===========================================  =========  ===========  ===========
run    change                                       overflow   setup (ps)   hold (ps)
=====  ===========================================  =========  ===========  ===========
q1     feed by insertion delay, fill in ec          54,074     -106.3       -6.4
q2     bank pins compressed toward ``u_resp``       72,160     -2.7         -73.2
q3     pass-through, L2 logic fenced north-east     193,626    -244.6       -59.8
q4     store data queues fenced beside it           549,176    -1,784.6     -493.8
q5     fences take in their glue                    294,259    -1,408.5     -59.1
q6     only the output register fenced              11,907     -93.0        -69.1
q7     hold repaired 4 ps past the uncertainty      13,094     -4.5         -22.9
=====  ===========================================  =========  ===========  ===========

Overflow is that of the router's global route of the clock-stage database;
setup and hold are those of the clock stage at the slow and fast corner,
worst of the two for hold.

Where q7 overflows
------------------

Most of the remaining overflow lies in two 20 um bins of the hub beside the
corners of ``u_resp``, where the 307 response pins on each of its north and
south edges turn west into the hub, beside the lane buffers and their hold
cells (3,877 of the hub's 11,071 cells)::

    (0, 140) 4242 H 3215 V 1027  resp3_data:1234 resp1_data:1045 ...
    (0, 180) 2727 H 2701 V 26    resp0_data:920 resp2_data:920 ...

The hold cells come mostly from three kinds of path: inputs, which the
derates hold against twice the tree's latency with no common path to give
back (about 36 ps at the fast corner), register-to-register buses between
clock-gated branches, which the tree builder balances coarsely (store
register to store data queues, 1,753 ends at -35.7 ps), and the lane
registers among themselves. Hanging the lanes' clock gates one level higher
in the tree (a run between q6 and q7) clocked them 20 ps earlier at the slow
corner but only 5 ps at the fast one, took the port skew to 75.7 ps, and
saved no hold cells, so it was not kept.

Run t2
------

t2 is the committed flow at this point: the top's global route goes on with
its overflow (12,752 tracks) and the detailed router stopped on its time
limit after three passes::

    Number of violations = 135724     first pass
    Number of violations = 730700
    Number of violations = 461498
    Number of violations = 117826

Extraction then refused the layout (RCX-0577, 5,547 faults). The flow now
gives the top six passes of the router, so that the result does not depend
on the time limit, and extracts a level that routes with overflow with its
shorts. On t2's routed database the final stage read setup -34.6 ps and
hold -130.3 ps at the slow corner and -119.9 ps at the fast one.

Not run or not checked
----------------------

Each run was placed once. No run of this record reached sign-off. The cuts
of ec and vc beside the pass-through were not counted separately. Whether a
longer detailed route converges on q7's global route is untested.

Run t3: make signoff from a clean checkout
------------------------------------------

Run t3 is ``make signoff`` on a clean checkout of commit b9f94db: the
partitions from synthesis to their ECO databases, GDS and views, then the
top on those views with four passes of the detailed router. Its GDS merge
wrote no file and no error (the partitions' LEF views and GDS were not read
in), so the top's GDS was merged again with commit f45f43b before the top's
sign-off run, which ran with commit 27e9db6 (patience 3). Both partitions
gave SIGNOFF PASS again (28 and 27 checks passed), and the top::

    SIGNOFF FAIL l1_cache (not signed off): 21 passed; failed: routing, ir,
        drc, lvs, parasitics, slack, clocks, electrical, record
    fail setup/func/SS: -0.17603 ns, u_lane0.head_entry[59]$_DFF_P_/QN to
        u_bank1/req_tag[31]; 291 of 17911 endpoints miss
    fail hold/func/FF: -0.015575 ns, u_bank3/pass_data[254] to
        u_bank2/fill_data[254]; 86 of 17903 endpoints miss
    fail opens: 98 of 53242 signal nets open
    fail drop/VSS: 2.1667 % (at most 1), 15.2 mV at u_resp
    fail gds/cells: u_bank2 (l1_bank) is not at its place in the GDS,
        u_bank3 (l1_bank) is not at its place in the GDS

The global route ended 13,465 tracks over, the detailed router left
89,649 violations after four passes, and the ECO stage (1,418 cells
added, 7,770 resized) left 140,040. The mirrored banks land away from their
DEF places in the GDS merge, which the DRC and LVS failures follow; the
merge has not been corrected. The project's checks on the final layouts:

=====================  ======  ===============================================
check                  result  figure
=====================  ======  ===============================================
reset_x (RTL, netlist) PASS    12 control outputs known after rst_n, 2 after apb_rst_n
scan_shift             PASS    12 chains, 42,834 flops
slvt_share             PASS    top 18.7%, bank 7.0%, u_resp 4.4%
flat_timing            FAIL    setup -212.0 ps (func, slow), hold -21.0 ps (shift, fast)
clock_tree             FAIL    clk skew 125.0 ps over 47.2 ps (func, fast)
outlines               FAIL    u_resp 64.8% placed, 64.0% allowed; channels pass
=====================  ======  ===============================================
