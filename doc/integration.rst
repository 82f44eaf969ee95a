.. ===========================================================================
.. integration.rst : notes for placing Tropea-SO in the chip
.. ===========================================================================

===============================
Tropea-SO integration notes
===============================

Tropea-SO is delivered as one hard block, ``tropea_so``, of 649.7 x 411.5 um
in ASAP7, routed on M1 to M7. It contains four placed copies of the hardened
partition ``so_cluster``, 10 ``fakeram7_64x256`` SRAMs of its own and 16
``fakeram_256x128`` banks in the partitions. Cluster ports 0 and 1 are on the
north edge and 2 and 3 on the south edge. The command stream and the position
bus enter on the west edge, and the AXI4 write master and the position bus
leave on the east edge. The ports are given in the Tropea-SO interface,
section 1, and the floorplan and pin layout in the Tropea-SO specification,
section 7.

Two revisions are delivered, with the same outline, pins, partitions and
clock tree. The base revision ignores the independent overflow bit of the
mode packet, and the ECO revision implements it (section 7).

The block is not signed off. The latest routed top is run top-13 and the
latest routed partition run cluster-18, both built from the frozen RTL.
Every figure below names the run that gave it. Timing, clock and drop
figures of the top rest on the typical-only SRAM views and are estimates.
The open items are listed in section 9.

1 Block summary
===============

The main figures of the block are listed in the table below.

=========================== ================================================
Item                        Value
=========================== ================================================
Outline                     649.7 x 411.5 um (1.58:1)
Routing layers              M1 to M7, chip routing on M8 and above
Supply pins                 ``VDD`` and ``VSS`` on M7
Clock                       ``clk``, 909 ps in ``func``, 10 ns in ``shift``
Cells, routed               138,021 in the top (run top-13) and 35,728 in
                            each partition (run cluster-17)
SRAMs                       10 x ``fakeram7_64x256``, 16 x ``fakeram_256x128``
Scan                        16 chains at 100 MHz
Corners                     SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
=========================== ================================================

2 Clock
=======

2.1 Clock pin
-------------

The block has one clock pin, ``clk``, in the middle of the west edge on the
spine's axis (y about 205.8 um). Every register and SRAM of both levels runs
on ``clk``, and the block contains no generated or divided clock. The block
carries its own clock tree. The partitions' clock pins are sinks of that tree
and are tapped ahead of the top's registers by the partition's own mean
register latency (326.8 ps at SS, run cluster-13). The constraints take a
``BUFx2_ASAP7_75t_R`` as the driver of every input, ``clk`` included.

The port budgets of section 3 count from the mean clock arrival at the
block's registers, not from the clock pin. The chip's registers that exchange
data with the block must therefore be clocked near that mean arrival, which
puts the block's clock pin about one insertion delay ahead of them. The
Liberty views carry the insertion delay in their arcs, so chip-level timing
with them needs no latency set on the pin.

2.2 Insertion delay
-------------------

The top's tree targets and the latest figures are listed in the table below,
at SS unless stated. The run top-13 column is the latest routed top. Runs
top-19 and top-20 rebuilt the tree on run top-13's placement with a leaf
buffer ahead of every group of free-running registers, and were taken to the
tree stage only (placement estimate of the clock wires).

================================== ============ ============== ==============
Figure                             Target       Run top-13     Run top-20
================================== ============ ============== ==============
mean register clock arrival        below 500 ps 711 ps free,   702.6 ps
                                                785 ps gated
register skew                      50 ps        211.0 ps       198.3 ps
clock-pin slew at TT               60 ps        519.4 ps       238.5 ps
partition pins ahead of registers  326.8 ps     398.6 to       not recorded
                                                452.0 ps
================================== ============ ============== ==============

The leaf buffers and the platform's clock wire model are in the committed
flow, but no top has been routed with them. The tree builder's own levels
spread the sinks over about 100 ps, so the skew and insertion targets are not
met by it. A trunk designed from the floorplan, balanced to each zone and
partition tap, is the next step (Tropea-SO specification, section 8). The
insertion delay of a delivered revision is therefore that of the Liberty
views written from its own final database, and it will change with the tree.

3 Port budgets
==============

3.1 Top
-------

The budgets of the block's ports are listed in the table below. Each
interface has one prefix and one edge, and one figure applies to both
directions, ready and response signals included. Delays count from the mean
clock arrival at the registers, with a ``-min`` of 0. The last column is what
the block keeps for its pin-to-register paths, 909 - 27 ps less the budget.

==================================== ===== ============ ============ ==========
Prefix                               Edge  Input delay  Output delay Inside
==================================== ===== ============ ============ ==========
``cl0_``, ``cl1_``                   north 360 ps       360 ps       522 ps
``cl2_``, ``cl3_``                   south 360 ps       360 ps       522 ps
``cmd_``                             west  450 ps       450 ps       432 ps
``pos_in_``                          west  400 ps       none         482 ps
``pos_out_``                         east  none         400 ps       482 ps
``axi_`` (``axi_idle`` included)     east  450 ps       450 ps       432 ps
``rst_n``, ``scan_en``, ``scan_in``  west  364 ps       none         518 ps
``scan_out``                         east  none         364 ps       518 ps
==================================== ===== ============ ============ ==========

Reset and scan ports take 40% of the period. In the ``shift`` mode every port
takes 40% of the 10 ns period, 4 ns. The constraints load every output with
10 fF. Input port registers are clocked at or before the mean arrival and
output port registers at or after it, within 30 ps, so that the ``-min`` of 0
costs few hold buffers. On run top-13 that window is not yet met (section 9).

3.2 Partition
-------------

The partition's views are delivered beside the top's, and their constraints
use the budgets listed in the table below (Tropea-SO specification,
section 3.2).

=========================================== ====== ============ ============
Ports                                       Edge   Input delay  Output delay
=========================================== ====== ============ ============
``att_``                                    north  390 ps       390 ps
``cfg_``, ``out_credit``                    south  680 ps       none
``out_``                                    south  none         680 ps
``rst_n``, ``scan_en``, ``scan_in``         south  364 ps       none
``scan_out``                                south  none         364 ps
=========================================== ====== ============ ============

3.3 Position bus
----------------

``pos_out_valid`` and ``pos_out_data`` repeat ``pos_in_valid`` and
``pos_in_data`` exactly two cycles later. The two register stages are never
reset and have no enable, so the bus works whenever ``clk`` runs, during a
reset of the block included. The bus has no flow control.

4 Reset and the AXI port
========================

``rst_n`` is active low and synchronous to ``clk``, which must run while it is
low. It must stay low for at least 4 cycles. If ``rst_n`` is first sampled low
at edge ``k`` and first sampled high again at edge ``m``, every ready and valid
output and ``axi_idle`` are low from just after edge ``k + 3`` until just after
edge ``m + 3`` (``pos_out_valid`` aside, which is never reset). ``axi_awvalid``
and ``axi_wvalid`` fall earlier, just after edge ``k``, as AXI requires of a
master in reset (AMBA AXI and ACE Protocol Specification, section A3.1.2). The
first transfer can complete at edge ``m + 4`` (Tropea-SO interface, section 5).
No port accepts a transfer while the logic behind it is in reset. Everything in
the block when it enters reset is lost, including draw sets, offsets, counters
and partial lines. The position bus is not affected.

``rst_n`` is also the reset of the AXI4 write port, and AXI4 makes that reset
common to master and slave. The L2 port must therefore be reset together with
the block. Where the block alone is reset, the L2 port must be idle first, by
the steps below.

#. Send a flush or a counter write as the last packet, so that no partial
   line is left in the block.
#. Stop the command stream.
#. Wait until ``axi_idle`` is high, sampled at an edge after the one that
   took the packet's last word. Every line of the stream, the counter line
   included, has then been written and has its response.
#. Assert ``rst_n``.

``axi_idle`` is held low from the cycle after the flush or counter write is
taken until its record is done in the block, and the lines that it writes
then hold it low until their responses. Partial lines that no flush or
counter write has reached are not counted, which is why the flush comes
last. A reset of the block that skips these steps can pair a later write
with an earlier address in L2, or let a stray response reach the block. Such
a response is dropped and sets the error bit of the status word, but lines
already lost are not replayed.

5 Power
=======

The block has one supply, ``VDD``, with ground ``VSS``. Its supply pins are
its M7 straps, 0.544 um wide, with one ``VDD`` and one ``VSS`` strap every
10.8 um across the whole die in the committed grid (every 21.6 um on run
top-13). The chip's M8 straps run across the block and feed it through vias
where they cross these straps. The chip routes over the block on M8 and
above only.

The static drop limit is 3% of the supply on each net, and the drops of the
levels add. It is shared out as 1% in the partition and 2% in the top, from
the M7 pins down, which at the typical 0.7 V are 7 mV and 14 mV. The chip's
grid above M7 adds its own drop, which the chip must budget apart. For the
chip's own analysis the SRAMs are taken at 3 mW per ``fakeram_256x128`` and
2.5 mW per ``fakeram7_64x256`` on top of their Liberty power. Taken so, at
the sustained workload's activity, each partition draws 37.2 mW (run
cluster-18) and the whole block 272.3 mW (run top-13's layout, an estimate on
the typical-only SRAM views).

The drop by level is listed in the table below. The committed top grid has
not yet been built into a routed top, so its figures are the flow's analysis
on run top-13's layout with that grid, calibrated to sign-off on the same
layout.

=============================================== ======= ======= ======= ============
Drop                                            VDD     VSS     Budget  Run
=============================================== ======= ======= ======= ============
partition, own grid (sign-off)                  0.41%   0.49%   1%      cluster-18
top, at partition 1's pins (sign-off)           3.25%   3.39%   2%      top-13
top, committed grid, at the partitions' pins    0.84%   0.86%   2%      top-13 layout,
                                                                        estimate
top, committed grid, worst cell in the spine    1.76%   1.71%   2%      top-13 layout,
                                                                        estimate
=============================================== ======= ======= ======= ============

6 Scan
======

The block has full scan with 16 chains, shifted at 100 MHz. Its test ports
are listed in the table below. There is no test-mode port. Every clock gate
has its test enable tied to ``scan_en``, so every gated register shifts.

============ === ===== ====== ===============================================
Port         Dir Width Edge   Function
============ === ===== ====== ===============================================
``scan_en``  in  1     west   high selects shift, held low in ``func``
``scan_in``  in  16    west   chain inputs
``scan_out`` out 16    east   chain outputs, read only in shift
============ === ===== ====== ===============================================

Each top chain starts with one chain of a partition, top chain ``k`` with
chain ``k mod 4`` of partition ``k div 4``, and goes on through a share of
the top's own registers. Every partition chain ends in a ``DLLx1`` lock-up
latch, open while the clock is low, because the partition's tree and the
top's are built apart. The scan cells (``SDFH*``) have an inverting output
only, so the data inverts once per cell. The chains are stitched by location
after placement, so their order is that of each revision's routed netlist,
from which the pattern generator must take it.

On run top-13 the top chains hold 3,615 to 3,617 flip-flops, and the
partition chains of run cluster-18 hold 1,477 to 1,478. The project's shift
simulation passes through all 16 chains of run top-13 with the routed
partition in its four copies. In the ECO revision the new mode register joins
one top chain beside ``u_commit/limit_q[2][5]``, so that chain is one
flip-flop longer.

7 Independent overflow mode
===========================

The ECO revision adds an independent overflow mode, in which a buffer that
lacks room drops only its own writes and the other buffers go on. It is
selected by bit 0 of the mode packet (opcode 0x5, ``w0[0]``). The mode packet
is a barrier, so the bit is loaded into the mode register once every earlier
draw has retired, and applies to the draws started after it. The register is
reset to 0, and with it at 0 the ECO revision behaves exactly as the base
revision. The base revision ignores the bit. The function is given in the
Tropea-SO specification, section 11, and at the ports in the Tropea-SO
interface, sections 1.3 and 3.

The mode awaits the customer's approval of its driver mapping. Until then
both revisions are delivered. Their ports, pins, outline, partitions and
clock tree are the same, so the chip's floorplan and clocking do not depend
on the choice.

The ECO revision's RTL passes all 12 runs of its bench, with line and commit
rates of 100 in the independent mode. Its physical ECO on run top-13 (run
eco-1) adds 943 cells against the specification's 250 added or resized, and
its detailed route had not ended, so no final database, view or sign-off run
of the ECO revision exists yet.

8 Hand-off views
================

``make handoff`` writes the views of both revisions, each into its own
folder, ``build/handoff/base`` and ``build/handoff/eco``. Each folder holds
the top's views and the partition's beside them. The partitions are frozen by
the ECO, so both folders hold the same partition views. The target builds
whatever is missing first, both levels from synthesis to GDS and the ECO's
stage on the base top included. It has not been run, because no routed
database of either level exists in the current build.

The views are listed in the table below with the make target that writes
each. ``DESIGN`` is ``tropea_so`` or ``so_cluster``, and ``CORNER`` is
``slow`` (SS), ``typical`` (TT) or ``fast`` (FF).

============ ======================== ============== ============== =================
View         File                     Base top       ECO top        Partition
============ ======================== ============== ============== =================
GDS          ``DESIGN.gds``           ``top-views``  ``eco-views``  ``cluster-views``
LEF          ``DESIGN.lef``           ``top-views``  ``eco-views``  ``cluster-views``
Liberty      ``DESIGN_CORNER.lib``    ``top-views``  ``eco-views``  ``cluster-views``
netlist      ``DESIGN.v``             ``top-views``  ``eco-views``  ``cluster-views``
SPEF         ``DESIGN_CORNER.spef``   ``handoff``    ``handoff``    ``handoff``
SDC          ``DESIGN_func.sdc``,     ``handoff``    ``handoff``    ``handoff``
             ``DESIGN_shift.sdc``
============ ======================== ============== ============== =================

``top-views`` and ``cluster-views`` take the base levels' final stage
(``top-final``, ``cluster-final``), and ``eco-views`` the ECO's final stage
(``eco-final``). ``handoff`` names each corner's SPEF from the final stage's
extraction and writes each mode's SDC by ``flow/scripts/mode_sdc.tcl``.

* The GDS of the top holds the partitions' layout, merged from their own
  GDS. The kit has only an abstract of each SRAM, so the cells of
  ``fakeram7_64x256`` and ``fakeram_256x128`` are empty in every GDS.
* Each Liberty view is written in a session that loads only its own corner,
  from constraints without a driving cell on the clock port. A timing model
  written with a driving cell counts that cell's delay into every arc, and a
  session with several corners gives every view the slow corner's
  clock-to-output.
* The kit's extraction rules hold one model, so the three SPEF files of a
  level hold the same parasitics under each corner's name.
* The SDC of each mode is written from the final database with its
  parasitics at all three corners. Its port delays name as reference the
  clock pin of the register nearest the mean clock arrival at every corner,
  which is how the budgets of section 3 are applied.

The cycle-exact trace of commits on the sustained workload and the overflow
runs is written by ``make trace-base`` for the base revision, from the RTL and
from the routed netlists, and matched the model on run top-13. ``make
trace-eco`` does the same for the ECO revision on its runs ``independent``,
``overflow`` and ``random``, with the model in its ECO revision. Its RTL part
matches the model. No routed ECO top has been built, so its netlist part
has not been run.

9 Open items
============

Each open item is listed in the table below with its figure and the run that
gave it. Each stands in the project's list of pending sign-off items, apart
from the ECO's, whose sign-off has not been run.

========================= ================================================== =============
Item                      Figure                                             Run
========================= ================================================== =============
top setup and hold        setup -399.2 ps at SS on 7,194 of 74,659           top-13
                          endpoints, hold -202.0 ps at SS and -171.7 ps at
                          FF, pulse width -154.9 ps at SS, no repair after
                          the tree or the route
top routing, LVS, DRC     7,909 router markers (784 shorts), 473 LVS shorts  top-13
                          (one joining VDD and VSS), 695 judged DRC markers
top electrical            1,738 pins over the 320 ps slew limit at SS        top-13
top clocks                clock-pin slew 519.4 ps at TT on 7,706 of 34,230   top-13
                          pins, port registers up to 73.4 ps from the mean
                          at SS (909 of 1,768 over 45.5 ps)
top static drop           3.25% on VDD and 3.39% on VSS against 2%           top-13
top figures record        the top's sign-off figures were not recorded       top-13
partition setup and hold  setup -60.4 ps at SS on 310 endpoints, hold        cluster-17
                          -16.1 ps at FF on 243 endpoints
partition electrical      55 pins over the 320 ps slew limit at SS           cluster-17
clock targets             top register skew 211.0 ps at SS, SRAM lead        top-13,
                          -63.6 to +187.4 ps against 30 to 50 ps, partition  cluster-18
                          bank lead -40.4 to +49.8 ps
flat timing               setup -399.2 ps at SS, -133.6 ps into the          top-13 with
                          partitions, hold -202.0 ps at SS and -171.7 ps at  cluster-18
                          FF
ECO size                  943 cells added against 250                        eco-1
ECO revision              detailed route, final stage, views, trace and      eco-1
                          sign-off not run
========================= ================================================== =============

The RTL has changed since the frozen commit only for reports, review findings
and failing tests, and these changes, the new top tree and the new top grid
have not yet been routed or signed off. The README gives the current status.
