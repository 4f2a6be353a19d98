l1_cache interface
==================

``l1_cache`` is the virtually tagged L1 data cache of one shader core. It holds
64 KB in four banks of 16 KB, with 128-byte lines of four 32-byte sectors, and
serves four request lanes. Lines are tagged with the virtual address and an
8-bit context. Loads that miss fetch the whole line from L2. Stores write
through to L2, invalidate the line if it is present and never allocate, so the
cache never holds data that L2 does not have. This document gives what is seen
at the ports and the APB registers. The internal organization is given in the
architecture plan.

The core domain runs on ``clk`` (943 ps) and the APB registers on ``apb_clk``
(10 ns). The two clocks are asynchronous. Every signal of a port is sampled at
the rising edge of its clock.

Ports
-----

Requests (K = 0 to 3, one port a lane, input to the cache unless marked):

================ ===== ========================================================
port             width use
================ ===== ========================================================
``reqK_valid``   1     a request is offered
``reqK_ready``   1     output, the cache can take a request
``reqK_store``   1     1 for a store, 0 for a load
``reqK_va``      47    virtual address
``reqK_ctx``     8     context
``reqK_data``    256   store data, byte i is byte i of the sector
``reqK_mask``    32    store byte enables, bit i for byte i of the sector
``reqK_id``      6     returned with the load's response
================ ===== ========================================================

Responses (K = 0 to 3, output unless marked):

================ ===== ========================================================
port             width use
================ ===== ========================================================
``respK_valid``  1     a load response is offered
``respK_ready``  1     input, the lane takes the response
``respK_data``   256   load data, rotated as given under Loads
``respK_id``     6     ``reqK_id`` of the load
================ ===== ========================================================

L2 (``l2req`` is output unless marked, ``l2fill`` is input unless marked):

==================== ===== ====================================================
port                 width use
==================== ===== ====================================================
``l2req_valid``      1     a request to L2 is offered
``l2req_ready``      1     input, L2 takes the request
``l2req_write``      1     1 for a write-through, 0 for a line request
``l2req_va``         42    VA[46:5] of the sector
``l2req_ctx``        8     context
``l2req_data``       256   write-through data, zero for a line request
``l2req_mask``       32    write-through byte enables, zero for a line request
``l2req_tag``        8     line request tag, {bank, 000000} for a write-through
``l2fill_valid``     1     a fill beat is offered
``l2fill_ready``     1     output, the cache takes the beat
``l2fill_tag``       8     ``l2req_tag`` of the line request
``l2fill_sector``    2     sector of the beat (VA[6:5])
``l2fill_data``      256   sector data, byte i is byte i of the sector
==================== ===== ====================================================

Shootdown:

=============== ===== =========================================================
port            width use
=============== ===== =========================================================
``sd_valid``    1     input, a shootdown is offered
``sd_ready``    1     output, the cache takes the shootdown
``sd_start``    35    input, first page (VA[46:12])
``sd_end``      35    input, last page, inclusive
``sd_ctx``      8     input, context
``sd_ack``      1     output, one-cycle pulse when the shootdown is complete
=============== ===== =========================================================

APB (``apb_clk`` domain), clocks, resets and test:

=================== ===== =====================================================
port                width use
=================== ===== =====================================================
``apb_psel``        1     input
``apb_penable``     1     input
``apb_pwrite``      1     input
``apb_paddr``       12    input, byte address
``apb_pwdata``      32    input
``apb_prdata``      32    output
``apb_pready``      1     output
``apb_pslverr``     1     output
``clk``             1     core clock
``rst_n``           1     core reset, active low, asynchronous at the pin
``apb_clk``         1     APB clock
``apb_rst_n``       1     APB reset, active low, asynchronous at the pin
``scan_en``         1     scan shift enable, 0 in functional operation
``test_mode``       1     scan test mode, 0 in functional operation
``scan_in``         12    scan chain inputs
``scan_out``        12    scan chain outputs, not defined in functional mode
=================== ===== =====================================================

Handshakes
----------

Every core port except ``sd_ack`` uses valid and ready. A transfer takes place
at a rising edge of ``clk`` at which both are high. A sender that raises valid
keeps valid and the payload unchanged until the transfer, except that a reset
of the sender's domain may drop it. The cache follows this rule on
``respK``, ``l2req`` and its own side of every port, and requires it of the
lanes, L2 and the shootdown initiator.

Every ready that the cache drives comes from a register and does not depend on
the valid of the same cycle. The cache may hold a ready low for any number of
cycles. The readies driven by the environment (``respK_ready``,
``l2req_ready``) may depend on anything, but each must rise in a bounded time
whatever the cache does at its other ports, or the cache can stall. A lane
that holds ``respK_ready`` low can stall the other lanes, because the banks
are shared.

Addresses
---------

================ ========== ==================================================
field            bits       use
================ ========== ==================================================
sector offset    VA[4:0]    first byte of a load, ignored for a store
sector           VA[6:5]    one of the four sectors of a line
bank             VA[8:7]    bank that serves the line
set              VA[13:9]   one of 32 sets of four lines in the bank
page             VA[46:12]  4 KB page, the unit of a shootdown range
================ ========== ==================================================

A line is named by context and VA[46:7], a sector by context and VA[46:5].
Equal addresses in different contexts are different lines. A set holds four
lines, so a line is replaced only when a line request goes out for a fifth
line of its set and bank. The lines are counted at the miss's place in the
bank's order, and a line that a later shootdown, store or invalidate-all
removes still counts. Which line then goes is the cache's choice. Two
virtual pages that L2 maps to one physical page (aliases) are not kept
coherent with each other.

Loads
-----

A load returns one 32-byte sector. Byte j of ``respK_data`` is byte
(VA[4:0] + j) mod 32 of the sector, so the response starts at the addressed
byte and wraps within the sector. ``respK_id`` is the load's ``reqK_id``. The
cache does not look at ids, so a lane that wants to tell its responses apart
must not reuse an id while a load with it is outstanding. Responses of one
lane may come back in any order, and every load accepted outside a reset gets
exactly one response on its own lane. ``reqK_data`` and ``reqK_mask`` are
ignored for a load.

A load that misses sends one line request to L2 and is answered when the beat
of its sector arrives. A load of a line whose fill is already in flight sends
nothing and is answered from the same fill. At most 32 loads a bank
(``OLT_ENTRIES``) wait for L2 at one time. Further misses in that bank wait.

A load that hits is answered 8 cycles after acceptance by design, counted in
clock edges from the acceptance edge to the edge at which the response is
taken. The bound is 10 cycles. It applies to the loads defined under Hit
latency below. Hit throughput is one sector a bank a cycle, so four lanes that
address four different banks in every cycle receive 128 bytes a cycle.

Stores
------

A store writes the bytes of ``reqK_data`` whose ``reqK_mask`` bit is set into
the sector named by VA[46:5]. Byte i of the data and bit i of the mask belong
to byte i of the sector, whatever VA[4:0] holds. A store gets no response. If
its line is present or being filled, the line is invalidated. The cache then
sends exactly one write-through to L2 with the store's VA[46:5], context, data
and mask unchanged. A store with a zero mask is treated like any other.

L2 interface
------------

A line request has ``l2req_write`` at 0, ``l2req_va`` equal to {VA[46:7],
critical sector}, where the critical sector is that of the load that missed,
zero data and mask, and ``l2req_tag`` equal to {bank, index}, where bank is
VA[8:7]. A tag is not reused until its four beats have been taken. L2 answers
each line request with exactly four beats that carry its tag, one for each
sector, in any order and at any time. Beats of different line requests may be
interleaved. L2 must take ``l2req`` transfers in order. It must apply each
write-through, byte by byte under its mask, before it reads the data for any
later line request, and read the data of each line request before it applies
any later write-through.

The cache orders its L2 requests by line. Requests that one bank accepted in
a given order reach ``l2req`` in that order, so a line request that follows a
write-through to the same line returns the written data.

Ordering
--------

Requests of one lane to one bank take effect in acceptance order. Requests of
different lanes, or of one lane to different banks, take effect in an order
that the cache chooses (the bank's grant order), except that a request
accepted after a write-through has been taken at ``l2req`` is ordered after
that store. A load returns the sector as L2 held it at one moment between its
acceptance and its response, with every store ordered before it already
applied. The table gives the outcome where requests meet on one address or
resource.

+------------------------------------------+-----------------------------------+
| case                                     | outcome                           |
+==========================================+===================================+
| two lanes load one missing line, in one  | one line request, both answered   |
| cycle or close together                  | from it                           |
+------------------------------------------+-----------------------------------+
| two lanes store to one sector            | order free, L2 applies both in    |
|                                          | the cache's order                 |
+------------------------------------------+-----------------------------------+
| load and store of different lanes to one | order free, the load returns the  |
| sector                                   | sector before or after the store  |
+------------------------------------------+-----------------------------------+
| load after a store of the same lane to   | the load returns the stored bytes |
| the same sector                          |                                   |
+------------------------------------------+-----------------------------------+
| load of another lane accepted after the  | the load returns the stored bytes |
| store's write-through was taken          |                                   |
+------------------------------------------+-----------------------------------+
| two stores of one lane to one bank       | write-throughs in acceptance      |
|                                          | order, also when a store is       |
|                                          | retried inside the bank           |
+------------------------------------------+-----------------------------------+
| two stores of different lanes to one     | each write-through carries its    |
| bank in one cycle                        | own data and mask, order free     |
+------------------------------------------+-----------------------------------+
| store to a line whose fill is in flight  | the fill is not installed, loads  |
|                                          | ordered before the store are      |
|                                          | answered with the fill data, the  |
|                                          | next load of the line misses      |
+------------------------------------------+-----------------------------------+
| fill beat arriving as a load of its      | the load is answered once, from   |
| sector is looked up                      | the beat or as a hit              |
+------------------------------------------+-----------------------------------+
| several loads waiting on one sector      | all are answered from its beat    |
+------------------------------------------+-----------------------------------+

Shootdown
---------

A shootdown removes every line of context ``sd_ctx`` whose page lies in
``sd_start`` to ``sd_end`` inclusive. Lines of other pages or contexts stay.
The cache takes one shootdown at a time and holds ``sd_ready`` low from the
transfer until ``sd_ack``. A range with ``sd_end`` below ``sd_start`` holds no
page. It is still acknowledged.

The shootdown is ordered after every request accepted at or before its
transfer edge. No request is accepted on any lane after that edge and before
the edge at which ``sd_ack`` is sampled high. ``sd_ack`` is a one-cycle pulse,
once for each shootdown taken, and is given only when all of the following
hold:

* no line of the range is present, and none will be installed by a fill
  already requested;
* every line request for a page of the range has received its four beats;
* every store accepted before the shootdown has had its write-through taken
  at ``l2req``.

The initiator may change the mapping of the range in L2 once it sees
``sd_ack``. Loads accepted before the shootdown may still be answered after
``sd_ack`` with data of the old mapping. After ``sd_ack`` the cache holds no
line of the range, so a later load of the range is answered with what L2
returns for its line request. The new mapping must therefore be in place in
L2 before any lane offers a request to the range after ``sd_ack``, and a
load accepted after ``sd_ack`` then returns data of the new mapping.

APB registers
-------------

The register space is 4 KB of 32-bit registers in the ``apb_clk`` domain.
``apb_pready`` is high whenever the APB domain is out of reset, so every
transfer takes a setup and an access cycle. A read or write of an unmapped
address, or a write to a read-only register, completes with ``apb_pslverr``
high and has no effect. A read with ``apb_pslverr`` high returns zero. Every
address other than the seven below is unmapped, including those with
``apb_paddr[1:0]`` not zero. Reserved bits read 0 and ignore writes.

========= =================== ======== ================================ =============
offset    name                access   content                          reset
========= =================== ======== ================================ =============
0x000     ``ID``              RO       0x4C31_0001                      0x4C31_0001
0x004     ``CTRL``            RW       bit 0 enable, bit 1 invalidate   0x0000_0001
                                       all
0x008     ``STATUS``          RO       bit 0 sweep busy, bits 15:8      0
                                       outstanding-load entries in use
0x010     ``HITS``            RO       loads that hit                   0
0x014     ``MISSES``          RO       loads that missed                0
0x018     ``WRITETHROUGHS``   RO       write-throughs taken at          0
                                       ``l2req``
0x01C     ``SHOOTDOWNS``      RO       shootdowns acknowledged          0
========= =================== ======== ================================ =============

``CTRL`` lives in the APB domain. The enable bit reaches the core within 8
``clk`` cycles after its write. With enable at 0 a load that misses is
answered from L2 but its line is not installed, and a load of a line that is
being filled may join that fill or send a line request of its own. Hits,
store invalidation and shootdowns work as usual. Writing 1 to bit 1 starts an invalidate-all, and
bit 1 reads 1 until it is done. Every line that the cache held, or had a fill
in flight for, when the write completed is then gone, and the next load of it
misses. Waiting loads are still answered from their fills. Requests may be
held off while the invalidate-all runs. It gives no ``sd_ack`` and is not
counted in ``SHOOTDOWNS``. Writing 0 to bit 1 has no effect. Writing 1 while
bit 1 reads 1 runs one more invalidate-all after the one in progress, so that
every line held when the last write completed is gone when bit 1 reads 0.

``STATUS`` and the counters live in the core domain and are cleared by
``rst_n``. Every load that is answered counts once in ``HITS`` or ``MISSES``,
a load that joins a fill in flight counting as a miss. Counters are 32 bits
and wrap. A read returns a snapshot taken at most 16 ``apb_clk`` cycles
before its access cycle while the core is out of reset. Sweep busy is 1 while
a shootdown (from its transfer to its ``sd_ack``), an invalidate-all or the
reset sweep is in progress. Bits 15:8 give the outstanding-load table
entries in use over the four banks. A load that sent a line request keeps
its entry until the fourth beat of its line, also after it has been
answered.

Resets
------

Both resets are asserted asynchronously at the pins and act through a
synchronizer in their own domain. ``rst_n`` must be low for at least 8 rising
edges of ``clk`` and ``apb_rst_n`` for at least 4 rising edges of ``apb_clk``.
Both clocks must run during a reset. Outside a reset ``apb_clk`` may stop
between APB transfers, and the core keeps serving requests. After the two
synchronizer stages and the registered reset behind them, 8 cycles leave
every core register held in reset for at least four edges, and 4 ``apb_clk``
cycles leave the APB registers held in reset for at least one.

A port accepts no transfer while its domain is in reset. Edges are counted
in the domain's own clock. Taking the first edge at which the reset pin is
sampled low as edge 1, a port may still complete transfers at edges 1 to 4.
From edge 5 the domain is in reset, and the cache holds ``reqK_ready``,
``l2fill_ready``, ``sd_ready``, ``respK_valid``, ``l2req_valid`` and
``sd_ack`` low (core) or ``apb_pready`` low (APB). Taking the first edge at
which the pin is sampled high again as release edge 1, the domain stays in
reset through release edge 4. The core domain then runs its reset sweep,
which writes every line invalid. Each ready that the cache drives has been
high at some edge by release edge 64, unless an invalidate-all requested
before the reset, or written since, holds the ports until it is done.
``apb_pready`` is high again by release edge 6. From release edge 5 on, no
ready or valid output of the domain, ``sd_ack`` or ``apb_pslverr`` is
unknown in a four-state simulation, whatever state the other domain is in,
provided that each domain has been reset once since power-up. At power-up
both resets must therefore be asserted, and neither may be released before
the other has been asserted.

A core reset drops every request in flight. Loads are not answered, and a
store whose write-through was not taken at ``l2req`` before the reset is
lost. Requests accepted at edges 1 to 4 of the reset are lost in the same
way. Every line is invalid afterwards. The APB domain is not affected by a
core reset. ``CTRL`` keeps its value, APB transfers complete as usual, and
``STATUS`` and counter reads return either a snapshot from before the reset or
zero until the core is out of reset. An invalidate-all that was requested and
not finished is started again after the core reset, and bit 1 of ``CTRL``
reads 1 until it is done.

An APB reset returns ``CTRL`` to enable 1 with no invalidate-all pending and
does not disturb the core. The core sees enable at 1 within 8 ``clk`` cycles
after the APB domain leaves reset, and an invalidate-all already started in
the core runs to its end. A ``CTRL`` write that completes at edges 1 to 4 of
an APB reset may or may not take effect. An APB reset does not clear
``STATUS`` or the counters, but it clears the snapshot that their reads
return, so a read of any of them that completes at release edge 8 or earlier
returns 0. With the core out of reset, a read that completes from release
edge 9 on returns a snapshot as described under APB registers, and the counts
include the events from before the APB reset.

Both resets together combine the two outcomes.

Because a core reset discards the cache's line requests and shootdown, the L2
stop and the shootdown initiator of this cache must be reset with ``rst_n``.
While ``rst_n`` is low the L2 stop holds ``l2fill_valid`` and ``l2req_ready``
low, and it discards every beat still owed, so that no beat of a line request
taken before the reset is delivered after it. Write-throughs that it took
before the reset stay applied. While ``rst_n`` is low the shootdown initiator
holds ``sd_valid`` low and expects no ``sd_ack`` for a shootdown taken before
the reset. Because the cache holds no line after a core reset, the initiator
may count such a shootdown as complete once ``rst_n`` is low.

Hit latency
-----------

The 10-cycle bound applies to a load that hits with no bank conflict, no
sweep, no tag-port bubble and its response ready held high. At the ports this
is a load whose acceptance and response both fall within one quiet interval.
A quiet interval starts at an edge at which both domains are out of reset, no
fill beat has been taken for 16 cycles, and the cache holds nothing (every
accepted load answered, every write-through taken, every beat of every line
request taken, no shootdown or invalidate-all in progress). It lasts while
all of the following hold:

* every request accepted is a load that hits, that is a load of a line whose
  four beats were taken at least 16 cycles earlier and which no store,
  shootdown, invalidate-all, reset or replacement has removed since;
* no edge accepts two requests for one bank;
* no fill beat is taken and no shootdown is offered;
* ``respK_ready`` is high on every lane.

Other hits are still answered correctly but may take longer. The testbench
counts them apart, by the condition that excluded them.
