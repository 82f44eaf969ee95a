.. ===========================================================================
.. top_axi_out.rst : AXI master's line registers off the ready inputs
.. ===========================================================================

================================================
AXI master: line registers off the ready inputs
================================================

Run top-29's global route, timed on its parasitics at SS in functional
mode, ends 57 of its 400 worst setup paths at D pins of
``u_axi_wr/out_line[*]``, the worst at -85.6 ps. All of them start at
``axi_awready`` or ``axi_wready``. The two inputs formed ``out_free``,
which selected the output line's hold multiplexer on all 562 bits, so each
input reached more than 1,100 select pins through five or six buffer
levels::

    axi_awready -> input buffer -> OAI22 (out_free) -> BUFx6f -> BUFx2 (hold buffer) -> BUFx16f (20 loads)
      -> BUFx16f (21) -> BUFx6f (16) -> BUFx6f (27) -> AOI21 -> out_line[416] D
    arrival 1423 ps, required 1337 ps

The port's input delay of 450 ps after the mean clock arrival leaves about
380 ps for this path, because the port registers are clocked at or before
the mean arrival (specification, section 3.1). A tree over 1,100 loads does
not fit in that time.

1 Design
========

The output line of ``so_axi_wr`` is now a net. Its registers are listed in
the table below.

===================== ========= ================================ =====================
Register              Bits      Loaded                           From
===================== ========= ================================ =====================
``skid_line``         562       on every accepted line           line store
``held_line``         562       in the cycle after a load        ``skid_line``
``out_from_skid``     9 x 1     every cycle, with no reset       ``out_load``
===================== ========= ================================ =====================

The skid line's clock gate is enabled by ``accept`` as before, and the held
line's by ``out_from_skid[8]``.

In the cycle after a load the ports show the skid line, which holds the
line just loaded, whether it came from the line store or had waited in the
skid line. In every other cycle they show the held line, which copied the
skid line at the end of that cycle. Each 64 bits of data, and the address
and strobes together, are selected by their own copy of ``out_from_skid``.
An accepted line never overwrites a waiting skid line, because
``line_ready`` is low while one waits.

The ready inputs now reach ``out_load`` and so the nine select copies, and,
as before, the pending flags, the ``axi_awvalid`` and ``axi_wvalid``
flip-flops, the skid line's valid flag, the count of lines awaiting a
response, the master's ready register and the line store's ready register.
They reach no data flip-flop, no multiplexer select in front of one and no
clock-gate enable. A new line from the line store's bypass reaches the skid
line's D pins directly, where it passed one multiplexer before.

``out_from_skid`` has no reset. In the first cycle of a reset a waiting
skid line can still move out, and the copies must then select it. From the
second reset edge on, ``out_load`` is low.

The cost is a 2:1 multiplexer between the line registers and the AXI
address, data and strobe ports, whose output delay is also 450 ps. Some
multiplexer after the registers cannot be avoided, because the line on the
ports in one cycle depends on the ready inputs of the cycle before. The
valid ports are still driven each by a flip-flop of its own. The select
copies join the line registers among the output port registers, which the
clock tree must reach at or after the mean arrival.

2 Checks
========

The checks and their results on the branch's last RTL commit are listed in
the table below.

================================ ==================================================
Check                            Result
================================ ==================================================
Port equivalence against         PASS, k-induction at 12 solver steps (6 clock
commit 7657385                   cycles), 86 s on one thread
(``make equiv-axi-wr``)
Same, held line's gate opened    FAIL as it must, counterexample in the base case
on ``out_load``                  at the first clock edge
``make bench-tropea_so``         PASS, 14 of 14 items, line and commit rates 100,
                                 4,244 cycles as before
``make bench-so_cluster``        PASS, 11 of 11 items
``make lanes-bench``             PASS at 2 and 3 lanes on both levels, top line
                                 rate 100 at 2 lanes and 50 at 3 lanes as before
``make mutants-tropea_so``       PASS, 29 of 30 and 17 of 20, the same four
                                 survivors as in runs/bench_mutants.rst
Bench on two hand-made faults    both caught: data select copy 3 held low
                                 (``workload`` and ``single_buffer`` fail), held
                                 line's gate always open (``single_buffer``)
Partition against 7657385        PASS, 10,725 signals proven, 162 s
(tests/equiv/rtl_equiv.py)
``make equiv-lanes4``            FAIL on partition sources equal to 7657385's, see
                                 below
Reset X-propagation, top RTL     PASS, 14 control outputs known from edge 4 to 48
and synthesised netlist
``make eco-rtl``                 PASS, both patches apply with no fuzz
``make bench-tropea_so_eco``     PASS, 15 of 15 items, line and commit rates 100
Top synthesis                    PASS, figures in section 3
================================ ==================================================

The mutant draw holds one mutant in ``so_axi_wr``, ``rst_q`` stuck in the
reset of the awaiting count, which ``reset`` catches, and none in the new
line registers, so the two faults above were run by hand on a working copy
and not committed.

``make equiv-lanes4`` proves the partition against the frozen commit
ec179bb. It leaves 8 signals unproven, ``last_vertex`` and ``stream_end``
of the four buffers in ``u_decl_seq``. The partition's sources and design
description are the same on this branch as on 7657385, so the result does
not come from this change. The netlist view of the reset check used an
earlier synthesised partition netlist, because this branch built only the
top.

The equivalence check (tests/equiv/axi_wr_equiv.py, with the miter
tests/equiv/so_axi_wr_miter.sv) builds both versions with their clock gates'
latch models and runs sby with yices, two solver steps to a clock cycle, so
the gated clocks are modelled as built. Every output is compared in every
step. The proof starts from any pair of states whose control registers,
skid line and output line are equal, in which the skid line is not waiting
while ``line_ready`` is high, and whose select copies agree. These hold
from the first reset on, whatever the unreset line registers hold, and the
proof shows that they hold from then on. ``scan_en`` is held low.

3 Figures
=========

Synthesis ran with the committed flow (``make build/tropea_so/1_synth.v
FLOW_CORES=3``) on commit 7657385 and on this branch. Cells and
flip-flops are those of the synthesis statistics over the whole hierarchy,
the 14 macros included. The slacks in the
table below were read by OpenSTA on each synthesised netlist at SS in func
mode, with an ideal clock and no wire load, so they show logic depth
only.

=================================== ============= =============
Figure at synthesis                 7657385       this branch
=================================== ============= =============
Top cells                           125,339       124,137
Top flip-flops                      36,027        36,036
Top clock gates                     691           691
``so_axi_wr`` cells                 3,830         3,165
``so_axi_wr`` flip-flops            1,145         1,154
Worst path from a ready input       +175.9 ps     +206.8 ps
Worst AXI address, data or strobe   +210.8 ps     +133.8 ps
output
=================================== ============= =============

The output ports lose 77 ps at synthesis. On run top-29's database, timed
with placement parasitics and an ideal clock, the worst of them had
+99.2 ps, while the ready paths into ``out_line`` had +20.8 ps and missed
by 85.6 ps on the global route's parasitics with the built tree.

4 Not run
=========

No layout was built on this RTL, so the figure that led to the change,
and the output ports' margin after placement, are not yet known. The
lockstep random simulation was not run, because the induction closed.
Behaviour before the first reset and in scan shift is outside the proof.
