# Dillane-L1

Dillane-L1 is the virtually tagged L1 data cache of a GPU shader core: 64 KB
in four banks of 16 KB, 128-byte lines interleaved across the banks, four
request lanes, write-through stores, tree-PLRU replacement, page summaries
for shootdowns and a 32-entry outstanding-load table per bank. It is built in
ASAP7 for 1.06 GHz (943 ps) at the slow corner (SS, 0.63 V, 100 C) as three
levels: the top `l1_cache`, the bank partition `l1_bank` (placed four times)
and the response partition `l1_resp`. The specification is in
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), and
what the shader core's integrator needs is in
[doc/integration.rst](doc/integration.rst).

![l1_cache routed: u_bank0 and u_bank1 above, u_bank2 and u_bank3 below, u_resp at the south](runs/l1_cache.png)

**Status: not signed off.** The two partitions give SIGNOFF PASS. The top
routes clean and passes DRC, LVS, IR and its clock checks, but its sign-off
run still misses setup by 10.4 ps on the L2 fill port's clock-gate enables
and slew at 2 pins, so the design as a whole is not signed off and release
1.0 is not declared. The I/O ECO revision is built but does not route clean.
The figures below come from run f2, one `make signoff` from a clean
checkout of commit d15ba46 (86 minutes, no step done by hand), unless a row
names another run. Each figure names the run that made it (records in
[runs/](runs/), run f2 in [runs/signoff_f2.rst](runs/signoff_f2.rst)).

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, bank | 943 ps, setup and hold met at every corner and mode | setup +17.9 ps, hold +8.3 ps; SIGNOFF PASS | f2, sign-off |
| core clock, response partition | 943 ps | setup +12.4 ps, hold +9.3 ps; SIGNOFF PASS | f2, sign-off |
| core clock, top | 943 ps | setup -10.4 ps on 2 endpoints (`l2fill_valid` to the fill port's clock-gate enables), hold +3.2 ps; 0 router violations, DRC and LVS clean; SIGNOFF FAIL | f2, sign-off |
| request input / ready output delay | 380 / 420 ps (ECO 470 / 515) | met at the top | f2 |
| response output / ready input delay | 420 / 380 ps (ECO 515 / 470) | met; every response port has a top buffer in the response exit | f2 |
| L2 fill and request delay | 420 ps, north edge (ECO east edge) | the fill valid input misses by 10.4 ps at the clock-gate enables; the rest met | f2, sign-off |
| shootdown in / out, APB | 380 / 420 ps, 50% of 10 ns | met at the top | f2 |
| port registers | within 5% of the period of the mean arrival | bank 22.4 ps, resp 22.8 ps, top 45.9 ps (at most 47.15) | f2, sign-off |
| clock-pin slew | 60 ps at typical | bank 26.6, resp 36.0, top 56.5 ps | f2, sign-off |
| clock uncertainty, OCV | 28 / 8 ps, 5% (10% on SRAMs) | in every constraint set; sign-off's sdc check passes at every level | f2 |
| SLVT share | at most 25% a level | worst 16.3% (top) | f2, checks |
| load hit latency | at most 10 cycles | 8 cycles in every testbench run | f2, bench |
| hit throughput | 128 bytes a cycle (goal at least 127) | 128.00 bytes a cycle | f2, bench `workload` |
| utilization | bank 56%, resp 54% | outlines sized at 56.1% and 54.1%; 59.6% and 62.0% after repair and routing, within the outline check | f2, checks |
| top channels | at most 10 um | 9.8 um; the outline check passes | f2, checks |
| die (RTL freeze) | 101,291.5 um2 (locked goal) | 295.164 x 343.170 um, 101,291 um2; the goal passes at every level | f2, sign-off |
| IR drop | 1% a level (2% in all) | bank 0.93%, resp 0.40%, top 0.46% | f2, sign-off |
| routing layers | M1 to M6 partitions, M1 to M7 top | held by the floorplan check and sign-off's routing check | f2 |
| scan | every chain shifts | 12 chains, 42,826 flops | f2, checks |
| cells | bank about 20,000, resp 19,000, top 13,000 (estimates) | bank 18,567 synthesized / 24,326 placed (`OLT_ENTRIES` = 32); resp 26,056 / 34,915; top 16,354 / 36,717 | f2 |
| 32 SRAM macros | 4 tag and 4 data a bank | 32 | all |
| flat timing across the hierarchy | met | setup +8.9 ps, hold -5.1 ps (shift, fast) | f2, checks |
| clock skew across the hierarchy | 47.2 ps | 90.3 ps (fast) and 116.1 ps (slow) over all sinks | f2, checks |
| I/O ECO revision | ECO column, tree frozen, 3% / 10% of instances | on run f2's base (run i11): 73 added and 727 moved, 800 of 3,672 top instances, 0 in the partitions, proved equal to the RTL, port skew met; 1,468 router violations at the north-east corner, setup -31.5 ps on the L2 fills; sign-off FAIL (routing, DRC, LVS, slack, clock-pin slew, electrical) | i11 |

SRAM timing and power rest on the kit's typical-only SRAM views, so those
figures are estimates.

## What is closed and what is open

Closed: the specification ([doc/interface.rst](doc/interface.rst)), the plan
and its review table (findings T1 to T15 in
[doc/design_review.rst](doc/design_review.rst)), two protocol models
(`make model`), the RTL at full size, frozen with its outline, the
self-checking testbench (12 runs; lines and branches 100% at every level;
mutants caught 28 of 30 at the bank and 29 of 30 at the top), the
constraints of both modes, and CI. Both partitions sign off. The top's
second floorplan ([runs/top_second_floorplan.rst](runs/top_second_floorplan.rst))
routes clean (global route 2,979 tracks over, 0 router violations) with an
IR drop of 0.46%. Its ECO stage ([runs/top_eco_closure.rst](runs/top_eco_closure.rst))
now brings the port registers within sign-off's window (45.9 ps against
47.15 ps; 155.5 ps in f1) by hanging late leaves and the L2 output
register's clock gate on earlier nets of the tree, puts a buffer on every
port that lacked one, adds repeaters to the returns whose edge at u_resp's
pins was too slow, and repeats its repair on fresh extraction. The
hand-off target (`make handoff`) and the I/O ECO stage (`make io-eco-gds`)
exist, and `make signoff` runs the ECO after the base.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top's sign-off (run f2) misses setup by 10.4 ps at the enables of the
  fill port's clock gates, from `l2fill_valid`, which the ECO stage reads
  14 ps better than sign-off, and slew at 2 pins of one scan link that the
  last ECO round rerouted and did not read again.
- Flat timing across the hierarchy holds setup (+8.9 ps) but misses hold
  by 5.1 ps in shift mode at the fast corner, and the project's clock-tree
  check reads 90.3 ps and 116.1 ps of skew over all sinks against 47.2 ps.
- The north-east corner of the top, where the die's fill pins, the fill
  register, `u_bank1`'s fill pins and the fill bus to `u_bank3` meet, is the
  top's weakest place: the router closed there in runs w4, f1 and f2, and
  not in w5, w7 or n3, where the layout before the ECO stage changed.
- The top holds about 10,800 hold and delay cells against the goal of
  3,000, and 36,717 cells against 25,000: the derates on its 500 ps tree
  make every input ask for 50 to 80 ps.
- u_resp buffers its return inputs up to 98 um inside its pins, so its pins
  load the banks' M7 returns with up to 32 fF. Buffered at the pins (run
  n1) u_resp signs off, but the top rebuilt on it did not route (run n3),
  so the top's ECO stage adds repeaters instead.
- The I/O ECO revision ([runs/io_eco.rst](runs/io_eco.rst)) moves the 617
  L2 ports to the east edge with the tree frozen, counts added and moved
  instances, and proves the netlist equal to the RTL. On the second
  floorplan's base it cannot route the north-east corner clean: 523 nets
  cross the north channel above `u_bank1` against 621 tracks, and the
  repair rounds reroute part of the hub (run i8: 3,048 router violations,
  setup -247.6 ps; run i10: 2,791 violations). Its build in run f2 stopped
  on the base's new port buffers, which its size sweep now leaves alone;
  run i11 on f2's base then left 1,468 violations and 104 shorts, missed
  setup by 31.5 ps on the L2 fills and clock-pin slew (104.2 ps) on the
  address registers moved beside their pins.
- The hand-off of the base revision (`make BLOCK_VIEWS=routed handoff-base`)
  was written from run f2's layout and passes `scripts/handoff_check.sh`;
  the ECO revision's hand-off waits for a signed-off ECO.
- `resp_skid`'s assertions still use a reset flag set in an initial block
  (a synthesis warning, and a coverage exclusion for its branch): guarded by
  the reset alone they fired from the random starts of sign-off's
  gate-level runs (run b33).
- Release 1.0 is not declared, since neither revision signs off at the top.

## Building and testing

The project needs the installed tools that [tools/README.rst](tools/README.rst)
lists (synthesis, layout, simulation and equivalence tools, KLayout,
OpenROAD and the ASAP7 platform in `$FLOW_HOME`), the sign-off command
`signoff`, and Rumur for the protocol models. `build/` holds every result
and can be removed at any time.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: design, bench, coverage and mutants at every level, the bank through global placement with its equivalence proof, the early sign-off runs, the floorplan and scan check and the self-test of the project's own checks |
| `make sim` | every run of the testbench in the four-state simulator |
| `make model` | the two protocol models (outside CI) |
| `make place` | every level through placement, with layout pictures |
| `make gds-l1_bank views-l1_bank` | a partition to GDS and its LEF and Liberty views |
| `make signoff` | the partitions to GDS and views, then the top on their routed views, then `signoff run` on each level, the project's own checks on the final layouts, and the I/O ECO revision of the top with its own sign-off |
| `make io-eco-gds` | the I/O ECO revision of the top on the base's routed database |
| `make handoff` | the hand-off views of both revisions under `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF per corner, SDC per mode) |
| `make -f scripts/checks.mk checks` | the project's own checks: four-state reset, scan shift through every chain, SLVT share, flat timing, clock tree, partition utilization and channel widths |

The sign-off configurations are in [signoff/](signoff/), with the locked
limits beside them and the open items in `signoff/pending`. Only SIGNOFF PASS
from `signoff run` counts as signed off.
