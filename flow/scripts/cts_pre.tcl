# Clock tree preparation

# Estimate clock wires on the layer where the trunk is routed, M5 unless
# DTL_CLOCK_WIRE_LAYER names another. The platform's clock wire (51 ohm/um)
# would make the tree builder overbuffer.
set ::clock_wire_layer M5
if {[info exists ::env(DTL_CLOCK_WIRE_LAYER)]} {
  set ::clock_wire_layer $::env(DTL_CLOCK_WIRE_LAYER)
}
set_wire_rc -clock -layer $::clock_wire_layer

# Take the macro clock pins off the clock net. The tree builder would put them
# on a macro tree of their own, balanced apart from the registers, so they are
# hung on the register tree once it is built. In a partition the macros are
# SRAMs (cts_post.tcl), at the top the partitions (top_cts_post.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend ::sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "Took [llength $::sram_clock_pins] macro clock pins off the clock net"
