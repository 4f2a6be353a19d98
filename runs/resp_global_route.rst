Global route of the response partition
======================================

Run b3 took ``l1_resp`` from the placed database of run p7 through the clock
tree and repair, and stopped at global routing with overflow, as the flow
does before any detailed routing. The outline is 271.0 x 34.3 um.

After the tree and repair the partition held 32,141 cells at 63.3%
utilization, 5,463 of them hold cells. Setup at the slow corner was
-107.6 ps, from ``resp1_ready`` into the clock gates of the skid buffers of
bank 2, and hold at the fast corner met at 6.8 ps.

The global router ended with 63,274 tracks of overflow, all of it on the
horizontal layers (resource, demand, usage, and the largest horizontal and
vertical and total overflow):

::

    M2   189725  171703   90.50%   31 / 0 / 23264
    M4   242315  227089   93.72%   14 / 0 / 21252
    M6   146518  144577   98.68%   10 / 0 / 18710

Half of the die (51%) asks for more tracks than detailed routing can fill,
and the gcell at (28.5, 3.4) um for 293% of them.

The vertical layers M3 and M5 are 46% and 30% used. The worst place is the
east edge of the lane output region at the west end, where the four lanes'
rotated data and the returns of all four banks meet.

The repair does not cause it. The placed database of run p7, routed with
the capacity adjustment cut from 0.25 to 0.05, still left 33,054 tracks of
overflow and 53% of the die over capacity, with the same hot spot. Holding
hold repair back would remove at most the 5,463 hold cells, a fifth of the
cells, which is far less than the overflow.

==========================  ==========  ==================  =============
Database                    adjustment  overflow (tracks)   die over 100%
==========================  ==========  ==================  =============
placed (p7)                 0.05        33,054              53%
after tree and repair (b3)  0.05        36,208              58%
after tree and repair (b3)  0.25        63,274              51%
==========================  ==========  ==================  =============

The partition needs more horizontal tracks where the returns converge: a
taller outline, or the returns and the crossbar arranged so that fewer of
them run west through the strip. That is a floorplan change, and no detailed
routing, GDS, views or sign-off of ``l1_resp`` were run.
