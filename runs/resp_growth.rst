Response partition growth, runs b20 and r20 to r22
==================================================

Once every bank returned over the north edge of ``u_resp`` and the bank's
returns drove the 23 fF of the M7 wire, both partitions were built again
from synthesis. Run r20 is ``u_resp`` from that commit alone. It grew from
26,056 synthesized cells to 40,132 after the ECO stage, at 65.0%
utilization, while the outline check allows 64.0% (54% and 10 points of
growth). Runs r21 and r22 carry the fix below, and b20 is the bank.

Where the cells come from
-------------------------

The figures come from the netlist that each stage of r20 writes. Taps,
end caps and fill are left out.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - stage
     - cells after
     - added
     - what was added
   * - synthesis
     - 26,056
     -
     -
   * - global placement
     - 30,549
     - 4,493
     - 4,572 repair cells (3,279 inverters, 1,293 buffers) on wide fanout:
       skid heads to the four lanes' crossbars 1,537, crossbar registers to
       the rotators 1,330, scan enable tree 507, return data pins 250, other
       logic and registers 948
   * - placement repair
     - 30,749
     - 200
     - 332 slew buffers, with 126 repair cells of global placement taken
       out
   * - clock tree and repair
     - 38,628
     - 7,879
     - 6,136 hold cells, 993 input buffers, 385 clock buffers, 382 setup
       repair cells
   * - repair on global routes
     - 40,040
     - 1,412
     - 1,257 hold cells, 151 slew buffers
   * - ECO
     - 40,132
     - 92
     - 92 hold cells, for 9 ends in mode func and 103 in mode shift

Hold cells make most of the growth: 7,487 cells and 472.5 um2, which is
4.8 points of the core. Sorted by the pin they end on, 5,748 of them sit on
scan links (the QN of one flop to the SI of the next), 1,500 on the returns
into the skid entries and heads, and 239 elsewhere. The ECO stage's second
pass in mode shift added 92 cells, the partition holds one tie cell, and the
repair cells of global placement follow the fanout of the crossbar and the
rotators, so none of these is the cause.

A scan link has no logic. Its hold slack is the clock to output of the
launching flop (about 38 ps at the fast corner) less the hold time, the
8 ps uncertainty and the skew between the two flops. The chains were
stitched in a serpentine by location alone. Each skid holds five entries
and a head behind six clock gates over the same rows, and the lanes have
gates of their own, so most links joined two gates. After the tree and
before hold repair (fast corner, placement wires), 4,265 of the 9,713
links were short of the 10 ps repair margin and 464 short of zero, the
worst at -13.0 ps::

    g_bank[2].u_skid.g_entry[0].entry[31] (clock at 165.5 ps)
      to g_bank[0].u_skid.head_data[39]/SI (clock at 208.5 ps)

The return inputs need their hold cells. Their input delay is 0 ps on the
hold side, counted from the mean clock arrival as the budgets require, and
the worst of them met a skid entry clocked 36 ps after that mean at the fast
corner, derates included. The delay cells were already free for hold
repair, and a link mostly took one HB1xp67, so larger delay cells would not
have saved area there.

Fix
---

Each chain of ``u_resp`` now takes the flops of one clock net at a time,
in the same serpentine order within the net (Design plan, section Scan).
After the tree, 11 links in r21 and 29 in r22 are short of the margin
instead of 4,265. The margins, budgets, barred cells and outline are
unchanged.

Run r21 built this and failed sign-off on placement alone::

    FAIL  placement    3 of 4 items passed, 24 s
            fail legal: check_placement: region placement (2):
            g_bank[0].u_skid.credit$_DFF_P_, g_bank[2].u_skid.credit$_DFF_P_

The credit box of the west column (x from 20 to 30 um) overlapped two lane
output columns (19.08 to 23.08 and 28.08 to 32.08 um), and both registers
were placed inside the second overlap, at 28.35 and 28.62 um. The flow's
own placement check passed them. In r20 they had sat at 23.11 um, outside
both overlaps. The box is now cut back to the gap between the two columns
(23.08 to 28.08 um), and r22 passed (``runs/signoff/l1_resp_r22.txt``)::

    SIGNOFF PASS l1_resp: 28 passed; not applicable: frozen, macros,
        antenna, rebuilt, levels, faults

The outline check passes on r22 and b20, and fails on r20::

    l1_resp PASS utilization/placed: 62.1% with taps and repair, at most 64.0% wanted
    l1_bank PASS utilization/placed: 59.4% with taps and repair, at most 66.0% wanted
    l1_resp FAIL utilization/placed: 65.0% with taps and repair, at most 64.0% wanted

Before and after
----------------

Setup is read at SS in mode func, hold at FF. The flow's figures are those
of its ECO stage, and utilization is the outline check's reading.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - r13 (t7)
     - r20
     - r21
     - r22
   * - synthesized cells
     - 26,054
     - 26,056
     - 26,056
     - 26,056
   * - cells after placement repair
     - 31,172
     - 30,749
     - 31,141
     - 30,943
   * - cells after the ECO stage
     - 39,703
     - 40,132
     - 34,597
     - 35,242
   * - hold cells
     - 7,098
     - 7,487
     - 2,062
     - 2,614
   * - on scan links
     - 4,467
     - 5,748
     - 67
     - 77
   * - on returns into the skids
     - 2,192
     - 1,500
     - 1,548
     - 2,165
   * - area of hold cells (um2)
     - 454.0
     - 472.5
     - 140.8
     - 180.9
   * - utilization
     - 65.0%
     - 65.0%
     - 61.8%
     - 62.1%
   * - setup, hold in the flow (ps)
     - +7.9, +9.7
     - +5.7, +10.0
     - +4.1, +9.6
     - +5.9, +10.2
   * - setup, hold at sign-off (ps)
     - +14.4, +7.0
     - not run
     - +10.5, +9.1
     - +12.0, +9.8
   * - verdict
     - PASS
     - not run
     - FAIL (placement)
     - PASS

Bank
----

Run b20 is the bank with the 23 fF return load and its 585 ps budget, built
from the same commit. Its chains keep the location order. It passed
(``runs/signoff/l1_bank_b20.txt``) with setup +8.1 ps and hold +7.0 ps over
24,294 cells at 59.4%. The worst return path is ``ret_data[41]`` from its
register, at +66.2 ps (SS), and the least hold on a return is +58.9 ps (FF,
``ret_data[127]``). A first run failed only ``record``, because the wire
length moved from 242,075 to 254,299 um, and runs with ``--record`` then
renewed the figures of both partitions in ``runs/signoff.csv``.

Open
----

The top was not rebuilt, so flat timing and the clock tree check have not
seen these layouts. The scan shift check passed on them with the top's
netlist of run t7. Setup at the global route stage still opens on input
paths: from ``ret2_valid`` to a skid entry's clock gate in r20 (-62.4 ps),
and from the ready inputs, which carry hold cells, to the lane output
registers in r21 (-66.1 ps) and r22 (-3.3 ps). The ECO stage closes them.
The bank's location order leaves 1,895 of its 3,049 hold cells on scan
links.
