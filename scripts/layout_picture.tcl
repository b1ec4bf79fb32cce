# Boxes of a routed top and its routed partitions for the layout picture
set out [open $::env(PICTURE_BOXES) w]
set partitions [dict create dtl_lane $::env(PICTURE_LANE_ODB) dtl_decode $::env(PICTURE_DECODE_ODB)]

proc um {value} {
  return [expr {$value / 1000.0}]
}

# Write a box in um, moved by an offset in database units
proc put {out kind box dx dy} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [um [expr {[$box xMin] + $dx}]] [um [expr {[$box yMin] + $dy}]] \
    [um [expr {[$box xMax] + $dx}]] [um [expr {[$box yMax] + $dy}]]]
}

# Write the SRAMs and standard cells of a block
proc put_cells {out block dx dy} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [string match "fake*" [$master getName]]} {
      put $out sram [$inst getBBox] $dx $dy
    } elseif {[string match "CORE*" [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
        && ![string match "TAPCELL*" [$master getName]] && ![string match "FILLER*" [$master getName]]} {
      put $out cell [$inst getBBox] $dx $dy
    }
  }
}

# Read the top
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(PICTURE_ODB)
set top [[$top_db getChip] getBlock]
put $out die [$top getDieArea] 0 0

# Draw each partition from its own routed database
foreach inst [$top getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $partitions $name]} {
    continue
  }
  put $out part [$inst getBBox] 0 0
  set part_db [odb::dbDatabase_create]
  odb::read_db $part_db [dict get $partitions $name]
  set part [[$part_db getChip] getBlock]
  set origin [$inst getLocation]
  put_cells $out $part [lindex $origin 0] [lindex $origin 1]
}
put_cells $out $top 0 0

# Draw the top's signal pins
foreach bterm [$top getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put $out pin $box 0 0
    }
  }
}
close $out
