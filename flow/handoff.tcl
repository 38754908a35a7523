# Hand-off views

source flow/settings/design.tcl
set build $::env(BUILD)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF)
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

# Time the routed design in functional mode, with the corner's scaled extraction.
# The constraints are the hand-off ones without a driving cell on the clock ports,
# because the model would count that cell into every arc.
read_spef $handoff/peq_$corner.spef
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the timing view, and the abstract once
write_timing_model -library_name peq_$corner $handoff/peq_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/peq.lef
}
