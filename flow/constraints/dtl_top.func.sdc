# Top level, functional mode

# Speed grade, 1,125 MHz unless DTL_GRADE names the 1,250 MHz one. Port
# budgets stay in picoseconds in both grades.
set grade 1125
if {[info exists ::env(DTL_GRADE)]} {
  set grade $::env(DTL_GRADE)
}
set core_period [dict get {1125 889 1250 800} $grade]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The divider's gate passes every second high phase of core_clk, and its output has arcs from CLK only, so the latency follows the core_clk tree.
set cfg_gate [get_cells u_clock_divider?u_cfg_clock_gate?u_icg]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins -of_objects $cfg_gate -filter "direction == output"]

# Sign-off holds the scan enable low in this mode; the flow leaves it free so that it also repairs hold on the shift paths.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_enable]
} else {
  # The enable switches only between shift cycles of 10 ns, so its own paths
  # are false at setup here, where the lane's setup repair spent over a
  # thousand moves on SE pins at 800 ps (run grade-route-2); flat timing's
  # shift mode times them at setup at 10 ns. Their hold stays timed, since
  # the enable changes at a clock edge in the shift mode.
  set_false_path -setup -from [get_ports scan_enable]
}

# ORFS reads a copy of this file from its results folder, so the flow names the folder of the shared part
set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(DTL_CONSTRAINTS)]} {
  set constraints $::env(DTL_CONSTRAINTS)
}
source $constraints/dtl_top.common.sdc

# Scan chains, wired straight to the partitions, at the depth/stencil share of the period
port_budget core_clk {scan_in scan_out} 320 320

# The scan enable crosses the die from the west edge to all five partitions,
# which expect it 380 ps after the clock edge at their pins; 100 ps of that
# are left outside the die
port_budget core_clk {scan_enable} 100 0
