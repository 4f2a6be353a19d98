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

**Status: the base revision is signed off at every level; the I/O ECO
revision is not, and release 1.0 is not declared.** Run f12, one
`make signoff` from a clean checkout of commit 2cea0d0 (no step done by
hand), gave SIGNOFF PASS at `l1_bank`, `l1_resp` and `l1_cache`, with the
project's M2 and M3 gap deck in each level's DRC. Five of
the project's own checks pass on its layouts, flat timing across the
hierarchy among them; the clock-tree check across the hierarchy does not.
The I/O ECO revision builds, stays within its instance budgets and proves
equal to the RTL, but does not route clean at the north-east corner, so
its sign-off fails. The figures below come from run f10 unless a row names
another run: f12 repeated every sign-off figure and project check of f10 at
each level of the base revision (sign-off's record check passes at each).
The ECO revision's come from run i25, which f12 built (records in
[runs/](runs/), runs f10 and f12 in [runs/signoff_f10.rst](runs/signoff_f10.rst)
and [runs/signoff_f12.rst](runs/signoff_f12.rst)).
The layouts of the base revision in f10 are byte for byte those of run f9,
whose top was laid out again for the allocator's held store turns
([runs/store_turns.rst](runs/store_turns.rst)); the partitions' are those
of run f7.

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, bank | 943 ps, setup and hold met at every corner and mode | setup +17.9 ps, hold +8.3 ps; SIGNOFF PASS | f10, sign-off |
| core clock, response partition | 943 ps | setup +12.4 ps, hold +9.3 ps; SIGNOFF PASS | f10, sign-off |
| core clock, top | 943 ps | setup +25.1 ps, hold +7.6 ps; 0 router violations, DRC and LVS clean; SIGNOFF PASS | f10, sign-off |
| M2 and M3 gaps over the whole die | none under 18 nm, and none under 27 / 31 nm between line ends (the kit's spacing rules) | none at any level of the base revision; 143 in the ECO revision, all at its router violations | f12, sign-off (the project's deck) |
| request input / ready output delay | 380 / 420 ps (ECO 470 / 515) | met at the top | f10 |
| response output / ready input delay | 420 / 380 ps (ECO 515 / 470) | met; every response port has a top buffer in the response exit | f10 |
| L2 fill and request delay | 420 ps, north edge (ECO east edge) | met at the top; worst `l2req_ready` to the enable of the L2 output register's clock gate, +25.1 ps | f10, sign-off |
| shootdown in / out, APB | 380 / 420 ps, 50% of 10 ns | met at the top | f10 |
| port registers | within 5% of the period of the mean arrival | bank 22.1 ps, resp 22.8 ps, top 41.0 ps, worst of the three corners (at most 47.15) | f10, sign-off |
| clock-pin slew | 60 ps at typical | bank 26.6, resp 36.0, top 56.6 ps | f10, sign-off |
| clock uncertainty, OCV | 28 / 8 ps, 5% (10% on SRAMs) | in every constraint set; sign-off's sdc check passes at every level | f10 |
| SLVT share | at most 25% a level | worst 19.3% (top) | f10, checks |
| load hit latency | at most 10 cycles | 8 cycles in every testbench run | f10, bench |
| hit throughput | 128 bytes a cycle (goal at least 127) | 128.00 bytes a cycle | f10, bench `workload` |
| utilization | bank 56%, resp 54% | outlines sized at 56.1% and 54.1%; 59.6% and 62.0% after repair and routing, within the outline check | f10, checks |
| top channels | at most 10 um | 9.8 um; the outline check passes | f10, checks |
| die (RTL freeze) | 101,291.5 um2 (locked goal) | 295.164 x 343.170 um, 101,291 um2; the goal passes at every level | f10, sign-off |
| IR drop | 1% a level (2% in all) | bank 0.93%, resp 0.40%, top 0.47% | f10, sign-off |
| power | (no limit) | 200.7 mW at the typical corner on the sustained workload, partitions included | f10, sign-off |
| routing layers | M1 to M6 partitions, M1 to M7 top | held by the floorplan check and sign-off's routing check | f10 |
| scan | every chain shifts | 12 chains, 42,870 flops, pattern and complement shifted through each | f10, checks |
| cells | bank about 20,000, resp 19,000, top 13,000 (estimates, the locked settings; sign-off's size check allows 1.5 times as many synthesized cells) | bank 18,567 synthesized / 24,326 placed (`OLT_ENTRIES` = 32); resp 26,056 / 34,915; top 16,614 / 32,782, of them 6,964 hold and delay cells (goals 25,000 and 3,000, open); the size check passes at every level | f10, sign-off |
| 32 SRAM macros | 4 tag and 4 data a bank | 32 | all |
| flat timing across the hierarchy | met | setup +19.7 ps (func, slow), hold +6.2 ps (shift, fast): PASS | f10, checks |
| clock skew across the hierarchy | 47.2 ps | 95.5 ps (fast) and 110.7 ps (slow) over all sinks; the top's own registers spread over 95.5 ps at the fast corner, the bank's over 25.3 ps and u_resp's over 19.0 ps: FAIL | f10, checks |
| I/O ECO revision | ECO column, tree frozen, 3% / 10% of instances | on run f12's base (run i25, built by f12): 285 added and 814 moved, 1,099 of the top's 32,787 instances (limit 3,278), 0 in the partitions, proved equal to the RTL; hold met at every corner (+3.2 ps, fast), slew and load met; 1,999 router violations in sign-off's count, 1,996 of them at the north channel's east end and the north-east corner, with 143 M2 and M3 gaps and 410 markers of the kit's deck there, 99 shorts, setup -27.4 ps at `resp3_ready` into u_resp, clock-pin slew 87.3 ps; port skew 38.9 ps passes; sign-off OPEN (routing, DRC, LVS, slack, clocks, record) | i25 |

SRAM timing and power rest on the kit's typical-only SRAM views, so those
figures are estimates.

## What is closed and what is open

Closed: the specification ([doc/interface.rst](doc/interface.rst)), the plan
and its review table (findings T1 to T15 in
[doc/design_review.rst](doc/design_review.rst)), two protocol models
(`make model`), the RTL at full size, frozen with its outline, the
self-checking testbench (12 runs; lines and branches 100% at every level;
mutants caught 28 of 30 at the bank, 29 of 30 at u_resp and 29 of 30 at
the top in f10, and in control logic 20, 19 and 19 of 20; the six survivors
are traced in [runs/mutant_survivors.rst](runs/mutant_survivors.rst)), the
constraints of both modes, and CI. A bank's allocator keeps the turn of a
store head that waits for its store credit, so every store lane beside a
loading lane gets a share of the bank's stores, and the testbench's store
turn test fails on the allocator without it. The base revision signs off at every
level. The top's second floorplan
([runs/top_second_floorplan.rst](runs/top_second_floorplan.rst)) routes
clean (global route 2,315 tracks over, 0 router violations) with an IR
drop of 0.47%. Its ECO stage ([runs/top_eco_closure.rst](runs/top_eco_closure.rst))
brings the port registers within sign-off's window, buffers every port,
adds repeaters to the returns at u_resp's pins and repairs on fresh
extraction. The touch-up after it ([runs/top_touchup.rst](runs/top_touchup.rst))
repairs the last misses on OpenROAD's extraction, which equals sign-off's:
the layout tool's own extraction gives every via 0 ohm, and that, not the
choice of the port budgets' reference register, was the whole of run f2's
10 ps setup gap. The touch-up also repairs hold at the request data, mask,
address, context and id inputs and the fill data inputs and setup at the
response outputs against the earlier
reference that flat timing across the hierarchy counts the port budgets
from, so flat timing now passes, and it hangs clock gates whose enables
or port registers miss on other tree nets (runs m1 to m5; none needed it
in f9). It ends by taking out the
hold cells (2,114 in f9) that the global route's estimate of the clock wires asked
for and the routed top does not need, with the router clean and setup and
hold kept ([runs/hold_trim.rst](runs/hold_trim.rst), runs x1 to x7). The skid buffer's checks in
u_resp now stand outside synthesis with no branch for coverage to
exclude, and the specification states what status and counter reads
return in the first APB cycles after an APB reset, with a test that
catches the top's control mutant 108. The hand-off target
(`make handoff`) writes both revisions, and `make signoff` builds and
signs off the ECO revision after the base.

Open, each with its figure in [signoff/pending](signoff/pending):

- The project's clock-tree check reads 95.5 ps (fast) and 110.7 ps (slow)
  of skew over all sinks against 47.2 ps (101.5 and 131.5 ps in f7). The partitions' own trees spread
  over 40.8 ps (bank) and 39.6 ps (u_resp) at the slow corner, which leaves
  under 7 ps to align five partitions and the top's 7,382 registers, and a
  buffer on a partition's clock feed adds 2.3 to 3.3 times as much at the
  slow corner as at the fast one, where the gaps to close stand at 1.1 to
  1.2 times. Trials of the tree builder's own options
  ([runs/clock_tree_trials.rst](runs/clock_tree_trials.rst)) bring the bank
  to 23 ps at 12 ps less setup, leave u_resp near 40 ps and the top's own
  tree at 56 ps or more before routing, so no full run was made with them;
  the bound needs a hand-built distribution at the top.
- The top holds 6,964 hold and delay cells against the goal of 3,000,
  and 32,782 cells against 25,000 (10,821 and 36,723 in run f4): the
  derates on its 500 ps tree make every input ask for 50 to 80 ps.
- u_resp buffers its return inputs up to 98 um inside its pins, so its pins
  load the banks' M7 returns with up to 32 fF. Buffered at the pins (run
  n1) u_resp signs off, but the top rebuilt on it did not route (run n3),
  so the top's ECO stage adds repeaters instead.
- The I/O ECO revision ([runs/io_eco.rst](runs/io_eco.rst)) moves the 617
  L2 ports to the east edge with the tree frozen, stays within its
  instance budgets and proves the netlist equal to the RTL, but cannot
  route the north-east corner clean: about 455 nets, 294 of them on L2
  request ports, cross the north channel at its east end. The stage times
  and repairs its rounds on OpenROAD's extraction, as sign-off does, so
  the hold, slew and load that it repairs stay met at sign-off. Run i25, built
  by f12, left 1,999 router violations in sign-off's count (1,625 in the
  router's own), 1,996 of them there, and 99 shorts (i23 on f10's base:
  1,636 and 119), met hold at every corner, and missed setup by 27.4 ps
  at `resp3_ready` into u_resp, whose path is the port, its buffer and
  u_resp's pin and misses the ECO's input budget before any cell moves
  (i23: -28.1 ps; the figure
  moves by about 1 ps between layouts with the mean clock arrival that the
  budget counts from). At those violations the project's deck finds 143
  M2 and M3 gaps (16 and 8 under 18 nm, 101 and 18 between line ends under
  31 nm), which sign-off's deck does not report, and the kit's deck, on the
  fifth of the die that sign-off reads, 410 markers on M4 to V6
  ([runs/l1_cache_eco_gaps.png](runs/l1_cache_eco_gaps.png)). Clock-pin
  slew stays at 87.3 ps, worst on the L2 output register, whose address
  and context registers moved beside their pins and lengthen the leaves
  that they share. The stage does not repeat exactly from run to run:
  its router stops each route by the time left (`ROUTE_SECONDS`), so a
  slower or busier machine ends at another round (i24, the same commit's
  stage in run f11, beside other jobs: 1,098 instances, 152 gaps).
  Runs i5 to i15 tried pin groups, registers beside the pins and repairs
  ahead of the pins; none closed the corner. The
  global-route trials of run i16 (`make io-eco-trials`, on f5's base) find
  the corner short in both directions: with the pins moved, the north
  channel carries 414 to 423 nets before the corner, at its usable
  capacity, and ec below the corner already carries 453 to 473 in the
  base. Request bits taken down through the channel between the bank rows,
  the fill cluster's cells moved down ec or the pins reordered only move
  the overflow from one to the other (the best trial leaves 1,937 tracks
  over). The corner needs about 100 to 150 horizontal tracks that only a
  base placed with the ECO's corner in its budget would leave free.
- The hand-off of both revisions (`make BLOCK_VIEWS=routed handoff-base
  handoff-eco`) was written from run f10's base layouts and run i23's ECO
  top, and both pass `scripts/handoff_check.sh`; the ECO revision's views
  are of a layout that does not sign off.
- The partitions are still extracted by the layout tool, with vias at
  0 ohm, for their ECO stage, their timing views and their hand-off SPEF;
  their own sign-off extracts them with the kit's via values and passes.
  For the bank's slow view the clock insertion came out 257.4 ps from
  OpenROAD's extraction against 258.8 ps from the flow's (probe on f2's
  layout), so the views stand, but they were not rewritten.
- Release 1.0 is not declared, since the I/O ECO revision does not sign
  off.

## Building and testing

The project needs the installed tools that [tools/README.rst](tools/README.rst)
lists (synthesis, layout, simulation and equivalence tools, KLayout,
OpenROAD and the ASAP7 platform in `$FLOW_HOME`), the sign-off command
`signoff`, and Rumur for the protocol models. `build/` holds every result
and can be removed at any time.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: design, bench, coverage and mutants at every level, the testbench's RTL runs with the L2 request port check bound in, the bank through global placement with its equivalence proof, the early sign-off runs, the floorplan and scan check and the self-test of the project's own checks |
| `make sim` | every run of the testbench in the four-state simulator, with a check bound into the L2 request port that no write-through waits at a queue head for its store data |
| `make model` | the two protocol models (outside CI) |
| `make place` | every level through placement, with layout pictures |
| `make gds-l1_bank views-l1_bank` | a partition to GDS and its LEF and Liberty views |
| `make signoff` | the partitions to GDS and views, then the top on their routed views, then `signoff run` on each level and the project's own checks on the final layouts, with the I/O ECO revision of the top built beside them, then its own sign-off |
| `make io-eco-gds` | the I/O ECO revision of the top on the base's routed database |
| `make io-eco-trials` | global-route trials of the I/O ECO's pins and moves on the base's routed database, which count the nets across the north channel and ec (run i16) |
| `make handoff` | the hand-off views of both revisions under `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF per corner, SDC per mode) |
| `make -f scripts/checks.mk checks` | the project's own checks: four-state reset, scan shift through every chain, SLVT share, flat timing, clock tree, partition utilization and channel widths |

The sign-off configurations are in [signoff/](signoff/), with the locked
limits beside them and the open items in `signoff/pending`. Only SIGNOFF PASS
from `signoff run` counts as signed off.

Sign-off's DRC on ASAP7 runs the flow's KLayout deck, whose M1 to M3
spacing rules drop each marker that touches an edge of another length
class than the rule's (S.1, 18 nm, any edge under 36 nm), so a gap at a
line end or a via's landing is not reported, however small; on
the top it also reads only a fifth of the 10 um windows (210 of 1,050),
which `--seed` draws. The project's deck
[signoff/metal_gaps.drc](signoff/metal_gaps.drc) stands in for those
gaps: every level's configuration runs it through `decks.own`, on M2 and
M3 over the whole die, for gaps under 18 nm at any edge and line ends
closer than 27 or 31 nm, and `checks-selftest` sees it catch each kind of
gap in a generated layout (S.1 on M2 and M3, S.3 and S.4-5 on M3), and
pass over a pair at exactly 18 nm. It does not measure the 25 nm between a
line end and a long edge, which the router's rules do not ask (the deck's
comments give the reason), nor M1. The kit's other rules are read on the
drawn windows alone; the router's own check, over the whole die, finds
nothing in the base revision. `make eco-gap-picture` draws the ECO
revision's gaps.
