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
