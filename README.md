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

![so_cluster after detailed placement: four banks along the north edge, cell density in blue](runs/so_cluster_placed.png)

The partition after detailed placement (run cluster-8): the four
`fakeram_256x128` banks along the north edge, with the intake, crossbar and
packers below them. The top after global placement is in
[runs/tropea_so_gpl.png](runs/tropea_so_gpl.png).

## Status

The block is **not signed off**. No level has been routed, and `signoff` has
run only its function checks (design, bench, mutants) and its early checks
of constraints and taps. Both levels are synthesised at full size and placed
on the planned floorplans at 909 ps. The partition meets setup after
detailed placement with an ideal clock. The top does not. With the
earlier RTL it missed by 644 ps after global placement and by 330 ps after
detailed placement (runs top-2 and top-3), mostly on the combiner's accept
path. The combiner has since been split into two registered stages. With that
RTL the top misses by 425 ps after detailed placement (run top-5), on the
record handshake between the commit loop and the combiner, the reorder's
head compare, and the `cmd_ready` and `axi_idle` ports, none of which
leaves from a register. These are the next RTL changes. The top's own cells exceed the
specification's limit by about twice (see below). The RTL is not frozen.

Open items, each also in `signoff/pending` where `signoff` judges it:

- Top size: 119,897 cells at synthesis against at most 51,000 (1.5 times the
  limit of 34,000). The reorder store's word metadata and the combiner's
  rotators and line registers are the bulk (see doc/specification.rst,
  section 1.3). No function was cut to reduce it.
- Top setup timing: -425 ps after detailed placement (run top-5); about
  20,000 endpoints fail, all on paths in the RTL's logic.
- Partition routing: the global-route estimate after placement still shows
  an overflow of 6,756 on M1 to M5.
- Clock trees, routing, GDS, hand-off views and the full sign-off runs.
- `LANES` is 4. The RTL is written for `LANES` from 2 to 4, but at 2 it
  fails the benches with wrong data, so only 4 is in use.
- Four mutants survive at the top, where the interface leaves word
  boundaries free or the changed logic appears unreachable; the bars are
  met (runs/bench_mutants.rst).

## Targets and measured results

The table below gives each target of the specification against the latest
measurement. Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 909 ps | partition +1.4 ps after detailed placement, ideal clock (estimate); top -425 ps after detailed placement (estimate) | cluster-8, top-5 |
| Hold at SS and FF, 8 ps | met | not measured, no clock tree yet | none |
| Scan shift | 100 MHz, full scan | flip-flops swapped to scan cells, 4 chains per partition, 16 at the top; shift mode constrained, not timed after a clock tree | cluster-8, top-3 |
| Port budgets | cl 360, cmd 450, pos 400, axi 450 ps, others 40% | written in both levels' constraints; `signoff --early` passes `sdc` and `constrained` on both levels | CI |
| Partition outline | about 1.3:1 at 47% | 162.0 x 125.3 um (1.29:1), 51.2% after placement | cluster-8 |
| Top outline | about 1.6:1, channels at most 10 um | 560 x 350 um (1.6:1), 8 um between the partitions | top-4 |
| Routing layers | partition M1-M5, top M1-M7 | set in the flow; not routed | none |
| SLVT share | at most 28% of cells | partition 0.2%, top 0% | cluster-8, top-4 |
| Static IR drop | 3% (1% partition, 2% top) | not measured | none |
| Partition cells | 25,000 planned, limit 50,000 | 31,188 at synthesis (`LANES` 4) | cluster-8 |
| Top cells | 17,000 planned, limit 34,000 | 119,897 at synthesis with the current RTL | top-5 |
| Line rate (`bench_line_rate_pct`) | at least 95 | 100 | top bench, workload |
| Commit rate (`bench_commit_rate_pct`) | at least 95 | 100 | top bench, workload |
| Packing rate (`bench_pack_rate_pct`) | at least 95 | 100 | partition bench, workload |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 of 30 and 17 of 20; partition 30 of 30 and 20 of 20 | signoff mutants |
| RTL coverage by the benches | 90% of lines and branches | top 99.9% and 99.6%; partition 100% and 99.5% | signoff coverage |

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
self-test, `signoff run --only lock,design,bench` and the mutants on each
level, the partition's flow through global placement with its gates, the
floorplan and scan check, and `signoff run --early` on each level.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the partition (`cluster/`), the top (`top/`) and shared wrappers (`common/`) |
| `sim/` | simulation models of the 64x256 SRAM and of the clock-gate cell |
| `model/` | Python reference model and case generators |
| `tests/cases/` | bench inputs and expected results, generated by `model/` |
| `tb/` | the self-checking benches of both levels |
| `flow/` | constraints by mode, flow settings and the implementation stages |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
