# Repair on global routing

# The flow's own repair at this stage repairs hold on every path with both
# corners loaded, where cfg_clk's latency is wrong at the fast corner, so the
# top skips it (SKIP_INCREMENTAL_REPAIR) and repairs here, with the hold of the
# cfg_clk paths left out as after the tree.
estimate_parasitics -global_routing

# Repeat every net longer than DTL_MAX_WIRE_LENGTH as well. The router can take
# a long channel net on M2, where the slew limit is reached at about that length
# from a small driver, and global routing does not see it.
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -max_wire_length $::env(DTL_MAX_WIRE_LENGTH)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup
set apart [all_registers -clock $::env(DTL_HOLD_APART)]
set_false_path -hold -to $apart
set_false_path -hold -from $apart
repair_timing_helper -hold
set hold_slack [sta::worst_slack_scene [sta::find_scene fast] min]
unset_path_exceptions -hold -to $apart
unset_path_exceptions -hold -from $apart
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts [format "After repair on global routing: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast, cfg_clk paths left out)" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] [sta::time_sta_ui $hold_slack]]

# The flow wrote the guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide
