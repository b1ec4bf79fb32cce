# Top clock structure

# ORFS sources this hook inside a procedure, so the settings that the
# procedures below share are global.
#
# The stock tree builder has built the tree of the top's own registers, with
# the partitions' clock pins taken off the clock net (cts_pre.tcl). Every
# register leaf of the design must arrive at one target, so each group of
# leaves gets a line of buffers from a root buffer at the core_clk port,
# lengthened by delay stages ahead of its last buffer: each root of the tree
# just built, whose clock gates' branches are first balanced against each
# other, the cfg_clk registers through the divider's clock gate, and each
# partition, whose clock pin is driven at the target less its registers' mean
# arrival after the pin. The delay stages mix two Vt flavors, whose delays
# scale differently from SS to FF, so that the groups meet at the fast corner
# too and the hold of the links between them is not spent on skew.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::target $::env(DTL_CLOCK_TARGET)
lassign $::env(DTL_CLOCK_FEED) feed_name feed_spacing
set ::feed_master [[ord::get_db] findMaster $feed_name]
set ::target_fast $::env(DTL_CLOCK_TARGET_FAST)
set ::delay_masters [lmap name $::env(DTL_CLOCK_DELAY_CELLS) {[ord::get_db] findMaster $name}]
if {[llength $::delay_masters] != 2} {
  error "DTL_CLOCK_DELAY_CELLS names [llength $::delay_masters] cells, not two"
}
set root_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set ::feed_step [ord::microns_to_dbu $feed_spacing]

# Time with the tree and the constraints as after it
set ::clock_tree_built 1
uplevel #0 [list source $::env(DTL_CONSTRAINTS)/$::env(DESIGN_NAME).func.sdc]
set_propagated_clock [all_clocks]

# Centre of a placed instance or pin box
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Point of a core location nearest to x y
proc in_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

# Add a buffer from one net to another, centred on a point. Detailed
# placement legalizes it with the repair after the tree.
proc add_buffer {master name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# New clock net
proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Mean arrival of a clock's registers at the slow and the fast corner, in ps
proc register_mean {clock} {
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    error "$clock reaches no register"
  }
  set means {}
  foreach corner {slow fast} {
    set values [lmap {pin corners} [dict get $latencies $clock] {dict get $corners $corner}]
    lappend means [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $means
}

# Arrival of core_clk at a pin at the slow and the fast corner, in ps
proc pin_arrival {pin} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set arrivals {}
  foreach corner {slow fast} {
    if {![dict exists $times core_clk $corner]} {
      error "core_clk does not reach [get_full_name $pin] at the $corner corner"
    }
    lappend arrivals [sta::time_sta_ui [dict get $times core_clk $corner]]
  }
  return $arrivals
}

# Arrivals at a partition's registers, from its clock pin and the mean
# arrival after the pin at each corner
proc arrival_below {pin paths} {
  lmap arrival [pin_arrival $pin] path $paths {expr {$arrival + $path}}
}

# Arrivals of cfg_clk's registers. With both corners loaded, OpenSTA gives
# cfg_clk one latency up to the divider's clock gate for both corners, about
# 100 ps off at SS. The arrivals are therefore built from core_clk at the
# gate's clock pin, the gate's own delay, and cfg_clk's spread after it.
proc cfg_arrival {} {
  lassign [register_mean cfg_clk] slow fast
  lassign [pin_arrival $::gate_clock_pin] gate_slow gate_fast
  set at_output [::clock_arrival::at_vertex [lindex [$::gate_output_pin vertices] 0] rise]
  set output_slow [sta::time_sta_ui [dict get $at_output cfg_clk slow]]
  set output_fast [sta::time_sta_ui [dict get $at_output cfg_clk fast]]

  # Rising delay of the gate, midway between early and late, at each corner
  utl::redirectStringBegin
  report_edges -from $::gate_clock_pin -to $::gate_output_pin
  set edges [utl::redirectStringEnd]
  if {![regexp {\^ -> \^ ([0-9.]+):([0-9.]+):([0-9.]+):([0-9.]+)} $edges -> slow_early slow_late fast_early fast_late]} {
    error "No rising delay of the divider's clock gate in: $edges"
  }
  list [expr {$gate_slow + ($slow_early + $slow_late) / 2 + $slow - $output_slow}] \
    [expr {$gate_fast + ($fast_early + $fast_late) / 2 + $fast - $output_fast}]
}

# Mean register arrival of a partition after its clock pin at one corner, in
# ps, as its views were written
proc view_insertion {master corner} {
  set lib [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) */${master}_$corner.lib]
  if {$lib eq ""} {
    error "No $corner view of $master"
  }
  set channel [open [file rootname $lib].insertion]
  set insertion [string trim [read $channel]]
  close $channel
  return $insertion
}

# Add a delay stage between a net and the sinks, at a point
proc add_stage {master name input sinks x y} {
  set output [add_clock_net "${name}_net"]
  add_buffer $master $name $input $output $x $y
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Remove a delay stage and give its sinks back to its input net
proc remove_stage {name input sinks} {
  set buffer [[ord::get_db_block] findInst $name]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Feed a group of sinks from the root net along a line of buffers, vertical
# leg first, and return the line's last buffer
proc feed_line {name root_net sinks x y} {
  global feed_master feed_step root_x root_y
  set length [expr {abs($y - $root_y) + abs($x - $root_x)}]
  set count [expr {max(1, ($length + $feed_step - 1) / $feed_step)}]
  set input $root_net
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {min($length, $index * $feed_step)}]
    set vertical [expr {min($distance, abs($y - $root_y))}]
    set horizontal [expr {$distance - $vertical}]
    set point_y [expr {$root_y + ($y >= $root_y ? $vertical : -$vertical)}]
    set point_x [expr {$root_x + ($x >= $root_x ? $horizontal : -$horizontal)}]
    set output [add_clock_net "clock_${name}_feed_$index"]
    add_buffer $feed_master "clock_${name}_feed_buffer_$index" $input $output {*}[in_core $point_x $point_y]
    set input $output
  }
  foreach iterm $sinks {
    $iterm connect $input
  }
  puts [format "Clock group %s: %d feed buffers over %.1f um" $name $count \
    [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return [[ord::get_db_block] findInst "clock_${name}_feed_buffer_$count"]
}

# Add delay stages ahead of a group's last line buffer, so that its arrivals
# meet the slow and the fast target. Each stage drives only the next stage or
# that buffer, so every stage of a cell adds the same delay. One trial stage
# of each of the two delay cells gives their steps at both corners, and the
# counts of each solve the two targets. Where that needs a negative count, the
# slow target alone sets the count of one cell.
# A group whose stages drive another pin than the last buffer's input, such
# as a clock gate's, names it as sink, and goal gives other targets than the
# registers' slow and fast ones.
proc delay_group {name last_buffer x y arrival_command {sink ""} {goal ""}} {
  global delay_masters
  if {$goal eq ""} {
    set goal [list $::target $::target_fast]
  }
  lassign $goal target target_fast
  lassign [in_core $x $y] stage_x stage_y
  if {$sink eq ""} {
    set sink [$last_buffer findITerm A]
  }
  set sinks [list $sink]
  set totals [lmap master $delay_masters {expr 0}]
  set stage 0

  # A trial stage drives the last buffer, while a stage in a chain drives a
  # smaller one, so the counts fall short and are solved again from the new end
  for {set pass 1} {$pass <= 4} {incr pass} {
    set input [[lindex $sinks 0] getNet]
    lassign [{*}$arrival_command] slow fast

    # Steps of one stage of each cell
    set steps {}
    foreach master $delay_masters {
      set trial_name "clock_${name}_delay_trial"
      add_stage $master $trial_name $input $sinks $stage_x $stage_y
      lassign [{*}$arrival_command] trial_slow trial_fast
      remove_stage $trial_name $input $sinks
      lappend steps [expr {$trial_slow - $slow}] [expr {$trial_fast - $fast}]
    }
    lassign $steps first_slow first_fast second_slow second_fast

    # Counts of each cell
    set need_slow [expr {$target - $slow}]
    set need_fast [expr {$target_fast - $fast}]
    set determinant [expr {$first_slow * $second_fast - $second_slow * $first_fast}]
    if {$determinant == 0} {
      set counts [list [expr {$need_slow / $first_slow}] 0]
    } else {
      set first [expr {($need_slow * $second_fast - $second_slow * $need_fast) / $determinant}]
      set second [expr {($first_slow * $need_fast - $need_slow * $first_fast) / $determinant}]
      if {$first < 0} {
        set counts [list 0 [expr {$need_slow / $second_slow}]]
      } elseif {$second < 0} {
        set counts [list [expr {$need_slow / $first_slow}] 0]
      } else {
        set counts [list $first $second]
      }
    }
    set counts [lmap count $counts {expr {max(0, round($count))}}]
    if {[tcl::mathop::+ {*}$counts] == 0} {
      break
    }

    # Stages, the first cell's ahead of the second's
    foreach master $delay_masters count $counts {
      for {set index 0} {$index < $count} {incr index} {
        incr stage
        set input [add_stage $master "clock_${name}_delay_buffer_$stage" $input $sinks $stage_x $stage_y]
      }
    }
    set totals [lmap total $totals count $counts {expr {$total + $count}}]
  }
  set counts $totals
  lassign [{*}$arrival_command] slow fast
  if {abs($slow - $target) > $::env(DTL_CLOCK_TOLERANCE)} {
    utl::warn FLW 902 [format "Clock group %s arrives at %.1f ps at the slow corner, against %s ps" \
      $name $slow $target]
  }
  if {abs($fast - $target_fast) > $::env(DTL_CLOCK_TOLERANCE)} {
    utl::warn FLW 903 [format "Clock group %s arrives at %.1f ps at the fast corner, against %s ps" \
      $name $fast $target_fast]
  }
  puts [format "Clock group %s: %s, arrives at %.1f ps (slow) and %.1f ps (fast)" $name \
    [join [lmap master $delay_masters count $counts {format "%d %s" $count [$master getName]}] ", "] \
    $slow $fast]
}

# Split each clock leaf whose loads lie far apart. The tree builder gives the
# link stages, which stand thinly along the channel, leaves that drove
# registers up to 120 um away at 142 ps of clock slew (run top-route-3). The
# loads are taken in order along x, a new cluster starts where one lies more
# than DTL_CLOCK_LEAF_REACH um from the cluster's first, and each cluster but
# the nearest gets a copy of the leaf buffer at its centre, on the same input
# net, so no level is added unless the copy lies far from that net's driver.
set reach [ord::microns_to_dbu $::env(DTL_CLOCK_LEAF_REACH)]
set split_index 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    lappend loads [list $x $y $iterm]
  }
  set clusters {}
  set cluster {}
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load x y
    if {[llength $cluster] && abs($x - [lindex $cluster 0 0]) + abs($y - [lindex $cluster 0 1]) > $reach} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $load
  }
  lappend clusters $cluster
  if {[llength $clusters] < 2} {
    continue
  }

  # Keep the cluster nearest the leaf on it
  lassign [box_centre [$leaf getBBox]] leaf_x leaf_y
  set nearest 0
  set best ""
  foreach cluster $clusters index [lsearch -all $clusters *] {
    lassign [lindex $cluster 0] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set input [[$leaf findITerm A] getNet]
  set input_driver [$input getFirstOutput]
  foreach cluster $clusters index [lsearch -all $clusters *] {
    if {$index == $nearest} {
      continue
    }
    set copy_net [add_clock_net "clock_leaf_split_$split_index"]
    set xs [lmap load $cluster {lindex $load 0}]
    set ys [lmap load $cluster {lindex $load 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach load $cluster {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $copy_net
    }

    # Drive a copy that lies more than twice the reach from the input net's
    # driver through a repeater halfway, fed from the net one level up where
    # that driver is a buffer, so that the copy keeps the depth of its
    # siblings. On the shared input net such a copy 140 um along the channel
    # saw 216 ps of slew after routing, and its registers arrived 68 ps after
    # the port registers' mean (run top-route-7).
    set copy_input $input
    if {$input_driver ne "NULL"} {
      set driver [$input_driver getInst]
      lassign [box_centre [$driver getBBox]] driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 2 * $reach} {
        set repeat_input $input
        set upper [$driver findITerm A]
        if {[string match BUF* [[$driver getMaster] getName]] && $upper ne "NULL" && [$upper getNet] ne "NULL"} {
          set repeat_input [$upper getNet]
        }
        set copy_input [add_clock_net "clock_leaf_repeat_$split_index"]
        add_buffer [$leaf getMaster] "clock_leaf_repeat_buffer_$split_index" $repeat_input $copy_input \
          [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
      }
    }
    add_buffer [$leaf getMaster] "clock_leaf_split_buffer_$split_index" $copy_input $copy_net $x $y
    incr split_index
  }
  puts "Split clock leaf [$net getName], [llength $loads] loads, into [llength $clusters] clusters"
}

# Split each last-level leaf that drives more registers than CTS_CLUSTER_SIZE
# over more than DTL_CLOCK_LEAF_SPAN um (half perimeter of its loads). The
# tree builder left four such leaves of 16 to 24 registers over 18 to 40 um;
# their registers arrived 33 to 51 ps after the port registers' mean at TT,
# and one leaf of 24 (slew 45 ps, 14 ps of wire at its far register) held
# the port registers' spread 0.9 ps over sign-off's limit (run top-route-9).
# Only nets whose every load is a register are split, so the
# upper levels of the tree stay as built (run top-route-10 split those and
# lost the tree's balance). The loads are taken in order along the longer
# side of their box, in equal runs, and each run but the one nearest the
# leaf buffer gets a copy of it at its centre, on the same input net.
set leaf_size $::env(CTS_CLUSTER_SIZE)
set leaf_span [ord::microns_to_dbu $::env(DTL_CLOCK_LEAF_SPAN)]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set loads {}
  set last_level 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} {
      set last_level 0
      break
    }
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    lappend loads [list $x $y $iterm]
  }
  if {!$last_level || [llength $loads] <= $leaf_size} {
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $leaf_span} {
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set count [expr {([llength $loads] + $leaf_size - 1) / $leaf_size}]
  set ordered [lsort -integer -index $axis $loads]
  set clusters {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $ordered] / $count}]
    set last [expr {($index + 1) * [llength $ordered] / $count - 1}]
    lappend clusters [lrange $ordered $first $last]
  }
  lassign [box_centre [$leaf getBBox]] leaf_x leaf_y
  set centres {}
  set nearest 0
  set best ""
  foreach cluster $clusters index [lsearch -all $clusters *] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    lappend centres [list $x $y]
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set input [[$leaf findITerm A] getNet]
  foreach cluster $clusters centre $centres index [lsearch -all $clusters *] {
    if {$index == $nearest} {
      continue
    }
    set copy_net [add_clock_net "clock_leaf_split_$split_index"]
    foreach load $cluster {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    add_buffer [$leaf getMaster] "clock_leaf_split_buffer_$split_index" $input $copy_net {*}$centre
    incr split_index
  }
  puts [format "Split clock leaf %s, %d registers over %.1f um, into %d runs" [$net getName] \
    [llength $loads] [expr {($width + $height) / double($dbu)}] $count]
}

# Clock gate or buffer input that a clock net's driver passes the clock from
proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Where a register clock pin hangs in the tree just built: the load of the
# clock port's net that it lies below, and the clock gate nearest above it,
# or "" for a free register
proc clock_place {iterm port_net} {
  set gate ""
  set below $iterm
  set net [$iterm getNet]
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[[$iterm getInst] getName] does not reach the core_clk port through the tree"
    }
    set inst [$driver getInst]
    if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    }
    set below [clock_input $inst]
    if {$below eq "NULL"} {
      error "[$inst getName] in the clock path of [[$iterm getInst] getName] has no clock input"
    }
    set net [$below getNet]
  }
  list $below $gate
}

# Mean arrival of some registers' clock pins at the slow and the fast corner,
# in ps
proc pins_mean {names} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sums {0 0}
  set count 0
  dict for {pin corners} $latencies {
    if {![dict exists $names [get_full_name $pin]]} {
      continue
    }
    incr count
    set sums [lmap sum $sums corner {slow fast} {expr {$sum + [dict get $corners $corner]}}]
  }
  if {$count == 0} {
    error "None of [dict size $names] core_clk registers is timed"
  }
  lmap sum $sums {sta::time_sta_ui [expr {$sum / $count}]}
}

# Registers on cfg_clk, through the divider's clock gate. Its clock pin comes
# off the tree, and a tree buffer left with no load is removed.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set gate [sta::sta_to_db_inst [get_cells u_clock_divider?u_cfg_clock_gate?u_icg]]
set gate_pin [$gate findITerm CLK]
set tree_net [$gate_pin getNet]
$gate_pin disconnect
while {[llength [$tree_net getITerms]] == 1 && [$tree_net getFirstOutput] ne "NULL"} {
  set buffer [[$tree_net getFirstOutput] getInst]
  set tree_net [[$buffer findITerm A] getNet]
  set unused [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $unused
}

# Each register's root, the load of the port's net that it lies below, and
# its branch, the clock gate nearest above it or none. The tree builder puts
# the top's clock gates on a tree of their own, and balances it against the
# tree of the free registers by its own estimate of the gated branches; the
# hook then fed all roots from one line. In run top-route-13 the free tree's
# root stood 130 um from that line's last buffer on one unbuffered wire
# (53 ps at TT), and its 112 registers, among them the scoreboard and
# queue-control registers that the ts_* ports reach, arrived 46 ps after the
# mean of the top's core_clk registers; the 87 link plane registers arrived
# 38 ps before it.
set roots {}
estimate_parasitics -placement
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  lassign [clock_place [sta::sta_to_db_pin $pin] $port_net] root branch
  dict set roots $root $branch [get_full_name $pin] 1
}

# Under each root, every branch but the latest gets delay stages ahead of its
# clock gate until it meets the latest one at both corners
set branch_index 0
dict for {root branches} $roots {
  set means {}
  set latest ""
  dict for {branch names} $branches {
    dict set means $branch [pins_mean $names]
    puts [format "Clock branch %s below %s: %d registers at %.1f ps (slow) and %.1f ps (fast)" \
      [expr {$branch eq "" ? "free" : $branch}] [[$root getInst] getName] [dict size $names] \
      {*}[dict get $means $branch]]
    if {$latest eq "" || [lindex [dict get $means $branch] 0] > [lindex [dict get $means $latest] 0]} {
      set latest $branch
    }
  }
  dict for {branch names} $branches {
    if {$branch eq $latest} {
      continue
    }
    if {$branch eq ""} {
      utl::warn FLW 904 "The free registers below [[$root getInst] getName] arrive before its gated branches"
      continue
    }
    set head [[$block findInst $branch] findITerm CLK]
    lassign [box_centre [[$head getInst] getBBox]] x y
    delay_group "branch_$branch_index" "" $x $y [list pins_mean $names] $head [dict get $means $latest]
    incr branch_index
  }
}

# Root buffer inside the core by the core_clk port, driving every group
lassign [in_core {*}[box_centre [$port getBBox]]] ::root_x ::root_y
set ::root_x [expr {$::root_x + [ord::microns_to_dbu 3.0]}]
set root_net [add_clock_net clock_root]
add_buffer $root_master clock_root_buffer $port_net $root_net $::root_x $::root_y

# Top registers on core_clk: each root of the tree just built gets a line of
# its own to its place, so that no root hangs on a long unbuffered wire, and
# delay stages that bring the mean of its registers to the target
set groups {}
set root_index 0
dict for {root branches} $roots {
  $root disconnect
  set names {}
  dict for {branch branch_names} $branches {
    set names [dict merge $names $branch_names]
  }
  lassign [box_centre [[$root getInst] getBBox]] x y
  set name core_$root_index
  lappend groups [list $name [feed_line $name $root_net [list $root] $x $y] $x $y [list pins_mean $names]]
  incr root_index
}

# Divider's clock gate
lassign [box_centre [[$gate_pin getInst] getBBox]] x y
set ::gate_clock_pin [get_pins [$gate getName]/CLK]
set ::gate_output_pin [get_pins [$gate getName]/GCLK]
lappend groups [list cfg [feed_line cfg $root_net [list $gate_pin] $x $y] $x $y cfg_arrival]

# Partitions, each at the target less the mean arrival of its registers
# after its clock pin. The line runs up or down to the channel between the
# lane row and the decode partition, then along it under the pin.
set partitions {}
foreach iterm $::sram_clock_pins {
  dict set partitions [[$iterm getInst] getName] $iterm
}
set lane_bottom [$block getDieArea]
set lane_bottom [$lane_bottom yMax]
set decode_top 0
dict for {name iterm} $partitions {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] getName] eq "dtl_lane"} {
    set lane_bottom [expr {min($lane_bottom, [$box yMin])}]
  } else {
    set decode_top [expr {max($decode_top, [$box yMax])}]
  }
}
set channel_y [expr {($lane_bottom + $decode_top) / 2}]
dict for {name iterm} $partitions {
  set master [[$iterm getInst] getMaster]
  set paths [lmap corner {slow fast} {view_insertion [$master getName] $corner}]
  set pin [get_pins $name/[[$iterm getMTerm] getName]]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  puts [format "Partition %s: registers %.1f and %.1f ps after the pin, pin at (%.2f %.2f)" $name {*}$paths \
    [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  set group [regsub -all {[^A-Za-z0-9]} $name _]
  lappend groups [list $group [feed_line $group $root_net [list $iterm] $pin_x $channel_y] \
    $pin_x $channel_y [list arrival_below $pin $paths]]
}

# Delay stages of every group, once every line loads the root buffer. A
# group cannot arrive before its line without delay stages, so where the
# latest such group arrives after a target, both targets rise by the larger
# excess, which keeps their ratio near that of the delay stages that the
# other groups solve with. With a line of its own for each root of the top's
# tree, the root buffer drove three more lines, and lane 3's line, which has
# no delay stage, arrived 12 ps after the targets at both corners (run
# top-route-14); the top's hold repair then padded the depth/stencil inputs
# to lane 3 for those 12 ps at FF, which cost the guard revision 43 ps of flat
# setup on them. Raising the fast target alone left the other groups short of
# it, since their delay stages cannot gain at FF without gaining more at SS.
set excess 0
foreach group $groups {
  lassign [{*}[lindex $group 4]] slow fast
  puts [format "Clock group %s without delay stages: %.1f ps (slow) and %.1f ps (fast)" [lindex $group 0] $slow $fast]
  set excess [expr {max($excess, $slow - $::target, $fast - $::target_fast)}]
}
if {$excess > 0} {
  puts [format "Clock targets raised by %.1f ps from %s and %s ps" $excess $::target $::target_fast]
  set ::target [expr {$::target + $excess}]
  set ::target_fast [expr {$::target_fast + $excess}]
}
foreach group $groups {
  delay_group {*}$group
}

# Give the spare flops leaves of their own. On the clock net before the tree,
# the 14 spares joined the free register tree and spread it over the core,
# and flat setup fell from +37.4 to +17.2 ps (runs top-route-16 and
# make-signoff-8). Hung on the nearest free leaf instead, they loaded it with
# wires of up to 75.6 um and broke flat hold on its registers (run
# top-route-16). So each spare flop goes on a new buffer beside the leaf
# buffer of the nearest register of its clock, driven from that leaf buffer's
# input: the register leaves keep their loads, and the leaf's input net gets
# one buffer pin. The DTL_SPARE_CFG_FLOPS spares nearest the cfg_clk
# registers go on cfg_clk, so that a fix in the register block stays
# metal-only.
proc leaf_registers {clock} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$clock eq "core_clk" && [lindex [clock_place $iterm $::port_net] 1] ne ""} {
      continue
    }
    lappend registers [list $iterm {*}[box_centre [[$iterm getInst] getBBox]]]
  }
  return $registers
}

proc nearest_register {registers x y} {
  set best ""
  foreach entry $registers {
    lassign $entry iterm register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return $best
}

set ::port_net $port_net
set core_registers [leaf_registers core_clk]
set cfg_registers [leaf_registers cfg_clk]
if {[llength $::spare_clock_pins] && (![llength $core_registers] || ![llength $cfg_registers])} {
  error "No free core_clk or cfg_clk register leaf to hang the spare flops on"
}
set cfg_x [expr {[tcl::mathop::+ {*}[lmap entry $cfg_registers {lindex $entry 1}]] / [llength $cfg_registers]}]
set cfg_y [expr {[tcl::mathop::+ {*}[lmap entry $cfg_registers {lindex $entry 2}]] / [llength $cfg_registers]}]
set spares_by_cfg_distance [lsort -real -index 1 [lmap iterm $::spare_clock_pins {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  list $iterm [expr {abs($x - $cfg_x) + abs($y - $cfg_y)}]
}]]
set cfg_spares [lmap entry [lrange $spares_by_cfg_distance 0 [expr {$::env(DTL_SPARE_CFG_FLOPS) - 1}]] {
  lindex $entry 0
}]

# Group the spares by the leaf buffer of their nearest register
set spare_leaves [dict create]
foreach iterm $::spare_clock_pins {
  set clock [expr {$iterm in $cfg_spares ? "cfg_clk" : "core_clk"}]
  set registers [expr {$clock eq "cfg_clk" ? $cfg_registers : $core_registers}]
  set register [nearest_register $registers {*}[box_centre [[$iterm getInst] getBBox]]]
  set leaf_buffer [[[$register getNet] getFirstOutput] getInst]
  dict lappend spare_leaves [$leaf_buffer getName] $iterm
}

# Add each group's buffer and hang its spares on it
set spare_leaf_master [[ord::get_db] findMaster $::env(DTL_SPARE_CLOCK_BUFFER)]
set spare_leaf_index 0
dict for {leaf_name iterms} $spare_leaves {
  set leaf_buffer [$block findInst $leaf_name]
  set input [[clock_input $leaf_buffer] getNet]
  set net [add_clock_net clock_spare_leaf_$spare_leaf_index]
  add_buffer $spare_leaf_master clock_spare_leaf_buffer_$spare_leaf_index $input $net \
    {*}[box_centre [$leaf_buffer getBBox]]
  foreach iterm $iterms {
    $iterm connect $net
  }
  set spares [lmap iterm $iterms {[$iterm getInst] getName}]
  puts "Spare clock leaf $spare_leaf_index beside $leaf_name: [join $spares {, }]"
  incr spare_leaf_index
}

# SRAM hanging in cts_post.tcl has nothing to do at the top
set ::sram_clock_pins {}
source $::env(DTL_ROOT)/flow/scripts/cts_post.tcl
