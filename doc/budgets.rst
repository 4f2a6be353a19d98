Budgets and constraints
=======================

Port budgets of the block
-------------------------

Every port of ``l1_cache`` is timed against a budget that the shader core
keeps outside the block. A budget is an input or output delay counted from
the mean clock arrival at the block's registers, so the clock tree's
insertion delay does not eat into it. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loads 10 fF in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - ports
     - direction
     - base
     - ECO
     - clock
   * - ``reqK_*`` (K = 0 to 3)
     - in
     - 380 ps
     - 470 ps
     - ``clk``
   * - ``reqK_ready``
     - out
     - 420 ps
     - 515 ps
     - ``clk``
   * - ``respK_valid``, ``respK_data``, ``respK_id``
     - out
     - 420 ps
     - 515 ps
     - ``clk``
   * - ``respK_ready``
     - in
     - 380 ps
     - 470 ps
     - ``clk``
   * - ``l2req_*``, ``l2fill_*``
     - both
     - 420 ps
     - 420 ps
     - ``clk``
   * - ``sd_valid``, ``sd_start``, ``sd_end``, ``sd_ctx``
     - in
     - 380 ps
     - 380 ps
     - ``clk``
   * - ``sd_ready``, ``sd_ack``
     - out
     - 420 ps
     - 420 ps
     - ``clk``
   * - ``apb_*``
     - both
     - 5,000 ps
     - 5,000 ps
     - ``apb_clk`` (half its period)
   * - ``scan_en``, ``test_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - both
     - 471.5 ps
     - 471.5 ps
     - ``clk`` (half its period)
   * - ``scan_in[11]``, ``scan_out[11]``
     - both
     - 5,000 ps
     - 5,000 ps
     - ``apb_clk`` (half its period)

The hold side of every budget is 0 ps. In mode ``shift`` every port takes half
of the 10 ns shift period, on ``clk`` or on ``apb_clk`` as above. The resets
have no budget in ``func``, because they are asynchronous (see Exceptions).

Partition budgets
-----------------

Each partition is closed alone against budgets on its own ports. They come
from the paths of the top: every transfer across a partition edge runs from
a register on one side to a register on the other within one ``clk`` cycle,
which leaves 915 ps after the 28 ps setup uncertainty. A partition's input
delay is the part of that path that lies outside the partition, and its
output delay the part after its pin. Both are counted from the mean clock
arrival, since the top balances the partitions' insertion delay against its
own registers.

The outside parts are estimates from the synthesized netlists and the
floorplan. They use these figures at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - element
     - delay
     - source
   * - boundary register, clock to Q and output inverter
     - 130 ps
     - synthesis estimate (122 to 130 ps)
   * - buffer at a port of the die
     - 40 ps
     - synthesis estimate
   * - repeated wire on M4 and M5
     - 1 ps/um
     - estimate
   * - crossing of one 10 um channel
     - 20 ps
     - estimate
   * - hub allocator and request crossbar, from the lane buffer register
     - 593 ps
     - synthesis estimate, without the channel wire
   * - longest top wire to a bank's east edge
     - about 240 um
     - floorplan (L2 region or south channel to the far bank row)

Partition outputs leave from registers, so an output keeps 250 ps inside the
partition (register and about 100 um of its own wire), unless a tighter
budget at the top sets less.

Bank (``l1_bank``):

.. list-table::
   :header-rows: 1
   :widths: 26 8 36 10 10 10

   * - ports
     - dir.
     - other end and outside path (estimate)
     - outside
     - budget
     - inside
   * - ``req_*``
     - in
     - lane buffer, allocator and crossbar in the hub (593 ps), 150 um of
       channel to ``u_bank1`` and ``u_bank3`` (150 ps)
     - 743 ps
     - 720 ps
     - 195 ps
   * - ``req_credit``
     - out
     - credit count of the allocator, 150 um back to the hub
     - 270 ps
     - 665 ps
     - 250 ps
   * - ``ret_*``
     - out
     - skid buffer of ``u_resp``, one channel away
     - 170 ps
     - 565 ps
     - 350 ps
   * - ``ret_credit``
     - in
     - ``u_resp`` register (250 ps inside it) and one channel
     - 270 ps
     - 270 ps
     - 645 ps
   * - ``fill_*``
     - in
     - fill register in the L2 region, broadcast over 240 um to two banks
       a column
     - 400 ps
     - 450 ps
     - 465 ps
   * - ``fill_credit``, ``l2_*``
     - out
     - fill credit count and L2 request queue in the L2 region
     - 410 ps
     - 665 ps
     - 250 ps
   * - ``l2_credit``
     - in
     - L2 request queue register, 240 um
     - 370 ps
     - 400 ps
     - 515 ps
   * - ``sd_*`` in
     - in
     - shootdown control registers in the south channel, 240 um
     - 370 ps
     - 400 ps
     - 515 ps
   * - ``sd_done``, ``init_done``, ``olt_count``, ``ev_*``
     - out
     - shootdown control and event registers, 240 um
     - 320 ps
     - 665 ps
     - 250 ps
   * - ``enable``, ``rst_n``
     - in
     - APB control synchronizer, reset synchronizer, 240 um
     - 370 ps
     - 400 ps
     - 515 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - port budget of the top (471.5 ps) and 200 um from the south edge
     - 672 ps
     - 680 ps
     - 235 ps
   * - ``scan_out``
     - out
     - 200 um to the south edge and the top's port budget
     - 672 ps
     - 680 ps
     - 235 ps

Response partition (``u_resp``, ``l1_resp``):

.. list-table::
   :header-rows: 1
   :widths: 26 8 36 10 10 10

   * - ports
     - dir.
     - other end and outside path (estimate)
     - outside
     - budget
     - inside
   * - ``retK_*``
     - in
     - return register of bank K (350 ps inside it) and one channel
     - 370 ps
     - 370 ps
     - 545 ps
   * - ``retK_credit``
     - out
     - return credit count of bank K, one channel away
     - 170 ps
     - 665 ps
     - 250 ps
   * - ``respK_valid``, ``respK_data``, ``respK_id``
     - out
     - across the hub to the west ports: port buffer and up to 35 um (60
       ps), then the ECO budget of 515 ps
     - 575 ps
     - 575 ps
     - 340 ps
   * - ``respK_ready``
     - in
     - ECO budget of 470 ps, then port buffer and up to 35 um (60 ps)
     - 530 ps
     - 530 ps
     - 385 ps
   * - ``rst_n``
     - in
     - reset synchronizer of the top
     - 370 ps
     - 400 ps
     - 515 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - both
     - as for the bank
     - 672 ps
     - 680 ps
     - 235 ps

The response ports are budgeted from the ECO column, because the ECO may move
no partition pin and at most 3% of a partition's cells. The base revision
then leaves the top 95 ps more on ``respK_*`` and 90 ps more on
``respK_ready``.

The request path into the bank is the tightest boundary. Its estimate is
743 ps outside the bank and about 150 ps inside (the input queue's write
enable and clock gate), which leaves about 20 ps of the 915 ps. The budget
gives the bank 195 ps, and the top must shorten its part by about 25 ps in
placement or in the allocator. The synthesis estimate is well above the
650 ps that :doc:`the plan <plan>` gives for this path (Pipeline and load hit
path).

The partitions' own configurations in signoff/ hold each partition's
constraints to these budgets. Sign-off of the top uses the partitions' timing
views, not the budgets, and flat timing across the hierarchy checks that the
parts add up.

Constraint files
----------------

One SDC stands for each level: ``constraints/l1_cache.sdc``,
``constraints/l1_bank.sdc`` and ``constraints/l1_resp.sdc``, in ps and fF.
Each file holds both modes. It reads the mode from the variable
``SIGNOFF_MODE`` (``func`` or ``shift``), which sign-off sets, and takes
``func`` when it is not set, as in the flow. Each file is arranged by clock
and then by interface: clocks and uncertainty, derates, case analysis,
drivers and loads, then the port delays of each interface on ``clk``, then
those on ``apb_clk``, then resets and crossings.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - setting
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 943 ps
     - 10,000 ps
   * - ``apb_clk`` period (top)
     - 10,000 ps
     - 10,000 ps
   * - uncertainty, setup and hold
     - 28 ps, 8 ps
     - 28 ps, 8 ps
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - free
     - 1
   * - resets
     - asynchronous, bounded
     - timed inputs at half the period

Derates are 5% early and late on every cell and net, and 10% on the two SRAM
macros, whose Liberty is typical only, so every figure on an SRAM path is an
estimate.

In ``func`` the scan enable is left free rather than held at 0. The shift
paths then get their hold checks and repair at the functional corners as
well, and the scan enable's own buffer tree is timed at the functional
period.

The partitions' SDCs drive every input, the clock too, because sign-off asks
for a driver on each port. A partition's timing views for the top must be
written with the environment variable ``TIMING_VIEW`` set, which leaves the
drivers out, because a driver on the clock port would be counted into every
arc of the view.

The port delays take their clock and reference pin from ``at_mean_arrival``
(sign-off's helper ``/opt/signoff/sdc.tcl``). Before the clock tree is built
this gives the ideal clock edge, so a port path then reads worse by the
insertion delay. Once the tree is built the SDC is read again, and the
delays count from the register nearest the mean arrival.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - exception
     - mode
     - reason
   * - ``test_mode`` at 0 (every level)
     - ``func``
     - the reset distribution registers are bypassed only in test
   * - ``scan_en`` and ``test_mode`` at 1 (every level)
     - ``shift``
     - the mode is defined by them
   * - ``set_max_delay 943 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``apb_rst_n`` (top)
     - ``func``
     - both resets are asserted asynchronously and enter their domain through
       ``sync_2ff``, so only the wire to the first stage is bounded
   * - ``set_max_delay 943 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``clk`` and ``apb_clk``, both ways (top)
     - both
     - every crossing passes through a ``sync_2ff`` handshake, so its data
       needs only a bound on skew, well inside the two cycles that the
       synchronizer takes

No clock groups and no full false paths are used, so every crossing keeps
a bound. The crossings themselves are listed with their schemes in the top's
sign-off configuration:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - from
     - scheme
     - into
   * - ``rst_n``, ``apb_rst_n``
     - reset (``func``), other (``shift``)
     - ``u_core_reset.u_sync``, ``u_apb_reset.u_sync``
   * - ``u_apb.ctrl_enable``
     - synchronizer
     - ``u_apb.u_enable_sync``
   * - ``request`` and ``acknowledge`` of ``u_apb.u_invalidate`` and
       ``u_apb.u_snapshot``
     - synchronizer
     - their ``u_request_sync`` and ``u_acknowledge_sync``
   * - ``u_apb.u_snapshot.frozen``
     - qualified
     - ``held``, loaded under the synchronized acknowledge

In ``shift`` the reset pins still reach only their synchronizers, whose
flops shift with the chains, so the tester drives them as inputs timed on
their own clock, and their crossing entry is not checked there.
