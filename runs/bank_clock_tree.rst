Clock tree of the bank
======================

These trials build the tree of ``l1_bank`` on the placed database of run
p6 and repair it at both corners. They settled how the SRAMs join the tree,
how the scan enable is treated during repair, and which cells hold repair
may use. Figures are the flow's own estimates on placed wires, slow corner
for setup and fast corner for hold. Paths through the SRAMs rest on their
typical-only Liberty and are estimates.

SRAM clock pins
---------------

The tree builder gives macros a tree of their own, so the eight SRAM clock
pins are taken off the clock net before the tree is built and joined to it
afterwards. The data macros have their clock pins at their north ends, 60
to 85 um from the nearest register that the free-running part of the tree
reaches, and each pin loads 25 fF.

A copy of the nearest leaf buffer, fed from the same net, first drove each
pin. Placed beside the leaf, it drove the long wire and the pin load itself
and clocked ``g_data[2]`` at 344 ps against 190 to 300 ps at the
registers. Placed at the pin, it left the long wire on the leaf's parent, a
BUFx2 whose edge then slowed to 155 ps:

::

    clkbuf_5_14__f_clk/Y (BUFx2_ASAP7_75t_R)   19.4 fF  155.4  87.9  236.5 ^
    memory_clock3/Y (BUFx12f_ASAP7_75t_L)      25.9 fF   39.3  65.9  302.4 ^

The kept scheme gives each SRAM two BUFx12f cells, one at its clock pin and
one that drives the long wire from a net of the tree. That net is chosen
among the ancestors of the nearest leaf by timing each in turn, and the one
that brings the SRAM closest to the mean register arrival (231 ps) wins.

==========================  =====================  ===========  ============
SRAM clock                  latest SRAM arrival    hold cells   setup WNS
==========================  =====================  ===========  ============
copy of the leaf, at leaf   344 ps                 2,254        -92.8 ps
copy of the leaf, at pin    311 ps                 2,595        -93.6 ps
two cells, timed feed       221 to 243 ps          1,575        -120.2 ps
==========================  =====================  ===========  ============

The setup figures of this table still count the scan enable paths (see
below), which hide the change on the SRAM read paths.

Scan enable during repair
-------------------------

The constraints of mode func left ``scan_en`` free with a 680 ps budget at
the time. The clock gates are clocked about 100 ps before the registers, so
every gate's test enable missed by 90 to 120 ps whatever the tree, and the
setup repair spent itself there while the logic stayed at -102.6 ps.
Holding ``scan_en`` at 0 for the repair took the tree of 1,463 scan enable
buffers apart (1,293 removed) and left the shift paths at -314 ps once the
enable was free again. With the tree held by ``set_dont_touch`` while the
enable is held at 0, the paths between registers met on placed wires
(+16.0 ps), and the worst end became ``req_valid`` into the clock gates of
the input queue (-90.8 ps), whose 720 ps budget the early gate clock cannot
meet. Hold is repaired afterwards with the enable free, so that the shift
paths are covered.

The constraints now hold ``scan_en`` at 0 in mode func at sign-off and leave
it free in the flow, which is what this repair assumes.

Hold cells
----------

With the delay cells (HB1xp67 to HB4xp67) barred, hold repair on
``l1_resp`` stopped at 5,463 cells, the cap of the repair, with the fast
corner at 0.0 ps against a 10 ps margin. With them allowed for hold repair
alone it met the margin (7.3 ps after placement) with 103 um2 less cell
area. They stay barred for setup repair.

Not checked
-----------

The skew bound of 47 ps is the tree builder's own figure (17 to 27 ps, plus
its allowance for routing), and sign-off's clock check is the measure that
counts. The scan chains were left in their placement order, so shift hold
still costs many cells where chain neighbours sit on different clock gates.
