.. ===========================================================================
.. interface.rst : ports, packets and registers of Tropea-SO
.. ===========================================================================

==========================
Tropea-SO interface
==========================

Tropea-SO writes post-transform vertices of four shader clusters into up to
four memory buffers. The top ``tropea_so`` holds four copies of the partition
``so_cluster``, one per cluster. This document gives what is seen at the ports
of both levels: signals, packet and word formats, ordering, reset behaviour,
and the outcome wherever two requests meet on one address or resource. It is
complete enough to write a bench or a model from.

All signals are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready interface takes place at a rising edge at which both are high.
A ready output never waits for its valid input. A source keeps valid high,
and its word or beat unchanged, until the transfer.
Widths are in bits, addresses are byte addresses and a dword is 32 bits.
Dword ``i`` of a 512-bit bus is bits ``32i+31:32i``.

1 Top-level ports
=================

1.1 Port list
-------------

The ports of ``tropea_so`` are listed in the table below. ``N`` is the cluster
number, 0 to 3.

================== === ===== ====== ===========================================
Port               Dir Width Edge   Function
================== === ===== ====== ===========================================
clk                in  1     west   core clock, 909 ps
rst_n              in  1     west   reset, active low, synchronised inside
scan_en            in  1     west   scan shift enable
scan_in            in  16    west   scan chain inputs
scan_out           out 16    east   scan chain outputs
clN_valid          in  1     n/s    beat valid, cluster N (``cl0_`` to ``cl3_``)
clN_ready          out 1     n/s    beat accepted
clN_data           in  128   n/s    one attribute, four dwords
clN_seq            in  16    n/s    sequence number of the beat's primitive
clN_draw           in  16    n/s    draw number of the beat's primitive
clN_last_attr      in  1     n/s    last attribute of a vertex
clN_last_vtx       in  1     n/s    last vertex of a primitive
cmd_valid          in  1     west   command word valid
cmd_ready          out 1     west   command word accepted
cmd_data           in  64    west   command word
pos_in_valid       in  1     west   position bus valid, no flow control
pos_in_data        in  512   west   position bus data
pos_out_valid      out 1     east   ``pos_in_valid`` two cycles later
pos_out_data       out 512   east   ``pos_in_data`` two cycles later
axi_awvalid        out 1     east   AXI4 write address valid
axi_awready        in  1     east   AXI4 write address ready
axi_awaddr         out 40    east   line address, 64-byte aligned
axi_awlen          out 8     east   always 0 (one beat)
axi_awsize         out 3     east   always 6 (64 bytes)
axi_awburst        out 2     east   always 1 (INCR)
axi_wvalid         out 1     east   AXI4 write data valid
axi_wready         in  1     east   AXI4 write data ready
axi_wdata          out 512   east   line data
axi_wstrb          out 64    east   byte strobes
axi_wlast          out 1     east   always 1
axi_bvalid         in  1     east   AXI4 write response valid
axi_bready         out 1     east   AXI4 write response ready
axi_bresp          in  2     east   write response, 0 is OKAY
axi_idle           out 1     east   write port idle (section 1.5)
================== === ===== ====== ===========================================

Clusters 0 and 1 are on the north edge, clusters 2 and 3 on the south edge.

1.2 Attribute stream
--------------------

Each cluster port carries the vertices of the primitives that its shader
cluster has transformed. A vertex is a run of beats, one attribute per beat,
attribute 0 first. A vertex has 1 to 32 attributes. ``clN_last_attr`` is high
on the last beat of every vertex. ``clN_last_vtx`` is high on the last beat of
the last vertex of a primitive, together with ``clN_last_attr``, and is ignored
on other beats. A primitive has 1, 2 or 3 vertices (point, line, triangle).

``clN_seq`` and ``clN_draw`` are those of the primitive and are read on the
first beat of each primitive. ``clN_seq`` is the primitive's draw-order number,
modulo 2^16, and gives only the order across clusters. A primitive must not
be sent while an earlier primitive with the same sequence number is
undecided. ``clN_draw`` is the draw number, modulo 2^16, of the draw that the
primitive belongs to. Within one cluster port, primitives arrive in
increasing sequence order.

The first beat of a primitive is used only when the partition's draw set
``clN_draw`` mod 2 holds exactly that draw number and the primitive's sequence
number is one that the draw has not yet started (sections 2.1 and 4.3). Until
then that beat, and every beat behind it, waits in the partition's input
registers, which take at most two beats before ``clN_ready`` falls.

A vertex of more than 32 attributes or a primitive of more than three
vertices is outside this specification, and its effect on memory is undefined.

1.3 Command stream
------------------

The command stream is a sequence of 64-bit words forming packets. The first
word of a packet holds its opcode in bits 63:60. The packets are listed in the
table below. Fields not named are reserved and ignored.

====== ============== ===== ==================================================
Opcode Packet         Words Fields
====== ============== ===== ==================================================
0x1    draw start     2     w0[47:32] draw number, w0[31:16] first sequence
                            number, w1[31:0] primitive count
0x2    declaration    1     w0[47:32] draw number, w0[20:16] entry index,
                            w0[12:0] entry (table 1.3b)
0x3    stride         1     w0[47:32] draw number, w0[17:16] buffer,
                            w0[11:0] stride in bytes
0x4    buffer set-up  3     w0[17:16] buffer, w0[0] enable, w1[39:0] base
                            address, w2[63:32] size in bytes, w2[31:0] offset
                            in bytes
0x5    mode           1     w0[0] independent overflow (ECO revision,
                            section 3.1; reserved and ignored in the base
                            revision)
0x6    flush          1     none
0x7    counter write  2     w1[39:0] line address
0x8    counter reset  1     none
others ignored        1     none
====== ============== ===== ==================================================

The port takes one word a cycle within a packet. After the last word of a
packet ``cmd_ready`` is low for at least one cycle while the packet is
applied, so a stream of one-word packets is taken at one word every two
cycles. Barrier packets hold ``cmd_ready`` low for longer (section 2.4).

Addresses of bases and counter lines are 64-byte aligned and bits 5:0 are
ignored. Strides, sizes and offsets are multiples of 4 and bits 1:0 are
ignored. A stride is at most 2,044 bytes. A draw start with a primitive count
of 0 is consumed at once, even while its set is busy, and has no effect, so
that draw numbers are given only to draws that have primitives. The
primitives of a draw carry the sequence numbers ``first`` to
``first + count - 1``, modulo 2^16, and draws are decided in the order of
their draw start packets. Draw numbers normally increase by one from draw to
draw. A draw's number must differ from that of the last earlier draw of the
same parity.

The declaration entry is laid out as in the table below.

====== ========= =============================================================
Bits   Field     Meaning
====== ========= =============================================================
1:0    buffer    output buffer, 0 to 3
6:2    attribute attribute index within the vertex, 0 to 31
8:7    component first component, 0 (x) to 3 (w)
11:9   count     0 for an unused entry, else 1 to 4 dwords; 5 to 7 read as 4
12     gap       1 for a gap of ``count`` dwords that are skipped, not written
====== ========= =============================================================

A non-gap entry writes components ``component`` to ``component + count - 1``
of its attribute. Components beyond 3 are not written and take no space.
A gap entry takes ``count`` dwords whatever its component.

1.4 Position bus
----------------

``pos_out_valid`` and ``pos_out_data`` equal ``pos_in_valid`` and
``pos_in_data`` of exactly two cycles earlier. The two register stages have no
reset and no enable, so the bus works whenever ``clk`` runs, during and after a
reset of the block alike. The bus has no flow control.

1.5 AXI4 write master
---------------------

Every write is one single-beat burst of one 64-byte line (``axi_awlen`` 0,
``axi_awsize`` 6, ``axi_awburst`` INCR, ``axi_wlast`` 1). There is one
transaction ID, so the port has no ID signals and responses return in the
order of the writes. The write address and write data of a line are offered
together, and each channel completes on its own handshake. At most 32 lines
are awaiting their response at a time. ``axi_bready`` is high whenever the
block is out of reset. ``axi_awvalid`` and ``axi_wvalid`` are low from the
first edge at which ``rst_n`` is sampled low (section 5).

A response other than OKAY does not stop the block. It sets the sticky error
bit of the status word (section 3.2). A response that arrives while no write
is outstanding is accepted and dropped, and also sets the error bit.

``axi_idle`` is high when all of the following hold:

* no flush or counter write is in progress (a flush is in progress from the
  cycle after its word is taken until its partial lines are completed, and
  a counter write from the cycle after its last word is taken until its
  counter line is queued for the AXI port);
* no completed line is waiting in the block;
* no write address or write data is waiting for its handshake;
* no write is awaiting its response, counter lines included.

The lines that a flush or counter write completes, and its counter line,
then keep ``axi_idle`` low until they have their responses. Partial lines
that no flush or counter write has yet reached (section 3.1) are not
counted. When a flush or counter write is the last packet and the command
stream is then stopped, ``axi_idle`` high, sampled at any edge after the one
that took its last word, therefore means that every line of the stream has
been written and has its response. ``axi_idle`` is low during reset.

2 Configuration
===============

2.1 Draw sets
-------------

A draw set holds the declaration table of 32 entries and the stride of each
buffer, for one draw. There are two sets, and a draw with number ``n`` uses
set ``n mod 2``. Declaration and stride packets for draw ``n`` write set
``n mod 2``. The draw start packet of draw ``n`` loads ``n`` as the set's draw
number, after which the clusters' beats of draw ``n`` are accepted.

A set is busy from the draw start of its draw until that draw retires. A draw
retires when the commit loop has decided every one of its primitives and every
word of its primitives has left the reorder store. A declaration or stride
packet, or a draw start with a non-zero count, that writes a busy set is
held, and with it every later command word, until the set is free.
Declaration and stride packets of a draw are therefore sent before its draw
start. Packets for a draw sent after its draw start wait until that draw
retires, and then change a set that no primitive uses any more.

A draw start for a busy set waits in the decoder, and every later command word
with it, while clusters can run ahead. A set can therefore still hold an
earlier draw while beats arrive of a draw two or more draw starts later of the
same parity, which can carry the same number (section 1.3 rules out only the
number of the last earlier draw). The first beat of a primitive is also checked
against the sequence numbers of the set's draw that have not yet started. A
primitive starts when the top takes its first word into draw order, which
happens only after its beats have been used, so every primitive of the draw in
the set passes this check. A primitive of a later draw with the same number
could pass it only with a sequence number that an undecided primitive of the
earlier draw still carries, and section 1.2 forbids sending it then. Its beats
wait until its own draw is loaded.

2.2 Memory layout of a vertex
-----------------------------

For each buffer ``b``, the entries of the set with buffer ``b`` and a non-zero
count, taken in entry order, lay out one vertex: each entry takes its dwords
(section 1.3), a gap entry leaves them unwritten, and the rest of the stride
is padding. Dwords beyond the stride are not written. A stride of 0 means
that the draw writes nothing to that buffer and does not advance its offset.

Vertex ``v`` (0, 1 or 2) of a primitive committed at offset ``o`` in buffer
``b`` occupies bytes ``base + o + v * stride`` to
``base + o + (v + 1) * stride - 1``. Byte addresses wrap modulo 2^40. Gap
and padding bytes are never written. The dwords of an entry that names an
attribute beyond the vertex's last hold undefined values.

2.3 Buffers
-----------

Each buffer has a base address, a size, an offset and an enable, written by a
buffer set-up packet. An offset above the size leaves no space. A disabled
buffer is not written, and its offset does not advance. After reset every
buffer is disabled, with base, size and offset 0, both counters are 0, and
the overflow halt and the AXI error bit are clear.
In the ECO revision the mode register is also 0 after reset.

2.4 Barriers
------------

Buffer set-up, mode, flush, counter write and counter reset are barriers. The
decoder holds a barrier, and every later command word, until every draw
started before it has retired. It then applies it:

* buffer set-up loads the buffer's registers and clears the overflow halt;
* mode loads the mode register, which only the ECO revision reads;
* flush writes every buffer's partial line, after all data of earlier
  primitives;
* counter write first writes every partial line, then waits until every write
  issued before it has its response, and then writes the counter line
  (section 3.2); the decoder takes no further word until the counter line has
  been queued for the AXI port;
* counter reset clears both counters.

3 Commit and memory writes
==========================

3.1 Commit loop
---------------

Primitives are decided in sequence order, one per cycle at most. For each
enabled buffer with a non-zero stride the primitive needs
``vertices * stride`` bytes. It commits when the overflow halt is clear and
every enabled buffer has that space left below its size. A committed primitive
advances the offset of each enabled buffer by ``vertices * stride`` and its
data is written. A primitive that does not commit is dropped: nothing of it is
written, no offset moves, and the overflow halt is set. While the halt is set
every primitive is dropped. The halt is cleared only by a buffer set-up.

Every decided primitive retires and increments the counter of primitives
needed. A committed primitive also increments the counter of primitives
written. Both counters are 32 bits and wrap.

This is the base revision's loop, and the ECO revision's while its mode bit
is 0. In the ECO revision a mode packet with bit 0 set selects independent
overflow for the draws started after it, and the rules below replace those
above until a mode packet clears the bit:

* each enabled buffer with a non-zero stride decides on its own: it writes
  the primitive, and its offset advances by ``vertices * stride``, exactly
  when it has that space left below its size, and otherwise that buffer
  alone drops the primitive, with nothing of it written to the buffer and
  its offset unchanged;
* the other buffers write the primitive when they have room, whatever the
  halt, so a later primitive with fewer vertices, a later draw with a
  smaller stride or a buffer set-up can give a buffer room again;
* the overflow halt is set whenever any buffer drops a primitive, and is
  cleared only by a buffer set-up, as in base mode;
* every decided primitive increments the counter of primitives needed, and a
  primitive that every enabled buffer with a non-zero stride wrote also
  increments the counter of primitives written.

The counter of primitives needed less that of primitives written is the
number of dropped primitives in base mode, and in independent mode the number
of primitives that at least one enabled buffer with a non-zero stride
dropped. A halt set in
independent mode stays set when a mode packet clears the bit, and base mode
then drops every primitive until the next buffer set-up.

Data of committed primitives is combined per buffer into 64-byte lines. A line
is written when the data reaches its end, when a primitive places data in
another line, at a flush and at a counter write. Gap and padding dwords count
as data here. A line with no byte to write is not written. Lines of different
buffers may be written in any order, and the lines of one buffer are written
in the order of its data. A flushed partial line may be written again later
with the rest of its bytes.

3.2 Counter line
----------------

The counter line is written to the packet's address with all 64 strobes set.
It holds the values reached once every draw started before the packet has
retired.

===== ==========================================================
Dword Contents
===== ==========================================================
0     primitives written
1     primitives needed
2..5  offset of buffer 0 to 3, in bytes
6     status: bit 0 overflow halt, bit 1 AXI error seen since reset
7..15 0
===== ==========================================================

Status bit 0 is set when a primitive has been dropped since the last buffer
set-up. In the ECO revision's independent mode this is a primitive dropped
by any buffer. Status bit 1 is read when the counter line is formed, after
the wait for every earlier response, so it includes an error response to a
line that the counter write's own flush wrote. The mode bit itself is not in
the counter line.

3.3 Outcomes where requests meet
--------------------------------

============================================ =================================
Case                                         Outcome
============================================ =================================
Two buffers overlap in memory                order of their writes is free;
                                             overlapping bytes end with either
                                             value
A barrier arrives behind a draw in flight    held until the draw retires, then
                                             applied in command order
A counter write with writes outstanding      counter line sent only after
                                             every earlier response
Two counter writes in a row                  the second is taken after the
                                             first line is queued, so both
                                             lines are written in order
An AXI error response                        sets status bit 1, writing goes
                                             on, the line is not retried
A response with nothing outstanding          dropped, sets status bit 1
Sequence number reused before it is decided  outside this specification
                                             (section 1.2)
Later draw with the number of a draw still   its beats wait until its own
in the set                                   draw is loaded (section 2.1)
Partial line flushed, then completed         the same line is written twice
                                             with disjoint strobes
Set write for a busy set                     held with every later word
Mode packet behind a draw in flight          held until the draw retires, so
(ECO revision)                               the new mode applies from the
                                             next draw on
Mode bit cleared while the halt is set       halt stays set, every primitive
(ECO revision)                               is dropped until a buffer set-up
============================================ =================================

4 Partition ports
=================

4.1 Port list
-------------

The ports of ``so_cluster`` are listed below. Every input lands in a register
and every output leaves one, apart from the reset gating of section 5.

============== === ====== ======================================================
Port           Dir Width  Function
============== === ====== ======================================================
clk            in  1      core clock
rst_n          in  1      synchronous reset, active low, already synchronised
scan_en        in  1      scan shift enable
scan_in        in  4      scan chain inputs
scan_out       out 4      scan chain outputs
att_valid      in  1      attribute beat valid (section 1.2)
att_ready      out 1      attribute beat accepted
att_data       in  128    attribute
att_seq        in  16     sequence number
att_draw       in  16     draw number
att_last_attr  in  1      last attribute of a vertex
att_last_vtx   in  1      last vertex of a primitive
cfg_valid      in  1      configuration write, no flow control
cfg_set        in  1      draw set
cfg_addr       in  6      0..31 entry, 32..35 stride of buffer 0..3, 36 draw
                          number
cfg_data       in  16     entry (table 1.3b), stride in bytes, or draw number
cfg_win_start  in  2 x 16 per set, first sequence number of the window
cfg_win_end    in  2 x 16 per set, end of the window, exclusive, modulo 2^16
cfg_win_wrap   in  2      per set, the window runs past 65535
cfg_win_all    in  2      per set, every sequence number is in the window
out_valid      out 1      output word valid, no flow control
out_data       out 512    packed dwords
out_strb       out 16     dword written
out_count      out 20     dwords of buffer b in bits 5b+4:5b, 0 to 16
out_seq        out 16     sequence number of the word's primitive
out_nvert      out 2      vertices of the primitive, 1 to 3
out_last       out 1      last word of the primitive
out_credit     in  1      one word's space freed in the top
============== === ====== ======================================================

A cfg write of address 36 makes the set valid for
that draw number. A cfg write of any other address clears the set's valid bit,
so that no beat is accepted against a set that is being rewritten, even when a
later draw reuses the number of an earlier one. Reset clears both sets' valid
bits, entries and strides.

The ``cfg_win_`` ports give, for each set, the window of sequence numbers of
the set's draw that the top has not yet started. Set ``s`` uses bits
``16s+15:16s`` of ``cfg_win_start`` and ``cfg_win_end`` and bit ``s`` of
``cfg_win_wrap`` and ``cfg_win_all``. A sequence number ``q`` is in the
window as listed in the table below. The window is empty, with all four
fields 0, when the set's draw has started every primitive or no draw is
loaded. ``cfg_win_all`` is set while 65,536 or more primitives of the draw
are left.

============ ============ ==================================================
cfg_win_all  cfg_win_wrap ``q`` is in the window when
============ ============ ==================================================
1            any          always
0            0            ``cfg_win_start <= q < cfg_win_end``
0            1            ``q >= cfg_win_start`` or ``q < cfg_win_end``
============ ============ ==================================================

4.2 Output words
----------------

The partition packs each primitive into one or more 16-dword words. A word
holds data of one primitive only, and every primitive gives at least one word,
so a primitive that writes nothing gives one word with all counts 0. The last
word of a primitive has ``out_last`` high. ``out_seq`` and ``out_nvert`` are
those of the primitive on every word.

For each buffer the partition emits the memory image of the primitive
(section 2.2): ``vertices * stride / 4`` dwords in address order, gap and
padding dwords included with their ``out_strb`` bit low. A word is a row of
``16 / LANES`` slots of ``LANES`` dwords (``LANES`` is 4). Buffer ``b``'s
dwords in a word fill ``ceil(count_b / LANES)`` whole slots, which follow
those of buffers below ``b``, so its first dword is in lane
``LANES * sum over c < b of ceil(count_c / LANES)``. Only the last slot of a
buffer in a word may be partly used. The dwords of each buffer follow on from
those of the previous word of the same primitive.

The partition starts with 64 credits after reset, sends a word only when it
holds a credit, and gains one for each cycle in which ``out_credit`` is high.

4.3 Draw tag check
------------------

``att_ready`` comes from a register, so the check is made on beats that have
already been taken. Only the first beat of a primitive is checked. The first
beat of a primitive of draw ``n`` with sequence number ``q`` waits in the
partition's two input registers, and moves on at edge ``e`` only when all of
the following hold:

* set ``n mod 2`` is valid with draw number ``n`` just before edge ``e``,
  all 16 bits compared;
* no ``cfg_`` write to the set was sampled at edge ``e - 1``, because such a
  write takes effect only at edge ``e``;
* ``q`` is in the set's window as sampled at edge ``e - 2`` (section 4.1).

The window ports are registered in the partition, and the window check is
registered from them, which gives the two edges. While a beat waits,
``att_ready`` falls, so at most two beats are taken ahead of the check.
Nothing of a waiting beat reaches the banks or ``out_``. Beats that pass are
taken at one per cycle.

5 Reset
=======

``rst_n`` is synchronous and must be low for at least 4 cycles with ``clk``
running. Only control registers are reset. The position bus is never reset.

If ``rst_n`` is first sampled low at rising edge ``k`` and first sampled high
again at edge ``m``, every ``ready`` and ``valid`` output of a port, and
``axi_idle``, is low (``pos_out_valid`` aside, which is never reset) from
just after edge ``k + A`` until just after edge ``m + A``, and the first
transfer can complete at edge ``m + A + 1``. ``axi_awvalid`` and
``axi_wvalid`` fall earlier, just after edge ``k`` itself, because a master
must drive them low during reset (AMBA AXI and ACE Protocol Specification,
section A3.1.2). They then stay low until just after edge ``m + 3``, as the
other outputs of the top.

============================ =====
Level, ports                 A
============================ =====
``tropea_so``, every port    3
``so_cluster``, every port   0
============================ =====

Beats, command words and lines that were in the block when its logic entered
reset are lost, and so are counters, offsets, draw sets and partial lines.
``rst_n`` is also the reset of the AXI4 write port, which the protocol makes
common to master and slave. The L2 port must be reset with the block. Where
the block alone is reset, the last packet before it must be a flush or
counter write, the command stream must then be stopped, and ``rst_n`` may be
asserted once ``axi_idle`` is high (section 1.5). No line is then lost and
no response is left in L2.
