# Partition views for the top level

# One session writes one corner's Liberty. With several corners loaded,
# write_timing_model gives the fast view the slow clock-to-output.
set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
puts "Writing the $corner views of $design from $::env(ABSTRACT_ODB)"

# Load the corner's libraries and the partition database
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# Read the partition's constraints without set_driving_cell, because
# write_timing_model would count the clock port's driver into every arc
set sdc_in [open $::env(ABSTRACT_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[string match set_driving_cell* [string trim $line]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set sdc_file $::env(OBJECTS_DIR)/${design}_${corner}_views.sdc
set sdc_out [open $sdc_file w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
puts "Dropped $dropped set_driving_cell commands"
read_sdc $sdc_file

# Wires from the routed database's parasitics, or estimated from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(ABSTRACT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The model holds no source latency, since the top's tree provides it. A
# database from the clock tree on is timed with its propagated clocks.
set stage [lindex [split [file tail $::env(ABSTRACT_ODB)] _] 0]
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
set lib_file $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# Before the clock tree the arcs are written with ideal clocks, but the model
# still gives the insertion delay of the unbuffered clock nets (up to 700 ps),
# which OpenSTA takes off every clock-to-output arc at a top with ideal clocks.
# Such a view carries no insertion delay, so those values are set to zero.
if {$stage < 4} {
  set lib_in [open $lib_file]
  set lib_text [read $lib_in]
  close $lib_in
  set zeroed [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} \
    $lib_text {\10.00000\20.00000\3} lib_text]
  set lib_out [open $lib_file w]
  puts -nonewline $lib_out $lib_text
  close $lib_out
  puts "Set $zeroed clock tree paths to zero in the ideal-clock view"
}

# Record the mean clock arrival of the partition's registers after its clock
# pin. The top's tree drives the pin so that this mean meets the common
# target, and the view's clock tree paths give only the earliest and the
# latest sink, SRAMs included.
source /opt/signoff/sdc.tcl
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict exists $latencies core_clk]} {
  set values [lmap {pin corners} [dict get $latencies core_clk] {lindex [dict values $corners] 0}]
  set insertion [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  set insertion_out [open $out_dir/${design}_$corner.insertion w]
  puts $insertion_out $insertion
  close $insertion_out
  puts [format "Clock arrival of %s at the %s corner: %.1f ps after the clock pin, mean of %d registers" \
    $design $corner $insertion [llength $values]]
}

# Record the partition's power at default activity, for the top's drop analysis
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
set power_out [open $out_dir/${design}_$corner.power w]
puts $power_out $power
close $power_out
puts [format "Power of %s at the %s corner: %.2f mW" $design $corner [expr {$power * 1e3}]]

# write_timing_model gives each clock-to-output arc the latest arrival at the
# output, and the top times hold with that one arc. Where an output's earliest
# path is shorter (the decode partition's fill_plane_valid: 156 ps from its
# own register, 225 ps from the reset register at the fast corner), hold at
# the top reads too well. The views that serve hold therefore carry each
# output's earliest arrival instead: the fast and the typical view. The slow
# view keeps the latest, since it decides setup. Each output's table is
# shifted by its earliest minus its latest arrival at the port, measured in
# this session with the same constraints; both paths end in the port's one
# driver, so the shift holds along the table's load axis. An output with a
# clocked arc and no measured pair stops the session.
if {$corner in {fast typ}} {
  # Measure without derates. write_timing_model writes nominal arcs, which the
  # top derates like its own cells, and a shift between the early and the late
  # derated arrival counted the derates twice, about 15 ps on a decode fill
  # output at FF (run make-signoff-8, flat timing against the top's view).
  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -late -cell_delay 1.0
  set_timing_derate -early -net_delay 1.0
  set_timing_derate -late -net_delay 1.0
  set shifts {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pair {}
    foreach rf {rise fall} {
      set arrivals {}
      foreach min_max {min max} {
        set path_end [find_timing_paths -path_delay $min_max -${rf}_to $port]
        if {[llength $path_end] == 1} {
          lappend arrivals [sta::time_sta_ui [$path_end data_arrival_time]]
        }
      }
      if {[llength $arrivals] == 2} {
        dict set pair $rf $arrivals
      }
    }
    if {[dict size $pair] == 2} {
      dict set shifts $name $pair
    }
  }

  set lib_in [open $lib_file]
  set lines [split [read $lib_in] "\n"]
  close $lib_in
  set pin ""
  set timing_type ""
  set table ""
  set shifted {}
  set missing {}
  set out_lines {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set timing_type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set timing_type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> timing_type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {$timing_type eq "rising_edge" && $table ne "" \
                && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      if {![dict exists $shifts $pin]} {
        lappend missing $pin
      } else {
        lassign [dict get $shifts $pin $table] early late
        set shift [expr {$early - $late}]
        set values [join [lmap value [split $values ,] {
          format %.5f [expr {[string trim $value] + $shift}]
        }] ,]
        set line "$head$values$tail"
        dict set shifted $pin $table $shift
      }
      set table ""
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    }
    lappend out_lines $line
  }
  set missing [lsort -unique $missing]
  if {[llength $missing] > 0} {
    puts "Error: no earliest and latest arrival measured at [llength $missing] outputs with a\
      clock-to-output arc: [lrange $missing 0 9]"
    exit 1
  }
  set lib_out [open $lib_file w]
  puts -nonewline $lib_out [join $out_lines "\n"]
  close $lib_out

  # Each output's shift, largest first, for the record
  set rows {}
  dict for {name tables} $shifted {
    lappend rows [list $name [dict get $tables rise] [dict get $tables fall]]
  }
  set rows [lsort -real -index 1 [lsort -real -index 2 $rows]]
  set shift_out [open $out_dir/${design}_$corner.early w]
  puts $shift_out "# output, rise shift (ps), fall shift (ps): earliest minus latest\
    clock-to-output at the $corner corner, written by top_abstract.tcl"
  foreach row $rows {
    puts $shift_out [format "%s %.1f %.1f" {*}$row]
  }
  close $shift_out
  set worst [lindex $rows 0]
  puts [format "Shifted %d outputs of %s to their earliest arrival at the %s corner;\
    the largest shift %.1f ps rise, %.1f ps fall on %s" \
    [llength $rows] $design $corner [lindex $worst 1] [lindex $worst 2] [lindex $worst 0]]
}

# The physical view does not depend on the corner
if {$::env(ABSTRACT_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
