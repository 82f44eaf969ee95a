# =============================================================================
# commit.sdc : clock of the commit loop synthesised alone
# =============================================================================

create_clock -name clk -period 909.0 [get_ports clk]
