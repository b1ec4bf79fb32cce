# Top-level outline and channel check

foreach name {CHECK_ODB OUTLINE_RATIO_BAND CHANNEL_LIMIT CENTRE_TOLERANCE PORT_STRIP} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(OUTLINE_RATIO_BAND) ratio_low ratio_high
set channel_limit $::env(CHANNEL_LIMIT)
set centre_tolerance $::env(CENTRE_TOLERANCE)
set strip [expr {round($::env(PORT_STRIP) * $dbu)}]
puts "Checking the outline of [$block getName] in $::env(CHECK_ODB)"
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Die aspect ratio
set ratio [expr {double([$die dx]) / [$die dy]}]
set figure [format "die %s x %s um, %.4f:1 (band %s to %s)" [um [$die dx]] [um [$die dy]] $ratio $ratio_low $ratio_high]
if {$ratio < $ratio_low || $ratio > $ratio_high} {
  fail $figure
} else {
  puts "ok: $figure"
}

# Find the partitions
set lanes [dict create]
set decode {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    dtl_lane {
      dict set lanes [$inst getName] $inst
    }
    dtl_decode {
      lappend decode $inst
    }
  }
}
set lanes [lmap name [lsort -dictionary [dict keys $lanes]] {dict get $lanes $name}]
if {[llength $lanes] != 4 || [llength $decode] != 1} {
  puts "FAIL: [llength $lanes] lanes and [llength $decode] decode partitions, not 4 and 1"
  exit 1
}
set decode [lindex $decode 0]

# Lanes in a row under the north port strip, lane 0 in the west
set failures_before $failures
set previous ""
set gaps {}
foreach lane $lanes {
  set box [$lane getBBox]
  puts "[$lane getName]: ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
  if {[$box yMax] != [$die yMax] - $strip} {
    fail "[$lane getName] ends at y = [um [$box yMax]] um, not under the north port strip at [um [expr {[$die yMax] - $strip}]] um"
  }
  if {$previous ne ""} {
    set before [$previous getBBox]
    if {[$box yMin] != [$before yMin]} {
      fail "[$lane getName] is not in a row with [$previous getName]"
    }
    set gap [expr {[$box xMin] - [$before xMax]}]
    lappend gaps [um $gap]
    if {$gap <= 0} {
      fail "[$lane getName] is not east of [$previous getName] ([um $gap] um apart)"
    } elseif {$gap > $channel_limit * $dbu} {
      fail "the channel between [$previous getName] and [$lane getName] is [um $gap] um, over $channel_limit um"
    }
  }
  set previous $lane
}
if {$failures == $failures_before} {
  puts "ok: lanes in a row under the north port strip, channels of [join $gaps {, }] um"
}

# Decode partition on the south port strip, centred under the lanes
set box [$decode getBBox]
set row_low [[[lindex $lanes 0] getBBox] xMin]
set row_high [[[lindex $lanes end] getBBox] xMax]
set lane_bottom [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
puts "[$decode getName]: ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
if {[$box yMin] != [$die yMin] + $strip} {
  fail "[$decode getName] starts at y = [um [$box yMin]] um, not on the south port strip at [um [expr {[$die yMin] + $strip}]] um"
}
set channel [expr {$lane_bottom - [$box yMax]}]
if {$channel < 0} {
  fail "[$decode getName] reaches [um [expr {-$channel}]] um into the lane row"
} elseif {$channel > $channel_limit * $dbu} {
  fail "the channel under the lanes is [um $channel] um, over $channel_limit um"
} else {
  puts "ok: channel of [um $channel] um between the lanes and [$decode getName]"
}
set offset [expr {(([$box xMin] + [$box xMax]) - ($row_low + $row_high)) / 2.0}]
if {abs($offset) > $centre_tolerance * $dbu} {
  set side [expr {$offset > 0 ? "east" : "west"}]
  fail "[$decode getName] is [um [expr {abs($offset)}]] um $side of the centre of the lane row, more than $centre_tolerance um"
} else {
  puts "ok: [$decode getName] centred under the lane row within [um [expr {abs($offset)}]] um"
}

if {$failures} {
  puts "FAIL: [$block getName] outline, channels or partition places"
  exit 1
}
puts "PASS: [$block getName] outline, channels and partition places"
