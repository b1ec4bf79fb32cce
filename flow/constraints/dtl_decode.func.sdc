# Decode partition, functional mode

# Speed grade, 1,125 MHz unless DTL_GRADE names the 1,250 MHz one. The top
# keeps the same share of the period on each partition link in both grades.
set grade 1125
if {[info exists ::env(DTL_GRADE)]} {
  set grade $::env(DTL_GRADE)
}
set core_period [dict get {1125 889 1250 800} $grade]
set link_budget [dict get {1125 {450 600} 1250 {405 540}} $grade]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Sign-off holds the scan enable low in this mode, and the flow leaves it free so that it also repairs hold on the shift paths.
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
source $constraints/dtl_partition.sdc
sram_derate fakeram_256x128

# AXI4 read master, wired straight to the top's pins
port_budget {axi_*} 540 540

# Command, fill and plane links and reset, registered in the top
port_budget {cmd_* fill_* rst} {*}$link_budget

# Scan, wired straight to the top's pins
port_budget {scan_enable scan_in scan_out} 380 380
