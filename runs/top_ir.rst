Top IR drop
===========

Sign-off's drop analysis of ``l1_cache`` in run t7 gave 2.09% on ``VDD`` and
2.22% on ``VSS``, against the top's share of 1%. Runs ir1 to ir4 rebuild only
the top's supply wiring on t7's final database and give a DEF of it to
sign-off's ``ir`` check. The cells, the partitions and the signal wires are
those of t7, and the power is t7's (197 mW, of which 41.9 mW for each bank
and 18.8 mW for ``u_resp`` from their own sign-off runs). In ir3 and ir4 the
moved straps cross t7's signal wires, so those DEFs serve the drop analysis
and nothing else.

The supply wiring was rebuilt in the layout tool as follows, with the level's
settings (``flow/l1_cache.tcl``) and ``supply_pin_layer`` set to M7:

::

    read_db l1_cache.odb
    foreach name {VDD VSS} {
        set net [[ord::get_db_block] findNet $name]
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
        foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin } }
    }
    source flow/pdn.tcl
    write_def l1_cache.def

Sign-off ran on a copy of ``signoff/l1_cache.toml`` whose ``[files] def``
names that DEF, with ``--only ir``. Run ir1 rebuilt t7's grid unchanged and
gave t7's figures to the last digit, with the same 1,689 ``VDD`` joins
between M6 and M7.

Cause
-----

The worst point is not in the top's own grid. Sign-off holds every M7 pin at
the supply along its length, and it draws all the current of a partition
at one node on each of the partition's M6 supply pins, at the middle of the
instance (x = 147.681 um for ``u_resp``). That current then runs along the
partition's 0.288 um M6 pin, at 1.32 ohm a micron, to the nearest M7 strap
of its net, and up through the V6 join there. ``u_resp`` has seven ``VDD``
pins, each carrying 3.84 mA of its 26.9 mA. In t7 the nearest ``VDD``
straps crossed them 3.50 um west and 7.30 um east of the middle. From
``ir/VDD.current.csv`` of ir1, for one pin:

::

    M6,144.1840,170.4330,M6,147.6810,170.4330,2.495e-03
    M6,144.1840,170.4330,M7,144.1840,170.3510,2.293e-03
    M6,147.6810,170.4330,M6,154.9840,170.4330,1.345e-03

The west run of 4.61 ohm drops 11.5 mV and its join of 6 cuts (1.37 ohm)
3.1 mV, which makes the 14.6 mV of the report. So 79% of the drop lies in
the partition's own M6 pin between the top's strap and the middle, and 21%
in the V6 join. The banks show the same pattern: ``u_bank0`` and ``u_bank2``
have their middles 3.15 um from the nearest ``VDD`` strap and drop 8.8 mV,
while ``u_bank1`` and ``u_bank3`` have theirs 0.89 um away and drop 5.0 mV.

The top's own cells drop at most 3.6 mV (0.52%), at a clock buffer in the
channel between ``u_resp`` and ``u_bank0`` (``VDD``) and at the west edge
(``VSS``), where current climbs the M5 straps to the M6 straps of the
channel. The channels and the top's M7 are therefore not the cause.

Fix
---

The M7 pairs keep their width (0.544 um), gap (0.16 um) and pitch (10.8 um),
but the pair nearest the middle of each partition is moved so that it is
centred on that middle, which ``supply_strap_offsets`` in the top's settings
finds from the partitions' ``VDD`` pins. Both straps of the pair then cross
every M6 pin 0.352 um from the node (0.46 ohm). Banks 0 and 2 share one
column and so one pair, and so do banks 1 and 3. A pair moves by at most
half a pitch, so at least 4.1 um stays between pairs. The joins between the
partitions' M6 pins and the M7 straps have their cuts at 0.08 um both ways,
21 cuts under a strap where there were 6 (0.39 ohm against 1.37). The cuts
stand 48 nm apart, against the 45 nm of V6's spacing rule. The top's own
joins between M6 and M7 are unchanged.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 12 17 17

   * - run
     - top's grid
     - VDD
     - VSS
     - ``u_resp`` (VDD / VSS)
     - banks, worst (VDD / VSS)
   * - t7, ir1
     - as built in t7
     - 2.09%
     - 2.22%
     - 14.6 / 15.5 mV
     - 8.8 / 7.9 mV
   * - ir2
     - joins of 21 cuts only
     - 1.83%
     - 1.97%
     - 12.8 / 13.8 mV
     - 7.6 / 6.6 mV
   * - ir3
     - pairs on the middles only
     - 0.85%
     - 0.82%
     - 5.9 / 5.7 mV
     - 3.7 / 3.7 mV
   * - ir4
     - both (``flow/pdn.tcl``)
     - 0.52%
     - 0.51%
     - 3.1 / 3.0 mV
     - 1.9 / 1.9 mV

In ir4 both rails pass, and the worst points are the top's own cells again:

::

    drop/VDD  0.51929 % (at most 1), 3.63 mV at block_clock_feed0 (85.914, 191.97)
    drop/VSS  0.508 % (at most 1), 3.56 mV at block_clock_feed4 (2.322, 148.5)

Moving the pairs alone would pass with 0.15 points to spare, and the denser
joins alone would not pass. In ir4 ``u_resp`` could draw 2.2 times its
power, and a bank 3.6 times, before its own point reached 1%.

M7 tracks
---------

The change moves three pairs and adds none, so the straps still take the
same share of M7. A pair blocks 22 tracks of the 0.064 um grid (1.248 um of
metal and 0.072 um of spacing on each side), which is 13% of the 169 tracks
of a pitch. Over the die 642 of 4,612 tracks are blocked (640 in t7), 266 of
2,077 over the west bank column, 288 of 2,077 over the east one, and 65 of
390 (16.7%, as in t7) over the band 20 to 45 um from ``u_bank1``'s east
edge that carries the L2 and fill buses. The plan counts 80% of M7 over a
partition for signals, so the straps stay within what the plan reserves.

Other checks
------------

The floorplan stage of the top, run with the change on t7's netlist and the
partitions' routed views, gave the same straps and joins as ir4. With two
partition middles put 2.3 um apart, ``supply_strap_offsets`` stopped with
its error instead of moving one pair onto both.

The GDS of ir2, which differs from t7 only in the joins of 21 cuts, went
through sign-off's ``drc`` check. Its deck ran on the same 210 of the die's
1,050 windows as in t7, 117 of which held more V6 cuts than t7's (5,658 more
in all). The judged faults were t7's to the marker, V6.S.1-2-3 81 among
them, most in the hub. The markers of V6.M7.AUX.2, a rule that sign-off does
not judge because stock blocks break it too, rose from 4,201 to 9,011.

What is not checked
-------------------

- The design rules of the joins were judged on a fifth of the die only.
- The floorplan with ``u_resp`` in the south row and the banks in R0 was not
  laid out here. The partitions keep their x positions in it, and a grid
  built on t7's database with the partitions moved there put the pairs at
  the same x (76.239, 147.681 and 218.895 um). Since sign-off holds M7 at
  the supply along its length, the drop at a partition depends only on the
  straps and joins in its column, so ir4's figures should carry over.
- Signal routing over the moved pairs was not tried. The share of M7 is
  unchanged, but the return wires of ``u_bank0`` and ``u_bank1`` that run
  down over ``u_bank2`` and ``u_bank3`` must now pass a pair on each
  column's middle line.
- In sign-off's model each column's pair carries the current of its
  partitions (about 110 mA on each rail in a bank column, 25 mA at
  ``u_resp``). ASAP7 has no current-density limits, and sign-off does not
  judge them. In the real layout that current spreads over all the joins
  along each pin.
- Neither level checks the drop along a partition's M6 pins between the
  top's straps: the partition's own run holds its pins at the supply, and
  the top's draws its current at one point. Spread over 12 joins of a bank
  pin, the estimate is under 0.5 mV.
