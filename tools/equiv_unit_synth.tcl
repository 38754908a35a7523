# Synthesis of one unit for a mutant proof

source flow/settings/design.tcl
source flow/settings/synthesis.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_liberty $slow_lib
set_dont_use -quiet $synth_dont_use

read_rtl -top $::env(EQUIV_UNIT) {*}$::env(RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -stages $::env(EQUIV_STAGES)
write_netlist $build/synth.v
