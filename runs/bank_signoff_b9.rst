Bank sign-off, run b9
=====================

Run b9 rebuilt ``l1_bank`` from synthesis with two changes aimed at the
setup miss of run b8 (-18.3 ps at SS, ``req_valid`` into the input-queue
tail pointer, and the data slots behind hold cells):

* the tail pointer's next value is held in a register of its own, so the
  late push only selects between two registers;
* the ECO stage gives back setup held by hold cells that pad more than the
  routed wires need, each buffer or delay cell on a failing setup path
  taking the master with the most setup slack that keeps hold at the margin
  on every end behind it (on a copy of b8 this alone took setup from -19.7
  to -6.2 ps).

After the ECO stage the flow read setup +1.0 ps and hold +6.9 ps. The first
whole sign-off run (with ``--record``) failed only because the pending row
``l1_bank:slack:setup/func/SS`` had nothing left under it. With the row
removed, the second whole run passed (``runs/signoff/l1_bank_b9.txt``)::

    SIGNOFF PASS l1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=====  =============  ==========  ==========  ====  ===============
run    setup SS (ps)  hold (ps)   port skew   DRC   verdict
=====  =============  ==========  ==========  ====  ===============
b8     -18.3          +5.3        19.0 ps     0     FAIL (slack)
b9     +3.9           +6.3        14.8 ps     0     PASS
=====  =============  ==========  ==========  ====  ===============

Figures of b9: 17,210 cells after synthesis and 22,757 placed, 59.3%
utilization of a 130.5 x 130.4 um outline, clock skew 27.4 ps, 41.2 mW on
the sustained workload (36 mW of it the SRAMs' estimate), IR drop 0.94%
against the 1% share of a partition. SRAM timing rests on typical-only
views, so the slack through the macros is an estimate.
