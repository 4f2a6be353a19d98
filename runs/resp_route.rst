First route of the response partition
=====================================

Runs r4 to r7 (commit e1e0cbb, with RTL edits of other partitions open in
the working tree) take ``l1_resp`` from the floorplan without the solid
output region (see the record of the output region) to a routed, filled
database, GDS and views. Run r7 is the one that the floorplan script now
gives. Repeated at commit c0189f7 with the script as it stands, it gave the
same figures to the last digit.

Pin order
---------

Run r2 had the response pins grouped lane by lane, run r4 interleaved bit by
bit as before. At global placement the trial route overflowed by 12,334
and 11,041 tracks, so the order makes little difference to the partition.
The interleaved order stays, because the top's response pins are
interleaved the same way and the hub then needs no permutation.

Run r5 lowered the placement density from 0.66 to 0.60 and overflowed by
13,297, so the density stays at 0.66. Run r6 is r4 from the cleaned
floorplan script and gave the same figures to the last digit.

Output columns
--------------

Without any region the placer spread the output registers from x = 1 to
196 um (mean 79 um), and after global route the response outputs missed
their budget by up to 139 ps (``resp1_data[14]``). Run r7 puts the output
registers and their port buffers (2,104 cells, 434 um2) into five columns
of 4 um at a pitch of 9 um over the west 45 um. The rotators, port repair
buffers and all other cells take the gaps, so no edge of the region forms
a wall. The output registers then sit between x = 1 and 40 um, and no
response output is among the worst paths.

The router ended with no gcell edge short of tracks, so the flow went on
to repair and detailed routing. Detailed routing ended clean:

::

    M2   189619  160066   84.41%   4 / 0 / 4292
    M4   242315  221542   91.43%   3 / 0 / 6832
    M6   146518  136542   93.19%   3 / 0 / 5918
    Number of violations = 21.
    Number of violations = 0.

Results
-------

=====================  ==========  ==========  ==========  ==========
figure                 r0          r4 / r6     r7 global   r7 final
                       (tree)      (route)     route       (extracted)
=====================  ==========  ==========  ==========  ==========
overflow (tracks)      62,035      13,228      17,051      routed
DRC violations         not routed  not routed  not routed  0
WNS (ps)               see note    -202.2      -185.0      -144.6
TNS (ps)               see note    -17,669     -8,826      -6,247
logic WNS (ps)         -25.9       -146.0      -110.4      -87.4
hold, fast (ps)        1.6         9.6         7.7         3.3
cells                  30,729      36,342      36,969      36,969
cell area (um2)        5,304       5,801       5,779       5,779
utilization            61%         67%         67%         67%
=====================  ==========  ==========  ==========  ==========

r0 ran with the constraints before commit aa06ef0, whose scan paths make
its WNS and TNS meaningless. Antenna checks found nothing, as the kit has
no antenna rules. SLVT cells are 4.9% of the final cells.

A detailed route of the r4 database after the tree, outside the flow, also
ended with no violations, both with the flow's adjustment of 0.25 and with
0.10 on M3 to M6. The lower adjustment cut the global-route overflow of
the same database from 12,527 to 321 tracks, but since the router already
closes at 0.25, the shared setting stays.

Remaining misses
----------------

Every failing path starts at a ``respK_ready`` input, whose budget leaves
about 330 ps inside the partition, and ends at the control of a skid
buffer (pointers, occupancy, credit or the clock gate of the head). The
lane arbiter and the skid controls are placed through the middle of the
strip, since the skid buffers of banks 1 and 3 lie up to 250 um from the
ready pins.

::

    Startpoint: resp0_ready (input port clocked by clk)
    Endpoint: g_bank[0].u_skid.occupied[1]$_DFF_P_
                          530.0  898.8 v input external delay
                                 -87.4   slack (VIOLATED)

The worst path over all ends at the enable of the head clock gate of bank
2 (-144.6 ps). Its data takes 235 ps inside the partition, but the clock
gate is clocked 144 ps after the clock source while the input delay counts
from the mean arrival at the registers (369 ps), which costs the path
225 ps. That is a matter of the tree, and of where the gate sits in it.

Not checked
-----------

No sign-off was run on r7. The GDS and the three timing views were written
but not compared with the top. Timing at the fast corner was only read off
the flow's report.
