Sign-off run f12: make signoff from a clean checkout of 2cea0d0
================================================================

Run f12 is one ``make signoff`` from a clean checkout of commit 2cea0d0
into an empty build folder, started at 19:17 and ended at 21:47 (150
minutes), with no step done by hand. Against run f10
(runs/signoff_f10.rst) the checkout adds the project's M2 and M3 gap deck
(``signoff/metal_gaps.drc``), which every level's configuration now runs
through ``decks.own`` (runs/io_eco.rst, runs i24 and i25). Its excerpts
are in ``runs/signoff/*_f12.txt``.

Run f11, one ``make signoff`` from a clean checkout of 7b25828 on the same
machine, built every level and the ECO revision (run i24) and gave SIGNOFF
PASS at both partitions with f10's figures; it was stopped during the
top's sign-off once f12 had started, since f12 repeats it with the deck.

At every level of the base revision f12 repeats f10's sign-off figures,
and sign-off's record check, which holds them to ``runs/signoff.csv``,
passes at each; the project checks print the same lines as in f10. The
gap deck found no marker at any level of the base revision, and its item
``own/metal_gaps`` is the one item that each level's DRC check gained.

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
     - as in f10; no gap marker
   * - ``l1_resp``
     - SIGNOFF PASS, 28 passed
     - +12.4 / +9.3
     - 34,915, 62.0%
     - as in f10; no gap marker
   * - ``l1_cache``
     - SIGNOFF PASS, 30 passed
     - +25.1 / +7.6
     - 32,782, 86.5%
     - as in f10; no gap marker; the kit's deck ran on 210 of the die's
       1,050 windows
   * - ``l1_cache_eco``
     - SIGNOFF OPEN, 25 passed
     - -27.4 / +3.2
     - 33,067, 86.6%
     - run i25; routing, DRC, LVS, slack, clocks and record open under
       their pending rows; 143 gap markers

Project checks on the final layouts: as in f10 (reset_x, scan, slvt_share,
outlines and flat_timing pass; clock_tree fails at 95.5 ps, fast, and
110.7 ps, slow, against 47.2 ps), so ``make signoff`` ends with ``FAIL
project checks``.

The ECO revision (run i25) adds or moves 1,099 of the top's 32,787
instances (limit 3,278) and none in the partitions, and its proof ended
EQUIVALENT. Its sign-off ended SIGNOFF OPEN: hold is met at every corner
and mode (+3.2 ps at the fast corner), slew and load pass, setup misses
by 27.4 ps at ``resp3_ready`` into ``u_resp``, and the north-east
corner's routing (1,999 violations in sign-off's count), DRC (143 M2 and
M3 gaps from the project's deck, 410 markers from the kit's deck on the
windows read) and LVS (99 shorts) faults and the clock-pin slew (87.3 ps)
stay open.

The hand-off was not written again in this run.
