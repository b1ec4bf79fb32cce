# Top floorplan

# Swap the top's own flops for scan flops, as in the partitions
source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Remove the row on the die's south edge. Its outer rail would stick out of
# the die, and pdngen drops the vias on it (PDN-0195).
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [$die yMin]} {
    odb::dbRow_destroy $row
  }
}

# Find the partitions by master, lanes in name order
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dtl_lane" *] {get_full_name $cell}]]
set decode [get_full_name [get_cells -filter "ref_name == dtl_decode" *]]
set lane_master [[ord::get_db] findMaster dtl_lane]
set decode_master [[ord::get_db] findMaster dtl_decode]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set decode_width [expr {[$decode_master getWidth] / double($dbu)}]
set decode_height [expr {[$decode_master getHeight] / double($dbu)}]
puts "Lane $lane_width x $lane_height um, decode $decode_width x $decode_height um"

# Stop if the partitions no longer fit the die with the planned channels
set row_width [expr {[llength $lanes] * $lane_width + ([llength $lanes] - 1) * $::env(DTL_LANE_CHANNEL)}]
set strip $::env(DTL_PORT_STRIP)
set decode_channel [expr {$die_height - $lane_height - $decode_height - 2 * $strip}]
if {$row_width > $die_width || abs($decode_channel - $::env(DTL_DECODE_CHANNEL)) > 0.01} {
  error "Partitions do not fit the planned die: lane row $row_width um wide, $decode_channel um between lanes and decode"
}

# Put the lanes in a row, centred, with their north edges on the port strip
# along the die's north edge
set x [expr {($die_width - $row_width) / 2}]
foreach lane $lanes {
  place_macro -macro_name $lane -location [list $x [expr {$die_height - $strip - $lane_height}]] -orientation R0
  set x [expr {$x + $lane_width + $::env(DTL_LANE_CHANNEL)}]
}

# Centre the decode partition under the lanes, on the port strip along the
# die's south edge
set decode_x [expr {($die_width - $decode_width) / 2}]
place_macro -macro_name $decode -location [list $decode_x $strip] -orientation R0

# Report where the snapping left them, and check the edges
foreach name [concat $lanes $decode] {
  set box [[$block findInst $name] getBBox]
  puts [format "Placed %s at (%.3f %.3f) to (%.3f %.3f)" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set strip_dbu [expr {round($strip * $dbu)}]
foreach lane $lanes {
  if {[[[$block findInst $lane] getBBox] yMax] != [$die yMax] - $strip_dbu} {
    error "$lane is not on the north port strip"
  }
}
if {[[[$block findInst $decode] getBBox] yMin] != [$die yMin] + $strip_dbu} {
  error "$decode is not on the south port strip"
}

# Keep rows only where the top's cells belong: the south-west corner by the
# ports for its own logic, the channel under the lanes for the link stages,
# and the port strips for the buffers of the ports on the north and south
# edges. Rows beside and between the lanes go, and the rows beside the decode
# partition are cut at its east edge. Blockages would leave taps where the
# detailed placer then finds no row (DPL-0004).
set lane_top [expr {[$die yMax] - $strip_dbu}]
set lane_bottom [expr {$lane_top - [$lane_master getHeight]}]
set decode_box [[$block findInst $decode] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $lane_bottom && [$box yMax] <= $lane_top} {
    odb::dbRow_destroy $row
  } elseif {[$box yMin] >= [$decode_box yMin] && [$box yMax] <= [$decode_box yMax]} {
    set site [$row getSite]
    set sites [expr {([$decode_box xMax] - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_create $block [$row getName] $site [$box xMin] [$box yMin] [$row getOrient] \
      HORIZONTAL $sites [$site getWidth]
    odb::dbRow_destroy $row
  }
}

# Ports that lead to a partition pin sit over it on the nearer die edge, on M7
# above the partitions' own layers, so that the port buffer and any hold
# buffers sit in the port strip between them. So do the scan ports that lead
# straight to one partition's pin: from the west edge, the scan input of lane
# 3 crossed the die and missed flat setup by 9 ps (run top-route-11).
set pin_length 0.2
set pin_layer [$tech findLayer M7]
set pin_width [expr {[$pin_layer getWidth] / double($dbu)}]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set aligned 0
set beside {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set scan [regexp {^scan_(in|out)} $name]
  if {![string match ds_* $name] && ![string match axi_* $name] && !$scan} {
    continue
  }
  set partition_pin ""
  set others 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition_pin $iterm
    } else {
      incr others
    }
  }
  if {$scan && ($partition_pin eq "" || $others > 0 || [llength [[$bterm getNet] getITerms]] != 1)} {
    continue
  }
  if {$partition_pin eq ""} {
    error "Port $name reaches no partition pin"
  }
  set box [$partition_pin getBBox]
  set track [expr {round((([$box xMin] + [$box xMax]) / 2.0 - $track_origin) / $track_step)}]
  set x [expr {($track_origin + $track * $track_step) / double($dbu)}]
  set y [expr {[$box yMin] + [$box yMax] > [$die yMax] ? $die_height - $pin_length / 2 : $pin_length / 2}]
  place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
  lappend beside $name
  incr aligned
}
puts "Placed $aligned ports beside their partition pins"

# The other ports go on M4 along the west edge of the south-west corner, which
# holds the top's own logic, grouped by interface from south to north
set groups {
  {cfg_aw* cfg_w* cfg_b*}
  {cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp*}
  {ts_*}
  {core_clk core_rst_n cfg_rst_n cfg_phase}
  {scan_*}
}
set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set west {}
foreach patterns $groups {
  foreach name $names {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni $west && $name ni $beside} {
        lappend west $name
      }
    }
  }
}
set pin_layer [$tech findLayer M4]
set pin_width [expr {[$pin_layer getWidth] / double($dbu)}]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set low 2.0
set high [expr {$die_height - $strip - $lane_height - $::env(DTL_DECODE_CHANNEL)}]
set pitch [expr {($high - $low) / [llength $west]}]
set index 0
foreach name $west {
  set y [expr {$low + ($index + 0.5) * $pitch}]
  set track [expr {round(($y * $dbu - $track_origin) / $track_step)}]
  set y [expr {($track_origin + $track * $track_step) / double($dbu)}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr index
}
puts "Placed [llength $west] ports on the west edge, [format %.3f $pitch] um apart"

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Port [$bterm getName] has no place in the pin plan"
  }
}
