Clock tree trials against the flat skew bound
=============================================

The project's clock-tree check reads the late rising arrival at every
register and macro clock pin of the whole hierarchy and bounds their spread
at 5% of the period, 47.2 ps. Run f4 reads 131.4 ps at the slow corner and
101.5 ps at the fast one. These trials ask how far each level's tree can
come down with the tree builder's own options, before any full run is spent
on it. Each starts from run f4's placed database of its level and runs the
flow's clock stage with one setting changed; the bank and ``u_resp`` trials
go on through routing and the ECO stage, and their spread is read on the
routed layout with the check's own timing script at the slow corner. None
of them went into a sign-off run.

Where the spread lies in f4
---------------------------

======================  ========  ==================  ===========
level                   sinks     slow arrival (ps)   spread (ps)
======================  ========  ==================  ===========
``u_bank3``             6,406     449.4 to 490.2      40.8
``u_bank0``             6,142     463.9 to 504.6      40.8
``u_resp``              9,713     490.7 to 530.3      39.6
top's own registers     7,338     458.2 to 580.8      122.6
======================  ========  ==================  ===========

In the bank the free-running part of the tree alone spans 258.5 to
298.8 ps from the bank's clock pin, so the bank's spread is the tree's own
and not that of its clock gates. In ``u_resp`` the gated branches part in
two: the skid entries of ``g_bank[2]`` and the cross gates of two lanes
arrive about 25 ps after those of ``g_bank[1]``. At the top the latest
registers are the L2 store queues (554 to 581 ps), behind their slot gates
in the north-east corner, and the earliest top registers come about 90 ps
before them.

Bank
----

The flow builds every tree with a skew limit of 5% of the period. Below
about 63 ps the builder keeps no skew on purpose, and it picks between two
trees by the limit alone:

====================================  ==============  ===========  ==================  ==============
limit                                 builder's skew  mean (ps)    routed spread (ps)  ECO stage WNS
====================================  ==============  ===========  ==================  ==============
47.2 ps (f4)                          25.5 ps         285.1        40.7                +17.8 ps
0 (no skew on purpose)                25.5 ps         285.1        41.2                +11.9 ps
9.4, 14.1 or 23.6 ps                  12.8 ps         298.8        23.2                +5.7 ps
14.1 ps, clusters of 12 within 25 um  19.4 ps         308.4        33.7                +5.2 ps
====================================  ==============  ===========  ==================  ==============

The tighter tree halves the bank's spread (19.8 ps at the registers alone,
the SRAM clock pins up to 313.4 ps), but it comes 14 ps later and leaves
the bank 5.7 ps of setup where f4 kept 17.8 ps, and hold at the fast corner
drops from 7.9 to 6.1 ps.

u_resp
------

With a limit of 14.1 ps the builder reported 9.4 ps on placed wires, and
the routed layout spread over 41.0 ps (319.9 to 360.9 ps), against 39.6 ps
in f4, 30 ps later on average. The first net below the clock gate of a
``g_bank[2]`` skid entry loads 25.0 fF on placed wires and 38.0 fF routed,
and the two buffers below it take 21 ps longer, so the builder balances
gated branches on wires that routing lengthens unevenly.

repair_clock_tree on the routed layouts
---------------------------------------

The layout tool's repair of a standing tree was run on f4's routed bank and
``u_resp``:

.. code-block:: text

   bank, -max_skew 10, with or without -no_timing:
       Routed: skew 51.3 ps ... Round 1 undone: skew 51.7 ps
   u_resp, -max_skew 15 -no_timing:
       Routed: skew 59.3 ps ... Round 1 undone: skew 50.4 ps, ... setup slack -19.6 ps

Its skew counts the early and late derates too. Where it lowered the skew,
``u_resp`` lost 22 ps of setup, and the round was undone.

Top
---

The top's clock stage was run from f4's placement with the builder's other
options:

==========================================  ==============  ==================  ======================
option                                      builder's skew  latency (ps)        slew at a register
==========================================  ==============  ==================  ======================
f4 (limit 47.2 ps)                          75.5 ps         417.7 to 493.3      99.2 ps
limit 18.9 ps                               75.5 ps         417.7 to 493.3      99.2 ps
clusters of 16 within 25 um                 72.9 ps         494.0 to 566.9      59.1 ps
BUFx8 to BUFx24 only                        56.2 ps         519.3 to 575.5      93.0 ps
-max_slew 45 ps                             102.7 ps        446.5 to 549.2      61.6 ps
==========================================  ==============  ==================  ======================

The top's registers sit in channels about 10 um wide round the partitions,
and the builder does not come under 56 ps on placed wires, before routing
adds its share. The best of these is also 80 ps deeper, and each ps of
depth costs hold at every input through the derates.

Result
------

With the builder's options the bank comes to about 23 ps, ``u_resp`` stays
near 40 ps and the top's own tree near 56 to 75 ps before routing. Even
aligned perfectly these spreads exceed the 47.2 ps bound, so no full run
was made with them, and the check stays open. Meeting it needs a tree that
the builder does not make: a hand-built distribution at the top (a spine
along each channel, balanced at the partitions' clock pins with their
insertion delay) and gated branches in ``u_resp`` balanced on routed wires.
