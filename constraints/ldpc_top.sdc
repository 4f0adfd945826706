# MODE
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift capture}} {
    error "ldpc_top.sdc: unknown mode $sdc_mode"
}

# CLOCKS
# Setup uncertainty is 3% of each period, rounded up to 0.1 ps.
if {$sdc_mode eq "shift"} {
    set shift_period 2500.0
    foreach phase {0 1 2 3} {
        set rise [expr {$phase * $shift_period / 4}]
        create_clock -name shift_clk$phase -period $shift_period \
            -waveform [list $rise [expr {$rise + $shift_period / 2}]] [get_ports shift_clk$phase]
    }
    set_clock_uncertainty -setup 75.0 [get_clocks shift_clk*]

    # The whole top shifts on phase 0, and scan_out leaves from a flop on tile 3's phase.
    set core_clock shift_clk0
    set core_period $shift_period
    set ahb_clock shift_clk0
    set ahb_period $shift_period
    set scan_out_clock shift_clk3
} else {
    create_clock -name clk -period 677.9 [get_ports clk]
    create_clock -name hclk -period 1333.0 [get_ports hclk]
    set_clock_uncertainty -setup 20.4 [get_clocks clk]
    set_clock_uncertainty -setup 40.0 [get_clocks hclk]
    set core_clock clk
    set core_period 677.9
    set ahb_clock hclk
    set ahb_period 1333.0
    set scan_out_clock clk
}
set_clock_uncertainty -hold 8.0 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
if {$sdc_mode eq "func"} {
    # Functional: the clock muxes pick clk and hclk, the reset synchroniser drives the core reset,
    # and the clock gates and scan flops follow their functional inputs.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The shift phases run only while shifting and rest low otherwise.
    set_case_analysis 0 [get_ports shift_clk*]
} elseif {$sdc_mode eq "shift"} {
    # Shift: every clock mux picks its shift phase, every gate is held open, and scan flops load their
    # scan inputs.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds clk and hclk low while it shifts.
    set_case_analysis 0 [get_ports {clk hclk}]
} else {
    # Capture: the muxes pick clk and hclk again, the core reset comes from the pin, and the clock gates
    # and scan flops follow their functional inputs, as in function mode.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The shift phases rest low between shifts.
    set_case_analysis 0 [get_ports shift_clk*]
    # The tester keeps rst_n released through the launch and capture pulses, so the reset that the
    # bypass hands to every control flop in test mode is static here.
    set_case_analysis 1 [get_ports rst_n]
}

# CLOCK GATES AND TILE INPUTS WHILE SHIFTING
if {$sdc_mode eq "shift"} {
    # While shifting, every register takes its scan input and every clock gate is held open by scan_en,
    # its test enable, so nothing samples the tiles' functional inputs and outputs, the framer ports or
    # the gates' enables. Each tile shifts on its own phase, and these paths keep only a bound, with no hold check.
    # One phase step would be safe. Two are taken, because the tiles' outputs carry the functional
    # mode's hold delay, about 850 ps from a tile's clock pin at SS.
    set shift_bound [expr {$shift_period / 2}]
    set tile_inputs [get_pins {slice*.u_tile/rst_n slice*.u_tile/in_*}]
    set_max_delay $shift_bound -ignore_clock_latency -to $tile_inputs
    set_false_path -hold -to $tile_inputs

    # Tile outputs into output stage 1
    set tile_outputs [get_pins {slice*.u_tile/out_*}]
    set_max_delay $shift_bound -ignore_clock_latency -through $tile_outputs
    set_false_path -hold -through $tile_outputs

    # Registers into the enables of the top's clock gates, those of the tiles' clocks among them. The
    # reset ports reach only gates on phase 0 and stay timed there.
    set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
    set_max_delay $shift_bound -ignore_clock_latency -from [all_registers] -to $gate_enables
    set_false_path -hold -from [all_registers] -to $gate_enables

    # A bound from a port counts the port's input delay of half a period, so the framer ports get the
    # same two phase steps on top of it.
    set framer_inputs [get_ports {fr_valid* fr_start* fr_data*}]
    set_max_delay [expr {$shift_period / 2 + $shift_bound}] -ignore_clock_latency -from $framer_inputs
    set_false_path -hold -from $framer_inputs
}

# PORT LOADS AND DRIVERS
set_load 10.0 [all_outputs]
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
# Each budget is a share of the period of the clock that captures or launches the port's data,
# counted from that clock's mean arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set ahb_outside [at_mean_arrival $ahb_clock]
set scan_out_outside [at_mean_arrival $scan_out_clock]

# Framer and line mapper
set framer_ports [get_ports {fr_valid* fr_start* fr_data*}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $framer_ports
set_input_delay {*}$core_outside -min 0.0 $framer_ports

set line_mapper_ports [get_ports {lm_valid* lm_parity*}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $line_mapper_ports
set_output_delay {*}$core_outside -min 0.0 $line_mapper_ports

# AHB-Lite
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$ahb_outside -max [expr {0.50 * $ahb_period}] $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$ahb_outside -max [expr {0.50 * $ahb_period}] $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Test and reset
set test_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

set_output_delay {*}$scan_out_outside -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$scan_out_outside -min 0.0 [get_ports scan_out*]

# CROSSINGS BETWEEN clk AND hclk
# Only func and capture run the two clocks apart; in shift both domains run on phase 0. Each crossing
# is bounded to one clk period, shorter than a cycle of either clock, and has no hold check, since the
# two clocks have no phase relation.
if {$sdc_mode ne "shift"} {
    # The ENABLE bits and the snapshot request enter two-flop synchronisers on clk.
    set into_core [get_cells {slice*.u_control.u_enable_sync.u_capture u_counters.u_request_sync.u_capture}]
    if {[llength $into_core] != 9} {
        error "ldpc_top.sdc: [llength $into_core] synchronisers into clk, expected 9"
    }
    # Bound into the clk synchronisers, no hold check
    set_max_delay 677.9 -ignore_clock_latency -from [get_clocks hclk] -to $into_core
    set_false_path -hold -from [get_clocks hclk] -to $into_core

    # The acknowledge enters a synchroniser on hclk, and the shadow counts are copied to hclk only while
    # the acknowledge holds them still.
    set into_ahb [get_cells {u_ahb.u_ack_sync.u_capture u_ahb.copy_q*}]
    if {[llength $into_ahb] != 257} {
        error "ldpc_top.sdc: [llength $into_ahb] registers take data from clk into hclk, expected 257"
    }
    # Bound into the hclk synchroniser and copies, no hold check
    set_max_delay 677.9 -ignore_clock_latency -from [get_clocks clk] -to $into_ahb
    set_false_path -hold -from [get_clocks clk] -to $into_ahb
}

# SCAN PATHS OUTSIDE SHIFT
# The top chains stay timed on the functional clocks, where their links are short. Where a top chain
# passes between the clk and hclk domains the link is a crossing like the others.
if {$sdc_mode ne "shift"} {
    # Links from a flop of the register slave into a core scan flop. Every top chain ends on a core
    # flop, so none of them reaches a lockup latch.
    set scan_ends [get_pins -quiet -filter {full_name !~ u_ahb.*} */SI]
    set_max_delay 677.9 -ignore_clock_latency -from [get_clocks hclk] -to $scan_ends
    set_false_path -hold -from [get_clocks hclk] -to $scan_ends

    # Links from a core flop or a scan_in pin into a flop of the register slave.
    set ahb_scan_inputs [get_pins -quiet u_ahb.*/SI]
    set_max_delay 677.9 -ignore_clock_latency -from [get_clocks clk] -to $ahb_scan_inputs
    set_false_path -hold -from [get_clocks clk] -to $ahb_scan_inputs

    # The tile chains leave each tile from a lockup latch that opens at the falling edge and run to
    # the next tile rows away, which only a shift cycle gives time for. With scan_en low the tiles
    # ignore scan_in, and their scan outputs feed only the next chain and the retiming flops.
    set_false_path -to [get_pins slice*.u_tile/scan_in*]
    # Tile scan outputs into the next tile and the scan_out retiming flops.
    set_false_path -through [get_pins slice*.u_tile/scan_out*]
}
