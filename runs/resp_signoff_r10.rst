Response partition sign-off, run r10
====================================

Run r10 rebuilt ``l1_resp`` in the main tree from the RTL of run r8 (two-entry
output stage, ready off the wide paths) and took it through the ECO stage,
which moved setup at SS from -47.5 ps at the final stage to -3.5 ps by the
flow's reading. The whole sign-off run failed only ``record``, because
``runs/signoff.csv`` held no row for the partition yet
(``runs/signoff/l1_resp_r10.txt``)::

    SIGNOFF FAIL l1_resp (not signed off): 26 passed; failed: record

Sign-off read setup +4.8 ps and hold +5.9 ps, clock skew 42.1 ps, port skew
27.8 ps, 0 router violations, IR drop 0.29% and 17.2 mW. The partition holds
38,849 placed cells (26,054 after synthesis) at 64.1% utilization of a
271.1 x 39.2 um outline.

A second whole run on the same database with ``--record`` wrote the
partition's figures into ``runs/signoff.csv`` and ended::

    SIGNOFF PASS l1_resp: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

(``runs/signoff/l1_resp_r10_record.txt``). The figures in ``runs/signoff.csv``
come from that run.
