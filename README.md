# Dillane-L1

Dillane-L1 is the virtually tagged L1 data cache of a GPU shader core: 64 KB
in four banks of 16 KB, 128-byte lines interleaved across the banks, four
request lanes, write-through stores, tree-PLRU replacement, page summaries
for shootdowns and a 32-entry outstanding-load table per bank. It is built in
ASAP7 for 1.06 GHz (943 ps) at the slow corner (SS, 0.63 V, 100 C) as three
levels: the top `l1_cache`, the bank partition `l1_bank` (placed four times)
and the response partition `l1_resp`. The specification is in
[doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![l1_cache placed, with the four banks and u_resp](runs/l1_cache.png)

**Status: not signed off.** The two partitions give SIGNOFF PASS (`l1_bank`
run b9, `l1_resp` run r10); the top does not route yet, so the design as a
whole is not signed off. The figures below come from commit 34eed84,
and each names the run that made it
(records in [runs/](runs/)).

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, bank | 943 ps, setup and hold met at every corner and mode | setup +3.9 ps, hold +6.3 ps; SIGNOFF PASS | b9, sign-off |
| core clock, response partition | 943 ps | setup +4.8 ps, hold +5.9 ps; SIGNOFF PASS | r10, sign-off |
| core clock, top | 943 ps | placed only, ideal clocks: -52.7 ps on one output (`l2req_data[38]`, a 1.9 times detour); global route overflows, not routed | t1, g6 |
| placed timing, every level (trial-netlist milestone) | WNS no worse than -47 ps | bank +25.2, resp -30.8, top +29.2 ps on the earlier top floorplan; top -52.7 ps on the current one | k1, t1 |
| request input / ready output delay | 380 / 420 ps (ECO 470 / 515) | met at the placed top (ideal clocks); not signed off | k1 |
| response output / ready input delay | 420 / 380 ps (ECO 515 / 470) | u_resp budgets met in its sign-off; top not routed | r10 |
| L2 fill and request delay | 420 ps | met at the placed top; not signed off | k1 |
| shootdown in / out, APB | 380 / 420 ps, 50% of 10 ns | met at the placed top; not signed off | k1 |
| clock uncertainty, OCV | 28 / 8 ps, 5% (10% on SRAMs) | in every constraint set; sign-off's sdc check passes | b9, r10 |
| SLVT share | at most 25% a level | bank 7.5%, resp 4.0%, top 11.4% | p6, r8, p11 |
| load hit latency | at most 10 cycles | 8 cycles in every testbench run | bench |
| hit throughput | 128 bytes a cycle (goal at least 127) | 128.00 bytes a cycle | bench, `workload` |
| utilization | bank 56%, resp 54% | outlines sized at 56.0% and 54.1%; 59.3% and 64.1% after repair and routing | b9, r10 |
| top channels | at most 10 um | 9.8 um | p11 |
| IR drop | 1% a level (2% in all) | bank 0.94%, resp 0.29%; top not run | b9, r10 |
| routing layers | M1 to M6 partitions, M1 to M7 top | held by the floorplan check and sign-off's routing check | b9, r10 |
| cells | bank about 20,000, resp 19,000, top 13,000 | bank 17,210 synthesized / 22,757 placed (OLT_ENTRIES = 32); resp 26,054 / 38,849; top 15,022 / 23,681 | b9, r10, t1 |
| 32 SRAM macros | 4 tag and 4 data a bank | 32 | all |

SRAM timing and power rest on the kit's typical-only SRAM views, so those
figures are estimates.

## What is closed and what is open

Closed: the specification ([doc/interface.rst](doc/interface.rst)), the plan
and its review table, two protocol models (`make model`), the RTL at full
size, the self-checking testbench (12 runs; lines and branches 100% at every
level after written exclusions; mutants above the bars), the constraints of
both modes, the flow through placement at every level, and CI. Both
partitions route to GDS and views with 0 router violations and give
SIGNOFF PASS from whole sign-off runs, after an ECO stage on the routed
database ([runs/bank_signoff_b9.rst](runs/bank_signoff_b9.rst),
[runs/resp_signoff_r10.rst](runs/resp_signoff_r10.rst)).

Open, each with its figure in [signoff/pending](signoff/pending) and in
[runs/](runs/):

- `l1_cache` is placed but does not route: global route overflows by 60,960
  tracks (run n2, [runs/top_route.rst](runs/top_route.rst), after runs g1 to
  g6 in [runs/top_channels.rst](runs/top_channels.rst)). The north channel
  above `u_bank1` carries the store data and fill buses, as the second review
  predicted, and moving the fill logic into the east channel moves the load
  there; the east channel is 39% short of tracks at its edge. No sign-off run
  of the top's layout exists. The placed top of run t1 was 5.7 ps past the
  47 ps mark of the trial-netlist milestone on one output, and its clock stage
  in run n2 read -50.9 ps.
- The outline is not frozen, so the RTL freeze, the die area goal, the
  hand-off views of the top and the I/O ECO revision have not started.
- Flat timing across the hierarchy has run only on placed netlists without
  parasitics (setup -15.2 ps, hold before the clock tree), and the clock
  tree check of the top has no tree to judge.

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
| `make signoff` | every level from a clean build to GDS, then `signoff run` on each level and the project's own checks |
| `make -f scripts/checks.mk checks` | the project's own checks: four-state reset, scan shift through every chain, SLVT share, flat timing, clock tree |

The sign-off configurations are in [signoff/](signoff/), with the locked
limits beside them and the open items in `signoff/pending`. Only SIGNOFF PASS
from `signoff run` counts as signed off.
