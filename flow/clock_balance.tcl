# Balance of the group trees of clk

# Mean clock arrival at the flops of each group, the SRAMs left out
proc group_latencies {roots} {
  set sums [dict create]
  set counts [dict create]
  foreach root $roots {
    dict set sums $root 0.0
    dict set counts $root 0
  }
  foreach pin [all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    foreach step [$path pins] {
      if {[regexp {^u_clocks\.u_root_mux_(\w+)\.u_cell/X$} [get_full_name $step] -> root]} {
        if {$root in $roots && ![string match RM_* [[[$pin instance] liberty_cell] name]]} {
          dict incr counts $root
          dict set sums $root [expr {[dict get $sums $root] + [$path arrival] * 1e9}]
        }
        break
      }
    }
  }
  set means [dict create]
  foreach root $roots {
    if {[dict get $counts $root] == 0} {
      error "no flop is clocked through the root mux of $root"
    }
    dict set means $root [expr {[dict get $sums $root] / [dict get $counts $root]}]
  }
  return $means
}

proc report_group_latencies {means how} {
  set line "Group latency at the flops ($how):"
  dict for {root mean} $means {
    append line [format " %s %.3f ns" $root $mean]
  }
  puts $line
}

# Delay a group's whole tree by one buffer after its root mux
proc delay_group {root} {
  global clock_root_pin clock_balance_cell
  set mux [[ord::get_db_block] findInst u_clocks.u_root_mux_$root.u_cell]
  set net [[$mux findITerm $clock_root_pin] getNet]
  set origin [$mux getOrigin]
  set location [list [microns [lindex $origin 0]] [microns [lindex $origin 1]]]
  insert_buffer -net [$net getName] -buffer_cell $clock_balance_cell -location $location \
    -buffer_name clock_balance_${root}_ -net_name clock_balance_${root}_
}
