# MODE
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift capture}} {
    error "ldpc_tile.sdc: unknown mode $sdc_mode"
}

# CLOCK
# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
if {$sdc_mode eq "shift"} {
    set clk_period 2500.0
    set clk_setup_uncertainty 75.0
} else {
    set clk_period 677.9
    set clk_setup_uncertainty 20.4
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
if {$sdc_mode eq "shift"} {
    # Shift: every scan flop loads its scan input, and every clock gate is held open by its test enable.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional and capture cycles: scan flops load their data inputs, and the gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT LOADS AND DRIVERS
set data_inputs [all_inputs -no_clocks]
set_load 10.0 [all_outputs]

# The abstract timing views are written without a driver, because its delay would be counted into every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
# Half of the period on each side of the tile, counted from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports {out_valid out_parity*}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_parity*}]

# SCAN OUTPUTS
# Each chain leaves through a lockup latch that opens at the falling edge, and the next chain captures
# at the following rising edge, half a period later. The tile keeps half of that window, so the delay
# outside counts back from the next falling edge: a quarter of the period to the rising edge and another
# quarter for the path beyond the pin.
set_output_delay {*}$outside -clock_fall -max [expr {0.75 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports scan_out*]

if {$sdc_mode ne "shift"} {
    # The tester strobes scan_out only while shifting, so its paths in functional and capture cycles
    # carry no data.
    set_false_path -to [get_ports scan_out*]
}
