# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and M5 straps for the top's own rows, M6 and M7 straps that
# step up to M8 one layer at a time, M8 and M9 over the whole die. The M9
# straps are the supply pins. A direct M5-to-M8 stack leaves M6 pads as tall
# as the M8 strap, above the 0.64 um that M6 allows.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand every 5.4 um. At 10.8 um the channel between the lane
# row and the decode partition, whose rows reach M6 only at its north edge,
# dropped 7.7 mV under its clock feed buffers: 3 mV along the M5 strap and
# 3 mV along the rails to it (run top-route-9).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.0 -snap_to_grid

# Align M8 to the lanes' centre row, with the ground strap just below it and
# the power strap just above. The drop analysis feeds a hardened block's
# current into the middle of each of its supply pins, so that row carries a
# lane's whole current up to M8.
set block [ord::get_db_block]
set lane_box [[$block findInst u_lane0] getBBox]
set lane_centre [expr {([$lane_box yMin] + [$lane_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch 5.4 \
  -offset [expr {fmod($lane_centre - 1.32, 5.4)}] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# Connect neighbouring layers only. The via pitches keep the sign-off deck's
# cut spacing, and the V5 arrays take two columns in a 0.12 um M5 strap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.06 0.07}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition grids: M6 straps across each partition's M5 supply pins and M7
# straps beside each pin pair, up to the core grid's M8. The partition's
# centre row falls in the gap between a ground and a power M6 strap, so that
# both nets meet their pins within 0.1 um of it. The lanes take an M6 pair
# every 1.28 um. The decode partition draws under half a lane's current and
# keeps every other pair free for the top's signals.
foreach {cell pitch} {dtl_lane 1.28 dtl_decode 2.56} {
  set master [[ord::get_db] findMaster $cell]
  set centre [expr {[$master getHeight] / 2.0 / [$block getDbUnitsPerMicron]}]
  define_pdn_grid -name $cell -voltage_domains CORE -macro -cells $cell \
    -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid $cell -layer M6 -width 0.544 -spacing 0.096 -pitch $pitch \
    -offset [expr {fmod($centre - 0.32, $pitch)}] -snap_to_grid -starts_with GROUND
  add_pdn_stripe -grid $cell -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 \
    -offset 0.78 -snap_to_grid -starts_with GROUND
  add_pdn_connect -grid $cell -layers {M5 M6} -cut_pitch {0.06 0.07}
  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $cell -layers {M7 M8} -cut_pitch {0.078 0.078}
}
