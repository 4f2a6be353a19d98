The top's last misses, runs e1 to e7 and m1 to m5
=================================================

Run f2 left the top at SIGNOFF FAIL on two classes: setup -10.4 ps from
``l2fill_valid`` to the enables of ``u_fill``'s two clock gates, which the
ECO stage had read at +3.7 ps, and slew on one scan link (706.5 ps at
``u_lane0.newer_mask[0]/SI``). Runs e1 to e4 took f2's final database of
the top, e5 to e7 its ECO stage's database; the partitions are f2's.

Cause of the setup gap
----------------------

Sign-off's SPEF of the top, read into the flow's own timing session on
f2's database, gave the fill enables -10.4 ps, as sign-off did. The
flow's SPEF gave +0.3 ps on the same path (probe on f2's database, both
corners loaded). The gap is extraction, not the choice of the port
budgets' reference register: on sign-off's SPEF the session took a
register at 526.3 ps, as sign-off did; on the flow's, one at 505.1 ps.

The kit's technology LEF gives the cut layers no resistance. Sign-off
extracts in OpenROAD and first gives V1 to V9 the resistances of the
kit's ``setRC.tcl`` (17.2 ohm on V1 to V3, falling to 6.3 on V8 and
V9). The layout tool's extraction leaves every via at 0 ohm, so the top's
tree, with its many vias, read about 4% early, and so did the clock pins
of the clock gates (185.0 ps against 199.2 ps at the fill gates).

e1: via resistances in the layout tool
--------------------------------------

The top's final stage was run with the kit's values set on the database's
cut layers before extraction. Its SPEF came out byte for byte that of f2:
the layout tool's extraction takes no via resistance from the database.

The same SPEF written by OpenROAD from the flow's final DEF, with the
kit's via values (``flow/extract.tcl``), equals sign-off's but for its
date line, and takes 18 s for the top.

e2 to e4: the ECO stage's rounds on OpenROAD's extraction
---------------------------------------------------------

e2 ran the whole ECO stage on that extraction, with a fourth round and a
check after the last. The rounds did not converge: the first round's
repairs changed other cells than f2's, their reroute (2,154 nets, 347
tracks over) sent nets round the congestion, and setup ended the rounds at
-404.6, -308.9, -363.9 and -414.8 ps, with 25 slew or load misses and
1,075 DRC violations left.

e3 added a move of a clock gate whose enable misses to a later net of the
free-running tree, and e4 that with margins of 5 ps (setup) and 8 ps
(hold) in place of 10. Both were stopped after their first round: setup
-360.6 and -413.4 ps, hold -52.7 and -48.6 ps, and their second rounds
rerouted 3,501 and 5,781 nets.

On this top, whose global route is 2,979 tracks over, the rounds' outcome
follows the first round's reroute, not the extraction. The ECO stage
therefore stays as it was in f2, on the layout tool's extraction, and
reproduces f2's database exactly (run v1 below).

e5 to e7: a touch-up stage on OpenROAD's extraction
---------------------------------------------------

``flow/touchup.tcl`` runs after the ECO stage's rounds, on their routed
database and OpenROAD's extraction of it, and repairs only what misses,
with margins of 2 ps:

- A clock gate whose enable misses moves to a later net of the free-running
  tree within 20 um, by no more than its registers' port-skew window
  (30 ps after the mean) and their hold at the fast corner allow. The
  fill gates took ``clknet_3_2_0_clk``, 1.3 and 0.8 um away, about 9 and
  10 ps later.
- One round of the ECO stage's repairs (``flow/eco_round.tcl``) at those
  margins rerouted 5 nets and left the head gate's enable at -1.2 ps: the
  repair found no cell to change on its five SLVT cells.
- A gate whose enable still misses takes the first faster flavour of its
  own master that brings the enable to the margin and keeps its registers'
  setup and hold at the margins. Both fill gates went from
  ``ICGx1_ASAP7_75t_R`` to ``ICGx1_ASAP7_75t_L``: enables +16.1 and
  +19.1 ps, the head registers' setup 11.3 ps and hold 9.6 ps. The flavours
  share footprint and pins, so no wire changes.
- In e5 the slew miss's net was routed again in place. Its last buffer,
  added by the round's slew repair 5 um from the west edge, was left with
  an open output pin ("more nets than tracks"): the lane ports' wires fill
  the tracks beside the west edge.
- e6 (probe): the link's last three buffers moved 14 um in from the edge
  and their four nets routed again routed clean, with 7 fF of wire on the
  last net against 64 fF before, and no slew miss.
- e7 takes that into the stage: the driver of a net that still misses
  slew, and each buffer before it that drives it alone, move to 14 um
  from the die's edge where they stand nearer, and their nets are routed
  again with the rest in place.

e7, the touch-up on f2's ECO database:

.. code-block:: text

   touchup: the ECO stage's layout at setup -8.8 ps, hold 4.3 ps, 2 slew or load misses
   touchup: round 1 ends with setup -1.2 ps, hold 4.3 ps, 1 slew or load misses, 5 nets routed again
   touchup: after the gates' flavours, setup 9.6 ps, hold 4.3 ps, 1 slew or load misses
   touchup: after 4 nets routed again, setup 8.6 ps, hold 3.4 ps, 0 slew or load misses
   touchup: 0 DRC violations

The stage's session takes its port budgets' reference with both corners
loaded, 1.5 ps before sign-off's at the slow corner, so it reads setup
about 1.5 ps better than sign-off; the 2 ps margin covers that.

Sign-off of e7
--------------

``signoff run signoff/l1_cache.toml``, on e7's layout with f2's partitions
and their f2 sign-off runs, with the pending rows of the top's slack,
electrical and record taken out; the second run with ``--record`` wrote
the top's figures to runs/signoff.csv:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks, routing, drc, lvs, ir, power, levels, ...
   figures: ... setup_slack_ns=0.007775 hold_slack_ns=0.000787 ... power_mw=201.2
   SIGNOFF PASS l1_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst setup is +7.8 ps (the stage read +8.6 ps), worst hold +0.8 ps at
the fast corner, ``req1_data[18]`` to ``u_lane1.newer_data[18]`` (the
stage read +3.4 ps). The stage takes the fast corner's port reference with
both corners loaded, 2.6 ps later than sign-off's one-corner session on
this path; the hold margin of 2 ps did not cover that, and the miss that
a larger margin would have to pad for was left, since the layout passes.

v1: the stage rebuilt
---------------------

The ECO stage and the touch-up were run again by make's recipe, in
another checkout, from f2's final database and SPEF. The rounds' DEF
(``eco/rounds/l1_cache.def``) equals f2's ECO DEF byte for byte, and the
touch-up's DEF equals e7's: the stage is deterministic at four threads,
and ``make signoff`` from a clean checkout gives this layout.

Flat timing and port skew, runs m1 to m5
----------------------------------------

On run f3's layouts, flat timing across the hierarchy missed hold by up to
17.0 ps at the fast corner on 219 ends, all request data and mask bits into
the lane registers (113 into ``u_lane1``) and 17 fill data bits into
``u_fill``, while the top's own sign-off read the same paths 19.9 to
20.0 ps better. The port budgets count from the mean clock arrival over the
registers. Flat, that mean takes in the partitions' 34,809 registers,
which clock 8 to 46 ps (fast) and 17 to 51 ps (slow) before the top's
(``u_bank3`` the earliest), so the reference lies earlier than the top's
alone. These setup paths had over 200 ps to spare.

A probe first tried to bring the partitions later, with buffers ahead of
the buffer at each partition's clock pin. One buffer added 6 to 11 ps at
the fast corner and 19 to 29 ps at the slow one. The gaps to close stand
in a ratio of 1.1 to 1.2 between the corners, since the top's tree is
mostly wire, so buffers that close them at one corner open them 20 to
50 ps at the other, and the slow corner's setup from ``u_resp`` (16.9 ps
in the top's session) allowed no move of that partition. The fix was
taken at the ports instead. Runs m1 to m5 ran the touch-up alone on f3's
ECO rounds (``eco/rounds``), with f3's partitions, at four threads, and
were judged by ``signoff run signoff/l1_cache.toml --only
slack,clocks,electrical`` and the flat-timing check.

====  ==========================================================  ==============  ==============  =============
run   touch-up                                                    sign-off        flat timing     port skew
====  ==========================================================  ==============  ==============  =============
f3    as built                                                    +7.8 / +0.8     +8.3 / -17.0    46.7
m1    hold at every core input 22 ps early, after the gate moves  -2.5 / +5.1     -3.7 / +3.2     47.54 (over)
m2    gates' flavours first, response outputs' setup 26 ps early  -1.9            +7.6 / +3.5     not run
m3    only the data and mask buses 20 ps early                    -0.7 / +5.4     +9.8 / +3.1     47.06
m5    setup margin 6 ps, shootdown range gate 34 ps later         +7.0 / +5.1     +9.2 / +2.6     42.9
====  ==========================================================  ==============  ==============  =============

Slack is worst setup and hold in ps, sign-off's at its three corners and
flat timing's at slow and fast in both modes; port skew is sign-off's worst
in ps, against 47.15.

- m1: the fill buffer's head gate could not take its LVT flavour, since
  the early reference had already taken its registers' hold under the
  margin, and its enable ended at -2.5 ps. Flat setup then failed at the
  response outputs, where the flat session's reference register moved from
  ``u_resp``, whose common clock path had credited 46.4 ps, to ``u_bank1``,
  which credits nothing. The top's session read those outputs 22.1 ps
  better than flat timing.
- m2: the gates now move and take their flavours against the top's own
  reference before the ports take the earlier one, and the response
  outputs' setup is repaired against a reference 26 ps earlier. Padding
  ``l2req_ready`` as well took 9.7 ps of setup from
  ``u_l2_request.l2req_write``, which sign-off read at -1.9 ps.
- m3: only ``req?_data``, ``req?_mask`` and ``l2fill_data`` take the
  earlier reference, 20 ps, the gap measured. The touch-up read the write
  bit at +3.2 ps and sign-off at -0.7 ps: its two-corner session takes
  another reference register. Port skew passed by 0.09 ps at
  ``u_sd.bank_sd_ctx[4]``.
- m4 (stopped before routing): with a setup margin of 6 ps, the tail
  gate's enable asked for a net 35.7 ps later, and no later net lay within
  20 um of ``u_sd.u_range_gate``.
- m5: gates moved for their enables aim at 2 ps, since their LVT
  flavour gains the rest; a gate whose port registers come more than 46 ps
  before the mean on the touch-up's reading (sign-off reads 0.9 times that)
  moves to a later net, or else takes a buffer ahead of its clock pin.
  ``u_sd.u_range_gate`` took a BUFx6f, 34.2 ps later, which its
  registers' hold (41.1 ps) and launch setup (47.0 ps) allowed. The
  touch-up added 2 cells, resized 617 and routed 1,182 nets again, with no
  DRC marker.

The hold repair on the data inputs mostly changed the masters of existing
hold cells, so the top's cell count stayed at 36,723. The clock-tree check
still reads 101.5 ps (fast) and 131.4 ps (slow) against 47.2, unchanged
from f3: its extremes are ``u_bank3``'s earliest register and the L2 store
queues' latest.
