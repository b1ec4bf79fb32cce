# Hold repair at one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
if {[llength [sta::scenes]] != 1} {
  error "Hold repair needs one corner alone, and [llength [sta::scenes]] are loaded"
}

# Time with the tree and the budgets at the registers' mean arrival, as after
# the tree
set_wire_rc -clock -layer $::env(DTL_CLOCK_WIRE_LAYER)
set ::clock_tree_built 1
source $::env(DTL_CONSTRAINTS)/$::env(DESIGN_NAME).func.sdc
estimate_parasitics -placement
puts [format "Before hold repair at the %s corner: hold WNS %.1f ps, %d endpoints below zero" \
  $::env(CORNERS) [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]

# Repair hold, then legalize the new buffers. Every other path was repaired
# with both corners loaded, so this finds the paths to and from the cfg_clk
# registers. Run at the slow corner first, where the repair also sees setup,
# and at the fast corner then, where it cannot, and where those paths have
# most of a cfg_clk period to spare.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -hold
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "After hold repair at the %s corner: hold WNS %.1f ps" $::env(CORNERS) \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
