Hold cells taken out after routing, trials x1 to x7
===================================================

The top carried 10,821 hold and delay cells in run f4, against issue 9's
goal of 3,000, and 36,723 cells in all. Most of them go in at the global
route stage: its first timing reads hold at the fast corner at -96.9 ps
(TNS -58,354 ps, against +7.7 ps after the clock stage), and its repair puts
in 6,352 hold cells. That stage times the clock tree on the global route's
estimate of its wires, which clocks the top far later than the routed tree
does, and unevenly:

==================================================================  ===========  ============  ========
late clock arrival at the slow corner (ps), run f4                  clock stage  global route  routed
==================================================================  ===========  ============  ========
``u_l2_request.g_bank[3].u_store_queue.g_slot[1].slot_entry[253]``  485.9        696.7         567.2
``u_lane1.newer_data[18]``                                          487.2        648.8         523.7
``u_store_register.store_data[77]``                                 489.5        599.6         487.4
``u_bank2/clk``                                                     214.8        278.0         244.5
==================================================================  ===========  ============  ========

On the clock path to ``u_lane1.newer_data[18]`` the estimate loads the
second tree net with 41.3 fF where the routed net has 25.6 fF, and it puts
95.9 ps on the leaf wire and clock gate that take 48.4 ps routed. Hold
repaired against that picture leaves much of its delay unused once the
tree is routed: ``req1_data[18]`` reaches its lane register through the
port buffer, four BUFx2 and an HB3 (124.6 ps at the slow corner).

Trim in the touch-up
--------------------

The touch-up now ends by taking such cells out (flow/hold_trim.tcl). It
reads each hold cell's hold slack and delay scene by scene, from
``report_slack`` and ``report_arrival``, in its own session, with the input
delays counted from flat timing's reference 20 ps earlier at every input. A
tree of hold cells (a cell and the hold cells that its output net loads)
loses cells, the quickest first, while every cell below a removed one keeps
10 ps of hold at both corners. Trees with a hold cell reached from another
through other logic within eight cells are left whole, and so is a cell
whose driver would lie more than 20 um from its loads. The loads join the
driver's net, those nets are routed again, the layout is extracted, and the
trim is taken back if it leaves a router violation, a slew or load miss, or
loses more than 0.5 ps of hold or 1 ps of setup below the touch-up's
margins.

Each trial ran the touch-up again on run f4's ECO stage database, the same
input as f4's own touch-up, whose rounds it repeats exactly (setup
+5.6 ps, hold +1.7 ps after round 2 in every trial).

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 12 26 8

   * - trial
     - change
     - cells out
     - nets rerouted
     - after the trim
     - kept
   * - x1
     - chains only; slack from a session per corner
     - 6,972
     - 4,011
     - setup -295.4 ps, hold -85.2 ps, 29 slew misses, 0 router violations
     - no
   * - x2
     - trees, cells linked through logic kept, 20 um reach
     - 5,502
     - 3,164
     - setup +5.3 ps, hold -28.1 ps
     - no
   * - x3
     - slack read scene by scene in the touch-up's session
     - 4,095
     - 2,409
     - setup +5.5 ps, hold +1.7 ps, no misses
     - no
   * - x4
     - x3 with 0.5 ps and 1 ps of tolerance in the test
     - 4,095
     - 2,409
     - setup +5.5 ps, hold +1.7 ps, no misses
     - yes
   * - x5
     - cones past eight cells or 200 counted as linked
     - 4,022
     - 2,373
     - setup -34.9 ps, 1 slew miss
     - no
   * - x6
     - x4 without its report lines
     - 4,095
     - 2,409
     - equal to x4, DEF and netlist
     - yes
   * - x7
     - x6 with the route step shared, as committed
     - 4,095
     - 2,409
     - equal to x4, DEF and netlist
     - yes

In x1 and x2 the sessions of one corner picked another register as the port
budgets' reference than the touch-up's two-corner session does (the
constraints pick the register nearest the mean over the session's corners),
so their slacks did not hold in the touch-up, and x1 also counted cells in
series twice through a hold cell with several loads and took out cells that
drove long wires. x3 passed every bound but was taken back because hold
after the trim compared below the +1.7 ps before it by a fraction of a ps.
x5's stricter rule took out a subset of x4's cells, but setup fell to -34.9
ps with one slew miss after its reroute, which x4's reroute did not show,
and the stage kept x4's rule, under which a double count past eight cells
of logic is not excluded; the test after the trim and sign-off guard
against it.

Result of x4
------------

=====================================  ==========  ==========
figure                                 f4          x4
=====================================  ==========  ==========
cells of the top (stage count)         36,718      32,623
hold and delay cells                   10,821      6,726
cell area                              5,264.8     4,954.5 um2
setup, touch-up, slow                  +5.6 ps     +5.5 ps
hold, touch-up, fast                   +1.7 ps     +1.7 ps
router violations, DRC markers         0, 0        0, 0
=====================================  ==========  ==========

Sign-off of x4 (``signoff run signoff/l1_cache.toml`` into a folder of its own,
with f4's partitions) passed 29 checks and failed ``record`` alone, on the
cell area against f4's recorded 5,261.4 um2. Setup +6.9 ps and hold
+4.9 ps (f4: +7.0 and +5.1), power 200.66 mW, DRC and LVS clean. The
project's checks on x4's layout: flat timing passes with setup +9.2 ps
(func, slow) and hold +2.6 ps (func, fast), as in f4; scan shift, reset,
SLVT (17.5%) and outlines pass; the clock-tree check reads 122.7 ps at the
top's own registers at the slow corner, as before.

The 6,726 hold cells that remain are 2,320 single cells and 1,038 pairs,
and chains of three to ten. Merging each chain into HB cells of the same
delay at both corners would save about 1,034 more by the cells' median
delays, before any room is counted.

Trial y1 tried that on run f5's final layout, in a probe script that is not
part of the flow: each chain of single-load hold cells left after the trim
took the fewest HB cells (one or two) whose median delays at both corners,
3 ps and 2 ps above what the chain must keep, covered its delay less its
room, placed where the chain's last cell stood, with the other cells locked.

.. code-block:: text

   touchup: 407 chains of hold cells to merge, 473 cells fewer
   touchup: 407 chains merged, 473 cells fewer, 1108 nets routed again, setup 7.3 ps, hold -0.2 ps, 0 slew or load misses, 0 router violations
   touchup: the merge is taken back

Only 407 chains had room for fewer cells, and on some of them the new cells
gave less delay than their masters' medians, so hold fell from +1.1 ps to
-0.2 ps and the merge was undone. It would save 7% of the hold cells at
best. The goal of 3,000 would need less hold at each input, which comes
from the derates on the 500 ps tree, so the rows hold_cells and top_cells
of signoff/pending stay open with f5's figures.

Run f5, one ``make signoff`` from a clean checkout of the committed flow,
built x4's layout again, byte for byte, and signed it off with the record
check passing (runs/signoff_f5.rst).
