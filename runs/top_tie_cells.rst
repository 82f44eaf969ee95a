.. ===========================================================================
.. top_tie_cells.rst : top placement with split tie cells and scan ports
.. ===========================================================================

==============================================
Top run 5: tie cells, scan ports, fence size
==============================================

Run 5 placed the RTL of run 4, with the combiner's held stage decoded one
cycle ahead (119,897 cells at synthesis), and went on to detailed
placement. In run 2, 464 slew violations lay on one tie-low net of
so_reorder with 512 loads, and the rest on scan outputs. The floorplan now
splits tie cells per load, the chains drive the scan port buffers, and the
commit fence is sized for 40% of its cells before repair. The slew
violations after global placement fell from 458 to 28. The following table
gives the worst path into each unit after detailed placement, at the slow
corner with ideal clocks.

============== ========== ======= ==============================================
Unit           Violating  Worst   Worst path
============== ========== ======= ==============================================
so_commit      418        -425 ps record FIFO, so_combine buffer 0, fifo count
so_combine     2,782      -407 ps input stage to held stage
so_reorder     13,047     -374 ps head compare to metadata clock gates
so_axi_wr      507        -306 ps through so_combine and so_line_store
so_line_store  3,383      -295 ps tag entries
so_cmd_dec     77         -131 ps
ports          2          -329 ps cmd_ready (450 ps budget), axi_idle
so_cluster     1          -71 ps  credit into out_credit of cluster 2
============== ========== ======= ==============================================

The worst path leaves a flip-flop of so_commit's record FIFO, passes the
accept logic of combiner buffer 0 and returns to so_commit's FIFO count, 35
cells in all, so the record handshake is combinational across both units.
cmd_ready and axi_idle leave the block 761 and 696 ps after the clock,
which no output budget of 450 ps allows. The global route that estimates
congestion stopped on one gcell edge::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (697, 221) usage=65535 limit=3400

so the top has no overflow figure yet. No routing was run.
