Partitions with the fill pass-through, runs b10 to b12, r11 and r12
====================================================================

The bank gained the pass register (``fill_pass`` in, ``pass_*`` out),
four fill queue entries and new pins, and ``u_resp`` was rebuilt on the
bank's new width. Each run below is a whole ``signoff run`` of the ECO
database unless the row says otherwise.

Bank
----

Run b10 moved only the east pins (fill at the end beside ``u_resp``). The
bank's tree grew from 257-287 ps to 311-341 ps (path depth 5 to 8), and the
derates on that latency took the request path to the input queue under::

    fail setup/func/SS: -0.003158 ns (at least 0), req_valid to
        u_input_queue.tail_next_q[2]$_DFFE_PP_/D; 3 of 12053 endpoints miss

The clock pin moved from the corner beside the requests to the middle of
the west edge (tree 288-305 ps), and the ECO stage's setup repair now aims
5 ps past zero, since rerouting its changed nets had left
``g_tag[3].u_tag.u_mem/addr_in[4]`` at -0.6 ps. With the pass-through and
four fill queue entries, run b11 gave::

    SIGNOFF PASS l1_bank: 27 passed; not applicable: frozen, antenna,
        rebuilt, levels, goals, faults, record

after one earlier run of the same layout failed the sdc check, because the
pass outputs fell under the configuration's '*' port entry (0.665 ns)
instead of their own 0.503 ns budget.

Run b12 added a second hold pass to the ECO stage with test_mode high (see
below). It padded 23 ends in the bank, and their new wires cost
``u_input_queue.g_slot[7].stored[19]`` 4 ps of setup, which sign-off read
at -0.6 ps. The bank had passed mode shift without that pass, so the pass
is now a setting of ``u_resp`` alone and the bank is back to b11's layout.

Response partition
------------------

Run r11 failed one item::

    hold/shift/FF: -0.000414 ns, rst_n to g_bank[3].u_skid.occupied[4]$_DFF_P_/D

In mode shift the reset input bypasses its register and reaches the
registers' reset logic straight from the pin, which the ECO stage, timing
mode func, never saw; it read the same path at +6.2 ps with test_mode high,
6.6 ps better than sign-off. The stage now pads a second time with
test_mode high and a 10 ps margin (93 ends, 91 cells), and run r12 passed.

====  =============  =========  ======  ==========  ==============
run   setup SS (ps)  hold (ps)  cells   DRC         verdict
====  =============  =========  ======  ==========  ==============
b10   -3.2           not kept   22,268  0           FAIL (slack)
b11   +4.2           +6.4       24,333  0           PASS
b12   -0.6           +8.8       24,344  0           FAIL (slack)
r11   +11.7          -0.4       39,716  0           FAIL (slack)
r12   +11.7          +6.4       39,807  0           PASS
====  =============  =========  ======  ==========  ==============

Figures of b11: 18,567 cells after synthesis (6,398 flops), 132.9 x
132.8 um, 59.4% utilization, 41.9 mW on the sustained workload, IR drop
0.93%. Of r12: 26,054 cells after synthesis, 275.8 x 38.3 um, 64.8%
utilization, 18.4 mW, IR drop 0.35%. SRAM timing and power rest on the
kit's typical-only views, so those figures are estimates. b10 was a sign-off
run of the slack, clocks and electrical checks only.
