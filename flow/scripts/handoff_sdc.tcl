# Hand-off constraints of one mode

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set revision $::env(HANDOFF_REVISION)
if {$::env(HANDOFF_STEP) eq "write"} {
  puts "Writing the $mode constraints of $design ($revision revision) from $::env(HANDOFF_ODB)"
} else {
  puts "Reading back $::env(HANDOFF_SDC_IN) on $::env(HANDOFF_ODB)"
}

# Load all three corners, so that each budget's reference pin suits every one
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library $::env(HANDOFF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the source constraints as sign-off does, with the budgets measured on
# the built tree, or read written ones back as they are
if {$::env(HANDOFF_STEP) eq "write"} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC_IN)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(HANDOFF_SDC_IN)
}

# Write the constraints as OpenSTA holds them, each command once. The SRAM
# derates come once for each corner's copy of the same library, and a command
# spans continued lines.
set raw $::env(HANDOFF_RESOLVED).raw
write_sdc -no_timestamp $raw
set input [open $raw]
set lines [split [string trimright [read $input]] "\n"]
close $input
file delete $raw
set commands {}
set command {}
foreach line $lines {
  lappend command $line
  if {[string index $line end] ne "\\"} {
    lappend commands [join $command "\n"]
    set command {}
  }
}
set kept {}
set seen {}
set repeated 0
foreach command $commands {
  if {![string match #* $command]} {
    if {[dict exists $seen $command]} {
      incr repeated
      continue
    }
    dict set seen $command 1
  }
  lappend kept $command
}
set resolved [open $::env(HANDOFF_RESOLVED) w]
puts $resolved [join $kept "\n"]
close $resolved

# Record the timing that these constraints give
set timing $::env(HANDOFF_TIMING)
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
foreach corner {slow typ fast} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
check_setup -verbose >> $timing

# Add a header for the hand-off, and report the registers that the budgets
# count from
if {$::env(HANDOFF_STEP) eq "write"} {
  set time_unit [dict get {9 ns 12 ps} [expr {round(-log10([sta::unit_scale time]))}]]
  set load_unit [dict get {12 pF 15 fF} [expr {round(-log10([sta::unit_scale capacitance]))}]]
  set output [open $::env(HANDOFF_SDC_OUT) w]
  puts $output "# $design constraints, $mode mode, $revision revision"
  puts $output "# Written by make handoff from the routed database with its clocks propagated."
  puts $output "# Times in $time_unit, loads in $load_unit."
  puts $output [join $kept "\n"]
  close $output

  set text [join $kept "\n"]
  foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    dict set budgets $clock $pin 1
  }
  if {[info exists budgets]} {
    dict for {clock pins} $budgets {
      puts "Budgets of $clock count from [join [dict keys $pins] {, }]"
    }
  }
  puts "Wrote the $mode constraints of $design ([llength $kept] commands, $repeated repeated ones dropped)"
}
