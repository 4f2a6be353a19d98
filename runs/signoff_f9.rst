Sign-off run f9: make signoff from a clean checkout of d357e20
===============================================================

Run f9 is one ``make signoff`` from a clean checkout of commit d357e20 into
an empty build folder, started at 05:25 and ended at 07:01 (95 minutes),
with no step done by hand. Against run f7 (runs/signoff_f7.rst) the
checkout carries the allocator's held store turns in the RTL, the store
turn test in the bench, the touch-up's hold repair at the request address,
context and id inputs, and the locked limits with the cells settings at
the requirements' estimates (runs/store_turns.rst). Its excerpts are in
``runs/signoff/*_f9.txt``.

The partitions' netlists and DEFs are byte for byte those of f7, and the
top's DEF and netlist are those of run a5, whose sign-off recorded the
top's figures in runs/signoff.csv.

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
     - as in f7; synthesized 18,567 (size check at 1.5 times 20,000)
   * - ``l1_resp``
     - SIGNOFF PASS, 28 passed
     - +12.4 / +9.3
     - 34,915, 62.0%
     - as in f7; synthesized 26,056 (at 1.5 times 19,000)
   * - ``l1_cache``
     - SIGNOFF PASS, 30 passed
     - +25.1 / +7.6
     - 32,782, 86.5%
     - synthesized 16,614 (at 1.5 times 13,000); IR drop 0.47%, port
       skew 41.0 ps, clock-pin slew 56.6 ps; global route 2,315 tracks
       over, 0 router violations; 200.7 mW with the partitions at the
       typical corner; 6,964 hold and delay cells; mutants 29 of 30
   * - ``l1_cache_eco``
     - SIGNOFF OPEN, 24 passed
     - -27.9 / -5.8
     - 32,819, 86.5%
     - run i19; routing, DRC, LVS, slack, clocks, electrical and record
       open under their pending rows

The size check passes at every level and in the ECO revision. The top's
worst setup is ``l2req_ready`` to the enable of the L2 output register's
clock gate (+25.1 ps), its worst hold a slot of the L2 request queue of
bank 1 at the fast corner (+7.6 ps). The mutant survivors are the six of
runs/mutant_survivors.rst.

Project checks on the final layouts:

============  ==========================================================
check         result
============  ==========================================================
reset_x       PASS, 12 and 2 control outputs known after reset
scan          PASS, 12 chains through 42,870 flops, pattern shifted
slvt_share    PASS, worst 19.3% (top; 17.5% in f7)
outlines      PASS
flat_timing   PASS, setup +19.7 ps (func, slow), hold +6.2 ps (shift, fast); f7 +9.2 / +2.6
clock_tree    FAIL, skew 95.5 ps (func, fast) and 110.7 ps (func, slow) against 47.2 ps; f7 101.5 / 131.5
============  ==========================================================

``make signoff`` therefore ends with ``FAIL project checks``, on the
clock-tree check alone (row ``clock_tree`` of ``signoff/pending``).

The ECO revision, built beside the base's sign-off runs as run i19
(runs/io_eco.rst), adds or moves 720 of the top's 32,787 instances (limit
3,278) and none in the partitions, and its proof ended EQUIVALENT. Its
sign-off ended SIGNOFF OPEN on the north-east corner and the request and
response ready ports.

The hand-off of both revisions (``make BLOCK_VIEWS=routed handoff-base
handoff-eco`` in the same checkout) passes ``scripts/handoff_check.sh``
for both.
