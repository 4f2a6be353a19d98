Integration notes
=================

``l1_cache`` is delivered to the shader core as one hardened block. Its
four bank partitions (``u_bank0`` to ``u_bank3``) and its response
partition (``u_resp``) are placed and routed inside it, so the shader core
sees a single macro with a rectangular outline that routes on M1 to M7. The
outline is about 286 x 319 um at the planning estimate and is fixed at RTL
freeze from the synthesized cell areas, as derived in
:doc:`the design plan <plan>`. Two revisions are delivered. The base
revision has its L2 pins on the north edge, and the ECO revision moves them
to the east edge for the next shader-core floorplan. Everything else at the
boundary is the same in both.

Hand-off views
--------------

``make handoff`` builds both revisions from a clean checkout and writes
their views under ``build/handoff/base/`` and ``build/handoff/eco/``. The
views are build output and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - file
     - contents
   * - GDS
     - ``l1_cache.gds``
     - full layout, with the partitions, SRAM macros and standard cells
       merged in
   * - LEF
     - ``l1_cache.lef``
     - abstract with the signal pins, the ``VDD`` and ``VSS`` pins on M7
       and obstructions on M1 to M7
   * - Liberty
     - ``l1_cache_slow.lib``, ``l1_cache_fast.lib``
     - timing model at the slow corner (SS, 0.63 V, 100 C) and the fast
       corner (FF, 0.77 V, 0 C)
   * - netlist
     - ``l1_cache.v``, ``l1_bank.v``, ``l1_resp.v``
     - routed netlists of the top and the partitions, scan chains stitched.
       One ``l1_bank`` netlist serves all four copies.
   * - SPEF
     - ``l1_cache_slow.spef``, ``l1_cache_fast.spef``, and the same pair
       for ``l1_bank`` and ``l1_resp``
     - extracted parasitics of each level, for flat timing with the
       netlists
   * - SDC
     - ``l1_cache_func.sdc``, ``l1_cache_shift.sdc``
     - the block's constraints in the functional and scan shift modes

Each timing model is written with its corner loaded alone, from
constraints without a driving cell at the inputs, so that the shader core's
drivers and loads apply. The SRAM macros have typical Liberty only, so the
arcs through them are estimates at both corners. The partition budgets that
the top was built against are delivered with :doc:`the budgets <budgets>`.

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
     - requests and responses of the four lanes, ``clk`` and ``rst_n`` in
       the middle of the edge. Response pins sit around the middle, and the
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

The reset pins feed only their synchronizers, whose flops are in the scan
chains, so a scan test controls reset through the chains. With ``test_mode``
high the distribution register behind each synchronizer is bypassed.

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
stitched netlist. In functional operation ``scan_en`` and ``test_mode``
must be held low, and ``scan_out`` is undefined.
