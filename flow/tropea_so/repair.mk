# =============================================================================
# repair.mk : repair round of tropea_so after the detailed route
# =============================================================================

# The partition's exact round (its backend.mk, run cluster-24): slew
# drivers resized or buffered, setup misses swapped or upsized on their own
# paths, one delay cell a hold miss, clock sinks and port registers left on
# their leaves, repeated on its own extraction. Hold keeps the 10 ps that
# flat timing takes from a block. The round's detailed route routes every
# net again on the guides (ECO_ROUTE_ALL): with the other nets' wires kept
# it stopped with DRT-1231 on a kept scan-enable pin, and again after each
# retry without the wires near the named cell (runs top-34 and top-35),
# while its first iteration rerouted every net anyway. Each round so costs
# a full detailed route (74 minutes on 8 threads in run top-35), and the
# stage stops after two rounds; what the second leaves stands in the final
# figures. A full route moves slack by 14 ps and more on paths that no
# round touched (run top-35's second round: at worst +9.4 ps on its own
# figures after its edits, -4.3 ps after its route), so the setup margin is
# 20 ps.
export ECO_REPAIR              = 1
export ECO_EXACT               = 1
export ECO_ROUNDS              = 2
export ECO_CLOCK_REACH         = 0
export ECO_CLOCK_SKEW          = 20
export ECO_SETUP_MARGIN        = 20
export ECO_HOLD_MARGIN         = 10
export ECO_SLEW_MARGIN         = 5
export ECO_SLEW_REROUTE_MARGIN = 20
export ECO_HOLD_CELLS          = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
export ECO_PORT_WINDOW         = 0
export ECO_PORT_REACH          = 30
export ECO_PORT_GUARD          = 5
export ECO_LAYER_ADJUSTMENTS   = {M2 0} {M3 0} {M4 0} {M5 0}
export ECO_ROUTE_ALL           = 1
