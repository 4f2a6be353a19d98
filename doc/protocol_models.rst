Protocol models
===============

The miss, fill and shootdown protocol of the bank is checked with two
Murphi models before the bank's RTL is written. The message model follows
requests, line requests, fill beats and shootdowns between the lanes, one
bank, L2 and the shootdown initiator, each agent taking one message at a
time. The pipeline model follows one bank cycle by cycle, from its input
queue to its return register, with the tag array, the OLT, the fill buffer
and the page summaries. Both are explored exhaustively by the rumur model
checker at the smallest size at which requests collide. The rules they
encode are those of :doc:`the design plan <plan>`, sections Lookup,
Tag-port rule, Replay, Misses and the OLT, Fills and the fill buffer,
Stores, and Page summaries and the sweep, and the shootdown and
invalidate-all behaviour of :doc:`the interface specification <interface>`.

Message model
-------------

The source is ``model/l1_messages.m``. The bank has one set of two ways.
Line ``LINE_P`` lies on the page that the shootdown removes, and line
``LINE_Q`` on a page outside the range whose region has its own summary bit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - agent
     - behaviour in the model
   * - lane (2)
     - sends up to two requests, each a load or a store of either sector.
       Stores go to ``LINE_P`` only. Lane 0 stores the value 1 and lane 1
       the value 2. Requests wait in a one-entry lane buffer while the
       ports are closed or the bank lacks a resource.
   * - bank
     - takes the head of a lane buffer in one step, which stands for the
       grant and the lookup. A request that lacks a free OLT entry, a
       victim way or room in the L2 queue stays in its lane buffer, which
       stands for the replay. The victim may be any invalid way, else any
       way not in flight, which covers every fixed choice. A fill beat is
       taken in one step that installs it if its entry holds the install
       right and answers every load waiting on its sector.
   * - L2
     - takes line requests and write-throughs in order from the bank's L2
       queue (2 entries), pairs each write-through with the head of the
       store data queue (2 entries), applies it when taken, and reads a
       line when it takes its request. The beats of all line requests come
       back in any order.
   * - shootdown initiator
     - sends one shootdown of ``LINE_P``'s page and remaps the page in the
       step that delivers ``sd_ack``. The new page holds the value 3.
   * - APB side
     - starts one invalidate-all, which runs through the top like a
       shootdown of every page and gives no ``sd_ack``.
   * - top
     - closes the request ports, waits for the lane buffers to drain,
       sends the range to the bank, takes ``sd_done``, waits until the L2
       queue and the store data queue are empty and acknowledges.

The bank marks the OLT and sweeps its set in one step once the range has
arrived, and sends ``sd_done`` when no marked entry remains and its L2 queue
is empty. The OLT has three entries, the fewest with which a secondary miss
can choose between two primaries of its line. Fields that no state reads
(an empty queue slot, a free OLT entry, the tag of an invalid way) are
undefined, so equal states compare equal. Ways and OLT entries are
scalarsets, and the run uses rumur's symmetry reduction.

A message that its receiver does not expect stops the run. These are a
fill beat for an index without a primary entry, a second beat for one
sector, a response for a load that is not waiting, ``sd_done`` while the top
waits for none, ``sd_ack`` without a shootdown and a range sent to a bank
that is still busy with one.

Pipeline model
--------------

The source is ``model/l1_bank_pipeline.m``. One rule is one clock cycle. Its
parameters are the inputs of that cycle: a granted request or a shootdown,
whether L2 takes the head of the L2 queue, which beat the fill port offers
and whether the response partition returns a credit. Everything else is
computed from the registers at the start of the cycle and written at its
ending edge, as in the RTL. An operation issued in cycle c uses the
resources below.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - operation
     - end of cycle c
     - end of cycle c+1
     - end of cycle c+2
   * - request lookup
     - tag read
     - decision, data read for a hit
     - return register, tag write of an allocation or a store hit
   * - fill beat
     - tag write with the install right
     - data write with the install right
     -
   * - fill-buffer answer
     -
     -
     - return register
   * - sweep read
     - tag read
     - matching ways found
     -
   * - sweep write-back
     - tag write, summary rebuilt
     -
     -

The issue stage takes a sweep step, a fill-buffer answer, a fill beat and a
request in that order. It issues nothing in a cycle whose ending edge
carries a tag write from an earlier operation. A lookup in its decision
cycle whose set takes such a write is replayed. A lookup that lacks a free
OLT entry, a victim way or room in the L2 queue is replayed, and every
younger request op in flight is cancelled with it. A fill beat is not issued
in the cycle right after a request op of its set was issued, and a beat held
by that rule keeps request ops out of the slot (see Findings). The sweep
write-back follows its read in the next cycle, or later when a waiting fill
beat takes that slot, as the plan allows. Sets whose summary does not meet
the mask are skipped without a cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size in the model
   * - sets, ways, sectors
     - 2, 2, 2. Set 0 holds lines ``TAG_A`` and ``TAG_B``, set 1 holds
       ``TAG_A``. ``TAG_A`` lies on the page of the shootdown.
   * - input queue, L2 queue, store data queue
     - 3, 2 and 2 entries
   * - OLT, fill queue, fill buffer, return credits
     - 2, 1, 1 and 2 entries
   * - requests
     - 4 in all, each one of the loads (set 0 ``TAG_A`` sector 0 or 1,
       set 0 ``TAG_B`` sector 0, set 1 ``TAG_A`` sector 0 or 1) or stores
       (sector 0 of either ``TAG_A`` line)
   * - maintenance
     - one shootdown of the ``TAG_A`` page or one invalidate-all
   * - data
     - 0 before any store, 1 after a store, 2 after the remap
   * - L2
     - takes requests in order, reads a line when it takes its request,
       returns the beats of one line request at a time with the sectors in
       either order

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - property
     - message model
     - pipeline model
   * - data
     - a load returns the value of the latest store before it in the
       bank's order, or the L2 value under the current mapping
     - a value leaving the return register equals the specification's,
       fixed at grant
   * - order
     - each lane's requests reach the bank in order. Write-throughs reach
       L2 in the bank's order, each with its own store's data.
     - each request takes effect as the oldest uncommitted one. Each
       write-through is paired with its own store's data.
   * - removed mapping
     - a write-through reaches L2 under the mapping in force when it was
       ordered. No valid line of ``LINE_P`` holds the old mapping.
     - no valid ``TAG_A`` line holds the old mapping
   * - install right
     - at most one fill with beats to come holds the install right for a
       way, and that way holds its line
     - a fill that writes finds its line in its way. No line is held in two
       ways.
   * - missed beat (R2, R3)
     - no secondary miss joins a primary whose beat for its sector has
       passed, and no secondary is left when its primary retires
     - every waiting load's beat is still to come or is in the fill buffer
   * - shootdown
     - ``sd_ack`` comes only after every older write-through. Invalidate-all
       leaves no valid line.
     - at ``sd_done`` no OLT entry of the range remains and the L2 queue is
       empty. Invalidate-all leaves no valid line.
   * - summaries
     - every valid line has its region bit set
     - every valid line has its region bit set
   * - tag port
     -
     - at most one read or write at each edge
   * - completion
     - rumur's stuttering deadlock check. Every rule but a held lookup
       makes progress from a finite supply of requests, so a state in
       which nothing but stuttering is possible is a deadlock.
     - six cycles without progress while L2 takes every request, the fill
       port offers a beat whenever the fill queue has room and the
       response partition returns every credit. Progress is a commit, a
       beat issued or delivered, an answer, a return, an L2 transfer or a
       shootdown step.

Rumur's own checks add that no state reads an undefined field. A hit that
read a sector before its fill had written it would stop the run this way.

What the models leave out
-------------------------

Both models have one context, one bank and two ways, and neither models
``enable`` at 0, the reset sweep, a core reset or byte masks. Two sectors
stand for four and a PLRU bit for the PLRU tree.

The message model has no pipeline timing and no fill buffer. It sends no
store to ``LINE_Q``, which keeps the run within five minutes. The response
crossbar
is left out because it only reorders responses, and each response is
checked as the bank sends it.

The pipeline model starts at the bank's input queue, so lanes, lane buffers
and the allocator are left out, and the response partition is reduced to its
credits. Its queues are shallower than the design's (input queue 3 of 8,
fill queue 1 of 2, return credits 2 of 6, OLT 2 of 16 to 48). Every store
writes the same value, so data order between stores is checked through the
pairing of write-through and store data. L2 returns the beats of one line
request at a time. With beats of different line requests interleaved, as the
interface allows, a run reached about 8,500,000 states without an error but
did not finish within five minutes, so that case is checked only in the
message model. The top's wait for the store data queues before ``sd_ack`` is
checked only in the message model, and the pipeline model remaps the page at
``sd_done``.

Running the models
------------------

``make model`` runs both models with rumur from the Debian package
``rumur``, which the target does not install. It fails with a message when
rumur is missing. Each model is generated with two threads, compiled with
``cc -O2 -mcx16`` and linked with ``-lpthread``. A run that passes five
minutes fails. Logs and traces go to ``build/model``. The target runs
outside CI.

Each rule that a finding depends on is a boolean constant in its model.
``make model-variants`` turns each off in a copy and requires the
counterexample of the table under Findings, with one thread so that the
trace is the same from run to run. ``make model-alternatives`` runs the two
other ways out of the livelock, which both pass.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 12 18

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``l1_messages``
     - 6,749,858
     - 25,177,410
     - 160 s
     - pass
   * - ``l1_bank_pipeline``
     - 5,972,510
     - 27,990,443
     - 180 s
     - pass
   * - ``no_same_set_hold``
     - 6,126,157
     - 28,967,484
     - 190 s
     - pass
   * - ``hold_by_live_ops``
     - 5,881,621
     - 27,711,703
     - 182 s
     - pass

Times are wall clock with two threads on the development machine, which
was running other jobs. Each variant fails within 10 s on one thread,
except ``fill_hold_as_written``, which explores 1,550,184 states in 70 s
before the livelock shows.

Findings
--------

Fill beat held for ever behind a replaying load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a counterexample to the rules as the plan states them. A fill beat
is not issued in the cycle right after a request op of its set was issued,
and a request op cancelled by a replay counts as issued. When a load at the
head of the input queue is replayed for want of an OLT entry or a way, the
request behind it is issued in the same cycle and cancelled at its end. The
two then alternate in the issue slot, and every cycle follows a request op
of the set, so the beat that would free the entry is never issued. The model
stops with "no progress" (variant ``fill_hold_as_written``). All loads
below address line X, set 0, sector 0.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - cycle
     - inputs
     - bank
   * - 1
     - load 0 granted
     -
   * - 2
     -
     - load 0 issued
   * - 3
     -
     - load 0 misses, OLT entry 0, line request
   * - 4
     - load 1 granted
     -
   * - 5
     - load 2 granted, L2 takes the line request
     - load 1 issued
   * - 6
     - load 3 granted, beat for sector 0 enters the fill queue
     - load 1 joins as a secondary miss (OLT full), load 2 issued
   * - 7
     -
     - load 2 replayed, beat held by load 2, load 3 issued and cancelled
   * - 8
     -
     - beat held by the cancelled load 3, load 2 issued
   * - 9 on
     -
     - cycles 7 and 8 repeat

The rule change is that a fill beat held by the same-set rule keeps request
ops out of the issue slot in that cycle, so the beat is issued in the next.
It costs at most one empty slot for each beat that follows a request op of
its set. With it the pipeline model passes. Counting only request ops that
were not cancelled also passes (``hold_by_live_ops``), but then a steady
stream of requests to one set can hold a beat back for as long as the
stream lasts. Without the same-set rule the model passes too
(``no_same_set_hold``), because the fill buffer looks for waiters in every
cycle and so also finds a secondary miss that decides at the edge where the
beat enters it.

Two testbench tests follow from it, both in bank 0, with a watchdog that
fails the run when no response arrives for 200 cycles.

* Loads to one address X fill the OLT. Lanes 0 to 3 send ``OLT_ENTRIES``
  + 2 loads to X, sector 0, with distinct ids. L2 takes X's line request and
  holds all four beats until the last load has been accepted and 20 more
  cycles have passed, then returns them with sector 0 first. Every load must
  return L2's data of X.
* Four ways in flight. Lane 0 sends loads to five lines of one set, each to
  sector 0 and with its own tag, then one more load to the fifth line. L2
  holds every beat until 20 cycles after the sixth load is accepted and then
  returns the first line's beats. All six loads must return their data. The
  fifth load is replayed because all four ways are in flight, which is the
  same mechanism.

Secondary miss linked to the wrong primary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan links a secondary miss to "the primary entry of the line". After a
store hit, a line can have two primary entries at once: an older one that
lost its install right and still waits for beats read before the store, and
a newer one that holds the right. A secondary miss must link to the entry
that holds the install right for its set and way and has beats to come.
Linked by line address alone, it can receive the older line's data. The
message model shows it with ``LINK_TO_INSTALLER`` turned off (variant
``link_by_line``), at the port level as follows.

#. Lane 0 loads X, sector 0. It misses, and line request R1 goes to L2.
#. Lane 0 stores value D to X, sector 0. The store hits the line in flight,
   invalidates it and takes R1's install right. Its write-through W
   follows R1.
#. L2 takes R1 and holds its beats.
#. Lane 1 loads X, sector 0. It misses, and line request R2 (a new OLT
   index) follows W.
#. Lane 1 loads X, sector 0 again, a secondary miss on R2's line.
#. L2 returns R1's beat for sector 0, then takes W and R2 and returns R2's
   beats.

Lane 0's load must return the data before the store, and both loads of lane
1 must return D. With the link by line address, lane 1's second load returns
the data before the store, or, where R1's beat for its sector has already
gone, never returns.

Each of these scenarios is a test of the run ``model_cases`` of the
testbench: the livelock trace at full size (34 loads on one sector of a
full outstanding-load table), the same mechanism through a full set, and
the secondary link. The RTL leaves one cycle without issue after each
rewind, so it passes the first two with either fill rule, and those tests
guard the port behaviour rather than tell the rules apart. With the link
taken by line address the third test fails.

Review findings reproduced
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fix from the design review was turned off in turn. Every one gives a
counterexample, so the models can see the faults that the fixes close.

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - finding
     - constant turned off
     - counterexample
     - trace
   * - R1
     - ``TAG_WRITE_REPLAY``
     - install right on a way that holds another line
     - loads to X and Y of one set on consecutive cycles both allocate the
       same invalid way
   * - R3
     - ``FILL_BUFFER_WAITS``
     - load waits for a beat that has passed
     - a primary and a secondary miss wait on one sector, and the beat
       leaves after one answer
   * - S1
     - ``FULL_SQUASH``
     - request took effect out of grant order
     - a load replayed for a full L2 queue is passed by a younger load of
       the other set
   * - S3
     - ``DONE_WAITS_FOR_STORES``
     - write-through reached L2 after its mapping was removed
     - a store waits in the L2 queue through the shootdown of its page
   * - S4
     - ``INVALIDATE_REMOVES_RIGHTS``
     - install right on a way that holds another line
     - a load misses and invalidate-all sweeps its line while the entry
       keeps its install right

Decisions for the specification
-------------------------------

* A fill beat held by the same-set rule keeps request ops out of the issue
  slot in that cycle. This closes the livelock above.
* A secondary miss links to the primary entry that holds the install right
  for its set and way and has beats to come, never to an older primary of
  the same line.
* The fill buffer looks for waiting loads in every cycle that it holds a
  beat. With the same-set rule no new waiter can appear after the beat has
  been issued, so capturing the waiters at issue would also do. The model
  checks only the first form.
* A fill beat may take the slot between a set's sweep read and its
  write-back. The write-back writes only the ways that the read found in the
  range and rebuilds the summary from the ways read, so a beat of a line
  outside the range changes neither.
* Invalidate-all closes the request ports and drains the lane buffers like a
  port shootdown, and completes only when every entry it marked has
  retired.
* The interface specification promises data of the new mapping to every
  load accepted after ``sd_ack``, but lets the initiator remap at any time
  after it. A load of the range accepted in between can reach L2 before the
  remap and return the old mapping. The specification must either require
  the remap to be done before any request to the range follows ``sd_ack``,
  or allow such a load either mapping. The models remap in the step that
  delivers ``sd_ack``.
