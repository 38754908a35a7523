# Hand-off mode constraints

source flow/stage.tcl
set mode $::env(HANDOFF_MODE)
set mode_sdc $::env(HANDOFF_SDC)
set record_path $::env(HANDOFF_RECORD)

# Read both corners, so that each port budget counts from a register whose clock
# arrival is near the mean at both
read_corner_libraries
read_db $build/final.odb
read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(HANDOFF_SPEF_FAST)
set ::clock_tree_built 1

# Write the constraints as they stand, one logical command a line
proc written {} {
  set path $::record_path.now
  write_sdc -digits 4 $path
  set file [open $path]
  set text [read $file]
  close $file
  file delete $path
  regsub -all {\\\n\s*} $text { } text
  set lines {}
  foreach line [split $text \n] {
    if {$line ne "" && ![string match #* $line] && $line ne "current_design $::design"} {
      lappend lines $line
    }
  }
  return $lines
}

proc emit {kind text} {
  puts $::record "$kind\t$text"
}

# Run one command and record the constraints it adds and takes away
proc apply {command} {
  set before [written]
  uplevel #0 $command
  set after [written]
  set old [dict create]
  foreach line $before {
    dict set old $line 1
  }
  set new [dict create]
  foreach line $after {
    dict set new $line 1
    if {![dict exists $old $line]} {
      emit add $line
    }
  }
  foreach line $before {
    if {![dict exists $new $line]} {
      emit drop $line
    }
  }
}

# Read an SDC file paragraph by paragraph, following the SDC files it sources, so
# that each written constraint keeps the comment above the command that made it
proc read_constraints {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set previous [info script]
  info script $path
  emit file $path
  set command ""
  foreach line [concat $lines {{}}] {
    if {$command ne ""} {
      append command \n $line
    } elseif {[string trim $line] eq ""} {
      emit break {}
      continue
    } elseif {[string match #* [string trim $line]]} {
      emit comment [string trim $line]
      continue
    } else {
      set command $line
    }
    if {![info complete $command] || [string index $command end] eq "\\"} {
      continue
    }
    regsub -all {\\\n\s*} $command { } joined
    if {[regexp {^source\s+(.*)$} $joined -> argument]} {
      set sourced [uplevel #0 [list subst $argument]]
      if {[file extension $sourced] eq ".sdc"} {
        read_constraints $sourced
        emit file $path
        set command ""
        continue
      }
    }
    emit command [string map {\n { }} $joined]
    apply $command
    set command ""
  }
  emit end $path
  info script $previous
}

set record [open $record_path w]
read_constraints $mode_sdc

# Propagate every clock through the routed trees
emit file (routed)
emit comment "# Propagate every clock through the routed trees"
emit command "set_propagated_clock \[all_clocks\]"
apply {set_propagated_clock [all_clocks]}
emit end (routed)

# Keep the whole set as written, to compare the hand-off file with
set whole [open $::env(HANDOFF_WRITTEN) w]
puts $whole [join [written] \n]
close $whole
close $record

report_worst_slack -max
report_worst_slack -min
puts "Recorded $mode mode in $record_path"
