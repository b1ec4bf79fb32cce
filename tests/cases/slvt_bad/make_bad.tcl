# Standard cells swapped to SLVT

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap LVT and RVT cells to their SLVT twins until 40% of the cells are SLVT
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set wanted [expr {int(ceil(0.40 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  # Leave the dont_touch spares, which odb refuses to swap
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[regsub {_(L|R)$} [[$inst getMaster] getName] _SL twin] && [set master [$db findMaster $twin]] ne "NULL"} {
    $inst swapMaster $master
    incr slvt
    incr swapped
  }
}
if {$slvt < $wanted} {
  puts "FAIL: only $slvt of [llength $cells] cells could be made SLVT"
  exit 1
}
puts "Swapped $swapped cells, $slvt of [llength $cells] are SLVT"
write_db $::env(BAD_ODB)
