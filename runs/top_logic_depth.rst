.. ===========================================================================
.. top_logic_depth.rst : run top-18, shorter logic at the top
.. ===========================================================================

=================================================
Top run 18: shorter logic depth in the top's RTL
=================================================

The top's sign-off run on run top-13 (runs/top_signoff.rst) read three
kinds of functional setup path that the clock tree alone does not explain.
The merge chain of the reorder store took a queue's word through four AO221
stages and the spine into the word queue::

    fail setup/func/SS: -0.39925 ns (at least 0), u_reorder/g_queue[0].u_queue/stage_data[404]$_DFF_P_/QN to u_reorder/g_word[2].entry[441]$_DFF_P_/D

The AXI ready inputs reached the write master's clock gates::

    fail setup/func/TT: -0.10564 ns (at least 0), axi_awready to u_axi_wr/u_skid_gate/u_icg_copy24/ENA

and the line store's count reached the combiner's pending-line gates
through the store's ready, the grant, the stall and the placement
(``u_axi_wr/ready_q`` to ``g_buffer[3].u_buffer/g_pend[9].u_pend_gate``
at -18.6 ps, func SS). The commit loop was left as it is.

Functional-mode timing after placement
======================================

The flow's own placement report times the flow mode, in which scan_en is
free, and its worst path there is a scan shift path from a partition's
lock-up latch. The paths below were read with scan_en held at 0 (the
constraints' func mode) on the database after detailed placement, at SS
with an ideal clock and placement parasitics, by a separate OpenROAD
session. Setup checks on scan inputs (SI pins and the partitions'
``scan_in``) are shift paths and are left out. Run top-13's placement
(the frozen RTL, the same flow scripts and settings) gave these worst
paths:

================================================== ==========
Functional path (run top-13, frozen RTL)           Slack
================================================== ==========
queue 0 ``src_sram`` through the chain to          -28.7 ps
``g_word[2].entry[518]``
queue 2 metadata read into ``meta_d1[35]``         -21.0 ps
``out_line[88]`` to ``axi_wdata[88]``              -12.8 ps
``rst_q`` fanout to ``axi_wvalid``                 -6.3 ps
queue 2 last flag into ``drained``                 -4.3 ps
line store ``count[2]`` to ``u_axi_wr/idle_q``     +3.3 ps
worst clock-gate enable (``ready_q`` to a          +27.6 ps
pending-line gate)
completed line's ``full`` through the grant to     +29.1 ps
``out_line[334]``
================================================== ==========

Of the queue 0 path, 426 ps is the fanout of the select register over 512
bits, and 418 ps is the chain and its wire along the spine.

Change
======

The RTL change is in three commits.

* The merge chain is cut in the middle of the spine. The west queues'
  chain ends in a merge register there, the east queues' chain in one at
  its end, and the two registers are ORed into the word queue one cycle
  later. The word queue grows from three to four words, so one word a
  cycle still flows. Each queue registers the popped word's metadata,
  which travels on the chain with its word, and ``drained`` is taken from
  the merge registers.
* The output line's gate in the AXI master opens on a held skid line or
  an accepted line, and the ready inputs select only its hold multiplexer.
  The skid line takes every accepted line. ``axi_awvalid`` and
  ``axi_wvalid`` come from flip-flops of their own.
* The line store's ready is a register loaded from its next count and the
  AXI master's next ready. The combiner's grant is a register loaded from
  the next state of the completed lines. The counter line goes one cycle
  after its wait ends.

Latency inside the top grows by one cycle from a queue's pop to the word
queue, by two cycles for ``drained`` and so for a draw's retirement, and by
one cycle for the counter line. The interface gives no cycle count for any
of these, so doc/interface.rst is unchanged. The Python model is not
cycle-exact inside the top and is unchanged. The specification (sections
5.1 to 5.3 and the SRAM read budget of section 8) describes the new
pipeline. Run top-18 is the committed flow, from synthesis to detailed
placement, on this RTL with the partition views of run cluster-18.

Figures
=======

Synthesis was timed by OpenSTA at SS with an ideal clock, no wire load and
the partition's slow Liberty view, in func mode. The placement figures come
from the same functional-mode read as above.

============================================== ============ ============
Figure                                         Frozen RTL   Run top-18
============================================== ============ ============
Cells at synthesis                             119,529      124,531
Flip-flops at synthesis                        34,214       35,987
Worst setup at synthesis (func)                +13.5 ps     +103.9 ps
Input ports reaching a clock-gate enable       2            0
(synthesis and placement)
Worst functional setup after placement         -28.7 ps     -0.1 ps
Functional endpoints failing after placement   24           1
Word queue after placement                     -28.7 ps     +332.7 ps
Merge registers (``meta_d1`` before)           -21.0 ps     +113.1 ps
``drained``                                    -4.3 ps      +553.8 ps
Worst clock-gate enable                        +27.6 ps     +64.9 ps
Pending-line gate enables                      +27.6 ps     +93.9 ps
AXI master's gate enables                      +88.1 ps     +247.6 ps
``u_axi_wr/idle_q``                            +3.3 ps      +15.3 ps
Output ports                                   -12.8 ps     +87.0 ps
``u_axi_wr/out_line`` data inputs              +29.1 ps     -0.1 ps
Flow-mode setup after placement (flow report)  -85.5 ps     -119.1 ps
Flow-mode total negative setup                 -529.9 ps    -235.4 ps
Hold at FF after placement (flow report)       -8.9 ps      -9.6 ps
Cells after placement                          133,801      139,234
============================================== ============ ============

The target of about 45 ps of functional margin after placement is not
reached. Three paths stay below it, the first two made by this change:

* ``u_combine/grant[3]`` to ``u_axi_wr/out_line[514]`` at -0.1 ps. The
  registered grant saved its priority logic, but its fanout over 512 bits
  takes 254 ps, and the line passes the combiner's AND-OR, the line
  store's bypass and three cells of the AXI master's new hold
  multiplexer, where synthesis merged the two multiplexers.
* ``u_reorder/word_count_q[1]`` through ``word_room`` and a queue's pop to
  its ``sram_count[1]`` at +4.2 ps. The room test now adds two words in
  flight to the count.
* ``u_cmd_dec/draws_q[0]`` into the commit loop's ``active_q[1]`` at
  +5.8 ps, outside this change.

The next steps are copies of the grant register for each 64 bits, as the
line store already has for its read select, and a registered word-room
flag worked out from the next count and the pops.

The flow-mode figure is a scan shift path from ``u_cluster0``'s scan
output into the east merge register ``g_merge[0].east_part[109]`` (SI),
which the stitching by location puts far from the partition.

Function
========

On the final RTL the model's self-test (``make model-test``) passes, and
``signoff run --only lock,design,bench,coverage`` on the top passes the
design and bench checks (14 of 14 each, line and commit rates 100) with
99.9% of lines and 99.6% of branches covered. The lock check is not
applicable in the worktree. The same bench passed on the RTL after each of
the first two commits. The top's mutant run (``--only mutants``) catches
29 of 30 mutants and 17 of 20 in control logic, as before. Its survivors
are the line store's early empty flag and three partition mutants that
the top cannot see, all listed in runs/bench_mutants.rst. The partition's
RTL is unchanged and its benches were not run again.

The units that this change leaves alone were proved equivalent to the
frozen RTL (commit ec179bb) with Yosys (``equiv_make``, ``equiv_simple``
and ``equiv_induct``, then ``equiv_status -assert``), each with every
equivalence cell proven: ``so_cmd_dec`` (510 cells), ``so_combine_buffer``
(3,558), ``so_commit`` with its counters (3,002), ``so_pos_pipe`` (1,026),
``so_sram_64x256`` (256), ``so_reset_sync`` (3) and ``so_cluster`` with its
units (23,256). The same script fails on a copy of ``so_pos_pipe`` with one
data bit inverted, with one cell unproven.

What failed or was not run
==========================

* The congestion estimate of the placement stage failed (``[ERROR
  GRT-0229] Vertical edge usage exceeds the maximum allowed. (749, 202)
  usage=65535 limit=3400``), so the stage's overflow figure is missing.
  Run top-13 gave 499 with the same scripts. The cause was not found.
* The flow was not run past detailed placement, so the tree, the route and
  the sign-off of this RTL are not known.
* The partition's database was not rebuilt. Its clock-tree and
  global-route hashes differ from the copied build only through the
  shared tree script of commit b38806a, so make was told to keep it
  (``-o build/so_cluster/10_final.odb``).
* The change has not had the independent review that the project gives a
  change of architecture.

Second pass: the three paths left after run top-18
==================================================

The three functional paths that stayed below the margin after run top-18's
placement were each cut at their cause, one commit each (bac8de9, aac9b0a,
98e4a5c). None of them was placed. They were judged at synthesis by the
same OpenSTA read as above (SS, ideal clock, no wire load, func mode), on
run top-18's synthesis netlist and on a synthesis of commit 98e4a5c. As
run top-18 showed (+103.9 ps at synthesis for -0.1 ps after placement),
the synthesis slack does not rank these paths, so the change is judged by
the fanout and the cells that each path crosses.

* The combiner's line multiplexer takes nine copies of the grant, one for
  each 64 bits of data and one for the address and strobes. A copy holds
  its value while no line is sent or loaded, when the grant cannot change.
  That feedback differs for each copy, so synthesis keeps all 36
  flip-flops. Each grant bit now drives at most 64 loads, not 562. At
  synthesis a copy reaches the AND-OR after two cells (88 ps). The AXI
  master's hold multiplexer is unchanged and is still three cells.
* The reorder counts the stored words and the two in flight in a register
  of its own (``word_used_q``), stepped by every pop and every word taken.
  It never passes four, so its top bit is the full flag and the room test
  no longer adds anything. At synthesis the room flag reaches the queues at
  180 ps, which was 291 ps after six cells (an add, a compare and three
  buffers).
* The command decoder registers its flag for no unretired draw from the
  next draw count. The flag gates the buffer set-up's valid, whose take
  selects most of the commit loop's state. At synthesis the valid reaches
  the commit loop at 165 ps, which was 246 ps. It still passes four cells,
  because it ANDs the held packet's opcode and settle count.

The synthesis figures are given in the table below. The run top-18 column
is its synthesis netlist timed again with this script.

============================================== ============ ============
Figure at synthesis (func, SS)                 Run top-18   98e4a5c
============================================== ============ ============
Cells                                          124,531      123,770
Flip-flops                                     35,987       36,027
Worst setup                                    +103.9 ps    +92.1 ps
``u_axi_wr/out_line`` data inputs              +156.7 ps    +199.8 ps
Worst path from a grant copy                   n/a          +234.2 ps
Grant copies' data inputs                      n/a          +210.1 ps
Queues' ``sram_count``                         +198.9 ps    +337.8 ps
Worst path from the word count                 +134.2 ps    +257.8 ps
Worst path from the draw count or its flag     +325.9 ps    +334.0 ps
``u_commit/active_q``                          +405.7 ps    +394.1 ps
``u_line_store/in_ready``                      +117.9 ps    +92.1 ps
Worst clock-gate enable                        +199.4 ps    +256.2 ps
Output ports                                   +132.1 ps    +132.1 ps
============================================== ============ ============

The new worst path at synthesis runs from ``axi_awready`` (450 ps of
input delay) through the AXI master's room logic into the line store's
``in_ready``. Neither unit was changed in this pass, and the path lost
26 ps to a different mapping of the same logic. It did not reach the
margin after run top-18's placement.

On commit 98e4a5c ``make model-test`` passes, and ``signoff run --only
lock,design,bench,coverage`` on the top passes the design and bench checks
(14 of 14 each, line and commit rates 100, 4,244 cycles, as before) with
99.9% of lines (1,194 of 1,195) and 99.6% of branches covered. The lock
check is not applicable in the worktree. The bench was run on the final
RTL only, not after each commit.

The top's mutant run (``--only mutants``, 1,014 s on three threads)
catches 29 of 30 mutants and 17 of 20 in control logic, with one more
control mutant proved equivalent. The survivors are the four of run
top-18's RTL, listed in runs/bench_mutants.rst. No mutant of this sample
falls in the lines that this pass changed.

The units that this pass leaves alone were proved equivalent with the same
Yosys script, each with every equivalence cell proven. Against the frozen
RTL (commit ec179bb): ``so_combine_buffer`` (3,558 cells), ``so_commit``
with its counters (3,002), ``so_pos_pipe`` (1,026), ``so_sram_64x256``
(256), ``so_reset_sync`` (3) and ``so_cluster`` with its units (23,256).
Against the merge of the first pass (commit 0a0a297), for the units that
it changed: ``so_axi_wr`` (2,366), ``so_line_store`` (9,055) and
``so_reorder_queue`` (11,894). The script again fails on the copy of
``so_pos_pipe`` with one data bit inverted, with one cell unproven.

None of the three changes moves a cycle. The copies and the flags hold
the values that the logic they replace would give, and the bench takes
the same 4,244 cycles as on run top-18's RTL. The interface and the
Python model are unchanged.

What this pass did not run
--------------------------

* No placement was run, so the three paths' slack after placement is not
  known. The full top run that follows from the main branch is to give it.
* The first path also crosses the AXI master's hold multiplexer (three
  cells after run top-18's synthesis), which this pass did not change.
* The buffer set-up's take still selects most of the commit loop's state
  through one net of 57 loads after placement. Only the decode ahead of it
  was shortened.
* The partition's RTL is unchanged, and its benches were not run again.
* The change has not had an independent review.
