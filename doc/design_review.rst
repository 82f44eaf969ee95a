.. ===========================================================================
.. design_review.rst : faults found in the plan and their resolution
.. ===========================================================================

=========================
Tropea-SO design review
=========================

The plan of Tropea-SO was reviewed by reading, before design work, against the
requirements alone. Concrete cases were worked through it step by step, and
its budgets for area, pins, timing, clocks and power were recomputed. Only
faults that could be shown with a failing case were kept. Cases 1 to 15 come
from the first reading and cases 16 to 21 from a second reading of the plan.
Later changes to the architecture are reviewed in the same way and added
here. Cases 22 to 30 come from a reading of the top's logic-depth change and
of the ECO revision's independent overflow mode. Their worked cases were made
on the documents, so each was then settled against the RTL and the model by a
bench run before the documents or the RTL were changed.

1 Findings
==========

The findings are listed in the table below. Bench runs are named by
testbench, top or partition, and runs of the flow by what they measure.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - 1
     - Draw state was chosen by sequence number. Cluster 0 sends the first
       primitive of a third draw, due in the first draw's set, while
       cluster 3 still holds that draw's last primitive, so it packs with
       the first draw's declarations. A draw of more than 65,536 primitives
       wraps into the next draw's numbers.
     - serious
     - Each beat carries its draw number and each set records the number of
       its draw. A beat of another draw waits with ``att_ready`` low.
       Sequence numbers only give the order.
     - top ``draw_tags`` and ``long_draw``
   * - 2
     - Words had a fixed slice of dwords per buffer. A point of 8 dwords to
       one buffer took two words, so one interleaved buffer ran at half the
       commit rate and a quarter of the line rate.
     - serious
     - Words are filled in buffer order within a primitive, and the top
       rotates each buffer's run into place.
     - top ``single_buffer``
   * - 3
     - With every primitive from one cluster, each word needs a write and a
       read of the same single-port SRAM pair, so the rate halves.
     - serious
     - Reads have priority. A write waits in a staging buffer, which passes
       its word straight to the read side when the queue is empty.
     - top ``single_cluster``
   * - 4
     - With attribute ``a`` in bank ``a mod 4``, points of one attribute
       write only bank 0, and a write with four reads is five accesses on
       four single-port banks.
     - serious
     - Bank ``(a + s) mod 4``, priority for the intake, and a sequencer that
       skips a busy bank.
     - top ``one_attribute``, partition ``banks``
   * - 5
     - Position.xyz in a 16-byte stride put the next vertex's x in the pad
       dword and shifted every later vertex.
     - serious
     - Strides belong to the draw set, and declared gaps and stride padding
       are placed explicitly (see case 19).
     - top and partition ``layout``
   * - 6
     - After a commit of ``n`` vertices the flag for ``k`` vertices needs
       ``R >= (n + k) x stride``, which spans 2 to 6 strides, not the three
       sums planned.
     - minor
     - Five compares per buffer.
     - top ``overflow``, cycle-exact against the model
   * - 7
     - L2 accepts a write address, holds ``wready`` low, and ``rst_n``
       falls. After release the next write data pairs with the old address,
       and stray responses wrap the outstanding count, so lines go to wrong
       addresses and the block hangs.
     - serious
     - ``rst_n`` is the AXI port's reset, common to both ends. The L2 port
       is reset with the block, or is idle when the block alone is reset.
     - top ``reset``, with the bench's L2 model reset alongside and a line
       in the first cycle after release
   * - 8
     - A draw overflows at its seventh primitive, its later primitives never
       commit, and a later draw can never take its set, so the command
       stream stops.
     - serious
     - Every primitive retires, committed or dropped, and a set is freed when
       its draw has retired.
     - top ``overflow``, an overflow followed by two more draws
   * - 9
     - A counter write decoded while 60 of 100 points were still in the
       partitions reported 40. A mode change could act on primitives of an
       earlier draw.
     - serious
     - Buffer set-up, mode, flush, counter write and counter reset wait until
       every earlier draw has retired. The counter write also waits for every
       earlier response.
     - top ``barriers``
   * - 10
     - The intake brings 4 dwords a cycle, so 16 declared dwords a cycle on
       ``out_`` would need every attribute declared four times, and intake
       writes take banks from the reads.
     - serious
     - ``pack_rate_pct`` is measured while resident vertices drain with the
       intake idle.
     - partition ``workload``
   * - 11
     - A reset synchroniser with asynchronous assertion needs
       ``DFFASRHQNx1``, which has no scan pins.
     - minor
     - The reset is synchronous on both edges, through scan flip-flops, and
       no chain ends on the synchroniser's first stage.
     - scan shift simulation, top ``reset`` for the latencies
   * - 12
     - The top's flip-flop arrays (position stages, landing registers,
       pending and completed lines, word metadata, line-store addresses and
       strobes) come to at least 12,000 flip-flops, about 27,000 cells,
       against a plan of 17,000.
     - serious
     - None to the function. The planned size is corrected after the first
       synthesis. The specification's register count, with the present word
       format, gives about 30,000 flip-flops.
     - first synthesis (cells per unit)
   * - 13
     - A central read select at the middle of the spine carried 513 position
       wires, 1,024 read wires going west and 545 going east, 2,082 wires
       against 1,406 M6 tracks.
     - serious
     - An AND-OR merge chain that runs east, so about 1,058 wires cross any
       point, and a loop region of about 45 x 20 um that fits a cell strip.
     - global-route congestion map of the spine (top runs 5 to 7): the
       90 um spine overflowed on M2, M4 and M6 with the top at seven times
       its planned size, so the spine was raised to 140 um
       (runs/top_spine.rst)
   * - 14
     - An early SRAM clock costs the write and address paths setup and the
       read paths hold, the reverse of what the plan charged.
     - minor
     - Corrected, with an offset of 30 to 50 ps.
     - SRAM path timing at SS and FF after the clock tree (partition and
       top run 7, runs/cluster_clock_tree.rst and runs/top_clock_tree.rst);
       routed figures are in the sign-off reports
   * - 15
     - A port register 30 ps late at FF, with a ``-min`` of 0, needs about
       45 ps of minimum path, about 3,500 hold buffers over all input bits.
     - minor
     - Input port registers are clocked at or before the mean arrival and
       output port registers at or after it.
     - hold-buffer count after the clock tree (runs/cluster_clock_tree.rst);
       the top's first tree was not repaired (runs/top_clock_tree.rst)
   * - 16
     - The loop took its stride products from buffer set-up, but strides
       belong to the draw set and change from draw to draw without a set-up,
       so a draw with a new stride was checked against the old one.
     - serious
     - Products are kept per draw set and loaded into the loop at each draw's
       first primitive, in one load cycle.
     - top ``barriers``, a stride change without a buffer set-up
   * - 17
     - A flush was released as soon as the loop had decided, before the
       committed data reached the combiner, so its partial line lacked that
       data. A draw set could also be rewritten while words of its last
       primitive were still being packed.
     - serious
     - Flush and counter write pass through the record queue behind every
       earlier record. A draw retires only when its words have also left the
       reorder store.
     - top ``barriers``, a flush after a 90-dword triangle with the AXI port
       stalled
   * - 18
     - With a 2-bit draw tag, a cluster four draws ahead matched a set loaded
       for an older draw with the same tag and packed with its declarations.
     - serious
     - A 16-bit draw number, compared in full.
     - top ``draw_tags`` (four draws ahead), partition ``draw_tag``
   * - 19
     - Slots with vertex-end marks and one rotator per buffer could not place
       a primitive of several vertices with stride padding in one cycle,
       because every vertex needed its own shift.
     - serious
     - The partition sends each buffer's memory image, with gaps and padding
       as masked dwords, so each buffer's run is contiguous and one rotation
       places it.
     - top ``layout``, triangles of 20-byte stride at the full commit rate
   * - 20
     - A reset of the block cleared the position stages and lost positions
       of the setup unit, which relies on exactly two cycles.
     - serious
     - The position stages have no reset and work whenever ``clk`` runs.
     - top ``reset``, position traffic continuous through a reset
   * - 21
     - A counter write did not leave the AXI port idle, because its own line
       was still outstanding. A reset of the block alone could then leave a
       response in L2 that wrapped the outstanding count.
     - serious
     - The ``axi_idle`` output, which must be high before a reset of the
       block alone. A response with nothing outstanding is dropped and sets
       the error bit.
     - top ``reset``, ``axi_idle`` around a counter write
   * - 22
     - Reads had priority over writes at a reorder queue. With one cluster
       streaming, the word queue held for 2 cycles leaves a staged and a
       landed word behind a busy SRAM that is read every cycle, and the next
       word, sent without flow control, is lost.
     - serious
     - The RTL loses no word. With a staged and a landed word behind a busy
       SRAM it writes instead of reading, and it holds credits back while
       words wait behind the SRAM. Section 5.2 now says so. The bench run
       for this case found two rate faults behind such stalls. The line
       store, once it held a line, then took one line every two cycles for
       as long as lines kept coming (rate 50 behind the stalls). Its ready
       register now stays low while a read line is on its output (commit
       6056e4e). The reorder queue still reads nothing after a stall until
       its partition has spent its credits, so with stalls every 60 cycles
       580 lines took 914 cycles, 126 of them stalled. This is listed as a
       weakness in section 5.2, since one word a cycle returns once the
       queue's SRAM is empty.
     - top ``single_cluster``: stalls of 100, 1, 2 and 10 cycles, memory
       image, and line rate behind the stalls (98, over one more stall);
       the rate during the stalls is read from the run's trace and has no
       bar
   * - 23
     - The plan said that the AXI ready inputs reach only the output line's
       hold multiplexer, but whether the master can take the next line
       depends on them. Built as written, with ready held high, the master
       takes lines at edges ``t``, ``t + 1``, ``t + 3`` and ``t + 4``.
     - minor
     - The RTL's next ready and so the line store's ready register do take
       the ready inputs, and no clock-gate enable does. Section 5.3 lists
       the registers that they reach and their slack at synthesis.
     - top ``workload``, line rate 100 with ready held high, and top
       ``single_cluster``, line rate behind AXI stalls
   * - 24
     - The plan gave the merge latency as three edges without saying from
       which edge, and no rule for the word queue's room. Counted with a
       registered room flag, four entries give four words in five cycles.
     - minor
     - The RTL counts the stored words and the words in flight in a
       register and pops while it is below four, so a word counts for three
       cycles and four entries keep one word a cycle. Section 5.2 now gives
       the edges from the pop, the room rule and the four entries.
     - top ``workload`` (line rate 100) and top ``single_cluster``, the word
       queue's reader stalled and released, line rate behind the stalls
   * - 25
     - Section 11.5 gave the commit bits and the written term without the
       decision, so a buffer with ``F[n]`` at 1 would advance in a load or
       idle cycle, and it said that the written term sets the halt, which is
       its complement.
     - minor
     - The RTL acts on the commit bits, the written term and the halt only
       at an accepted descriptor. Section 11.5 now defines a decision, gives
       both terms in a table and says that a decision sets the halt when the
       written term is 0.
     - ECO bench, ``independent``, counter lines and memory image in both
       modes, with a load cycle at every draw
   * - 26
     - A disabled buffer with a non-zero stride still gets dwords from the
       partition and has its commit bit at 1, and section 11.5 made the
       record write enable follow the commit bit, so it would be written.
       Whether a buffer's dword address moves on a run that it dropped was
       not given.
     - minor
     - The RTL's record write enable is the commit bit ANDed with the
       buffer taking part, and the combiner moves a buffer's address only on
       its write enable. Section 11.5 now states both.
     - ECO bench, ``independent``: a disabled buffer with a stride of 20,
       and a buffer that drops a triangle and then writes a point
   * - 27
     - The ECO was sized on ``so_commit`` alone. A flat synthesis of the
       base revision also drops the decoder's load term of the mode
       register, and the commit net becomes five nets, since the written
       term keeps the counter and the halt.
     - minor
     - Sections 11.5 to 11.7 now plan the decoder's term and five nets. The
       change has not been measured on a flat synthesis of the top.
     - none yet, the physical ECO is not started
   * - 28
     - It was not given whether status bit 1 of a counter line includes an
       error response to a line that the counter write's own flush wrote.
     - minor
     - The RTL and the model read the error bit when the counter line is
       formed, after the wait for every earlier response. Interface section
       3.2 now says so.
     - top ``single_cluster``, an error response to the last partial line,
       written by the counter write's flush
   * - 29
     - In base mode needed minus written was said to count the primitives
       that some buffer lacks, but with every buffer out of the draw and the
       halt set a primitive is dropped although no buffer lacks room.
     - minor
     - The documents now give the number of dropped primitives in base mode
       and, in independent mode, the number that at least one taking-part
       buffer dropped.
     - ECO bench, ``independent``, a draw that no buffer takes part in,
       dropped in base mode with the halt set
   * - 30
     - The reset value of the overflow halt was not given.
     - minor
     - Interface section 2.3 now lists the halt and the AXI error bit as
       clear after reset.
     - top ``reset`` in part: a counter line right after a reset reads
       status 0, but the halt was clear before that reset, so a halt that
       kept its value through reset would not be seen there

