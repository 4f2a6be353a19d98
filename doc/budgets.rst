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
have no budget, because they are asynchronous in both modes (see Exceptions).
In ``func`` the scan ports are timed over two cycles (see Scan paths).

Partition budgets
-----------------

Each partition is closed alone against budgets on its own ports. They come
from the paths of the top: every transfer across a partition edge runs from
a register on one side to a register on the other within one ``clk`` cycle,
which leaves 915 ps after the 28 ps setup uncertainty. The scan ports are
the one exception and are derived under Scan paths. A partition's input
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
   * - top scan pin to a partition's east edge (chain end)
     - 550 ps
     - placement (up to 550 ps over 455 um)
   * - top scan enable tree to a partition pin
     - 750 ps
     - placement (up to 727 ps)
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
     - 705 ps
     - 210 ps
   * - ``req_credit``
     - out
     - credit count of the allocator, 150 um back to the hub
     - 270 ps
     - 665 ps
     - 250 ps
   * - ``ret_*``
     - out
     - skid buffer of ``u_resp``, one channel away for the lower banks and
       about 150 um of M7 with no repeater for the upper ones (23 fF, edges
       of at most 100 ps at the pin)
     - 190 ps
     - 585 ps
     - 330 ps
   * - ``ret_credit``
     - in
     - ``u_resp`` register (250 ps inside it) and one channel
     - 270 ps
     - 270 ps
     - 645 ps
   * - ``fill_*``
     - in
     - fill register in the L2 region, down ec to ``u_bank1`` and
       ``u_bank3``. For ``u_bank0`` and ``u_bank2``, the pass register of
       the neighbour (412 ps inside it) and 10 ps across vc.
     - 400 ps, 422 ps
     - 450 ps
     - 465 ps
   * - ``pass_*``
     - out
     - fill queue of the neighbour, 10 ps across vc and 465 ps inside it
     - 475 ps
     - 503 ps
     - 412 ps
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
   * - ``scan_in``
     - in
     - port budget of the top (471.5 ps), then its port buffer and up to
       455 um of channel to ``u_bank1`` (550 ps)
     - 1,021.5 ps
     - 1,021.5 ps
     - 836.5 ps over two cycles
   * - ``scan_out``
     - out
     - the same path back to the top's ``scan_out``
     - 1,021.5 ps
     - 1,021.5 ps
     - 836.5 ps over two cycles
   * - ``scan_en``, ``test_mode``
     - in
     - port budget of the top and its scan enable tree (750 ps)
     - 1,221.5 ps
     - 1,221.5 ps
     - 636.5 ps over two cycles

The pass outputs of one bank feed the fill inputs of another, so their
budget follows from the ``fill_*`` budget. A passed beat must reach the
neighbour's pin 450 ps after the clock, and with 10 ps of channel wire it
must leave its own pin by 440 ps. That is an output delay of
943 - 440 = 503 ps.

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
     - return register of bank K (330 ps inside it) and one channel, or for
       the upper banks about 150 um of M7 (about 20 ps)
     - 390 ps
     - 390 ps
     - 525 ps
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
   * - ``scan_in``, ``scan_out``
     - both
     - as for the bank, up to 420 um of channel
     - 1,021.5 ps
     - 1,021.5 ps
     - 836.5 ps over two cycles
   * - ``scan_en``, ``test_mode``
     - in
     - as for the bank
     - 1,221.5 ps
     - 1,221.5 ps
     - 636.5 ps over two cycles

The response ports are budgeted from the ECO column, because the ECO may move
no partition pin and at most 3% of a partition's cells. The base revision
then leaves the top 95 ps more on ``respK_*`` and 90 ps more on
``respK_ready``.

The request path into the bank is the tightest boundary. Its estimate is
743 ps outside the bank and about 150 ps inside (the input queue's write
enable and clock gate), which leaves about 20 ps of the 915 ps. The budget
gives the bank 210 ps, and the top must shorten its part by about 40 ps in
placement or in the allocator. The split was 720 ps and 195 ps until the
bank's sign-off run b7 missed setup by 6.2 ps on 39 endpoints from
``req_*`` into the input-queue slots, while the placed top met every path
with 29.2 ps to spare (run k1), so 15 ps moved from the top to the bank.
The rebuilt bank (run b8) still missed, by 19.7 ps on the input-queue tail
pointer, because its tree clocked those registers 47 ps before the mean
arrival. Every bank layout kept since run b9 meets the budget, and the bank
signs off with it in run f9. The synthesis estimate is well above the 650 ps
that :doc:`the plan <plan>` gives for this path (Pipeline and load hit
path).

The partitions' own configurations in signoff/ hold each partition's
constraints to these budgets. Sign-off of the top uses the partitions' timing
views, not the budgets, and flat timing across the hierarchy checks that the
parts add up.

Scan paths
----------

The scan ports of a partition are wired straight to pins on the south edge of
the top, with no register between, so a chain end runs from a flop inside the
partition to the tester or back. The top keeps half the period outside its
pins (471.5 ps in ``func``), as the specification requires. From those pins
the wire runs along the south channel and up vc or ec to the partition's east
edge, 455 um to ``u_bank1`` and 420 um to ``u_resp``. At placement the top
took up to 550 ps from its pin to a partition pin for a chain end, port
buffer included, and up to 727 ps for ``scan_en``, whose tree also reaches
the 7,400 flops of the top. The same figures serve every partition:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition ports
     - ``func``
     - ``shift``
   * - ``scan_in``, ``scan_out``
     - 471.5 + 550 = 1,021.5 ps
     - 5,000 + 550 = 5,550 ps
   * - ``scan_en``, ``test_mode``
     - 471.5 + 750 = 1,221.5 ps
     - 5,000 + 750 = 5,750 ps

Both exceed the 915 ps of a cycle, so in ``func`` no single-cycle budget can
add up: the top's half period and its wire alone take more than the cycle.
Mode ``func`` therefore times the scan ports over two cycles (1,858 ps after
uncertainty). That leaves a partition 836.5 ps between a scan port and its
first or last flop, and 636.5 ps for its own scan enable tree.

Two cycles are safe because ``scan_en`` is low in functional operation. A
scan flop then loads its D input, so no value that enters at ``scan_in`` is
ever taken, and ``scan_out`` shows a functional flop that the shader core must
not read (see :doc:`the integration notes <integration>`). The timer still
checks the SI input of every scan flop with ``scan_en`` at 0, because the
library gives that check no condition on SE. The paths from flop to flop along
a chain keep their single cycle, and mode ``shift`` times every scan path in
one 10 ns cycle.

The proof that these multicycle paths are false in functional operation is
sign-off's own equivalence of the final netlist with the RTL, which holds
``scan_en`` at 0 (the ``[[inserted]]`` entry of each level's configuration).
The RTL reads no ``scan_in``, so a netlist proved equal to it, register by
register, has no path by which ``scan_in`` changes a register while
``scan_en`` is 0. ``scan_out`` is left out of that comparison, and the
interface specification gives it no value in functional operation, so its
timing there carries nothing. The ``rtl`` and ``equiv`` items passed in
runs b8 and r10.

Constraint files
----------------

One SDC stands for each level: ``constraints/l1_cache.sdc``,
``constraints/l1_bank.sdc`` and ``constraints/l1_resp.sdc``, in ps and fF.
Each file holds both modes. It reads the mode from the variable
``SIGNOFF_MODE`` (``func`` or ``shift``), which sign-off sets, and takes
``func`` when it is not set. The flow must export ``FLOW_STAGE`` (any value)
to every step that reads the constraints. With ``FLOW_STAGE`` set and
``SIGNOFF_MODE`` unset, the files read as ``func`` with ``scan_en`` left free,
so that the flow builds and times the scan enable tree and repairs hold on
the paths that shift uses. Each file is arranged by clock and then by
interface: clocks and uncertainty, derates, case analysis, drivers and
loads, then the port delays of each interface on ``clk``, then those on
``apb_clk``, then resets and crossings.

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
     - 0 (free in the flow)
     - 1
   * - scan ports
     - two cycles
     - one cycle
   * - resets
     - asynchronous, bounded
     - asynchronous, bounded

Derates are 5% early and late on every cell and net, and 10% on the two SRAM
macros, whose Liberty is typical only, so every figure on an SRAM path is an
estimate.

In the flow, paths from ``scan_en`` get the two cycles of the scan ports,
into the ``apb_clk`` flops of the top too. In sign-off they are never timed,
because ``scan_en`` is held in both modes.

The chains are stitched after the first global placement, and until then a
partition's scan ports connect to nothing. When sign-off reads such a
netlist, the partition files leave their scan exceptions out, since these
would match no path. The flow always gets them, because it stitches the
chains after reading the constraints.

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
   * - ``scan_en`` at 0 (every level)
     - ``func``, not in the flow
     - ``scan_en`` is low in functional operation, so the scan enable tree
       and the clock gates' test enables have no function there
   * - ``scan_en`` and ``test_mode`` at 1 (every level)
     - ``shift``
     - the mode is defined by them
   * - ``set_multicycle_path 2 -setup`` and ``1 -hold`` from ``scan_in``
       and to ``scan_out`` on ``clk`` (every level)
     - ``func``
     - the top's half period and its wire take more than a cycle, and no
       scan value is taken while ``scan_en`` is low (see Scan paths)
   * - ``set_multicycle_path 2 -setup`` and ``1 -hold`` from ``scan_en``
       (every level), ``set_max_delay 1886`` from ``scan_en`` to ``apb_clk``
       (top)
     - the flow only
     - the scan enable tree is built to the same two cycles as the scan
       ports, and its paths into the ``apb_clk`` flops would otherwise take
       the one-period bound of the crossings
   * - input delay 0, ``set_max_delay 943 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``apb_rst_n`` (top)
     - both
     - both resets are asserted asynchronously and enter each domain through
       ``sync_2ff``, so only the wire to each first stage is bounded. The
       input delay, on the pin's own clock, gives that bound a start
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
   * - ``rst_n``
     - reset
     - ``u_core_reset.u_sync``
   * - ``apb_rst_n``
     - reset
     - ``u_apb_reset.u_sync`` on ``apb_clk``, ``u_apb.u_apb_reset_sync`` on
       ``clk``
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

The raw reset pins reach nothing but their synchronizers in every mode, since
no test bypass goes around them. ``u_apb.u_apb_reset_sync`` tells the core
side that the APB domain is in reset, so that it ignores the APB registers
until their own reset has passed. Sign-off searches the crossings in ``func``
only, because ``shift`` only shifts the chains.
