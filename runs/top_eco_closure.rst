Closure of the top at the ECO stage, runs n1 to n8
==================================================

Run f1 left the top with four classes of misses on a layout that routes
clean: the port skew of the L2 output register, slew at u_resp's return
pins and round the north-east corner, four inputs and two outputs without
a port buffer, and setup and hold a few picoseconds short. Every one of
them is fixed here at the ECO stage, on the routed database, because the
layout before it decides whether the north-east corner routes at all.
Runs n4 to n8 take the final database of run f0, which is byte for byte
that of f1, through the ECO stage alone.

Causes
------

The L2 output register's registers were late for two reasons. Three of
its leaves (``l2req_write`` and the tags) hang below a balancing chain of
BUFx2 cells whose last net, ``clknet_9_0__f_clk``, the router took out of
the north channel, down to the channel between the bank rows and back:
243 um of wire over its 65 um span. The rest sit in the gated tree of
``u_l2_request.u_out_gate``, which the clock stage hung 12 ps after the
mean on placement estimates and which reads 33 ps after it on the routed
wires. The port registers of the shootdown handshake in the south channel
came 52 to 62 ps early.

Sign-off measures the late arrival of each port register against a mean
that lies about 16 ps under the flow's late mean (488.8 ps against
505.4 ps in f1), and reads those offsets 3 to 10 ps later than the flow.
The flow's window is therefore 20 ps after its mean and 35 ps before it.

.. code-block:: text

   f1 sign-off:  fail port_skew/func/SS/clk: 0.15553 ns (at most 0.04715),
                 u_l2_request.l2req_write$_DFFE_PP_/CLK at 0.6443, mean 0.4888

The slew at ``u_resp/ret0_data[91]`` (211 ps at the slow corner against the
pin's 179 ps) comes from inside ``u_resp``: placement repair buffered that
input beside the skid registers, 98 um from the pin, so the pin loads the
bank's M7 return with 29 fF more than the bank's constraints give. The
port buffers of ``req0_valid`` to ``req3_valid`` were taken into remapped
gates by setup repair, and ``scan_out[8]`` and ``scan_out[9]`` are driven
straight by ``u_resp``.

Fixes
-----

- A clock gate whose port registers come late on average is hung on a net
  of the free-running tree within 150 um whose loads' arrival, with
  0.15 ps a micron of new wire, brings them nearest 8 ps before the mean.
- A free-running leaf whose port registers lie outside the window takes
  its input from another free-running net within 60 um, so that its
  registers keep their wires. Buffers left without loads are removed.
- A register alone moves only to a leaf within 25 um.
- Every input whose pin reaches logic other than buffers, and every output
  that a partition drives, gets a BUFx6f at its first load, kept out of
  the repairs.
- A kept return whose edge at u_resp's pin comes within 10% of the pin's
  limit gets a repeater 4 um north of that pin.
- The ECO stage repairs slew too, repairs setup and hold at the top to
  10 ps past zero, and repeats its round on a fresh extraction, up to three
  times, while setup, hold, slew or load misses.

Runs
----

n1 and n2 first tried the fix at its cause. n1 buffered every input of
u_resp at its pin before placement repair: its return pins fell to 4.6 fF
at most and u_resp signed off (setup +23.7 ps, hold +9.8 ps, 34,608
cells, 61.6%). n2 rebuilt the top on that u_resp with buffers at every
top pin from placement on: 1,771 input buffers stood along the west edge,
and the global route ended 15,926 tracks over. n3 rebuilt the top on n1's
u_resp without them: the global route ended 1,924 tracks over, but hold
repair put 1,108 hold cells into the north-east corner, against 368 in
f0, and the router left 8,416 violations there. Both changes were taken
back, and the top keeps f1's layout up to the ECO stage.

n4 and n5 ran the stage on f0's final database. n4 moved late registers
one by one to on-time leaves up to 53 um away, resized the buffers of the
L2 output register's gated tree, which made it later on the new wires
(+44 ps against +33 ps), and put the port buffers at the pins of the west
edge, where the router left 11 violations. n5 placed the port buffers at
their first loads and the return repeaters halfway, over the lower bank,
where legalizing put them into the side channels up to 80 um off their
wires. Its sign-off (``signoff run`` on that database) failed clocks (the
shootdown handshake registers at -59.5 ps, and 89 ps clock edges at the
tags on their far leaf), electrical (``ret0_data[91]`` at 339 ps) and
slack (setup -8.9 ps at ``u_fill.u_tail_gate.u_icg/ENA`` from
``l2fill_valid``, +6.0 ps in the stage), and passed routing, DRC, LVS,
port buffers and hold.

n6 to n8 hung whole leaves and the L2 gate instead of single registers,
and put the return repeaters beside u_resp's pins. Their first rounds left
a few nets with long detours (setup down to -384 ps at ``u_bank0``'s
request pins) that the second round repaired or not:

=====  ===============  =================  ===============  =============
run    setup margin     after round 2      hold (fast)      slew misses
=====  ===============  =================  ===============  =============
n5     5 ps             +6.0 ps            +10.8 ps         3 (returns)
n6     15 ps            -376.0 ps          +7.1 ps          not read
n7     5 ps             -378.7 ps          +9.7 ps          not read
n8     10 ps            +1.0 ps            +8.4 ps          2
=====  ===============  =================  ===============  =============

In n8 the port registers lay between -48.0 ps and +28.7 ps of the
stage's mean, inside sign-off's window by this stage's reading, but two
nets rerouted in the last round missed slew (632.9 ps at
``u_lane0.newer_mask[0]/SI``). The stage now repeats its round, up to
three, while setup, hold, slew or load misses on the new extraction.
