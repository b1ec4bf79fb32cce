# Spare cell check

if {![info exists ::env(CHECK_ODB)]} {
  puts "FAIL: CHECK_ODB is not set"
  exit 2
}
source [file join [file dirname [file normalize [info script]]] .. flow scripts spare_kinds.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "Checking the spare cells of [$block getName] in $::env(CHECK_ODB)"
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::spare_tie_master}]
}

# Net that a net is buffered from
proc buffered_from {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set inst [$driver getInst]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

# Group the spares by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {![dict size $clusters]} {
  fail "no spare cell in [$block getName]"
}

# Check each cluster's masters, ties, outputs and flops. A spare whose data
# inputs have left the ties is in use and is only counted.
set scan_enable [[$block findBTerm scan_enable] getNet]
set taken 0
dict for {cluster insts} $clusters {
  set masters [dict create]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    dict incr masters $master
    if {$master eq $::spare_tie_master} {
      set net [[$inst findITerm L] getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
      if {$loads > $::spare_tie_loads} {
        fail "[$inst getName] drives $loads inputs, over $::spare_tie_loads"
      }
      if {![$inst isDoNotTouch]} {
        fail "[$inst getName] is not dont_touch"
      }
      continue
    }

    set data_pins [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set iterm
    }]
    set tied [llength [lmap iterm $data_pins {if {![tie_net [$iterm getNet]]} continue; set iterm}]]

    # A spare tie-high has no inputs, and is in use once its output has loads
    if {![llength $data_pins]} {
      if {![$inst isDoNotTouch]} {
        fail "[$inst getName] is not dont_touch"
      }
      set net [[lindex [lmap iterm [$inst getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        incr taken
      }
      continue
    }
    if {$tied == 0} {
      incr taken
      continue
    }
    if {$tied != [llength $data_pins]} {
      fail "[$inst getName] has $tied of [llength $data_pins] data inputs tied"
    }

    if {[string match SDF* $master]} {
      set clock [[$inst findITerm CLK] getNet]
      set clock_driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
      if {$clock_driver eq "NULL" || ![string match BUF* [[[$clock_driver getInst] getMaster] getName]]} {
        fail "[$inst getName] is not on a leaf of the clock tree"
      }
      if {[buffered_from [[$inst findITerm SE] getNet]] ne $scan_enable} {
        fail "[$inst getName] is not on scan_enable"
      }
      set chain_in [[$inst findITerm SI] getNet]
      set chain_out [[$inst findITerm QN] getNet]
      if {$chain_in eq "NULL" || $chain_out eq "NULL"} {
        fail "[$inst getName] is not on a scan chain"
      }
    } else {
      if {![$inst isDoNotTouch]} {
        fail "[$inst getName] is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          fail "output of free spare [$inst getName] has loads"
        }
      }
    }
  }

  foreach {master count} $::spare_kinds {
    set found [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
    if {$found != $count} {
      fail "cluster $cluster holds $found $master, not $count"
    }
  }
}

puts "[dict size $clusters] clusters, $taken spares in use"
if {$failures} {
  puts "FAIL: $failures spare cell faults in [$block getName]"
  exit 1
}
puts "PASS: spare cells of [$block getName]"
