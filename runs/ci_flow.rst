CI flow
=======

``make ci-flow`` rebuilds ``l1_bank`` from the RTL through global placement
and then proves the netlist of global placement equal to the RTL:

#. synthesis at the slow corner,
#. floorplan, power grid and scan flop swap,
#. first global placement, scan stitching by location and timing-driven
   global placement,
#. the flow checks, which fail the step on an unconstrained endpoint, a macro
   that is not fixed, lies outside the core, is off the manufacturing grid or
   overlaps another macro, a supply pin without a net, or a power grid with
   parts cut off,
#. the log check, which fails on a constraint that names a pin, port, cell,
   net or clock that does not exist,
#. the equivalence check with the scan enable held at 0 and the scan outputs
   taken off both sides.

The whole target took 20.0 s on 4 threads, and the equivalence check passed
(``tools/logs/equivalence.txt``). The equivalence check does not cover the
setup repair and detailed placement that follow in ``make place``.

Each check was seen to fail once on a bad input, with the results below.

======================================================  ==========================================
Bad input                                               Result
======================================================  ==========================================
constraints with a false path to a pin that is absent   floorplan step fails in the log check
constraints without the output delay of ``scan_out``    global placement fails: 2 unconstrained endpoints
a tag macro moved onto another and left unfixed         3 faults: not fixed, and two overlaps
one supply pin disconnected                             1 fault: ``_17530_/VDD is not connected``
one AND2 of the placed netlist changed to an OR2        equivalence check exits 1, not equivalent
======================================================  ==========================================

The macro and supply cases were run on a loaded database with the check
procedures called by hand, not through the make target.
