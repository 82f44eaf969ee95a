.. ===========================================================================
.. cluster_word_budget.rst : partition word port budget and first closure
.. ===========================================================================

===============================================
Partition runs 5 and 6: word port budget
===============================================

Run 5 placed the partition after the RTL had taken its deepest sequencer
paths apart. One path was left, from the reset register of so_out through
the reset gating of out_valid to the port::

    Startpoint: u_out/rst_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: out_valid (output port clocked by clk)
                     -700.0  182.0   output external delay
                               -7.5   slack (VIOLATED)

The port contract lets out_valid and att_ready pass one AND gate after their
register, but the first budget gave the word ports only 182 ps inside the
partition, enough for a register and a port buffer alone. The budget of
cfg_ and out_ moved from 700 to 680 ps outside the partition, so that the
partition keeps 202 ps and the top's wire along the spine still has most of
the cycle. Run 6 also used the placement density of run 4.

The following table gives both runs at detailed placement, before the clock
tree, at the slow corner with scan flip-flops and 5% derates.

======================== ============= =============
Figure                   Run 5         Run 6
======================== ============= =============
Word port budget         700 ps        680 ps
Placement density        0.62          0.45
Worst setup slack        -7.5 ps       +0.1 ps
Total negative slack     -7.5 ps       0
Cells                    32,074        32,811
Utilisation              51.8%         52.2%
Global route overflow    24,637        12,098
======================== ============= =============

Setup is met at placement. Routing is not: the crossbar's congestion
(run 4) remains the partition's open problem, and the clock tree, hold repair
and detailed routing were not run.
