Port skew of the bank
=====================

Run b6 rebuilt ``l1_bank`` from the placed database of run b5 with a new
way of clocking the SRAMs. It answers the clock failure of the b5 sign-off
run::

    fail port_skew/func/SS/clk: 0.056278 ns (at most 0.04715), req_credit$_DFF_P_/CLK at 0.3478, mean 0.2915; 17 of 1479 port registers over

Cause
-----

The 17 late registers (``req_credit``, ``ret_valid``, ``ret_outstanding``,
``init_done_q``, ``u_input_queue.tail_q`` and the state and barrier
registers of ``u_shootdown``) all sit under one tree net,
``clknet_5_0__f_clk``, which is driven by a BUFx3. Right after the tree was
built, every port register was within 11 ps of the mean. The SRAMs were
then hung on the tree, each through a BUFx12f feed on an ancestor of its
nearest leaf. Six of the eight feeds landed on that same net:

::

    clock: g_data\[0\].u_data.u_mem fed from clknet_5_0__f_clk
    clock: g_data\[1\].u_data.u_mem fed from clknet_4_0__f_clk
    clock: g_data\[2\].u_data.u_mem fed from clknet_5_0__f_clk
    clock: g_data\[3\].u_data.u_mem fed from clknet_4_0__f_clk
    clock: g_tag\[0\].u_tag.u_mem fed from clknet_5_0__f_clk
    clock: g_tag\[1\].u_tag.u_mem fed from clknet_5_0__f_clk
    clock: g_tag\[2\].u_tag.u_mem fed from clknet_5_0__f_clk
    clock: g_tag\[3\].u_tag.u_mem fed from clknet_5_0__f_clk

Their inputs and wires slowed that net's edge, so every register under it
came about 60 ps late. The feed was chosen by the SRAM's own arrival
alone and never saw what it did to the registers. The clock path of
``req_credit`` at SS on the b5 database gives the output arrival of each
cell:

======================  ========  =====  ============
net                     driver    loads  arrival (ps)
======================  ========  =====  ============
``clknet_leaf_7_clk``   BUFx6f    4      182.4
``clknet_5_0__f_clk``   BUFx3     8      243.8
``clknet_leaf_16_clk``  BUFx10    7      308.9
``clknet_7_0__f_clk``   BUFx3     2      346.7
``clknet_leaf_66_clk``  BUFx6f    5      378.0
======================  ========  =====  ============

The same late registers feed the four hold misses of b5 (``req_valid`` into
``u_input_queue.tail_q``), whose minimum input delay counts from the mean
arrival.

Fix
---

Each SRAM now gets a BUFx12f at its clock pin, on the ``clk`` net, before
the tree is built. The tree builder takes that buffer as one more sink and
balances it with the registers, so the tree is built for the SRAM load
from the start and nothing is added to it afterwards. On placed wires at
the slow corner the SRAM pins arrive at 328 to 339 ps against a register
mean of 328 ps. The feed after the tree stays for the hardened partitions
at the top, which this run does not cover.

The clock step now writes ``clock.port_skew.rpt`` with the offset of each
port register from the mean, and stops if one is over 5% of the period.

Results
-------

The offsets were read on the final database and its parasitics, one
session a corner, in mode func, as the late clock arrival with derates
against the mean over all registers. On the b5 database this reading gives
63.7 ps at SS where sign-off gives 56.3 ps, so it reads high.

======  ============================  ================================  ================================
corner  worst port register, b5 / b6  registers over 47.15 ps, b5 / b6  spread of all registers, b5 / b6
======  ============================  ================================  ================================
SS      +63.7 / -17.2 ps              17 / 0                            93.4 / 31.3 ps
TT      +38.2 / -12.4 ps              0 / 0                             52.1 / 22.1 ps
FF      +25.3 / -10.2 ps              0 / 0                             37.0 / 18.9 ps
======  ============================  ================================  ================================

Flow figures of the final stage:

===  =============  ============  ============  ======  ==========
run  setup SS (ps)  hold SS (ps)  hold FF (ps)  cells   area (um2)
===  =============  ============  ============  ======  ==========
b5   +1.9           -34.2         -12.8         22,474  3,784
b6   +2.0           -8.0          -2.1          22,712  3,791
===  =============  ============  ============  ======  ==========

Sign-off
--------

``signoff run --only clocks,slack`` on the b6 layout (about 6 minutes)
passed clocks and failed slack::

    pass port_skew/func/SS/clk: 0.014104 ns (at most 0.04715), u_fill_queue.g_slot[0].stored[122]$_DFF_P_/CLK at 0.2781, mean 0.2922; 0 of 1479 port registers over
    pass port_skew/func/TT/clk: 0.0097504 ns (at most 0.04715), u_shootdown.barrier[1]$_DFFE_PP_/CLK at 0.1975, mean 0.2073; 0 of 1479 port registers over
    pass port_skew/func/FF/clk: 0.0083763 ns (at most 0.04715), u_fill_queue.g_slot[0].stored[106]$_DFF_P_/CLK at 0.1511, mean 0.1595; 0 of 1479 port registers over
    fail setup/func/SS: -0.006156 ns (at least 0), req_sector[0] to u_input_queue.g_slot[3].stored[13]$_DFF_P_/D; 39 of 12045 endpoints miss, by 0.06593 ns in all
    fail hold/func/SS: -0.004063 ns (at least 0), req_ctx[2] to u_input_queue.g_slot[0].stored[22]$_DFF_P_/D; 6 of 12045 endpoints miss, by 0.01343 ns in all

======================  ========================  =====================
sign-off figure         b5                        b6
======================  ========================  =====================
port skew SS / TT / FF  56.3 / 34.4 / 22.9 ps     14.1 / 9.8 / 8.4 ps
clock skew              74.1 ps                   28.0 ps
setup SS                +4.4 ps                   -6.2 ps
hold SS / TT / FF       -32.9 / -16.6 / -10.9 ps  -4.1 / -1.0 / -1.3 ps
======================  ========================  =====================

Setup at SS now misses on request inputs into the input queue slots,
which the flow read as +2.0 ps. The slot registers are clocked 53 ps
before the reference register in b6 and 57 ps before it in b5, so the
clock did not cause it. The inputs carry two hold cells each ahead of
their input buffer, and hold repair picked slower ones this time (an
HB2xp67 where the worst path of b5 had a BUFx4). These paths have little room between the
720 ps input budget and hold, and they go to the ECO stage with the hold
misses. The router finished with 0 violations.

Not checked
-----------

``l1_resp`` has no SRAMs, so only the new report touches it. Its clock step
gave port registers within 11.2 ps of the mean on placed wires, but it was
not routed or signed off in this run. The top, whose partitions are still
hung on the tree after it is built, was not run. No GDS was built for b6,
and sign-off ran only clocks and slack.
