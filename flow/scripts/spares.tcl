# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Share with the procs below, since the flow sources hooks inside a proc
set ::block $block
set ::dbu $dbu
set core [$block getCoreArea]

# Cluster contents
source $::env(DTL_ROOT)/flow/scripts/spare_kinds.tcl
set spare_kinds $::spare_kinds
set tie_master [$db findMaster $::spare_tie_master]
set tie_loads $::spare_tie_loads

lassign $::env(DTL_SPARE_GRID) columns rows
set edge [expr {round($::env(DTL_SPARE_EDGE) * $dbu)}]
set step [expr {$dbu}]

# Keep clusters where the level's own logic stands, when a radius is given
set ::logic_radius 0
if {[info exists ::env(DTL_SPARE_LOGIC_RADIUS)]} {
  set ::logic_radius [expr {round($::env(DTL_SPARE_LOGIC_RADIUS) * $dbu)}]
}

# Find the keep-outs: every macro with its halo
set ::keepouts {}
set halo_x [expr {round($::env(DTL_SPARE_HALO) * $dbu)}]
set halo_y $halo_x
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

# Count the placed standard cells in buckets of the logic radius, so that a
# point can be tested for logic nearby
set ::cell_buckets [dict create]
if {$::logic_radius > 0} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict incr ::cell_buckets "[expr {$x / $::logic_radius}],[expr {$y / $::logic_radius}]"
  }
}

proc logic_near {x y} {
  if {$::logic_radius <= 0} {
    return 1
  }
  set count 0
  set bx [expr {$x / $::logic_radius}]
  set by [expr {$y / $::logic_radius}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {[dict exists $::cell_buckets $key]} {
        incr count [dict get $::cell_buckets $key]
      }
    }
  }
  return [expr {$count >= 20}]
}

proc point_free {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return [logic_near $x $y]
}

# List the free points on a one-micron grid
set free_points {}
for {set x [expr {[$core xMin] + $edge}]} {$x <= [$core xMax] - $edge} {incr x $step} {
  for {set y [expr {[$core yMin] + $edge}]} {$y <= [$core yMax] - $edge} {incr y $step} {
    if {[point_free $x $y]} {
      lappend free_points [list $x $y]
    }
  }
}
if {[llength $free_points] == 0} {
  error "Spares: no free point in the core"
}

proc nearest_point {points x y} {
  set best {}
  set best_distance -1
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Take one cluster centre in each cell of the grid, at the free point nearest
# to the cell's middle. A centre that lands within half a pitch of one taken
# already is dropped.
set pitch_x [expr {([$core dx] - 2 * $edge) / double($columns)}]
set pitch_y [expr {([$core dy] - 2 * $edge) / double($rows)}]
set min_spacing [expr {0.5 * min($pitch_x, $pitch_y)}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + $edge + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + $edge + ($row + 0.5) * $pitch_y)}]
    lassign [nearest_point $free_points $x $y] point
    lassign [nearest_point $centres {*}$point] -> distance
    if {$distance < 0 || $distance >= $min_spacing} {
      lappend centres $point
    }
  }
}

# Row of a point, for the placement of a cluster's cells
set ::rows_by_y {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend ::rows_by_y [list $row_y $row]
}
set ::rows_by_y [lsort -integer -index 0 $::rows_by_y]

proc row_at {y} {
  set found [lindex $::rows_by_y 0 1]
  foreach entry $::rows_by_y {
    if {[lindex $entry 0] <= $y} {
      set found [lindex $entry 1]
    }
  }
  return $found
}

# Place one cluster's cells in rows of about six microns, centred on the point.
# Detailed placement then legalizes them among the placed logic.
proc place_cluster {insts x y} {
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set width_limit [expr {6 * $::dbu}]
  set row [row_at [expr {$y - 2 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]]
  set row_height [[$row getSite] getHeight]
  lassign [$row getOrigin] row_x row_y
  set left [expr {$row_x + (($x - $width_limit / 2 - $row_x) / $site_width) * $site_width}]
  set cursor $left
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width - $left > $width_limit} {
      set row [row_at [expr {$row_y + $row_height}]]
      lassign [$row getOrigin] -> row_y
      set cursor $left
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor $width
  }
}

# Nets that the spare flops join
set scan_enable [[$block findBTerm scan_enable] getNet]
set clock_net [[$block findBTerm $::env(DTL_SPARE_CLOCK)] getNet]
if {$clock_net eq "NULL"} {
  error "Spares: port $::env(DTL_SPARE_CLOCK) has no net"
}

# Create each cluster. Gate inputs and flop D pins go to tie-low cells of at
# most twelve loads, outputs stay open, and gates, ties and tie nets are
# dont_touch. The flops stay free, since a dont_touch flop stops the clock
# tree builder. They sit on the register clock net and on the scan enable,
# and the stitching puts them on a chain.
set cluster 0
set created [dict create]
set protected {}
foreach centre $centres {
  set insts {}
  set tied_pins {}
  foreach {master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "Spares: no master $master_name"
    }
    regexp {^([A-Z0-9]+?)(x[0-9]+)_} $master_name -> kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${cluster}_[string tolower $kind]_$index"]
      lappend insts $inst
      dict incr created $master_name
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          switch [[$iterm getMTerm] getName] {
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $scan_enable }
            SI {}
            default { lappend tied_pins $iterm }
          }
        }
      }
    }
  }

  # Tie the inputs in groups. A tie net must not take its cell's name, since
  # a SPEF reader then reads the net's nodes as pins of the cell.
  set tie_index 0
  for {set first 0} {$first < [llength $tied_pins]} {incr first $tie_loads} {
    set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie_$tie_index"]
    set net [odb::dbNet_create $block "spare_${cluster}_tie_${tie_index}_low"]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $tied_pins $first [expr {$first + $tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend insts $tie
    dict incr created [$tie_master getName]
    $net setDoNotTouch 1
    incr tie_index
  }

  place_cluster $insts {*}$centre
  lappend protected {*}[lmap inst $insts {
    if {[string match SDF* [[$inst getMaster] getName]]} continue
    set inst
  }]
  incr cluster
}

# Join the spares to the supplies, then protect the gates and ties. The
# supply connection skips a dont_touch cell.
global_connect
foreach inst $protected {
  $inst setDoNotTouch 1
}

# Distance from the farthest free point to its nearest cluster
set worst 0
foreach point $free_points {
  lassign [nearest_point $centres {*}$point] -> distance
  set worst [expr {max($worst, $distance)}]
}

# Report the spares by kind with their area and share of the level's cells
set all_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr all_cells
  }
}
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
set spare_total 0
set spare_area 0.0
puts $report [format "%-24s %6s %10s" master count "area um2"]
foreach master_name [lsort [dict keys $created]] {
  set count [dict get $created $master_name]
  set master [$db findMaster $master_name]
  set area [expr {$count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts $report [format "%-24s %6d %10.3f" $master_name $count $area]
  incr spare_total $count
  set spare_area [expr {$spare_area + $area}]
}
puts $report [format "%-24s %6d %10.3f" total $spare_total $spare_area]
puts $report "clusters [llength $centres] on a $columns x $rows grid"
puts $report [format "cells with spares %d, without %d, spare share %.2f%%" $all_cells \
  [expr {$all_cells - $spare_total}] [expr {100.0 * $spare_total / $all_cells}]]
puts $report [format "farthest free point from a cluster %.1f um" [expr {$worst / double($dbu)}]]
close $report
puts "Spares: [llength $centres] clusters, $spare_total cells, [format %.1f $spare_area] um2,\
  farthest free point [format %.1f [expr {$worst / double($dbu)}]] um from a cluster"
