make signoff from a clean checkout, run t4
==========================================

Run t4 is ``make signoff`` from a fresh clone of commit 753088a, with an
empty ``build/``, on four threads a step. It built both partitions to GDS
and views, the top on their routed views to GDS, ran ``signoff run`` on
``l1_bank``, ``l1_resp`` and ``l1_cache`` (modes func and shift in each),
and then the project's checks on the final layouts. It ran end to end with
no step done by hand, in 73 minutes.

What it repeats
---------------

Run t3 was the same command on commit b9f94db, but its merge of the top's
GDS found no LEF of ``l1_bank`` or ``l1_resp``: KLayout takes relative LEF
paths from the DEF's folder, so the merge made dummy macros without a size
and wrote no file, and the top's GDS was merged again by hand. With the
LEFs named in full (commit f45f43b for the partitions' views, 753088a for
the full paths and a rule that fails when the merge log reports a dummy
macro), t4 merged the top on its own. The mirrored ``u_bank2`` and
``u_bank3`` now sit at their places: sign-off's ``gds/cells`` item, which
failed in t3, passes.

Every other figure equals run t3's, since the flow is the same and each
step repeats exactly at a fixed thread count:

- ``l1_bank``: SIGNOFF PASS (28 passed), setup +4.2 ps, hold +6.4 ps.
- ``l1_resp``: SIGNOFF PASS (27 passed), setup +11.7 ps, hold +6.4 ps.
- ``l1_cache``: SIGNOFF OPEN (21 passed; open, each on the pending list:
  routing, ir, drc, lvs, parasitics, slack, clocks, electrical, record).
  Setup -176.0 ps, hold -15.6 ps, 98 open nets, port skew 56.9 ps, IR drop
  2.05% (VDD) and 2.17% (VSS). LVS now fails on the router's shorts and
  opens only (5 of 7 items pass).
- Project checks: reset_x and scan_shift (12 chains, 42,834 flops) pass,
  SLVT share 18.7% at most passes, the top's channels pass; flat timing
  (setup -212.0 ps, hold -21.0 ps), the clock-tree check (skew 125.0 ps)
  and the outline check (``u_resp`` at 64.8%) fail, as in t3.

Sign-off excerpt of the top: ``runs/signoff/l1_cache_t4.txt`` (notes left
out, each pending reason shortened to a pointer). The partitions' checks
and figures are those of ``runs/signoff/l1_bank_t3.txt`` and
``runs/signoff/l1_resp_t3.txt``, apart from the times.
