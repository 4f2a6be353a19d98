Sign-off run f6: make signoff from a clean checkout of fedf937
===============================================================

Run f6 is one ``make signoff`` from a clean checkout of commit fedf937 into
an empty build folder, started at 17:19 and ended at 18:45 (86 minutes),
with no step done by hand. Against f5 the checkout adds the I/O ECO stage's
global-route trials and their hooks (run i16, runs/io_eco.rst), one shared
task that idles the inputs of the reset and scan-shift benches, and the
stalled pass of the testbench's response order check
(runs/mutant_survivors.rst). Its excerpts are in ``runs/signoff/*_f6.txt``.

The final DEFs of all three levels and the ECO revision's DEF are byte for
byte those of f5, and every figure of the four sign-off reports equals
f5's but for two: the simulation times, and ``u_resp``'s control mutants,
now 19 of 20 caught (17 in f5). The ECO revision built by this run (i17)
is i15 again.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - level
     - verdict
     - setup / hold (ps)
     - cells, utilization
     - mutants (all, control)
   * - ``l1_bank``
     - SIGNOFF PASS, 29 passed
     - +17.9 / +8.3
     - 24,326, 59.6%
     - 28 of 30, 20 of 20
   * - ``l1_resp``
     - SIGNOFF PASS, 28 passed
     - +12.4 / +9.3
     - 34,915, 62.0%
     - 29 of 30, 19 of 20
   * - ``l1_cache``
     - SIGNOFF PASS, 30 passed
     - +6.9 / +4.9
     - 32,623, 86.4%
     - 29 of 30, 19 of 20
   * - ``l1_cache_eco``
     - SIGNOFF OPEN, 24 passed
     - -31.2 / +0.2
     - 630 of 32,628 added or moved (limit 3,262)
     - 29 of 30, 19 of 20

The project checks give f5's results (``runs/signoff/checks_f6.txt``):
reset_x, scan shift through 12 chains and 42,826 flops, SLVT share (worst
17.5%), outlines and flat timing (+9.2 ps setup, +2.6 ps hold) pass, and
the clock-tree check fails at 101.5 ps (fast) and 131.5 ps (slow) against
47.2 ps, so ``make signoff`` ends with ``FAIL project checks``.

The hand-off of both revisions (``make BLOCK_VIEWS=routed handoff-base
handoff-eco`` in the same checkout, 50 s) passes
``scripts/handoff_check.sh`` for both, and its files equal f5's but for the
date stamps in the GDS and SPEF headers.
