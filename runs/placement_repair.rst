Setup repair at placement
=========================

Runs p1 and p2 place ``l1_bank`` from the same netlist and floorplan. In p1
the placement step ran timing-driven global placement, ``repair_design`` and
detailed placement only. Its worst path started at ``scan_en``, whose 680 ps
input budget in mode ``func`` leaves about 150 ps to reach 5,515 scan enable
pins, and whose net the repair had buffered for slew but not for time:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: fb_data[182]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
         30   34.8  180.7  119.0  966.2 ^ load_slew3258/Y (BUFx3_ASAP7_75t_R)
                                 -141.2   slack (VIOLATED)

p2 adds ``repair_timing -setup -skip_pin_swap`` between ``repair_design`` and
detailed placement. Pin swaps are left out so that the placed logic stays
close to the synthesized netlist. The scan enable tree now meets its budget
and the worst path is in the logic.

===  ========  ==========  =========  ======  ==============
Run  WNS (ps)  logic (ps)  TNS (ps)   cells   SLVT share
===  ========  ==========  =========  ======  ==============
p1   -163.3    -116.0      -110,597   19,429  not counted
p2   -101.9    -101.9      -142,143   19,733  7.5%
===  ========  ==========  =========  ======  ==============

TNS rose by about a third: the repair spends its effort on the worst ends
and leaves more ends slightly late. TNS counts the scan enable paths too,
which dominate it.

Synthesis settings were tried on the same RTL before this choice, placed as
p1 was (runs s1 to s3). A 5% extra derate in the synthesis estimate, higher
effort, and both together placed at -188.6, -143.2 and -173.2 ps, with logic
paths at -119.0, -130.3 and -122.5 ps, none better than the default build
of p1, so the default stays. The synthesis estimate missed the clock by 17 ps in every
build (``tools/logs/synthesis.txt``), far less than the placed miss, because
the late path is a 35-bit range compare whose start register fans out to 32
table entries spread over 30 um.

Not checked: hold, which is left to the clock tree, and the effect of the
repair on the equivalence check, which runs on the netlist of global
placement before it.
