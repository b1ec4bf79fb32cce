# Decode partition, scan shift mode

create_clock -name core_clk -period 10000 [get_ports core_clk]

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_enable]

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
port_budget {cmd_* fill_* rst} 450 600

# Scan chains at the tester's 2 ns of the 10 ns shift cycle
port_budget {scan_in scan_out} 2000 2000
