set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# Slow corner only; the first library gives the units (ps, fF).
foreach lib $::env(FLOW_LIBS_SS) {
    read_liberty $lib
}
set_dont_use $::env(FLOW_DONT_USE)
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}

# DESIGN
read_rtl -top $top {*}$::env(FLOW_RTL)

# REGISTERS
# Every register of the RTL keeps a flop of its own and its polarity, also where it is constant or equal
# to another one, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(FLOW_SDC)

# CLOCK GATES
# The gates that the RTL places stay as they are, also one whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
# The inner stages guide the equivalence check; they leave the netlist as it is.
synthesize -stages $build/1_synth_stages
report_results
report_results > $build/reports/1_synth.txt
report_cell_usage -flat > $build/reports/1_synth_cells.txt
report_estimate > $build/reports/1_synth_estimate.txt
write_netlist $build/1_synth.v
