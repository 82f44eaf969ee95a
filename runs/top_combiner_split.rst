.. ===========================================================================
.. top_combiner_split.rst : top placement after the combiner split
.. ===========================================================================

=============================================
Top run 4: global placement, combiner split
=============================================

Runs 2 and 3 failed setup on the combiner's accept path, which ran from the
reorder's word queue through the slot-start arithmetic, the accept condition
of every buffer and back into all four 512-bit line registers::

    Startpoint: u_reorder/word_rd[0]$_SDFFE_PN1P_
    Endpoint: u_combine/g_buffer[0].u_buffer/full_data[509]$_DFF_P_
                            -644.2   slack (VIOLATED)

The combiner was then split into an input stage, which registers the word
with its decoded runs, and a held stage whose placement summary is computed
one cycle ahead, so that the accept decision drives only clock-gate enables.
At unit level its worst slack went from -202 ps to +5.7 ps, and every run of
the top bench still passes at one word per cycle. Run 4 is the top's global
placement with that RTL, on the same floorplan and settings as run 2.

The following table compares the two global placements at the slow corner
with ideal clocks.

======================== ============= =============
Figure                   Run 2         Run 4
======================== ============= =============
Worst setup slack        -644.2 ps     -827.8 ps
Total negative slack     -9,188 ns     -8,560 ns
Cells                    126,369       133,499
Cell area                22,017 um2    22,637 um2
Utilisation              60.9%         61.2%
======================== ============= =============

No combiner path is among the worst any more. The worst path is now the
reorder's selection loop across the spine: the descriptor register of one
queue, its head compare against the expected sequence number, three wire
repeaters along the spine to the common pick, and the pop decision back to
the queue's descriptor head::

    Startpoint: u_reorder/g_queue[2].u_queue/land_desc[14]$_DFF_P_
    Endpoint: u_reorder/g_queue[2].u_queue/desc_head[12]$_DFFE_PP_
                            -827.8   slack (VIOLATED)

The path holds 30 cells, of which about 12 are repeaters and placement
buffers, so it needs fewer logic levels and one registered decision per
queue rather than placement effort. The next change computes each queue's
match for the next expected number one cycle ahead and registers the pick.
Run 4 was stopped after global placement. The figures rest on the
typical-only SRAM views and are estimates.
