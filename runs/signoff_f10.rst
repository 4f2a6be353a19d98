Sign-off run f10: make signoff from a clean checkout of 4c29ae8
================================================================

Run f10 is one ``make signoff`` from a clean checkout of commit 4c29ae8
into an empty build folder, started at 09:37 and ended at 11:16 (99 minutes),
with no step done by hand. Against run f9 (runs/signoff_f9.rst) the
checkout carries the I/O ECO stage timed on OpenROAD's extraction, with
the buffers of late lane inputs beside their pins and slew and load
repaired on its last wires, and the ECO revision's pending rows to match
(runs/io_eco.rst, runs i20 to i23). Its excerpts are in
``runs/signoff/*_f10.txt``.

The base revision's netlists and DEFs, partitions and top, are byte for
byte those of f9, and so are its sign-off figures. The ECO revision,
built beside the base's sign-off runs as run i23, repeats dev run i22's
stage log, count and proof, and its DEF equals i22's byte for byte.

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
     - as in f9; synthesized 18,567 (size check at 1.5 times 20,000)
   * - ``l1_resp``
     - SIGNOFF PASS, 28 passed
     - +12.4 / +9.3
     - 34,915, 62.0%
     - as in f9; synthesized 26,056 (at 1.5 times 19,000)
   * - ``l1_cache``
     - SIGNOFF PASS, 30 passed
     - +25.1 / +7.6
     - 32,782, 86.5%
     - as in f9; synthesized 16,614 (at 1.5 times 13,000); IR drop 0.47%,
       port skew 41.0 ps, clock-pin slew 56.6 ps; global route 2,315
       tracks over, 0 router violations; 200.7 mW with the partitions at
       the typical corner; 6,964 hold and delay cells; mutants 29 of 30
   * - ``l1_cache_eco``
     - SIGNOFF OPEN, 25 passed
     - -28.1 / +4.1
     - 33,075, 86.6%
     - run i23; routing, DRC, LVS, slack, clocks and record open under
       their pending rows; slew and load now pass

Project checks on the final layouts:

============  ==========================================================
check         result
============  ==========================================================
reset_x       PASS, 12 and 2 control outputs known after reset
scan          PASS, 12 chains through 42,870 flops, pattern shifted
slvt_share    PASS, worst 19.3% (top)
outlines      PASS
flat_timing   PASS, setup +19.7 ps (func, slow), hold +6.2 ps (shift, fast)
clock_tree    FAIL, skew 95.5 ps (func, fast) and 110.7 ps (func, slow) against 47.2 ps
============  ==========================================================

``make signoff`` therefore ends with ``FAIL project checks``, on the
clock-tree check alone (row ``clock_tree`` of ``signoff/pending``).

The ECO revision (run i23) adds or moves 1,108 of the top's 32,787
instances (limit 3,278) and none in the partitions, and its proof ended
EQUIVALENT. Its sign-off ended SIGNOFF OPEN: hold is met at every corner
and mode (+4.1 ps at the fast corner), slew and load pass, and setup
misses by 28.1 ps at ``resp3_ready`` into ``u_resp``, with the north-east
corner's routing, DRC and LVS faults and the clock-pin slew of the L2
output register open as before.

The hand-off of both revisions (``make BLOCK_VIEWS=routed handoff-base
handoff-eco`` in the same checkout) passes ``scripts/handoff_check.sh``
for both.
