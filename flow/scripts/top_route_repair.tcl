# Repair on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set apart [all_registers -clock $::env(DTL_HOLD_APART)]

# Extract the routed wires as sign-off does (OpenRCX, the platform's rules),
# one SPEF for both corners. Extraction rewrites the wires of the session's
# database as trees from a pin, and such a database written back failed
# sign-off's routing check with 7,949 markers (run top-route-8), so the stage
# writes a database only after routing again, or copies its input.
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Leave the paths to and from cfg_clk's registers out of what follows. With
# both corners loaded, cfg_clk takes the slow latency up to its gate at FF and
# the fast one at SS, so those paths are judged by sign-off, one corner a session.
proc leave_out_apart {apart} {
  set_false_path -to $apart
  set_false_path -from $apart
}

proc take_in_apart {apart} {
  unset_path_exceptions -to $apart
  unset_path_exceptions -from $apart
}

# Report the figures that the repair works on. Fanout is left to sign-off,
# since OpenSTA's fanout count crashes on this database.
proc repair_figures {stage apart} {
  leave_out_apart $apart
  set figures [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  take_in_apart $apart
  puts [format "Routed top %s repair: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %d slew and %d capacitance violations" \
    $stage [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] \
    [dict get $figures capacitance]]
  return $figures
}

define_process_corner -ext_model_index 0 X
extract_routed 5_4_route_before
set before [repair_figures before $apart]

# Keep the routed database as it is when nothing misses. Setup is repaired to
# sign-off's limit only. Held to the flow's 40 ps margin, the repair stopped on
# a net that its global route did not join (RSZ-0074, run top-route-10).
set setup_margin 0
if {[dict get $before setup] >= $setup_margin && [dict get $before hold] >= 0
    && [dict get $before slew] + [dict get $before capacitance] == 0} {
  puts "Routed top: nothing to repair"
  file copy -force $results/5_3_fillcell.odb $results/5_route.odb
  exit
}

# Note each cell's place, to find the nets that the repair touches
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Repair electrical limits, setup and hold at sign-off's own limits, on a
# global route made afresh in this session. Without an incremental global
# route the router's callback crashed on the first resized cell (run
# top-route-10).
remove_fillers
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -start_incremental
repair_design -verbose -slew_margin 0 -cap_margin 0 -max_wire_length $::env(DTL_MAX_WIRE_LENGTH)
leave_out_apart $apart
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin 2 -verbose
take_in_apart $apart

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets on a new or moved cell
set changed [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
global_route -end_incremental
puts "Repair on the routed top: $moved new or moved cells, [dict size $changed] nets changed"

# Keep the routed database when the repair changed nothing, for example on a
# clock net, which repair_design leaves alone
if {$moved == 0} {
  puts "Routed top: the repair changed nothing, the misses above remain"
  file copy -force $results/5_3_fillcell.odb $results/5_route.odb
  exit
}

# Route every signal net again from the new guides. The router re-routes
# every net that has a guide, and over the wires of a database loaded in a new
# session it broke 409 untouched nets (run top-route-6), so no old wire is
# kept.
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "Dropped the wires of $dropped nets"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt \
  -output_maze $results/5_4_maze.log -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  error "The repaired top has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_repair_antennas.log

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $results/5_route.odb
extract_routed 5_4_route_after
repair_figures after $apart
