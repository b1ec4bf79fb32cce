# Repair on the routed top
#
# The stage runs four times. The first session loads both corners, reads the
# filled database and repairs electrical limits, setup and hold but on the
# cfg_clk paths. Three more sessions then load one corner each, typical, slow
# and fast, read the previous database and repair hold on every path, the
# cfg_clk paths among them, which only a session with one corner times right.
# Before the tree, the cfg_clk hold sessions time those paths on placement
# estimates, which put one of them 39 ps above sign-off's figure at SS (run
# top-route-9: +37.4 ps there, -1.4 ps at sign-off). The typical session was
# added when a scan path that both others passed missed by 0.6 ps at TT (run
# make-signoff-4). Each session copies its input when nothing misses.

source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(DTL_REPAIR_INPUT)
set spef_before $::env(RESULTS_DIR)/5_4_route_[join $::env(CORNERS) _]_before.spef

# Every session reads the committed constraints as sign-off reads them, after
# the extracted wires, so that each port budget counts from the register
# nearest each corner's mean arrival on those wires. Read before the wires,
# the budgets took their reference register from clock arrivals without wire
# delay: at FF it arrived 17.7 ps after sign-off's reference register, and a
# session of one corner read the axi inputs' hold 17.7 ps above sign-off's
# (run top-route-17). The session with both corners read the routing step's
# constraints, with that step's reference pins, until release 2.0.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$input.odb
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_before
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef_before
}
set ::clock_tree_built 1
source $::env(DTL_CONSTRAINTS)/$::env(DESIGN_NAME).func.sdc

# Repair with the flow's cells only. Without this the sessions took the
# kit's delay cells, which the flow leaves out, and one HB4xp67 on an axi
# input cost 107 ps at SS.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set scenes [sta::scenes]
set one_corner [expr {[llength $scenes] == 1}]
set setup_scene [expr {$one_corner ? [lindex $scenes 0] : "slow"}]
set hold_scene [expr {$one_corner ? [lindex $scenes 0] : "fast"}]
set apart [expr {$one_corner ? {} : [all_registers -clock $::env(DTL_HOLD_APART)]}]

# Extract the routed wires as sign-off does (OpenRCX, the platform's rules),
# one SPEF for both corners. Extraction rewrites the wires of the session's
# database as trees from a pin, and such a database written back failed
# sign-off's routing check with 7,949 markers (run top-route-8), so the stage
# writes a database only after routing again, or copies its input.
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::scenes {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Leave the paths to and from cfg_clk's registers out of what follows. With
# both corners loaded, cfg_clk takes the slow latency up to its gate at FF and
# the fast one at SS, so those paths are judged by sign-off, one corner a session.
proc leave_out_apart {apart} {
  if {[llength $apart]} {
    set_false_path -to $apart
    set_false_path -from $apart
  }
}

proc take_in_apart {apart} {
  if {[llength $apart]} {
    unset_path_exceptions -to $apart
    unset_path_exceptions -from $apart
  }
}

# Report the figures that the repair works on. Fanout is left to sign-off,
# since OpenSTA's fanout count crashes on this database.
proc repair_figures {stage apart} {
  leave_out_apart $apart
  set figures [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::setup_scene] max]] \
    hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::hold_scene] min]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  take_in_apart $apart
  puts [format "Routed top %s repair: setup WNS %.1f ps (%s), hold WNS %.1f ps (%s%s), %d slew and %d capacitance violations" \
    $stage [dict get $figures setup] $::setup_scene [dict get $figures hold] $::hold_scene \
    [expr {[llength $apart] ? ", cfg_clk paths left out" : ""}] [dict get $figures slew] \
    [dict get $figures capacitance]]
  return $figures
}

set stem [expr {$one_corner ? "5_4_route_$hold_scene" : "5_4_route"}]
set before [repair_figures before $apart]

# Keep the routed database as it is when nothing misses. Setup is repaired to
# sign-off's limit only. Held to the flow's 40 ps margin, the repair stopped on
# a net that its global route did not join (RSZ-0074, run top-route-10).
# The sessions of one corner repair hold to DTL_ROUTED_HOLD_MARGIN ps, which
# covers the change in the wires that such a repair routes again.
set setup_margin 0
set hold_margin [expr {$one_corner ? $::env(DTL_ROUTED_HOLD_MARGIN) : 0}]
if {[dict get $before setup] >= $setup_margin && [dict get $before hold] >= $hold_margin
    && [dict get $before slew] + [dict get $before capacitance] == 0} {
  puts "Routed top: nothing to repair"
  if {$input ne "5_route"} {
    file copy -force $results/$input.odb $results/5_route.odb
  }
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
if {$one_corner} {
  repair_timing -hold -hold_margin [expr {$hold_margin + 2}] -verbose
} else {
  repair_design -verbose -slew_margin 0 -cap_margin 0 -max_wire_length $::env(DTL_MAX_WIRE_LENGTH)
  leave_out_apart $apart
  # The resizer can stop on a net whose global route it cannot rebuild
  # (RSZ-0074, runs top-route-10 and grade-top-1). Its changes so far stay,
  # the hold repair follows, and sign-off judges what is left.
  if {[catch {repair_timing -setup -setup_margin $setup_margin -verbose} message]} {
    puts "Routed top: the setup repair stopped: $message"
  }
  repair_timing -hold -hold_margin 2 -verbose
  take_in_apart $apart
}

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
  if {$input ne "5_route"} {
    file copy -force $results/$input.odb $results/5_route.odb
  }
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
detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_repair_drc.rpt \
  -output_maze $results/${stem}_maze.log -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  error "The repaired top has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_repair_antennas.log

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $results/5_route.odb
extract_routed ${stem}_after
repair_figures after $apart
