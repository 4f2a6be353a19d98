Hold on the request and fill inputs, run h1
===========================================

Run t7 left 14,044 hold cells in ``l1_cache``, about a third of its 38,912
placed cells. Each hold cell was traced through buffers and logic to the
register pins that it feeds, in the netlist of t7's global route (the same
count as its final netlist). Half of them pad the paths from the request and
fill pins, where every input bit loaded two registers: both slots of a lane
buffer's store data, or head and tail of the fill buffer.

=================================================  ==========
register pins fed                                  hold cells
=================================================  ==========
lane store data and mask slots, data input         4,660
lane head and tail entries, data input             723
fill buffer head and tail, data input              1,614
other data inputs                                  1,350
scan inputs (mostly the L2 store data queues)      5,542
other pins                                         155
=================================================  ==========

The lane slots sit below their clock gates, and at t7's clock stage they
were clocked 69 ps after the register clock to which the input delays refer,
so every path from a request pin asked for about that much delay at the slow
corner:

::

    Startpoint: req0_data[5] (input port clocked by clk)
    Endpoint: u_lane0.g_slot[0].data[5]$_DFF_P_
     431.9   input external delay
     485.4 ^ hold18559/Y (HB3xp67_ASAP7_75t_R)
     526.1 ^ hold18560/Y (HB2xp67_ASAP7_75t_R)
     500.8 ^ u_lane0.g_slot[0].data[5]$_DFF_P_/CLK
      64.3   slack (MET)

Change
------

The store data and mask of a lane buffer (288 of its 350 bits an entry) now
shift through a newer and an older slot on every push, so only the newer
slot loads from the pins. The lane registers which slot holds the store that
it popped, and the store register reads it from there a cycle later, as
before. Ready, the head fields and the popped data keep their cycle timing
and values. The head and tail of the request fields still load from the
pins, because the head drives the request pins of the banks with no register
between (46.1 ps of setup slack in t7).

The fill buffer is unchanged. Its head drives ``fill_data`` to both bank
columns with no logic between, and in t7 that bus had the least setup slack
of the top's paths into the banks:

::

    Startpoint: u_fill.head_entry[247]$_DFF_P_
    Endpoint: u_bank3 (fill_data[247])
      534.5 ^ u_fill.head_entry[247]$_DFF_P_/CLK
     1049.7   data arrival time
       33.8   slack (MET)

A shifting pair would put a registered select fanned out to 266 bits and a
two-way multiplexer on that path. The same structure in front of the store
register took 318 ps in t7 from the select register's output to the output
of the AND-OR cell, against 33.8 ps of slack here. Seven of these endpoints
have less than 100 ps.

The assertions of the response skid buffer no longer wait for a flag that an
initial block set. They are checked while the skid buffer's reset input is
high and fail only on a known violation, since the state is unknown in a
four-state run until the first reset. The coverage exclusion that named the
flag's branch was removed from the configurations of ``l1_cache`` and
``l1_resp``.

Results
-------

Synthesis and the layout of run h1 (floorplan to global route, on t7's
routed partitions) used the changed RTL. The figures of t7 are from its own
synthesis and global route.

=============================================  ==========  ==========
figure                                         t7          h1
=============================================  ==========  ==========
synthesized cells                              15,165      16,359
synthesized registers                          7,529       7,521
register data inputs loaded from input pins    4,555       3,399
endpoints missing hold at the clock stage      5,385       4,210
hold cells after global route                  14,044      14,497
of them on lane store slot data inputs         4,660       2,317
of them on lane head and tail data inputs      723         592
of them on fill buffer data inputs             1,614       741
of them on scan inputs                         5,542       7,600
setup WNS after global route                   -190.4 ps   -110.1 ps
hold WNS after global route                    +3.9 ps     -31.1 ps
overflow after global route (tracks)           6,757       9,914
=============================================  ==========  ==========

The request data and mask pins now load one register each (1,152 fewer pin
loads), and the hold cells on the store slots' data inputs fell by half. The
fill buffer's fell by as much with no change to it, so part of the gain is
the spread between two layouts. The total did not fall, because hold cells
on scan inputs rose by 2,058 (1,530 of them into the L2 store data queues
and 963 into the older slots). The scan chains are stitched by location, so
a chain link often joins registers under different clock gates, and such
links took more hold cells in h1. Most of the 1,194 added cells are
inverters between the slots, because the flops have an inverted output only.
One clock gate now serves both slots (576 registers, four buffer levels
below the gate against three), and the newer slot is clocked 78.5 ps after
its reference register, against 69 ps in t7, which leaves each request pin
path about 10 ps more to pad. The hold WNS of h1 is on a return path from
``u_bank3`` into ``u_resp``, which the change does not touch. The overflow
grew in ec and vc and fell slightly in the hub, where the lane buffers sit.

All 12 testbench runs pass in the four-state simulator, also on the
synthesized netlist of the top for four of them. Sign-off's design, bench,
coverage and mutants items pass for ``l1_cache`` and ``l1_resp`` (lines and
branches 100% at both, mutants 86.7% and 85% for the top, 93.3% and 80% for
``u_resp``, as in t7), and design, bench and coverage for ``l1_bank``. The
four-state reset check passes on the RTL.

Not checked: h1 stopped at global route, so detailed routing, the ECO stage,
sign-off timing and the equivalence of a placed netlist were not run.
