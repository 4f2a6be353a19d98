Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second review of the plan followed. Each finding below held for the plan as
reviewed, and the design was changed as stated unless the row says that it
is open. R1 to R12 come from the first review and S1 to S4 from the second.
M1 is a counterexample that the pipeline model found in the fill rule as
first written. A1 is a later change of the architecture that the layout
runs of the top called for, and A2 and A3 come from the review of that
change. A4 is a later change of the floorplan that the same runs called
for. T1 to T7 come from the review of the top's second floorplan revision,
made after the first full pass, and T8 to T15 from a second read of that
revision as the plan then stood, by a reviewer who had only the requirements
and the plan. The rules that the fixes introduced are
specified in :doc:`the design plan <plan>` and
:doc:`the interface specification <interface>`, and the models that check
ordering and replay are described with
:doc:`the protocol models <protocol_models>`.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two loads of one missing line are granted on consecutive edges. The
       second reads the tags before the first's allocation is written,
       misses as well and installs the line in a second way. A load right
       after its own lane's store hit likewise reads the line before the
       invalidation lands and returns the old bytes.
     - serious
     - A tag write takes the port at the edge after its decision. The slot
       that would read the tags at that edge stays empty, and a request one
       cycle behind to the same set is replayed.
     - test ``races``, ``make model`` (``l1_bank_pipeline``), variant
       ``no_tag_write_replay``
   * - R2
     - A load reads its sector as invalid just before that sector's beat
       is written and the beat looks for waiters before the load's entry
       exists. The load never returns, its entry never retires and a
       shootdown that marks it is never acknowledged. The same window lets
       a fill set line valid again after a store hit.
     - serious
     - A fill beat is never issued in the cycle after a request to its set,
       so the request decides first and is answered from the fill buffer.
       The primary entry keeps a mask of arrived sectors for the tag write.
     - test ``races`` (a beat lined up with a lookup of its sector),
       ``make model`` (``l1_bank_pipeline``)
   * - R3
     - Two loads of one lane wait on sector 0. The return register carries
       one id a cycle, so the second load needs the beat after it has gone,
       and after a store hit the data is held nowhere else.
     - serious
     - A one-entry fill buffer holds each beat until all loads waiting on
       its sector has been answered, one a slot. Beats and hits take
       separate slots, so they do not share the pair or the return register.
     - test ``races`` (four loads waiting on one sector, one after a store
       hit), variant ``beat_leaves_early``
   * - R4
     - Lanes 0 and 1 store to lines X and Y of one bank in one cycle. The
       data is queued in acceptance order but the bank grants lane 1 first,
       so L2 receives lane 0's data for Y and lane 1's for X.
     - serious
     - Store data leaves the hub at grant, at most one store a cycle, into
       a queue for each bank that follows the order of that bank's
       write-through tokens.
     - tests ``races`` and ``random``, checked at the L2 model against the
       reference model
   * - R5
     - With a one-entry lane register and a registered ready, a lane that
       sends to banks 0, 1 and 2 in turn gets ready every second cycle, and
       the cache moves 64 bytes a cycle.
     - serious
     - Two-entry lane buffers, with ready registered as "at most one entry
       full".
     - ``FIGURE hit_bytes_per_cycle`` of test ``workload`` (128.00)
   * - R6
     - The tag macros keep their contents through a core reset. After
       power-up the first lookup reads unknown valid bits. After a reset in
       mid-traffic a stale line with no OLT entry is hit by a secondary
       miss that never returns, and a shootdown skips its set because the
       summary was cleared.
     - serious
     - After ``rst_n`` each bank writes all ways invalid (32 cycles), and
       the core ports stay closed until all banks have finished.
     - tests ``reset_core`` and ``reset_both``, check ``check-reset-x``
   * - R7
     - L2 holds a line request tagged {0, 0} when ``rst_n`` pulses. The
       first miss after the reset reuses that tag and receives the old
       line's beats.
     - serious
     - The L2 stop's queues for this cache and the shootdown initiator
       must be reset with ``rst_n``. The interface specification and the
       integration notes state it, and the testbench models it.
     - test ``reset_core``, with misses and a shootdown outstanding
   * - R8
     - Mode ``shift`` defined only ``clk``, so the ``apb_clk`` flops had no
       clock and a chain through both domains could not shift.
     - serious
     - The top has one chain for each clock domain, and mode ``shift``
       times both clocks at 10 ns, asynchronous to each other.
     - check ``check-scan-shift`` (all 12 chains of the placed netlists),
       sign-off in mode ``shift`` of ``l1_bank`` (run b4). Mode ``shift``
       is not yet signed off at the other levels.
   * - R9
     - A hit accepted as a full sweep starts returns near E72, and one held
       by ``respK_ready`` later still, so the latency figure could not meet
       its bound.
     - serious
     - The figure counts only loads that hit with no bank conflict, no
       sweep, no tag-port bubble and the response ready held high. Other
       hits are flagged and counted apart.
     - ``FIGURE hit_latency_cycles`` in every run (8), test ``latency`` for
       the excluded cases
   * - R10
     - The regions did not add up to the outline (326 um in the left column
       against 297 um in the right), and the corridor beside ``u_bank1``
       was 126 x 64 um, wider than any channel allowed. The top held 27% of
       the die at under 10% utilization.
     - serious
     - ``u_resp`` spans both bank columns, and each top region is a
       channel of at most 10 um. The L2 logic sits at the north-east end,
       and shootdown and APB sit in a south channel.
     - runs p5 and p11 (channels 9.6 to 9.95 um), ``make ci-floorplan``
       on the bank in CI
   * - R11
     - ``u_resp`` sized to 54% from a plain netlist gains about six points
       once its roughly 4,300 flops become SDFHx1 (0.073 um2 more each),
       and a bank gains about two.
     - serious
     - Outlines are sized from a netlist with scan flops mapped, and the
       flop count behind each figure is recorded.
     - the floorplan scripts size every outline from the scan-mapped
       area, with the flops recorded (runs p5 to p7), and the outlines of
       the frozen RTL are derived in :doc:`the design plan <plan>`, section
       RTL freeze
   * - R12
     - Four lanes of 352 pins stacked in 77 um put 548 merged-bus wires
       across each lane boundary against about 600 vertical tracks, and
       their two-entry buffers (1,024 um2 as scan flops) could not sit
       within 20 um of the pins.
     - serious
     - Request pins are ordered bit by bit with the lanes interleaved, each
       4:1 multiplexer sits beside its four lane flops, and the buffers
       spread over about 150 um of the west edge. Port paths are held to
       the ECO budgets by timing.
     - placement (p5 to p11) and global route (g1 to g6) of the top. The
       hub beside ``u_resp`` is over its M7 tracks in every run, so the
       row is open. Port timing at the ECO budgets is not run.
   * - S1
     - Bank 0 is granted store S1 to set 5, then store S2 to set 9. S1 is
       replayed for a tag write in set 5 while S2 goes on, so S2's token
       reaches L2 first and is paired with S1's data. A load replayed
       because all four ways are in flight can likewise be passed by a
       younger store to its line and return the newer value.
     - serious
     - A replay squashes all younger requests in flight and rewinds the
       issue pointer, so requests take effect in grant order.
     - tests ``races`` and ``replacement``, variant ``selective_replay``
   * - S2
     - A cut through the 10 um north channel above ``u_bank1`` would carry
       the store data bus, the fill bus and the L2 requests of banks 0 and
       2, about 677 wires against about 356 usable tracks.
     - serious
     - Open. The case holds: in run g2 the cut east of ``u_bank1`` carries
       521 nets against 588 usable tracks, and the north channel holds
       21,481 of 48,050 tracks of overflow. The fill bus and the L2
       requests of banks 0 and 2 routed from ec beside ``u_resp`` (run g3)
       cut the north channel to 5,694 tracks but raise ec from 1,595 to
       14,943 and the total to 67,234.
     - runs g1 to g6, ``make channels-l1_cache``
   * - S3
     - A store to page P waits in its bank's L2 queue with ``l2req_ready``
       low when a shootdown of P arrives. Stores hold no OLT entry, so
       nothing is marked, the sweep ends and ``sd_ack`` pulses. The
       initiator remaps P, and the store then writes into the new page.
     - serious
     - ``sd_ack`` waits until the write-throughs of all stores accepted
       before the shootdown have been taken at ``l2req``.
     - test ``shootdown`` (stores held in the L2 queue), ``make model``
       (``l1_messages``), variant ``ack_before_stores``
   * - S4
     - Load A misses, and its fill is in flight with the install right when
       invalidate-all runs. A's next beat makes the line valid again, and
       its summary bit, cleared by the sweep, is missing, so a later
       shootdown of A's page skips the set.
     - serious
     - Invalidate-all is a shootdown of every page and context, ordered
       with other shootdowns, and it removes all install rights before
       its sweep.
     - test ``apb`` (invalidate-all with a fill in flight), ``make model``
       (``l1_messages``), variant ``invalidate_keeps_rights``
   * - M1
     - A load at the head of the input queue is replayed for want of an OLT
       entry, and the request behind it is issued and cancelled. The two
       take the issue slot in turn, every cycle follows a request of the
       beat's set, and the fill beat that would free the entry is held for
       ever.
     - serious
     - A beat held by the same-set rule keeps request operations out of
       the issue slot in that cycle, so it is issued in the next.
     - ``make model`` (``l1_bank_pipeline``), variant
       ``fill_hold_as_written``, test ``model_cases`` (the trace at full
       size, which this pipeline passes with either rule, because a rewind
       leaves one cycle without issue)
   * - A1
     - The fill bus of about 265 wires runs from the L2 region to the east
       edges of the banks. To reach ``u_bank0`` and ``u_bank2`` it must
       cross the east bank column in a 10 um channel beside the store data
       and L2 buses, where it does not fit. The layout runs of the top
       overflowed at global route.
     - serious
     - Banks 1 and 3 pass the beats of banks 0 and 2 on through a register
       (``fill_pass`` in, ``pass_*`` out, one cycle later), whose pins face
       the fill pins of banks 0 and 2 across the channel between the bank
       columns. No fill bus runs in a horizontal channel. The fill credits
       of banks 0 and 2 still return straight to the top, so their credit
       loop is one cycle longer.
     - every testbench run, which passes with the change, and the layout
       runs of the top
   * - A2
     - With the pass-through, the credit loop of banks 0 and 2 is five
       cycles: the bank issues a beat and frees an entry, the credit reaches
       the top, the broadcast offers the next beat, the pass register of
       bank 1 or 3 holds it, the queue takes it, and its head is looked up.
       Two entries hold those banks to two beats in five cycles, under their
       issue rate of one beat in two, and a stream that alternates between
       banks 0 and 1 to four beats in five at the L2 port.
     - moderate
     - ``FQ_DEPTH`` = 4, which covers the loop of every bank.
     - every testbench run with four entries; the loop is counted in the
       design plan (Partition boundaries)
   * - A3
     - In ``u_bank0`` and ``u_bank2`` the pass register never loads, since
       ``fill_pass`` is tied low there.
     - low
     - None: one hardened view serves all four copies, and a second view of
       the bank would cost a second closure of the partition.
     - not applicable
   * - A4
     - The responses that leave from the west 20 um of ``u_resp``'s north
       and south edges, 307 wires at each corner, turn west along the
       channel between ``u_resp`` and the banks. That channel has about 340
       horizontal tracks, and the hub's logic spreads into it, so the top's
       global route overflowed there in every run (13,012 tracks in run u1,
       most of them beside the two corners).
     - serious
     - ``u_resp``'s west edge takes a response pin on any M4 or M6 track,
       928 of them, and the corners 4 um, 64 pins each. The top stacks the
       corner pins beside the channels on M2, M4 and M6.
     - runs u4 and u6 (5,530 and 6,631 tracks of overflow at the top's
       global route) and the sign-off run of ``u_resp``
   * - T1
     - About 2,500 of run u6's 6,631 tracks of overflow lie in ec beside the
       south end of ``u_bank1``. Its cut carries the fill bus to
       ``u_bank3`` (about 267 wires) and the L2 requests of ``u_bank2`` and
       ``u_bank3`` (2 x 57), 381 wires against about 485 usable tracks.
     - serious
     - The L2 region's queues, which spilled down ec, are kept out of ec
       below its top 40 um, and the upper banks' returns no longer take ec
       or vc. Repeaters that would have sent the fill bus over
       ``u_bank1`` on M7 were tried and dropped (run v4).
     - runs v3 to v6, ``flow/channels.tcl``
   * - T2
     - The revised hub (275 um by 7.7 um of rows, about 2,100 um2) holds
       about 1,300 um2 at the top's placement density, and the lane
       cluster alone is about 1,250 um2 before any hold cell.
     - serious
     - The hub's spill is kept out of the mouth of the channel between the
       bank rows, which the requests of ``u_bank1`` and the clock trunk
       cross, and the store data pins start 30 um below that channel (T10).
     - runs v2 and v3 (the channel's cut at 111% and then 61%)
   * - T3
     - One flop per input bit, loaded with no added latency, would put a
       2:1 multiplexer of the two lane entries on the request path, which
       missed by 176 ps in run t3 (``u_lane0.head_entry`` to
       ``u_bank1/req_tag``).
     - serious
     - One flop per bit from the pins for store data and mask only, whose
       slots are read through a multiplexer a cycle after the pop; the
       head entry stays loaded from the pins.
     - testbench and mutants after the change, the top's hold cell count
   * - T4
     - At full density the ECO's 617 L2 pins take about 17 um of the east
       edge, and about 260 of them land beside ec, whose cut would carry
       about 700 wires with the fill bus.
     - serious
     - The ECO's pin span enters the wire budget, and those wires reach the
       L2 region at the north-east corner, which both revisions keep.
     - the ECO revision's global route and channel report
   * - T5
     - The north channel over ``u_bank1`` carries the store data bus (about
       295 wires) and ``u_bank0``'s L2 requests (57), 80% of its usable
       tracks.
     - serious
     - Open: the global route still takes ``u_bank0``'s L2 requests along
       the north channel (71 to 85% at its cuts over ``u_bank1``, runs v2
       to v4), below overflow but above the 70% bar.
     - ``flow/channels.tcl`` on each run
   * - T6
     - About 152 um of M7 with no repeater is about 1.9 kOhm and 22 fF,
       17 ps of wire, and 20 to 37 ps more in return drivers closed against
       10 fF.
     - minor
     - The bank's returns are closed against 23 fF, and 20 ps of the bank's
       and of ``u_resp``'s return budgets went to the wire.
     - the bank's sign-off, flat timing
   * - T7
     - Sign-off already feeds the top over its M7 block pins along their
       length, so a sentence on feeding the grid changed nothing.
     - minor
     - The top's grid is reworked from sign-off's voltage map.
     - the top's ir check
   * - T8
     - The fill beats and L2 queues of the lower banks (380 wires) do not
       fit a 25 um M7 band over ``u_bank1`` (338 usable tracks), and
       ``u_bank3``'s pins face ec, so its wires run east in the channel
       between the bank rows anyway.
     - serious
     - The band repeaters were dropped after run v4, in which they made a
       new hot spot in that channel. ec is relieved instead by keeping the
       L2 region's spill out of it.
     - runs v4 to v6
   * - T9
     - ``u_bank0``'s L2 queue (57 wires) is missing from the plan's cuts
       after vc, and its only horizontal route is the north channel over
       ``u_bank1``.
     - serious
     - The wire budget counts it at the north channel cuts.
     - ``flow/channels.tcl`` (the north cuts by source)
   * - T10
     - The store half of the lane cluster (2,592 flops, about 1,700 um2 at
       the placement density) needs 120% of the hub above the channel
       between the bank rows, and spills into that channel's mouth.
     - serious
     - The store data pins start 30 um below the channel between the bank
       rows, and the mouth is kept free of the spill.
     - runs v5 and v6
   * - T11
     - The hub beside ``u_bank2`` is planned at 73% (lane heads and the
       shootdown bus), against the claim that only the M7 band exceeds 70%.
     - minor
     - The claim is withdrawn and the cut is tracked. Open: it measures 74
       to 98% in runs v2 to v4.
     - ``flow/channels.tcl``
   * - T12
     - The upper banks' returns are kept free of repair cells without
       showing that they meet slew, load and hold: ``u_resp``'s
       ``ret0_credit`` and ``ret1_credit`` drive the same wire, and hold on
       these 542 nets cannot be repaired at the top.
     - serious
     - The partitions close the returns against the wire's load, and the
       top's clock tree brings ``u_resp`` and the banks to the mean
       register arrival, so that their own hold margins hold. Flat timing
       checks hold across them.
     - flat timing, the top's clock check, the sign-off electrical item
   * - T13
     - ``u_resp``'s port table put the lower banks' returns on its south
       edge, which now faces the south channel, and its clock and test
       pins on its west edge, behind the response exit.
     - serious
     - Every return enters on ``u_resp``'s north edge, and its clock and
       reset enter in the middle of that edge, between the columns; the
       test pins are on its east edge.
     - the floorplan check, ``u_resp``'s sign-off
   * - T14
     - The clock pin's place, the strip order of the outline table and the
       bank's MX copies were stale in the plan.
     - minor
     - The plan was brought to the new row order.
     - not applicable
   * - T15
     - The L2 region needs about 2,444 um2 against 2,260 um2 offered, so it
       spills into the top 50 um of vc and ec.
     - serious
     - The spill is kept out of ec below the region (T1). Fencing the store
       data queues in the north channel west of the region was tried and
       dropped: their four heads then crossed the channel to the output
       register and the global route overflowed by 186,506 tracks (run v5).
     - runs v5 and v6

A test is a run of the top-level testbench (``+test=NAME``), run by
``make sim`` and by sign-off. A variant is a run of ``make model-variants``,
which switches one rule of the design off in a protocol model and expects
its counterexample. A check is a target of the project's own checks, run by
``make signoff``. Runs are those of the run records.

The fix of R2 differs from the one that the plan first gave, which compared
every beat with the lookups in flight and replayed them as hits. Ordering
the fill's issue behind the request closes the same window with one rule.
The pipeline model also passes without that rule (``no_same_set_hold`` in
``make model-alternatives``), because the fill buffer looks for waiters in
every cycle, so R2 has no variant of its own.
