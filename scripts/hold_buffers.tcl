# Hold buffer census

# Count the hold buffers of a routed level by where each chain starts (a
# port, a flop's QN, other logic) and what it ends on (a scan input, an SRAM or
# partition pin, a port, anything else)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total

  # Follow the chain forward to the pins that it ends on
  set sink other
  set frontier [list [[$inst getFirstOutput] getNet]]
  for {set step 0} {[llength $frontier] && $step < 64} {incr step} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[llength [$net getBTerms]]} {
      set sink port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend frontier [[$load getFirstOutput] getNet]
      } elseif {[[$load getMaster] isBlock]} {
        set sink "macro pin"
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set sink "scan input"
      }
    }
  }

  # Follow it back to its source
  set source logic
  set net [input_net $inst]
  for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      set source port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    if {![is_hold [$driver getInst]]} {
      if {[[$driver getMTerm] getName] eq "QN"} {
        set source "flop"
      }
      break
    }
    set net [input_net [$driver getInst]]
  }
  dict incr counts "$source to $sink"
}

puts "Hold buffers: $total"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-24s %6d" $key [dict get $counts $key]]
}
