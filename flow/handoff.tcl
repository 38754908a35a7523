# Hand-off views

source flow/settings/design.tcl
set build $::env(BUILD)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)

# Read one corner alone, since with several loaded a view takes the slow delays
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
switch $corner {
  slow {
    set libs [concat $slow_lib $macro_slow_libs]
  }
  fast {
    set libs [concat $fast_lib $macro_fast_libs]
  }
  default {
    error "no corner $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/final.odb

# Time the routed design in functional mode, with the corner's scaled extraction
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max
report_worst_slack -min

# Write the timing view, and the abstract once
file mkdir $build/handoff
write_timing_model -library_name peq_$corner $build/handoff/peq_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/handoff/peq.lef
}
