Dillane-L1 design plan
======================

Design
------

Dillane-L1 (``l1_cache``) is the virtually tagged L1 data cache of one compute
shader core. It holds 64 KB in four banks of 16 KB and serves four request
lanes at 1.06 GHz in ASAP7, closed at the slow corner (SS, 0.63 V, 100 C).
A bank holds 32 sets of four 128-byte lines, and consecutive lines go to
consecutive banks. Tags carry the virtual address and an 8-bit context, and
replacement is tree-PLRU. Stores write through to L2 and invalidate the line
on a hit, so the data arrays are written by fills alone. Each bank returns one
32-byte sector a cycle, which gives 128 bytes a cycle when the four lanes
address four different banks.

The block is hardened in three levels. Module and instance names are fixed,
because the limits, the constraints and the layout scripts find objects by
them.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 14 40

   * - level
     - module
     - instances
     - cells (estimate)
     - contents
   * - top
     - ``l1_cache``
     - 1
     - 13,000
     - request hub (lane buffers, allocators, request crossbar), store data
       path, L2 region, fill broadcast, shootdown control, APB registers
   * - bank partition
     - ``l1_bank``
     - ``u_bank0`` to ``u_bank3``
     - 20,000 each
     - four tag macros, four data macros, PLRU, page summaries,
       outstanding-load table (OLT), fill buffer, sweep
   * - response partition
     - ``l1_resp``
     - ``u_resp``
     - 19,000
     - skid buffers, 4x4 crossbar of bank returns, byte rotation, response
       ports

The cache holds 32 SRAM macros and about 112,000 cells as placed. The
figures measured so far are given under Sizes. All SRAMs,
clock gates and synchronizers are instantiated through wrappers (``sram_tag``,
``sram_data``, ``clock_gate``, ``sync_2ff``).

The one sizing parameter is ``OLT_ENTRIES`` in ``l1_pkg``, the number of
outstanding-load table entries in a bank. It sets how many loads a bank can
have waiting for L2 and most of the bank's flops, but not the hit throughput.
It is 32. The first synthesis of the bank gave 13,129 cells with 16 entries,
17,899 with 32 and 22,993 with 48. A bank is estimated at about 20,000 cells
as placed, and 32 entries placed at 19,733 cells (run p6), so 32 is the
nearest. The OLT index travels to L2 in a 6-bit field, so the parameter
cannot exceed 64.

What is seen at the ports and APB registers is specified in
:doc:`the interface specification <interface>`. The port budgets and
constraints are given with :doc:`the budgets <budgets>`, and the models that
check the ordering and replay rules below are described with
:doc:`the protocol models <protocol_models>`.

Addresses
---------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - field
     - bits
     - use
   * - sector offset
     - VA[4:0]
     - byte rotation of a load
   * - sector
     - VA[6:5]
     - one of the four 32-byte sectors of a line
   * - bank
     - VA[8:7]
     - bank select
   * - set
     - VA[13:9]
     - one of 32 sets
   * - tag
     - VA[46:14]
     - 33 bits
   * - page
     - VA[46:12]
     - 4 KB page, 35 bits, the unit of a shootdown range. The page of a
       line is {tag, set[4:3]}.
   * - granule
     - VA[46:21]
     - 2 MB granule, page[34:9]
   * - region
     - VA[24:21]
     - page[12:9], the bit of the 16-bit page summary that a line sets

A tag entry is 46 bits: tag (33), context (8), four sector valid bits and a
line valid bit, packed as {tag, ctx, sector_valid[3:0], line_valid}. One
32x46 macro (``fakeram_32x46``) holds one way, so a set's four entries are
read or written in one cycle. Data sits in four 256x128 macros
(``fakeram_256x128``) used as two pairs. Both macros of a pair are read at
the same address and give one 256-bit sector between them. Pair 0 holds ways
0 and 1, pair 1 ways 2 and 3, and the address within a pair is {way[0], set,
sector}.

Pipeline and load hit path
--------------------------

A load that hits passes these edges, counted from the acceptance edge E0 at
the request port.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - edge
     - level
     - register or macro loaded
     - path into it (estimate)
   * - E0
     - top
     - lane buffer (acceptance)
     - port input budget
   * - E1
     - bank
     - input queue, after allocator and crossbar
     - about 650 ps to ``u_bank1`` and ``u_bank3``
   * - E2
     - bank
     - tag macros latch the set
     - issue select
   * - E3
     - bank
     - tag compare registered (match, hit, victim), hit pair latches
       {way[0], set, sector}
     - about 750 ps (tag access and compare)
   * - E4
     - bank
     - return register (bank output), through the pair select. The
       decision takes effect at this edge.
     - about 500 ps (data access and select)
   * - E5
     - resp
     - skid buffer of that bank
     - channel crossing
   * - E6
     - resp
     - crossbar register of the lane
     - lane arbitration
   * - E7
     - resp
     - output register, ``respK_valid`` asserted
     - byte rotation

With ``respK_ready`` high the response is taken at E8, eight cycles after
acceptance. The limit is ten, so two cycles are in reserve, and a stage added
later needs a timing report as its reason.

Bank
----

Operation slot
~~~~~~~~~~~~~~

The bank starts at most one operation a cycle into a three-stage pipeline.
Each operation uses fixed edges counted from its issue: the tag macros at
the first edge (E2 for a request), the data pair at the second (E3) and the
return register at the third (E4). When several kinds are ready, the issue
arbiter takes them in this order.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - order
     - operation
     - effect
   * - 1
     - reset sweep step
     - writes all four ways of one set invalid
   * - 2
     - shootdown sweep step
     - reads or writes back the four tags of one set
   * - 3
     - fill-buffer answer
     - sends one waiting load from the fill buffer through the return
       register
   * - 4
     - fill beat
     - writes a sector valid bit into the tags and the sector into its pair
   * - 5
     - request
     - looks up the request at the issue pointer of the input queue

The input queue (``IQ_DEPTH`` = 8) holds each request from E1 until it
commits and keeps an issue pointer and a commit pointer, so requests issue
and commit in grant order. The free slot at the tail loads the request pins
in every cycle, whether or not ``req_valid`` is high, and only a full queue
holds it. ``req_valid`` moves the tail pointer alone and is kept off the
slots' clock-gate enables, because it arrives late from the allocator and
the gates are clocked ahead of the flops. A load lookup or a fill-buffer answer is issued
only with a return credit, which is reserved at issue and given back when
the operation returns no data.

Lookup
~~~~~~

A way matches when its line valid bit is set and its tag and context equal
the request's. A way is in flight when its line valid bit is set and not all
four sector valid bits are, which means that a fill holding the install
right is on its way. The compare results and the victim are registered at
E3, and the decision takes effect at E4: the tag write, the PLRU update, the
OLT allocation or revocation, the summary bit, the push into the bank's L2
queue and the input-queue credit.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - case
     - condition
     - action
   * - hit
     - load, match, sector valid
     - data read at E3, return at E4, PLRU update, ``ev_hit``
   * - secondary miss
     - load, match, sector not valid
     - secondary OLT entry linked to the primary entry that holds the
       install right for the set and way, no L2 request, ``ev_miss``
   * - primary miss
     - load, no match
     - victim chosen, tag entry {tag, ctx, 0000, 1} written at E4, summary
       bit set, primary OLT entry, line request to L2 with the load's
       sector first, PLRU update, ``ev_miss``
   * - store hit
     - store, match
     - tag entry written at E4 with line valid 0, all OLT entries of the
       line lose their install right, write-through token to L2
   * - store miss
     - store, no match
     - write-through token to L2
   * - replay
     - all four ways in flight, OLT full, or the bank's own L2 queue
       (four entries) full when a line request or token is needed
     - nothing takes effect, the request is issued again

The victim is an invalid way if there is one, else the PLRU way if it is not
in flight, else another way that is not in flight. PLRU state is 3 bits a
set in flops, updated at E4 on a hit and on an allocation. The lookup one
cycle behind reads the state with that update forwarded. With ``enable`` at 0 a primary miss writes no tag and sets no
summary bit, and its OLT entry has no install right, so the load is answered
from its fill beat and nothing is installed.

Tag-port rule
~~~~~~~~~~~~~

The tag macros are single port without a write mask. An operation whose
decision writes the tags (an allocation or a store hit) takes the port at
its decision edge E4. Nothing is issued in the cycle before that edge, so
the write has the port to itself. A request issued
one cycle behind the writer has already read the tags, and if it addresses
the same set it is replayed. These bubbles occur only with misses
and stores, so the hit throughput is unchanged.

Replay
~~~~~~

A replayed request and all younger requests in flight are squashed before
any of them has an effect, and the issue pointer rewinds to the replayed
request. Requests therefore take effect in grant order, which keeps
write-through tokens in the order of the store data that the top queued for
them, and keeps a younger store from passing an older load to the same line.

Misses and the OLT
~~~~~~~~~~~~~~~~~~

Each bank has ``OLT_ENTRIES`` entries. An entry is allocated at a primary or
secondary miss and holds what is needed to answer the load and to judge a
shootdown.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - field
     - use
   * - valid, primary
     - entry in use, primary or secondary
   * - tag, set, ctx
     - line and context, which give the page {tag, set[4:3]}
   * - way, sector
     - where the line is installed, sector that the load waits for
   * - lane, id, offset
     - return lane, ``reqK_id`` and rotation of the load
   * - install right
     - primary only, the fill may write tags and data. Cleared by a store
       hit to the line and by a shootdown that marks the entry.
   * - marked
     - primary only, inside a shootdown range, holds ``sd_done`` until the
       entry retires
   * - arrived mask
     - primary only, sectors whose beats have been written
   * - primary index
     - secondary only, the primary entry whose beats answer it
   * - waiting
     - the load is still to be answered

A secondary miss links to the primary entry that holds the install right
for its set and way and still has beats to come. After a store hit a line
can have two primary entries at once, an older one that lost its install
right and waits for beats read before the store, and a newer one that holds
the right. Linked by line address alone, a secondary could take the older
line's data, or wait for a beat that has already gone (the protocol models,
section Secondary miss linked to the wrong primary).

The OLT index of the primary entry travels to L2 as the low bits of
``l2req_tag`` and comes back on ``l2fill_tag``. The entry registers are
clock-gated.

Fills and the fill buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

A fill beat is issued from the bank's fill queue (``FQ_DEPTH`` = 4), but
never in the cycle right after a request to the same set was issued. That
request then decides before the beat writes the tags, so a load that read
the sector as invalid just before its beat landed has become a waiting
secondary entry by the time the fill buffer looks for waiters.

A beat held back by that rule also keeps request operations out of the issue
slot in that cycle, so it is issued in the next. Without this, a load
replayed at the head of the input queue and the request cancelled behind it
can take the slot in turn for ever, each cycle following a request to the
beat's set, and the beat that would free an OLT entry is never issued. The
pipeline model found this livelock (the protocol models, section Fill beat
held for ever behind a replaying load). The rule costs at most one empty
slot for each beat that follows a request to its set.

At issue the beat reads its primary OLT entry. With the install right, the
beat writes the tag entry {tag, ctx, arrived mask with this sector, 1} at
its first edge and the sector into its pair at its second. Without it, the
beat writes neither. In both cases the beat then enters the one-entry fill
buffer, which answers all loads waiting on that sector (the secondary
entries of that primary and sector, and the primary itself when this is its
sector), one a slot through the return register. The beat leaves the buffer
when its last waiter is answered. A secondary entry retires when it is
answered and a primary entry when its fourth beat leaves the buffer. The
fill credit goes back to the top when the beat leaves the fill queue.

Fill pass-through
~~~~~~~~~~~~~~~~~

A bank can hand a fill beat on to its neighbour. For a beat of the
neighbour the top raises ``fill_pass`` instead of ``fill_valid``, so the
bank does not take the beat. It registers the beat and drives it on
``pass_valid``, ``pass_index``, ``pass_sector`` and ``pass_data`` one cycle
later, and the neighbour takes it there on its own fill inputs. Reset clears
``pass_valid``, and the payload register is clock-gated on ``fill_pass``.
Which copies pass beats on is given under Fill broadcast.

Stores
~~~~~~

A store is looked up in order with the loads of its bank. Its data and mask
never enter the bank. The bank emits a write-through token into its own
L2 queue (four entries), in order with its line requests. That queue sends
to the top's L2 request queue of the bank on credits, and the top pairs the
token
with the store's data as described under Store data path. A store hit clears
line valid and all install rights of the line, so a fill that left L2
before the store cannot install stale data afterwards.

Page summaries and the sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each set has a 16-bit page summary in clock-gated flops. The bit of a line's
region is set at each tag allocation and is cleared only by a sweep's
rebuild and by reset, so a summary may hold stale bits but never misses one.

On ``sd_valid`` the bank records the tail pointer of its input queue as a
barrier. Requests ahead of the barrier issue and commit as usual, and
requests behind it wait until the shootdown is done. Once the commit
pointer reaches the barrier, the bank marks each valid primary OLT entry
whose page lies in the range and whose context matches (all of them when
``sd_all`` is set). A marked entry loses its install right. The compare
takes two cycles: the mark cycle registers the context match and the
compares of the low 21 page bits against both bounds, and the apply cycle
joins them with the upper bits and updates the entries. No entry is
allocated in between, because requests wait for the shootdown.

The sweep follows, at one set every two cycles. A set whose summary has no
bit in common with ``sd_mask`` is skipped. Any other set has its four tags
read, the matching ways (line valid, page in range, context equal or
``sd_all``) written invalid, and its summary rebuilt from the ways that stay
valid. The range compare of each way is split into halves and registered
between the tag read and the write-back, and the decision stage combines
them. A full sweep takes 64 cycles.
Lookups wait during the sweep. Fill beats may be issued between sweep steps,
because a beat that keeps its install right never writes a way that the
sweep removes. ``sd_done`` pulses once the sweep has ended, no marked OLT
entry remains and the bank's L2 queue is empty.

A process uses many virtual memory regions at once (Region-specific cache
structures for Android mobile platforms, section 3.1.1), and the sustained
workload interleaves such regions and contexts over the sets. Most sets then
hold lines of several regions, so a range of a few granules skips many sets
but a wide range sweeps nearly all of them.

Reset sweep
~~~~~~~~~~~

The tag macros keep their contents through a reset. When the bank leaves
reset it writes all four ways of each set invalid, one set a cycle, which
takes 32 cycles. Summaries and PLRU state are flops and are cleared by the
reset itself. ``init_done`` is raised when the sweep ends, and the top keeps
all core ports closed until all four banks have raised it.

Top
---

Lane buffers
~~~~~~~~~~~~

Each lane has a two-entry buffer in the hub. Its ready is registered and
means that at most one entry is full, so a lane can move one request a cycle
with a registered ready. A request is accepted into the buffer at E0.

The request fields (store, VA, context and ID) sit in a head and a tail
entry, and both load from the request pins. The head drives the allocator
and the crossbar to the banks' request pins with no register between, and
that path kept 46.1 ps of setup slack in run t7, too little for a
multiplexer behind the head. Store data and mask take 288 of the 350 bits of
an entry and are kept apart from the head and tail, as described under Store
data path.

Allocator and request crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a round-robin allocator over the lane buffer heads that
address it (VA[8:7]). Only the head of a lane buffer can be granted, and one
lane moves at most one request a cycle. A bank grants one lane a cycle while
its input-queue credit count is not zero. A store also needs a credit of its
bank's store data queue, and at most one store is granted a cycle over all
banks, which is the rate of the L2 request port. When a bank's allocator
selects a store that loses this cross-bank store slot, the bank grants
nothing in that cycle and its round-robin pointer stays. A store head that
is passed over for want of a store data queue credit keeps its turn. A
second round robin over such waiting heads holds the turn for one of them,
and the bank's next store credit goes to that lane ahead of every other,
while loads and other lanes are granted as usual until then. Every store
lane therefore gets a share of its bank's stores. The granted head drives the
bank's request pins through the crossbar with no register between, and the
bank registers it at E1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bank pin
     - value
   * - ``req_tag``
     - VA[46:14]
   * - ``req_set``
     - VA[13:9]
   * - ``req_sector``
     - VA[6:5]
   * - ``req_offset``
     - VA[4:0]
   * - ``req_ctx``, ``req_id``, ``req_store``
     - ``reqK_ctx``, ``reqK_id``, ``reqK_store`` of the granted lane
   * - ``req_lane``
     - K

Store data path
~~~~~~~~~~~~~~~

A lane buffer keeps store data and mask in a newer and an older slot. On
every push the older slot takes the newer slot's contents and the newer slot
loads the pins, so each data and mask pin loads one flop and needs hold
repair on one path only. A store popped at its grant
keeps its data for the next cycle. It is in the older slot when the buffer
held two entries or a request was pushed in the same cycle, and in the newer
slot otherwise. The lane registers which slot it is at the pop, and a slot
is shifted again only at the end of that next cycle, so the data is still
there when the store register takes it. The store register registers the
granted bank at the grant edge and takes the data a cycle later from the
lane that popped a store, so the 288-bit multiplexer is fed from registers
and not from the grant logic. Data and push reach the store data queue of
the bank (``STORE_DEPTH`` = 2 in ``l1_pkg``, in the L2 region) two edges
after the grant, well ahead of the bank's write-through token. Because the
order of the pushes is the order of the grants, each queue holds its bank's
store data in the order of the bank's write-through tokens.

L2 region
~~~~~~~~~

Each bank has a two-entry L2 request queue (``L2Q_DEPTH`` = 2) in the L2
region, returning a credit to the bank for each entry taken. A round-robin
arbiter takes one request a cycle from the four queues into the output
register, which drives ``l2req`` and holds ``l2req_valid`` until
``l2req_ready``. A write-through token is joined there with the head of its
bank's store data queue.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - field
     - line request
     - write-through
   * - ``l2req_write``
     - 0
     - 1
   * - ``l2req_va``
     - {tag, set, bank, critical sector}
     - {tag, set, bank, sector}
   * - ``l2req_ctx``
     - context
     - context
   * - ``l2req_data``, ``l2req_mask``
     - 0
     - head of the bank's store data queue
   * - ``l2req_tag``
     - {bank, OLT index}
     - {bank, 000000}

Fill broadcast
~~~~~~~~~~~~~~

``l2fill`` enters a two-entry buffer with a registered ``l2fill_ready``. The
head goes to bank ``l2fill_tag[7:6]`` as ``fill_valid`` with ``fill_index``
= ``l2fill_tag[5:0]`` and ``fill_sector``, on a fill credit of that bank.
``fill_index``, ``fill_sector`` and ``fill_data`` are one bus, broadcast to
``u_bank1`` and ``u_bank3`` alone. The bus is driven by the head register
with no logic between. The head and the tail both load from the ``l2fill``
pins, so each fill data pin loads two flops. A shifting pair as in the lane
buffers would put a multiplexer on the bus, and the paths from the head to
``u_bank3``'s fill inputs kept only 33.8 ps of setup slack in run t7. A beat
for bank 0 or 2 is offered to its neighbour in the east column with
``fill_pass`` high, and the neighbour hands it on one cycle later (Bank,
Fill pass-through).

.. list-table::
   :header-rows: 1
   :widths: 16 36 18 30

   * - instance
     - fill inputs
     - ``fill_pass``
     - pass outputs
   * - ``u_bank0``
     - pass outputs of ``u_bank1``
     - 0
     - unconnected
   * - ``u_bank1``
     - broadcast, with ``fill_valid[1]``
     - ``fill_valid[0]``
     - fill inputs of ``u_bank0``
   * - ``u_bank2``
     - pass outputs of ``u_bank3``
     - 0
     - unconnected
   * - ``u_bank3``
     - broadcast, with ``fill_valid[3]``
     - ``fill_valid[2]``
     - fill inputs of ``u_bank2``

One hardened view serves all four copies, so ``u_bank0`` and ``u_bank2``
carry the pass register too, with ``fill_pass`` tied low. Their fill credits
return straight to the top. A beat of bank 0 or 2 therefore reaches its
fill queue one cycle later than a beat of bank 1 or 3, and the credit loop
of banks 0 and 2 is one cycle longer.

The pass-through keeps the fill bus out of the horizontal channels. The bus
of about 265 wires runs to the banks' east edges, and in layout runs of the
top it did not fit the 10 um channels beside the other buses where it had to
cross the east bank column to reach banks 0 and 2 (Floorplan, Open
findings).

Shootdown control
~~~~~~~~~~~~~~~~~

The top takes one shootdown at a time, with ``sd_ready`` registered.

1. A shootdown is accepted when ``sd_valid`` and ``sd_ready`` are high. From
   the next cycle each ``reqK_ready`` is low, so the requests accepted at
   or before the shootdown's acceptance edge are exactly those older than
   it.
2. The top waits until all lane buffers are empty, which means that all
   older requests have been granted to their banks, and until the region
   mask is formed.
3. ``sd_valid`` pulses to all four banks with the range, the context,
   ``sd_all`` at 0 and the region mask.
4. The top waits for all four ``sd_done`` pulses and for all write-throughs
   to have been taken at ``l2req``, that is until the L2 request queues,
   the store data queues and the output register hold no store.
5. ``sd_ack`` pulses for one cycle and the shootdown is counted. Each
   ``reqK_ready`` rises again in the cycle after ``sd_ack``.

The lane-empty and store-drained conditions come from across the die and
are registered in the controller before use. The region mask is formed in
the drain from the controller's own copy of the range: the first drain cycle
takes the copy, the second registers the span of the low granule nibble with
its borrow and the compares of the upper granule bits, and the third forms
the mask. The drain therefore lasts at least three cycles.

The region mask is derived from the granules of the range. When
``sd_end`` is below ``sd_start`` the range is empty, the mask is 0, and the
banks mark and sweep nothing, but ``sd_ack`` still pulses. When
end[34:9] - start[34:9] is 15 or more the mask is all ones. Otherwise it
holds bits start[12:9] to end[12:9] inclusive, counted upward modulo 16.

Invalidate-all
~~~~~~~~~~~~~~

Writing 1 to bit 1 of ``CTRL`` starts an invalidate-all, which is a
shootdown with ``sd_all`` at 1, start 0, end all ones and the mask all ones.
It goes through the same steps as a port shootdown and is ordered with them.
It closes the request ports and drains the lane buffers in the same way. It
waits for a port shootdown in progress, and a port shootdown offered
meanwhile waits for it. Because it marks all primary OLT entries, it removes
all install rights before its sweep, so no fill in flight can revive a line
and no line can be left without its summary bit, and it completes only when
every entry it marked has retired. It gives no ``sd_ack`` and is not
counted. When it ends the core acknowledges to the APB side, and bit 1 of
``CTRL`` reads 0 again. A write of 1 to that bit while an invalidate-all is
in progress runs one more round after it, because the write can come after
the sweep has passed a line.

APB registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB registers (``apb_regs``) decode a 4 KB space in the ``apb_clk``
domain, and their map is given in
:doc:`the interface specification <interface>`. ``apb_pready`` is a register
that is high whenever the APB domain is out of reset. The event
counters are 32 bits, live in the core domain and are cleared by ``rst_n``.
They count ``ev_hit`` and ``ev_miss`` pulses of the four banks (up to four
of each a cycle), write-throughs at the ``l2req`` handshake and shootdowns
at ``sd_ack``. All crossings go through ``sync_2ff``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - signal
     - direction
     - scheme
   * - enable
     - APB to core
     - level through ``sync_2ff``
   * - invalidate-all
     - APB to core
     - four-phase request and acknowledge. A request that is pending on the
       APB side when the core is reset is seen again after the reset and
       started again.
   * - APB reset
     - APB to core
     - the raw ``apb_rst_n`` pin through its own ``sync_2ff``
       (``u_apb.u_apb_reset_sync``). While it reads low, the core takes the
       invalidate-all request and the snapshot acknowledge as absent and
       holds enable at its reset value 1.
   * - status and counters
     - core to APB
     - free-running four-phase request and acknowledge. The core holds its
       snapshot register stable while the request is acknowledged, and the
       APB side captures it, so a read returns a snapshot a few ``apb_clk``
       cycles old.

Response partition
------------------

Each bank's returns enter a skid buffer of ``RET_DEPTH`` = 6 entries, loaded
at E5, which returns a credit for each entry popped. Each lane has a
round-robin 4:1 crossbar register (E6) over the skid heads addressed to it,
followed by the rotation into the output register (E7). ``respK_valid`` is
held until ``respK_ready``. Byte j of ``respK_data`` is byte (offset + j)
mod 32 of the sector. A stage loads when it is empty or its contents
leave in the same cycle, so each lane takes one response a cycle. The skid
buffers sit where each bank's returns enter, and the crossbar and rotation
sit at the west end beside the response pins.

Partition boundaries
--------------------

Each transfer across a partition edge is a valid signal with its payload
from sender to receiver. The receiver returns a one-cycle credit pulse from a
register each time it frees an entry. The sender keeps a credit counter,
reset to the receiver's depth, and sends only with a credit. All outputs of
a partition come from registers. On the top's side, the request to a bank
leaves the lane buffer through the allocator and crossbar without a
register, which is the E0 to E1 path of the pipeline table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 24 52

   * - constant
     - depth
     - receiver
     - reason for the depth
   * - ``IQ_DEPTH``
     - 8
     - bank input queue
     - A credit can be used again five cycles after its grant (request
       registered at E1, tags at E2, compare at E3, commit and credit
       register at E4, allocator count at E5), so five entries keep one
       grant a cycle and three absorb tag-port bubbles and replays.
   * - ``RET_DEPTH``
     - 6
     - skid buffer in ``u_resp``
     - A return credit is reserved at issue and comes back six cycles later
       (E2 to E7) when the crossbar takes the skid head at once, so six
       entries keep one load a cycle per bank.
   * - ``FQ_DEPTH``
     - 4
     - bank fill queue
     - A bank issues at most one fill beat every two cycles. The credit loop
       from an issue to the next beat in the queue is four cycles for banks
       1 and 3 and five for banks 0 and 2, whose beats pass the register of
       bank 1 or 3 (issue, credit, broadcast, pass register, queue, head
       lookup). Two entries would hold banks 0 and 2 to two beats in five
       cycles and the L2 port to four beats in five when beats alternate
       between a bank of each pair; four entries cover the loop of every
       bank at its issue rate.
   * - ``L2Q_DEPTH``
     - 2
     - L2 request queue in the top
     - The L2 request port takes one request a cycle for all banks. The
       bank's own L2 queue (four entries, local to ``l1_bank``) holds line
       requests and tokens while its credits are out, and a miss or store
       that finds it full is replayed.

A return credit is held for the whole E2 to E7 loop, so a lane that holds
``respK_ready`` low, or two banks that return to one lane together, slow the
bank's loads until the skid buffer drains.

The ports of ``l1_bank``, from ``rtl/l1_bank.sv``, with their edges. Every
copy is placed R0.

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 8 12

   * - interface
     - dir
     - ports
     - pins
     - edge
   * - requests
     - in
     - ``req_valid``, ``req_store``, ``req_tag[32:0]``, ``req_set[4:0]``,
       ``req_sector[1:0]``, ``req_offset[4:0]``, ``req_ctx[7:0]``,
       ``req_lane[1:0]``, ``req_id[5:0]``
     - 63
     - west
   * -
     - out
     - ``req_credit``
     - 1
     - west
   * - returns
     - out
     - ``ret_valid``, ``ret_lane[1:0]``, ``ret_id[5:0]``,
       ``ret_offset[4:0]``, ``ret_data[255:0]``
     - 270
     - south
   * -
     - in
     - ``ret_credit``
     - 1
     - south
   * - fill
     - in
     - ``fill_valid``, ``fill_pass``, ``fill_index[5:0]``,
       ``fill_sector[1:0]``, ``fill_data[255:0]``
     - 266
     - east
   * -
     - out
     - ``fill_credit``
     - 1
     - east
   * - fill pass-through
     - out
     - ``pass_valid``, ``pass_index[5:0]``, ``pass_sector[1:0]``,
       ``pass_data[255:0]``
     - 265
     - west
   * - L2 requests
     - out
     - ``l2_valid``, ``l2_write``, ``l2_tag[32:0]``, ``l2_set[4:0]``,
       ``l2_sector[1:0]``, ``l2_ctx[7:0]``, ``l2_index[5:0]``
     - 56
     - east
   * -
     - in
     - ``l2_credit``
     - 1
     - east
   * - shootdown
     - in
     - ``sd_valid``, ``sd_all``, ``sd_start[34:0]``, ``sd_end[34:0]``,
       ``sd_ctx[7:0]``, ``sd_mask[15:0]``
     - 96
     - west
   * -
     - out
     - ``sd_done``
     - 1
     - west
   * - control and status
     - in
     - ``enable``
     - 1
     - east
   * -
     - out
     - ``init_done``, ``olt_count[5:0]``, ``ev_hit``, ``ev_miss``
     - 9
     - east
   * - clock and reset
     - in
     - ``clk``, ``rst_n``
     - 2
     - west
   * - test
     - in
     - ``scan_en``, ``test_mode``, ``scan_in[1:0]``
     - 4
     - east
   * -
     - out
     - ``scan_out[1:0]``
     - 2
     - east

That is 1,039 signal pins. Along each edge they are placed as follows,
measured from the south end of an R0 copy, which faces ``u_resp``. W and H
are the width and height of the bank.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - edge
     - span
     - pins
   * - west
     - 2 to 19 um
     - requests and ``req_credit``, below the tag macros
   * - west
     - middle, within 1 um
     - ``clk`` and ``rst_n``
   * - west
     - 70 to 100 um
     - shootdown, above the tag macros
   * - west
     - H - 40 to H - 2 um
     - pass outputs, each at the height of the fill pin that it repeats
   * - south
     - 22 um to W - 4 um
     - returns and ``ret_credit``
   * - east
     - 2 to 14 um
     - control, status and test
   * - east
     - H - 54 to H - 42 um
     - L2 requests and ``l2_credit``
   * - east
     - H - 40 to H - 2 um
     - fill inputs and ``fill_credit``, beside the data macros

The pass outputs of ``u_bank1`` and ``u_bank3`` therefore cross the channel
between the bank columns straight into the fill pins of ``u_bank0`` and
``u_bank2``.

The ports of ``l1_resp``, from ``rtl/l1_resp.sv``:

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 8 12

   * - interface
     - dir
     - ports
     - pins
     - edge
   * - returns of bank K (K = 0 to 3)
     - in
     - ``retK_valid``, ``retK_lane[1:0]``, ``retK_id[5:0]``,
       ``retK_offset[4:0]``, ``retK_data[255:0]``
     - 4 x 270
     - north, each column under its own two banks, the lower bank's pins
       on M5 and the upper bank's on M3 between them
   * -
     - out
     - ``retK_credit``
     - 4 x 1
     - as the returns
   * - responses of lane K
     - out
     - ``respK_valid``, ``respK_data[255:0]``, ``respK_id[5:0]``
     - 4 x 263
     - west, on any M4 or M6 track, and the west 4 um of north and south
   * -
     - in
     - ``respK_ready``
     - 4 x 1
     - as the responses
   * - clock, reset
     - in
     - ``clk``, ``rst_n``
     - 2
     - north, between the two columns' returns
   * - test
     - in
     - ``scan_en``, ``test_mode``, ``scan_in[1:0]``
     - 4
     - east
   * -
     - out
     - ``scan_out[1:0]``
     - 2
     - east

That is 2,148 signal pins. The response ports of ``u_resp`` connect to the
top's response ports through the hub without a register.

Clocks, modes and resets
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - period (func)
     - period (shift)
     - entry and domain
   * - ``clk``
     - 943 ps
     - 10 ns
     - west edge, at the channel between the bank rows, about 24 um above
       the middle. All partitions and the top except the APB side.
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - south edge. APB registers and the APB side of the crossings.

The two clocks are asynchronous to each other in both modes. Uncertainty is
28 ps for setup and 8 ps for hold on both. Timing uses 5% OCV derates, and
10% on the SRAM macros, whose Liberty is typical only, so SRAM path figures
are estimates. The top's clock tree drives each partition's ``clk`` pin and
balances the partitions' insertion delay against its own registers. The
SRAM clock pins hang on the register tree of their bank. Each partition's
clock pin is fed through two strong buffers from the tree net that brings
the pin nearest the mean arrival of the top's registers less the
partition's insertion delay, read from the max_clock_tree_path table of its
timing view (about 260 ps for the bank and 290 ps for ``u_resp`` at the
slow corner in run f0, since ``u_resp``'s clock enters in the middle of its
north edge).
The size of the buffer that drives the long wire takes up the 30 to 50 ps
between the levels of the tree, and where no net comes within 15 ps the
latest early net feeds the partition through added buffers up to its
target. The partitions' registers then lie within about 25 ps of the top's
mean. The top's own tree is about 500 ps
deep at the slow corner. The tree builder balances gated branches only
coarsely: the L2 output register, behind its clock gate, came 65 ps after
the mean, past the 5% port skew bound (runs t3, t4). Before the partitions
are fed, a clock gate whose registers come more than 30 ps after the mean
is hung on the ancestor net that brings them nearest the mean; the L2
output register then lies within 1 ps of it, and the port registers within
36 ps (runs u8, t5).

Hold at the top follows from the depth of this tree. An input's delay
counts from the early arrival of a reference register at the mean, and
its capture register is taken late, with no common path to credit, so each
input that loads registers asks for about 50 to 80 ps at the slow corner.
A bus between far branches of the tree, such as the store data from the hub
to the L2 region, asks for the skew between them. Repair pads each load on
its own, so the flow first pads once after each driver whose every path
misses, ahead of its fanout, with the library's HB4 delay cells, where
setup keeps 250 ps after them (run w1: 2,147 drivers, 2,933 cells, against
about 6,100 hold cells that repair alone put in at the clock stage in v6).
Scan chains keep the flops of one clock gate together, since a shift link
between gates asks for the skew between their branches.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - ``scan_en``, ``test_mode``
     - timed
   * - ``func``
     - 0, 0
     - both clocks at their functional periods, the scan ports over two
       cycles
   * - ``shift``
     - 1, 1
     - ``clk`` and ``apb_clk`` as 10 ns shift clocks, asynchronous to each
       other

Sign-off holds ``scan_en`` and ``test_mode`` by case analysis as in the
table. The layout flow reads mode ``func`` with ``test_mode`` at 0 and
``scan_en`` left free, so that the shift paths also get hold repair. In
``func`` the scan ports are timed over two cycles, because with ``scan_en``
low nothing entering at ``scan_in`` is captured and ``scan_out`` is not
used. The derivation is given with :doc:`the budgets <budgets>`, section
Scan paths.

Reset synchronization
~~~~~~~~~~~~~~~~~~~~~

ASAP7 scan flops have no asynchronous reset, so all flops are reset
synchronously. Each reset is asserted asynchronously at its pin, and the raw
pin feeds nothing but its own ``sync_2ff``. In the core domain the
synchronizer's output drives the partitions' ``rst_n`` pins, and the top
registers it once more (``rst_core_n``) for its own logic. Each partition
registers its ``rst_n`` once. The top and the partitions therefore enter
and leave reset on the same ``clk`` edge, and no credit pulse can cross a
boundary between a reset and a live partition. ``apb_rst_n`` passes a
``sync_2ff`` and one register in the ``apb_clk`` domain in the same way.

In ``test_mode`` only the distribution register behind each synchronizer is
bypassed, in the top and in every partition alike. Scan reaches the resets
through the synchronizers' own flops, which sit in the chains. An earlier
bypass around the synchronizer itself was removed, because synthesis merged
it into a gate whose consensus term read the raw pin without ``test_mode``,
so case analysis could not cut the pin from the partitions.

The raw ``apb_rst_n`` pin also crosses into the ``clk`` domain through its
own ``sync_2ff`` (``u_apb.u_apb_reset_sync``). While that copy reads low,
the core ignores the APB side: the invalidate-all request and the snapshot
acknowledge are taken as absent, and enable is held at its reset value 1. The
APB registers are unknown until their own reset has passed its
synchronizer, and a core that leaves reset first would otherwise sample
them.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum length of each reset, the edges at which the ports close and
open again, and the state of each domain after a reset are given in
:doc:`the interface specification <interface>`, section Resets. The
lengths cover the two synchronizer stages and the register behind them, and
let the synchronizers that carry signals between the domains, which have no
reset, settle to the other domain's state. One edge with reset applied
clears every register that reset must clear, including those behind a clock
gate, because such a gate is enabled while its domain is in reset. Each
domain must have been reset once since power-up before its outputs are
known, so both resets must be asserted at power-up, and neither may be
released before the other has been asserted.

Each reset alone
~~~~~~~~~~~~~~~~

A core reset (``rst_n``) clears all registers of the core domain. In the
top these are the lane buffers, allocators, store data queues, L2 request
queues, output register, fill broadcast buffer, shootdown control, counters
and the core side of each crossing. In the banks they are the input queues,
OLTs, fill queues, fill buffers, summaries and PLRU state, and in ``u_resp``
the skid buffers and lane registers.
Requests, line requests and fills in flight are lost, and a store whose
write-through was not taken at ``l2req`` is lost. After the reset each bank
runs its reset sweep, and the core ports stay closed until all four banks
have finished. The APB domain keeps running. ``CTRL`` keeps its value, and
an invalidate-all that the APB side still requests is started again.

An APB reset (``apb_rst_n``) clears ``CTRL`` to enable at 1 with no
invalidate-all pending, and clears the APB side of the crossings. The core
keeps serving requests. It sees enable at 1 from the time its copy of the
pin reads low, and an invalidate-all that it has already started runs to
its end. The counters live in the core domain and keep counting.

Scan
----

The design has 12 scan chains, so that no chain crosses between clocks.
Scan ports are declared in each level's RTL with their outputs tied low,
and the chains are made in the layout. Flops are swapped to scan flops
after the floorplan and stitched by location after a first global
placement. In ``u_resp`` a chain takes the flops of one clock net at a time,
so that a scan link rarely joins two clock gates, whose skew would need a
hold cell on the link. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ``scan_in`` and ``scan_out`` bits
     - chain
     - clock
   * - [1:0]
     - ``u_bank0``
     - ``clk``
   * - [3:2]
     - ``u_bank1``
     - ``clk``
   * - [5:4]
     - ``u_bank2``
     - ``clk``
   * - [7:6]
     - ``u_bank3``
     - ``clk``
   * - [9:8]
     - ``u_resp``
     - ``clk``
   * - [10]
     - top
     - ``clk``
   * - [11]
     - top
     - ``apb_clk``

Outlines are sized from a netlist with scan flops mapped, as derived under
Floorplan, RTL freeze.

Clock gating
------------

Clock gates are instantiated through ``clock_gate``, which wraps
ICGx1_ASAP7_75t_R with its test enable tied to ``scan_en``, so gated flops
shift in ``shift`` mode. Gates sit on the OLT entries, the page summaries,
the skid buffers, the lane buffers, the fill buffer, the store data queues
and other wide registers. A register that reset must clear has its gate
enabled while its domain is in reset.

Floorplan
---------

Levels and regions
~~~~~~~~~~~~~~~~~~

The partitions route on M1 to M6 and the top on M1 to M7. The partitions are
tiled with top channels of at most 10 um (9.8 um as built, see Sizes), and
the top's logic lives in the channels. Horizontal top wiring uses the
channels. Vertical top wiring may also cross a partition on M7, the one
layer above it.

The rows run from the north: the north channel, ``u_bank0`` and
``u_bank1``, the channel between the bank rows, ``u_bank2`` and
``u_bank3``, the channel above ``u_resp``, ``u_resp``, and the south
channel. Every bank is placed R0 with its return pins on its south edge.
The lower banks hand their returns across the channel above ``u_resp``,
and the upper banks send theirs straight down on M7 over the bank below
(271 wires, about 15% of the M7 tracks over a bank, about 150 um long).
These wires have no repeater, since none can stand over a bank, so the bank
drives the wire's load (23 fF) and the top keeps them free of repair
cells. ``u_resp`` takes every return on its north edge, each column under
its own two banks.

::

              north edge: L2 pins (base revision), east end
   +-----+-------------------------------------------------+-----+
   |     | north channel: store data          L2 region    |     |
   |     +-----------------------+----+---------------+----+     | <- L2 (ECO)
   |     | u_bank0  R0           | vc | u_bank1  R0   | M7 |  ec |
   |     |                       |    |               |band|     |
   |  h  +-----------------------+----+---------------+----+     |
   |  u  | channel: u_bank1 requests, L2 requests, hub        |  |
   |  b  +-----------------------+----+--------------------+     |
   |     | u_bank2  R0           | vc | u_bank3  R0        |     |
   |     |                       |    |                    |     |
   +-----+-----------------------+----+--------------------+     |
   | out | channel: returns, u_bank3 requests              |     |
   | buf +-------------------------------------------------+     |
   |     | u_resp: returns in on its north edge            |     |
   |     +-------------------------------------------------+     |
   |     | south channel: shootdown, APB                   |     |
   +-----+-------------------------------------------------+-----+
    west edge: responses beside u_resp, requests above, clk and rst_n
    at the channel between the bank rows
    south edge: shootdown, APB, apb_clk, apb_rst_n, test

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - region
     - width
     - holds
   * - hub
     - 10 um, from above the response exit to the north edge
     - lane buffers, allocators, request crossbar, store data multiplexer
       and register, and the shootdown signals of ``u_bank0`` and
       ``u_bank2``, whose west edges face it; its logic may spill into the
       west 40 um of the channel between the bank rows and of the channel
       above ``u_resp``
   * - response exit
     - 10 um beside ``u_resp``
     - one buffer for each response port, fenced, and nothing else
   * - north channel
     - 10 um
     - store data bus going east, and the L2 region at its east end
   * - L2 region
     - north-east corner
     - the L2 output register, fenced in the north channel under the L2
       request pins; the store data queues, the L2 request queues and
       arbiter and the fill buffer are placed freely
   * - channel between the bank rows
     - 10 um
     - requests of ``u_bank1`` going east, the L2 requests of ``u_bank2``
       going east to the M7 band, the clock trunk
   * - M7 band over ``u_bank1``
     - east 20 to 45 um of ``u_bank1``
     - vertical wires between the L2 region and the channel between the
       bank rows
   * - vc
     - 10 um
     - requests of ``u_bank3`` going down, shootdown signals of ``u_bank1``
       and ``u_bank3``, the east-edge signals of ``u_bank0`` and
       ``u_bank2``, and the fill beats passed straight across from
       ``u_bank1`` to ``u_bank0`` and from ``u_bank3`` to ``u_bank2``
   * - ec
     - 10 um, full height
     - fill bus down from the L2 region to ``u_bank1`` and ``u_bank3``, L2
       requests of ``u_bank1`` and ``u_bank3`` up to it, and the status
       signals of the east banks
   * - channel above ``u_resp``
     - 10 um
     - returns of the lower banks crossing into ``u_resp`` on M5, and the
       M7 returns of the upper banks coming down to their pins
   * - south channel
     - 10 um
     - shootdown control and APB registers under their pins; their wires to
       the banks cross ``u_resp`` on M7

The fill register and the four L2 request queues sit at the north-east
corner, under the fill pins of the die, in both revisions, so the I/O ECO
moves pins without moving logic. The fill bus runs down ec to the fill pins
of ``u_bank1`` and ``u_bank3``, each at the north end of its bank's east
edge. The beats of ``u_bank0`` and ``u_bank2`` leave the pass outputs of
their east neighbours and cross vc straight into their fill pins (Top,
Fill broadcast).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge of the die
     - pins
   * - west, beside ``u_resp``
     - responses and their readies. Each pin on ``u_resp``'s west edge
       faces a top pin at the same height on the same layer, and the pins
       of the west ends of ``u_resp``'s north and south edges are stacked
       just above and below it.
   * - west, above the responses
     - the request fields (valid, ready, store, id, context, address) up to
       the channel between the bank rows, ``clk`` and ``rst_n`` at that
       channel, and the store data and masks above them up to the north
       edge. Every bus has the four lanes interleaved bit by bit.
   * - north, east end
     - L2 request and fill ports (base revision)
   * - east, north end
     - L2 request and fill ports (ECO revision)
   * - south
     - shootdown, APB, ``apb_clk``, ``apb_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

Each interface of a bank sits on one edge, as given in the port table of
``l1_bank``. Every bank faces the hub or vc with its request pins at the
south end of its west edge, and vc or ec with its east pins. The request
fields lie between the two places where the crossbar hands requests to the
banks: the south-west corners of ``u_bank0`` and ``u_bank1`` at the channel
between the bank rows, and those of ``u_bank2`` and ``u_bank3`` at the
channel above ``u_resp``. ``u_bank3`` takes its requests along the channel
above ``u_resp``, which carries little else horizontally. The store data
pins lie above, nearest the north channel that takes the store data east.

The hub's lane cluster is interleaved because each 4:1 multiplexer then sits
beside its four lane flops, and the store data and bank request buses leave
the hub already merged. Stacking the lanes would need about 548 merged-bus
wires across each lane boundary.

Macro placement
~~~~~~~~~~~~~~~

In an R0 bank the four data macros stand upright in a row along the north
edge, away from the return pins. Their signal pins lie on one 84 um side on
M4, so they are placed in facing pairs (MY, R0, MY, R0). The two middle
macros stand back to back two sites (0.108 um) apart, because abutted their
M4 supply pins gave 439 spacing markers in run b4. The two macros that
hold the low half of a sector, one from each pair, face each other across
one channel, and the two high halves face each other across the other. The
way select of each half then sits in its channel, and only the selected 128
bits, the shared write data and the addresses leave it, about 280 wires. The
row keeps about 20 um of logic to its west (tags and request registers) and
14 um to its east (fill and L2 queue logic). At the planning estimate that
leaves each channel (126 - 4 x 16.72 - 34) / 2 = 12.6 um, about 450 usable
vertical tracks. The tag macros stand in a column on the west edge just
above the request pins, and the return register runs along the south edge.

Sizes
~~~~~

Utilization is the area of standard cells and macros over the core area,
counted with every flop taken as its scan twin. It is 56% in the banks and
54% in ``u_resp``. Each partition's outline is its core with a 1.08 um
margin all round. The top channels between outlines are c = 9.8 um wide, so
that a channel stays under 10 um after a partition is moved by up to a track
pitch to put its pins on tracks. The floorplan scripts derive each outline
from the netlist that they read, by the formulas below. The table compares
the planning estimate with the first placed partitions. The outlines of the
frozen RTL are derived under RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 20 34 16 16 14

   * - quantity
     - formula
     - planning estimate
     - as placed
     - run
   * - A_cell,bank
     - cell area of one ``l1_bank``
     - 3,000 um2 (20,000 cells at 0.15 um2)
     - 3,549 um2
     - p6
   * - A_macro,bank
     - 4 x 16.72 x 84 + 4 x 6.08 x 11.2
     - 5,890 um2
     - 5,890 um2
     -
   * - W_bank x H_bank
     - sqrt((A_cell,bank + A_macro,bank) / 0.56) + 2 x 1.08, snapped to
       the rows and sites
     - 128.2 x 128.2 um
     - 130.5 x 130.4 um
     - p6
   * - A_cell,resp
     - cell area of ``l1_resp``
     - 2,971 um2 (19,000 cells)
     - 4,954 um2
     - p7
   * - W_resp
     - 2 W_bank + 10
     - 266.3 um
     - 271.0 um
     - p7
   * - H_resp
     - A_cell,resp / (0.54 (W_resp - 2.16)) + 2.16
     - 23.0 um
     - 34.3 um
     - p7
   * - W_die
     - 3 c + 2 W_bank
     - 286.3 um (c = 10 um)
     - 290.4 um
     - p5
   * - H_die
     - 4 c + 2 H_bank + H_resp (north, south and the two channels beside
       ``u_resp``)
     - 319.3 um (c = 10 um)
     - 334.3 um
     - p5
   * - die area
     - W_die x H_die
     - 91,420 um2
     - 97,081 um2
     - p5
   * - channel share
     - 1 - (4 W_bank H_bank + W_resp H_resp) / die area
     - 21%
     - 20%
     - p5

The placed cell areas include the buffers that placement adds, so they are
larger than the scan-mapped areas from which the outlines were sized.
The cell counts of each level, with the flops behind them, are these:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - synthesis, cells (flops)
     - placed, cells and utilization
     - after routing, cells and utilization
   * - ``l1_bank``
     - 17,744 (5,868), frozen RTL. 17,033 (5,515) for run p6.
     - 19,733, 58% (p6)
     - 22,929, 59% (b4, routed)
   * - ``l1_resp``
     - 26,054 (9,713), frozen RTL. 21,826 (8,661) for run p7.
     - 26,037, 58% (p7)
     - 36,969, 67% (r7, routed)
   * - ``l1_cache``
     - 16,359 (7,521) with the shifting store slots of the lane buffers.
       15,169 (7,525) at the freeze. 17,065 (7,420) for run p5.
     - 26,093, 24% (p11)
     - 31,331, 27% (g2, global route only)

The planned size of each level, with ``OLT_ENTRIES`` at 32, as the second
floorplan builds it (run f0, the top from run f9):

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 32

   * - level
     - synthesized cells (flops)
     - after routing and the ECO stage
     - copies
     - what the placed count adds
   * - ``l1_bank``
     - 18,567 (5,868)
     - 24,326, 59.6%
     - 4
     - 3,026 hold cells, most on the SRAM pins and the scan links, and the
       repair of the request and fill paths
   * - ``l1_resp``
     - 26,056 (9,713)
     - 34,915, 62.0%
     - 1
     - 2,138 hold cells once the chains go one clock net at a time (7,487
       before, run r20), and the fanout repair of the crossbar
   * - ``l1_cache``
     - 16,614 (7,565)
     - 32,782 (run f9)
     - 1
     - 6,964 hold and delay cells on the inputs and on buses between far
       branches of a tree about 500 ps deep, once the touch-up has taken
       out the 2,114 that the global route's estimate of the clock wires
       asked for, and 1,052 response port buffers
   * - all
     - 116,938 with four banks
     - 165,001
     -
     -

The requirements' estimate of about 112,000 placed cells was made before
the design existed. The difference is in the number of flops (the
requirements counted about 20,000 cells a bank, which the bank meets at
synthesis) and above all in hold: the 5% derates on the top's deep tree make
every input and every long bus between tree branches ask for 50 to 80 ps,
and hold repair in ASAP7 pads with cells of 15 to 80 ps each. The sizes are
not padded and no function is cut to reach either figure.

Placed and routed cells leave out taps, end caps and fill. The utilization
of a partition counts its SRAMs, and that of the top counts its channels
only. A placed bank sits two points above its 56% and ``u_resp`` four above
its 54%, because repair buffers are added after the outline is set. After
routing, the hold cells take ``u_resp`` to 67%.

A square bank leaves about 44 um under the 84 um data macros for the logic.
``u_resp``'s skid buffers alone hold 4 x 6 x 270 = 6,480 flops, and the
synthesized partition holds 9,713, which raises H_resp from the planning
23.0 um to 38.9 um. The taller strip adds horizontal tracks to its crowded
cut and the same height to the die.

The top's logic gathers in two regions, which are planned at 60% density.
The lane cluster holds 4 x 2 x 350 lane-buffer flops and the 288-bit store
register, about 3,090 flops or 1,130 um2 as scan flops, and about 1,250 um2
with its multiplexers. It therefore needs about 210 um of the hub's height,
more than the 150 um of request pins, and extends beyond them. The L2 region
holds the store data queues (4 x 2 x 288 flops), the L2 request queues
(4 x 2 x 56), the output register (348) and the fill broadcast buffer
(2 x 266), about 3,630 flops or 1,330 um2. That needs about 2,200 um2, which
the north channel above ``u_bank1`` (1,280 um2) and about 50 um of vc and
ec below it provide.

RTL freeze
~~~~~~~~~~

The RTL is frozen, and the outlines below are fixed with it. After the
freeze an RTL change needs a reason from a report, a review or a failing
test.

Each partition's outline is derived from its scan-mapped area A, the area of
the cells and macros of its synthesized netlist with every flop counted as
its scan twin (SDFHx1 at 0.365 um2 against 0.292 um2 for DFFHQNx1). The flop
count is recorded with each area. A bank is square, with a core side of
sqrt(A / 0.56). The width of ``u_resp`` is fixed by the two bank columns and
the 10 um channel between them, and its core height is A / 0.54 over its
core width. Each core is snapped to the 0.054 um site in width and to the
0.27 um row in height, and the die adds the 1.08 um margin on each side. The
figures come from the floorplans of the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - quantity
     - ``l1_bank``
     - ``l1_resp``
   * - cells and macros
     - 18,567 and 8
     - 26,054 and 0
   * - flops, counted as SDFHx1
     - 6,398
     - 9,713
   * - cell area, scan-mapped
     - 3,683.0 um2
     - 5,361.9 um2
   * - macro area
     - 5,890.3 um2
     - 0
   * - A
     - 9,573.3 um2
     - 5,361.9 um2
   * - utilization
     - 56%
     - 54%
   * - A / utilization
     - 17,095.2 um2
     - 9,929.4 um2
   * - core width
     - sqrt(17,095.2) = 130.749, snapped to 130.734 um
     - 2 x 132.894 + 10 - 2 x 1.08 = 273.628, snapped to 273.618 um
   * - core height
     - 130.749, snapped to 130.680 um
     - 9,929.4 / 273.628 = 36.288, snapped to 36.180 um
   * - die
     - 132.894 x 132.840 um
     - 275.778 x 38.340 um

The top's die is the sum of its strips, partition by partition and channel
by channel, with every channel at c = 9.8 um. Its floorplan takes that sum
less the two 1.08 um margins as the core, snaps the core to the site and row
grid and adds the margins again.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - direction
     - strip
     - size
   * - west to east
     - hub
     - 9.8 um
   * -
     - ``u_bank0`` and ``u_bank2``
     - 132.894 um
   * -
     - vc
     - 9.8 um
   * -
     - ``u_bank1`` and ``u_bank3``
     - 132.894 um
   * -
     - ec
     - 9.8 um
   * -
     - sum
     - 295.188 um
   * -
     - die (core 293.028 snapped to 293.004 um)
     - 295.164 um
   * - south to north
     - south channel
     - 9.8 um
   * -
     - ``u_resp``
     - 38.340 um
   * -
     - channel above ``u_resp``
     - 9.8 um
   * -
     - ``u_bank2`` and ``u_bank3``
     - 132.840 um
   * -
     - channel between the bank rows
     - 9.8 um
   * -
     - ``u_bank0`` and ``u_bank1``
     - 132.840 um
   * -
     - north channel
     - 9.8 um
   * -
     - sum
     - 343.220 um
   * -
     - die (core 341.060 snapped to 341.010 um)
     - 343.170 um

The die is 295.164 x 343.170 um, or 101,291 um2, and the channels take 19.8%
of it. ``u_resp`` is sized with a 10 um channel between the bank columns, so
it is 0.19 um wider than the two columns and vc and reaches that far into ec.
The project's outline check measures the channels on the final layout.

Routing capacity
~~~~~~~~~~~~~~~~

Track demand is checked at each cut through a channel or band that a bus
crosses. On the ASAP7 routing grid M2 has 25.9 tracks per um, M3 27.8, M4
and M5 20.8, and M6 and M7 15.6. The global router keeps a quarter of each
layer from M2 to M6 for pin access and detours, so three quarters of those
tracks count, less the tracks under the supply straps, and all of M7 less
its straps. A 9.8 um channel then gives about 435 horizontal or 480
vertical tracks, and M7 over a bank about 1,860. No cut may be planned above
70% of its usable tracks.

The table is the wire budget of the second revision. The estimate counts
the buses that the plan routes through the cut, from the port widths: a
bank's returns 271 wires, its requests 64, its fill beats 267, its L2 queue
57 and its shootdown signals 97 (shared by the four banks), the store data
bus 295, the responses with their readies 1,056. ``flow/channels.tcl``
measures the nets that the global route takes across each cut (make
channels-l1_cache), named by the cell that drives them.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 10 10 10

   * - cut
     - buses planned across it
     - estimate
     - usable
     - plan
     - v2
   * - north channel over ``u_bank0``
     - store data
     - 295
     - 442
     - 67%
     - 34%
   * - north channel over ``u_bank1``, west quarter
     - store data
     - 295
     - 442
     - 67%
     - 71%
   * - north channel over ``u_bank1``, middle
     - store data, L2 output register to its pins
     - 295
     - 442
     - 67%
     - 81%
   * - north channel over ``u_bank1``, east quarter
     - L2 region
     - 280
     - 442
     - 63%
     - 64%
   * - channel between the bank rows, 20 um from the hub
     - ``u_bank1`` requests, clock trunk, hub overflow
     - 170
     - 435
     - 39%
     - 111%
   * - channel between the bank rows, under ``u_bank0``
     - ``u_bank1`` requests, clock trunk
     - 90
     - 435
     - 21%
     - 71%
   * - channel between the bank rows, under ``u_bank1``
     - ``u_bank2`` L2 queue
     - 60
     - 435
     - 14%
     - 38%
   * - channel between the bank rows, under the M7 band
     - ``u_bank2`` L2 queue, ``u_bank3`` fill and L2 queue
     - 380
     - 435
     - 87% (spread over 25 um of band, 40% at the cut)
     - 40%
   * - channel above ``u_resp``, under ``u_bank2``
     - ``u_bank3`` requests, response corner pins
     - 130
     - 426
     - 31%
     - 59%
   * - channel above ``u_resp``, under ``u_bank3``
     - none
     - 10
     - 426
     - 2%
     - 17%
   * - south channel
     - shootdown and APB
     - 100
     - 432
     - 23%
     - 14%
   * - response exit, beside ``u_resp``
     - responses and readies
     - 1,056
     - 2,040
     - 52%
     - 54%
   * - hub beside ``u_bank0``, upper quarter
     - merged store data going north
     - 210
     - 480
     - 44%
     - 44%
   * - hub beside ``u_bank0``, lower quarter
     - merged store data, shootdown to ``u_bank0``
     - 180
     - 480
     - 38%
     - 76%
   * - hub beside ``u_bank2``, upper quarter
     - lane heads to the two crossbar sites, shootdown
     - 350
     - 480
     - 73%
     - 74%
   * - hub beside ``u_bank2``, lower quarter
     - lane heads, shootdown to ``u_bank2``
     - 300
     - 480
     - 63%
     - 55%
   * - vc beside ``u_bank0``
     - ``u_bank0`` L2 queue, shootdown to ``u_bank1``
     - 160
     - 484
     - 33%
     - 77%
   * - vc beside ``u_bank2``, upper quarter
     - ``u_bank2`` L2 queue, shootdown to ``u_bank1`` and ``u_bank3``
     - 160
     - 484
     - 33%
     - 47%
   * - vc beside ``u_bank2``, lower quarter
     - shootdown to ``u_bank3``
     - 100
     - 484
     - 21%
     - 25%
   * - ec beside ``u_bank1``, upper quarter
     - fill beats of ``u_bank1``, ``u_bank1`` L2 queue
     - 320
     - 480
     - 67%
     - 86%
   * - ec beside ``u_bank1``, lower quarter
     - status of ``u_bank1``
     - 20
     - 480
     - 4%
     - 98%
   * - ec beside ``u_bank3``
     - status of ``u_bank3``
     - 20
     - 481
     - 4%
     - 2%
   * - M7 over ``u_bank2``
     - ``u_bank0`` returns
     - 271
     - 1,872
     - 14%
     - 15%
   * - M7 over ``u_bank3``
     - ``u_bank1`` returns
     - 271
     - 1,856
     - 15%
     - 15%
   * - M7 band over the east of ``u_bank1``
     - ``u_bank3`` fill beats and L2 queue, ``u_bank2`` L2 queue
     - 380
     - 338 (25 um)
     - 112%, so the band widens over the L2 region's 45 um where needed
     - 0%
   * - M7 over ``u_resp``
     - shootdown and APB to the banks
     - 200
     - 3,867
     - 5%
     - 4%

The hub cut columns of this table replace the first floorplan's hub, which
had about 150 um of request pins around the response pins; there the
response wires crossed the lane cluster and the lane cluster spilled into
the channels beside ``u_resp``. In the second revision the response exit
holds no logic, and no cut that the plan names is above 70% except the M7
band, which the fill beats of ``u_bank3`` share with the 25 um band's
neighbours over the L2 region.

Run v2 (the second revision's first global route) measured two faults of
the plan: the upper banks' returns were buffered by the top's repair, and
the buffers, which can stand only in the channels, took the returns down
the hub and vc; and the lane cluster spilled from the hub into the mouth of
the channel between the bank rows. The returns are now kept free of
repeaters (M7 over ``u_bank2``: 67 nets in v1, 270 in v2). The spill and
the fill bus in ec are the subject of run v3 (runs/top_second_floorplan.rst).

Open findings
~~~~~~~~~~~~~

The findings below were made on the first floorplan, with ``u_resp``
between the bank rows, and led to the second revision described above.
On the second revision the router closes (run f1), and the north-east
corner, where the die's fill pins, the fill register, ``u_bank1``'s fill
pins and the fill bus to ``u_bank3`` meet, is its weakest place: the
router closed there in runs w4 and f1 and not in w5 and w7.

Two floorplan findings are open. Both must be closed within the outlines
fixed at RTL freeze. The fill pass-through is the change made for the
second.

The response partition has no margin of horizontal wiring. In run b3 its
global route overflowed by 63,274 tracks, all on the horizontal layers (M2
90.5%, M4 93.7% and M6 98.7% used), with half of the strip over what
detailed routing can fill and the worst place at the west end where the
lanes' rotated data and the returns of all four banks meet. Most of that
came from a placement region that fenced the output registers away from
their port buffers (runs r0 to r2). Without it, run r7 routes with no DRC
violation, but setup misses by 144.6 ps at the slow corner, on paths from
the ``respK_ready`` inputs to the skid-buffer controls. Across the 34.3 um
strip the router has about 1,218 horizontal tracks after its derating, and
between x = 30 and 135 um the nets of r7 ask for 96 to 110% of them. No
arrangement tried has brought the demand clearly under that capacity.

The top's channels overflow at global route, and the top does not route
yet. The cuts were measured in runs g2 to g6.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - usable tracks
     - g2 (placer's choice)
     - g3 (fill register and two L2 queues in ec)
   * - nets at the north cut, east end of ``u_bank1``
     - 588
     - 521
     - 242
   * - nets at the ec cut beside ``u_bank1``
     - 601
     - 406
     - 483
   * - overflow in the north channel (tracks)
     -
     - 21,481
     - 5,694
   * - overflow in ec (tracks)
     -
     - 1,595
     - 14,943
   * - overflow below ``u_resp`` (tracks)
     -
     - 3,381
     - 10,365
   * - total overflow (tracks)
     -
     - 48,050
     - 67,234

In g2 about 210 store-data wires and 174 fill wires cross the north cut east
of ``u_bank1``, 89% of its raw tracks and over 100% on M4 and M6, so the
second review's case on the north channel holds. Moving the fill register
and the L2 queues of ``u_bank0`` and ``u_bank2`` into ec beside ``u_resp``
(g3, repeated in g6) relieves the north channel but moves the load into ec
and the channel below ``u_resp``, and raises the total. The hub beside
``u_resp`` is over its M7 tracks in every run, because the response nets
run from the west end of ``u_resp`` to response pins that extend 36 um above
and below it.

These runs led to the fill pass-through (Top, Fill broadcast), with which no
fill bus runs in a horizontal channel. The fill register and the L2 request
queues now sit at the north-east corner, and the L2 output register sits in
the north channel under the L2 request pins.

With the pass-through the overflow fell to about 13,000 tracks, most of it
in the channels beside ``u_resp``'s west corners, where the corner
responses turned (design review, A4). With most responses on the west edge
of ``u_resp`` and no repairs against crosstalk, it is 6,631 tracks (run
u6): about 2,700 in the channel below ``u_resp``, 2,500 in ec above
``u_resp``'s north-east corner and 900 beside its north-west corner. The
top still does not route clean.

ECO revision
~~~~~~~~~~~~

The next shader-core floorplan moves the L2 stop to the east side and the
operand collectors farther away. The ECO revision therefore moves the L2
pins from the east end of the north edge to the north end of the east edge
and meets the ECO column of the budgets (request inputs 470 ps and response
outputs 515 ps). The L2 region's fill and request registers sit at the
north-east corner, within reach of both pin positions, so the pins move
without moving logic. The lane buffers and ``u_resp``'s output registers
stay beside their pins, since the ECO budgets leave about 400 ps inside the
block for each port path.

The ECO is made on the routed database with the clock tree frozen. At most
3% of each partition's instances and 10% of the top's may be added or moved,
partition outlines and pins stay, and a new flop joins an existing clock
leaf and scan chain. The result is proved equivalent to the frozen RTL and
signed off again. The base revision goes without the ECO, and both are
delivered.

ECO stage
~~~~~~~~~

The ECO revision is a stage of its own on the routed base database after
the base's timing ECO (``build/l1_cache/eco/l1_cache.odb``). The RTL, the
constraints and the scripts of the base revision stay as they are, so make
builds the base first and the stage starts from what it wrote. The stage
changes no RTL, so it applies no patch. The partitions are reused as signed
off, with the views and GDS of their own ECO stage. The targets are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``make io-eco``
     - ``build/l1_cache/io_eco/l1_cache.odb``, with its DEF, netlist and
       SPEF, from ``flow/io_eco.tcl`` and ``constraints/l1_cache_eco.sdc``
   * - ``make io-eco-gds``
     - the merged GDS of the ECO revision
   * - ``make io-eco-count``
     - ``eco_count.rpt``, the instances added and moved at each level
       against the base, which fails above the 3% and 10% limits
   * - ``make io-eco-equivalence``
     - ``equivalence.log``, the proof of the ECO netlist against the frozen
       RTL
   * - ``make signoff``
     - all of the above after the base revision, then sign-off of
       ``signoff/l1_cache_eco.toml``

The stage starts with the pins. The ``l2req`` and ``l2fill`` ports are
found by name and placed on the east edge from its north end down, the
requests first, one pin on every M4 and M6 track that no supply strap or
other pin takes. Each group is ordered by the mean height of the
cells that its nets reach, so that the wires run east side by side. The 617
pins take the edge from y = 343.17 um down to 325.07 um, about 18 um. The
port and hold buffers right behind the L2 inputs move to the east edge of
the core at the height of their pins, because the request wires take every
track of the north-east corner, where those buffers stood. The nets of the
moved pins and buffers are then routed incrementally and extracted, so that
the repair times them on their new wires.

In the following rounds timing is repaired against the ECO constraints with
the clock tree left as built, setup to 15 ps past zero and hold only where
it misses 2 ps. Where the repair stops short on a port path whose hold cell
leaves a narrow window, each buffer and delay cell of the path is tried in
other sizes and flavours, keeping 6 ps of hold on the paths through it. New and resized cells are legalized with every
other cell locked, and the nets that they touch are routed incrementally
again and extracted. A second round follows if an end is still late. Fill,
the final extraction and the reports close the stage. ``io_eco.changes``
lists the cells added, resized, moved and removed and the moved pins, and
``io_eco_before.ports.rpt``, ``io_eco_pins.ports.rpt`` and
``io_eco.ports.rpt`` give the worst setup and hold of each port group at
both corners before the stage, after the pins moved and at its end.

The count compares the components of each level's DEF with the base's, fill
and taps left out. A partition that the ECO does not change is counted
against itself. The equivalence proof takes the netlist without its scan
outputs, holds the scan enable at 0 and treats the partitions as black
boxes on both sides. The sign-off configuration of the revision includes
the locked limits of the top, adds the ECO budgets of the request and
response ports, and holds the ports, the logic, the clock tree, the
outline and the pins (the L2 pins excepted) to the base DEF in its
``[frozen]`` table.

``make io-eco-trials`` runs the stage's pin and move code on the base
database with one change at a time (``flow/io_eco_trials.tcl``), routes
the changed nets globally and counts the nets that cross the north channel
and ec at fixed places, without detailed routing. By those counts the
corner lacks tracks in both directions: with the L2 pins on the east edge
the north channel carries about 420 nets just west of the corner, its
usable capacity, and ec below the corner already carries about 470 in the
base, so that the 293 request wires fit neither way (runs/io_eco.rst, run
i16). The base's floorplan does not hold the ECO's corner in its wire
budget; a later base that is to take the ECO would keep about 100 to 150
horizontal tracks free at the north channel's east end, with the request
output register and the fill cluster out of it.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - level
     - rails
     - straps
     - supply pins
   * - partitions
     - M1 and M2
     - M5 and M6. M5 crosses the SRAMs' M4 supply rails.
     - M6
   * - top
     - M1 and M2 in the channels
     - M5 and M6 in the channels, M7 pairs every 10.8 um over the whole
       die, joined to the partitions' M6 by 21 cuts a join. The pair
       nearest the middle of each column of partitions is moved onto it.
     - the M7 straps

The IR-drop limit of 2% of the supply on each rail is shared between the
levels, because their drops add. The top has 1% and each partition 1%,
which is 7 mV a level at the 0.70 V typical supply. Sign-off draws a
partition's current at the middle of each of its M6 supply pins, so the
top's drop is set by the run along the pin from the nearest M7 strap to
that point and by the join there. With a pair on each middle and joins of
21 cuts the top drops 0.52% (run ir4, against 2.22% in t7). The SRAMs are
budgeted at 2.5 mW for each data macro and 0.6 mW for each tag macro, which
is 12.4 mW a bank and 49.6 mW for the 32 macros. These budgets are
estimates.
SLVT cells are at most 25% of the cells at each level.
