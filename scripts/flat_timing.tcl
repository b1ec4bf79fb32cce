# Flat timing across the hierarchy

foreach name {FLAT_CORNER FLAT_MODE FLAT_SDC FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_TOP_SPEF
    FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_DECODE_NETLIST FLAT_DECODE_SPEF
    FLAT_INSERTION_LIMITS FLAT_SKEW_LIMIT FLAT_UNROUTED FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set view "$corner corner, $mode mode"
set failures 0

proc fail {text} {
  puts "FAIL: $::view: $text"
  incr ::failures
}

proc stop {text} {
  puts "FAIL: $::view: $text"
  exit 1
}

# Run a command and return what it printed, warnings included
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "[lindex $command 0] failed: $message [string trim $text]"
  }
  return $text
}

proc warnings {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {^Warning}]
}

# Partition instances and the level each one is built from
set partitions {u_lane0 LANE u_lane1 LANE u_lane2 LANE u_lane3 LANE u_decode DECODE}

# Check the inputs
set inputs [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_LANE_NETLIST) $::env(FLAT_LANE_SPEF) $::env(FLAT_DECODE_NETLIST) $::env(FLAT_DECODE_SPEF)]
foreach file [concat $inputs $::env(FLAT_LIBERTY)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
puts "Flat timing of dtl_top, $view"
foreach file $inputs {
  puts "  input [file normalize $file] ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M}])"
}

# Load the libraries of one corner only. With several corners loaded, OpenSTA
# mixes the generated clock's latency between them.
define_corners $corner
set text [captured {
  foreach library $::env(FLAT_LIBERTY) {
    read_liberty -corner $corner $library
  }
}]
puts "Read [llength $::env(FLAT_LIBERTY)] Liberty files ([llength [warnings $text]] warnings)"

# Link the partitions' netlists under the top
set text [captured {
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_DECODE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design -no_black_boxes dtl_top
}]
foreach line [warnings $text] {
  fail "link: $line"
}
if {![sta::network_is_linked]} {
  stop "the netlists do not link"
}
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    stop "$instance is not linked to the $level netlist"
  }
}
puts "Linked dtl_top: [sta::network_leaf_instance_count] leaf cells"

# Annotate the wires of each level
set text [captured {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach {instance level} $partitions {
    read_spef -path $instance $::env(FLAT_${level}_SPEF)
  }
}]
foreach line [warnings $text] {
  fail "parasitics: $line"
}

# Check the annotation. A driver without a net or without a load has no wire
# to route. Clock tree synthesis leaves such outputs on its dummy loads
# (clkload*), and unused input ports drive nothing.
proc unrouted {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  set net [$pin net]
  if {[$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return "no net"
  }
  if {![llength [sta::net_load_pins $net]]} {
    return "no load"
  }
  return ""
}

set text [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set counts {}
set exempt {}
set unannotated {}
foreach line [split [string trim $text] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set reason [unrouted $name]
    if {$reason ne ""} {
      dict lappend exempt $reason $name
    } else {
      lappend unannotated "$name (unannotated)"
    }
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated "$name (partially unannotated)"
  } elseif {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> name]} {
    continue
  } else {
    stop "cannot parse the annotation report line '$line'"
  }
}
if {[dict keys $counts] ne {unannotated {partially unannotated}}} {
  stop "the annotation report has no driver counts"
}
set listed [llength $unannotated]
dict for {reason names} $exempt {
  incr listed [llength $names]
}
if {$listed != [tcl::mathop::+ {*}[dict values $counts]]} {
  stop "the annotation report counts [dict values $counts] drivers but lists $listed"
}
set file [open $::env(FLAT_UNROUTED) w]
dict for {reason names} $exempt {
  foreach name $names {
    puts $file "$reason $name"
  }
  puts "Parasitics: [llength $names] drivers with $reason, such as [lrange $names 0 2], listed in $::env(FLAT_UNROUTED)"
}
close $file
foreach name [lrange $unannotated 0 19] {
  fail "no parasitics on the net of $name"
}
if {[llength $unannotated] > 20} {
  fail "[expr {[llength $unannotated] - 20}] more drivers without parasitics"
}

# Read the mode's constraints after the tree, with the scan enable held
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
set text [captured {read_sdc $::env(FLAT_SDC)}]
foreach line [warnings $text] {
  fail "constraints: $line"
}

# Free the scan enable again in the shift mode. OpenSTA passes no clock edge
# through a clock gate whose SE is held at 1, which would leave every register
# behind a gate without a clock. With the enable free, the shift mode times
# the shift paths and the functional ones together at the shift clock.
if {[string match *.shift.sdc $::env(FLAT_SDC)]} {
  unset_case_analysis [get_ports scan_enable]
  puts "Shift mode: scan_enable left free, so the clock gates pass the clock"
}
set_propagated_clock [all_clocks]
puts "Constraints [file normalize $::env(FLAT_SDC)], core_clk period [sta::time_sta_ui [[sta::find_clock core_clk] period]] ps"

# Find the worst setup and hold path
close [open $::env(FLAT_REPORT) w]
set slacks {}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    stop "no constrained $check path"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  dict set slacks $check $slack
  puts [format "Worst %s slack %.1f ps, from %s to %s" $check $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$slack < 0} {
    fail [format "%s slack %.1f ps" $check $slack]
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end >> $::env(FLAT_REPORT)
  report_checks -path_delay $side -format full_clock_expanded >> $::env(FLAT_REPORT)
}

# Report the worst slack of each interface class, through the partition pins
# or the top ports that carry it
set interfaces {
  ds_in     {u_lane*/ds_req_*}          {}
  ds_out    {u_lane*/ds_rsp_*}          {}
  axi_in    {u_decode/axi_*}            {input}
  axi_out   {u_decode/axi_*}            {output}
  fill      {u_lane*/fill_* u_decode/fill_*} {}
  done      {u_lane*/done_*}            {}
  cmd       {u_decode/cmd_*}            {}
  ts        {ts_*}                      {port}
  cfg       {cfg_*}                     {port}
  scan      {scan_in* scan_out*}        {port}
}
foreach {name patterns kind} $interfaces {
  if {$kind eq "port"} {
    set through [get_ports -quiet $patterns]
  } elseif {$kind eq ""} {
    set through [get_pins -quiet $patterns]
  } else {
    set through [get_pins -quiet $patterns -filter "direction == $kind"]
  }
  if {![llength $through]} {
    stop "interface $name matches no pin"
  }
  set line [format "Interface %-8s" $name]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $through -path_delay $side -sort_by_slack]
    if {[llength $ends]} {
      append line [format " %s %.1f ps" $check [get_property [lindex $ends 0] slack]]
    } else {
      append line " $check unconstrained"
    }
  }
  puts $line
}

# Clock arrival at every register clock pin. SRAMs are no sinks, and the
# arrival procedures leave out clock gates and registers that drive a clock.
set memories [lmap cell [get_lib_cells -quiet */*] {
  if {![get_property $cell is_memory]} continue
  get_name $cell
}]
set latencies [::clock_arrival::latencies $memories]
set clocked {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set clocked [get_full_name $pin] 1
  }
}
set registers 0
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $memories
      || [::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
    continue
  }
  incr registers
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "Registers: $registers, SRAMs left out: [join $memories {, }]"
if {[llength $unclocked]} {
  fail "[llength $unclocked] of $registers registers see no clock, such as [lrange $unclocked 0 4]"
}

array set insertion_limits $::env(FLAT_INSERTION_LIMITS)
set figures [list $corner $mode [format %.1f [dict get $slacks setup]] [format %.1f [dict get $slacks hold]]]
foreach clock {core_clk cfg_clk} {
  if {![dict exists $latencies $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set arrivals {}
  set by_level {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {![dict exists $corners $corner]} {
      stop "no $corner arrival of $clock at [get_full_name $pin]"
    }
    set time [sta::time_sta_ui [dict get $corners $corner]]
    lappend arrivals $time
    set level [lindex [split [get_full_name $pin] /] 0]
    if {![dict exists $partitions $level]} {
      set level dtl_top
    }
    dict lappend by_level $level $time
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  puts [format "%s at %d registers: mean %.1f ps, min %.1f ps, max %.1f ps, skew %.1f ps" \
    $clock $count $mean $earliest $latest $skew]
  foreach level [concat dtl_top [dict keys $partitions]] {
    if {[dict exists $by_level $level]} {
      set times [dict get $by_level $level]
      puts [format "  %-9s %6d registers, %.1f to %.1f ps" $level [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } elseif {$clock eq "core_clk"} {
      fail "no register of $level sees core_clk"
    }
  }
  if {$mean > $insertion_limits($clock)} {
    fail [format "%s insertion %.1f ps, above %s ps" $clock $mean $insertion_limits($clock)]
  }
  if {$skew > $::env(FLAT_SKEW_LIMIT)} {
    fail [format "%s skew %.1f ps, above %s ps" $clock $skew $::env(FLAT_SKEW_LIMIT)]
  }
  lappend figures $clock $count {*}[lmap value [list $mean $earliest $latest $skew] {format %.1f $value}]
}

puts "FIGURES $figures"
if {$failures} {
  puts "FAIL: $view, $failures failures"
  exit 1
}
puts "PASS: $view"
