Sign-off run f2: make signoff from a clean checkout of d15ba46
===============================================================

Run f2 is one ``make signoff`` from a clean checkout of commit d15ba46, in
86 minutes with no step done by hand, the failed build of the ECO
revision included. Its excerpts are in ``runs/signoff/*_f2.txt``. The partitions and the
top up to its final database are built from the same code as in f1, and
the top's final DEF before the ECO stage is byte for byte that of f0 and
f1. What changed is the top's ECO stage (runs/top_eco_closure.rst): it ran
three rounds, added 122 cells, resized 1,909, removed 1 and rerouted 2,879
nets, and the router ended with 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 16 34

   * - level
     - verdict
     - setup / hold (ps)
     - cells, utilization
     - open
   * - ``l1_bank``
     - SIGNOFF PASS, 29 passed
     - +17.9 / +8.3
     - 24,326, 59.6%
     - none; IR drop 0.93%
   * - ``l1_resp``
     - SIGNOFF PASS, 28 passed
     - +12.4 / +9.3
     - 34,915, 62.0%
     - none; IR drop 0.40%
   * - ``l1_cache``
     - SIGNOFF FAIL, 26 passed
     - -10.4 / +3.2
     - 36,717, 86.7%
     - slack, electrical, record; IR drop 0.46%

Against f1 the top now passes its clock checks: the port registers lie
within 45.9 ps of the mean (at most 47.15 ps; 155.5 ps in f1) and the
clock-pin slew is 56.5 ps at the typical corner. Every port that switches
has a buffer, the return pins of u_resp are within their limits, hold is
met at every corner, and routing, DRC, LVS, IR, power, gatesim, mutants
and coverage pass as in f1. ``clocks`` is marked failed only because the
pending row ``l1_cache:clocks`` now excuses nothing, and the row is
removed.

What is left at the top:

.. code-block:: text

   fail setup/func/SS: -0.010374 ns (at least 0), l2fill_valid to u_fill.u_head_gate.u_icg/ENA;
        2 of 17891 endpoints miss, by 0.01789 ns in all
   fail slew/func/SS: 2 pins over; worst u_lane0.newer_mask[0]$_DFF_P_/SI 0.7065 ns (at most 0.32),
        load_slew25338/Y 0.3604 ns (at most 0.32)

The ECO stage read the enable path at +3.7 ps and could not reach its
10 ps margin, and sign-off reads it 14 ps worse, as it read the same path
in run n5. (Runs e1 to e7, runs/top_touchup.rst, later found the cause of
that gap in extraction: the layout tool gives every via 0 ohm, sign-off
the kit's via resistances, and with sign-off's SPEF the flow's own session
reads -10.4 ps and picks the same reference register as sign-off. The
explanation by the reference register below was wrong.) The port budgets count from the register that
``at_mean_arrival`` picks, and the pick differs: sign-off's session at the
slow corner takes ``u_lane1.newer_mask[25]/CLK``, clocked 526.2 ps late,
and the stage, with both corners loaded, a register clocked 504.5 ps late
(run n8's database). Every input therefore reaches sign-off about 22 ps
later than the stage assumes, which the stage's 10 ps margin does not
cover on paths that repair cannot shorten. The two slew misses are on a scan link from the shootdown block
to the lane 0 mask slot, rerouted in the last round; the stage reads its
misses only between rounds, so nothing repaired that net after its wire
changed.

Project checks on the final layouts:

============  ==========================================================
check         result
============  ==========================================================
reset_x       PASS, 12 and 2 control outputs known after reset
scan          PASS, 12 chains through 42,826 flops, pattern shifted
slvt_share    PASS, worst 16.3% (top)
outlines      PASS
flat_timing   FAIL, setup +8.9 ps, hold -5.1 ps (shift, fast); f1 -34.0 / -11.7
clock_tree    FAIL, skew 90.3 ps (func, fast) and 116.1 ps (func, slow) against 47.2 ps; f1 151.2
============  ==========================================================

The build of the ECO revision stopped in its first repair round: its size
sweep tried another master on the base's new port buffer ``port_buffer0``,
which the base keeps dont_touch (ODB-0368). Its sign-off then found no
database. The sweep now leaves such cells alone (commit 6268763), and the
stage was run again on f2's base as run i11 (runs/io_eco.rst).
