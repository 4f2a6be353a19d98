l1_cache integration
====================

``l1_cache`` is delivered to the shader core as one hardened block. Its four
bank partitions (``u_bank0`` to ``u_bank3``) and its response partition
(``u_resp``) are placed and routed inside it, so the shader core sees a
single rectangular macro of 295.164 x 343.170 um that routes on M1 to M7 and
leaves M8 and above free. The outline was fixed at RTL freeze (see
:doc:`the design plan <plan>`, section RTL freeze).

Two revisions are delivered. The base revision has its L2 pins on the north
edge. The I/O ECO revision moves them to the east edge and meets wider port
budgets for the next shader-core floorplan. It is made on the routed base
top with the clock tree frozen, and its partitions are those of the base
revision. Everything not listed under Port budgets and Pins is the same in
both.

The figures below come from run f0, a build of the second floorplan
whose partitions are byte for byte those of run f10, unless a row
names another run; the last full run, f12, repeats f10's sign-off figures
at every level of the base revision. The top of run f10 (byte for byte run f9's) differs in its RTL, whose allocators
keep the turn of a store that waits for its store credit, and in its ECO
stage, which hangs late leaves and the L2 output register's clock gate on
earlier tree nets and adds port buffers and return repeaters, and in its
touch-up, which repairs hold at the request data, mask, address, context
and id inputs and the fill data inputs and setup at the response outputs
against the mean clock arrival over the whole hierarchy, and then takes
out 2,114 hold cells that the global route's estimate of the clock wires
asked for. The base revision's hand-off is written from run f10's layouts,
the ECO revision's from run i23's (f10's base); the last run's ECO
revision, i25, is another layout of the same stage, whose router stops by
the time left, and its hand-off was not written. The sign-off result of
every level in f10 is given in the README: the base revision gives SIGNOFF
PASS at every level, and the I/O ECO revision's top does not, so its views
are not fit for tape-out.

Pins
----

Positions are measured on the routed layout of the base revision from run
f0, along the edge from its south or west end.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 14 28

   * - edge
     - pins
     - count
     - layers
     - span
   * - west
     - ``respK_*`` (K = 0 to 3), beside ``u_resp``. Each pin faces, at the
       same height and on the same layer, the ``u_resp`` pin that it
       reaches through the top's fenced buffers, and the pins of the west
       ends of ``u_resp``'s north and south edges are stacked just above
       and below it.
     - 1,056
     - M2, M4, M6
     - 6.8 to 53.8 um
   * - west
     - ``reqK_valid``, ``reqK_ready``, ``reqK_store``, ``reqK_id``,
       ``reqK_ctx``, ``reqK_va``, interleaved bit by bit over the lanes
     - 256
     - M4 (lanes 0 and 2), M6 (lanes 1 and 3)
     - 53.9 to 160.4 um
   * - west
     - ``reqK_mask`` and ``reqK_data``, interleaved the same way, with no
       pin from 189.6 to 201.4 um except ``clk`` and ``rst_n``
     - 1,152
     - M4, M6
     - 161.7 to 341.1 um
   * - west
     - ``clk``, ``rst_n``, at the channel between the bank rows
     - 2
     - M4
     - 195.1 and 195.9 um
   * - north (base)
     - ``l2req_*``
     - 349
     - M5, M7
     - 229.2 to 271.1 um
   * - north (base)
     - ``l2fill_*``
     - 268
     - M5, M7
     - 273.2 to 294.1 um
   * - east (ECO)
     - ``l2req_*`` and ``l2fill_*`` at the north end
     - 617
     -
     - as the abstract of the ECO revision gives them
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 26
     - M5
     - 20.7 to 58.6 um
   * - south
     - APB with ``apb_clk`` and ``apb_rst_n``
     - 83
     - M5
     - 60.2 to 184.4 um
   * - south
     - shootdown
     - 81
     - M5
     - 185.7 to 274.6 um

That is 3,273 signal pins. The supply pins are described under Power.

Port budgets
------------

Each budget is an input or output delay that the shader core keeps outside
the block. It is counted from the mean clock arrival at the registers of the
top, not from the edge at the ``clk`` pin (see Clock). The hold side of
every budget is 0 ps. Each input is assumed driven by a
``BUFx4_ASAP7_75t_R`` and each output loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - ports
     - direction
     - base
     - ECO
     - clock
   * - ``reqK_valid``, ``reqK_store``, ``reqK_va``, ``reqK_ctx``,
       ``reqK_data``, ``reqK_mask``, ``reqK_id``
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
   * - ``l2fill_*``, ``l2req_ready``
     - in
     - 420 ps
     - 420 ps
     - ``clk``
   * - ``l2req_*``, ``l2fill_ready``
     - out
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
   * - APB
     - both
     - 5,000 ps
     - 5,000 ps
     - ``apb_clk``, half its period
   * - ``scan_en``, ``test_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - both
     - 471.5 ps over two cycles
     - 471.5 ps over two cycles
     - ``clk``, half its period
   * - ``scan_in[11]``, ``scan_out[11]``
     - both
     - 5,000 ps
     - 5,000 ps
     - ``apb_clk``, half its period

In mode ``shift`` every port takes half of the 10 ns shift period. The
resets have no budget, because they are asynchronous. The derivation of
the budgets and the reason for the two cycles on the scan ports are given in
:doc:`the budgets <budgets>`.

Partition budgets
-----------------

The top gives each partition these budgets, counted from the mean clock
arrival like those of the block. Both partitions are signed off against them,
and the top times the partitions by their routed views.

.. list-table:: ``l1_bank`` (every copy)
   :header-rows: 1
   :widths: 46 12 21 21

   * - ports
     - direction
     - ``func``
     - ``shift``
   * - ``req_*``
     - in
     - 705 ps
     - 5,000 ps
   * - ``req_credit``, ``fill_credit``, ``l2_*``, ``sd_done``,
       ``init_done``, ``olt_count``, ``ev_hit``, ``ev_miss``
     - out
     - 665 ps
     - 5,000 ps
   * - ``ret_*``
     - out
     - 585 ps
     - 5,000 ps
   * - ``ret_credit``
     - in
     - 270 ps
     - 5,000 ps
   * - ``fill_valid``, ``fill_pass``, ``fill_index``, ``fill_sector``,
       ``fill_data``
     - in
     - 450 ps
     - 5,000 ps
   * - ``pass_*``
     - out
     - 503 ps
     - 5,000 ps
   * - ``l2_credit``, ``sd_*``, ``enable``, ``rst_n``
     - in
     - 400 ps
     - 5,000 ps
   * - ``scan_in``, ``scan_out``
     - both
     - 1,021.5 ps over two cycles
     - 5,550 ps
   * - ``scan_en``, ``test_mode``
     - in
     - 1,221.5 ps over two cycles
     - 5,750 ps

.. list-table:: ``l1_resp``
   :header-rows: 1
   :widths: 46 12 21 21

   * - ports
     - direction
     - ``func``
     - ``shift``
   * - ``retK_*``
     - in
     - 390 ps
     - 5,000 ps
   * - ``retK_credit``
     - out
     - 665 ps
     - 5,000 ps
   * - ``respK_valid``, ``respK_data``, ``respK_id``
     - out
     - 575 ps
     - 5,000 ps
   * - ``respK_ready``
     - in
     - 530 ps
     - 5,000 ps
   * - ``rst_n``
     - in
     - 400 ps
     - 5,000 ps
   * - ``scan_in``, ``scan_out``
     - both
     - 1,021.5 ps over two cycles
     - 5,550 ps
   * - ``scan_en``, ``test_mode``
     - in
     - 1,221.5 ps over two cycles
     - 5,750 ps

The response ports of ``u_resp`` are budgeted from the ECO column, so both
revisions use the same partition.

Each partition input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and each
output loaded with 10 fF, except the outputs that drive a long M7 wire with
no repeater. The returns of the upper banks run about 150 um down over the
bank below, so every bank loads its ``ret_*`` outputs with 23 fF. ``u_resp``
loads ``ret0_credit`` and ``ret1_credit``, which run back up to the upper
banks, with 23 fF and its ``scan_out`` with 30 fF. Each of these outputs
must leave its pin with an edge of at most 100 ps.

Clock
-----

``clk`` runs at 943 ps in mode ``func`` and 10 ns in mode ``shift``.
``apb_clk`` runs at 10 ns in both and is asynchronous to ``clk``. Both enter
through the pins given above and are buffered inside the block. Every
budget counts from the mean clock arrival at the registers of the top, so
the shader core must clock the registers at the far end of each port path
at that latency, as the top does with its partitions. Taken over the
partitions' registers too, the mean comes 20 ps (fast corner) and 22 ps
(slow corner) earlier, since the partitions clock before the top's own
registers. The top meets hold at the request and fill data inputs and
setup at the response outputs against that earlier mean as well, so the
budgets hold with either reference (flat timing in the README). By the clock stage of
run f0 an input of budget 380 ps must then be valid about 868 ps after the
edge at the ``clk`` pin at the slow corner. A parent timed with the Liberty
views of the block gets this latency from their clock-tree arcs.

Each partition takes ``clk`` at one pin, in the middle of its west edge for
a bank and in the middle of its north edge for ``u_resp``. The top feeds the
pin through two strong buffers from the tree net that brings it nearest the
mean register arrival of the top less the partition's insertion delay. That
delay is the longest clock-tree arc of the partition's timing view.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure (run f0)
     - slow
     - typical
     - fast
     - source
   * - ``l1_bank`` insertion delay, shortest and longest, sharpest input
       edge
     - 209.0, 258.8 ps
     - 147.3, 184.9 ps
     - 112.9, 144.5 ps
     - timing views
   * - ``l1_resp`` insertion delay, the same
     - 237.5, 292.7 ps
     - 168.1, 205.0 ps
     - 129.3, 156.4 ps
     - timing views
   * - ``clk``, mean arrival at the registers of ``l1_bank`` and of
       ``l1_resp``
     - 260.3, 284.5 ps
     - 181.1, 199.3 ps
     - 137.5, 151.6 ps
     - partition sign-off
   * - ``clk``, port registers of ``l1_bank`` and of ``l1_resp`` furthest
       from their mean (limit 47.2 ps)
     - 22.1, 22.8 ps
     - 13.0, 14.5 ps
     - 9.3, 10.3 ps
     - partition sign-off
   * - ``clk``, mean register arrival of the top, which the feeds aim at
     - 458.4 ps
     -
     -
     - clock stage
   * - feed target at the clock pin of a bank and of ``u_resp``
     - 199.7, 165.7 ps
     -
     -
     - clock stage
   * - feed arrival at the clock pins of ``u_bank0`` to ``u_bank3``
     - 198.4, 195.1, 201.3, 199.0 ps
     -
     -
     - clock stage
   * - feed arrival at the clock pin of ``u_resp``
     - 197.7 ps
     -
     -
     - clock stage
   * - ``clk``, mean arrival over the registers of the top and of the
       partitions after the feeds
     - 487.5 ps
     -
     -
     - clock stage
   * - ``clk``, port registers furthest from that mean (limit 47.2 ps)
     - 34.2 ps
     -
     -
     - clock stage
   * - ``apb_clk`` at the registers of the top, earliest and latest
     - 186.5, 221.7 ps
     -
     - 97.5, 115.2 ps
     - ECO stage

The clock stage's figures are placement estimates at the slow corner, and
those of the ECO stage come from the layout flow's extraction with the
derates applied. The feed of ``u_resp`` comes 32.0 ps after its target,
because even from the root net of the tree, about 300 um from the ``clk``
pin, its clock pin is reached at 199.8 ps. The banks' feeds lie within
4.6 ps of theirs.

The clock figures of the routed top come from the final sign-off run and are
given in the README, with the skew over the whole hierarchy that the
project's clock-tree check measures. Run f0 wrote no timing views of the
top, so the block's own insertion delay at its ``clk`` pin is not given
here.

Resets
------

Both resets are active low, asserted asynchronously at the pin and released
through a two-flop synchronizer and a register in their own domain. Both
clocks must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - pin
     - clock
     - minimum length
     - after release
   * - ``rst_n``
     - ``clk``
     - 8 rising edges low
     - the reset sweep writes every line invalid, and all core ports are
       ready again by release edge 64
   * - ``apb_rst_n``
     - ``apb_clk``
     - 4 rising edges low
     - ``apb_pready`` is high again by release edge 6

At power-up both resets must be asserted, each for at least its minimum
length, and neither may be released before the other has been asserted.
The order of release is free. The L2 stop and the shootdown initiator of
this cache must be reset with ``rst_n``, because a core reset discards the
cache's line requests and shootdowns. The edges at which the ports close and
open, and what each reset leaves behind, are given in
:doc:`the interface specification <interface>`, section Resets.

Power
-----

The block's supply pins are its M7 straps, ``VDD`` and ``VSS``, which run
vertically over the whole outline (y = 1.071 to 342.099 um). They come in
pairs of a ``VSS`` and a ``VDD`` strap, each 0.544 um wide with 0.16 um
between them, every 10.8 um from x = 2.808 um, the west edge of the first
``VSS`` strap. Three pairs are moved off that pitch so that they are
centred on the partitions' middles, at x = 76.239, 147.681 and 218.895 um.
All 27 pairs run the full height. One more pair stands near the east edge
(x = 289.344 to 290.720 um) in two shorter pieces, from y = 6.849 to
50.721 um beside ``u_resp`` and from y = 55.449 to 336.921 um above it.

The static IR-drop limit is 2% of the supply from the M7 pins to any cell or
macro pin. It is shared as 1% in the top and 1% in the partitions, because
their drops add. The grid of the shader core must budget its drop down to the
M7 pins on top of these 2%. Sign-off analyses each level with every one of
its supply pins held at the ideal supply.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - share
     - ``VDD``
     - ``VSS``
   * - ``l1_bank`` (run f0)
     - 1%
     - 0.93%
     - 0.88%
   * - ``l1_resp`` (run f0)
     - 1%
     - 0.40%
     - 0.38%
   * - ``l1_cache``, from the M7 straps to the partitions' pins
     - 1%
     - final run
     - final run

Sign-off draws a partition's current at the middle of each of its M6 supply
pins, so most of the top's drop lies along those pins to the nearest M7
strap. The top therefore has a pair of M7 straps on each partition's middle
and 21 cuts in each M6 to M7 join. The top's figures come from the final
sign-off run and are given in the README.

Connection from the parent grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shader core's grid connects to the M7 pins from M8 and above, which the
block leaves free. Its M8 straps must cross and join every M7 pin of their
net, because the block's drop is signed off with each M7 pin held at the
supply along its whole length. The block drew 281 mA on each rail at its
sustained workload in run t7 (197 mW, on the first floorplan), about 10 mA
a pin. An analysis that draws that current at the middle of each pin, as
the block's own sign-off does with its partitions, needs an M8 pair across
y = 171.585 um, because 0.544 um of M7 has 0.74 ohm a micron. The 32 SRAM
macros are budgeted at 49.6 mW together (2.5 mW for each data macro and
0.6 mW for each tag macro).

Scan and test controls
----------------------

The block has 12 scan chains, each within one clock domain, built from
ASAP7 scan flops (``SDFHx1``), which have only an inverted output. A chain
that passes an odd number of inversions delivers the complement of what was
shifted in.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 20 26

   * - ``scan_in``, ``scan_out`` bit
     - level
     - clock
     - flops (run f0)
     - ``scan_out`` shows
   * - 0 and 1
     - ``u_bank0``
     - ``clk``
     - 3,199 each
     - the complement
   * - 2 and 3
     - ``u_bank1``
     - ``clk``
     - 3,199 each
     - the complement
   * - 4 and 5
     - ``u_bank2``
     - ``clk``
     - 3,199 each
     - the complement
   * - 6 and 7
     - ``u_bank3``
     - ``clk``
     - 3,199 each
     - the complement
   * - 8
     - ``u_resp``
     - ``clk``
     - 4,857
     - the complement
   * - 9
     - ``u_resp``
     - ``clk``
     - 4,856
     - the value
   * - 10
     - top
     - ``clk``
     - 7,338
     - the value
   * - 11
     - top
     - ``apb_clk``
     - 183
     - the complement

That is 42,826 scan flops. The chains are stitched after the first global
placement. Those of the banks run in location order. Those of ``u_resp``
and of the top take the flops of one clock net at a time, in location order
within each net, so that a scan link rarely joins two clock gates, whose
skew would need a hold cell on the link. The lengths follow the flop count
of each netlist. The project's scan check shifts a pattern and its
complement through every chain of the final netlists.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - control
     - ``func``
     - ``shift``
     - effect when high
   * - ``scan_en``
     - 0
     - 1
     - every scan flop loads from its chain, and every clock gate opens
   * - ``test_mode``
     - 0
     - 1
     - the reset distribution register behind each synchronizer is
       bypassed, so scan controls reset through the synchronizers' flops

In mode ``shift`` both clocks run as 10 ns shift clocks, asynchronous to
each other. In functional operation both controls must be held low, and
``scan_out`` is undefined and must not be read. The functional timing of the
block depends on this rule, since its scan ports are timed over two cycles
in mode ``func``.

Hand-off views
--------------

``make handoff`` builds both revisions and gathers their files in
``build/handoff/base`` and ``build/handoff/eco``, one folder a level.
``make handoff-base`` and ``make handoff-eco`` build one revision, on
layouts that are already built. The partitions are built first and the top
by a second make, so that the top stands on their routed views.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file (LEVEL is ``l1_bank``, ``l1_resp`` or ``l1_cache``)
     - contents
   * - ``LEVEL.gds``
     - the merged layout, with the kit's cell layouts and, at the top, the
       partitions' layouts
   * - ``LEVEL.lef``
     - the abstract, every layer in use blocked over the whole outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the timing views (library ``LEVEL_slow`` and so on)
   * - ``LEVEL.v``
     - the routed gate netlist
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the parasitics, the same file three times (see below)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, resolved and self-contained
   * - ``SHA256SUMS``
     - the checksum of every file of the revision

Each timing view is written from the routed database with its corner loaded
alone, since with several corners loaded every view takes the slow
clock-to-output, which hides hold at the top. The views are written from
the constraints without their input drivers, so that the shader core's
drivers and loads apply. The views of the top are written with the partitions'
routed views of the same corner loaded as macros. The timing views leave
out path exceptions given with ``-to`` or ``-through``, so the views of
every level time ``scan_out`` in one cycle where mode ``func`` allows two.
Like every layout step, they read mode ``func`` with ``scan_en`` free.

The constraints of each level source sign-off's helper
(``/opt/signoff/sdc.tcl``), which picks the reference register of every
port delay from the clock tree. The hand-off constraints are therefore
written by the timer after it has read the constraints of the level with its
routed database and parasitics at the slow corner, with ``SIGNOFF_MODE`` set
to the mode. Every value, case analysis and exception is then written out
resolved, the port delays carry their reference register with
``-reference_pin``, and the file sources nothing. The drivers and loads of
the block-level sign-off are kept. A second session reads the written file
alone and must find the same number of timed ends and the same slack
figures as the first, or the build stops. Sign-off picks the reference
register at each corner from its own extraction. At the slow corner of
run t7 its pick and that of the hand-off are 3.8 ps apart in arrival.

ASAP7 has one set of extraction rules, which holds a single corner. Each
level is therefore extracted once, and its three SPEF files are copies of
that one extraction. The SPEF of both tops, base and ECO revision, comes
from OpenROAD with the kit's via resistances, as sign-off extracts it; the
partitions' SPEF comes from the layout tool, which gives every via 0 ohm
(runs/top_touchup.rst). For the bank's slow view that changed the clock
insertion by 1.4 ps (258.8 against 257.4 ps); the top's tree, with its
longer M5 to M7 wires, read about 4% later with the vias counted. Sign-off of run f0 also reads the same wire
capacitance at every corner (37.9 pF in the bank and 106.9 pF in
``u_resp``).

The ECO revision is built from the products of the I/O ECO, which the hand-off
rules name and require: ``build/l1_cache/io_eco/l1_cache.odb``, ``.v``,
``.spef`` and ``.gds``, and the constraints ``constraints/l1_cache_eco.sdc``.
A missing one stops ``make handoff-eco`` at the first file that needs it. The
views of the ECO top are written to ``build/l1_cache/io_eco_views``. The
partitions' files in ``build/handoff/eco`` are those of the base revision.

After the files are gathered, the project's hand-off check confirms for each
level that every file is present, that the GDS is a stream, that the
abstract, the netlist, each Liberty library and each SPEF file name the
level, that the three SPEF files are equal, and that each constraints file
names the level and ``clk`` and reads no other file.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - constraints (slow corner, f10 layout)
     - mode
     - timed ends, setup and hold
     - worst setup slack
     - worst hold slack
   * - ``l1_bank_func.sdc``
     - ``func``
     - 14,251 and 14,251
     - 17.2 ps
     - 21.5 ps
   * - ``l1_resp_func.sdc``
     - ``func``
     - 20,516 and 20,516
     - 4.7 ps
     - 13.8 ps
   * - ``l1_cache_func.sdc``
     - ``func``
     - 19,569 and 19,424
     - 25.9 ps
     - 24.2 ps
   * - ``l1_cache_shift.sdc``
     - ``shift``
     - 19,569 and 19,424
     - 225.8 ps
     - 24.2 ps
   * - ``l1_cache_func.sdc``, ECO revision (run i23)
     - ``func``
     - 19,569 and 19,424
     - -27.9 ps
     - 7.8 ps

These figures come from the layouts of runs f10 and i23, with the SPEF that each
level's layout flow wrote and the routed views of the partitions, and the
written constraints reproduce them exactly. They differ from those of
sign-off, which extracts each layout itself and times hold at the fast
corner. The setup slack that sign-off gave at the slow corner in run f10 is
17.9 ps for the bank, 12.4 ps for ``u_resp`` and 25.1 ps for the top; the
partitions' SPEF leaves the vias at 0 ohm, and ``u_resp``'s hand-off
session reads 4.7 ps where its sign-off reads 12.4 ps. Both tops' SPEF
comes from OpenROAD's extraction with the kit's via values, as sign-off's
does.

SRAM views
----------

The kit's SRAM macros (``fakeram_256x128`` for data, ``fakeram_32x46`` for
tags) have an abstract and a typical Liberty view, and no layout. These
rest on them:

* The slow and fast views of ``l1_bank`` and of the top use the typical
  SRAM arcs at every corner. The constraints derate the SRAM cells by 10%
  early and late, against 5% for every other cell, so every figure on a path
  through an SRAM is an estimate.
* The SRAM power, 36.4 mW of the 42.2 mW of each bank in sign-off of run
  f0, is a typical figure.
* The 32 SRAMs are empty cells in every GDS, with their pins only in the
  abstract. The shader core must replace them with real memories, whose
  timing and layout must then be checked again.
