Sign-off run f4: make signoff from a clean checkout of 287d5b5
===============================================================

Run f4 is one ``make signoff`` from a clean checkout of commit 287d5b5
into an empty build folder, started at 09:49 and ended at 11:31
(101 minutes), with no step done by hand. Its excerpts are in
``runs/signoff/*_f4.txt``. The partitions' synthesized netlists and DEFs
are byte for byte those of f3, the skid buffer's checks in u_resp now
standing outside synthesis, and so is the top's DEF up to its ECO stage's
rounds (``eco/rounds``). The top's touch-up then gave the layout of run
m5 (runs/top_touchup.rst), whose DEF f4's equals byte for byte. The ECO
revision was built beside the base's sign-off runs and project checks.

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
     - IR drop 0.93%, port skew 22.4 ps, clock-pin slew 26.6 ps;
       mutants 28 of 30
   * - ``l1_resp``
     - SIGNOFF PASS, 28 passed
     - +12.4 / +9.3
     - 34,915, 62.0%
     - IR drop 0.40%, port skew 22.8 ps, clock-pin slew 36.0 ps;
       mutants 29 of 30
   * - ``l1_cache``
     - SIGNOFF PASS, 30 passed
     - +7.0 / +5.1
     - 36,723, 86.7%
     - IR drop 0.46%, port skew 42.9 ps (at most 47.15), clock-pin
       slew 56.5 ps; global route 2,979 tracks over, 0 router
       violations; 201.2 mW with the partitions at the typical corner;
       mutants 29 of 30

The top's worst setup is ``l2req_ready`` to
``u_l2_request.l2req_write`` (+7.0 ps), its worst hold
``u_store_register.store_data[77]`` into a store queue slot at the fast
corner (+5.1 ps). Its record check compares with the figures that e7's
sign-off recorded and passes: slacks lie within 2% of the period, and the other
figures within 2%.

Project checks on the final layouts:

============  ==========================================================
check         result
============  ==========================================================
reset_x       PASS, 12 and 2 control outputs known after reset
scan          PASS, 12 chains through 42,826 flops, pattern shifted
slvt_share    PASS, worst 16.4% (top)
outlines      PASS
flat_timing   PASS, setup +9.2 ps (func, slow), hold +2.6 ps (shift, fast); f3 +8.3 / -17.0
clock_tree    FAIL, skew 101.5 ps (func, fast) and 131.4 ps (func, slow) against 47.2 ps; f3 the same
============  ==========================================================

Flat timing and the clock-tree check read the top on its SPEF from
OpenROAD, with the kit's via resistances, and the partitions on the
layout tool's, with vias at 0 ohm, as their views are written. The
touch-up now meets hold at the request and fill data inputs and setup at
the response outputs against the mean clock arrival over the whole
hierarchy, which lies 20 ps (fast) and 22 ps (slow) before the top's own,
so flat timing passes. The clock-tree check's extremes are
``u_bank3``'s earliest register and the L2 store queues' latest; its
cause and what it would take are in ``signoff/pending`` (row
``clock_tree``).

The ECO revision, built beside the base's sign-off runs as run i14
(runs/io_eco.rst), counts 1,960 of 3,672 added or moved instances at the
top and none in the partitions, and its proof ended EQUIVALENT. Its
sign-off ended SIGNOFF OPEN with 24 checks passed; routing, DRC, LVS,
slack, clocks, electrical and record fail, each under its pending row
(``runs/signoff/l1_cache_eco_f4.txt``), on the north-east corner that
the router does not finish. make signoff therefore ends with
``FAIL project checks``, for the clock-tree check.

.. code-block:: text

   SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1_resp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing: worst setup slack 9.2 ps (func slow), worst hold slack 2.6 ps (shift fast)
   FAIL clock_tree: 2 problems in 4 sessions, first: func fast: clk skew 101.5 ps over 47.2 ps
   SIGNOFF OPEN l1_cache_eco (not signed off): 24 passed; open: routing, drc, lvs, slack, clocks, electrical, record; not applicable: antenna, rebuilt, faults
   FAIL project checks
