Placement regions in u_resp
===========================

In run p3 the worst paths of ``l1_resp`` ran from registers to its own
ports. The credit register of each skid buffer and the output registers of
the lanes had been placed where their inputs pull, far from their pins:

::

    Startpoint: g_bank[0].u_skid.credit$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: ret0_credit (output port clocked by clk)
         1   16.5   89.8   52.8  265.4 ^ rebuffer5892/Y (INVx3_ASAP7_75t_L)
                         -665.0  250.0   output external delay
                                 -103.8   slack (VIOLATED)

The credit register of bank 0 stood at x = 218 um, its pin at x = 23 um.
The 256 output registers of lane 0 spread from x = 2 to x = 174 um (mean
80 um), although every response pin lies within 20 um of the west end. The
credit output has 250 ps inside the partition, and a response output 300 ps.

Run p4 adds two kinds of region to the floorplan, as the plan places these
registers: every lane output register (``g_lane[*].u_lane.resp_*``, 1,052
cells) in the west 30 um of the partition, and each credit register in an
8 x 6 um box beside its pin. Other cells may share the regions. A region
that covered all the skid buffers was tried first. It left the cells outside
the regions no free rows, and global placement stopped, so the skid buffers
stay free.

===  ============  =========  ============================================
Run  logic WNS     TNS (ps)   worst logic path
===  ============  =========  ============================================
p3   -103.8        -335,260   ``g_bank[0].u_skid.credit`` to ``ret0_credit``
p4   -42.7         -405,951   ``resp3_ready`` to ``g_bank[2].u_skid.write_slot[0]``
===  ============  =========  ============================================

The overall WNS of p4 (-128.6 ps) and most of its TNS come from ``scan_en``
paths, as in every level (see the record of the first placement).

The path left at -42.7 ps runs from the ready input of lane 3 through the
lane arbiter into the write pointer of the skid buffer of bank 2, 13 stages
over about 230 um, with 530 ps of the period outside the partition. It is
within the target of -47 ps.
