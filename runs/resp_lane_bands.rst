Lane bands and the horizontal tracks of the response strip
==========================================================

Run r3 (commit e1e0cbb, with RTL edits of other partitions open in the
working tree) tried the arrangement that the floorplan section of the
architecture plan suggests: each lane's crossbar, rotator and output
registers in one band across a west block, so that lane data runs west on
its own tracks, and each skid buffer in the half of the strip that faces
its bank. The lanes' logic (1,776 um2 in the netlist of synthesis, found
by tracing the fan-in of each lane's registers and ports) was given four
bands of 8 um over the west 91 um at 70%. Banks 0 and 2 took the north and
south halves from 91 to 181 um, banks 1 and 3 the rest. Every region left
a free column of 1.5 um every 12 um for the cells outside the groups.

The trial global route of the placed database (capacity adjustment 0.25,
as in the flow) overflowed by 30,799 tracks, against 12,334 for r2 and
11,041 for r4, which leave the lanes to the placer. The worst gcell was at
(86.6, 6.8) um, on the east edge of the lane block. The arrangement was
dropped.

Tracks across the strip
-----------------------

The router's resource table, divided by its 475 columns of gcells, gives
the horizontal tracks across one vertical line of the 34.3 um strip. Power
rails on M2 and straps on M6 are already taken out.

=====  ============  ====================
layer  tracks        after the 0.25
                     adjustment
=====  ============  ====================
M2     562           399
M4     688           510
M6     455           308
total  1,705         1,218
=====  ============  ====================

Demand across the strip
-----------------------

Two lines bound what any placement must carry.

Every response pin lies in the west 20 um (west edge and the west ends of
the north and south edges) and every return pin east of x = 22 um. The line
x = 21 um is therefore crossed by at least the 1,052 response nets, or by
as many lane signals further upstream, which is 86% of the 1,218 tracks.

A block that holds all four lanes at 70% ends near x = 80 to 91 um. Its
east edge is crossed by the four skid heads (4 x 269 bits) and by the
returns of banks 0 and 2 whose pins lie over the block (their pins run at
0.385 um from x = 22 um, so about 2 x 269 x 69 / 104 = 357 at 91 um). That
is at least 1,433 nets, or 118% of the tracks, and r3 measured 1,563. The
skid buffers of banks 0 and 2 cannot sit under their own pins instead,
because the lanes and those two buffers need about 4,600 um2 of core at
70% and the core west of x = 126 um has 4,000 um2.

The placer avoids that edge by spreading the lanes through the strip. The
nets crossing each line (from the bounding box of each net, so a lower
estimate of the tracks it takes) then stay near the capacity over half of
the strip:

=======  ======  ======  ======  ======
x (um)   r0      r3      r4      r7
=======  ======  ======  ======  ======
15       1,361   1,042   1,007   1,111
30       2,439   1,255   1,231   1,225
60       1,354   1,391   1,267   1,288
95       1,361   1,563   1,248   1,287
130      1,317   1,273   1,174   1,268
165      1,190   781     1,051   1,202
200      1,096   627     894     1,072
=======  ======  ======  ======  ======

Across x = 30 to 135 um, r4 and r7 ask for 96 to 110% of the tracks after
the adjustment (1,168 to 1,336 nets), and about 75% of the tracks before it. No arrangement that
was tried gets the demand clearly under the adjusted capacity, so the
response strip at 34.3 um has no margin of horizontal wiring. That is a
finding for the outline, which is fixed at RTL freeze.

Not checked
-----------

r3 was judged at global placement and by a trial global route outside the
flow. No tree, repair or detailed route was run for it.
