Sign-off run f1: make signoff from a clean checkout of 74665a8
===============================================================

Run f1 is one ``make signoff`` from a clean checkout of commit 74665a8, in
63 minutes with no step done by hand: the partitions to GDS and views, the
top on their routed views, ``signoff run`` on each level, then the
project's checks on the final layouts. Its excerpts are in
``runs/signoff/*_f1.txt``. Run f0 was a build of the same code a few
minutes earlier, apart from ``resp_skid``'s assertions, which synthesis
leaves out: its top's final DEF is byte for byte the one of f1.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 16 34

   * - level
     - verdict
     - setup / hold (ps)
     - cells, utilization
     - open
   * - ``l1_bank``
     - SIGNOFF PASS, 28 passed
     - +17.9 / +8.3
     - 24,326, 59.6%
     - none; IR drop 0.93%
   * - ``l1_resp``
     - SIGNOFF PASS, 27 passed
     - +12.4 / +9.3
     - 34,915, 62.0%
     - none; IR drop 0.40%
   * - ``l1_cache``
     - SIGNOFF FAIL, 25 passed
     - -35.1 / -3.7
     - 37,366, 86.8%
     - clocks (port skew), electrical, slack, record; IR drop 0.45%

For the first time the top routes clean and passes routing, DRC, LVS, IR
(0.45% against its 1% share, with the grid of runs/top_ir.rst), power,
gatesim, mutants, coverage, parasitics, levels and goals. Its global route
ended 2,979 tracks over and the router with 0 violations.

What fails at the top
---------------------

.. code-block:: text

   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.15553 ns (at most 0.04715),
              u_l2_request.l2req_write$_DFFE_PP_/CLK at 0.6443, mean 0.4888
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 10 pins over; worst rebuffer366/A 0.4365 ns
         fail port_buffers: 6 ports meet logic with no buffer or pad between:
              req0_valid, req1_valid, req2_valid, req3_valid, scan_out[8] and 1 more
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.035122 ns, u_lane2.head_entry[21]$_DFF_P_/QN
              to u_bank1/req_tag[9]; 3 of 17891 endpoints miss
         fail hold/func/FF: -0.003711 ns, req1_data[222] to u_lane1.newer_data[222]

The L2 output register's clock gate is hung on an earlier tree net at the
clock stage, so that its registers come within 30 ps of the mean, but on
the routed tree it is 155.5 ps late at the slow corner. The same register
met port skew in run w4, whose tree differed only by the partitions'
builds. This register also drives the project's clock-tree check to
151.2 ps. The request path to ``u_bank1``'s request pins crosses the hub
and the channel between the bank rows, and is 35 ps short. Repair took the
port buffers off the four request valid inputs (whose fanout it rebuilt)
and off ``scan_out[8]``.

The project's checks
--------------------

.. code-block:: text

   PASS reset_x: 12 control outputs known in all 400 clk cycles after rst_n
   PASS scan_shift: 12 chains, 42826 flops, pattern and complement shifted
   PASS slvt_share: worst 17.2% (l1_cache), limit 25%
   FAIL flat_timing: worst setup slack -34.0 ps (func slow), worst hold slack -11.7 ps (func fast)
   FAIL clock_tree: func fast: clk skew 151.2 ps over 47.2 ps
   PASS outlines: utilization of every partition and channels of the top within their limits

Not run in f1
-------------

The I/O ECO revision was added to ``make signoff`` after f1 had started
(commit fbd591a), and was built and signed off on f0's base database, which
is f1's (run i3, runs/io_eco.rst). The hand-off target was not run in f1.
