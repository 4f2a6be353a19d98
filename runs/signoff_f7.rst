Sign-off run f7: make signoff from a clean checkout of c7009ea
===============================================================

Run f7 is one ``make signoff`` from a clean checkout of commit c7009ea into
an empty build folder, started at 19:10 and ended at 20:33 (82 minutes),
with no step done by hand. Against run f6 (runs/signoff_f6.rst) the
checkout changes only the ECO stages' scripts: the top's ECO rounds, its
touch-up and the I/O ECO stage legalize changed cells through one shared
procedure, and the I/O ECO stage takes the cell state, the net pins and
the marker count from the same file. Its excerpts are in
``runs/signoff/*_f7.txt``.

The final DEFs of all three levels and the ECO revision's DEF (run i18)
are byte for byte those of f6 and so of f5, and every figure of the four
sign-off reports equals f6's but for the simulation times. The verdicts
and the figures of the table in runs/signoff_f6.rst therefore stand for
f7: ``l1_bank``, ``l1_resp`` and ``l1_cache`` give SIGNOFF PASS (29, 28
and 30 checks passed), and ``l1_cache_eco`` gives SIGNOFF OPEN with 24
passed. The ECO revision adds or moves 630 of the top's 32,628 instances
(limit 3,262) and none in the partitions, and its proof ended EQUIVALENT.

The project checks give f6's results (``runs/signoff/checks_f7.txt``).
Every one passes but the clock-tree check, at 101.5 ps (fast) and 131.5 ps
(slow) against 47.2 ps, so ``make signoff`` ends with ``FAIL project
checks``.

The hand-off of both revisions (``make BLOCK_VIEWS=routed handoff-base
handoff-eco`` in the same checkout) passes ``scripts/handoff_check.sh``
for both. Its files equal f6's but for the date stamps in the GDS and
SPEF headers.
