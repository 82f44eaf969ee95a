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

The partition after detailed routing (run cluster-13): the four
`fakeram_256x128` banks along the north edge, the middle pair 12 um apart for
the attribute wires, with the intake, crossbar and packers in the band below
and the lower parts of the two pin channels. The top's first routed layout
(run top-7) is in [runs/tropea_so_final.png](runs/tropea_so_final.png): the
partitions in the corners, the reorder SRAMs along the spine and the
line-store pair in the east zone.

## Status

The block is **not signed off**. Both levels are synthesised at full size,
placed on their floorplans and given a first clock tree; the results of
routing and of the sign-off runs are given below. The RTL is not frozen.

The partition meets setup with its clock tree. Its outline grew to
170.1 x 130.95 um to hold 47% utilisation with the cells that synthesis gave,
and its middle banks stand 12 um apart so that the attribute wires can drop
between them (runs/cluster_congestion.rst).

The top's cross-unit handshakes and ports now start from registers. With
that RTL and a spine raised from 90 to 140 um, the top misses setup by
48.2 ps after detailed placement with an ideal clock (run top-7), against
425 ps before (run top-5). Its first clock tree is late and unbalanced
(register latency about 1.2 ns, clock gates clocked up to 250 ps before the
registers that drive their enables) and the top misses setup by 484 ps and
hold by 262 ps after it. The top was routed to GDS once in this state, with
the detailed router bounded to three rounds: 9,058 router violations remain,
and setup reads -676.7 ps and hold -203.3 ps on extracted parasitics. Timing repair after the tree is left out at the top
in this first pass, because it does not converge on misses that lie in the
clock structure (runs/top_clock_tree.rst). A second timing pass on the
top's RTL, which decides each reorder queue's start from registered flags,
is on the branch `timing-pass-2`. It passes the top bench and the mutants
but has not been placed.

Open items, each also in `signoff/pending` where `signoff` judges it:

- Top size: about 120,700 cells at synthesis against at most 51,000 (1.5
  times the limit of 34,000). The reorder store's word metadata and the
  combiner's rotators and line registers are the bulk (see
  doc/specification.rst, section 1.4). No function was cut to reduce it.
- Top timing after the clock tree: -484 ps setup, -262 ps hold (run top-7).
  The tree must be built with a designed structure (a trunk along the
  spine, the partitions tapped early from it, clock gates balanced to their
  registers), and the clock-gate enables of the reorder queues must leave
  registers beside their gates.
- Top routing: the global route leaves an overflow of 2,061, about a third
  of it in the strips between the partitions and the die edges, where the
  cluster ports' buffers find no rows.
- The top was placed and given its tree with the partition's views from its
  placed and clock-tree databases; its final timing uses the routed views.
- `LANES` is 4. The RTL is written for `LANES` from 2 to 4, but at 2 it
  fails the benches with wrong data, so only 4 is in use.
- Four mutants survive at the top: two where the interface leaves word
  boundaries free, one whose change the commit loop hides, and one in the
  line store's early empty flag, for which no test yet exists (a listed
  miss); the bars are met (runs/bench_mutants.rst).

## Targets and measured results

The table below gives each target of the specification against the latest
measurement. Figures that rest on the typical-only SRAM views are estimates,
and every timing figure here rests on them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps | partition -60.1 ps routed and extracted; top -48.2 ps after placement with an ideal clock, -484.4 ps after its first clock tree, -676.7 ps routed and extracted | cluster-13, top-7 |
| Hold at SS and FF, 8 ps | met | partition -8.4 ps at FF on 42 scan inputs; top -203.3 ps at SS and -147.2 ps at FF routed, not repaired | cluster-13, top-7 |
| Scan shift | 100 MHz, full scan | 4 chains per partition, 16 at the top (3,614 to 3,616 flip-flops each); the shift simulation passes through every chain of the routed partition and of the placed top with the routed partition in its four copies (`tests/scan`) | cluster-13, top-7 |
| Port budgets | cl 360, cmd 450, pos 400, axi 450 ps, others 40% | written in both levels' constraints; partition output setup -15.9 ps on 28 `out_` ports | cluster-13 |
| Port registers within 30 ps of the mean clock arrival | 30 ps | partition: 2 of 928 port registers 80 ps after the mean (`signoff` clocks); 265 of 357 input registers after the mean at SS (own check) | cluster-13 |
| Clock-pin slew at TT | at most 60 ps | partition 244.7 ps on one leaf net of 8 pins | cluster-13 |
| Partition outline | about 1.3:1 at 47% | 170.1 x 130.95 um (1.30:1), 46.6% after placement, 48.9% routed | cluster-13 |
| Top outline | about 1.6:1, channels at most 10 um | 649.7 x 406.1 um (1.60:1), 8.3 um between the partitions, 2.2 um to the die edges | top-7 |
| Routing layers | partition M1-M5, top M1-M7 | partition routed on M1-M5 with 0 violations; top routed on M1-M7 with 9,058 router violations after three bounded rounds (global route overflow 2,061) | cluster-13, top-7 |
| SLVT share | at most 28% of cells | partition 1.3%, top 1.1% | cluster-13, top-7 |
| Static IR drop | 3% (1% partition, 2% top) | partition passes `signoff` ir; top not measured | cluster-13 |
| Partition cells | 25,000 planned, limit 50,000 | 31,200 at synthesis, 35,469 routed (`LANES` 4) | cluster-13 |
| Top cells | 17,000 planned, limit 34,000 | about 120,700 at synthesis, 141,601 after the tree | top-7 |
| Line rate (`bench_line_rate_pct`) | at least 95 | 100 | top bench, workload |
| Commit rate (`bench_commit_rate_pct`) | at least 95 | 100 | top bench, workload |
| Packing rate (`bench_pack_rate_pct`) | at least 95 | 100 | partition bench, workload |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 of 30 and 17 of 20; partition 30 of 30 and 20 of 20 | signoff mutants |
| RTL coverage by the benches | 90% of lines and branches | top 99.9% and 99.6%; partition 100% and 99.5% | signoff coverage, in CI |

The partition's full `signoff` run (run cluster-13) fails on slack, clocks
and electrical, each in `signoff/pending`, and passes the rest, DRC, LVS,
IR drop, equivalence, gate-level simulation and crossings among them. On the
top's first routed layout (run top-7) a partial `signoff` run (layout,
timing and electrical groups, without DRC, LVS and the function checks)
passed placement, grid, corners, parasitics and power (the latter an
estimate on typical-only SRAM views), and failed on slack and electrical,
both in `signoff/pending`; structure passed once the AXI4 fields that the
bursts hold constant were listed. The project's flat timing over both
levels fails by -676.7 ps setup and -261.4 ps hold at SS (see
`signoff/pending`).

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
