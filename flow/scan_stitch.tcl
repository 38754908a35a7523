# Scan chain stitching

source flow/stage.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
load_stage scan_balance
set db [ord::get_db]
set block [ord::get_db_block]

# Find the clock root behind a clock pin, through buffers, inverters and clock gates
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {iterm} {
  global scan_root_pattern
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp $scan_root_pattern [$inst getName] -> root]} {
      return $root
    }
    set iterm ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Give each root its shift group, by the test clock on its mux
proc root_cell {root} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "u_clocks\\.u_root_mux_${root}\\." [$inst getName]]} {
      return $inst
    }
  }
  error "no clock mux for root $root"
}

proc root_group {root} {
  global scan_root_test_pin scan_groups
  if {[regexp {^g(\d+)$} $root -> group]} {
    return $group
  }
  set test_net [[[root_cell $root] findITerm $scan_root_test_pin] getNet]
  for {set group 0} {$group < $scan_groups} {incr group} {
    if {[[[root_cell g$group] findITerm $scan_root_test_pin] getNet] eq $test_net} {
      return $group
    }
  }
  error "root $root shares its test clock with no group root"
}

# Collect the scan flops by group and root
set scan_masters [dict values $scan_twins]
set by_group [dict create]
set unrooted {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    lappend unrooted [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend by_group [root_group $root] [list $root $x $y $inst]
}
if {[llength $unrooted] > 0} {
  error "[llength $unrooted] flops hang on no clock root, such as [lindex $unrooted 0]"
}

# Order each group's flops: roots kept together, then in bands, snaking east and west
proc snake_order {flops} {
  global scan_band_height
  set band [dbu $scan_band_height]
  set keyed {}
  foreach flop $flops {
    lassign $flop root x y inst
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $root $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [list [lindex $entry 0] [lindex $entry 3]]
  }
  return $ordered
}

# Put each synchronizer's second stage right behind its first, so that the first
# stage's output drives the second stage's data and scan pins alone, and no repair
# buffers it for a scan wire to a far flop
proc pair_synchronizers {ordered} {
  set firsts [dict create]
  foreach entry $ordered {
    if {[regexp {^(.*)\.meta(\\?\[\d+\\?\])?\$} [[lindex $entry 1] getName] -> path bit]} {
      dict set firsts "$path|$bit" [lindex $entry 0]
    }
  }
  set seconds [dict create]
  set deferred [dict create]
  foreach entry $ordered {
    if {[regexp {^(.*)\.stable(\\?\[\d+\\?\])?\$} [[lindex $entry 1] getName] -> path bit]
        && [dict exists $firsts "$path|$bit"] && [dict get $firsts "$path|$bit"] eq [lindex $entry 0]} {
      dict set seconds "$path|$bit" $entry
      dict set deferred [[lindex $entry 1] getName] 1
    }
  }
  set result {}
  foreach entry $ordered {
    set name [[lindex $entry 1] getName]
    if {[dict exists $deferred $name]} {
      continue
    }
    lappend result $entry
    if {[regexp {^(.*)\.meta(\\?\[\d+\\?\])?\$} $name -> path bit] && [dict exists $seconds "$path|$bit"]} {
      lappend result [dict get $seconds "$path|$bit"]
    }
  }
  if {[llength $result] != [llength $ordered]} {
    error "pairing the synchronizer stages lost flops"
  }
  puts "Synchronizer stages paired: [dict size $seconds]"
  return $result
}

# Keep a synchronizer's first stage off the end of a chain
proc settle_chain_end {chain} {
  global sync_first_stage_pattern
  set last [expr {[llength $chain] - 1}]
  if {![regexp $sync_first_stage_pattern [[lindex $chain $last 1] getName]]} {
    return $chain
  }
  for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
    set candidate [lindex $chain $i]
    if {[lindex $candidate 0] eq [lindex $chain $last 0]
        && ![regexp $sync_first_stage_pattern [[lindex $candidate 1] getName]]} {
      set end [lindex $chain $last]
      lset chain $last $candidate
      lset chain $i $end
      return $chain
    }
  }
  error "chain ends on a synchronizer's first stage and no flop can take its place"
}

# Make a fresh net for a chain port, named as the port, and leave the old one to the
# cleanup. An old net that keeps other loads, such as a tie shared with other
# constants, is renamed, since a net named as a port bit but apart from it reads as
# a second driver of that port.
set dropped {}
proc port_net {port_name} {
  global dropped
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    lappend dropped $old
  }
  set other [$block findNet $port_name]
  if {$other ne "NULL"} {
    $other rename "[string map {[ _ ] {}} $port_name]_rtl"
  }
  set net [odb::dbNet_create $block $port_name]
  $bterm connect $net
  return $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc json_name {name} {
  return "\"[string map {\\ {}} $name]\""
}

# Stitch the chains, with a lockup latch where a chain changes clock tree
set scan_en_net [[$block findBTerm scan_en] getNet]
# Each scan output passes an AND gate with test_mode, so that it stays low outside test
set test_mode_net [[$block findBTerm test_mode] getNet]
set tie_net [$block findNet scan_tie_low]
set lockup_master [$db findMaster $scan_lockup_cell]
set tie_high_master [$db findMaster $scan_tie_high_cell]
set described {}
set lengths {}
set lockups 0
for {set group 0} {$group < $scan_groups} {incr group} {
  if {![dict exists $by_group $group]} {
    error "shift group $group has no flops"
  }
  set ordered [pair_synchronizers [snake_order [dict get $by_group $group]]]
  set count [llength $ordered]
  set start 0
  for {set k 0} {$k < $scan_chains_per_group} {incr k} {
    set chain_index [expr {$group * $scan_chains_per_group + $k}]
    set end [expr {($count * ($k + 1)) / $scan_chains_per_group}]
    set chain [settle_chain_end [lrange $ordered $start [expr {$end - 1}]]]
    set start $end
    set net [port_net "scan_in\[$chain_index\]"]
    set previous_root ""
    set previous_flop ""
    set cells {}
    set latches {}
    foreach entry $chain {
      lassign $entry root flop
      if {$previous_root ne "" && $root ne $previous_root} {
        set name scan_lockup_$chain_index
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_high_master ${name}_tie]
        set tie_out [new_net ${name}_reset]
        [$tie findITerm $scan_tie_high_pin] connect $tie_out
        [$latch findITerm RESET_B] connect $tie_out
        [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [new_net ${name}_out]
        [$latch findITerm Q] connect $net
        lassign [$previous_flop getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend latches [json_name $name]
      }
      [$flop findITerm SCD] disconnect
      [$flop findITerm SCD] connect $net
      [$flop findITerm SCE] disconnect
      [$flop findITerm SCE] connect $scan_en_net
      lappend cells [json_name [$flop getName]]
      set q [$flop findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [new_net scan_chain_q_[llength $lengths]_[$flop getId]]
        $q connect $net
      }
      set previous_root $root
      set previous_flop $flop
    }
    set out [port_net "scan_out\[$chain_index\]"]
    set driver [$q getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_gate_cell] scan_out_gate_$chain_index]
    [$buffer findITerm A] connect $driver
    [$buffer findITerm B] connect $test_mode_net
    [$buffer findITerm X] connect $out
    lassign [$previous_flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $chain]
    lappend described [format {{"index": %d, "group": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "lockup": [%s], "cells": [%s]}} \
      $chain_index $group $chain_index $chain_index [llength $chain] [join $latches ", "] [join $cells ", "]]
    incr lockups [llength $latches]
  }
  puts [format "Group %d: %d flops in %d chains" $group $count $scan_chains_per_group]
}

# Describe the chains, scan input first, for the shift simulation and the checks
set description [open $build/scan_chains.json w]
puts $description "{\"chains\": \[\n[join $described ",\n"]\n\]}"
close $description

# Remove the scan tie and what drove the chain ports before
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net
proc sweep {net} {
  if {[$net getBTerms] ne "" } {
    return
  }
  set driver [driver_of $net]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      return
    }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        sweep $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach net $dropped {
  sweep $net
}

# Join the new cells to the supply
global_connect

# Check the result
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "Chains: [llength $lengths], $shortest to $longest flops, $lockups lockup latches"
set loose 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    if {[[$inst findITerm SCE] getNet] ne $scan_en_net || [[$inst findITerm SCD] getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose scan flops are not stitched"
}

save_stage scan_stitch
