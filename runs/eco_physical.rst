.. ===========================================================================
.. eco_physical.rst : functional ECO on the routed top
.. ===========================================================================

=================================================
Run eco-1: independent overflow mode on run top-13
=================================================

Run eco-1 applies the independent overflow mode (specification section 11)
to run top-13's routed top by script through OpenDB, with ``make
eco-final`` on 4 threads. Run top-13 is not closed: it holds 9,407 router
markers and misses setup and hold. The ECO is therefore judged by what it
changes, that is the cells added, removed and moved, the touched nets and
the new logic's own timing, and not by the top's sign-off figures.

1. Flow of the ECO
==================

The stage runs the following steps:

1. ``so_commit`` of the ECO revision (``make eco-rtl``) is synthesised alone
   with the top's synthesis settings and ``SYNTH_DONT_USE``
   (flow/tropea_so_eco/commit.mk), in 61 s.
2. ``flow/scripts/eco_patch.py`` matches that netlist against the routed
   top's by simulation. Registers are matched by name, or by their next
   state where synthesis merged them differently. Module inputs are taken
   from the top's nets, and every net is compared by its value over 8,192
   vectors whose bits are drawn with several biases. An endpoint (register
   D pin or clock-gate enable) has changed where its value differs or where
   its cone in the new netlist reaches the new mode register. Each changed
   endpoint is rewired to a copy of its new cone, cut at the nets that the
   routed top already holds, and the gates left without a load are
   removed.
3. ``flow/scripts/eco_functional.tcl`` reads run top-13's database,
   removes the fill, applies the patch, places the new cells at the mean
   of their connected pins inside the commit loop's fence and adds them to
   its group. Every unchanged cell is locked during ``detailed_placement``.
   The new register takes the nearest leaf of the free-running tree and
   joins the scan chain after the nearest flip-flop on that leaf. Every net
   whose pins changed loses its wires. The nets without wires then get a
   global route and one round of the detailed router.
4. ``flow/scripts/final.tcl``, the flow's own final stage, fills the
   layout and writes the database, DEF, netlist, SDC and SPEF in
   build/tropea_so_eco, and the GDS is streamed as for the top.

The decoder drives three pairs of the loop's inputs from one register
each (``sw_set`` and ``dq_set``, ``sw_buffer`` and ``bs_buffer``, and
``bs_addr[39:6]`` and ``br_addr``), so the flat netlist keeps one name of
each pair. The patch generator is told these pairs (``ECO_SAME_NETS``).

2. The patch
============

The routed top holds no single commit net. The top's synthesis maps with
ABC despite ``SYNTH_ARGS = -noabc``, which only skips ABC inside
``synth``, so the commit term is merged into each register's next-state
logic. Neither the four fit terms nor their AND exists as a net, and the
buffer tree of about 340 loads that section 11.7 expects is not there. The
changed endpoints are listed in the table below.

================================ ========= ====================================
Endpoints                        Changed   Note
================================ ========= ====================================
``remain_q`` (4 x 32 bits)       120       bits 1:0 keep their next state
``fifo_we_q`` (4 x 4 bits)       16
``fit_q`` (4 x 3 bits)           12
``u_written`` clock-gate copies  3         enable of the written counter
``halt_q``                       0         its next state is unchanged
``mode_independent_q``           new       from ``mode_valid`` and
                                           ``mode_independent``, which the
                                           decoder still drives
================================ ========= ====================================

Only 62 of the 120 ``remain_q`` bits differ over the vectors, because a
borrow into the upper bits is rare. The others are found by their cones,
which reach the mode register. The mode register's inputs were not swept:
the decoder's nets ``mode_valid`` and ``mode_independent`` are still driven,
with no load.

The patch adds 943 cells (942 gates and the register), rewires 151
register and clock-gate pins and removes 1,365 cells, of them 59 repair
buffers. The copied cones are large because ABC restructured the loop in
each revision: the new next-state logic shares few nets with the old.

3. Placement, clock and scan
============================

Every new cell was placed inside the commit loop's fence. With all other
cells locked, ``detailed_placement`` moved only the new cells, by at most
2.2 um (311 um in all), and no cell of run top-13 moved. The new register
``u_commit/mode_independent_q`` joined ``clknet_leaf_126_clk``, 13.4 um
from the leaf's driver, and its scan enable and chain position were taken
from ``u_commit/limit_q[2][5]``: the chain now runs from that flip-flop
through the new one to ``u_commit/fit_q[2][2]``. The clock tree is
otherwise unchanged, since no tree cell was added, removed or moved.

4. Routing
==========

The patch changed the pins of 1,994 nets, and the wires of the 1,050 of
them that had wires were removed. The global route of these nets took
33 s, with no overflow (45,268 um). The incremental global router
(``global_route -start_incremental`` ahead of the patch and
``-end_incremental`` after it) was tried first: its closing maze route
ran single-threaded for over 25 minutes on these nets and was stopped, so
the stage now runs it only with ``ECO_INCREMENTAL_GRT = 1``. Pin access
and track assignment for the detailed router took about 25 minutes on 4
threads.

The router's first round reroutes well beyond the touched nets: it ended
with 15,284 markers after 43.6 minutes (2 h 45 min of CPU time), against
run top-13's 9,407 after three rounds, and the second round
(``-droute_end_iter 1`` runs two) had not ended when this record was
written. Whether the touched nets route without a new marker is therefore
not known yet. The figures of the stage so far are given in the table
below, beside run top-13's.

=========================== ============= =============
Figure                      Run top-13    Run eco-1
=========================== ============= =============
cells added                               943
cells removed                             1,365
cells moved                               0
nets with changed pins                    1,994
global route overflow       657           0 (its nets)
router markers              9,407         15,284 after round 1 of 2
=========================== ============= =============

5. Against the specification's bounds
=====================================

The specification allows at most 250 instances added or resized in the
top and 500 moved. Run eco-1 moves none, but adds 943, so the ECO as built
is **not within the specification's bounds**. The bound assumes the
structure of section 11.7, a single commit net whose tree is split; the
routed top has no such net, and copying the changed registers' new cones
costs about six gates for each of the 151 changed endpoints.

A smaller patch would keep each changed register's old next-state logic
and select, per buffer, between it and the updated value under a shared
term, about one gate per endpoint. It has not been tried. Its data input
must be found in the routed top over a small share of the vectors, where
simulation alone can take a rarely different net for an equal one, so such
a patch needs the equivalence check before it is routed.

6. What was not run
===================

The stage's detailed route, the final stage and the GDS had not ended at
the end of the session. The signoff checks of the ECO configuration
(``--only frozen``, equiv and structure) were therefore not run, and only
``signoff validate`` was, which accepts the configuration. The frozen
figures above come from the stage's own log, and the patch's function is
unproved. The equivalence check
would compare the final netlist with the whole ECO top synthesised as the
base top was (``make eco-synth-top``, 13 minutes on one thread). The new
logic's timing (``make eco-timing``, flow/scripts/eco_timing.tcl) was not
run for the same reason. Nothing was done about slew or load on the new
nets: the patch adds no buffers, and ``repair_design`` was not run on it.

======================================================
Run eco-2: the commit term kept as nets in the base
======================================================

Run eco-2 changes the base revision's commit loop so that its netlist keeps
the combine term as nets, and measures what the ECO's patch then becomes.
No routed top with the change exists yet. The patch generator was therefore
run against the top's synthesis netlist in place of a routed one, and the
loop's timing was taken on the commit loop synthesised alone.

1. The change
=============

``commit_all`` carries a ``keep`` attribute, and each buffer's commit bit is
the output of its own ``so_commit_bit``, an AND of that buffer's fit term and
``commit_all``. The AND changes nothing in the base revision, because
``commit_all`` already contains every fit term. The flow keeps every module
as a level of hierarchy (``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
of 0), and ABC maps each module alone, so the AND stays one cell whose net
carries exactly one buffer's loads. The ECO patch now sets each commit bit
cell's shared input to ``mode_independent_q | commit_all``, which selects the
buffer's own fit term in independent mode and is the same function as
before.

What synthesis keeps was read from the commit loop synthesised alone with
the top's settings (flow/tropea_so_eco/commit.mk, one thread, about 80 s a
trial). The trials are listed in the table below.

========================= =============================================================
RTL form                  What the netlist keeps
========================= =============================================================
``keep`` on three nets    ``buffer_ok``, ``commit_all`` and ``commit_bits`` kept:
                          ``commit_all`` has 6 loads and the commit bits are four BUFx2
                          without a load. ABC still maps 110 ``remain_q``, 12 ``fit_q``
                          and 4 ``fifo_we_q`` bits from the logic behind ``commit_all``
``keep`` on an enable     a kept per-buffer enable (accept, commit bit and active):
                          four nets of 9 loads each, but ``commit_all`` still reaches
                          110 ``remain_q`` bits around them
``keep`` on an AND        each kept commit bit is ``commit_all & buffer_ok[b]``: one
                          AND5 per bit, which ABC merges, so that only
                          ``commit_bits[2]`` has loads
``so_commit_bit``         chosen: ``commit_all`` (AND5x1) and one AND2x4 per commit
                          bit. Each bit reaches only its own buffer's 30 ``remain_q``,
                          3 ``fit_q`` and 4 ``fifo_we_q`` bits
========================= =============================================================

Yosys hands a kept wire to ABC as an output. ABC then builds the net, but
its readers may still be mapped from the logic behind it, so only a module
boundary keeps the loads on the net. The top's synthesis (``make
build/tropea_so/1_synth.v``, ``FLOW_CORES=2``, 3 minutes) holds the same
nets::

    u_commit/commit_all       AND5x1_ASAP7_75t_L  6 loads: 4 commit bit cells, halt_q, u_written clock gate
    u_commit/commit_bits[b]   AND2x4_ASAP7_75t_L  2 loads, reaching remain_q 30, fit_q 3, fifo_we_q 4 of buffer b

OpenROAD flattens the hierarchy with the parent's net names
(``commit_bits\[0\]``), as a link of the synthesised commit loop showed.

2. The patch
============

``flow/scripts/eco_patch.py`` takes the kept nets (``ECO_KEPT_NETS``). It
simulates the base with the new values on them, moves every load of a
changed one to a copy of its new cone and judges the endpoints behind them
with those values. A second change was needed: the two synthesis runs name
the registers of merged arrays differently (the top's ``limit_q[2]`` is
``limit_q[0][32..63]`` in the ECO's commit loop). Registers are therefore
also matched by their next state with their own output as a shared
variable. The generator's figures are given in the table below. Every row
except run eco-1's ran on the top's synthesis netlist, flattened by script
with eco_patch.py's own reader, against the ECO's commit loop synthesised
alone (``make build/tropea_so_eco/1_synth.v``).

=========================== ============== ========= ======= ========= =======
Base netlist                Generator      Changed   Cells   Pins      Cells
                                           endpoints added   rewired   removed
=========================== ============== ========= ======= ========= =======
run top-13 routed (eco-1)   before         151       943     151       1,365
present base, synthesis     before         149       1,003   149       1,272
changed base, synthesis     before         280       1,621   280       2,041
changed base, synthesis     new, no kept   149       869     149       1,442
changed base, synthesis     new, kept      1         17      10        7
=========================== ============== ========= ======= ========= =======

On the present base the new generator writes the same patch as before, byte
for byte. The 17 cells of the last row are the mode register with four
gates for its load, two gates for the new ``commit_all``, five for the
commit bits (``mode_independent_q | commit_all`` and four AND2x4), and five
for ``halt_q``. The base maps the halt's next state, in a decision, as
``!commit_all``, which holds only while ``commit_all`` implies a clear halt.
In independent mode ``commit_all`` can be 1 with the halt set, so the
halt's new cone is copied. The generator's own lines::

    kept nets changed: commit_all commit_bits[0] commit_bits[1] commit_bits[2] commit_bits[3]
    changed endpoints: {'halt_q': 1}
    patch: 17 cells added, 10 pins rewired, 7 cells removed

The patch was applied to the flat base by script and the generator run
again with another seed: it found no endpoint changed and added no cell. A
copy with one commit bit's rewire left out showed 22 changed endpoints.

3. Cost in the base
===================

The commit loop was synthesised alone with commit.mk in both revisions of
the RTL and timed with OpenSTA at SS (LVT, RVT and SLVT libraries), ideal
clock and no wires, at the top's period of 909 ps with 27 ps of setup
uncertainty and the top's 5% late derate. Inputs arrive at 0 ps behind a
BUFx2, so the descriptor's paths are included. The figures are given in the
table below.

======================================== ============ ============ =========
Figure                                   Present base Changed base Change
======================================== ============ ============ =========
from ``fit_q``, ``active_q``, ``halt_q`` 497.0 ps     510.8 ps     +13.8 ps
from ``desc_valid``, ``desc_nvert``      468.0 ps     543.4 ps     +75.4 ps
commit loop, worst of the two            497.0 ps     543.4 ps     +46.4 ps
worst register to register, any path     562.0 ps     556.4 ps     -5.6 ps
cells of ``so_commit``                   6,626        6,817        +191
area of ``so_commit``                    887.4 um2    906.4 um2    +19.0 um2
cells of ``u_commit``, top synthesis     6,720        6,889        +169
======================================== ============ ============ =========

The commit bit cell adds one AND2x4 (30.7 ps) to the loop. ABC also maps
the next-state logic behind it without knowing that the commit bits arrive
late, since they come from another module, and places them eight cells
ahead of the flip-flop. The descriptor's worst path passes four buffers
that ABC built on ``desc_nvert[1]`` (143.0 ps, against 31.3 ps on the
present base). These figures move by as much from one ABC result to the
next: the ``keep`` attributes alone, without the module, gave 450.1 ps
(-46.9 ps). In the top's synthesis ``u_reorder`` and ``u_combine`` also
differ (+1,144 and +213 cells) with unchanged RTL, so the top's total does
not measure the change.

By this measure the change costs more than about 10 ps in the commit loop.
Run top-21 met setup after placement with 1.5 ps on
``u_commit/remain_q[1][16]``, so the loop will probably fail there unless
repair recovers the difference.

4. Proofs and benches
=====================

``so_commit`` was proved equal to the present base with Yosys
(``synth -flatten -noabc``, clock gates everted, then ``equiv_make``,
``equiv_struct``, ``equiv_simple``, ``equiv_induct`` and ``equiv_status
-assert``): 1,588 signals proven in 126 s. A copy whose commit bit cell ORs
instead of ANDs fails with the four commit bits unproven. The ECO revision's
``so_commit`` against that of the previous patch leaves ``active_q[3:0]``
unproven. Yosys leaves two words of some arrays as unnamed registers
(``enable_q``, ``limit_q`` and ``stride_set_nonzero_q`` on one side,
``remain_q`` on the other), and the induction leaves those free. With the
arrays mapped to registers right after ``proc`` (``proc; flatten;
memory_map; opt_clean`` ahead of ``synth``), the ECO revision is proven
equal (1,834 signals, 20 s), the base again (1,833), and the OR copy fails
again.

``make eco-rtl`` applies both patches with ``--fuzz=0``. ``make
bench-tropea_so`` and ``make bench-tropea_so_eco`` (``JOBS=2``) pass design,
bench and coverage, all runs of each, with line and commit rates of 100.
``make eco-size`` now gives 8,722 generic cells for the base and 8,721 for
the ECO revision.

5. What was not run
===================

No top has been placed or routed with the change, so the loop's cost after
placement and repair is not known. The routed top of run top-13 lacks the
kept nets, and ``make eco-patch`` on it stops with ``kept nets missing from
a netlist``. The patch was not applied to a
database (``make eco-final``), and neither the ECO's timing nor its
sign-off configuration was run. Repair after synthesis may clone a commit
bit cell. The generator then moves only the loads on the named net and
copies the cones behind the clone. Mutants were not run on
either revision, and sections 11.5 to 11.7 of the specification still
describe the ECO as a multiplexer on each commit bit.
