# SRAM clocks, clock fanout, port buffers and repair after the clock tree

source $::env(DTL_ROOT)/flow/scripts/clock_figures.tcl

set block [ord::get_db_block]

# Net on a cell's first input pin
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Whether a net is reached from the clock port through buffers alone
proc ungated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [input_net $inst]
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Centre of a placed instance or pin box
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Add a buffer from one net to another, centred on a point. Detailed
# placement legalizes it with the repair below.
proc add_buffer {master name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Find the buffers that drive register clock pins outside the clock gates,
# the leaves of the free tree
set leaves {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [$driver getInst] 1
  }
}
set leaves [lmap leaf [dict keys $leaves] {
  if {![ungated [input_net $leaf]]} continue
  set leaf
}]
puts "Found [llength $leaves] leaf buffers outside the clock gates"

# Hang each SRAM on the register tree DTL_SRAM_CLOCK_LEVEL levels above the
# nearest leaf of the free tree, so that the SRAM clock arrives earlier than
# the registers' by the levels skipped, which covers most of the 50 ps hold at
# the SRAM inputs. Setup into the SRAMs has well over 100 ps to spare. Each
# SRAM gets a buffer of the tree's type on that net. Where its clock pins are
# behind clock gates of their own (cts_pre.tcl), the buffer drives the gates'
# clock pins and stands beside the net's driver, so that the net keeps its
# load and the buffer drives the wire to the gates. Otherwise it drives the
# SRAM's pins and stands beside them.
set sram_clocks [dict create]
foreach iterm $::sram_clock_pins {
  dict lappend sram_clocks [dict get $::sram_clock_owner $iterm] $iterm
}
set offset [ord::microns_to_dbu 3.0]
set index 0
dict for {sram pins} $sram_clocks {
  # Centre of the pins to be clocked
  set xs {}
  set ys {}
  set gated 0
  foreach iterm $pins {
    if {[$iterm getInst] ne $sram} {
      set gated 1
    }
    lassign [box_centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # Nearest leaf buffer
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [box_centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # Walk up the tree to the tap net
  set tap [input_net $nearest]
  for {set level 1} {$level < $::env(DTL_SRAM_CLOCK_LEVEL)} {incr level} {
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] ne [$nearest getMaster]} {
      break
    }
    set tap [input_net [$driver getInst]]
  }

  # Place the buffer beside the tap's driver, or past the 2 um row halo on the
  # SRAM's pin side
  if {$gated} {
    lassign [box_centre [[[$tap getFirstOutput] getInst] getBBox]] x pin_y
  } else {
    set sram_box [$sram getBBox]
    if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
      set x [expr {[$sram_box xMin] - $offset}]
    } else {
      set x [expr {[$sram_box xMax] + $offset}]
    }
  }
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  set buffer [add_buffer [$nearest getMaster] "sram_clock_buffer_$index" $tap $net $x $pin_y]
  foreach iterm $pins {
    $iterm connect $net
    if {$gated} {
      [[[$iterm getInst] findITerm GCLK] getNet] setSigType CLOCK
    }
  }
  puts "Hung [$sram getName] on [$tap getName] through [$buffer getName],\
    [llength $pins] [expr {$gated ? {gate} : {SRAM}}] clock pins"
  incr index
}

# Split each clock net over the constraints' fanout limit between its buffer
# and copies of it. The tree builder only limits the clusters of its leaves,
# and some leaves drove up to 28 registers. A copy has the same input net, so
# the split adds no level to the tree.
utl::redirectStringBegin
report_check_types -max_fanout -violators
set fanout_report [utl::redirectStringEnd]
set limit ""
regexp -line {^\s*\S+\s+(\d+)\s+\d+\s.*\(VIOLATED\)} $fanout_report -> limit
set index 0
foreach net [expr {$limit eq "" ? {} : [$block getNets]}] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set driver [$driver getInst]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    list [lindex [box_centre [[$iterm getInst] getBBox]] 0] $iterm
  }]
  if {[llength $loads] <= $limit || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }

  # Order the loads from west to east and give each copy one share
  set loads [lmap entry [lsort -integer -index 0 $loads] {lindex $entry 1}]
  set parts [expr {([llength $loads] + $limit - 1) / $limit}]
  set share [expr {([llength $loads] + $parts - 1) / $parts}]
  for {set part 1} {$part < $parts} {incr part} {
    set copy_net [odb::dbNet_create $block "clock_split_$index"]
    $copy_net setSigType CLOCK
    set xs {}
    set ys {}
    foreach iterm [lrange $loads [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $copy_net
    }
    add_buffer [$driver getMaster] "clock_split_buffer_$index" [input_net $driver] $copy_net \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr index
  }
  puts "Split [$net getName], [llength $loads] loads over a limit of $limit, into $parts nets"
}

# Buffer each output port that a logic cell drives straight, with the cell of
# the flow's own input buffers. Scan stitching after placement joins a chain's
# last flop to its scan_out port, where the flop's output net may also feed
# logic. The port keeps its net, whose name is the port's in the netlist, and
# the driver and the other loads move to a new net. Nets held dont_touch are
# left alone.
set port_buffer ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 1} {
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set port_buffer $master
      break
    }
  }
}
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isDoNotTouch]
      || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $driver_master]
      || ([string match BUF* $driver_master] && [llength [$net getITerms]] == 1)} {
    continue
  }
  set driver_net [odb::dbNet_create $block "output_driver_$index"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $driver_net
  }
  lassign [box_centre [$bterm getBBox]] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  add_buffer $port_buffer "output_buffer_$index" $driver_net $net $x $y
  puts "Buffered output [$bterm getName]"
  incr index
}

# Time with the tree from here on, and read the constraints again so that
# the port budgets count from the registers' mean arrival. ORFS sources this
# hook inside a procedure, and the constraints need the global scope.
set ::clock_tree_built 1
uplevel #0 [list source $::env(DTL_CONSTRAINTS)/$::env(DESIGN_NAME).func.sdc]
estimate_parasitics -placement

# Report the tree against the insertion window at the slow corner
lassign $::env(DTL_CLOCK_INSERTION) floor ceiling
foreach corner {slow fast} {
  set figures [arrival_summary [register_arrivals $corner]]
  puts [format "Clock tree at the %s corner: %d registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
    $corner [dict get $figures count] [dict get $figures mean] [dict get $figures min] \
    [dict get $figures max] [dict get $figures skew]]
  if {$corner eq "slow" && ([dict get $figures mean] < $floor || [dict get $figures mean] > $ceiling)} {
    utl::warn FLW 901 [format "Insertion delay %.1f ps lies outside %s to %s ps" \
      [dict get $figures mean] $floor $ceiling]
  }
}

# Repair setup, then hold, with the tree in. With both corners loaded, a
# divided clock gets the slow corner's latency up to its divider at the fast
# corner too, so the hold of paths to and from the registers of the clock
# named in DTL_HOLD_APART is left to a session with the fast corner alone
# (top_hold.tcl). The exceptions below serve only this repair.
if {[info exists ::env(DTL_HOLD_APART)]} {
  set apart [all_registers -clock $::env(DTL_HOLD_APART)]
  repair_timing_helper -setup
  set_false_path -hold -to $apart
  set_false_path -hold -from $apart
  repair_timing_helper -hold
  unset_path_exceptions -hold -to $apart
  unset_path_exceptions -hold -from $apart
} else {
  # The decode partition's hold repair needs more buffers than the resizer's
  # default cap (RSZ-0060 at 2,834 with the pin margin)
  set buffer_cap {}
  if {[info exists ::env(DTL_HOLD_BUFFER_PERCENT)]} {
    set buffer_cap [list -max_buffer_percent $::env(DTL_HOLD_BUFFER_PERCENT)]
  }
  repair_timing_helper {*}$buffer_cap
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "After repair: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
