# Clock tree levels

source flow/stage.tcl
source flow/settings/cts.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $default
}

set db_file [setting LEVELS_DB $build/final.odb]
set spef_file [setting LEVELS_SPEF $build/final_slow.spef]
set sdc_file [setting LEVELS_SDC]
set mode [setting LEVELS_MODE]
set report_file [setting LEVELS_REPORT]
if {$mode ni {func shift}} {
  puts "FAIL: mode $mode is neither func nor shift"
  exit 1
}

# Write report lines to the log and the report
set report [open $report_file w]
proc say {{line ""}} {
  puts $line
  puts $::report $line
  flush $::report
}

proc fail {message} {
  say "FAIL: $message"
  exit 1
}

foreach path [list $db_file $spef_file $sdc_file] {
  if {![file readable $path]} {
    fail "no file $path"
  }
}

# Read the layout at the slow corner
# The timer holds one corner a session, as in the clock check.
puts "Reading $db_file in $mode mode"
read_libraries
read_db $db_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Statistics of a list: count, min, mean, max
proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

# Count a list by value, as "value count" pairs in order of value
proc tally {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set pairs {}
  foreach key [lsort -dictionary [dict keys $counts]] {
    lappend pairs $key [dict get $counts $key]
  }
  return $pairs
}

proc master_of {pin} {
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  }
  return [$cell name]
}

proc is_repeater {pin} {
  set cell [[$pin instance] liberty_cell]
  return [expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc is_inverter {pin} {
  set cell [[$pin instance] liberty_cell]
  return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_inverter]}]
}

proc output_of {inst} {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] != 1} {
    fail "[get_full_name $inst] has [llength $outputs] outputs"
  }
  return [lindex $outputs 0]
}

proc net_of {pin} {
  if {[$pin is_top_level_port]} {
    return [get_nets -of_objects [get_ports [get_full_name $pin]]]
  }
  return [$pin net]
}

proc input_on {inst net} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_full_name [net_of $pin]] eq [get_full_name $net]} {
      return $pin
    }
  }
  fail "[get_full_name $inst] has no input on net [get_full_name $net]"
}

proc loads_of {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[$pin is_load]} {
      lappend loads $pin
    }
  }
  return $loads
}

# Routed wire length of a net, in um
proc wire_length {net} {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    fail "net [get_full_name $net] has no routed wire"
  }
  return [expr {double([$wire getLength]) / $::dbu_per_micron}]
}

# Centre of a pin's shape, in um
proc pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu_per_micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu_per_micron}]]
}

# Half-perimeter of the box round a set of pins, and the largest distance between two
# of them along the axes, in um
proc spans {pins} {
  set points [lmap pin $pins {pin_xy $pin}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set diameter 0.0
  foreach a $points {
    foreach b $points {
      set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      set diameter [expr {max($diameter, $distance)}]
    }
  }
  return [list $half_perimeter $diameter]
}

# Sort a sink by its pin: flop, SRAM clock, SRAM BIST clock or other
proc sink_kind {pin} {
  set master [master_of $pin]
  set port [$pin port_name]
  if {[string match RM_* $master]} {
    if {[string match *_BIST_CLK $port]} {
      return sram_bist
    }
    if {$port in {A_CLK B_CLK}} {
      return sram
    }
    return other
  }
  if {[dict exists $::register_clocks [get_full_name $pin]]} {
    return flop
  }
  return other
}

# Late arrival of the edge that reaches the sinks rising, in ns. Parity 1 marks a pin
# behind an odd number of inverters, where that edge falls.
set missing_arrivals {}
proc arrival {pin parity} {
  set edge [expr {$parity ? "fall" : "rise"}]
  set value [$pin arrival $edge max]
  if {abs($value) > 1e-6} {
    lappend ::missing_arrivals [get_full_name $pin]
    return 0.0
  }
  return [expr {$value * 1e9}]
}

proc slew {pin parity} {
  set edge [expr {$parity ? "fall" : "rise"}]
  return [expr {[$pin slew $edge max] * 1e9}]
}

proc check_arrivals {what} {
  if {[llength $::missing_arrivals] > 0} {
    fail "timing gives no arrival at [llength $::missing_arrivals] pins of $what, such as [lindex $::missing_arrivals 0]"
  }
}

# Find the roots and walk each tree from its root net to the sinks
# A tree cell is a buffer or inverter on a clock net, and every other load is a sink.
# Cells are kept as {level output parent_output parity input}, sinks as {pin depth
# leaf_output parity}.
set roots {g0 g1 g2 fabric}
set block [ord::get_db_block]
proc walk_tree {root} {
  global clock_root_pin
  set name u_clocks.u_root_mux_$root.u_cell
  if {![regexp $::clock_root_pattern $name] || [$::block findInst $name] eq "NULL"} {
    fail "no root mux $name"
  }
  set top [get_pins $name/$clock_root_pin]
  set net [$top net]
  if {$net eq "NULL" || $net eq ""} {
    fail "root mux $name drives no net"
  }

  # Follow the group balance buffers to the tree root
  set trunk [list $top]
  while {1} {
    set loads [loads_of $net]
    set next [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match clock_balance_* [get_full_name [$next instance]]]} {
      break
    }
    set driver [output_of [$next instance]]
    lappend trunk $driver
    set net [$driver net]
  }
  set root_net $net

  # Walk down level by level
  set parity 0
  foreach pin $trunk {
    set parity [expr {$parity ^ [is_inverter $pin]}]
  }
  set cells {}
  set sinks {}
  set level 0
  set frontier [list [list [lindex $trunk end] $parity]]
  while {[llength $frontier] > 0} {
    set next_frontier {}
    foreach item $frontier {
      lassign $item driver parity
      foreach load [loads_of [$driver net]] {
        if {[is_repeater $load]} {
          set output [output_of [$load instance]]
          set cell_parity [expr {$parity ^ [is_inverter $load]}]
          lappend cells [list [expr {$level + 1}] $output $driver $cell_parity $load]
          lappend next_frontier [list $output $cell_parity]
        } else {
          lappend sinks [list $load $level $driver $parity]
        }
      }
    }
    set frontier $next_frontier
    incr level
  }
  set depth [expr {$level - 1}]
  if {[llength $sinks] == 0} {
    fail "the tree of $root has no sinks"
  }
  for {set index 1} {$index <= max($depth, 1)} {incr index} {
    set count [llength [lsearch -all -index 0 $cells $index]]
    if {$count == 0} {
      set direct [llength [lsearch -all -index 1 $sinks 0]]
      fail "level $index of the tree of $root is empty: root net [get_full_name $root_net] drives $direct sinks directly"
    }
  }
  return [dict create trunk $trunk root_net $root_net cells $cells sinks $sinks depth $depth]
}

if {$mode eq "func"} {
  set trees [dict create]
  foreach root $roots {
    puts "Walking the tree of $root"
    dict set trees $root [walk_tree $root]
  }

  # Time the routed wires at the slow corner
  puts "Reading $spef_file"
  read_spef $spef_file
  say "Clock trees of $db_file, functional mode, slow corner"
  say "Parasitics from $spef_file."
  say "Arrivals are late (derated) edges from the clock port that reach the sinks rising."
  say "A cell's delay runs from the output of the cell before it, so it holds the wire to"
  say "its input (wire_ns). wire_um is the routed length of the net that the cell drives,"
  say "in_slew the slew at the cell's input and slew_ns that at its output. The driving"
  say "cell that the constraints put on a clock port shows as wire before its port buffer."

  set register_clocks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
  }
  set sram_pins {}
  set sink_arrivals [dict create]
  dict for {root tree} $trees {
    set trunk [dict get $tree trunk]
    set cells [dict get $tree cells]
    set sinks [dict get $tree sinks]
    set depth [dict get $tree depth]

    # Path from the port, from the timer's path to the root mux
    set path [sta::vertex_worst_arrival_path_rf [lindex [[lindex $trunk 0] vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
      fail "timing gives no arrival at the root mux of $root"
    }
    set upstream {}
    foreach pin [lreverse [$path pins]] {
      if {[$pin is_top_level_port] || [$pin is_driver]} {
        lappend upstream $pin
      }
    }
    set upstream [lrange $upstream 0 end-1]
    if {[llength $upstream] == 0 || ![[lindex $upstream 0] is_top_level_port]} {
      fail "timing gives no arrival from a clock port at the root mux of $root"
    }
    set port [get_full_name [lindex $upstream 0]]
    say ""
    say "Tree of $root: port $port, root u_clocks.u_root_mux_$root.u_cell, tree root net [get_full_name [dict get $tree root_net]]"
    say ""
    say "Path from the port"
    say [format "%-40s %-22s %6s %9s %8s %8s %8s %8s %10s" pin cell fanout wire_um in_slew slew_ns wire_ns delay_ns arrival_ns]
    set previous_time 0.0
    set previous_net ""
    set parity 0
    foreach pin [concat $upstream $trunk] {
      set net [net_of $pin]
      if {[$pin is_top_level_port]} {
        set cell port
        set input_slew [format %8s -]
        set input_time 0.0
      } else {
        set cell [master_of $pin]
        set input [input_on [$pin instance] $previous_net]
        set input_slew [format %8.3f [slew $input $parity]]
        set input_time [arrival $input $parity]
        set parity [expr {$parity ^ [is_inverter $pin]}]
      }
      set time [arrival $pin $parity]
      say [format "%-40s %-22s %6d %9.1f %s %8.3f %8.3f %8.3f %10.3f" [get_full_name $pin] $cell [llength [loads_of $net]] \
        [wire_length $net] $input_slew [slew $pin $parity] [expr {$input_time - $previous_time}] \
        [expr {$time - $previous_time}] $time]
      set previous_time $time
      set previous_net $net
    }
    set root_arrival $previous_time

    # Levels
    set time_of [dict create [lindex $trunk end] $root_arrival]
    foreach cell $cells {
      lassign $cell level output driver cell_parity
      dict set time_of $output [arrival $output $cell_parity]
    }
    say ""
    say "Levels"
    say [format "%-6s %6s %14s %14s %14s %14s %8s %10s  %s" level cells fanout wire_um wire_ns delay_ns slew_ns arrival_ns masters]
    say [format "%-6s %6s %14s %14s %14s %14s %8s %10s" "" "" min/mean/max mean/max mean/max mean/max max mean]
    for {set level 1} {$level <= $depth} {incr level} {
      set fanouts {}
      set wires {}
      set wire_times {}
      set delays {}
      set slews {}
      set times {}
      set masters {}
      foreach index [lsearch -all -index 0 $cells $level] {
        lassign [lindex $cells $index] - output driver cell_parity input
        set net [$output net]
        set driver_time [dict get $time_of $driver]
        lappend fanouts [llength [loads_of $net]]
        lappend wires [wire_length $net]
        lappend wire_times [expr {[arrival $input [expr {$cell_parity ^ [is_inverter $output]}]] - $driver_time}]
        lappend delays [expr {[dict get $time_of $output] - $driver_time}]
        lappend slews [slew $output $cell_parity]
        lappend times [dict get $time_of $output]
        lappend masters [master_of $output]
      }
      lassign [stats $fanouts] count fanout_min fanout_mean fanout_max
      lassign [stats $wires] - - wire_mean wire_max
      lassign [stats $wire_times] - - wire_time_mean wire_time_max
      lassign [stats $delays] - - delay_mean delay_max
      lassign [stats $slews] - - - slew_max
      lassign [stats $times] - - time_mean
      set kinds {}
      foreach {master number} [tally $masters] {
        lappend kinds "$master $number"
      }
      say [format "%-6d %6d %14s %14s %14s %14s %8.3f %10.3f  %s" $level $count \
        [format "%d/%.2f/%d" $fanout_min $fanout_mean $fanout_max] \
        [format "%.1f/%.1f" $wire_mean $wire_max] [format "%.3f/%.3f" $wire_time_mean $wire_time_max] \
        [format "%.3f/%.3f" $delay_mean $delay_max] $slew_max $time_mean [join $kinds ", "]]
    }

    # Sinks and the last wire
    check_arrivals "the tree of $root"
    set last_wires {}
    set sink_slews {}
    set insertion {}
    set depths {}
    set kinds {}
    foreach sink $sinks {
      lassign $sink pin level driver parity
      set time [arrival $pin $parity]
      lappend last_wires [expr {$time - [dict get $time_of $driver]}]
      lappend sink_slews [slew $pin $parity]
      lappend depths $level
      set kind [sink_kind $pin]
      lappend kinds $kind
      if {$kind in {flop sram}} {
        lappend insertion $time
      }
      dict set sink_arrivals [get_full_name $pin] $time
      if {$kind eq "sram"} {
        lappend sram_pins [list $pin $root $level $driver $time]
      }
    }
    check_arrivals "the sinks of $root"
    lassign [stats $last_wires] count - wire_mean wire_max
    lassign [stats $sink_slews] - - - slew_max
    set last_wire [format "%.3f/%.3f" $wire_mean $wire_max]
    say [format "%-6s %6d %14s %14s %14s %14s %8.3f" sinks $count - - $last_wire $last_wire $slew_max]
    say ""
    set pairs {}
    foreach {kind number} [tally $kinds] {
      lappend pairs "$kind $number"
    }
    say "Sinks: [join $pairs {, }]"
    set pairs {}
    foreach {level number} [tally $depths] {
      lappend pairs "$level: $number"
    }
    say "Sink depth in cells below the tree root: [join $pairs {, }]"
    lassign [stats $insertion] count insertion_min insertion_mean insertion_max
    say [format "Insertion at %d flop and SRAM clock pins: mean %.3f ns, min %.3f ns, max %.3f ns, spread %.3f ns" \
      $count $insertion_mean $insertion_min $insertion_max [expr {$insertion_max - $insertion_min}]]

    # Leaves
    set leaves [dict create]
    foreach sink $sinks {
      lassign $sink pin level driver
      dict lappend leaves $driver $pin
    }
    set masters {}
    set levels {}
    set counts {}
    set half_perimeters {}
    set diameters {}
    set level_of [dict create]
    foreach cell $cells {
      dict set level_of [lindex $cell 1] [lindex $cell 0]
    }
    dict for {driver pins} $leaves {
      lappend masters [master_of $driver]
      lappend levels [expr {[dict exists $level_of $driver] ? [dict get $level_of $driver] : 0}]
      lappend counts [llength $pins]
      lassign [spans [concat [list $driver] $pins]] half_perimeter -
      lassign [spans $pins] - diameter
      lappend half_perimeters $half_perimeter
      lappend diameters $diameter
    }
    lassign [stats $counts] leaf_count count_min count_mean count_max
    lassign [stats $half_perimeters] - - half_perimeter_mean half_perimeter_max
    lassign [stats $diameters] - - diameter_mean diameter_max
    set pairs {}
    foreach {master number} [tally $masters] {
      lappend pairs "$master $number"
    }
    say "Leaves: $leaf_count, [join $pairs {, }]"
    set pairs {}
    foreach {level number} [tally $levels] {
      lappend pairs "$level: $number"
    }
    say "Leaf level: [join $pairs {, }]"
    set pairs {}
    foreach {number leaves_with} [tally $counts] {
      lappend pairs "$number: $leaves_with"
    }
    say [format "Sinks per leaf: min %d, mean %.2f, max %d (%s)" $count_min $count_mean $count_max [join $pairs ", "]]
    say [format "Leaf net half-perimeter: mean %.1f um, max %.1f um. Sink diameter: mean %.1f um, max %.1f um" \
      $half_perimeter_mean $half_perimeter_max $diameter_mean $diameter_max]
  }

  # SRAM clock pins against their read registers
  say ""
  say "SRAM clock pins"
  say [format "%-44s %-6s %5s %-30s %-14s %6s %10s %9s %10s %8s" pin group depth leaf leaf_cell fanout arrival_ns registers mean_ns early_ns]
  foreach item $sram_pins {
    lassign $item pin root level driver time
    set name [get_full_name $pin]
    set wrapper [string range [get_full_name [$pin instance]] 0 end-[string length .u_macro]]
    set register_times {}
    dict for {sink sink_time} $sink_arrivals {
      if {[string first $wrapper. $sink] == 0 && [string match *read_data* $sink]} {
        lappend register_times $sink_time
      }
    }
    if {[llength $register_times] == 0} {
      fail "no read register of $wrapper among the sinks"
    }
    lassign [stats $register_times] count - register_mean
    say [format "%-44s %-6s %5d %-30s %-14s %6d %10.3f %9d %10.3f %+8.3f" $name $root $level \
      [get_full_name [$driver instance]] [master_of $driver] [llength [loads_of [$driver net]]] \
      $time $count $register_mean [expr {$register_mean - $time}]]
  }
  say ""
  say "Early: how much earlier the SRAM clock pin is than the mean of its wrapper's read registers."
} else {
  # Time the stagger path at the slow corner
  puts "Reading $spef_file"
  read_spef $spef_file
  say "Stagger path of $db_file, shift mode, slow corner"
  say "Parasitics from $spef_file. Arrivals are late (derated) edges of scan_clk."
  say ""
  set stagger {}
  foreach inst [$block getInsts] {
    if {[regexp $stagger_pattern [$inst getName]]} {
      lappend stagger [$inst getName]
    }
  }
  if {[llength $stagger] == 0} {
    fail "no cell matches $stagger_pattern"
  }

  # Take each cell's delay from the pin before it on the timer's path
  set rows {}
  foreach name [concat $stagger [lmap root $roots {string cat u_clocks.u_root_mux_ $root .u_cell}]] {
    set inst [sta::find_instance [string map {\\ {}} $name]]
    if {$inst eq "NULL" || $inst eq ""} {
      fail "no cell $name"
    }
    set pin [output_of $inst]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
      fail "timing gives no arrival at [get_full_name $pin]"
    }
    set from [lindex [$path pins] 2]

    # A group clock's path starts at its root mux, so take the mux's latest input there
    if {$from eq ""} {
      set latest ""
      foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        set value [$input arrival rise max]
        if {abs($value) < 1e-6 && ($latest eq "" || $value > [lindex $latest 0])} {
          set latest [list $value $input]
        }
      }
      if {$latest eq ""} {
        fail "timing gives no arrival at an input of [get_full_name $inst]"
      }
      foreach driver [get_pins -of_objects [net_of [lindex $latest 1]]] {
        if {[$driver is_driver]} {
          set from $driver
        }
      }
    }
    lappend rows [list [arrival $pin 0] [arrival $pin 1] $pin [arrival $from 0] $from]
  }
  set port_pin [sta::find_pin scan_clk]
  set port_buffer [output_of [[lindex [loads_of [net_of $port_pin]] 0] instance]]
  lappend rows [list [arrival $port_buffer 0] [arrival $port_buffer 1] $port_buffer [arrival $port_pin 0] $port_pin]
  check_arrivals "the stagger path"
  set rows [lsort -real -index 0 $rows]

  # Show each step as one line
  proc step_line {step stages} {
    set delays [lmap row $stages {expr {[lindex $row 0] - [lindex $row 3]}}]
    lassign [stats $delays] count - - delay_max
    lassign [lindex $stages end] rise fall pin
    set from [lindex $stages 0 4]
    say [format "%-36s %-22s %6d %-36s %8.3f %8.3f %8.3f %9.3f" u_clocks.$step [master_of $pin] $count \
      [get_full_name $from] $rise $fall [expr {$rise - [lindex $stages 0 3]}] $delay_max]
  }
  say [format "%-36s %-22s %6s %-36s %8s %8s %8s %9s" "pin or step" cell stages from rise_ns fall_ns delay_ns stage_max]
  set steps [dict create]
  foreach row $rows {
    set name [get_full_name [lindex $row 2]]
    if {[regexp {^u_clocks\.(u_step\d)\.} $name -> step]} {
      dict lappend steps $step $row
    }
  }
  set shown {}
  foreach row $rows {
    lassign $row rise fall pin from_time from
    set name [get_full_name $pin]
    if {[regexp {^u_clocks\.(u_step\d)\.} $name -> step]} {
      if {$step ni $shown} {
        step_line $step [dict get $steps $step]
        lappend shown $step
      }
      continue
    }
    say [format "%-36s %-22s %6d %-36s %8.3f %8.3f %8.3f" $name [master_of $pin] 1 [get_full_name $from] \
      $rise $fall [expr {$rise - $from_time}]]
  }
  say ""
  say "Delay: the rising edge from the pin in the column from. A step's stages are"
  say "summed on one line, and stage_max is its slowest stage."
}
say ""
say "PASS: clock tree levels of $db_file read in $mode mode"
