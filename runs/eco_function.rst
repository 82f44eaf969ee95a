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
base revision by default. The physical ECO of the routed top is recorded in runs/eco_physical.rst,
so the ECO's configuration has no database, ``[frozen]`` table or layout
figure yet.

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
ignores the mode bit (364, 9 and 92 errors). ``make eco-size`` synthesises the commit loop in both revisions with
Yosys: before ABC the change is four multiplexers, one OR gate and one
flip-flop, against the customer's estimate of about 80 gates and two
flip-flops (specification, section 11.7).
