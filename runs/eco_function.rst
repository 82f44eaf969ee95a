.. ===========================================================================
.. eco_function.rst : ECO revision, function and bench runs
.. ===========================================================================

==========================================
ECO revision: function and bench runs
==========================================

The ECO revision adds the independent overflow mode, in which a buffer that
lacks room drops only its own writes (Tropea-SO specification, section 11).
Its RTL change is ``eco/independent_overflow.patch`` against the frozen
``so_commit.sv``. ``make eco-rtl`` copies ``rtl/``, ``sim/`` and ``tb/`` to
``build/eco/src`` and applies every patch in ``eco/`` in name order, so ``rtl/``
stays frozen and make still rebuilds the base revision.
``designs/tropea_so_eco.json`` and ``signoff/tropea_so_eco.toml`` describe the
patched copy to ``signoff`` with the top's limits (``make bench-tropea_so_eco``,
``make mutants-tropea_so_eco``). The reference model gives both revisions, the
base revision by default. The physical ECO of the routed top is recorded in
runs/eco_physical.rst. The configuration's ``[frozen]`` table compares the
ECO's final top with the routed base top, except for the cells that
``make eco-removed`` lists from the present patch.

The ECO revision's bench is the frozen bench with
``eco/20_tb_overflow.patch``, which adds ``+cases=`` to read a run from another
folder of ``tests/cases``. Its twelve runs are the eleven base runs, of which
``overflow`` and ``random`` read the ECO revision's results from
``tests/cases/top_eco`` because their mode packets set the bit, and the new
``independent`` run (specification, section 12.2). On the patched RTL
(``signoff run signoff/tropea_so_eco.toml --only lock,design,bench,coverage
-j 2``) design, bench and coverage pass: all 12 runs pass, the independent
run's line and commit rates are both 100, and coverage is 99.9% of lines and
99.6% of branches. Mutants (``--only mutants -j 2``) catch 29 of 30 and 17 of
20 in control logic, with the base revision's four survivors and none in the
commit loop. The three ECO cases fail on the base revision's RTL, which
ignores the mode bit (364, 9 and 92 errors). Continuous integration runs
this bench, design and coverage (``make bench-tropea_so_eco``, part of
``make bench``). With ``JOBS=3`` it took 59 s on this machine, against 49 s
for the base top's (``make bench-tropea_so``). ``make eco-size``
synthesises the commit loop in both revisions with Yosys: before ABC the
change is four multiplexers, one OR gate and one flip-flop, against the
customer's estimate of about 80 gates and two flip-flops (specification,
section 11.7).

Commit trace
============

``make trace-eco`` compares every commit decision of the ECO revision's top
bench (cycle, sequence number, commit bits, four offsets and both counters)
with the reference model in its ECO revision, as ``make trace-base`` does for
the base revision. Its runs are ``independent``, which holds the sustained
workload in independent mode and every overflow scenario in both modes, and
``overflow`` and ``random`` (seed 1), whose mode packets set the bit. Each run
is built with the plusargs of the ECO's design description, so it reads its
case from ``tests/cases/top_eco`` and is checked against the generator of
that folder. The RTL part (``make trace-eco-rtl``) runs on the patched
sources of ``make eco-rtl``. The netlist part runs on
``build/tropea_so_eco/10_final.v`` with the partition's routed netlist and
must match the RTL's trace cycle for cycle. It is a part of ``make
signoff`` (``trace-eco``).

In independent mode the commit bits of one decision can differ, so the
gate-level writer no longer takes them from the step of the counter of
primitives written alone. A buffer's bit is set when that counter steps,
when its own offset steps, or, for a buffer that takes no part
(``active_q`` at 0), when the mode register is set. The ECO's register table
(``tests/trace/tropea_so_eco_registers.json``) adds ``active_q`` and
``mode_independent_q``, and the base revision's bind ties both to 0.

The RTL part was run with two threads (``make trace-eco-rtl``, 25 s with the
Verilator build). Every run matches the model, as listed in the following
table. Committed counts the decisions that every buffer writes, and in part
those that some but not all buffers write.

============== ======= ========= ========= ======== ========
Run            Cycles  Decisions Committed In part  Result
============== ======= ========= ========= ======== ========
independent    8,661   4,390     4,064     206      matches
overflow       2,625   177       89        8        matches
random         2,683   226       139       87       matches
============== ======= ========= ========= ======== ========

The base revision's RTL part (``make trace-base-rtl``) still matches on
``workload`` (4,000 decisions) and ``overflow`` (177). ``make trace-cases``
passes. It now also reads ``tests/cases/trace/eco_overflow.trace``, the ECO
RTL's overflow trace, which matches the ECO model and fails against the base
model, and a copy in which decision 909c, the first that buffer 0 alone
drops, reads ``f``. The comparison rejects that copy (exit 1) with the
following line::

  FAIL tests/cases/trace/eco_overflow_commit.trace against the eco model:
  decision 156 at cycle 2265: commit f, expected e

The gate-level writer was also bound onto the RTL's own registers in a
scratch run that is not a make target. There it matches the RTL's trace
cycle for cycle on the three ECO runs and on both base runs (with ``active``
and ``mode`` tied to 0). With them tied to 0 on the ECO RTL, all three ECO
runs fail, the first at decision 156 of ``overflow`` (commit 0, expected
``e``).

``part-trace-base`` named its netlists before the variables that hold them
were set, so its prerequisites were empty, and ``make signoff`` neither
built nor hashed them. Both trace parts now stand below those variables. The
ECO's patch and edit stages wait (order-only) for the routed base top, which
the same ``make signoff`` builds.

Not run: the netlist part. No routed ECO top, and no routed base top to make
it from, exists on this machine. ``make trace-eco-run`` runs the RTL part and
then fails with exit 2 (``netlist or database not found:
build/tropea_so_eco/10_final.v``). With the netlist missing, the part
``trace-eco`` is recorded as ``missing-input`` and the summary fails (tried
with ``make -n`` and a state folder of its own). ``make
trace-eco`` itself was not run, because make would first build the ECO top
through the flow. The register patterns were tried only on a hand-written
netlist with the routed netlist's instance names (the mode register's is
``u_commit/mode_independent_q$_SDFFE_PN0P_``, as the ECO's sign-off
configuration names it), not on a routed ECO netlist. ``make signoff`` was not run.
