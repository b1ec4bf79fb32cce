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
# SRAMs (cts_post.tcl), at the top the partitions (top_cts_post.tcl). An SRAM
# clock pin behind a clock gate of its own keeps its gate, and the gate's clock
# pin comes off the clock net in its place, so that the gate and its SRAM are
# hung together. ::sram_clock_pins then lists the gate's pin.
set ::sram_clock_pins {}
set ::sram_clock_owner [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate_clock [[$driver getInst] findITerm CLK]
      if {[$gate_clock getNet] ne "NULL"} {
        lappend ::sram_clock_pins $gate_clock
        dict set ::sram_clock_owner $gate_clock $inst
        $gate_clock disconnect
      }
    } elseif {[$net getSigType] eq "CLOCK"} {
      lappend ::sram_clock_pins $iterm
      dict set ::sram_clock_owner $iterm $inst
      $iterm disconnect
    }
  }
}
puts "Took [llength $::sram_clock_pins] macro and macro gate clock pins off the clock net"

# Take the spare flops off the clock net where the hook hangs them on the
# built tree instead (top_cts_post.tcl)
set ::spare_clock_pins {}
if {[info exists ::env(DTL_SPARE_FLOPS_AFTER_TREE)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {[string match spare_*_sdfh_* [$inst getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::spare_clock_pins $iterm
      $iterm disconnect
    }
  }
  puts "Took [llength $::spare_clock_pins] spare flop clock pins off the clock net"
}
