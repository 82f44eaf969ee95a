.. ===========================================================================
.. top_first_placement.rst : first placements of the top level
.. ===========================================================================

======================================
Top runs 1 to 3: fences and placement
======================================

The top places the four partitions as hardened blocks, from LEF and Liberty
views of the placed partition, with the reorder and line store SRAMs in the
spine. Its own logic came out of synthesis at 109,000 to 133,000
cells and 33,500 to 34,900 flip-flops, depending on the RTL of the day,
against the 17,000 cells planned.

Run 1 fenced the position stages into INCLUSIVE regions over the west and
east zones. Global placement did not place their cells, and detailed
placement then refused the cells that other units had left inside them::

    [WARNING GPL-0306] GPL component has no placed instances.
    [ERROR DPL-0036] Detailed placement failed.

The scan swap had destroyed the grouped flip-flops and created their scan
twins outside the groups, and the legaliser keeps every cell out of a
region that it does not belong to. The swap now keeps each flip-flop in its
group, and each position stage has an EXCLUSIVE fence, 5.5 um wide, at its
die edge across the spine, with the bus pins beside it.

Run 2 failed legalisation again, on 25 cells, 23 of them repair buffers
inside the commit-loop fence. The fence fills the spine's southern cell
strip, so a buffer inside it cannot leave within the legaliser's default
27 um. Run 3 legalised the same global placement with a displacement of up
to 100 um across and 40 um up and down, and repaired setup on the worst 5%
of endpoints. The fence is now also sized for 40% of its cells before
repair, to stay at or below half full after it.

The following table gives the figures of runs 2 and 3 at the slow corner,
with ideal clocks.

======================== ============= =============
Figure                   Run 2 (gpl)   Run 3 (dpl)
======================== ============= =============
Worst setup slack        -644.2 ps     -329.5 ps
Total negative slack     -9,188 ns     -4,287 ns
Violating endpoints      22,880        22,349
Cells                    126,369       126,414
Slew violations          458           503
======================== ============= =============

Of the slew violations, 464 lay on one tie-low net of so_reorder with 512
loads, and the rest on scan outputs: tie cells are now split per load in the
floorplan, and the chains drive the scan port buffers. The misses lie in
the RTL's logic. The following table gives the worst path into each group
of endpoints after run 3.

=========================================== ========== ======= =============
Endpoints                                   Violating  Worst   Cells on path
=========================================== ========== ======= =============
so_reorder queues (meta clock gates, stage) 12,854     -329 ps about 30
so_combine buffers (full_data)              4,565      -321 ps 22
so_line_store tag entries                   3,136      -195 ps 23
so_axi_wr output and skid lines             780        -293 ps 25
so_commit remaining space, fit flags        about 250  -256 ps 22
=========================================== ========== ======= =============

The worst path runs from so_reorder's expected sequence number through the
head compare of another queue to the enable of a queue's metadata clock
gate. The commit loop's worst path starts at a descriptor flip-flop in
so_reorder and passes 19 cells of so_commit. The AXI path runs from a record
flip-flop of so_commit through so_combine and so_line_store into so_axi_wr.
No routing was run.
