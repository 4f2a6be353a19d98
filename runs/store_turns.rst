Store turns in the allocator, runs a1 to a5 and f8
==================================================

Beside a lane that loads a present line of a bank, the bank's other store
lanes were starved. The allocator masked a store head that had no credit
of its bank's store data queue and granted the next lane, and its pointer
moved past the store. A store credit comes back once every four cycles
with L2 always ready, in step with the pointer, so each credit found the
same store lane first and the others were passed over at every credit.
With lanes 0 and 1 storing to bank 2, lane 3 loading a present line of it
and lane 2 offering one store, that store was never written through.

The allocator now keeps the turn of a store head that is passed over for
want of a credit (doc/plan.rst, Allocator and request crossbar). A second
round robin over the waiting store heads holds the turn for one of them,
and the next store credit goes to that lane ahead of every other. Loads
and other lanes are granted as before while it waits. The store arbiter
over the banks, the L2 request arbiter and u_resp's lane arbiters were
checked for the same fault. Their requests stay up until they are granted,
so they keep their pointers as they were. The L2 request arbiter's one
mask, a write-through waiting for its store data, is checked by a bound
assertion in ``make sim``, which never fires in the bench's twelve runs.

Bench
-----

The store turn test runs at the end of the backpressure run (sign-off
takes twelve bench runs at most) and alone as ``+test=store_turns``.

=====================================  ===============================  ===================
check                                  allocator before                 allocator after
=====================================  ===============================  ===================
lane 2's store, written through        not within 300 cycles            13 cycles after
                                                                        acceptance
write-throughs of lanes 0, 1 and 2     97, 1 and 0                      74, 73 and 1
(lanes 0 and 1 flooding, 600 cycles)
three store lanes beside a loading     250, 250 and 0 of 500            166 to 167 each
lane (2,000 cycles, four placements)
=====================================  ===============================  ===================

With the old allocator the backpressure run ends ``BENCH FAIL (6 errors)``:

.. code-block:: text

   ERROR cycle 10914: store turns: lane 2's store to bank 2, accepted by cycle 10614,
   not written through by cycle 10914 while lanes 0 and 1 store to the bank and lane 3
   loads a present line of it; since cycle 10513 lanes 0 to 2 had 97, 1 and 0 write-throughs

A lane that mixes stores to the bank with loads still shares unevenly.
With lanes 0 to 2 storing and lane 3 alternating a store with a load,
the write-throughs were 83, 166, 167 and 84 of 500 in 2,000 cycles. No
pattern tried (about 700, outside the repository) left a store lane
without write-throughs.

Layout
------

The top was laid out again. Runs a1 to a3 took the top alone on
partitions built from commit e94ef4a, whose netlists and DEFs run f8
repeats byte for byte.

====  ===============================================  ==========================================
run   change                                           result
====  ===============================================  ==========================================
a1    turn mask formed ahead of the arbiter            first global route -297.1 ps at
                                                       ``u_bank1/req_tag[8]`` from the store
                                                       credit flop; 267 ends short after repair,
                                                       hold left at -109.1 ps; the ECO stage
                                                       added 15,143 cells for 5,298 hold ends
                                                       and the router left 337,082 violations;
                                                       stopped
a2    commit e94ef4a's top again (reference)           32,623 cells, the flow's setup +5.5 ps and
                                                       hold +1.7 ps, as in run f7
a3    turn mask registered                             global route after repair -30.4 ps
                                                       (a2: -94.8 ps), hold +9.9 ps
f8    clean ``make signoff`` of aefce43                partitions SIGNOFF PASS; the top's ECO
                                                       rounds +9.9 / +10.3 ps, 0 router
                                                       violations; stopped after the partitions'
                                                       sign-off (see a4)
a4    flat timing on f8's layouts                      hold -2.7 ps (func, fast) at six lane
                                                       buffer entries from ``req?_va``, setup
                                                       +8.9 ps: FAIL
a5    touch-up with hold at the address, context and   flat timing +19.7 / +6.2 ps: PASS; 32,782
      id inputs against flat timing's reference, on    cells
      f8's ECO rounds
====  ===============================================  ==========================================

The registered mask keeps the request path into the banks as it was: the
held turn only adds a flop input at the eligibility gate. The touch-up had
repaired hold against flat timing's earlier reference only at the data,
mask and fill data inputs, and f8's layout left the address bits at the
top's own margin, which flat timing read as a miss. Run a5's layout is the
one that run f9 builds from a clean checkout (runs/signoff_f9.rst).

Not done: the layouts of a1 and f8 were not signed off, and the
unevenness above has no bound in the specification.
