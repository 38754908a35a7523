# Stage helpers

source flow/settings/design.tcl
set build $::env(BUILD)
set sdc $::env(SDC)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  global tech_lef cell_lef macro_lefs slow_lib macro_slow_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $slow_lib
  foreach lib $macro_slow_libs {
    read_liberty $lib
  }
}

proc load_stage {name} {
  global build sdc rc_file
  read_libraries
  read_db $build/$name.odb
  read_sdc $sdc
  source $rc_file
}

# Read the slow corner for setup and the fast one for hold, for the repairs from the
# clock tree on
proc read_corner_libraries {} {
  global tech_lef cell_lef macro_lefs slow_lib macro_slow_libs fast_lib macro_fast_libs
  define_corners slow fast
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $slow_lib $macro_slow_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_lib $macro_fast_libs] {
    read_liberty -corner fast $lib
  }
}

# Give the cut layers the tech LEF's resistances before an extraction. The platform's
# RC file sets them ten times lower for its wire estimates, and sign-off extracts with
# the LEF's, so that a routed path through many vias read 0.1 ns better here (run t6).
proc use_lef_cut_resistances {} {
  global tech_lef
  set file [open $tech_lef]
  set lines [split [read $file] "\n"]
  close $file
  set layer ""
  set cut 0
  set ohms [dict create]
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> value]} {
      dict set ohms $layer $value
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  set tech [ord::get_db_tech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set name [$layer getName]
    if {![dict exists $ohms $name]} {
      error "tech LEF gives cut layer $name no resistance"
    }
    $layer setResistance [dict get $ohms $name]
    puts "Cut layer $name: [dict get $ohms $name] ohm"
  }
}

# Put each SRAM's read registers, and a gate between, just outside the halo in front
# of the data output that they capture. Placed by their fan-out alone, store SRAM 5's
# registers stood 540 um from its outputs, and that wire took 0.3 ns of a path whose
# SRAM access alone is 6.8 ns (run t6).
proc is_read_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^sg13g2_s?df} $master] && [regexp {\.(a_|b_)?read_data\\?\[} [$inst getName]]}]
}

proc place_read_registers {gap} {
  set block [ord::get_db_block]
  set gap [dbu $gap]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || ![string match *DOUT* [[$iterm getMTerm] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no place for [$macro getName]/[[$iterm getMTerm] getName]"
      }

      # Find the registers, directly or behind one gate
      set cells {}
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro} {
          continue
        }
        if {[is_read_register $inst]} {
          lappend cells $inst
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {![$output isOutputSignal] || $next eq "NULL"} {
            continue
          }
          foreach second [$next getITerms] {
            if {[is_read_register [$second getInst]]} {
              lappend cells [$second getInst] $inst
            }
          }
        }
      }

      # Place them beyond the nearest edge of the SRAM
      set sides [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
        [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
      set side [lindex [lsort -real -stride 2 -index 0 $sides] 1]
      foreach cell [lsort -unique $cells] {
        set cell_box [$cell getBBox]
        set width [expr {[$cell_box xMax] - [$cell_box xMin]}]
        set height [expr {[$cell_box yMax] - [$cell_box yMin]}]
        switch $side {
          bottom { $cell setLocation [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - $height}] }
          top { $cell setLocation [expr {$x - $width / 2}] [expr {[$box yMax] + $gap}] }
          left { $cell setLocation [expr {[$box xMin] - $gap - $width}] [expr {$y - $height / 2}] }
          right { $cell setLocation [expr {[$box xMax] + $gap}] [expr {$y - $height / 2}] }
        }
        $cell setPlacementStatus PLACED
        incr moved
      }
    }
  }
  puts "Read registers and their gates placed in front of the SRAM outputs: $moved"
  if {$moved == 0} {
    error "no SRAM read register found"
  }
}

# Load a stage behind the clock tree: the SDC then takes port budgets from the tree
proc load_clocked_stage {name {sdc_file ""}} {
  global build sdc rc_file
  if {$sdc_file eq ""} {
    set sdc_file $sdc
  }
  read_corner_libraries
  read_db $build/$name.odb
  source $rc_file
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  puts "Saved $build/$name.odb and $name.def"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
