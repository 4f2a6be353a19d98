Integration notes
=================

``l1_cache`` is delivered to the shader core as one hardened block. Its
four bank partitions (``u_bank0`` to ``u_bank3``) and its response
partition (``u_resp``) are placed and routed inside it, so the shader core
sees a single macro with a rectangular outline that routes on M1 to M7. The
outline is 295.164 x 343.170 um. It was fixed at RTL freeze from the
scan-mapped cell areas, as derived in :doc:`the design plan <plan>`, section
RTL freeze. Two revisions are delivered. The base revision has its L2 pins
on the north edge, and the ECO revision moves them to the east edge for the
next shader-core floorplan. Everything else at the boundary is the same in
both.

Hand-off views
--------------

No hand-off target exists yet. A target that builds both revisions from a
clean checkout and gathers their views in one place is still to be written,
and the ECO revision is not built yet. Until then each level's views are
build output, written by the targets below and not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - result
   * - ``make gds-LEVEL``
     - the level from synthesis to the routed, filled database, with
       ``LEVEL.odb``, ``LEVEL.def``, the netlist ``LEVEL.v``, the
       parasitics ``LEVEL.spef`` and the merged ``LEVEL.gds`` in
       ``build/LEVEL/final/``
   * - ``make views-LEVEL``
     - the abstract ``LEVEL.lef`` and the timing models
       ``LEVEL_slow.lib``, ``LEVEL_fast.lib`` and ``LEVEL_typical.lib``
       in ``build/LEVEL/views/``
   * - ``make signoff``
     - GDS and views of both partitions and GDS of the top from a clean
       build, then sign-off of every level and the project's own checks
   * - ``make sim``
     - every testbench run in the four-state simulator
   * - ``make model``, ``make model-variants``
     - the two protocol models, and each rule switched off with its
       expected counterexample

LEVEL is ``l1_bank``, ``l1_resp`` or ``l1_cache``. One ``l1_bank`` netlist
serves all four copies. ASAP7 has one set of extraction rules, so one SPEF
file serves every corner. The constraints are ``constraints/LEVEL.sdc``, one
file for both modes. The SRAM macros have no GDS in the kit and stay black
boxes in the merged layout. The top does not route yet (see
:doc:`the design plan <plan>`, section Open findings), so no views of
``l1_cache`` have been written.

Each timing model is written with its corner loaded alone, from
constraints without a driving cell at the inputs, so that the shader core's
drivers and loads apply. The SRAM macros have typical Liberty only, so the
arcs through them are estimates at every corner. The partition budgets that
the top was built against are given with :doc:`the budgets <budgets>`.

Port budgets
------------

The input and output delays that the block meets at each port, in both
revisions, together with the drivers and loads assumed, are given in
:doc:`the budgets <budgets>`. The shader core must keep its paths to and
from the ports within the remainder of each cycle. What is seen at the ports
and APB registers is specified in
:doc:`the interface specification <interface>`.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - pins
   * - west
     - requests and responses of the four lanes, ``clk`` and ``rst_n``
       about 40 um below the middle of the edge. Response pins sit around
       ``u_resp``, each facing the partition pin that drives it, and the
       request pins spread over about 150 um around them, ordered bit by
       bit with the four lanes interleaved.
   * - north, east end
     - ``l2req`` and ``l2fill`` (base revision)
   * - east, north end
     - ``l2req`` and ``l2fill`` (ECO revision)
   * - south
     - shootdown, APB, ``apb_clk``, ``apb_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - pin
     - functional
     - scan shift
     - notes
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - core clock, must run during ``rst_n``
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk`` in both modes, must run during
       ``apb_rst_n``
   * - ``rst_n``
     - at least 8 ``clk`` cycles low
     -
     - core reset, active low
   * - ``apb_rst_n``
     - at least 4 ``apb_clk`` cycles low
     -
     - APB reset, active low

Both resets may be asserted and released asynchronously. Each is
synchronized inside the block by two flops and one register, and all
registers of the block are reset synchronously. The minimum lengths cover
that delay and the settling of the synchronizers between the two domains.
After ``rst_n`` is released, each bank writes all its tags invalid before
the core ports open. The cycle-level behaviour of each reset at the ports is
given in :doc:`the interface specification <interface>`, section Resets.

At power-up both clocks must be running and both resets asserted, each for
at least its minimum length, and neither reset may be released before the
other has been asserted. The outputs of a domain are known only once that
domain has been reset since power-up. The order in which the two resets are
released is free. While ``apb_rst_n`` is low the core ignores the APB side
and runs with enable at 1. The L2 stop and the shootdown initiator of this
cache are reset with ``rst_n`` (see Core reset).

The reset pins feed only their synchronizers, whose flops are in the scan
chains, so a scan test controls reset through the chains. With ``test_mode``
high only the distribution register behind each synchronizer is bypassed.

Core reset
~~~~~~~~~~

A core reset discards all requests in flight inside the cache. Loads
accepted before it are not answered, and stores whose write-through had not
been taken at ``l2req`` are lost. Line requests already sent to L2 keep
their tags, and the first misses after the reset reuse those tags. The
shader core must therefore reset these parts with ``rst_n``:

* The L2 stop's queues for this cache. While ``rst_n`` is low the L2 stop
  holds ``l2fill_valid`` and ``l2req_ready`` low and drops all fill beats
  still owed to this cache, so that no beat of a request taken before the
  reset arrives after it. Write-throughs that L2 has already taken stay
  applied.
* The shootdown initiator of this cache. While ``rst_n`` is low it holds
  ``sd_valid`` low and stops waiting for an ``sd_ack`` that is owed. The
  cache holds no line after a core reset, so the initiator can count such a
  shootdown as complete.
* The lanes' record of their outstanding loads, which will get no
  response.

An APB reset alone does not disturb the core, and a core reset alone does
not disturb the APB registers.

ECO revision
------------

The next shader-core floorplan moves the L2 stop to the east side and the
operand collectors farther from the block. The ECO revision is made on the
routed base database with the clock tree frozen, and differs from the base
revision in these points only:

* The ``l2req`` and ``l2fill`` pins sit at the north end of the east edge,
  with the same 420 ps budgets in both directions.
* Request inputs meet 470 ps and ``reqK_ready`` 515 ps, against 380 and
  420 ps in the base revision.
* Response outputs meet 515 ps and ``respK_ready`` 470 ps, against 420 and
  380 ps in the base revision.

The outline, the other pins, the partitions' outlines and pins, the power
pins and the scan chains are those of the base revision. The ECO revision
is proved equivalent to the frozen RTL and signed off again, so its
function at the ports is unchanged.

Power
-----

The block's supply pins are its M7 straps, ``VDD`` and ``VSS``, which run
vertically over the whole outline. The shader core's grid connects to them
from M8 and above, which the block leaves free. The block's static IR
drop is at most 2% of the supply from its M7 pins to any cell or macro pin,
shared as 1% in the top and 1% in the partitions, so the shader core's
grid must budget its drop down to the M7 pins on top of that. The 32 SRAM
macros are budgeted at 49.6 mW together (2.5 mW for each data macro and
0.6 mW for each tag macro), and the block's total power at the sustained
workload is recorded in the run records.

Scan
----

The block has 12 scan chains, each within one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
   * - [7:0]
     - two in each bank partition, ``u_bank0`` first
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

In scan shift both ``scan_en`` and ``test_mode`` are held high, and ``clk``
and ``apb_clk`` run as 10 ns shift clocks, asynchronous to each other.
``scan_en`` also opens
all clock gates, so gated flops shift. The ASAP7 scan flop (SDFHx1) has
only an inverted output, so each chain inverts at each stage, and the
chain lengths and the polarity of each chain are recorded with the
stitched netlist.

In functional operation ``scan_en`` and ``test_mode`` must be held low, and
``scan_out`` is undefined and must not be used. The block's functional
timing depends on this rule. It is signed off with both pins at 0, and its
scan ports are timed over two cycles in that mode, which holds only because
nothing entering at ``scan_in`` is captured while ``scan_en`` is low (see
:doc:`the budgets <budgets>`, section Scan paths).
