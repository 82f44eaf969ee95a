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

![so_cluster as routed: four banks along the north edge, cell density in blue](runs/so_cluster_final.png)

The partition as routed with the port mends (run cluster-27): the four
`fakeram_256x128` banks along the north edge, the middle pair 12 um apart for
the attribute wires, with the intake, crossbar and packers in the band below
and the lower parts of the two pin channels. The top's routed layout with
the port mends (run top-35, final stage) is in
[runs/tropea_so_final.png](runs/tropea_so_final.png): the partitions along
the north and south edges of the west part, the reorder SRAMs along the
spine and the line-store pair in the east zone.

## Status

The block is **not signed off**: no level or revision has a SIGNOFF PASS
with the port mends, and the top and the ECO revision have not had a whole
`signoff` run with them. The last finished layout of each level and
revision is given below; each carries the three port mends.

| Level or revision | Last finished layout | Recorded in commit | `signoff` on it |
|---|---|---|---|
| Partition `so_cluster` | run cluster-27, to GDS and views; built again from the files of commit 907edea with the same figures at every stage | 17877c8 | whole run SIGNOFF OPEN: 27 checks pass, setup misses by 28.1 ps on 22 endpoints of the declaration sequencer, a miss that three attempts have not closed; before the mends run cluster-24 was SIGNOFF PASS |
| Top `tropea_so` | run top-35, to its final stage with threshold swaps and GDS, on run cluster-27's views | a52b987 | timing group only: setup -3.9 ps at SS on one endpoint, hold met at every corner, electrical, parasitics and corners pass; the whole run has not been made (run top-13, from the frozen RTL, was SIGNOFF FAIL) |
| ECO revision | run eco-3, the ECO stage on run top-35's final stage before its threshold swaps | 76c907a | not run; the stage made no timing repair (-38.0 ps of setup by the flow's figures), and its base has changed since |

From commit 907edea on, the top's repair rounds keep a 20 ps setup margin,
its final stage's threshold swaps take a path's launching flip-flop too,
and the ECO stage repairs timing after the patch's route with the base
top's cells kept at their size. No layout of the top or of the ECO revision
has been finished from those commits: the top's rebuild from them (run
top-36) repeated run top-34's placement and run top-35's tree, and its
global route reads -1.9 ps of setup against run top-35's -27.6 ps; its
detailed route had not finished when this was written (runs/port_faults.rst,
section 5.5).
Every open item stands in `signoff/pending` with its figure, and the run
records are under `runs/`.

The RTL of both levels is frozen at commit 0a55ec5. Since then it has
changed only for a report, a review finding or a failing test:

- the top's logic depth (the reorder merge cut at the spine's midpoint, no
  AXI ready input on a clock-gate enable, registered line-store ready,
  combiner grant, word room and draw flag; runs/top_logic_depth.rst);
- `LANES` of 2 and 3, which failed both benches (runs/lanes.rst; the
  fix left the partition at 4 lanes equal to the frozen RTL, proved on the
  commit of the proof by `make equiv-lanes4`);
- the line store's rate after an AXI stall, found by a bench run that the
  review of these changes and of the ECO asked for (doc/design_review.rst,
  cases 22 to 30);
- a loop over packed arrays in the combiner's line multiplexer written with
  constant indices, which Icarus needs for the four-state reset simulation;
- the commit loop's combine term kept as one net per buffer, so that the
  ECO changes a few cells (run eco-2: 17 added, against 943 in run eco-1;
  proved equal to the previous loop; runs/eco_physical.rst);
- each buffer's last-vertex compare in the partition's declaration
  sequencer held in a register, since every routed setup miss of run
  cluster-21 started there (runs/cluster_closure.rst);
- each reorder queue's metadata entries written a cycle after the SRAM
  write, from registers, since most of run top-29's worst setup misses
  (up to -79.4 ps) ended on queue 1's entries; the queue is proved equal at
  its ports to the previous RTL by `make equiv-queue`
  (runs/top_queue_meta.rst);
- the AXI master's ready inputs taken off its 562-bit line multiplexer,
  which they reached through six buffer levels in run top-29 (-85.6 ps);
  the master is proved equal at its ports by `make equiv-axi-wr`, on the
  tree of the commit that proved it (runs/top_axi_out.rst);
- three port faults, each with a test in the top bench that failed before
  its mend (runs/port_faults.rst): `axi_idle` now stays low from the last
  word of a flush or counter write until its lines are answered; each
  partition takes a primitive's first beat only inside its draw's window
  of sequence numbers that the reorder store has not started (new `cfg_win_`
  ports), so a reused draw number no longer meets an older draw's
  declarations; and `axi_awvalid` and `axi_wvalid` fall just after the
  first edge that samples `rst_n` low.

The top's tree is now designed from the floorplan in place of the tree
builder's (runs/top_clock_trunk.rst), and the scan chains of both levels are
ordered by clock leaf after the tree (runs/cluster_scan_order.rst,
runs/top_commit_region.rst). Run top-35 is the top routed with the
present RTL, tree and grid (runs/port_faults.rst).

Two revisions are built from this repository. The base revision ignores
the independent overflow bit of the mode packet. The ECO revision adds the
independent overflow mode (Tropea-SO specification, section 11) as patches
in `eco/`, which `make eco-rtl` applies to a copy of the frozen sources, so
that make still rebuilds the base. Its bench passes all 12 runs on the
patched RTL, the port cases among them, and its physical ECO is a scripted stage on the base top's
routed database (runs/eco_physical.rst).

Chip integration and the hand-off views of both revisions (`make handoff`) are described in doc/integration.rst.

## Targets and measured results

The table below gives each target of the specification against the latest
measurement. Figures that rest on the typical-only SRAM views are estimates,
and every timing figure here rests on them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps | partition -28.1 ps routed with the port mends, on 22 endpoints of the declaration sequencer (`signoff`), +0.5 ps before them (cluster-24); top with the port mends -3.9 ps on 1 of 43,171 endpoints, into queue 3's lower SRAM on an all-SL path (`signoff` timing group only, final stage after its threshold swaps; -4.3 ps on 8 endpoints before them); top -399.2 ps routed on 7,194 endpoints (`signoff`, frozen RTL, no repair) | cluster-27, cluster-24 (117edae), top-35, top-13 (4daa2fc) |
| Hold at SS and FF, 8 ps | met | partition +3.2 ps at FF with the port mends (`signoff`; cluster-24 +1.1 ps); top with the port mends met at SS, TT and FF in both modes (`signoff` timing group only, after the threshold swaps; -7.5 ps at FF from `cmd_data[62]` before them); top -202.0 ps at SS and -171.7 ps at FF routed, not repaired (`signoff`, frozen RTL) | cluster-27, cluster-24, top-35, top-13 |
| Scan shift | 100 MHz, full scan | 4 chains per partition (1,477 to 1,478 flip-flops), 16 at the top (3,615 to 3,617 flip-flops, each led by one partition chain); the shift simulation passes through every chain of the routed partition and of the routed top with the routed partition in its four copies (`tests/scan`) | cluster-18, top-13 |
| Port budgets | cl 360, cmd 450, pos 400, axi 450 ps, others 40% | written in both levels' constraints; `signoff` sdc passes on both levels | cluster-17, top-13 |
| Port registers within 30 ps of the mean clock arrival | 30 ps | partition passes (`signoff` clocks); top 104 of 2,344 port registers out of their window at SS (15 of 690 inputs, worst 0.5 ps over; 89 of 1,640 outputs, worst 4.0 ps early) and 113 at FF (project's clock check, placement estimate for the clock wires); 909 of 1,768 over at SS with the tree builder (`signoff` clocks) | cluster-17, top-35, top-13 |
| Clock-pin slew at TT | at most 60 ps | partition passes (`signoff` clocks); top 8 pins over 60 ps, worst 75.7 ps on a reorder SRAM (project's clock check, placement estimate); 519.4 ps on 7,706 of 34,230 pins with the tree builder (`signoff` clocks) | cluster-21, top-35, top-13 |
| Top register skew and insertion delay at SS | at most 50 ps, below 500 ps | 54.2 ps at SS (45.9 at TT, 45.7 at FF), arrivals 486.0 to 540.3 ps with the designed trunk (project's clock check on the final stage, placement estimate for the clock wires); 410.1 ps and 639 to 1,050 ps with the tree builder | top-35, top-23 |
| SRAM clock lead on their writers | 30 to 50 ps | top 9.4 to 76.8 ps per writer at SS and -4.4 to 47.3 ps at FF; none of the ten SRAMs within the range at every corner (project's clock check) | top-35 |
| Partition outline | about 1.3:1 at 47% | 170.1 x 130.95 um (1.30:1), 46.6% after placement, 49.2% routed | cluster-17 |
| Top outline | about 1.6:1, channels at most 10 um, partitions at most 5 um from the edges | 649.7 x 411.5 um (1.58:1) and 8.3 um between the partitions (project's floorplan check), 4.8 to 4.9 um to the die edges (top-8, same floorplan) | top-13 |
| Routing layers | partition M1-M5, top M1-M7 | partition routed on M1-M5 with 0 violations (`signoff` drc passes, run cluster-27); top routed on M1-M7 with 0 router violations and no global route overflow (run top-35; 9,407 on run top-13) | cluster-27, top-35 |
| SLVT share | at most 28% of cells | partition 2.2%, top 1.2% (1,686 of 138,021 cells) | cluster-18, top-13 |
| Static IR drop | 3% (1% partition, 2% top) | partition passes `signoff` ir; top 3.25% on VDD and 3.39% on VSS at partition 1's supply pins (`signoff` ir); with the new grid 1.76% and 1.71% at worst by the flow's analysis calibrated to `signoff` on the same layout (all estimates on typical-only SRAM views) | cluster-17, top-13, grid d9073ce |
| Partition cells | 31,000 after the first synthesis, limit 50,000 | 31,636 at synthesis, 34,857 routed (`LANES` 4) | cluster-27 |
| Top cells | 110,000 after the first synthesis, limit 220,000 | 119,529 at synthesis (`signoff` size passes), 138,021 routed, 110,930 by `signoff` without buffers and ties; 138,507 placed with the new RTL | top-13, top-21 (cc4e13d) |
| Line rate (`bench_line_rate_pct`) | at least 95 | 100 | top bench, workload |
| Commit rate (`bench_commit_rate_pct`) | at least 95 | 100 | top bench, workload |
| Packing rate (`bench_pack_rate_pct`) | at least 95 | 100 | partition bench, workload |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 of 30 and 17 of 20; partition 30 of 30 and 20 of 20 | signoff mutants |
| RTL coverage by the benches | 90% of lines and branches | top 99.9% and 99.6%; partition 100% and 99.5% | signoff coverage, in CI |

The partition's latest whole `signoff` run, on the layout of run
cluster-27 built again from the files of commit 907edea, is SIGNOFF OPEN
with 27 checks passed and slack open; on the same layout the project's
floorplan check, scan shift simulation and four-state reset simulation
pass and its clock-target check misses 18 targets (`signoff/pending`). The
top's only whole run (run top-13, from the frozen RTL) passed 20 checks
and left routing, IR drop, DRC, LVS, slack, clocks, electrical and levels
open, with record failed; the project's flat timing, clock-target check
and floorplan check on that layout are in `signoff/pending` and
runs/top_signoff.rst.

## Open items

Each is in `signoff/pending` with its figure where `signoff` or a project
script judges it.

- Top timing with the port mends (runs/port_faults.rst): on run top-35's
  final stage `signoff`'s timing group reads -3.9 ps of setup at SS on one
  endpoint, from queue 0's `head_busy` into queue 3's lower SRAM, whose
  clock arrives 139 ps before the launching register's, on a path whose
  combinational cells are all SL already; hold is met at every corner. Each
  repair round routes every net again (a route that kept the other nets'
  wires stopped with DRT-1231), which moved slack by 14 ps and more on
  paths that no round touched, so from commit 907edea on the rounds keep a
  setup margin of 20 ps and the final swaps take launching flip-flops too;
  no layout has been finished with them. The top's whole `signoff` run has
  not been made, so its routing, IR drop, DRC and LVS rows in
  `signoff/pending` still give run top-13's figures.
- Top clock tree: on run top-35's final stage the project's clock check
  misses 38 targets: register skew 54.2 ps at SS against 50 ps, latest
  arrival 540.3 ps against 500 ps (about 350 ps of M4 and M5 trunk to the
  far corner, runs/top_clock_trunk.rst), the SRAM leads of all ten SRAMs
  and the port register windows (104 of 2,344 registers out at SS); 8 clock
  pins are over 60 ps at TT (placement estimate for the clock wires).
- Partition setup: with the port mends (run cluster-27) `signoff` reads
  -28.1 ps at SS on 22 endpoints of the declaration sequencer; hold is met
  by 3.2 ps at FF and every other check passes. Three attempts have not
  closed it (runs/port_faults.rst): the exact repair rounds stop at
  -28.1 ps, useful skew in the repair round (trial run cluster-28) ended
  at -36.1 ps, and an exclusive fence for the sequencer (run cluster-29)
  ended detailed placement at -21.0 ps with a congestion overflow of 2,018.
  The placer splits the sequencer between the declaration table in the
  west and the intake in the east, with two banks between them, and the
  loop of one buffer's slot register reads -18.6 ps under any clock
  schedule. Before the mends run cluster-24 was signed off with 0.5 ps of
  setup and 1.1 ps of hold to spare, less than the 4 to 6 ps that flat
  timing takes from a block. The SRAM clock lead of 30 to 50 ps cannot
  hold at every corner with the tree's delay scaling by 0.6 from SS to FF.
- Physical ECO (runs/port_faults.rst): on the routed base top the patch
  adds 17 cells and removes 12; the new register joins one of the
  free-running tree's leaves (562 on run top-35, found by what they drive)
  and a scan chain, and every net is routed again. Run eco-3, on run
  top-35's final stage before its threshold swaps, routed with no router
  violation but made no timing repair: its final stage reads -38.0 ps of
  setup through the patch's gates in the commit loop, -3.8 ps of hold at FF
  and 4 slew misses (flow's figures). From commit 907edea on, two repair
  rounds follow the patch with a 10 ps margin, in which no cell of the base
  top takes another size, since [frozen] placement lets none of them move,
  and the final stage makes its threshold swaps; that build has not been
  run. The ECO revision's `signoff` run and the project's scripts on its
  top have not been run, nor has `make handoff`.
- A reorder queue reads nothing after a stall of the word path until its
  partition has spent its credits, up to 64 cycles (doc/design_review.rst,
  case 22).
- At 3 lanes the top's line rate is 50, not in proportion (runs/lanes.rst).
- Four mutants survive at the top (runs/bench_mutants.rst).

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
self-test, `signoff run --only lock,design,bench,coverage` on each level and
on the ECO revision, the mutants on each level, short benches of both levels
at 2 and 3 lanes, the partition's flow through global placement with its gates,
the floorplan and scan check, `signoff run --early` on each level, the
four-state reset simulation of both levels' RTL, the scan shift simulation
of the placed partition, and each of the project's checks on its damaged
input, where it must report a fault.

`make signoff` rebuilds both levels and the ECO revision's top to GDS and
runs `signoff` on each of the three, then the project's own scripts: flat
timing across the hierarchy (`flow/scripts/flat_timing.tcl`), the clock targets
(`flow/scripts/check_clock.tcl`), the floorplan and scan targets
(`flow/check_floorplan.tcl`), the four-state reset simulation of the
netlists (`tests/xprop`), the scan shift simulation through every chain
(`tests/scan`) and the commit trace of the routed top (`tests/trace`). It
takes hours and runs outside CI. The ECO revision's routed top gets the
same flat timing, clock and floorplan checks, reset simulation and scan
shift simulation. On that top the checks also hold the patch's new register
to a leaf of the free-running tree that clocks base flip-flops, to a scan
chain whose other flip-flops keep the routed base top's order, and to a
known value after reset. These five parts have not been run yet: the one
routed ECO top (run eco-3) was made before its base's threshold swaps.

## Sign-off targets

`make signoff` runs its parts side by side, up to `SIGNOFF_PARTS` (3) at
once: the partition's `signoff` run and scripts while the top builds, the
top's run once the partition's report exists, the scripts on both
revisions' tops after the top's run, the ECO revision's run after those,
and the ECO's flat timing after its run, since a run of the top needs most
of the machine's memory. Threads are set by
`FLOW_CORES` (each flow stage, 4), `JOBS` (each `signoff` run, 4) and
`TRACE_JOBS` (each Verilator build of the commit trace, 2). Each whole
`signoff` run writes its figures to runs/signoff.csv (`SIGNOFF_FLAGS`,
`--record` by default), which the record check reads. A part passes
when it exits 0, and a `signoff` run only when its last line is SIGNOFF
PASS, since the command also exits 0 on SIGNOFF OPEN. A part is skipped when
its inputs hash as at its last pass, so a stopped run resumes at the stage
or part in progress. A part that failed or stayed open runs again
(`SIGNOFF_RERUN_FAILED=0` keeps its result instead), and the target ends
with a summary that lists each open level as OPEN and fails on any part
that did not pass. Times are written to `build/signoff/parts/times.txt`,
with each part's log beside it (runs/signoff_time.rst).

The following targets were added for it.

| Target | Does |
|---|---|
| `signoff-summary` | the table of parts with result (passed, skipped, OPEN, FAILED or not run) and time, failing on any part not passed |
| `part-NAME` | one part, for example `part-scan-tropea_so`, skipped once done |
| `eco-removed` | the ECO revision's `[frozen]` except list, `build/tropea_so_eco/frozen_except.toml`, from the present patch: the new register and the removed cells, none while no patch is built; `part-signoff-tropea_so_eco` and the ECO's bench and mutants write it first |
| `trace-base` | the top bench's workload and overflow runs on the RTL and on the routed netlists; each commit decision (cycle, sequence number, commit bits, offsets, counters) matches the reference model, and the netlist's trace matches the RTL's cycle for cycle |
| `trace-eco` | the same comparison for the ECO revision, on its `independent`, `overflow` and `random` runs against the model's ECO revision, on the patched RTL and on the ECO's routed netlist with the partition's |
| `trace-base-rtl`, `trace-eco-rtl` | the RTL part of either trace alone, which needs no routed netlist |
| `trace-cases` | the trace comparison on a committed overflow trace of each revision, on two damaged copies of the base revision's and on one of the ECO revision's, which must fail |
| `floorplan-cases` | the floorplan check on the top's placed database with the cases of `tests/cases/floorplan`, where only the commit loop's region may fail |

The floorplan check holds the commit loop's region at the top to at most
50% of its free area, since the ECO places its cells there (42.3% on run
top-13). The commit trace of the routed netlists matched the model and the
RTL on run top-13 (runs/signoff_time.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the partition (`cluster/`), the top (`top/`) and shared wrappers (`common/`) |
| `sim/` | simulation models of both SRAMs and of the clock-gate cell |
| `model/` | Python reference model and case generators |
| `tests/cases/` | bench inputs and expected results, generated by `model/`, and the hand-written damaged inputs of the own checks |
| `tests/scan/`, `tests/xprop/`, `tests/trace/` | the scan shift simulation, the four-state reset simulation and the commit trace |
| `tb/` | the self-checking benches of both levels |
| `flow/` | constraints by mode, flow settings and the implementation stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `eco/` | patches of the ECO revision against the frozen sources |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
