First placement of every level
==============================

Runs p5 to p7 take the RTL and constraints as they stood to placement at all
three levels: synthesis at the slow corner, the floorplan with the scan swap,
global placement with the chains stitched, setup repair and detailed
placement. The partitions were placed first, and the top used their abstracts
(LEF and slow Liberty of the placed partitions, written from the constraints
without input drivers). Clocks are ideal, with 28 ps of setup uncertainty and
5% derates (10% on the SRAMs). Figures that rest on the SRAM or partition
models are estimates.

Results
-------

========  ===========  ========  =======  ===========  ==============  ===========  ========  ========  =========
Level     outline um   cells     flops    cells        cell area um2   utilization  WNS ps    logic     TNS ps
                       (synth)            (placed)     (placed)                               WNS ps
========  ===========  ========  =======  ===========  ==============  ===========  ========  ========  =========
l1_bank   130.5x130.4  17,033    5,515    19,733       3,549           58%          -101.9    -101.9    -142,143
l1_resp   271.0x34.3   21,826    8,661    26,037       4,954           58%          -128.6    -42.7     -405,951
l1_cache  290.4x334.3  17,065    7,420    26,272       4,387           24%          -345.0    -125.1    -277,920
========  ===========  ========  =======  ===========  ==============  ===========  ========  ========  =========

Placed cells leave out taps and end caps. Utilization of the partitions
counts the SRAMs, that of the top counts its channels only (18,350 um2 of
core outside the partitions). Logic WNS leaves out every path that starts at
a scan input or ends at a scan enable or scan input pin. SLVT cells are 7.5%,
3.3% and 8.9% of the levels. The top channels measure 9.6 to 9.95 um, and
all 12 chains are stitched (2,758 and 2,757 flops in a bank, 4,331 and
4,330 in ``u_resp``, 7,237 on ``clk`` and 183 on ``apb_clk`` at the top).

Only ``u_resp`` meets the target of -47 ps. The misses fall into two kinds.

Scan paths in mode func
-----------------------

In every level the worst path starts at ``scan_en`` or a scan input, which
mode ``func`` leaves free with a budget of 680 ps in the partitions and half
the period at the top. At the top the scan input of ``u_resp`` then misses by
167 ps, because the top port budget and the partition's own budget add up
to more than the period:

::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_resp/scan_in[0] (l1_resp)
                                 -167.4   slack (VIOLATED)

These paths have no function in mode ``func``. Holding ``scan_en`` at 0 by
case analysis there (mode ``shift`` already holds it at 1) would remove
them, and with them most of the TNS of every level.

Two endpoints at the top are unconstrained: the first stages of the reset
synchronizers (``u_core_reset.u_sync.meta`` and ``u_apb_reset.u_sync.meta``).
The resets have no input delay in mode ``func``, so their ``set_max_delay``
leaves the synchronizer inputs without a clock. The CI check fails on these
at the top, which CI does not run.

Logic paths for the RTL
-----------------------

``l1_bank``, -101.9 ps: from ``u_shootdown.range_start[1]`` to
``u_olt.mark_hit_q[31]``. Two buffers, then a chain of 20 complex gates
(AO332 and OA332) that is the 35-bit compare ``page >= mark_start`` of the
table entry, 789 ps of logic. The start register fans out to all 32 entries.
Synthesis built the compare as a ripple chain because its estimate showed
time to spare. The next path, -52.3 ps to ``dec_survivors[13]``, is the same
range compare on the tag side. Marking is not latency critical, so the
compare can be split over two cycles (high and low halves registered), or
the range registers copied closer to the entries.

``l1_cache``, -125.1 ps: from ``g_bank[1].u_allocator.store_open`` to
``u_store_register.store_data[56]``. The store grant of the four bank
allocators takes 20 gates (540 ps), and its lane select then fans out to all
288 store data and mask bits through four buffer levels (200 ps) before the
4:1 lane mux. The five worst ends all lie on this path. Registering the lane
select, or deciding the store grant from registered state alone, would
remove the fan-out from the path.

``l1_cache``, -60 ps: from ``sd_valid`` to ``u_sd.sd_ready``, 7 gates and
150 um from the south pins with 380 ps outside.

``l1_resp``, -42.7 ps: from ``resp3_ready`` to
``g_bank[2].u_skid.write_slot[0]``, within the target (see
``resp_regions.rst``).

Not run or not checked
----------------------

No clock tree was built, so hold (-5 to -6 ps at every level) is not judged.
Routing, DRC and IR drop were not run. The top was timed on the partitions'
Liberty views, not flat.
