Bank sign-off, runs b7 and b8
=============================

Run b7 rebuilt ``l1_bank`` with the SRAM clock pins hung on the tree as
sinks (run b6) and took it through the ECO stage. Sign-off then passed hold
and clocks, and failed setup at SS by 6.2 ps on 39 endpoints from ``req_*``
into the input-queue slots. The run was stopped after its slack item, since
the rebuild for b8 began.

Run b8 rebuilt the bank from synthesis with the request input budget moved
from 720 to 705 ps (doc/budgets.rst, section on the request path). The whole
sign-off run, with ``--record`` to start ``runs/signoff.csv``, failed slack
alone (``runs/signoff/l1_bank_b8.txt``)::

    fail setup/func/SS: -0.018266 ns (at least 0), req_valid to u_input_queue.tail_q[3]$_DFFE_PP_/D; 63 of 12045 endpoints miss, by 0.2437 ns in all

The path runs from ``req_valid`` through an OR2, an OR4 and an AO32 of the
tail pointer's increment, then a hold buffer that the clock stage put there
for the fast corner, into ``tail_q``. Its register is clocked 264 ps after
the edge against a mean of 311 ps, so 47 ps of the budget go to skew before
any logic. The ECO stage's setup repair tried and took its change back
("timed in full, it ended worse than it began"), and a trial with a larger
area allowance did the same.

=====  ==================  ==========  ==========  =========  ==========
run    setup SS (ps)       hold (ps)   port skew   DRC        failed
=====  ==================  ==========  ==========  =========  ==========
b5     +4.4                -32.9       56.3 ps     0          slack, clocks, record
b7     -6.2                pass        pass        0          slack (run stopped)
b8     -18.3               +5.3        19.0 ps     0          slack
=====  ==================  ==========  ==========  =========  ==========

The three attempts on this boundary (the input queue's gate enables in b4,
the SRAM feed in b6 and b7, the budget split in b8) each moved the miss
without closing it. Its cause is the window of the request inputs: 705 ps
outside, a minimum input delay of 0 at the fast corner, and input-queue
registers clocked up to 47 ps before the mean, which leaves about 130 ps
for the tail pointer's logic and its hold padding. The remedy left is in
the RTL (a tail pointer whose next value is a single select by
``req_valid`` of two precomputed values) or in a clock tree that holds the
input-queue registers at the mean. Figures of b8: 21,713 placed cells
(17,151 after synthesis), 59.0% utilization, clock skew 33.4 ps, port skew
19.0 ps, 41.3 mW, IR drop 0.94%.
