# Dillane-L1

Dillane-L1 is the virtually tagged L1 data cache of a GPU shader core: 64 KB
in four banks of 16 KB, 128-byte lines interleaved across the banks, four
request lanes, write-through stores, tree-PLRU replacement, page summaries
for shootdowns and a 32-entry outstanding-load table per bank. It is built in
ASAP7 for 1.06 GHz (943 ps) at the slow corner (SS, 0.63 V, 100 C) as three
levels: the top `l1_cache`, the bank partition `l1_bank` (placed four times)
and the response partition `l1_resp`. The specification is in
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![l1_cache routed, with the four banks and u_resp](runs/l1_cache.png)

**Status: not signed off.** The two partitions give SIGNOFF PASS. The top
routes only with the overflow of its global route, and its sign-off run
fails, so the design as a whole is not signed off. The RTL is frozen. The
figures below come from run t7, one `make signoff` from a clean checkout of
commit c5124ce (67 minutes, no step done by hand), unless a row names
another run. Each figure names the run that made it (records in
[runs/](runs/)).

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, bank | 943 ps, setup and hold met at every corner and mode | setup +4.2 ps, hold +6.4 ps; SIGNOFF PASS | t7, sign-off |
| core clock, response partition | 943 ps | setup +14.4 ps, hold +7.0 ps; SIGNOFF PASS | t7, sign-off |
| core clock, top | 943 ps | setup -49.2 ps on 2 endpoints, hold +2.1 ps, on the routes of an overflowing global route (7,198 router violations); SIGNOFF FAIL | t7, sign-off |
| request input / ready output delay | 380 / 420 ps (ECO 470 / 515) | in the top's constraints; met at the top, whose 2 late endpoints are register to register | t7 |
| response output / ready input delay | 420 / 380 ps (ECO 515 / 470) | met in u_resp's sign-off and at the top | t7 |
| L2 fill and request delay | 420 ps | in the top's constraints; met at the top | t7 |
| shootdown in / out, APB | 380 / 420 ps, 50% of 10 ns | in the top's constraints; met at the top | t7 |
| port registers | within 5% of the period of the mean arrival | met at every level | t7, sign-off |
| clock uncertainty, OCV | 28 / 8 ps, 5% (10% on SRAMs) | in every constraint set; sign-off's sdc check passes at every level | t7 |
| SLVT share | at most 25% a level | bank 7.0%, resp 4.4%, top 12.3% | t7, checks |
| load hit latency | at most 10 cycles | 8 cycles in every testbench run | bench |
| hit throughput | 128 bytes a cycle (goal at least 127) | 128.00 bytes a cycle | bench, `workload` |
| utilization | bank 56%, resp 54% | outlines sized at 56.1% and 54.1% of the core from the scan-mapped area; 59.4% and 65.0% after repair and routing (the outline check allows 64.0% for u_resp) | t7, checks |
| top channels | at most 10 um | 9.8 um; the outline check passes | t7, checks |
| die (RTL freeze) | from the strips | 295.164 x 343.170 um, 101,291 um2 | floorplan |
| IR drop | 1% a level (2% in all) | bank 0.93%, resp 0.35%; top 2.09% (VDD) and 2.22% (VSS), over its 1% share | t7 |
| routing layers | M1 to M6 partitions, M1 to M7 top | held by the floorplan check and sign-off's routing check | t7 |
| cells | bank about 20,000, resp 19,000, top 13,000 | bank 18,567 synthesized / 24,333 placed (OLT_ENTRIES = 32); resp 26,054 / 39,703; top 15,160 / 38,912 | t7 |
| 32 SRAM macros | 4 tag and 4 data a bank | 32 | all |

SRAM timing and power rest on the kit's typical-only SRAM views, so those
figures are estimates.

## What is closed and what is open

Closed: the specification ([doc/interface.rst](doc/interface.rst)), the plan
and its review table, two protocol models (`make model`), the RTL at full
size, frozen with the outline that the plan derives (Floorplan, RTL freeze),
the self-checking testbench (12 runs; lines and branches 100% at every
level after written exclusions; mutants above the bars), the constraints of
both modes, and CI. Both partitions route to GDS and views with 0 router
violations and give SIGNOFF PASS from whole sign-off runs, after an ECO stage
on the routed database ([runs/partitions_pass_through.rst](runs/partitions_pass_through.rst),
[runs/top_response_pins.rst](runs/top_response_pins.rst)). The fill beats
of banks 0 and 2 pass through banks 1 and 3, which took the fill bus out of
the top's horizontal channels (design review, A1), and most responses leave
`u_resp` on its west edge, which took them out of the channels beside it
(A4). `make signoff` builds every level from a clean checkout to GDS and
runs the sign-off command and the project's checks (runs t4, t5, t7).

Open, each with its figure in [signoff/pending](signoff/pending) and in
[runs/top_response_pins.rst](runs/top_response_pins.rst):

- `l1_cache` routes only with the overflow of its global route (6,757
  tracks; 13,465 in t4), most of it in the hub beside the north-west corner
  of `u_bank2`, in the channel below `u_resp` and in ec above it. The
  detailed router leaves 7,198 violations after the ECO stage (1,394 before
  it), and the top's sign-off run fails routing, DRC, LVS (140 shorts),
  slack (setup -49.2 ps), clocks (clock-pin slew 66.7 ps against 60 ps at
  typical on the L2 output register), electrical (slew on detoured nets, and
  895 response ports driven by `u_resp` with no buffer of the top), IR drop
  (2.22% against a 1% share) and record.
- The project's checks on the final layouts: four-state reset, scan shift
  through all 12 chains (42,834 flops), SLVT share and the top's channel
  widths pass; flat timing (setup -24.4 ps, hold -2.3 ps), the clock-tree
  check (skew 108.7 ps) and the utilization of `u_resp` (65.0% against
  64.0%) fail.
- The hand-off views of the top (LEF, Liberty) and the I/O ECO revision have
  not started; the die area (295.164 x 343.170 um) is not yet a goal of the
  locked limits.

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
| `make signoff` | the partitions to GDS and views, then the top on their routed views, then `signoff run` on each level and the project's own checks on the final layouts |
| `make -f scripts/checks.mk checks` | the project's own checks: four-state reset, scan shift through every chain, SLVT share, flat timing, clock tree, partition utilization and channel widths |

The sign-off configurations are in [signoff/](signoff/), with the locked
limits beside them and the open items in `signoff/pending`. Only SIGNOFF PASS
from `signoff run` counts as signed off.
