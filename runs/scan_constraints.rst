Scan ports in mode func
=======================

Runs p6, p7 and p11 placed the three levels with ``scan_en`` and the scan
ports free in mode ``func``, each partition giving its scan ports 680 ps of
input delay and the top half the period. Scan paths then set WNS and most of
TNS at every level. At the top the budgets of both sides added up to more
than a cycle:

::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_resp/scan_in[0]
                                 -167.0   slack (VIOLATED)

Measured on that placement, the wire from the top's south pins to
``u_bank1`` is 455 um, a chain end takes up to 550 ps from top pin to
partition pin, and the scan enable tree 727 ps, so no one-cycle split of the
budget can work. Run c1 therefore holds ``scan_en`` and ``test_mode`` at 0 in
sign-off's ``func`` and at 1 in ``shift``, leaves ``scan_en`` free when the
flow reads the constraints (so that shift paths still get hold repair), and
times the scan ports over two cycles in ``func``. With ``scan_en`` low a scan
flop captures its D input, so nothing entering at ``scan_in`` is ever
captured, and ``scan_out`` is undefined in use. The constraints alone
changed between the two runs, on the same RTL.

=========  ======================  ======================
level      before, WNS / TNS (ps)  after, WNS / TNS (ps)
=========  ======================  ======================
l1_bank    -101.9 / -142,143       +25.2 / 0
l1_resp    -128.6 / -405,951       -30.8 / -338
l1_cache   -336.6 / -294,155       +29.2 / 0
=========  ======================  ======================

The bank's gain also comes from the repair no longer spending its effort on
scan paths, since its logic did not change. The partitions' scan budgets
(1,021.5 ps for the chain ports and 1,221.5 ps for ``scan_en`` in ``func``)
rest on that one placement, not on a routed layout. The top's placed design
then passed sign-off's crossings and structure checks, and every level's
early run passed.
