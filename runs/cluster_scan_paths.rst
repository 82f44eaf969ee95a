.. ===========================================================================
.. cluster_scan_paths.rst : scan enable and scan_out timing in the flow
.. ===========================================================================

==========================================
Partition run 1: scan paths in the flow
==========================================

The first placement of the full-size partition ran with scan_en left free at
the functional clock, as the flow intends, so that shift paths get hold
repair. Its scan enable already had the exception described below, because
a net to all 5,251 SE pins is buffered by slew and cannot settle within one
functional cycle after a 364 ps input delay. The scan outputs had none yet.

The lock-up latch at the end of each chain opens on the falling edge, so its
path to scan_out had 454 ps less 364 ps of output delay and 27 ps of
uncertainty. It was the worst path of the run::

    Startpoint: scan_lockup_3 (negative level-sensitive latch clocked by clk)
    Endpoint: scan_out[3] (output port clocked by clk)
                     -363.6  518.4   output external delay
                              -87.3   slack (VIOLATED)

Neither kind of path is functional. scan_en is held constant in both sign-off modes,
and scan_out is read only in scan shift at 100 MHz. The constraints therefore
give both, in the flow's own mode only, eleven functional cycles (about
10 ns) for setup with the hold check kept at the launch edge, and in the
functional mode scan_out is a false path. After the change the worst paths
were in the partition's logic (run 2).

The following table gives the figures at detailed placement.

======================== ============= =============
Figure                   Run 1         Run 2
======================== ============= =============
Worst setup slack        -87.3 ps      -141.9 ps
Worst path               lock-up latch sequencer
Total negative slack     -1.29 ns      -25.1 ns
======================== ============= =============

The total rose because placement and repair now worked on logic paths that
the scan paths had hidden. Hold is judged only after the clock tree.
