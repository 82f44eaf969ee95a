# =============================================================================
# so_cluster.sdc : partition constraints for func, shift and the flow
# =============================================================================

# Units are ps and fF. The sign-off run passes SIGNOFF_MODE (func or shift).
# Without it the flow's own mode applies: the functional clock with scan_en
# left free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}

# =============================================================================
# Clock
# =============================================================================

if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 909.0
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# =============================================================================
# Modes
# =============================================================================

# Functional mode: every scan multiplexer and clock gate test enable selects
# the functional input.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Scan shift: every scan multiplexer selects the chain and every clock gate is
# held open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# =============================================================================
# Port environment and derates
# =============================================================================

# Timing views are written without port drivers, because write_timing_model
# would add the clock port's driver to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macro has only a typical view, so its arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# =============================================================================
# Port budgets
# =============================================================================

# The budgets follow from the top's budgets and the top floorplan.
#
#   att_   The cluster port of the top (360 ps) reaches the partition's north
#          edge through the top's input buffer and a wire of at most 10 um,
#          about 20 ps at SS. With 10 ps of margin the partition sees 390 ps
#          in both directions, and keeps 492 ps for the 84 um climb over the
#          banks to the band below.
#   cfg_   Registered on both sides, apart from the reset gating of
#   out_   out_valid. The top keeps 680 ps for its register, its wire along
#          the spine and any repeaters. The partition keeps 909 - 680 - 27
#          = 202 ps for the setup or clock-to-output of a register beside the
#          pin, one gate and a port buffer.
#   other  rst_n and scan ports take 40% of the period, like the top's.
#   shift  Every port takes 40% of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set attribute_budget [expr {0.4 * $period}]
  set word_budget      [expr {0.4 * $period}]
} else {
  set attribute_budget 390.0
  set word_budget      680.0
}

set attribute_inputs [get_ports {att_valid att_data[*] att_seq[*] att_draw[*] att_last_attr att_last_vtx}]
set_input_delay  {*}$outside -max $attribute_budget $attribute_inputs
set_input_delay  {*}$outside -min 0.0   $attribute_inputs
set_output_delay {*}$outside -max $attribute_budget [get_ports att_ready]
set_output_delay {*}$outside -min 0.0   [get_ports att_ready]

set config_inputs [get_ports {cfg_valid cfg_set cfg_addr[*] cfg_data[*] cfg_win_*}]
set_input_delay {*}$outside -max $word_budget $config_inputs
set_input_delay {*}$outside -min 0.0   $config_inputs

set word_outputs [get_ports {out_valid out_data[*] out_strb[*] out_count[*] out_seq[*] out_nvert[*] out_last}]
set_output_delay {*}$outside -max $word_budget $word_outputs
set_output_delay {*}$outside -min 0.0   $word_outputs
set_input_delay  {*}$outside -max $word_budget [get_ports out_credit]
set_input_delay  {*}$outside -min 0.0   [get_ports out_credit]

set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -max [expr {0.4 * $period}] $control_inputs
set_input_delay  {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# =============================================================================
# Scan paths outside shift
# =============================================================================

# In functional mode the chains carry no data, and scan_out is read only in
# scan shift.
if {$mode eq "func"} {
  set_false_path -to [get_ports {scan_out[*]}]
}

# The flow leaves scan_en free at the functional clock. scan_en changes only
# between shift cycles at 100 MHz, and scan_out is read only in shift, so
# both get eleven functional cycles (about 10 ns) for setup and keep their
# hold check at the launch edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
  set_multicycle_path -setup 11 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 10 -to [get_ports {scan_out[*]}]
}
