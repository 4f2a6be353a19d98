Hold ECO on the routed bank
===========================

Run e1 takes the final database of ``l1_bank`` from run b5 (routed, filled
and extracted) through the ECO stage (``make eco-l1_bank``), which repairs it
on its extracted parasitics, read for each corner, and routes again only
what changed. Setup figures are from the slow corner with ``scan_en`` at 0, and
hold figures are from each corner with it free. Paths through the SRAMs rest
on their typical-only Liberty and are estimates. The run used a copy of the
final stage in a build tree of its own, with make told not to remake it
(``-o`` on the final database and SPEF).

Failing ends
------------

The final database met setup but missed hold at every corner, on paths from
the request ports into the input queue. Sign-off of run b5 read -32.9 ps at
SS, -16.6 ps at TT and -10.9 ps at FF on ``tail_q[0]``. The flow's own
figures, with the slow corner the worse one, were:

::

    u_input_queue.tail_q[0]$_DFFE_PP_/D   slow  -33.8 ps   fast  -11.2 ps
    u_input_queue.tail_q[3]$_DFFE_PP_/D   slow  -21.1 ps
    u_input_queue.tail_q[1]$_DFFE_PP_/D   slow  -15.9 ps
    u_input_queue.tail_q[2]$_DFFE_PP_/D   slow  -15.5 ps
    u_input_queue.g_slot[7].stored[26]$_DFF_P_/D   slow  -1.0 ps

All start at ``req_valid`` or ``req_ctx[6]``, whose minimum input delay of 0
counts from the mean clock arrival, and end on registers clocked late. At
the slow corner the capture edge of ``tail_q[0]`` comes at 372 ps against
267 ps at the reference pin, so the path needs about 125 ps of early delay
to meet hold. The 720 ps request budget leaves it 22 ps of setup slack, and
each ASAP7 buffer at 0.63 V costs about 33 ps of setup for 11 ps of hold at
the fast corner.

Why the clock stage left them
-----------------------------

The repair of the clock stage aims 10 ps beyond the 8 ps hold uncertainty.
On placed wires it already stopped short at ``tail_q[0]``, because padding
that end also slowed setup paths through the same last cells:

::

    final |  150 | 1396 | 0 | +0.9% | -12.393 | -13.904 | u_input_queue.tail_q\[0\]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-9488] 2 endpoints that miss hold take setup slack, which setup repair has to win back.
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

Routing then moved these ends by more than the margin. From the clock stage
to the extracted final database, ``tail_q[0]`` went from -14.7 to -34.2 ps at
the slow corner. Its data path became 14.8 ps faster on routed wires, the
reference clock arrived 8.9 ps earlier and the capture clock 4.3 ps earlier.
At the fast corner ``tail_q[0]`` went from +2.8 to -12.8 ps (as read by the
final stage). The clock stage could not have closed these ends, because the
slow-corner end was already limited by setup there and because its 10 ps
margin is smaller than the 15 to 20 ps drift from placed to extracted wires.

Fix
---

A first version of the stage ran the repair command for hold on the
extracted database, at the clock stage's 10 ps margin and again at 6 ps. It
added 1,007 and 1,006 delay cells and left every failing end as it was (slow
-33.8 ps, fast -11.2 ps). At 6 ps all but a few of the new cells sat in front
of fill-data registers that already met the margin. At 10 ps setup fell from
+3.6 to +0.1 ps.

The stage now repairs setup with the command and pads hold end by end. An
end short of the 6 ps margin first tries the other buffer and delay cell
masters (BUFx2 and HB1xp67 to HB4xp67, each threshold flavour) on the
buffers and delay cells of its own hold path. Only then does it get a new
cell, at the load pin of its hold path with the most setup slack, which is
where that path leaves the setup-critical one (``_25574_/A1`` for
``tail_q[0]``). A master is kept only if the setup slack through the cell
stays at 2 ps or more and the end gains hold. The 6 ps margin covers the
gap that flat timing across the hierarchy opens inside a partition.

Of 126 ends under the margin, 123 reached it by the estimate of the stage.
The 51 resized cells are 37 hold cells, 13 input buffers and one repair
buffer on those paths. The changed cells were legalized with every other
cell locked (largest move 1.0 um), wires were removed from the 94 nets whose
pins changed, and the incremental global route and detailed route took
0.2 s and 0.8 s. The whole stage ran in 8 to 11 s of wall time on 4 threads,
and the GDS merge in 22 s.

Results
-------

==============================  ================  ================
Figure                          b5, final         e1, after ECO
==============================  ================  ================
setup WNS, slow                 +3.6 ps           +1.2 ps
setup WNS, fast                 +87.7 ps          +77.1 ps
hold WNS, slow                  -33.8 ps          +0.2 ps
hold TNS, slow                  -86.3 ps          0.0 ps
hold WNS, fast                  -11.2 ps          +6.2 ps
hold TNS, fast                  -14.7 ps          0.0 ps
hold WNS, typical               -16.0 ps          +7.0 ps
ends under 0 ps, slow / fast    4 / 4             0 / 0
ends under 6 ps, slow / fast    11 / 127          2 / 0
cells, no fill or taps          22,474            22,479
cell area                       3,783.9 um2       3,784.9 um2
cells added / resized           -                 5 / 51
router check (markers)          0                 0
antenna violations              0                 0
==============================  ================  ================

Both columns are the ECO stage's own reports, with the SPEF read for each
corner (``eco_before.corners`` and ``eco.corners``), except the typical
corner, which the stage does not load and which was read in a session of
its own. The final stage reads its SPEF once for both corners and reported
+1.9 ps, -34.2 ps and -12.8 ps for the same database. Equivalence of the ECO netlist (scan outputs taken
off) with the RTL passed.

The two ends left under the margin are ``tail_q[1]`` (+0.2 ps, setup
+1.2 ps) and ``tail_q[2]`` (+1.5 ps, setup +2.0 ps). Their hold branch has
about 6 ps between setup and hold, and the next delay step (HB2xp67 L to
HB3xp67 SL) is 7 ps, so no master fits.

Not checked
-----------

Timing was read again in sessions with one corner loaded, as sign-off loads
them. There ``tail_q[1]`` reads -0.04 ps at the slow corner in both modes,
and every other figure matches the table within 0.2 ps. Sign-off was not run
on the ECO database, so its own extraction may move this end either way.
The fallback of the stage for DRT-1231 (routing every signal net again) was
not exercised, because the first detailed route ended clean. The flavour
report counts fill cells, so the SLVT share after the ECO was not measured.
