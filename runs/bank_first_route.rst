First routed bank
=================

Runs b1, b2 and b4 take ``l1_bank`` from the placed database of run p6 to
GDS: clock tree and repair at both corners, global routing and repair,
detailed routing on M2 to M6, fill, extraction, the GDS merge and the views
for the top. Figures are the flow's own (slow corner for setup with
``scan_en`` at 0, fast corner for hold with it free) unless marked as
sign-off's. Paths through the SRAMs rest on their typical-only Liberty and
are estimates. The clock tree settings come from ``bank_clock_tree.rst``.

Run b4 by stage
---------------

=================  ======  ======  ==========  ===========  ==========  ===========
Stage              cells   util.   setup WNS   setup TNS    hold slow   hold fast
=================  ======  ======  ==========  ===========  ==========  ===========
clock tree         21,735  59.0%   -89.8 ps    -684 ps      19.8 ps     9.7 ps
global route       22,929  59.4%   -92.1 ps    -831 ps      25.0 ps     5.8 ps
final, extracted   22,929  59.4%   -75.1 ps    -566 ps      21.9 ps     3.9 ps
=================  ======  ======  ==========  ===========  ==========  ===========

Cells leave out fill and taps, and utilization counts the SRAMs and taps.
Setup at the fast corner is 32.0 to 49.9 ps at every stage. The global
route first read hold at -5.8 ps on its own wires, and its repair added
1,194 hold cells to reach the 10 ps margin again. The router left one
gcell edge one track over its derated capacity and none short of tracks,
and detailed routing took 8 passes.

=================================  ========================
Figure (b4, final)                 value
=================================  ========================
cell area, no fill or taps         3,802 um2
SLVT cells, before fill            15.8%
signal wire, M2 to M6              210,068 um
tree buffers, depth, leaf buffers  496, 7 to 8, 405
insertion delay (slow)             179 to 236 ps
skew, derates in (slow)            56.9 ps
skew, derates in (fast)            36.8 ps
router check after fill            439 markers (see below)
antenna violations                 0 (the kit has no rules)
=================================  ========================

Insertion delay and skew cover the register and SRAM clock pins. The
project's own clock check, run on the final netlist and parasitics of b4,
passed with these figures (late arrivals, no derates):

======  ======  =====  =========  ==========  =========  ========  ===============
Mode    corner  sinks  buffers    min ps      mean ps    max ps    skew ps (limit)
======  ======  =====  =========  ==========  =========  ========  ===============
func    slow    5,523  512        207.1       223.0      236.2     29.1 (47.2)
func    fast    5,523  512        127.5       135.3      147.3     19.8 (47.2)
======  ======  =====  =========  ==========  =========  ========  ===============

The slowest clock edge is 59.7 ps at the slow corner, at a leaf buffer
input, and 41.2 ps at the fast corner, at the input of the cell that drives
the clock pin of ``g_data[3]``. The constraints set no clock slew limit.

Sign-off timing
---------------

Run b1 was the first to reach sign-off's timing checks. Three failed:

::

    fail SS: 16 of 24321 loaded nets have no or partial parasitics
      (unrouted or open?): memory_clock0, memory_clock1, ...
    fail port_buffers: 5 ports meet logic with no buffer or pad between:
      enable, l2_credit, ret_credit, rst_n, sd_valid
    fail setup/func/SS: -0.14751 ns (at least 0), scan_en to
      u_fb_gate.u_icg/SE; 5601 of 17476 endpoints miss

The cells and nets that join the SRAMs to the tree had the same names.
With the nets renamed (they now end in ``_net``) the check passed in b2. Five inputs drove gates with no buffer between, which placement
had left so. The tree stage now buffers every input that lacks one (419
buffers, kept by later repairs). The setup misses were the scan enable
paths of mode func, which the constraints then timed with a 680 ps budget.
They now hold ``scan_en`` at 0 in mode func at sign-off.

Run b2 passed parasitics and electrical. Run b4, the flow as it now stands,
went through a whole sign-off run (``build/signoff/l1_bank-full``).

==========================  ==================  ==================  ==================
Sign-off figure             b1                  b2                  b4
==========================  ==================  ==================  ==================
setup, func, SS             -147.5 ps (5,601)   -66.8 ps (43)       -71.0 ps (8)
setup, func, TT             -35.1 ps            +7.6 ps             +4.7 ps
hold, worst (FF)            +5.3 ps             +9.5 ps             +3.7 ps
clock latency (SS)          207 ps              206 ps              207 ps
clock skew                  21.7 ps             21.4 ps             22.1 ps
port skew                   11.9 ps             10.9 ps             11.6 ps
clock slew                  25.8 ps             25.7 ps             25.8 ps
==========================  ==================  ==================  ==================

The counts in brackets are the endpoints that miss. What is left in b4 is
one path shape, ``req_valid`` into the clock gates of the eight input queue
slots, in sign-off's report (ns):

::

    Startpoint: req_valid (input port clocked by clk)
    Endpoint: u_input_queue.g_slot[2].u_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
                    0.0008    0.2230 ^ u_olt.g_entry[23].stored[13]$_DFF_P_/CLK
                              0.7200    0.9430 ^ input external delay
                    0.0246    0.0027    1.0263 ^ u_input_queue.g_slot[2].u_gate.u_icg/ENA
                    0.0262    0.0031    1.0489 ^ u_input_queue.g_slot[2].u_gate.u_icg/CLK
                             -0.0655    0.9553   library setup time
                                       -0.0710   slack (VIOLATED)

The budget counts 720 ps from the register nearest the mean clock arrival
(223 ps), while the gates are clocked at 106 ps and need 66 ps of setup and
28 ps of uncertainty, so 210 ps are gone before any logic, and the three
cells from the port take 83 ps. A register after the port, or a shorter
request budget, would remove it. No tree setting can, since each gate must
be clocked ahead of its registers.

The whole run ended ``SIGNOFF FAIL`` with 24 checks passed (routing, drc,
lvs, placement, grid, ir at 0.94%, power at 41.4 mW, clocks, electrical,
parasitics, equiv and the rest) and four failed: slack as above, rtl (569
registers and 8 SRAM inputs differ from the RTL, which changed in
``bank_olt.sv`` after run p6 was synthesized), mutants (25 of 30 caught,
83.3% against 85%) and record (``runs/signoff.csv`` has no row for
``l1_bank`` yet). The last three do not depend on the layout.

Macro spacing
-------------

The router's check reports 439 M4 spacing markers between the supply pins
of ``g_data[2]`` and ``g_data[1]``, which the floorplan abuts with a
0.020 um gap. The router does not count markers between fixed cells, and
sign-off's routing and drc checks passed, but its drc ran on 40 of the
die's 196 windows, which need not include the gap. In a trial on
the routed database, moving ``g_data[1]`` east by 0.072 um cleared all 439
markers, so the floorplan needs at least that gap, or two sites
(0.108 um) to stay on the site grid.

Not run or not checked
----------------------

``l1_resp`` stopped at global routing (``resp_global_route.rst``). The
views of ``l1_bank`` were written but not yet read by the top. The SRAM
macros have no GDS and are black boxes in the merged layout.
