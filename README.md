# Tropea-SO

Tropea-SO is the stream-output unit of a GPU geometry front end, built in
ASAP7 for a 1.1 GHz clock. Four shader clusters send post-transform vertices as
128-bit attribute streams. Each cluster is served by one copy of the partition
`so_cluster`, which holds 32 vertices in four SRAM banks and packs their
declared components for up to four memory buffers. The top `tropea_so`
restores draw order across the clusters, decides in its commit loop whether
each primitive fits every enabled buffer, combines the data into 64-byte lines
and writes them to L2 through a 512-bit AXI4 write master. A 512-bit position
bus of the setup unit passes through the top in exactly two register stages.

![so_cluster after detailed routing: four banks along the north edge, cell density in blue](runs/so_cluster_final.png)

The partition after detailed routing (run cluster-17): the four
`fakeram_256x128` banks along the north edge, the middle pair 12 um apart for
the attribute wires, with the intake, crossbar and packers in the band below
and the lower parts of the two pin channels. The top's routed layout
(run top-8) is in [runs/tropea_so_final.png](runs/tropea_so_final.png): the
partitions in the corners, the reorder SRAMs along the spine and the
line-store pair in the east zone.

## Status

The block is **not signed off**. Both levels are synthesised at full size,
placed, given clock trees and routed to GDS. The partition has had a full
`signoff` run (run cluster-17, the committed flow rebuilt from synthesis),
repeated with the same figures and verdicts on a replaced machine (run
cluster-18). The top has had every check but routing, DRC, levels, goals, faults and
record, which did not finish (run top-7). The RTL of both levels is
**frozen** at commit 0a55ec5, the merge of the top's second
timing pass. From then on an RTL change needs a reason from a report, a
review finding or a failing test, given in its commit.

The partition meets setup with its clock tree and misses by 60.4 ps after
routing, where no repair runs, and its clock tree meets `signoff`'s
clock-pin slew and port-register checks (run cluster-17). Its outline grew to
170.1 x 130.95 um to hold 47% utilisation with the cells that synthesis gave,
and its middle banks stand 12 um apart so that the attribute wires can drop
between them (runs/cluster_congestion.rst).

With the second timing pass the top misses setup by 9.7 ps after detailed
placement with an ideal clock (run top-8), against 48.2 ps in run top-7. Its
clock tree is now built to the plan's structure: the partitions and SRAMs
are tapped from the register tree after it is built, and clock gates with
more than 32 registers are split by place (runs/top_second_pass.rst). Setup
after the tree improved from -484.4 to -324.0 ps and the routed top misses by
375.5 ps (run top-8, against 676.7 ps in run top-7). The tree's skew is
still the limit: register clock arrivals spread from 670 to 903 ps at SS,
the first position stage is clocked up to 130 ps after the mean, and timing
repair after the tree does not finish at the top in useful time, so hold is
not repaired. The global route's overflow fell from 2,061 to 808 with rows in the strips
between the partitions and the die edges, and the detailed router, bounded
to three rounds, leaves 8,739 violations in the spine beside the east queue
SRAMs.

Run top-10 rebuilt the top from synthesis with its M5 power straps 5.4 um
apart, as in the partition, in place of 10.8 um, to bring the static drop
within 2% (runs/top_rebuild.rst). The flow's own drop analysis read 1.54% on
VDD and 1.65% on VSS on its placement, against 2.79% and 2.93% with the old
grid (estimates), but the global route
overflowed by 3,125 against the stage's limit of 2,500 (808 in run top-8),
so the pitch returned to 10.8 um. Trials on run top-10's placement then
gave the flow its present tree and grid (runs/top_clock_gates.rst,
runs/top_grid_zone.rst): clock gates copied for every 12 registers on ICGx3
and handed to stand-in flip-flops while one tree is built from the clock
port, and M5 straps every 5.4 um over the east zone only. Run top-11, with
the old settings, reached a bounded detailed route (8,952 violations)
before its machine was replaced, and run top-12 tried the new settings to
the global route on early partition views. Run top-13, the committed flow
on the routed partition of run cluster-18, is the top that the next full
`signoff` run is to judge; its stages and figures so far are in
runs/top_rebuild.rst.

Open items, each also in `signoff/pending` where `signoff` judges it:

- Top size: 119,529 cells at synthesis against at most 51,000 (1.5 times the
  limit of 34,000). The reorder store's word metadata and the combiner's
  rotators and line registers are the bulk (see the Tropea-SO specification,
  section 1.4). No function was cut to reduce it.
- Top timing: setup -375.5 ps and hold -170.4 ps at SS, -150.9 ps at FF on
  extracted parasitics (run top-8), from the clock tree's skew and without
  repair after the tree. With the present tree, run top-13 reads setup
  -327.1 ps and hold -181.4 ps at SS and -169.3 ps at FF at its global
  route (placement-stage estimates of the flow, no repair).
- Top routing: 8,739 detailed-route violations after three bounded rounds
  (run top-8); LVS reads 456 shorts on run top-7's layout, and DRC did not
  finish (38,712 markers in its first 51 of 533 windows, most of them in
  rules that stock blocks break too and that the check does not judge).
- Top clocks and IR drop (run top-7): clock-pin slew up to 337.1 ps at TT,
  port registers up to 101.6 ps off the mean arrival, static drop 2.63% on
  VDD and 3.83% on VSS against 2%. A denser M5 grid over the whole die
  overflowed the global route (run top-10); the flow now adds the denser
  straps over the east zone only (from run top-13), which sign-off has not
  yet judged.
- Top clock tree: on run top-12's global route, SRAM clock pins (25 fF
  each) that the tap correction moved onto upper tree nets load those
  nets: one leaf below such a net sees a 250 ps input edge and takes
  185.8 ps at SS (wire and buffer) against about 35 ps for each buffer
  above it, and its registers make the worst hold misses, beside the
  reorder SRAMs. A buffer at each SRAM tap, as the partitions already have, is the
  next change to the tree; it is not yet made.
- Partition timing after routing: setup -60.4 ps at SS, hold -16.1 ps at FF
  and 55 pins over the slew limit (run cluster-17), with no repair round
  after the detailed route.
- `LANES` is 4. The RTL is written for `LANES` from 2 to 4, but at 2 it
  fails the benches with wrong data, so only 4 is in use.
- Four mutants survive at the top: two where the interface leaves word
  boundaries free, one whose change the commit loop hides, and one in the
  line store's early empty flag, which no test at the ports can see because
  the AXI master's own count of unanswered lines already holds `axi_idle`
  low whenever the store holds a line; the bars are met
  (runs/bench_mutants.rst).

## Targets and measured results

The table below gives each target of the specification against the latest
measurement. Figures that rest on the typical-only SRAM views are estimates,
and every timing figure here rests on them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps | partition -60.4 ps routed (`signoff`); top -9.7 ps after placement with an ideal clock, -324.0 ps after the tree, -375.5 ps routed (flow extraction), -676.7 ps on the first routed top (`signoff`) | cluster-17, top-8, top-7 |
| Hold at SS and FF, 8 ps | met | partition -16.1 ps at FF on 243 endpoints (`signoff`); top -170.4 ps at SS and -150.9 ps at FF routed, not repaired (flow extraction) | cluster-17, top-8 |
| Scan shift | 100 MHz, full scan | 4 chains per partition (1,477 to 1,478 flip-flops), 16 at the top (3,615 to 3,617 flip-flops, each led by one partition chain); the shift simulation passes through every chain of the routed partition and of the placed top with the placed partition in its four copies (`tests/scan`) | cluster-17, top-8 |
| Port budgets | cl 360, cmd 450, pos 400, axi 450 ps, others 40% | written in both levels' constraints; `signoff` sdc passes on both levels | cluster-17, top-7 |
| Port registers within 30 ps of the mean clock arrival | 30 ps | partition passes (`signoff` clocks); top 565 of 1,782 port registers up to 101.6 ps off at SS | cluster-17, top-7 |
| Clock-pin slew at TT | at most 60 ps | partition passes; top 337.1 ps on 525 pins | cluster-17, top-7 |
| SRAM clock lead on their writers | 30 to 50 ps | top 20 to 82 ps after the tap correction (placement parasitics) | top-9 |
| Partition outline | about 1.3:1 at 47% | 170.1 x 130.95 um (1.30:1), 46.6% after placement, 49.2% routed | cluster-17 |
| Top outline | about 1.6:1, channels at most 10 um, partitions at most 5 um from the edges | 649.7 x 411.5 um (1.58:1), 8.3 um between the partitions, 4.8 to 4.9 um to the die edges | top-8 |
| Routing layers | partition M1-M5, top M1-M7 | partition routed on M1-M5 with 0 violations (`signoff` drc passes); top routed on M1-M7 with 8,739 router violations after three bounded rounds (global route overflow 808) | cluster-17, top-8 |
| SLVT share | at most 28% of cells | partition 2.2%, top 1.2% | cluster-17, top-8 |
| Static IR drop | 3% (1% partition, 2% top) | partition passes `signoff` ir; top 2.63% on VDD and 3.83% on VSS (`signoff` ir, an estimate on typical-only SRAM views) | cluster-17, top-7 |
| Partition cells | 25,000 planned, limit 50,000 | 31,188 at synthesis, 35,728 routed (`LANES` 4) | cluster-17 |
| Top cells | 17,000 planned, limit 34,000 | 119,529 at synthesis, 141,950 routed | top-8 |
| Line rate (`bench_line_rate_pct`) | at least 95 | 100 | top bench, workload |
| Commit rate (`bench_commit_rate_pct`) | at least 95 | 100 | top bench, workload |
| Packing rate (`bench_pack_rate_pct`) | at least 95 | 100 | partition bench, workload |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 of 30 and 17 of 20; partition 30 of 30 and 20 of 20 | signoff mutants |
| RTL coverage by the benches | 90% of lines and branches | top 99.9% and 99.6%; partition 100% and 99.5% | signoff coverage, in CI |

The partition's full `signoff` run (run cluster-17) passes 27 checks, DRC,
LVS, IR drop, clocks, equivalence, the RTL match, gate-level simulation and
crossings among them, and leaves slack and electrical open. The top's full
`signoff` run on its first routed layout (run top-7, before the second RTL
pass) passed 15 checks, sdc, constrained, exceptions, crossings, grid, power
and the mutants among them, failed equivalence and the RTL match (the
partitions' scan inputs, and unpaired registers of the commit loop),
gate-level simulation (a bench fault), clocks, IR drop and macros (a
partition LEF older than the routed one), and left size, slack and
electrical open. The machine's memory limit stopped that run in its routing
check after 3 h 47 min, while a detailed route ran beside it, so routing,
DRC, LVS and the project checks ran again on their own. LVS failed on 456
shorts from the bounded detailed route, and DRC did not finish: its 533
windows take about 11 hours on 4 threads, and the first 51 gave 38,712
markers, most of them in rules that stock blocks break too and that the
check counts without judging (a via exactly as wide as its metal, and M4's
parallel run length). The top is
therefore not yet signed off in full (runs/top_signoff.rst).

On the second routed top (run top-8) a partial run passed
equivalence (with the partitions' scan inputs now left on their ports), the
RTL match, structure and placement. The top bench's gate-level runs, which
failed from random starts in run top-7 because the bench offered traffic
before reset had acted, pass from all starts on run top-7's netlists since
the bench was corrected. The project's flat timing over both levels was run
on run top-7 and fails by -676.7 ps setup and -261.4 ps hold at SS (see
`signoff/pending`); it needs a sign-off run's parasitics, so it was not run
on run top-8. The project's floorplan and scan check passes on both routed
layouts (runs cluster-17 and top-8), and its clock-target check fails on
both: the SRAM clocks' lead on each writer and the port registers' window
are missed at both levels (figures in `signoff/pending`).

Runs are listed in [runs/runs.csv](runs/runs.csv) with a record of each one
that decided something.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS signs a level off), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3.11 and the ASAP7 kit of the flow's platform folder.

## Test command

    make test

This is what continuous integration runs (`.ci/run`). It runs the model's
self-test, `signoff run --only lock,design,bench,coverage` and the mutants on
each level, the partition's flow through global placement with its gates,
the floorplan and scan check, `signoff run --early` on each level, the
four-state reset simulation of both levels' RTL, the scan shift simulation
of the placed partition, and each of the project's checks on its damaged
input, where it must report a fault.

`make signoff` rebuilds both levels to GDS and runs `signoff` on each, then
the project's own scripts: flat timing across the hierarchy
(`flow/scripts/flat_timing.tcl`), the clock targets
(`flow/scripts/check_clock.tcl`), the floorplan and scan targets
(`flow/check_floorplan.tcl`), the four-state reset simulation of the
netlists (`tests/xprop`) and the scan shift simulation through every chain
(`tests/scan`). It takes hours and runs outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the partition (`cluster/`), the top (`top/`) and shared wrappers (`common/`) |
| `sim/` | simulation models of the 64x256 SRAM and of the clock-gate cell |
| `model/` | Python reference model and case generators |
| `tests/cases/` | bench inputs and expected results, generated by `model/`, and the hand-written damaged inputs of the own checks |
| `tests/scan/`, `tests/xprop/` | the scan shift simulation and the four-state reset simulation |
| `tb/` | the self-checking benches of both levels |
| `flow/` | constraints by mode, flow settings and the implementation stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
