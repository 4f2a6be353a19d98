Sign-off run f3: make signoff from a clean checkout of c2aa8c7
===============================================================

Run f3 is one ``make signoff`` from a clean checkout of commit c2aa8c7,
started at 04:48 and ended at 06:15 (87 minutes), with no step done by hand. Its
excerpts are in ``runs/signoff/*_f3.txt``. The partitions' DEFs are byte
for byte those of f2, and so are the top's up to its ECO stage's rounds
(``eco/rounds``). The top's touch-up (runs/top_touchup.rst) then gave
the layout of run e7, whose DEF f3's equals byte for byte. The ECO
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
     - IR drop 0.93%, port skew 22.1 ps, clock-pin slew 26.6 ps
   * - ``l1_resp``
     - SIGNOFF PASS, 28 passed
     - +12.4 / +9.3
     - 34,915, 62.0%
     - IR drop 0.40%, port skew 22.8 ps, clock-pin slew 36.0 ps
   * - ``l1_cache``
     - SIGNOFF PASS, 30 passed
     - +7.8 / +0.8
     - 36,717, 86.7%
     - IR drop 0.46%, port skew 46.7 ps (at most 47.15), clock-pin
       slew 56.5 ps; global route 2,979 tracks over, 0 router
       violations; 201.2 mW with the partitions at the typical corner

The top's worst setup is ``l2req_ready`` to
``u_l2_request.l2req_write`` (+7.8 ps), its worst hold ``req1_data[18]``
to ``u_lane1.newer_data[18]`` at the fast corner (+0.8 ps). Its record
check compares with the figures that the sign-off of e7 recorded, and
passes.

Project checks on the final layouts:

============  ==========================================================
check         result
============  ==========================================================
reset_x       PASS, 12 and 2 control outputs known after reset
scan          PASS, 12 chains through 42,826 flops, pattern shifted
slvt_share    PASS, worst 16.3% (top)
outlines      PASS
flat_timing   FAIL, setup +8.3 ps (func, slow), hold -17.0 ps (func, fast); f2 +8.9 / -5.1
clock_tree    FAIL, skew 101.5 ps (func, fast) and 131.4 ps (func, slow) against 47.2 ps; f2 90.3 / 116.1
============  ==========================================================

Flat timing and the clock-tree check read the top on its new SPEF from
OpenROAD, with the kit's via resistances, and the partitions on the
layout tool's, with vias at 0 ohm, as their views are written. The top's
registers now read 313.6 ps on average at the fast corner against 267.5
to 305.9 ps in the partitions, so the flat mean that the port budgets
count from lies earlier than the top's own, and the worst flat hold, an
input of the top (``req1_data[18]``), lies 17.8 ps under the 0.8 ps that
the top's own sign-off reads. The top's own registers spread over 90.1 ps
at the fast corner, so its tree alone breaks the 47.2 ps bar.

The ECO revision, built beside the base's sign-off runs as run i12
(runs/io_eco.rst), adds or moves 811 of the top's 36,722 instances (limit
3,672) and none in the partitions, and its proof ended EQUIVALENT. Its
sign-off ended SIGNOFF OPEN with 24 checks passed; routing, DRC, LVS,
slack, clocks, electrical and record fail, each under its pending row
(``runs/signoff/l1_cache_eco_f3.txt``). That stage stopped its repair
sweeps on wall time; commit 3fbb59d makes them count ends, and run i13 at
that commit gives the ECO revision that ``make signoff`` now builds
(runs/io_eco.rst). make signoff therefore ends with
``FAIL project checks``, for flat timing and the clock-tree check.

.. code-block:: text

   SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1_resp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL flat_timing: worst setup slack 8.3 ps (func slow), worst hold slack -17.0 ps (func fast)
   FAIL clock_tree: 2 problems in 4 sessions, first: func fast: clk skew 101.5 ps over 47.2 ps
   SIGNOFF OPEN l1_cache_eco (not signed off): 24 passed; open: routing, drc, lvs, slack, clocks, electrical, record
   FAIL project checks
