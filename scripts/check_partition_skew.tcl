# Partition clock skew check

foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_CORNER CHECK_LIBERTY SKEW_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set corner $::env(CHECK_CORNER)
set limit $::env(SKEW_LIMIT)
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_LIBERTY)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
source [file join [file dirname [file normalize [info script]]] .. flow scripts clock_figures.tcl]

proc stop {text} {
  puts "FAIL: $::view: $text"
  exit 1
}

# Run a step and stop on its error
proc step {text command} {
  if {[catch {uplevel 1 $command} message]} {
    stop "$text: $message"
  }
}

# Load the libraries of one corner only. With both corners loaded, the fast
# arrivals differ from those of a fast session alone.
set view "$corner corner"
define_corners $corner
step "cannot read the libraries" {
  foreach library $::env(CHECK_LIBERTY) {
    read_liberty -corner $corner $library
  }
}
puts "Read [llength $::env(CHECK_LIBERTY)] Liberty files of the $corner corner"

# Load the routed level and its extracted wires
step "cannot read $::env(CHECK_ODB)" {
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set view "[$block getName] $corner corner"
puts "Checking the clock skew of [$block getName] in [file normalize $::env(CHECK_ODB)]"
step "cannot read $::env(CHECK_SPEF)" {
  read_spef $::env(CHECK_SPEF)
}

# Check that the wires cover every clock net with a load
sta::redirect_string_begin
set status [catch {report_parasitic_annotation -report_unannotated} message]
set text [sta::redirect_string_end]
if {$status} {
  stop "cannot report the annotation: $message"
}
set counts 0
set bare {}
foreach line [split [string trim $text] "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} {
    incr counts
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    continue
  }
  set net [expr {[$pin term] ne "NULL" ? [[$pin term] net] : [$pin net]}]
  if {$net ne "NULL" && [llength [sta::net_load_pins $net]]
      && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    lappend bare $name
  }
}
if {$counts != 2} {
  stop "cannot read the annotation report"
}
if {[llength $bare]} {
  stop "[llength $bare] clock nets have no wires, such as the nets of [lrange $bare 0 4]"
}
puts "Wires from [file normalize $::env(CHECK_SPEF)], on every clock net"

# Read the functional constraints after the tree, with the scan enable held as
# sign-off holds it
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(DTL_PORT_HOLD_MARGIN) ::env(DTL_GATE_ENABLE_MARGIN)
set ::clock_tree_built 1
step "cannot read $::env(CHECK_SDC)" {
  read_sdc $::env(CHECK_SDC)
}
set clock [sta::find_clock core_clk]
if {$clock eq "NULL"} {
  stop "the constraints create no core_clk"
}
set_propagated_clock [all_clocks]
puts [format "Constraints %s, core_clk period %.1f ps" [file normalize $::env(CHECK_SDC)] [sta::time_sta_ui [$clock period]]]

# Take the arrivals at the register clock pins
step "no core_clk arrivals" {
  set arrivals [register_arrivals $corner]
}
if {![dict size $arrivals]} {
  stop "core_clk reaches no register"
}

# Count the registers that the clock misses, with SRAMs and clock gates aside
set memories [::clock_arrival::macros]
set registers 0
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $memories
      || [::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
    continue
  }
  incr registers
  if {![dict exists $arrivals [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] of $registers registers see no core_clk, such as [lrange $unclocked 0 4]"
}

# Name the earliest and latest register
set figures [arrival_summary $arrivals]
set sorted [lsort -real -stride 2 -index 1 $arrivals]
set earliest [lindex $sorted 0]
set latest [lindex $sorted end-1]
puts [format "core_clk at %d registers, SRAMs left out: mean %.1f ps" [dict get $figures count] [dict get $figures mean]]
puts [format "Earliest %.1f ps at %s" [dict get $figures min] $earliest]
puts [format "Latest %.1f ps at %s" [dict get $figures max] $latest]

set skew [dict get $figures skew]
if {$skew > $limit} {
  puts [format "FAIL: %s: core_clk skew %.1f ps, above %s ps (%.1f to %.1f ps)" \
    $view $skew $limit [dict get $figures min] [dict get $figures max]]
  exit 1
}
puts [format "PASS: %s: core_clk skew %.1f ps, limit %s ps (%d registers, %.1f to %.1f ps)" \
  $view $skew $limit [dict get $figures count] [dict get $figures min] [dict get $figures max]]
