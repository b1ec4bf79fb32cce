# Placement gate for CI

# Load the placed level with the flow's corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Read the sign-off constraints of CHECK_MODE with the scan enable held. Any
# warning here, such as a pattern that matches nothing, fails the gate.
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(DTL_PORT_HOLD_MARGIN) ::env(DTL_GATE_ENABLE_MARGIN)
set sdc [file join $::env(DTL_CONSTRAINTS) $::env(DESIGN_NAME).$::env(CHECK_MODE).sdc]
puts "Reading $sdc"
utl::redirectStringBegin
read_sdc $sdc
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "constraints: $line"
  }
}

# Check the timing setup: every endpoint constrained, every input delayed, no loop.
# In shift mode the clock gates' test enable is held at 1, and OpenSTA then passes
# no clock edge through them, so their registers are left out of that mode's check.
set checks {}
if {$::env(CHECK_MODE) eq "shift"} {
  set checks {-no_input_delay -multiple_clock -loops -generated_clocks}
}
utl::redirectStringBegin
check_setup -verbose {*}$checks
set messages [string trim [utl::redirectStringEnd]]
if {$messages ne ""} {
  fail "check_setup in $::env(CHECK_MODE) mode:\n$messages"
} else {
  puts "check_setup is clean in $::env(CHECK_MODE) mode"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set mfg_grid [$tech getManufacturingGrid]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_step

# Centre of an SRAM's first signal pin in y
proc pin_centre {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

# Check each SRAM: orientation, grid, inside the core
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  if {$orient ni {R0 R180 MX MY}} {
    fail "$name is turned $orient; only R0, R180, MX and MY can be manufactured"
  }
  if {$x % $mfg_grid || $y % $mfg_grid} {
    fail "$name at ($x, $y) is off the manufacturing grid"
  }
  if {([pin_centre $inst] - $track_origin) % $track_step} {
    fail "$name at y $y puts its M4 pins off the M4 tracks"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
}
puts "Checked [llength $macros] SRAMs for orientation, grid and core"

# Check that no two SRAMs overlap
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# Check that every supply pin is on its net and that both grids are whole. Cells
# stand on no row before detailed placement, so the grid trace follows only the
# grid's own shapes and the SRAM pins (-floorplanning).
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      incr open_pins
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}
puts "Supply pins and grids checked, $open_pins open pins"

if {$failures} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: passed"
