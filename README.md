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
(run top-13) is in [runs/tropea_so_final.png](runs/tropea_so_final.png): the
partitions along the north and south edges of the west part, the reorder SRAMs along the spine and
the line-store pair in the east zone.

## Status

The block is **not signed off**. Both levels are synthesised at full size,
placed, given clock trees and routed to GDS with their hand-off views. The
partition has had a full `signoff` run (run cluster-17, the committed flow
rebuilt from synthesis), repeated with the same figures and verdicts on a
replaced machine (run cluster-18). The top's latest layout, run top-13 (the
committed flow on run cluster-18's routed partition), went through a complete
`signoff` run on 14 threads in 6 h 51 min (runs/top_signoff.rst): SIGNOFF
FAIL, with 20 checks passed, size, routing, IR drop, DRC, LVS, slack,
clocks, electrical and levels open, and record failed because
runs/signoff.csv holds no figures of the top yet (the next full top run is
to be made with --record). The size check has since passed on the same
netlist against the corrected limit of 220,000 cells (`signoff --only size`).
The RTL of
both levels is **frozen** at commit 0a55ec5, the merge of the top's second
timing pass. From then on an RTL change needs a reason from a report, a
review finding or a failing test, given in its commit. Three such changes
at the top (the merge chain cut in the middle of the spine, no AXI ready
input on a clock gate, a registered line-store ready and combiner grant)
were taken to detailed placement in run top-18 and are not yet routed or
signed off (runs/top_logic_depth.rst). Three more, for the paths that
placement left below the margin (copies of the combiner's grant, a
registered word-room flag in the reorder, a registered no-draws flag in
the decoder), have been synthesised and timed but not placed. The review
of these changes and of the ECO (doc/design_review.rst, cases 22 to 30)
led to one more, found by a bench run with AXI stalls behind one
streaming cluster: the line store takes no line while a read line is on
its output, which ends a rate of one line every two cycles that lasted
as long as lines kept coming after a stall. It has been simulated, not
synthesised.

The partition meets setup with its clock tree and misses by 60.4 ps after
routing, where no repair runs, and its clock tree meets `signoff`'s
clock-pin slew and port-register checks (run cluster-17). Its outline grew to
170.1 x 130.95 um to hold 47% utilisation with the cells that synthesis gave,
and its middle banks stand 12 um apart so that the attribute wires can drop
between them (runs/cluster_congestion.rst).

The top misses setup by 85.5 ps after detailed placement with an ideal
clock and by 307.9 ps after its clock tree (the flow's figures), and by
399.2 ps routed (`signoff` at SS, run top-13), against 676.7 ps on the first routed top (run top-7). The
tree is built from the clock port with clock gates copied for every 12
registers and handed to stand-in flip-flops while the tree is built; the
partitions and SRAMs are tapped from it afterwards
(runs/top_clock_gates.rst). Its skew is still the limit: register clock
arrivals spread over 211 ps at SS (the project's clock check), the worst setup path is launched 191 ps
after its capture, and run top-13 had no timing repair after the tree, so
hold is not repaired (-202.0 ps at SS). The global
route's overflow is 657 and the detailed router, bounded to three rounds,
leaves 9,407 violations, nearly all in the spine's cell strips
(runs/top_rebuild.rst).

The committed flow has since changed at the top's tree (run top-16, taken
to the global route only): clock-gate copies are bounded to 40 um, each
SRAM is tapped through a buffer, and setup is repaired after the tree in
300 passes. At the global route that gives setup -269.4 ps (total
-156.3 ns) and hold -136.8 ps at SS and -119.2 ps at FF, against run
top-13's -327.1 ps (-317.0 ns), -181.4 ps and -169.3 ps, with the same
overflow (664). Hold repair by buffers stays off: on run top-13's tree it
had placed 18,543 buffers in 43 minutes for 41% of the total hold slack,
since the misses come from the tree's skew (runs/top_rebuild.rst). The
routed and signed-off top is still run top-13, from the flow at commit
4daa2fc.

The static drop moved with the east zone's denser M5 straps: the worst is
now at partition 1's supply pins, 3.25% on VDD and 3.39% on VSS against 2%
(run top-13), where run top-7 read 2.63% and 3.83% in the east zone. A
denser M5 grid over the whole die overflowed the global route (run top-10).
The committed grid has since put one M6 pair on each partition's mid-height,
where sign-off draws the partition pins' current, M6 straps every 5.4 um over
the partitions and M7 straps every 10.8 um. On run top-13's layout the flow's
estimate then reads 0.84% and 0.86% at the partitions' pins and 1.76% and
1.71% in the spine (runs/top_power_grid.rst); no top has been built with it.

Open items, each also in `signoff/pending` where `signoff` judges it:

- Top timing (`signoff` on run top-13): setup -399.2 ps at SS on 7,194 of
  74,659 endpoints and -105.6 ps at TT (the AXI ready input into the skid
  buffer's gate enables), hold -202.0 ps at SS and -171.7 ps at FF, and
  pulse width -154.9 ps at SS on the clock pins below one combiner gate copy
  whose 12 registers spread over 52 x 71 um (594.3 ps of clock slew there).
  Run top-13 had no repair after the tree or the route.
- Top routing: 9,407 detailed-route violations after three bounded rounds
  (run top-13). LVS reads 473 shorts, one of them joining VDD and VSS
  through two signal nets, and DRC reads 695 markers in 11 judged rules on
  the 546 of 2,730 windows that it ran, besides 207,512 in rules that stock
  blocks break too and that the check does not judge.
- Top clocks and IR drop: clock-pin slew, the port registers' window, the
  SRAMs' lead on their writers and the partitions' clock pins, which stand
  399 to 452 ps ahead of the register mean at SS against their insertion
  delay of 326.8 ps (the project's clock check on run top-13); static drop
  3.25% on VDD and 3.39% on VSS against 2%.
- Top clock tree: on run top-12's global route, SRAM clock pins (25 fF
  each) that the tap correction moved onto upper tree nets load those
  nets: one leaf below such a net sees a 250 ps input edge and takes
  185.8 ps at SS (wire and buffer) against about 35 ps for each buffer
  above it, and its registers make the worst hold misses out of the
  partitions, beside the reorder SRAMs. A buffer at each SRAM tap, as the
  partitions already have, was tried together with a 40 um bound on the
  size of each clock-gate copy's group (run top-14, on a scratch copy of
  the flow): hold at the global route improved from -181.4 to -148.6 ps at
  SS and from -169.3 to -136.7 ps at FF, and setup worsened from -327.1 to
  -357.2 ps on the gate enables (runs/top_rebuild.rst). The SRAM taps'
  buffer alone (run top-15) left hold after the tree as in run top-13, so
  the gain came from the bound. Both are in the committed flow since run
  top-16, which also repairs setup after the tree. In run top-13, without
  the bound, 208 gate copies drive
  registers spread over more than 40 um (up to 140.6 um) with no buffer.
- Partition timing after routing: setup -60.4 ps at SS, hold -16.1 ps at FF
  and 55 pins over the slew limit (run cluster-17), with no repair round
  after the detailed route.
- `LANES` is 4. Both benches pass at 2 and 3 lanes (`make lanes-bench`,
  runs so_cluster-lanes2 and -lanes3, tropea_so-lanes2 and -lanes3), with a
  packing rate of 100.2 and 100.0 against 4 x `LANES`. Below 4 lanes the
  benches hold their other rates to half their bar, and at 3 lanes the top's
  workload reads a line rate of 50, because each of its points takes two
  words, so 3 lanes do not keep the line rate in proportion. The partition's
  RTL at 4 lanes is proved equal to the frozen commit (`make equiv-lanes4`,
  10,725 signals). See runs/lanes.rst.
- A stall of the word path costs a cluster that streams alone more than
  the stall: its reorder queue writes the words that keep landing and reads
  none until the partition has spent its credits. With the AXI port
  stalled for 100 cycles and then for 1, 2 and 10 cycles every 60 cycles,
  580 lines took 914 cycles, 126 of them stalled (trace of the top bench's
  `single_cluster` run, specification section 5.2, design review case 22).
  No word is lost, and one line a cycle returns once the queue is empty.
- Four mutants survive at the top: two where the interface leaves word
  boundaries free, one whose change the commit loop hides, and one in the
  line store's early empty flag, which no test at the ports can see because
  the AXI master's own count of unanswered lines already holds `axi_idle`
  low whenever the store holds a line; the bars are met
  (runs/bench_mutants.rst).

## ECO revision

The ECO revision adds the independent overflow mode, in which a buffer that
lacks room drops only its own writes (Tropea-SO specification, section 11).
Its RTL change is `eco/independent_overflow.patch` against the frozen
`so_commit.sv`. `make eco-rtl` copies `rtl/`, `sim/` and `tb/` to
`build/eco/src` and applies every patch in `eco/` in name order, so `rtl/`
stays frozen and make still rebuilds the base revision.
`designs/tropea_so_eco.json` and `signoff/tropea_so_eco.toml` describe the
patched copy to `signoff` with the top's limits (`make bench-tropea_so_eco`,
`make mutants-tropea_so_eco`). The reference model gives both revisions, the
base revision by default. The physical ECO of the routed top is not started,
so the ECO's configuration has no database, `[frozen]` table or layout
figure yet.

The ECO revision's bench is the frozen bench with
`eco/20_tb_overflow.patch`, which adds `+cases=` to read a run from another
folder of `tests/cases`. Its twelve runs are the eleven base runs, of which
`overflow` and `random` read the ECO revision's results from
`tests/cases/top_eco` because their mode packets set the bit, and the new
`independent` run (specification, section 12.2). On the patched RTL
(`signoff run signoff/tropea_so_eco.toml --only lock,design,bench,coverage
-j 2`) design, bench and coverage pass: all 12 runs pass, the independent
run's line and commit rates are both 100, and coverage is 99.9% of lines and
99.6% of branches. Mutants (`--only mutants -j 2`) catch 29 of 30 and 17 of
20 in control logic, with the base revision's four survivors and none in the
commit loop. The three ECO cases fail on the base revision's RTL, which
ignores the mode bit (364, 9 and 92 errors). `make eco-size` synthesises the commit loop in both revisions with
Yosys: before ABC the change is four multiplexers, one OR gate and one
flip-flop, against the customer's estimate of about 80 gates and two
flip-flops (specification, section 11.7).

## Targets and measured results

The table below gives each target of the specification against the latest
measurement. Figures that rest on the typical-only SRAM views are estimates,
and every timing figure here rests on them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps | partition -60.4 ps routed (`signoff`); top -85.5 ps after placement with an ideal clock and -307.9 ps after the tree (flow figures), -399.2 ps routed on 7,194 endpoints (`signoff`, no repair); -269.4 ps at the global route with setup repair after the tree (flow figure, committed flow) | cluster-17, top-13, top-16 |
| Hold at SS and FF, 8 ps | met | partition -16.1 ps at FF on 243 endpoints (`signoff`); top -202.0 ps at SS and -171.7 ps at FF routed, not repaired (`signoff`) | cluster-17, top-13 |
| Scan shift | 100 MHz, full scan | 4 chains per partition (1,477 to 1,478 flip-flops), 16 at the top (3,615 to 3,617 flip-flops, each led by one partition chain); the shift simulation passes through every chain of the routed partition and of the routed top with the routed partition in its four copies (`tests/scan`) | cluster-18, top-13 |
| Port budgets | cl 360, cmd 450, pos 400, axi 450 ps, others 40% | written in both levels' constraints; `signoff` sdc passes on both levels | cluster-17, top-13 |
| Port registers within 30 ps of the mean clock arrival | 30 ps | partition passes (`signoff` clocks); top 909 of 1,768 port registers over at SS, worst 73.4 ps from the mean against 45.5 ps (`signoff` clocks) | cluster-17, top-13 |
| Clock-pin slew at TT | at most 60 ps | partition passes (`signoff` clocks); top 519.4 ps, 7,706 of 34,230 pins over 60 ps (`signoff` clocks) | cluster-17, top-13 |
| SRAM clock lead on their writers | 30 to 50 ps | top -63.6 to +187.4 ps per writer at SS (project's clock check) | top-13 |
| Partition outline | about 1.3:1 at 47% | 170.1 x 130.95 um (1.30:1), 46.6% after placement, 49.2% routed | cluster-17 |
| Top outline | about 1.6:1, channels at most 10 um, partitions at most 5 um from the edges | 649.7 x 411.5 um (1.58:1) and 8.3 um between the partitions (project's floorplan check), 4.8 to 4.9 um to the die edges (top-8, same floorplan) | top-13 |
| Routing layers | partition M1-M5, top M1-M7 | partition routed on M1-M5 with 0 violations (`signoff` drc passes); top routed on M1-M7 with 9,407 router violations after three bounded rounds (global route overflow 657) | cluster-17, top-13 |
| SLVT share | at most 28% of cells | partition 2.2%, top 1.2% (1,686 of 138,021 cells) | cluster-18, top-13 |
| Static IR drop | 3% (1% partition, 2% top) | partition passes `signoff` ir; top 3.25% on VDD and 3.39% on VSS at partition 1's supply pins (`signoff` ir, an estimate on typical-only SRAM views) | cluster-17, top-13 |
| Partition cells | 31,000 after the first synthesis, limit 50,000 | 31,188 at synthesis, 35,728 routed (`LANES` 4) | cluster-17 |
| Top cells | 110,000 after the first synthesis, limit 220,000 | 119,529 at synthesis (`signoff` size passes), 138,021 routed, 110,930 by `signoff` without buffers and ties | top-13 |
| Line rate (`bench_line_rate_pct`) | at least 95 | 100 | top bench, workload |
| Commit rate (`bench_commit_rate_pct`) | at least 95 | 100 | top bench, workload |
| Packing rate (`bench_pack_rate_pct`) | at least 95 | 100 | partition bench, workload |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 of 30 and 17 of 20; partition 30 of 30 and 20 of 20 | signoff mutants |
| RTL coverage by the benches | 90% of lines and branches | top 99.9% and 99.6%; partition 100% and 99.5% | signoff coverage, in CI |

The partition's full `signoff` run (run cluster-17, repeated as run
cluster-18) passes 27 checks, DRC, LVS, IR drop, clocks, equivalence, the
RTL match, gate-level simulation and crossings among them, and leaves slack
and electrical open. The top's full `signoff` run on run top-13 passed
lock, design, bench, coverage, mutants, structure, crossings, equivalence
(with scan_en low), the RTL match, gate-level simulation (22 of 22),
placement, grid, power (an estimate on the typical-only SRAM views),
parasitics, corners, sdc, constrained and exceptions, and left size,
slack, electrical, clocks, LVS, DRC and IR drop open. Its macros check passes, since the partition's views are now
those of its routed layout. Goals pass; routing (7,909 router markers, 784
shorts, no open net) and levels (the partition's own run is OPEN) are open;
record fails, since no top figures have been recorded.
The project's flat timing over both
levels (`make flat-timing`, on the sign-off run's extraction of each level)
fails by -399.2 ps setup and -202.0 ps hold at SS, -133.6 ps on paths into
the partitions and -170.6 ps hold on paths out of them. Its floorplan and
scan check passes on both routed layouts, the scan shift simulation passes
through all 4 partition chains and all 16 top chains of the routed layouts,
the four-state reset simulation shows every control output known after
reset, and the clock-target check fails on
both levels (figures in `signoff/pending`). The first full run, on run
top-7, is recorded beside it in runs/top_signoff.rst.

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
each level, short benches of both levels at 2 and 3 lanes, the partition's flow through global placement with its gates,
the floorplan and scan check, `signoff run --early` on each level, the
four-state reset simulation of both levels' RTL, the scan shift simulation
of the placed partition, and each of the project's checks on its damaged
input, where it must report a fault.

`make signoff` rebuilds both levels to GDS and runs `signoff` on each, then
the project's own scripts: flat timing across the hierarchy
(`flow/scripts/flat_timing.tcl`), the clock targets
(`flow/scripts/check_clock.tcl`), the floorplan and scan targets
(`flow/check_floorplan.tcl`), the four-state reset simulation of the
netlists (`tests/xprop`), the scan shift simulation through every chain
(`tests/scan`) and the commit trace of the routed top (`tests/trace`). It
takes hours and runs outside CI.

## Sign-off targets

`make signoff` runs its parts side by side, up to `SIGNOFF_PARTS` (3) at
once: the partition's `signoff` run and scripts while the top builds, the
top's run once the partition's report exists, and the top's scripts after
the top's run, which needs most of the machine's memory. Threads are set by
`FLOW_CORES` (each flow stage, 4), `JOBS` (each `signoff` run, 4) and
`TRACE_JOBS` (each Verilator build of the commit trace, 2). A part is
skipped when its inputs hash as at its last run that exited 0, so a stopped
run resumes at the stage or part in progress. A failed part runs again
(`SIGNOFF_RERUN_FAILED=0` keeps its failure instead), and the target ends
with a summary that fails on any part that failed or could not run. Times
are written to `build/signoff/parts/times.txt`, with each part's log beside
it (runs/signoff_time.rst).

The following targets were added for it.

| Target | Does |
|---|---|
| `signoff-summary` | the table of parts with result and time, failing on any part not passed |
| `part-NAME` | one part, for example `part-scan-tropea_so`, skipped once done |
| `trace-base` | the top bench's workload and overflow runs on the RTL and on the routed netlists; each commit decision (cycle, sequence number, commit bits, offsets, counters) matches the reference model, and the netlist's trace matches the RTL's cycle for cycle |
| `trace-cases` | the trace comparison on a committed overflow trace and on two damaged copies, which must fail |
| `floorplan-cases` | the floorplan check on the top's placed database with the cases of `tests/cases/floorplan`, where only the commit loop's region may fail |

The floorplan check holds the commit loop's region at the top to at most
50% of its free area (standard-cell area inside the region over the row
area left by macros and blockages), since the ECO places its cells there.
`COMMIT_REGION_LIMIT` and `COMMIT_REGION_BOX` (x0 y0 x1 y1 in um) override
the limit and the region for a case. Another revision of the top plugs into
the commit trace with one more `$(call commit_trace,...)` line in the
Makefile, naming its design description, netlists, runs and, where its
registers differ, a table of them (`--registers`). On run top-13 the region
is 42.3% full after placement and after routing, and the commit traces of
the routed netlists match the model and the RTL in both runs (the
Verilator build takes 41 minutes on 2 threads, each run under 10 s).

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
