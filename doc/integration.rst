.. ===========================================================================
.. integration.rst : notes for placing Tropea-SO in the chip
.. ===========================================================================

===============================
Tropea-SO integration notes
===============================

Tropea-SO is delivered as one hard block, ``tropea_so``, of 649.7 x 411.5 um in
ASAP7, routed on M1 to M7. It contains four placed copies of the hardened
partition ``so_cluster``. Cluster ports 0 and 1 are on the north edge and 2
and 3 on the south edge. The command stream and the position bus enter on the
west edge, and the AXI4 write master and the position bus leave on the east
edge. The ports are given in the Tropea-SO interface, and their budgets and
pin layers in the Tropea-SO specification, sections 3 and 7.3.

Two revisions are delivered. The base revision ignores the independent
overflow bit of the mode packet. The ECO revision implements it, and is used
once the driver mapping is approved.

1 Clock
=======

The block has one clock pin, ``clk``, in the middle of the west edge. It
contains no generated or divided clocks, and every register and SRAM runs on
``clk``. The block carries its own clock tree. The partitions' clock pins are
sinks of that tree, and their insertion delay is already balanced inside the
block. Port budgets count from the mean clock arrival at the block's
registers, which the Liberty views give for each corner.

2 Reset and the AXI port
========================

``rst_n`` is active low and synchronous to ``clk``, which must run while it is
low. Its minimum length and the latencies at the ports are given in the
Tropea-SO interface, section 5. Everything in the block when it enters reset
is lost, including draw sets, offsets, counters and partial lines. The
position bus is not affected.

``rst_n`` is also the reset of the AXI4 write port, and AXI4 makes that reset
common to master and slave. The L2 port must therefore be reset together with
the block. Where the block alone is reset, the L2 port must be idle first, by
the steps below.

#. Send a flush or a counter write as the last packet, so that no partial
   line is left in the block.
#. Stop the command stream.
#. Wait until ``axi_idle`` is high. No line is then queued in the block or
   awaiting its response.
#. Assert ``rst_n``.

A reset of the block that skips these steps can pair a later write with an
earlier address in L2, or let a stray response reach the block. Such a
response is dropped and sets the error bit of the status word, but lines
already lost are not replayed.

3 Position bus
==============

``pos_out_valid`` and ``pos_out_data`` repeat ``pos_in_valid`` and
``pos_in_data`` exactly two cycles later. The two register stages are never
reset and have no enable, so the bus works whenever ``clk`` runs, during a
reset of the block included. The bus has no flow control. Its input and
output budgets are 400 ps each.

4 Scan
======

The block has full scan with 16 chains on ``scan_in[15:0]`` (west edge) and
``scan_out[15:0]`` (east edge). ``scan_en`` high selects shift, which runs at
100 MHz. Every clock gate passes the clock while ``scan_en`` is high. The scan
cells have an inverting output only, so each chain inverts its data once per
cell, and the pattern generator must use the chain's netlist order. Each chain
passes through one chain of a partition, which ends in a lock-up latch.

5 Power
=======

The block has one supply, ``VDD``, with ground ``VSS``. Its supply pins are
its M7 straps. The chip's M8 straps run across the block and feed it through
vias where they cross these M7 straps. The chip routes over the block on M8
and above only.

The block's static drop limit is 3% of the supply on each net, inside the
block, from the M7 pins down. The chip's grid above M7 adds its own drop,
which the chip must budget apart. For the chip's own analysis the SRAMs are
taken at 3 mW per ``fakeram_256x128`` (16 in all) and 2.5 mW per
``fakeram7_64x256`` (10 in all).

6 Hand-off views
================

The views delivered for each revision are listed in the table below.

============== ==============================================================
View           Content
============== ==============================================================
GDS            layout of ``tropea_so`` with the partitions merged
LEF            abstract of ``tropea_so`` with pins, routing obstructions on
               M1 to M7 and the supply pins on M7
Liberty        timing model of ``tropea_so``, one file per corner (SS, FF,
               typical)
netlist        gate-level Verilog of ``tropea_so`` and ``so_cluster``
SPEF           parasitics of the top and of the partition, per corner
SDC            constraints of the modes ``func`` and ``shift``
trace          cycle-exact trace of commits on the sustained workload and
               every overflow test
============== ==============================================================

Each Liberty view is written in a session that loads only its own corner, from
an SDC without ``set_driving_cell`` on the clock port. A timing model written
with a driving cell counts that cell's delay into every arc, and a session
with several corners gives every view the slow corner's clock-to-output.

7 Status
========

The block is not signed off yet. See the README.
