Output region of the response partition
=======================================

Runs r0 to r2 look for the cause of the global-route overflow of
``l1_resp`` in run b3. Run r0 repeats b3 at commit 05e34f3 (with the
constraint and RTL edits then open in the working tree, none of them in the
RTL of ``l1_resp``), and it ends the same way: 62,035 tracks of overflow
after the tree, all horizontal, with the worst gcell at (28.5, 27.4) um.

::

    M2   189598  181935   95.96%   29 / 0 / 23450
    M4   242315  235069   97.01%   13 / 0 / 20649
    M6   146518  148480  101.34%   10 / 0 / 17872

Cause
-----

The placer keeps every cell that is not in a group out of a region, even
an inclusive one. After the tree and repair of b3, the west 30.5 um of the
partition held the 1,082 members of ``lane_outputs``, taps and end caps,
and no other cell. The 1,052 port buffers that synthesis puts between the
output registers and the response ports therefore sat in a column at
x = 31 um, just east of the region, and each response bit ran from its
register east to its buffer and back west to its pin. The rotators, whose
outputs load those registers, were spread from x = 31 to 196 um (mean
84 um). In the placed database of p7 the nets that cross the line
x = 30 um are:

=============================================  ======
nets crossing x = 30 um (placed, p7)           count
=============================================  ======
rotator nets into the output registers         2,025
port buffer nets (register to buffer to pin)   1,052
other                                          60
total                                          3,137
=============================================  ======

The router has about 1,220 horizontal tracks across any vertical line of
the strip (see the record of the lane bands), so this line alone asks for
2.6 times what is there.

Fix
---

Run r1 put every lane's crossbar, rotator and output registers and every
skid buffer into regions that together covered the core. Global placement
stopped (GPL-0303, no free row area for the cells outside the regions),
which confirms that the regions act as fences for all other cells.

Run r2 removed the output region and kept only the four credit regions,
with the response pins grouped lane by lane. The same placement flow then
gives a quarter of the overflow:

====  =============================  ===================  ===============
Run   regions                        overflow after tree  logic WNS after
                                                          the tree (ps)
====  =============================  ===================  ===============
r0    output registers, west 30 um   62,035               -25.9
r2    credit registers only          18,780               -62.2
====  =============================  ===================  ===============

A detailed route of the r0 database outside the flow, with the flow's
capacity adjustment, ended with 79,691 violations after five passes and
was rising again. The same route of the later placement without the
output region (run r5) ended clean, as described in the record of the
routing.

Not checked
-----------

r0 to r2 ran with the constraints of the working tree before commit
aa06ef0, so their WNS and TNS over all paths count the scan paths and do
not compare with later runs. Their logic WNS does.
