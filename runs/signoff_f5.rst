Sign-off run f5: make signoff from a clean checkout of fe36a24
===============================================================

Run f5 is one ``make signoff`` from a clean checkout of commit fe36a24
into an empty build folder, started at 13:48 and ended at 15:28
(100 minutes), with no step done by hand.
Its excerpts are in ``runs/signoff/*_f5.txt``. The partitions' netlists and
DEFs are byte for byte those of f4, and so is the top's database after its
ECO stage's rounds (``eco/rounds``). The top's touch-up, which now ends
with the hold trim (runs/hold_trim.rst), gave the layout of trial x4, whose
DEF and netlist f5's equal byte for byte. The ECO revision was built beside
the base's sign-off runs and project checks.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 16 34

   * - level
     - verdict
     - setup / hold (ps)
     - cells, utilization
     - notes
   * - ``l1_bank``
     - SIGNOFF PASS, 29 passed
     - +17.9 / +8.3
     - 24,326, 59.6%
     - IR drop 0.93%, port skew 22.1 ps, clock-pin slew 26.6 ps;
       mutants 28 of 30
   * - ``l1_resp``
     - SIGNOFF PASS, 28 passed
     - +12.4 / +9.3
     - 34,915, 62.0%
     - IR drop 0.40%, port skew 22.8 ps, clock-pin slew 36.0 ps;
       mutants 29 of 30
   * - ``l1_cache``
     - SIGNOFF PASS, 30 passed
     - +6.9 / +4.9
     - 32,623, 86.4%
     - IR drop 0.46%, port skew 42.8 ps (at most 47.15), clock-pin
       slew 56.5 ps; global route 2,979 tracks over, 0 router
       violations; 200.7 mW with the partitions at the typical corner;
       6,726 hold and delay cells (10,821 in f4); mutants 29 of 30

The top's worst setup is ``l2req_ready`` to
``u_l2_request.l2req_write`` (+6.9 ps), its worst hold
``u_store_register.store_data[40]`` into a store queue slot at the fast
corner (+4.9 ps). Its record check compares with the figures that trial
x4's sign-off recorded (runs/signoff.csv) and passes. Against f4 the top
lost 0.1 ps of setup and 0.2 ps of hold, and 4,095 cells: the touch-up's
hold trim took them out and routed 2,409 nets again with no router
violation.

Project checks on the final layouts:

============  ==========================================================
check         result
============  ==========================================================
reset_x       PASS, 12 and 2 control outputs known after reset
scan          PASS, 12 chains through 42,826 flops, pattern shifted
slvt_share    PASS, worst 17.5% (top; 16.4% in f4, with more cells)
outlines      PASS
flat_timing   PASS, setup +9.2 ps (func, slow), hold +2.6 ps (func, fast); f4 +9.2 / +2.6 (shift, fast)
clock_tree    FAIL, skew 101.5 ps (func, fast) and 131.5 ps (func, slow) against 47.2 ps; f4 101.5 / 131.4
============  ==========================================================

``make signoff`` therefore ends with ``FAIL project checks``, on the
clock-tree check alone, whose cause and trials are in ``signoff/pending``
(row ``clock_tree``) and runs/clock_tree_trials.rst.

The ECO revision, built beside the base's sign-off runs as run i15
(runs/io_eco.rst), adds or moves 630 of the top's 32,628 instances (limit
3,262) and none in the partitions, and its proof ended EQUIVALENT. Its sign-off
ended SIGNOFF OPEN with 24 checks passed; routing, DRC, LVS, slack,
clocks, electrical and record fail, each under its pending row
(``runs/signoff/l1_cache_eco_f5.txt``), on the north-east corner above
``u_bank1`` and at the request clock gates' enables.

The hand-off of both revisions (``make BLOCK_VIEWS=routed handoff-base
handoff-eco`` in the same checkout, one minute) passes
``scripts/handoff_check.sh`` for both.
