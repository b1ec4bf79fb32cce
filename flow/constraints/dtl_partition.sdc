# Partition constraints shared by every level and mode

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Electrical limits
set_max_transition 200 [current_design]
set_max_fanout 24 [current_design]

# Drivers and loads at the partition pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The flow repairs hold at the pins to a margin that sign-off's zero leaves
# out, because the top and flat timing see the derates of the clock paths that
# the partition does not own and the ECO's re-route moves a few ps
set hold_margin 0
if {[info exists ::env(DTL_PORT_HOLD_MARGIN)]} {
  set hold_margin $::env(DTL_PORT_HOLD_MARGIN)
}

# Apply an input and an output budget to the ports that match
proc port_budget {patterns input output} {
  global outside hold_margin
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input $inputs
    set_input_delay {*}$outside -min [expr {-$hold_margin}] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output $outputs
    set_output_delay {*}$outside -min [expr {-$hold_margin}] $outputs
  }
}

# Give an SRAM that has only a typical view 10% of derate each way
proc sram_derate {name} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$name]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$name]
}
