# Setup repair on global routing

# The flow's own repair at this stage also repairs hold with both corners
# loaded, where cfg_clk's latency is wrong at the fast corner, so the top
# skips it (SKIP_INCREMENTAL_REPAIR) and repairs slew and setup here.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts [format "After repair on global routing: setup WNS %.1f ps (slow)" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]

# The flow wrote the guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide
