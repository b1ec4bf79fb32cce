# Final report, one corner and mode

set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DTL_ROOT)/flow/scripts/clock_figures.tcl

# Load the routed level with the libraries of one corner and its extracted wires
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typ [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
define_corners $corner
foreach library [dict get $libraries $corner] {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the mode's sign-off constraints, with the scan enable held, after the tree
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(DTL_PORT_HOLD_MARGIN) ::env(DTL_GATE_ENABLE_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(DTL_CONSTRAINTS)/$::env(DESIGN_NAME).$mode.sdc

set summary [open $::env(REPORTS_DIR)/6_final_summary.rpt a]
set misses 0
proc report_line {text} {
  puts $text
  puts $::summary $text
}

# Print a figure against an upper or lower bound
proc report_figure {name value unit bound {side max}} {
  set met [expr {$side eq "max" ? $value <= $bound : $value >= $bound}]
  set relation [expr {$side eq "max" ? "at most" : "at least"}]
  if {!$met} {
    incr ::misses
  }
  report_line [format "  %-36s %9.1f %-3s (%s %s)%s" $name $value $unit $relation $bound \
    [expr {$met ? "" : "  MISS"}]]
}

report_line "$::env(DESIGN_NAME), $corner corner, $mode mode"

# Slack, setup where the corner is slow and hold where it is fast
set scene [sta::find_scene $corner]
if {$corner eq "slow"} {
  report_figure "setup WNS" [sta::time_sta_ui [sta::worst_slack_scene $scene max]] ps 0 min
  report_line [format "  %-36s %9.1f ps" "setup TNS" \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout}
}
if {$corner eq "fast"} {
  report_figure "hold WNS" [sta::time_sta_ui [sta::worst_slack_scene $scene min]] ps 0 min
  report_line [format "  %-36s %9.1f ps" "hold TNS" \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout}
}

# Clock tree: insertion at the slow corner, skew and the spread of the port
# registers about the mean at every corner, clock pin slew at the typical one
if {$mode eq "func"} {
  set arrivals [register_arrivals $corner]
  set figures [arrival_summary $arrivals]
  set mean [dict get $figures mean]
  report_line [format "  %-36s %9.1f ps (%d registers, %.1f to %.1f ps)" "clock insertion, mean" \
    $mean [dict get $figures count] [dict get $figures min] [dict get $figures max]]
  if {$corner eq "slow"} {
    # The driver that the constraints put on the clock pin takes a share,
    # which the top's own tree replaces
    set root [lindex [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] 0]
    set root_pin [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]]
    set at_root [sta::time_sta_ui [dict get \
      [::clock_arrival::at_vertex [lindex [$root_pin vertices] 0] rise] core_clk $corner]]
    report_line [format "  %-36s %9.1f ps, then %.1f ps to the registers" "clock at the root buffer" \
      $at_root [expr {$mean - $at_root}]]
    lassign $::env(DTL_CLOCK_INSERTION) floor ceiling
    report_figure "clock insertion, floor" $mean ps $floor min
    report_figure "clock insertion, ceiling" $mean ps $ceiling max
  }
  report_figure "clock skew" [dict get $figures skew] ps 80

  # SRAM clocks against the registers' mean
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [sta::time_sta_ui [dict get \
        [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]]
      set slew [sta::time_sta_ui [[lindex [$pin vertices] 0] slew rise max]]
      report_line [format "    %s at %.1f ps, %.1f ps from the mean, slew %.1f ps" [get_full_name $pin] \
        $arrival [expr {$arrival - $mean}] $slew]
    }
  }

  # Port registers, the capture registers of the inputs and the launch
  # registers of the outputs
  set inputs [lmap port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set port
  }]
  set port_pins {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    dict set port_pins [get_full_name $pin] 1
  }
  set spread 0
  set farthest ""
  set count 0
  dict for {pin arrival} $arrivals {
    if {[dict exists $port_pins $pin]} {
      incr count
      if {abs($arrival - $mean) > $spread} {
        set spread [expr {abs($arrival - $mean)}]
        set farthest $pin
      }
    }
  }
  report_figure "port registers from the mean" $spread ps 30
  report_line "    ($count port registers, farthest $farthest)"

  if {$corner eq "typ"} {
    set slew 0
    foreach pin [all_registers -clock_pins] {
      if {[[sta::sta_to_db_pin $pin] getInst] ne "NULL"
          && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $edge max]])}]
      }
    }
    report_figure "clock pin slew" $slew ps 60
  }
}

# Cells, Vt, area and drop once, with the slow corner
if {$corner eq "slow" && $mode eq "func"} {
  set block [ord::get_db_block]
  set counts [dict create logic 0 scan 0 buffer 0 clock 0 tap 0 fill 0 macro 0]
  set vt_counts [dict create L 0 R 0 SL 0]
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      dict incr counts macro
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      dict incr counts tap
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      dict incr counts clock
    } elseif {[string match SDFH* $name]} {
      dict incr counts scan
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffer
    } else {
      dict incr counts logic
    }
    regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt
    dict incr vt_counts $vt
  }
  set cells [tcl::mathop::+ {*}[lmap kind {logic scan buffer clock} {dict get $counts $kind}]]
  set dbu [$block getDbUnitsPerMicron]
  set um2 [expr {double($dbu) * $dbu}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set target $::env(DTL_UTILIZATION_TARGET)

  report_line [format "  %-36s %9d (%d scan flops, %d buffers, %d clock cells)" "cells, taps and fill aside" \
    $cells [dict get $counts scan] [dict get $counts buffer] [dict get $counts clock]]
  report_line [format "  %-36s %9d taps, %d fill and decap cells, %d SRAMs" "" \
    [dict get $counts tap] [dict get $counts fill] [dict get $counts macro]]
  report_line [format "  %-36s %9.1f %%, %.1f %%, %.1f %%" "LVT, RVT, SLVT share" \
    {*}[lmap vt {L R SL} {expr {100.0 * [dict get $vt_counts $vt] / $cells}}]]
  report_line [format "  %-36s %9.0f um2 (SRAMs %.0f um2, core %.0f um2)" "standard cell area with taps" \
    [expr {$cell_area / $um2}] [expr {$macro_area / $um2}] [expr {$core_area / $um2}]]
  report_line [format "  %-36s %9.1f %%  (target %s %%, met by a core of %.0f um2)" "utilization" \
    $utilization $target [expr {($cell_area + $macro_area) / $um2 / ($target / 100.0)}]]

  # Router markers left by the last detailed routing pass
  set markers 0
  set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
  report_figure "detailed router violations" $markers "" 0

  # Static drop, vectorless at the slow corner with the SRAM power of the limits
  set limits [read [open $::env(DTL_ROOT)/signoff/$::env(DESIGN_NAME).limits.toml]]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] && [regexp "macro_mw\\.$master\\s*=\\s*(\\S+)" $limits -> milliwatts]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
    }
  }
  set supply $::env(WC_VOLTAGE)
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner $corner \
      -voltage_file $::env(REPORTS_DIR)/6_final_drop_$net.csv
    set worst 0
    set file [open $::env(REPORTS_DIR)/6_final_drop_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
      set voltage [lindex [split $line ,] end]
      set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      set worst [expr {max($worst, $drop)}]
    }
    close $file
    report_figure "static drop, $net" [expr {100.0 * $worst / $supply}] % 1.0
  }
}

close $summary
if {$misses} {
  puts "report_final: $misses figures miss their bounds"
}
