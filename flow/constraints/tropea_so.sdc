# =============================================================================
# tropea_so.sdc : top-level constraints for func, shift and the flow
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

# The reorder and line store SRAMs have only a typical view, so their arcs
# take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# =============================================================================
# Port budgets
# =============================================================================

# In scan shift every port takes 40% of the 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {functional} {
  global mode period
  if {$mode eq "shift"} {
    return [expr {0.4 * $period}]
  }
  return $functional
}

# Cluster ports, north and south
foreach cluster {cl0 cl1 cl2 cl3} {
  set inputs [get_ports [list ${cluster}_valid ${cluster}_data[*] ${cluster}_seq[*] \
    ${cluster}_draw[*] ${cluster}_last_attr ${cluster}_last_vtx]]
  set_input_delay  {*}$outside -max [port_budget 360.0] $inputs
  set_input_delay  {*}$outside -min 0.0   $inputs
  set_output_delay {*}$outside -max [port_budget 360.0] [get_ports ${cluster}_ready]
  set_output_delay {*}$outside -min 0.0   [get_ports ${cluster}_ready]
}

# Command stream, west
set_input_delay  {*}$outside -max [port_budget 450.0] [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$outside -min 0.0   [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max [port_budget 450.0] [get_ports cmd_ready]
set_output_delay {*}$outside -min 0.0   [get_ports cmd_ready]

# Position bus, west to east
set_input_delay  {*}$outside -max [port_budget 400.0] [get_ports {pos_in_valid pos_in_data[*]}]
set_input_delay  {*}$outside -min 0.0   [get_ports {pos_in_valid pos_in_data[*]}]
set_output_delay {*}$outside -max [port_budget 400.0] [get_ports {pos_out_valid pos_out_data[*]}]
set_output_delay {*}$outside -min 0.0   [get_ports {pos_out_valid pos_out_data[*]}]

# AXI4 write master, east
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
  axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready axi_idle}]
set_input_delay  {*}$outside -max [port_budget 450.0] $axi_inputs
set_input_delay  {*}$outside -min 0.0   $axi_inputs
set_output_delay {*}$outside -max [port_budget 450.0] $axi_outputs
set_output_delay {*}$outside -min 0.0   $axi_outputs

# Reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -max [expr {0.4 * $period}] $control_inputs
set_input_delay  {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# =============================================================================
# Scan paths outside shift
# =============================================================================

# The cell library gives each scan flip-flop's SI pin setup and hold checks
# with no condition on SE, and the partition's timing views do the same for
# its scan_in pins, so case analysis on scan_en leaves them in place. A scan
# flip-flop takes SI only while SE is 1, and SE is 1 only while scan_en is
# 1, in scan shift, whose 10 ns clock the shift mode times. Leaf pins only:
# in flat timing the partitions' scan_in pins are hierarchical and their
# own flip-flops' SI pins are taken instead.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
set scan_select_pins [get_pins -quiet -hierarchical */SE]
foreach pin [get_pins -quiet {u_cluster*/scan_in[*]}] {
  if {![get_property $pin is_hierarchical]} {
    lappend scan_data_pins $pin
  }
}
foreach pin [get_pins -quiet {u_cluster*/scan_en}] {
  if {![get_property $pin is_hierarchical]} {
    lappend scan_select_pins $pin
  }
}

# Proof for the functional mode's exception below: with scan_en held at 0,
# constant propagation must give 0 on every scan select pin (the flip-flops'
# SE, the clock gates' SE and the partitions' scan_en). A pin left at 1 or X
# stops the constraints with an error, so the exception is never read
# without its proof.
proc scan_select_proof {pins} {
  set open {}
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
      lappend open [get_property $pin full_name]
    }
  }
  if {[llength $pins] == 0} {
    error "scan select proof: no scan select pin found"
  }
  if {[llength $open] > 0} {
    error "scan select proof: [llength $open] of [llength $pins] scan select pins are not 0 in functional mode, first [lindex $open 0]"
  }
}

if {$mode eq "func"} {
  scan_select_proof $scan_select_pins
  # Scan inputs are never selected in functional mode (proved just above),
  # so their checks at the functional clock are false.
  if {[llength $scan_data_pins] > 0} {
    set_false_path -to $scan_data_pins
  }
}

# The flow's mode leaves scan_en free, so that repair sees shift paths for
# hold. Their setup belongs to the shift clock of 10 ns, eleven functional
# cycles, and their hold check stays at the launch edge, as for scan_en
# below. Both sign-off modes time these paths in full: the functional mode
# proves them false, and the shift mode times them at 10 ns.
if {$mode eq "flow" && [llength $scan_data_pins] > 0} {
  set_multicycle_path -setup 11 -to $scan_data_pins
  set_multicycle_path -hold 10 -to $scan_data_pins
}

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
