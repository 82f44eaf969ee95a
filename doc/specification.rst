.. ===========================================================================
.. specification.rst : architecture, floorplan and clocking of Tropea-SO
.. ===========================================================================

=======================
Tropea-SO specification
=======================

Tropea-SO is the stream-output unit of a GPU geometry front end. It keeps the
declared components of post-transform vertices and writes them, in draw order,
into up to four memory buffers in L2. It is built in ASAP7 for a 1.1 GHz clock
(909 ps). The GPU has one such unit per geometry front end, two in all.

Four shader clusters each send a 128-bit attribute stream to a partition of
their own. The partition stores 32 vertices in four SRAM banks and packs every
primitive into 512-bit words that hold the primitive's memory image for each
buffer. The top restores draw order across the four partitions, decides in the
commit loop whether each primitive fits in every enabled buffer, combines the
committed words into aligned 64-byte lines and writes them through a 512-bit
AXI4 write master. A 512-bit position bus of the setup unit crosses the top
through two register stages. Signals, packets, word formats and the reset
behaviour at the ports are given in the Tropea-SO interface document.

1 Levels and size
=================

1.1 Levels
----------

The block is built at two levels, listed in the table below. The partition is
hardened once and placed four times.

========= ============== ================================ ========== ====================== ========
Level     Module         Instances                        Own cells  SRAMs                  Layers
========= ============== ================================ ========== ====================== ========
top       ``tropea_so``  1                                110,000    10 x fakeram7_64x256   M1 to M7
partition ``so_cluster`` ``u_cluster0`` to ``u_cluster3`` 31,000     4 x fakeram_256x128    M1 to M5
========= ============== ================================ ========== ====================== ========

The cell figures are those of the first synthesis (section 1.4), which
replaced the planned 25,000 for the partition and 17,000 for the top. The
block holds 4 x 31,000 + 110,000 = 234,000 cells and 4 x 4 + 10 = 26 SRAMs.
The specification's cell limits are 50,000 for the partition (twice its
planned figure) and 220,000 for the top's own cells (twice its corrected
figure). The die areas are limited to the outlines at RTL freeze, at most
23,200 um² for the partition and 272,000 um² for the top. At most 28% of the
cells may be SLVT. The names of levels, modules, clocks, modes and
port prefixes are fixed, because the sign-off limits use them.

1.2 Sizing parameter
--------------------

``LANES`` is the number of dword lanes per buffer in the partition's packers
and in the output word. It is 4, and values of 2 to 4 are accepted, with the
packing rate in proportion. It is fixed in the package
``so_pkg`` for both levels, and is set after the first synthesis to the value
that brings the partition nearest to 25,000 cells. A build at another value
defines ``SO_LANES``, and without it the package gives 4.

At 3 lanes a word holds five slots of 3 dwords, and its last dword is never
used. When four buffers are active, each takes one slot of a word, so that
the four packers issue the word in one cycle.

Both benches pass at 2 and 3 lanes, and continuous integration runs four of
each level's runs there (``make lanes-bench``). The figures of the complete
benches are listed in the table below. The packing rate is counted against
4 x ``LANES`` and keeps its bar of 95. The cases of the other rates declare
four-dword attributes, which take two chunks below 4 lanes, so there the
benches hold those rates to half their bar.

================================= =========== =========== ===========
Figure                            2 lanes     3 lanes     4 lanes
================================= =========== =========== ===========
``pack_rate_pct`` (partition)     100.2       100.0       100.0
``intake_rate_pct`` (partition)   56.6        56.6        96.7
``line_rate_pct`` (top)           100         50          100
``commit_rate_pct`` (top)         100         100         100
================================= =========== =========== ===========

The partition's figures at 2 and 3 lanes come from the signoff bench runs
``so_cluster-lanes2`` and ``so_cluster-lanes3``, the top's from
``tropea_so-lanes2`` and ``tropea_so-lanes3``, and those at 4 lanes from the
runs of both configurations as committed. At 3 lanes the top's line rate does
not stay in proportion. Each 16-dword point of its workload needs two slots
per buffer and so two words, and the top takes one word a cycle, so the
figure halves. The run records give the details (runs/lanes.rst).

1.3 Register estimate of the top
--------------------------------

The top's planned units hold wide register arrays. Their flip-flops, counted
from the planned units and the word format, are listed in the table below.

================================================ ======================= ==========
Array                                            Arithmetic              Flip-flops
================================================ ======================= ==========
position stages                                  2 x 513                 1,026
partition landing registers                      4 x 568                 2,272
reorder staging buffers                          4 x 567                 2,268
reorder word metadata                            4 x 64 x 55             14,080
combiner pending and completed lines             4 x 2 x (528 + 34)      4,496
line store addresses and dword strobes           64 x (34 + 16)          3,200
commit loop, working state and per-set products  604 + 64 + 672          1,340
decoder, word path, AXI master                   estimate                1,500
total                                                                    30,200
================================================ ======================= ==========

The flip-flops alone are thus well above the planned 17,000 cells, and with
the read multiplexers of the metadata and line-store arrays and the four
rotators the top's own cells are likely to exceed the specification's limit of
34,000. The reorder metadata is the largest item.

1.4 Size after the first synthesis
----------------------------------

The first synthesis of both levels (ORFS, worst-case corner, hierarchical,
``LANES`` of 4) gave the cells per unit in the table below. The planned sizes
are corrected to these counts. They are the reason for the correction, and no
function was cut or added to move them.

==================== ========== ========== =================================
Unit                 Cells      Flip-flops Remark
==================== ========== ========== =================================
``so_intake``        4,834      1,831      landing, skid, slots, descriptors
``so_decl_seq``      12,563     1,479      four entry walkers, word plans
``so_decl_table``    3,231      1,037      two sets behind clock gates
``so_xbar``          6,544      1,028      registered in and out
``so_packer`` (4)    296        68
``so_out``           3,715      578
partition total      31,188     6,021      planned 25,000, limit 50,000
``so_reorder``       51,733     21,727     metadata of 4 x 64 words
``so_combine``       35,570     4,725      four rotators and line registers
``so_commit``        8,111      1,304
``so_line_store``    7,652      3,399
``so_axi_wr``        3,135      1,144
``so_pos_pipe``      2,052      1,026
``so_cmd_dec``       963        193
top total            109,239    33,521     planned 17,000, limit 34,000
==================== ========== ========== =================================

The corrected plan is therefore 31,000 cells for the partition and 110,000
for the top's own cells. Both stay within the specification's limits, and the
sign-off's size check passes on the top's synthesised netlist of run top-13
(119,530 cells with buffers and ties). The arrays of section 1.3 account for 33,500 flip-flops, and the
read logic of the reorder metadata and the combiner's rotators for most of the
rest.

``LANES`` is 4. At 2 the partition synthesises to 29,430 cells, nearer to the
planned 25,000 by 1,758 cells, but each partition then emits at most 8 dwords
a cycle, so a draw served by one cluster could not reach one line per cycle
(design review, finding 3). Both benches pass at 2 and 3 lanes (section 1.2).

2 Clocks, modes and reset
=========================

2.1 Clock and modes
-------------------

One clock, ``clk``, drives every register and SRAM of both levels. There are
no generated or divided clocks. Clock gates are ``ICGx*`` cells behind
``so_clock_gate``, with the test enable tied to ``scan_en``, so every gated
register also shifts. The modes are listed in the table below.

===== ========= ====== ================= ===================== =====================
Mode  scan_en   Period Setup corner      Hold corners          Uncertainty (setup, hold)
===== ========= ====== ================= ===================== =====================
func  0         909 ps SS 0.63 V 100 C   SS, FF 0.77 V 0 C     27 ps, 8 ps
shift 1         10 ns  SS 0.63 V 100 C   SS, FF 0.77 V 0 C     27 ps, 8 ps
===== ========= ====== ================= ===================== =====================

Derates of 5% early and late apply to cells and nets at every corner. The
SRAM views exist at the typical corner only (0.7 V, 25 C), so their arcs take
a derate of 10%, and every figure that rests on them is an estimate. The SRAM
clock-to-output of 218 ps is thus timed as 240 ps, and its setup and hold of
50 ps as 55 ps.

The library's checks on a scan flip-flop's ``SI`` pin carry no condition on
``SE``, so case analysis on ``scan_en`` leaves them in place, and the
partition's timing views keep the same checks on its ``scan_in`` pins. At
the top they are false paths in func mode. The constraints prove it before
they declare it: with ``scan_en`` at 0, constant propagation must give 0 on
every ``SE`` pin and on the partitions' ``scan_en`` pins, or reading them
stops with an error. The flow's own mode, which leaves ``scan_en`` free for
hold repair, times these paths at the 10 ns shift period.

2.2 Reset
---------

The reset is synchronous on both edges. Its register chain is listed in the
table below, where ``k`` is the first rising edge at which ``rst_n`` is
sampled low.

=============================================== ======================
Register                                        Falls just after edge
=============================================== ======================
``axi_awvalid`` and ``axi_wvalid`` flip-flops   k
``so_reset_sync`` first stage                   k
``so_reset_sync`` second stage                  k + 1
``rst_top_q`` and ``rst_cl_q[0..3]`` in the top k + 2
``rst_q`` of every unit, top and partitions     k + 3
=============================================== ======================

The synchroniser stages are plain scan flip-flops, because no ASAP7 scan
flip-flop has an asynchronous reset. Every ready and valid output of a port,
and ``axi_idle``, is the driving register ANDed with its unit's ``rst_q``. The
top's ports therefore follow ``rst_n`` after three edges, and a partition's
ports follow its own ``rst_n`` after none. Release takes the same path. These
are the latencies of the Tropea-SO interface, section 5. The flip-flops of
``axi_awvalid`` and ``axi_wvalid`` also take ``rst_n`` and both synchroniser
stages at their input, so they fall just after edge ``k``, as a master in
reset must, and stay low until ``rst_q`` rises. This adds a path from the
west ``rst_n`` pin to the east zone, timed with the reset budget of
section 3.1. Only control registers are reset. Datapath registers and the
two position stages have no reset, so the position bus keeps working while
the block is in reset.

``rst_n`` is also the reset of the AXI4 write port. The conditions for a reset
of the block alone are given in the Tropea-SO integration notes.

3 Interface budgets
===================

3.1 Top
-------

Each interface has one port prefix and one die edge. Its budgets are listed in
the table below. Where one figure is given, it applies in both directions,
ready and response signals included. Delays count from the mean clock arrival
at the registers, with a ``-min`` of 0. The last column is what remains inside
the block for pin-to-register paths, 909 - 27 ps less the budget. The clock
pin is treated in section 8.

==================================== ===== ============ ============ ==========
Prefix                               Edge  Input delay  Output delay Inside
==================================== ===== ============ ============ ==========
``cl0_``, ``cl1_``                   north 360 ps       360 ps       522 ps
``cl2_``, ``cl3_``                   south 360 ps       360 ps       522 ps
``cmd_``                             west  450 ps       450 ps       432 ps
``pos_in_``                          west  400 ps       none         482 ps
``pos_out_``                         east  none         400 ps       482 ps
``axi_``                             east  450 ps       450 ps       432 ps
``rst_n``, ``scan_en``, ``scan_in``  west  40% (364 ps) none         518 ps
``scan_out``                         east  none         40% (364 ps) 518 ps
==================================== ===== ============ ============ ==========

A ``-min`` of 0 is cheap only when port registers are not clocked late. A
register 30 ps behind the mean at FF would need about 45 ps of minimum path
from its port, which over all input bits is about 3,500 hold buffers. Input
port registers are therefore clocked at or before the mean arrival and output
port registers at or after it, within 30 ps.

3.2 Partition
-------------

Both sides of every partition port are registered, apart from the ``att_``
ports, which face the die edge, and the top's side of the ``cfg_win_``
ports (section 5.2). The partition's budgets are derived from the
top's budgets and the floorplan, and are listed in the table below.

=========================================== ====== ============ ============
Ports                                       Edge   Input delay  Output delay
=========================================== ====== ============ ============
``att_``                                    north  390 ps       390 ps
``cfg_``, ``out_credit``                    south  680 ps       none
``out_``                                    south  none         680 ps
``rst_n`` and the scan ports                south  40% (364 ps) 40% (364 ps)
=========================================== ====== ============ ============

The ``att_`` pins stand at most 5 um inside the die edge. The top's 360 ps
reaches them through the top's input buffer and at most 10 um of wire, about
20 ps at SS, and 10 ps of margin gives 390 ps. The partition keeps 492 ps
for the climb over the banks to the band below. The spine-side ports are
registered on both sides, apart from the reset gating of ``out_valid`` and
the top's side of ``cfg_win_``. The top's register, its wire along the spine
and any repeaters take 680 ps, which on ``cfg_win_`` must also hold the
window's multiplexer and adder, and the partition keeps
909 - 680 - 27 = 202 ps for the setup or clock-to-output of the register
beside its pin, one gate and a port buffer.

4 Partition ``so_cluster``
==========================

4.1 Units
---------

The partition is a pipeline from the attribute stream to at most one 512-bit
word per cycle. Its units, in data-flow order, are listed in the table below.

======================= =====================================================
Unit                    Function
======================= =====================================================
``so_intake``           accepts beats, checks each primitive's first beat
                        against its draw set and window, allocates one of
                        32 vertex slots, writes one attribute a cycle,
                        builds primitive descriptors
``so_sram_256x128`` (4) bank wrapper around ``fakeram_256x128``
``so_decl_table``       two draw sets of 32 entries, four strides and a
                        16-bit draw number, written over ``cfg_``
``so_decl_seq``         walks each buffer's memory image for every vertex,
                        reads at most one attribute per bank a cycle, drives
                        the crossbar selects
``so_xbar``             16-by-16 dword crossbar from four bank reads to
                        4 x ``LANES`` lanes, registered in and out
``so_packer`` (4)       one per buffer, emits slots of ``LANES`` dwords with
                        gap and padding dwords masked
``so_out``              forms output words in buffer order, holds 64 credits
======================= =====================================================

4.2 Bank mapping
----------------

Attribute ``a`` of vertex slot ``s`` is held in bank ``(a + s) mod 4`` at
address ``8s + a div 4``. The 32 slots of 32 attributes make 1,024 rows of
128 bits, which fill the four banks of 256 rows exactly.

A plain mapping of attribute ``a`` to bank ``a mod 4`` fails on points with
one attribute. Every write then goes to bank 0, and the sequencer's reads of
four vertices also all go to bank 0, so a cycle needs five accesses of one
single-port bank. With the slot added to the bank number, successive vertices
rotate over the four banks, and attribute 0 of four successive slots lies in
four different banks. The intake has priority on the banks. The sequencer
skips a bank that is being written and reads another pending entry, and one
bank read may feed several lanes.

The intake brings one attribute (4 dwords) a cycle, whereas the packers can
take 4 x ``LANES`` = 16 declared dwords a cycle. The peak is therefore reached
only while resident vertices drain with the intake idle, and the packing rate
is measured there (section 12.3).

4.3 Output words
----------------

For each buffer the partition emits the primitive's memory image, which is
every dword of every vertex's stride in address order. Gap and padding dwords
are sent with their strobe low. A word is a row of ``16 / LANES`` slots of
``LANES`` dwords. Each buffer's dwords fill whole slots and follow those of the
buffers below it, so each buffer's run in a word is contiguous, and only its
last slot may be partly used. The exact format is given in the Tropea-SO interface,
section 4.2.

Sending the padding costs output bandwidth on strides much larger than their
declared data. In return the top needs no stride arithmetic, and one rotation
per buffer places a whole run at its line position, padding included. A
primitive whose runs fill at most ``16 / LANES`` slots travels as one word,
and a stream to one buffer fills whole words.

The partition holds 64 credits after reset, one for each word of its reorder
queue, and sends a word only while it holds one.

4.4 Draw sets
-------------

Each draw set holds a declaration table of 32 entries, four strides and the
number of the draw that uses it. The top writes a set only after the draw
that last used it has retired (section 5.4). A later draw start of the same
parity waits in the decoder meanwhile, so while a cluster runs ahead the set
can hold any earlier unretired draw of its parity, not only the last, and a
later draw can carry its number.

Each partition therefore also registers, per set, the window of sequence
numbers of the set's draw that the reorder store has not yet started
(section 5.2). A primitive's first beat waits at the intake, with
``att_ready`` low once both input registers are full, until its set holds
exactly its draw number in all 16 bits, is not being written, and the beat's
sequence number is in the window. A primitive of the set's own draw is
started only after its beats are used, so it always finds its number there.
A primitive of a later draw with the same number would find it there only
while a primitive of the older draw with that sequence number is still
undecided, and the interface forbids sending it then (Tropea-SO interface,
section 1.2). A cluster can therefore run any number of draws ahead without
packing against a stale set.

The intake registers its window check from the window register, so it sees
a start at the top two cycles late. A primitive is decided at least one cycle after it
starts, and a later primitive with the same number is sent only after that
decision, so its first beat already sees the start.

5 Top ``tropea_so``
===================

5.1 Units
---------

The top's units, in data-flow order, are listed in the table below.

=================== =========================================================
Unit                Function
=================== =========================================================
``so_cmd_dec``      decodes packets, broadcasts draw sets over ``cfg_``,
                    holds barrier packets, tracks draw retirement, flags
                    the last word of each flush and counter write
``so_pos_pipe``     two 513-bit register stages, west to east, no reset
``so_reorder``      per cluster a landing register, a 64-word queue in two
                    ``fakeram7_64x256`` (low and high 256 bits), word metadata
                    in flip-flops and a staging buffer, selection of the next
                    sequence number, the merge chain with its two registers,
                    the sequence window of each draw set
``so_commit``       the commit loop, both counters, the record queue
``so_combine``      per buffer a 16-dword rotator, a pending line with dword
                    valid bits and a completed-line register, round-robin to
                    one line a cycle
``so_line_store``   64-line queue in two ``fakeram7_64x256``, addresses and
                    strobes in flip-flops, bypassed when empty
``so_axi_wr``       one single-beat burst per line, outstanding count,
                    response errors, ``axi_idle`` with a count of flushes and
                    counter writes in progress
=================== =========================================================

5.2 Reorder and merge
---------------------

Each partition's word lands in a register in the spine. The reorder reads, each
cycle, the queue whose head holds the next sequence number in draw order. A
queue's SRAM pair allows one access a cycle, and a read has priority over a
write. A landing word that cannot be written waits in the staging buffer, and
passes straight to the read side when its queue is empty, so that a cluster
that serves a draw alone moves one word a cycle while its queue stays empty.
The partition's output has no flow control, and the landing register takes a
word in every cycle. When the staging buffer and the landing register both
hold a word behind a busy SRAM, the queue is therefore not read, and the staged
word is written instead, so that no word is lost.

One credit returns to the partition for each word that leaves its queue, read
or bypassed, but a queue holds credits back while more than one word waits
behind its SRAM, and until it holds 48. A partition that streams alone then
has 16 credits in flight. A held credit is returned in a cycle without a pop.
The partition's 64 credits bound the words in a queue's SRAM, staging buffer
and landing register to 64, the SRAM's depth.

A stall of the word path costs a streaming cluster more cycles than the stall.
The queue fills its SRAM, and afterwards writes the words that keep landing and
reads none until its partition has spent its credits. The credits that the
queue held back are returned in those cycles, because no word pops, so this
can last until all 64 are spent. The queue then reads its SRAM empty while
its credits are held back. With one cluster streaming and the AXI
port stalled for 100 cycles and then for 1, 2 and 10 cycles every 60 cycles,
580 lines took 914 cycles, of which 126 were stalled (trace of top run
``single_cluster``, lines 60 to 640 of its second draw). Once the SRAM is
empty again the cluster moves one word a cycle.

A primitive starts when its first word is read. The reorder holds the
current draw and one waiting draw, and from them forms, for each draw set,
the window of sequence numbers of the set's draw that have not yet started:
from the next expected number of the current draw to its end, or the whole
range of the waiting draw, and empty otherwise. The window is broadcast to
every partition on ``cfg_win_`` straight from these registers through a
multiplexer and an adder, with no register at the top, so that a partition
sees a start one cycle later (section 4.4).

The descriptor of a primitive (sequence number, vertex count, draw set, first
and last of its draw) goes to the commit loop when the primitive's first word
is read. A first word is read only when both the word path and the descriptor
path have room.

The four queues' read data are merged by an AND-OR chain that runs east along
the spine. Each queue ANDs its word with its select and ORs it into the chain,
so only one 512-bit word crosses any point of the spine. The word's metadata
(strobes, run counts and last flag) is registered in its queue at the pop and
travels on the chain with the word.

The chain is cut in the middle of the spine. The chain of the west queues
(clusters 0 and 2) ends in a merge register there, and the chain of the east
queues (clusters 1 and 3) in a merge register at its east end. A word popped
in cycle ``p`` is read from the SRAM at the edge that ends cycle ``p``, is
loaded into its merge register at the next edge, and the two merge registers
are ORed into the word queue at the edge after that, the third edge after the
pop. The word can leave the word queue in cycle ``p + 3``. A draw counts as
drained for its retirement (section 5.4) when its last word reaches the merge
registers.

The word path has room while a registered count is below four. The count
holds the words in the word queue and the words popped but not yet written
into it, and is stepped at each edge by the pops and the words taken in the
cycle before, so the room test that gates each pop starts at a flip-flop. A
word therefore counts from the edge after its pop until the edge after it is
taken, at least three cycles. At one word a cycle three words are counted in
every cycle, so the word queue needs four entries for the next pop to have
room, and four is enough. After a stall of the word queue's reader, the
first word taken frees room for a pop at the next edge, and that word arrives
as the fourth word already queued is taken, so no cycle is lost.

5.3 Records, combining and writing
----------------------------------

The commit loop (section 6) pushes one record for every decided primitive, with
a write enable per buffer. A buffer set-up pushes a position record with the
buffer's new byte address, and a flush or a counter write pushes its own
record behind every earlier one. The record queue holds 4 entries in the
commit loop, and the combiner's record stage holds two more. A descriptor,
buffer set-up, flush or counter write is taken only while the loop's queue
has room.

The combiner follows the records in order. It keeps a running dword address
per buffer and places each word's run for a buffer with one rotation. A run of
at most 16 dwords touches at most two lines, the pending one and the next.
Completed lines leave round-robin, one a cycle, and a line with no byte to
write is not sent. Because a flush or counter record is taken only after the
records of all earlier primitives, the partial lines it issues hold all their
data.

The line store queues 64 lines and is bypassed when empty. Its SRAM pair
either reads or writes in a cycle, so while it holds a line it reads one line
a cycle and takes none, and it takes none in the cycle in which its last line
is on the output either. The next line then takes the bypass, and lines pass
one a cycle again. The AXI master offers each line's address and data
together, keeps up to 32 lines awaiting their response, and keeps a sticky
error bit for the counter line.

Every clock-gate enable of the top is driven from registers through a short
cone, never from a port. The handshakes between the combiner, the line store
and the AXI master are therefore registered as follows.

* The line store's ready is a register, loaded with the value that its next
  count, its next read wait and the AXI master's next ready give.
* The combiner's round-robin grant is a register, loaded from the next state
  of the completed lines and of the last grant. The line multiplexer takes
  nine copies of it, one for each 64 bits of data and one for the address
  and strobes. A copy holds its value while no line is sent or loaded.
* The counter line is offered one cycle after its wait ends. Nothing can end
  the wait before the line is sent, because no line is pending or loaded
  while the counter record is at the head.
* No AXI ready input reaches a clock-gate enable or a line register. The
  skid line takes every accepted line with no multiplexer before it, and a
  held line copies the skid line in the cycle after each load. The AXI
  address, data and strobes show the skid line in the cycle after a load
  and the held line otherwise. Nine copies of a one-bit register, loaded
  when a line moves out, select them, one for each 64 bits of data and one
  for the address and strobes, which also enables the held line's gate.
  The ready inputs reach the registers listed below, within the 432 ps
  that the AXI port's input delay leaves (section 3.1).

  * the address and data pending flags, with the ``axi_awvalid`` and
    ``axi_wvalid`` flip-flops
  * the nine copies of the line select
  * the skid line's valid flag and the count of lines awaiting a response
  * the master's ready register and, through the master's next ready, the
    line store's ready register

  With both ready inputs high the output line moves on in every cycle, the
  skid line stays empty, and the master takes one line a cycle (top run
  ``workload``, line rate 100).

5.4 Draw retirement and barriers
--------------------------------

The decoder broadcasts a draw's declarations, strides and draw number to every
partition over ``cfg_`` and pushes the draw into a queue of two. A draw retires
when the commit loop has decided its last primitive and the last word of its
primitives has left the reorder store. Both events are counted, and a draw
retires once both have happened. Retirement frees the draw's set, so a set is
never rewritten while a word of its last primitive is still being packed.

Buffer set-up, mode, flush, counter write and counter reset are barriers. The
decoder holds a barrier, and every later word, until no draw is unretired.
The flag for no unretired draw is a register, loaded from the next draw
count, because a buffer set-up selects most of the commit loop's state. A
counter write also waits, in the combiner, until every earlier line has its
response before its own line is queued, and the decoder takes no further word
until that line is queued.

``axi_idle`` also covers flushes and counter writes from their last command
word on. The decoder flags that word, and the AXI master registers the flag
and counts each such packet from the cycle after the word until the
combiner has done its record, that is until a flush's lines are completed or
a counter line is in the line store. The flag and the count (at most one
packet in the decoder, four in the record queue and two in the combiner)
hold ``axi_idle`` low, and the completed lines and the counter line then
hold it low until their responses. With a flush or counter write as the last
packet and the command stream then stopped, ``axi_idle`` rises once every
line that the packet writes, and the counter line, have their responses.

6 Commit loop
=============

6.1 Function
------------

The loop decides one primitive per cycle in sequence order. For each enabled
buffer with a non-zero stride a primitive of ``n`` vertices needs
``n x stride`` bytes. It commits when the overflow halt is clear and every such
buffer has that much space left. A commit advances those buffers' offsets. A
drop sets the halt, which drops every later primitive until the next buffer
set-up. Every decided primitive counts as needed, and every commit as written.
This is the function of the base revision, and of the ECO revision while its
mode bit is 0. The independent overflow mode of the ECO revision is given in
section 11.

The loop cannot be pipelined. Whether a primitive commits sets the offsets
that decide the next one, so a second stage would decide at most one primitive
every two cycles, half the required commit rate.

6.2 Restructured form
---------------------

The loop carries, per buffer, the remaining space ``R = size - offset`` (0 when
the offset is above the size), the products ``P[k] = k x stride`` for
``k = 1 to 6`` and three registered fit flags ``F[k] = (R >= P[k])`` for
``k = 1 to 3``. The products of each draw set are computed when its strides
are written, and stand outside the loop's region.

In the decision cycle ``commit`` is the flag ``F[n]`` selected by the vertex
count, ANDed over the enabled buffers and with the inverted halt. In parallel
each buffer compares ``R`` with ``P[2]`` to ``P[6]``. After a commit
``R - P[n] >= P[k]`` holds exactly when ``R >= P[n + k]``, so the next flags
are ``F[k] = (R >= P[n + k])`` after a commit and unchanged after a drop. The
same commit selects ``R - P[n]`` and ``offset + P[n]``. Five compares per
buffer cover every ``n + k`` from 2 to 6.

The loop takes one commit bit per buffer, all equal in the base revision, so
that the independent overflow mode of the ECO revision changes only the
combining term (section 11.5).

6.3 Depth
---------

Both forms are compared in the table below at about 27 ps per gate level at
SS. Clock-to-output (50 ps) and setup (30 ps) are added, then the 5% derate
and the 27 ps uncertainty.

=========================================== ============ ============
Step                                        Direct form  Restructured
=========================================== ============ ============
select byte count or flag by vertex count   2            2
add byte count to offset, 32 bits           10           none
compare with size or combine flags          7            none
AND over buffers, halt and accept           2            2
fan-out of ``commit`` to about 340 loads    5            5
load multiplexer                            1            1
gate levels                                 27           10
path, ``(levels x 27 + 80) x 1.05 + 27``    876 ps       395 ps
margin to 909 ps for wire                   33 ps        514 ps
=========================================== ============ ============

The direct form leaves nothing for the wires between four buffers and is not
used. In the restructured form the slowest path that does not pass through
``commit`` is the selection of ``P[n]`` and the 32-bit subtraction (13 levels,
about 480 ps). The compares are short, because ``P[6]`` is at most
6 x 2,044 = 12,264 bytes, so only the low 14 bits of ``R`` are compared and
the rest are ORed.

The loop's cells stay in a region of 55 x 41 um (section 7.2). The plan
estimated its working state at about 670 flip-flops and 1,700 gates, or
about 330 um², which would have needed 45 x 20 um. The synthesised loop is
about 910 um², and the region is sized for 40% of that before repair. It
was 42.3% filled on run top-13, under its 50% bound, which leaves room for
the ECO.

6.4 Load cycle and timing
-------------------------

The flags of the previous draw do not hold for the next, whose strides may
differ. A descriptor marked as the first of its draw is therefore accepted one
cycle after it is first presented. In that load cycle the draw set's products
are selected into the loop and ``F[1..3]`` are recomputed from ``R``. Other
descriptors are accepted in the cycle they are presented, unless the record
queue is full. One load cycle per draw keeps a commit rate of 95% for draws
of 19 primitives or more, since 19 / 20 = 95%.

A descriptor accepted at edge ``c`` is decided at that edge. Just after edge
``c`` the commit bits, the four offsets and both counters hold their new
values, and the decision is visible for one cycle. The reference model
reproduces exactly this timing.

7 Floorplan
===========

7.1 Partition
-------------

The partition's die is 170.1 x 130.95 um (1.3:1), at 47% utilization after
placement, where utilization is standard-cell and macro area over core area.
It is derived as follows:

* banks, 4 x 16.72 x 84 um = 5,618 um²
* cells after placement, 4,650 um² (the plan estimated 3,900 um² for 25,000
  cells, and synthesis gave 31,200)
* core, (5,618 + 4,650) / 0.47 = 21,850 um², or 169.0 x 129.9 um inside a
  margin of 0.54 um

The core is lower than two banks (168 um), so the four banks stand in one row
along the north edge, the cluster side. B0 is at the west edge (MY, pins
east), B1 and B2 stand in the middle 12 um apart (R0 and MY), and B3 is at the
east edge (R0, pins west). Each pair of facing banks shares a pin channel of
45 x 84 um, which holds the bank address, write and read registers. The width
adds up as 4 x 16.72 + 2 x 45 + 12 = 169 um.

Below the banks a band of 131 - 84 = 47 um across the full width holds the
intake, the crossbar, the packers and the output stage. The ``out_``,
``cfg_``, clock, reset and scan pins stand on the south edge. The ``cfg_``
pins, reset and scan pins are placed at its west end, from x 2 to 24 um. The
``cfg_win_`` pins stand from 9 to 1 um west of the clock pin in the middle,
under the intake, and the low half of ``out_data`` from x 26 um to 10 um west
of the middle. The banks block M1 to M4, and the global router takes M5 over a bank as blocked too, so
nothing crosses a bank. The 164 ``att_`` pins therefore stand on the north
edge over the 12 um gap between B1 and B2 (229 M5 tracks) and drop through it
to the intake.

7.2 Top
-------

The top's outline is 649.7 x 411.5 um (1.58:1). The four partitions stand
2 x 2, as listed in the table below. Partitions 2 and 3 are mirrored about the
x axis, so that their ``att_`` edge faces south and their other pins face the
spine.

============== ============== ============== =========== ===========
Instance       x (um)         y (um)         Orientation ``att_``
============== ============== ============== =========== ===========
``u_cluster0`` 70.0 to 240.1  275.6 to 406.6 R0          north
``u_cluster1`` 248.4 to 418.5 275.6 to 406.6 R0          north
``u_cluster2`` 70.0 to 240.1  4.8 to 135.7   MX          south
``u_cluster3`` 248.4 to 418.5 4.8 to 135.7   MX          south
============== ============== ============== =========== ===========

The channel between the west and east pairs is 8.3 um and the partitions
stand 4.8 to 4.9 um from the north and south die edges. That strip holds
eight rows beyond the partitions' 2 um halo, for the buffers of the cluster
ports, whose pins stand over the partition pins they feed. With a 2.2 um
strip there were no rows, the port buffers stood tens of um away and a third
of the global route's overflow lay in the strips. No plain channel is wider
than 10 um. The spine runs between the rows, from y 135.7 to 275.6 um, or
139.9 um. The plan gave it 90 um for a top of 17,000 cells. Synthesis gave the
top about 120,000 cells (section 1.4), most of them the reorder store's
metadata, which must stand beside the reorder SRAMs, so the spine and with it
the die were made higher, and the die wider.

The spine holds the eight reorder SRAMs (``fakeram7_64x256``, 33.25 x 46.8 um)
in one row at y 182.3 um. Cell strips of (139.9 - 46.8) / 2 = 47 um lie above
and below that row. Each queue's pair faces a shared pin channel of about
20 um, with the queues of clusters 0 and 2 under the west partitions and
those of 1 and 3 under the east ones. The landing registers of clusters 0
and 1 stand in the northern strip and those of 2 and 3 in the southern strip.

The position bus and the merged read word run along the spine on M6, with
repeaters in the strips. M6 has a pitch of 64 nm, so the spine offers
139.9 / 0.064 = 2,186 tracks, of which the buses need 513 + about 545 =
about 1,058 (48%).

The commit loop's region is 55 x 41 um in the southern strip near the middle
of the spine, between the pin channels of queues 2 and 1, sized for 40% of its cells' area before repair, which leaves
room for the ECO. The west zone (x 0 to 70 um) holds the command decoder, the
first position stage and the reset synchroniser. The east zone (x 418.5 to
649.7 um) holds the combiner, the line-store SRAM pair, the AXI master and the
second position stage. Each position stage stands in a narrow region along
its die edge.

7.3 Pins
--------

The pins of each edge are listed in the table below. West and east pins use
the horizontal layer M4, and north and south pins use M5, directly over the
partitions' ``att_`` pins.

====== ========================================== ======= ===========================
Edge   Ports                                      Pins    Room
====== ========================================== ======= ===========================
west   ``clk``, ``rst_n``, ``scan_en``,           598     411 um, 8,572 M4 tracks
       ``scan_in``, ``cmd_``, ``pos_in_``
east   ``pos_out_``, ``axi_``, ``scan_out``       1,168   411 um, 8,572 M4 tracks
north  ``cl0_``, ``cl1_``                         2 x 164 11 um over each B1-B2 gap
south  ``cl2_``, ``cl3_``                         2 x 164 11 um over each B1-B2 gap
====== ========================================== ======= ===========================

Over the gap between B1 and B2, M5 offers 11 / 0.048 = 229 tracks for 164
pins. The clock pin is in the middle of the west edge, on the spine's axis.

8 Clock tree
============

Each level builds its tree from its own clock pin. The top's trunk runs from
the west pin along the spine. Each partition's clock pin is a sink of the
top's tree whose insertion delay, taken from the partition's routed view, is
allowed for, so that paths between top and partition registers stay balanced
in flat timing. The partition's clock pin is therefore taken off the clock
net before the tree is built, like the SRAMs' below, and is tapped so that
it is clocked by the partition's own insertion delay ahead of the mean
arrival of the top registers that exchange words with it. That delay is
the mean clock arrival at the partition's registers, midway between early
and late, with its routed netlist and parasitics timed alone: 296 ps at
SS, 217 ps at TT and 173 ps at FF (run cluster-23). The tap is a buffer
beside the driver of the chosen tree net, followed by a line of trunk
buffers whose last stands beside the partition's pin. A tap that misses
its target by more than 10 ps is taken apart and made again from another
net, and one that is still early gets delay buffers ahead of it.

Most of the top's registers are behind clock gates, and one gate can serve
over 500 registers across the spine. Such a gate would need a subtree of its
own and would be clocked up to 250 ps before the registers that launch its
enable. Every gate is therefore copied once for each group of up to 12
registers near each other and at most 40 um across, with every copy on the
same enable, and each copy stands among its group. The copies are equal in
function to the gate of the netlist.

The free-running registers are grouped in the same way, and each group is
driven by a buffer with the gate's output stage (BUFx3 beside ICGx3, both
SLVT, 24.4 and 24.1 ps at SS into 5.8 fF with a 20 ps input edge). Every register is thus one cell
below the tree, and the tree's sinks are the gate copies and these buffers.
Without the buffers the gated registers were clocked about 70 ps after the
free-running ones.

Above the gate copies and leaf buffers the top's tree is designed from the
floorplan. A root buffer stands beside the west pin, and a line of
repeaters carries the clock to the middle of the leaf drivers' span, on a
trunk line in the rows just above the SRAM row. From there a binary trunk of
three levels, in which each node drives one line west and one east of equal
length, reaches eight column nodes about 80 um apart. Trunk buffers are
BUFx12f, at most 120 um apart. Clock nets are routed on M4 and M5, and on
that wire a stage costs the buffer's own delay of about 25 ps at SS plus
the wire's, so that stages 90 to 120 um apart give about the same delay
per um and the longer spacing needs fewer buffers. Every clock cell from
the root buffer to the gate copies and leaf buffers, delay buffers
included, is SLVT, so that every stage of the tree scales alike from SS
to FF.

From each column node a rib of two buffers runs north and south to the
middle of that side's taps. Each tap stands at the centre of up to 144 leaf
drivers within 60 um and drives cluster buffers, each of which drives up to
12 leaf drivers within 40 um. Every path from the pin to a register thus
passes the same number of cells: three on the root line, four on the trunk,
two on the rib, the tap, the cluster buffer and the leaf driver.

The trunk is balanced by its symmetry. Below the column nodes the lengths
differ with the floorplan, because the west strip and the east zone reach
both die edges while the spine is 140 um high. The ribs, taps, cluster
buffers and leaf drivers are therefore sized from measured arrivals at SS
once the tree is built. The three buffer levels first take their fastest
master, and the latest register then sets the target. Level by level from
the ribs down, each driver takes the master that brings its latest
register nearest its aim, and one that is still more than 20 ps early with
its slowest master gets up to four BUFx2 ahead of it. Buffers stay at
BUFx6f or larger, leaf buffers at BUFx3 or larger and gate copies at ICGx4
or larger, to hold the clock-pin slew.

A leaf driver's aim is the target less an offset by the class of its
registers, so that the port registers fall in their windows of section
3.1. The offsets are listed in the table below. A buffer above aims at the
latest of its leaf drivers' aims.

================================= ===========
Registers of the leaf driver      Offset (ps)
================================= ===========
fed from an input port            -38
feeding an output port            -6
both                              -14
neither                           -14
================================= ===========

The tree is budgeted as listed in the table below, as late arrivals at SS
with 5% OCV. Clock nets are estimated as M4 and M5 wire (20 and 19
ohm/um), the layers that the global router gives them, and every clock
cell from the root to the leaves is SLVT. The parts of run top-trunk-3 are
those of the path to its earliest register, which passes one delay buffer
on the rib. Its register figures are the project's clock check, midway
between early and late. The figures of run top-22 were made with the
platform's clock wire model (51 ohm/um), an SLVT trunk and LVT levels below
it (trial 3 of runs/top_clock_trunk.rst).

============================================ =========== =============== ====================
Part                                         Budget (ps) Run top-22 (ps) Run top-trunk-3 (ps)
============================================ =========== =============== ====================
west pin and root line to the trunk's middle 140         235             146
trunk to the column nodes                    150         197             185
rib to the taps                              80          153             87 (19 of delay)
tap and its net                              40          43              44
cluster buffer and its net                   35          38              38
gate copy or leaf buffer and leaf net        45          74              34
insertion delay at the registers             below 500   658 to 700      495 to 540
skew between registers at SS / TT / FF       50          42 / 41 / 54    45 / 35 / 36
clock-pin slew at TT                         60          815 over 60     94 over 60
============================================ =========== =============== ====================

The budgeted path sums to 490 ps and run top-trunk-3's parts to 534 ps.
The trunk exceeds its budget because each of its nodes drives two lines
of equal length, so that the column nodes are reached after seven stages
whatever their distance from the pin. The latest leaf drivers stand about
640 um east of the pin and 200 um south of it, and a repeated M4 and M5
clock wire of SLVT BUFx12f stages 90 to 120 um apart costs about 0.42
ps/um, so that distance alone takes about 350 ps. The balancing target,
the latest register with every level on its fastest master, is therefore
570.8 ps late (about 540 ps midway), and the insertion target is missed by
40 ps. With an M6 and M7 wire model the registers of run top-24's tree
arrived 75 ps earlier at their latest, but the global router puts no
clock net on M6 or M7 while M4 and M5 are free.

SRAM clock pins are driven 30 to 50 ps ahead of the registers around them.
Every SRAM input needs 55 ps of hold after derating, 63 ps with the hold
uncertainty. Without the offset most of the 16 x 138 + 10 x 264 = 4,848 SRAM
input pins of the block would need a hold buffer. With it a path needs only 13 to 33 ps, which a
flip-flop's clock-to-output at FF nearly covers. The write and address paths
pay in setup and keep 909 - 27 - 50 - 55 = 777 ps, or about 720 ps after the
launching register's clock-to-output. The read paths pay in hold, which the
SRAM's clock-to-output of about 196 ps at its early derate covers. Their setup
budget is 909 - 27 - 240 + 30 = 672 ps at least, for half the merge chain,
wires and capture.

The SRAM clock pins are taken off the clock net before the tree is built and
are then tapped onto the net of the free-running register tree, reached from
the clock pin through buffers and inverters only, whose arrival is nearest
the lead below the middle of the range of the SRAM's writers, because every
writer must stand within the window. A net behind a clock gate is never
used, because it would clock the SRAM only while the gate is open.

Clock-pin slew is at most 60 ps at the typical corner. Registers on port paths
lie within 30 ps of the mean clock arrival at every corner (section 3.1).

9 Power grid
============

The partition's grid uses M1 and M2 rails and M5 straps, and the M5 straps are
also its supply pins. Over the banks the M5 straps cross the banks' M4 supply
stripes and connect to them. The top's own rows take the same rails and M5
straps. The top adds M6 and M7 straps and connects them to the partitions' M5
pins. The top is fed where the chip's M8 straps cross its M7 straps, which are
its supply pins. The straps of each level are listed in the table below (one
VDD and one VSS strap a pair).

===== ============================ ========= ========== =====================
Layer Where                        Width     Pair pitch Connects to
===== ============================ ========= ========== =====================
M5    partition, whole area        0.12 um   5.4 um     rails, bank stripes
M5    top, west of x 421.2 um      0.12 um   10.8 um    rails, SRAM stripes
M5    top, east zone               0.12 um   5.4 um     rails, SRAM stripes
M6    top, outside the partitions  0.288 um  10.8 um    top M5, M7
M6    top, over each partition     0.288 um  5.4 um     partition M5 pins, M7
M7    top, whole die (pins)        0.544 um  10.8 um    M6
===== ============================ ========= ========== =====================

Over each partition the top's M6 straps belong to the partition's macro grid
and are placed from the partition's edge, so that one pair crosses the pins at
the partition's mid-height, in both orientations. Sign-off's drop analysis
draws each partition pin's current at the pin's middle, and 0.12 um of M5
from there to the nearest crossing costs about 1% of drop an um. The spine's M6
straps keep the 10.8 um pitch, so the buses of section 7.2 keep their tracks.
A pair of straps takes about 12 M6 tracks or 20 M7 tracks. Over a partition
the M6 straps take 300 of its 2,046 tracks, where the top's signals use about
1%, and the M7 straps take 12% of the M7 tracks across the die.

Power is taken as sign-off takes it. A ``fakeram_256x128`` bank gets 3 mW and
a ``fakeram7_64x256`` SRAM 2.5 mW on top of their Liberty power at the
workload's activity, which gave 5.6 to 6.0 mW for each top SRAM and 37.2 mW
for each partition. The cells' power comes from the sustained workload's
activity. The static drop of 3% is shared as 1% in the partition and 2% in the
top, on VDD and on VSS, because the drops of the two levels add. At the
typical 0.7 V these are 7 mV and 14 mV.

The drop by level is given in the table below. The partition's figures are its
own sign-off run (run cluster-18). The top's are the flow's analysis on run
top-13's layout with this grid rebuilt, fed and loaded as sign-off feeds and
loads it (runs/top_power_grid.rst). They are estimates, on typical-only SRAM
views, until a top built with this grid has been signed off. With run
top-13's own grid sign-off read 3.25% on VDD and 3.39% on VSS at the
partitions' pins.

=============================================== ======= ======= =======
Drop                                            VDD     VSS     Budget
=============================================== ======= ======= =======
Partition, own grid (sign-off)                  0.41%   0.49%   1%
Top, at the partitions' pins (estimate)         0.84%   0.86%   2%
Top, worst cell in the spine (estimate)         1.76%   1.71%   2%
Partition's cells, both levels (sum)            1.25%   1.35%   3%
=============================================== ======= ======= =======

10 Scan
=======

Full scan covers every flip-flop, and shift runs at 100 MHz. ``DFFHQx4`` is
excluded from mapping. Plain flip-flops are swapped for ``SDFH*`` and stitched
by the project's own OpenDB script, because the stock scan insertion fails on
ASAP7. ``SDFH*`` has only a QN output, so every stage inverts, and the shift
simulation allows for the inversions.

Each partition has 4 chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, each
ending in a ``DLLx1`` lock-up latch, because the partition's tree and the
top's are built apart. The top has 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Top chain ``k`` passes through chain ``k mod 4`` of
partition ``k div 4`` and a share of the top's own registers. No chain ends on
the synchroniser's first stage, so that the stage that samples ``rst_n``
drives only the second stage and the reset term of the AXI valids.

At about 32,000 flip-flops in all, a chain holds about 2,000. With the top's
registers as counted in section 1.3 and about 6,000 in each partition by
estimate, it holds nearer (30,200 + 4 x 6,000) / 16 = 3,400. The length
follows the first synthesis.

11 Independent overflow mode
============================

The ECO revision adds a second overflow mode, in which a buffer that lacks
room drops only its own writes and the other buffers go on. The base
revision is delivered without it and ignores the mode bit. Both revisions
are built from the same frozen sources, the ECO revision through a patch of
the commit loop (section 11.5). Everything in this section holds for the ECO
revision only. With its mode bit at 0 the ECO revision behaves exactly as the
base revision.

11.1 Mode register
------------------

Bit 0 of the mode packet (opcode 0x5, ``w0[0]``) selects independent overflow
when it is 1. The mode packet is a barrier (section 5.4), so the bit is loaded
into the mode register when the packet is applied, after every draw started
before it has retired. It therefore applies to every primitive of the draws
started after the packet and to none before it. The register is reset to 0.
Buffer set-up, flush, counter write and counter reset leave it unchanged, and
it is not part of the counter line.

11.2 Decision in independent mode
---------------------------------

Each enabled buffer with a non-zero stride decides on its own. Buffer ``b``
writes a primitive of ``n`` vertices, and its offset advances by
``n x stride``, exactly when it has that much space left (its size less its
offset, none when the offset is above the size). Otherwise buffer ``b`` alone drops the primitive.
Nothing of it is written to ``b`` and the offset of ``b`` does not move. The
other buffers write the primitive when they have room for it. The overflow
halt takes no part in the decision.

No state is kept per buffer beyond its offset. A buffer that dropped a
primitive keeps the same space, so it drops every later primitive of the
same size in the draw. A later primitive with fewer vertices, a later draw
with a smaller stride, or a buffer set-up can give it room again, and the
buffer then writes that primitive. A disabled buffer or one with a stride of
0 takes no part, as in base mode.

11.3 Halt and status
--------------------

In independent mode the overflow halt is set whenever a decided primitive is
dropped by any buffer, so bit 0 of the counter line's status word still reads
that an overflow has happened since the last buffer set-up. A buffer set-up
clears the halt in both modes. A halt that was set in independent mode stays
set when a mode packet returns the bit to 0, and base mode then drops every
primitive until the next buffer set-up (section 6.1).

11.4 Counters and commit bits
-----------------------------

The counters count as listed in the table below.

====================== ================================ ==================================
Counter                Base mode                        Independent mode
====================== ================================ ==================================
primitives needed      every decided primitive          every decided primitive
primitives written     every committed primitive        every primitive that each enabled
                                                        buffer with a non-zero stride
                                                        wrote
====================== ================================ ==================================

In base mode needed minus written is therefore the number of dropped
primitives, and in independent mode the number of primitives that at least
one enabled buffer with a non-zero stride dropped.

The decision trace gives four commit bits per decision (section 6.4). Bit
``b`` is set as listed in the table below.

================================ ============================= =========================
Buffer ``b``                     Base mode                     Independent mode
================================ ============================= =========================
enabled, with a non-zero stride  1 when the primitive commits  1 when ``b`` writes it
disabled, or with a stride of 0  1 when the primitive commits  1
================================ ============================= =========================

In base mode the four bits are equal, as in the base revision. In independent
mode the bits can differ, and all four are set exactly when the primitive
counts as written. A buffer that takes no part never lacks room, so its bit
is 1.

11.5 Implementation
-------------------

The loop already takes one commit bit per buffer (section 6.2), and each
buffer's fit term (its flag ``F[n]``, or 1 for a buffer that takes no part)
is formed before the AND over the buffers. A decision is a cycle in which a
descriptor is accepted. Load cycles and idle cycles are not decisions, and
in them no commit bit, counter or halt acts. The ECO changes only the
combining term and the mode register, as listed in the table below.

================= =================================== ===========================
Term              Base mode                           Independent mode
================= =================================== ===========================
commit bit ``b``  AND of the four fit terms and the   fit term of buffer ``b``
                  inverted halt, as before
written           AND of the four fit terms and the   AND of the four fit terms
                  inverted halt
================= =================================== ===========================

A decision increments the counter of primitives written when the written
term is 1, and sets the halt when it is 0. The mode register is loaded from
the decoder's mode bit when the mode packet is applied.

At a decision buffer ``b``'s offset and fit flags move when its commit bit is
1 and it takes part (enabled, with a non-zero stride in the draw), and its
record write enable is its commit bit ANDed with the same two conditions. A
buffer that takes no part therefore never gets a write enable, although its
commit bit is 1 and the partition still sends its dwords when its stride is
not 0. The combiner places a buffer's run, and advances that buffer's running
dword address, only when its record write enable is set. A run that a buffer
dropped leaves its address where it was, so the next primitive that the
buffer writes follows on at its unchanged offset. All of this is already so
in the base revision, so nothing else changes, and the counters themselves
are unchanged, because only the term that increments the counter of
primitives written changes.

The base revision's loop already holds a mode register loaded from the
packet, but with no reader, so synthesis removes it. In a flat synthesis of
the top the decoder's load term of that register (a held mode packet with no
unretired draw, ``mode_valid``) can go too, because its only other reader is
the decoder's release of the packet, where synthesis may merge it with the
other packets' terms. The register's data bit is the
packet's bit 0, which the decoder keeps for buffer set-ups. The change adds
to the loop the flip-flop, a four-bit multiplexer with its select term and
one OR gate (section 11.7 gives the count), and to the decoder the load
term, unless the netlist still has it as a net.

11.6 Physical ECO
-----------------

Partitions and the clock tree stay frozen. In the top at most 250 instances
may be added or resized and at most 500 moved. New flip-flops join existing
clock leaves and scan chains. The edit is made on the routed top database by
script, rather than through exchange files, and is judged by extracted
connectivity and timing (Backside Routing Realization Specialist, Hard rules).
Routing in the Backend Flow, section 25, notes that a late ECO fails when no
routing space is left, which the loop's region provides (section 7.2).

The edit script adds, on the routed base netlist, the cells listed below.

* In the decoder, the mode register's load term (section 11.5), unless the
  netlist still holds it as a net. The script finds it by its inputs, the
  held flag, the decoded mode opcode and the flag for no unretired draw.
* In the commit loop, the mode register on an existing clock leaf and scan
  chain, the new input of each buffer's commit bit cell (the OR of the mode
  register and ``commit_all``) and the written term.
* The loads of the kept nets (section 11.7) move to the new drivers: each
  commit bit's net still drives its buffer's offset, fit flags and record
  write enable, and the written term keeps the 32-bit counter of primitives
  written and the halt's set.

11.7 Size of the change
-----------------------

The customer's estimate for the change is about 80 gates and two flip-flops.
The commit loop was synthesised alone with Yosys in both revisions
(``make eco-size``), and its cells are compared in the table below.

================================= ============== ============= ===========
Cells of ``so_commit``            Base revision  ECO revision  Change
================================= ============== ============= ===========
two-input multiplexers, generic   855            859           +4
OR gates, generic                 1,597          1,598         +1
AND gates, generic                3,202          3,201         -1
flip-flops                        1,133          1,134         +1
all cells, generic                8,688          8,693         +5
all cells, mapped to ASAP7        6,058          6,014         -44
================================= ============== ============= ===========

The generic cells are Yosys's gates before ABC. The change is therefore four
multiplexers, one OR gate and the mode register, which the base revision's
synthesis removes because nothing reads it. ABC restructures the loop's
6,000 cells anew for each revision, so the mapped totals differ by more than
the change and in the other direction, and do not measure it. The count
covers ``so_commit`` alone. The decoder's load term of section 11.5 is not in
it, and the change has not been measured on a flat synthesis of the top.

The plan was that the routed top's commit net, with about 340 loads through
one buffer tree, would become five nets that share those loads. The top
built from the frozen RTL has no such net: the flow's synthesis runs ABC
after Yosys's own passes, which folds the commit term into the next-state
logic of each of the 151 registers that it reaches. The first trial of the
scripted ECO on run top-13 (run eco-1) therefore copied each changed
register's new logic and added 943 cells, against the specification's 250
added or resized (runs/eco_physical.rst).

The base revision therefore keeps the combine term as nets. ``commit_all``
is kept, and each buffer's commit bit is the output of a cell of its own
(``so_commit_bit``, the AND of the buffer's fit term and ``commit_all``,
which equals ``commit_all``). The flow keeps every module as a level of
hierarchy, so each commit bit's net carries exactly its buffer's loads. On
the top's synthesis the patch generator then adds 17 cells: the mode
register with four gates for its load, two for the new written term, five
for the commit bits and five for the halt (run eco-2, against the
synthesised top in place of a routed one). In independent mode each commit
bit cell takes the OR of the mode register and ``commit_all`` in place of
``commit_all``. The kept nets cost the base's commit loop about 14 ps from
its own state and up to 46 ps from the descriptor inputs, by the loop's own
synthesis timed with an ideal clock and no wires (run eco-2). No top has
been placed with them yet.

12 Verification and measurement
===============================

12.1 Reference model
--------------------

The Python reference model comes before the RTL. It is cycle-exact at the
commit interface. For every decision it gives the cycle, the sequence number,
the four commit bits, the four offsets and both counters, with the timing of
section 6.4. It also gives each buffer's memory image and strobes, against
which the benches compare the lines at the AXI port. It models both
revisions behind one switch, the base revision by default, and in the ECO
revision the independent overflow mode of section 11. A trace of commits for
the hand-off is written by a separate make target.

12.2 Testbenches
----------------

The top's testbench and the partition's testbench are self-checking, and are
written from this specification and the interface document, independently of
the RTL. The top's runs are listed in the table below.

================== ==============================================================
Run                Content
================== ==============================================================
``workload``       sustained workload, line and commit rates, activity for power
``single_buffer``  line and commit rates on one interleaved buffer
``single_cluster`` a draw served by one cluster alone, line rate, then one
                   cluster streaming with the AXI port stalled for 100
                   cycles and then 1, 2 and 10 cycles, line rate behind the
                   stalls, and an error response on the line that a counter
                   write's own flush writes
``overflow``       overflows followed by further draws, counter line
``draw_tags``      one cluster several draws ahead of another
``long_draw``      a draw of more than 65,536 primitives
``layout``         padded strides and declared gaps, memory image and strobes
``one_attribute``  points of one attribute at full input rate
``barriers``       barriers behind draws in flight, strides changed per draw
``reset``          reset in mid-traffic, first transfer after release, a
                   counter line right after a reset
``random``         random packets, draws and stalls against the model
``idle_flush``,    one point whose line only a flush or a counter write as
``idle_counter``   the last packet writes, ``axi_idle`` low from that packet
                   until its lines have their responses
``idle_reset``     the block reset alone as soon as ``axi_idle`` is high
                   behind a flush or a counter write, no line lost
``reset_valid``    reset with lines waiting at an AXI port that is not
                   ready, ``axi_awvalid`` and ``axi_wvalid`` low from the
                   first edge of the reset
``draw_reuse``     a draw number used again while the older draw of that
                   number is still in flight on a slow cluster
``reuse_random1``  random draws on clusters at different rates, about 3% of
to ``6``           them using a recent number of the same parity again
``sequence_wrap``  draws of each parity whose sequence numbers run past 65535
                   to 0 on all four clusters, beats taken against the wrapped
                   window of the current draw and of the next one, and a
                   draw that ends at 65535, each part behind a reset of the
                   block alone
``independent``    ECO revision only: sustained workload in independent mode
                   with line and commit rates, then in each mode one buffer
                   overflowing, all four overflowing, overflow at a draw's
                   first and at its last primitive, a mode change between
                   draws and a buffer set-up that ends an overflow, each
                   followed by a counter line, and a reset that returns the
                   mode to base
================== ==============================================================

The cases from ``idle_flush`` to ``sequence_wrap`` run in turn as one run of
each revision's bench, because sign-off takes at most twelve runs of a
bench, and the ECO revision's bench runs ``barriers`` and ``reset`` as one
run too. ``make bench-ports`` runs the cases up to ``reuse_random6`` alone,
one run for each port rule. The ECO revision's ``overflow`` and ``random`` runs contain mode packets that set the
independent overflow bit, so they are checked against the ECO revision's
model. The other runs give the same results in both revisions. The
``independent`` run prints the line and commit rates of section 12.3 for the
independent mode, and each must be at least 95 there too.

The partition's runs are listed in the table below.

============ ===============================================================
Run          Content
============ ===============================================================
``workload`` drain of resident vertices, packing rate
``random``   random declarations, strides and beats against the model
``draw_tag`` beats of a draw ahead of its set, full 16-bit compare
``banks``    bank conflicts between intake and sequencer
``layout``   memory images with gaps and padding
``reset``    reset in mid-traffic, first transfer after release
============ ===============================================================

The flow adds a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, and flat timing
across the two levels.

12.3 Figures
------------

The benches print the figures listed in the table below. Each must be at least
95.

=================== =========== ============================================
Figure              Bench run   Definition
=================== =========== ============================================
``line_rate_pct``   top         AXI W beats per 100 cycles in steady state,
                    workload    with ``axi_awready`` and ``axi_wready`` held
                                high
``commit_rate_pct`` top         commits per 100 cycles in a phase of
                    workload    primitives that each fit one word, in draws
                                of at least 19 primitives
``pack_rate_pct``   partition   declared dwords on ``out_`` per cycle as a
                    workload    percentage of 4 x ``LANES``, while resident
                                vertices drain with the intake idle and each
                                cycle's declarations read distinct banks
=================== =========== ============================================

12.4 Status
-----------

The RTL of both levels is frozen at the commit that merges the top's second
timing pass, named in the README. From then on an RTL change needs a reason
from a report, a review finding or a failing test, given in its commit. The
outlines that join the sign-off limits are given in the README.
