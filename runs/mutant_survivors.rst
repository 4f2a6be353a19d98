Surviving mutants of run f5
===========================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic at each level and runs the whole-cache testbench against each. Run f5
left eight survivors: two at the bank, four at ``u_resp`` and two at the
top. Each was rebuilt from f5's mutant harness (the mutated netlist, selected
by ``+signoff_mutant=N``) on the current testbench, traced from the changed
logic to the ports, and either answered with a better test or shown to
change nothing that the specification fixes. None of the reasons below
rests on a formal proof; sign-off's own proofs left every one of them
undecided.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - level
     - mutant
     - change
     - outcome
   * - bank
     - 14
     - reset value of the PLRU tree of set 28, bit 0 inverted
     - not caught, changes no output
   * - bank
     - 28
     - ``arrived != 4'b1111`` stuck at 1 in ``line_open`` (bank_olt)
     - not caught, changes no output
   * - u_resp
     - 0
     - clock inverted at the clock gate of bank 1's skid entry 0
     - not caught, changes no output with ``scan_en`` low
   * - u_resp
     - 96, 104
     - the round-robin pointer of lanes 3 and 0 moves in cycles without a
       grant
     - caught by the new second pass of the response order check
   * - u_resp
     - 100
     - ``cross_valid`` stuck at 1 in ``cross_free`` (lane 3)
     - not caught, one cycle later outside quiet intervals only
   * - top
     - 24
     - ``busy`` inverted in ``withdrawn`` (regs_invalidate)
     - not caught, changes only timing that the specification leaves free
   * - top
     - 96
     - ``if (sd_valid)`` taken in every state of bank 3's shootdown barrier
     - not caught, changes no output

The test
--------

The response order check of the backpressure run holds a lane's responses
while 40 loads to all four banks queue up, releases the lane and requires
each bank to have at least 3 of the first 16 responses, as the lane's
round-robin crossbar gives (plan, response partition). With ``respK_ready``
held high after the release, an arbiter whose turn also moves in cycles
that grant nothing behaves as the real one. A second pass now takes the
lane's responses every other cycle, so that all four banks wait on a lane
that stalls in every other cycle. The real design gives exactly 4, 4, 4
and 4 in both passes, and mutants 96 and 104 fail:

.. code-block:: text

   ERROR cycle 2247: lane 3: the first 16 responses after a stall, taken every other cycle, came 8, 1, 7 and 0 from banks 0 to 3
   ERROR cycle 1518: lane 0: the first 16 responses after a stall, taken every other cycle, came 8, 1, 7 and 0 from banks 0 to 3

Such an arbiter serves two banks and holds off the other two for as long as
those keep requesting. The backpressure run grows from 10,508 to 11,112
cycles. All 51 mutants of ``u_resp``'s draw were run again on the new
testbench, and every one that f5 caught is still caught.

Why the others survive
----------------------

Bank 14
   Every touch of a set writes bit 0 of its tree, and the tree decides a
   victim only when all four ways are valid. After a reset the bank's
   sweep writes every set invalid before any request issues, and a way
   becomes valid again only through an allocation, which is itself a touch.
   The reset value of bit 0 is therefore overwritten before it can be read.
   Sign-off's proof found a difference only because it treats the bank
   alone, with the tag memory's outputs free. In 180 runs of an
   instrumented copy (12 tests, 15 seeds each) no lookup with four valid
   ways found its set untouched since reset.

Bank 28
   ``line_open`` reaches the ports only as the line of a secondary load,
   one cycle after the compare stage. An entry is valid with all four
   sectors arrived only while the fill buffer holds its last beat, and in
   those cycles the bank issues answers, not loads, so no load is in the
   compare stage. The same 180 runs saw the mutated vector differ 23,710
   times and never reach one of 170,570 secondary allocations.

u_resp 0
   The entry loads at the falling edge the value that it would load at the
   next rising edge, since the bank's return register holds it through the
   cycle. The head register is its only reader, and an entry is never
   written and read in one cycle. Port traces of all 12 runs equal those
   without the mutant. With ``scan_en`` high the gate opens every cycle, but
   the specification defines no port behaviour in scan shift.

u_resp 100
   The crossbar register then loads only while the output stage's spare
   entry is empty. The spare fills only while ``respK_ready`` is low, so a
   quiet interval never sees it, and the hit-latency bound and the hit
   throughput are unchanged. After a stall one response comes a cycle later,
   which the specification allows (Hit latency: other hits may take longer).

Top 24
   The mutant differs only when an APB reset withdraws an invalidate-all in
   progress and a new CTRL write starts another before the first ends. The
   design then runs a second pass. The mutant lets the pass already running
   answer the new write, which still removes every line held or being
   filled when the write completed, because the ports stay closed from the
   pass's start to its end. Only the duration of the invalidate-all changes,
   which the specification does not give. The reset_apb run with seed 10
   reaches this case, and 72 more runs of the apb and reset tests passed on
   the mutant.

Top 96
   The mutated barrier register loads on ``sd_valid`` in every state, not
   only in idle. The bank's ``sd_valid`` is a one-cycle pulse that the
   shootdown control sends only after every bank has reported done, which
   each bank does in the cycle it returns to idle, so every pulse finds the
   bank idle. The barrier is read only while draining. A monitor on a
   scratch copy saw ``sd_valid`` outside idle only at time zero, before the
   first reset, in 108 runs.

What was not checked: gate-level runs of the mutants, and a formal proof of
any of the six that remain. With the new test, runs f6 and f7 (runs/signoff_f6.rst)
count ``u_resp``'s control mutants 19 of 20 caught (17 in f5), and its
survivors are the six above.
