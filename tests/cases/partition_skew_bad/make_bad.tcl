# Clock leaf with the most flops

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Take the clock nets that drive flop clock pins alone, with plain names that
# the wires file keeps as they are
set leaf NULL
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^[A-Za-z0-9_]+$} [$net getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set flops 0
      break
    }
    incr flops
  }
  if {$flops > $most} {
    set leaf $net
    set most $flops
  }
}
if {$leaf eq "NULL"} {
  puts "FAIL: no clock net of [$block getName] drives flops alone"
  exit 1
}

# Write the leaf and its flops
set file [open $::env(BAD_LEAF) w]
puts $file [$leaf getName]
close $file
set file [open $::env(BAD_SINKS) w]
foreach iterm [$leaf getITerms] {
  if {![$iterm isOutputSignal]} {
    puts $file [[$iterm getInst] getName]
  }
}
close $file
puts "Leaf [$leaf getName] drives $most flops"
