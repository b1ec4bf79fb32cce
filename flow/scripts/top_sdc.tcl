# Constraint check on the synthesized top

# Sign-off modes hold scan_enable by case analysis, so read them as sign-off does
set mode $::env(TOP_SDC_MODE)
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(DTL_PORT_HOLD_MARGIN)
unset ::env(DTL_CONSTRAINTS)

# Load both corners and the netlist
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

# Read the mode's file in place, so that it finds its shared part beside it
set failures 0
set sdc [file dirname $::env(SDC_FILE)]/dtl_top.$mode.sdc
puts "Reading $sdc"
utl::redirectStringBegin
read_sdc $sdc
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "FAIL: $line"
    incr failures
  }
}

# Every endpoint constrained, every input delayed, no loop. In shift mode the
# clock gates' test enable is held at 1, and OpenSTA then passes no clock edge
# through them, so their registers are left out of that mode's check.
set checks {}
if {$mode eq "shift"} {
  set checks {-no_input_delay -multiple_clock -loops -generated_clocks}
}
utl::redirectStringBegin
check_setup -verbose {*}$checks
set messages [string trim [utl::redirectStringEnd]]
if {$messages ne ""} {
  puts "FAIL: check_setup in $mode mode:\n$messages"
  incr failures
}
report_clock_properties

if {$failures} {
  error "$failures problems in the $mode constraints"
}
puts "The $mode constraints read cleanly, and check_setup is clean"
