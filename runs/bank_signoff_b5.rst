Bank sign-off, run b5
=====================

Run b5 rebuilt ``l1_bank`` from synthesis to GDS and views on commit
d979472, with the split range compares, the input queue that loads its
free tail slot every cycle, the scan-port constraints of run k1 and the data
macros two sites apart. The router finished with 0 violations, and a whole
sign-off run followed (``build/signoff/l1_bank``, about 9 minutes).

Sign-off gave 25 passes and three failures: slack, clocks and record
(``runs/signoff/l1_bank_b5.txt``)::

    fail hold/func/SS: -0.032883 ns (at least 0), req_valid to u_input_queue.tail_q[0]$_DFFE_PP_/D; 4 of 12045 endpoints miss
    fail hold/func/FF: -0.010878 ns (at least 0), req_valid to u_input_queue.tail_q[0]$_DFFE_PP_/D; 4 of 12045 endpoints miss
    fail port_skew/func/SS/clk: 0.056278 ns (at most 0.04715), req_credit$_DFF_P_/CLK at 0.3478, mean 0.2915; 17 of 1479 port registers over

Setup passes at every corner (+4.4 ps at SS), against -71.0 ps in run b4,
whose worst path ran from ``req_valid`` into the input queue's clock-gate
enables. The SRAM spacing markers of b4 are gone. Hold now misses on four
input-queue endpoints fed straight from ``req_valid``, whose minimum input
delay of 0 counts from the mean clock arrival while those registers are
clocked about 47 ps later, and the same late registers break the port skew
bound. Record failed because ``runs/signoff.csv`` has no row yet.

=====  ===========  ==========  ==========  ====  ==============
run    setup (ps)   hold (ps)   port skew   DRC   result
=====  ===========  ==========  ==========  ====  ==============
b4     -71.0        +3.7        pass        439   4 checks fail
b5     +4.4         -32.9       56.3 ps     0     3 checks fail
=====  ===========  ==========  ==========  ====  ==============

Other figures of b5: 22,474 placed cells (17,299 after synthesis), 59.2%
utilization, 41.4 mW on the sustained workload, of which 36.4 mW is the
SRAMs' estimated power, and 0.94% static drop against the 1% share of a
partition. The hold misses go to the ECO stage on the routed database, and
the port skew to the clock tree step.
