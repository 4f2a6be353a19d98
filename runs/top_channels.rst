Top channels at global route
============================

Runs g1 to g6 take ``l1_cache`` through the clock tree and global routing on
the hardened partitions, and measure track demand at cuts across every top
channel. The top reads the routed views of ``l1_bank`` (LEF and slow
Liberty of run b4) and the placed abstract of ``l1_resp``, which does not
route yet. The top's back end is driven by ``flow/l1_cache.mk``:

::

    make -f flow/l1_cache.mk BLOCK_VIEWS=routed VIEWS_BUILD=build global-route-l1_cache
    make -f flow/l1_cache.mk BLOCK_VIEWS=routed VIEWS_BUILD=build channels-l1_cache

``channels-l1_cache`` runs ``flow/channels.tcl``. Where the flow stopped on
overflow, it routes the clock tree database again with the same layers and
capacity adjustment and the overflow accepted, and then counts, at each cut,
the nets whose route guides cross the cut on each layer. Tracks are those of
the layer's track grid inside the channel, less those under supply straps.
The router derates M2 to M6 by a quarter on top of that. Each net is traced
back through buffers to the cell or partition pin that drives it, which
names its bus. Timing figures rest on the partitions' Liberty views and are
estimates.

The flow's own global route stopped with overflow in both runs that reached
it (g1 and g6), so no run went on to repair, detailed routing or GDS. In g1,
on the ``l1_resp`` abstract from before a change to its floorplan script, it
ended with 68,316 tracks of overflow. The router named the hub beside ``u_resp`` as the
worst place (398% of what detailed routing can fill, at x = 10.3 um and
y = 158.5 um), where 1,621 nets must cross the hub between ``u_bank2`` and
``u_resp`` against 1,325 tracks. In g6 it ended with 67,277 tracks, within
0.1% of the channel route of the same database.

North channel above ``u_bank1``
-------------------------------

The channel is 10 um high, with 622 raw horizontal tracks (258 on M2, 208 on
M4 and 156 on M6), of which 588 are free of straps. In g2, with the top's
logic left to the placer, the cut at the east quarter of ``u_bank1`` carried
521 nets:

::

    north_bank1_east   M2      248.0     258      16     242     216     89%
    north_bank1_east   M4      248.0     208       0     208     225    108%
    north_bank1_east   M6      248.0     156      18     138     140    101%

    north_bank1_east by source
      l2 region output l2req_data            201
      fill                                   174
      other                                   49
      l2 region output l2req_mask              9

The fill bus ran west from the fill register under the L2 pins to ``vc`` for
banks 0 and 2, as the second review of the plan predicted. The store data
crossed here as the outputs of the L2 output register (about 210 nets),
which the placer had spread westward towards the store data queues. The L2
requests of banks 0 and 2 did not cross: the placer had already put all
four request queues in ``ec`` beside ``u_resp``, and those requests ran
through the channel above ``u_resp`` (57 and 41 nets at its cut under
``u_bank1``). The north channel held 21,481 of the 48,050 tracks of
overflow.

The review case therefore holds. With the fill bus there, the channel above
``u_bank1`` needs 89% of its raw tracks at the east cut and over 100% on M4
and M6, well beyond the 75% that the router leaves after its derating.

Fix and result
--------------

Run g3 places the fill register (``u_fill``, 549 cells) and the L2 request
queues of banks 0 and 2 (232 cells) in a region in ``ec`` beside
``u_resp``, and puts the ``l2fill`` pins at the east end of the L2 pin span,
next to ``ec``. The fill bus then leaves ``ec`` westward through the channels
above and below ``u_resp``. Run g6 repeats g3 and gave the same figures.

Two other arrangements were tried and dropped. Run g4 put the fill register
in ``ec`` under its pins, and the router still sent its bus to ``vc`` along
the north channel. Run g5 kept the register there and fed banks 0, 2 and 3
through 264 repeaters where ``ec`` meets the channel above ``u_resp``. The
bus to ``u_bank1`` and the pins still crowded the east end of the north
channel, and the long way round left ``u_bank0/fill_data[243]`` 219 ps late
after the tree.

==============================  ======  ======  ======  ======  ======
Nets at cut                     usable  g2      g3      g4      g5
==============================  ======  ======  ======  ======  ======
north, ``u_bank1`` west         588     454     428     482     289
north, ``u_bank1`` middle       588     513     393     483     286
north, ``u_bank1`` east         588     521     242     852     914
above ``u_resp``, bank 1        568     251     176     140     279
below ``u_resp``, bank 3        578     229     327     251     334
hub beside ``u_resp``           602     487     492     468     478
``vc`` over ``u_resp``, M7      135     61      57      63      68
``ec`` beside ``u_bank1``       601     406     483     458     522
``ec`` beside ``u_resp``        587     409     422     453     458
total overflow (tracks)                 48,050  67,234  96,804  102,122
die over 100%                           6.6%    8.7%    13.0%   15.2%
==============================  ======  ======  ======  ======  ======

Runs g4 and g5 were counted by an earlier copy of the script that rounded
the channel edges down to the micron. Recounted so, g3 differs from the
figures above by up to 13% at single cuts, which does not change the
ranking.

At the east cut of g3 the fill bus is down to 111 nets, the rest being the
L2 output register's wires to its pins. The price is in ``ec``. The
``l2fill`` pin nets now run down ``ec`` to the region, and the bus to
``u_bank1`` runs back up beside them, so the cut beside ``u_bank1`` rose
from 406 to 483 nets (M7 at 108%). The region's corner at (278, 180) um is
the tightest place of the die, at 757% of what detailed routing can fill.

=========================  ==========  ==========
Overflow (tracks)          g2          g3 and g6
=========================  ==========  ==========
M2                         15,160      15,727
M3                         3,903       12,081
M4                         14,244      14,837
M5                         2,359       8,609
M6                         12,376      14,699
M7                         8           1,281
north channel              21,481      5,694
``ec``                     1,595       14,943
above ``u_resp``           2,846       3,125
below ``u_resp``           3,381       10,365
hub                        5,066       4,974
``vc``                     343         546
gcells on partition edges  6,339       14,947
=========================  ==========  ==========

The regions come from the router's congestion report, by the place of each
crowded gcell. The hub and the gcells along the partitions' edges overflow
whatever the fill register does. The hub beside ``u_resp`` carries the
response nets (332 in g3) from the west end of ``u_resp`` to response pins
that extend 36 um above and below it, and its M7 is over its tracks in
every run.

Timing and clock
----------------

In the table of runs, g1 to g5 carry the timing of the clock stage and g6
that of its global routes.

At the clock stage of g6 (placement parasitics), setup at the slow corner is
-75.8 ps (``u_l2_request.u_out_gate.u_icg/ENA``) and hold is met at both
corners (+12.8 and +3.9 ps). On the overflowing global routes of g6, setup
at the slow corner is -335.5 ps from ``u_sd.bank_sd_start[15]`` to
``u_bank0/sd_start[15]``, and hold at the fast corner is -46.9 ps from
``sd_start[33]`` to ``u_sd.bank_sd_start[33]``. Both rest on detoured
routes and will move once the top routes.

==================================  =========  =========
Clock insertion, g6 (ps)            slow       fast
==================================  =========  =========
top registers                       407-508    227-300
top registers, mean                 482        not read
``u_bank0`` to ``u_bank3`` clk pin  476-488    not read
``u_resp`` clk pin                  493        not read
inside ``l1_bank`` (views)          181-236    113-146
inside ``l1_resp`` (abstract)       0          0
==================================  =========  =========

The clock step hangs each partition's clock pin on the tree at the mean
arrival of the top's registers, as it does for SRAMs. The bank's registers
are therefore clocked at about 660 to 720 ps, 180 to 240 ps after the
top's. The placed abstract of ``u_resp`` has no tree, so its real insertion
is unknown until that partition is routed.

Not run or not checked
----------------------

The fast scene reads the slow views of both partitions, because
``corner_libraries`` gives it every library that is not a kit library, so
fast-corner figures at the partition pins are not real fast-corner figures.
No clock plan balances the partitions' insertion delay yet. No detailed
routing, DRC, antenna check or GDS of the top was run. The RTL, the
constraints and ``flow/l1_resp.tcl`` changed while these runs were made.
All runs use one synthesized netlist of the top. Runs g2 to g6 use one
``l1_resp`` abstract, and g1 an earlier one.
