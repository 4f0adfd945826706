source [file join [file dirname [info script]] .. common.tcl]
source [file join $::env(FLOW_DIR) routing.tcl]

load_stage

set_top_routing
reserve_hold_room

# PORT BUFFERS
# An input that reaches logic gets a buffer beside its pin, so that the pin drives one known load.
# Inputs that reach only registers and buffers, and the clocks, keep their nets. Repair would take
# these buffers out again as needless (runs 024 and 025: 13 address bits, then fr_valid[1]), so they
# are kept.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|hclk|shift_clk\d)$} $name]} continue
    set logic 0
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            lappend buffers [get_cells [string map {\\ {}} [[$iterm getInst] getName]]]
        } elseif {![$master isSequential]} {
            set logic 1
        }
    }
    if {!$logic} {
        foreach buffer $buffers {
            set_dont_touch $buffer
        }
        continue
    }
    set box [$bterm getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $name]] \
        -location $location -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    incr port_buffers
}
puts "port buffers: $port_buffers inputs buffered"

# DESIGN REPAIR
set repair_design_options {}
flow_hook place
estimate_parasitics -placement
repair_design {*}$repair_design_options

# TIMING REPAIR
# The core reset reaches control flops all over the die, further than buffering for slew alone brings
# within a clk period. One round of repair left its trees 40 to 150 ps short, depending on where
# legalisation put their buffers; a second round on the legal placement closes them.
repair_timing -setup -setup_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage

# ROUTABILITY
# A global route of the saved placement, for its overflow alone.
set congestion [file join $flow_reports $flow_output.congestion.rpt]
global_route -allow_congestion -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
    set report [open $congestion]
    foreach line [split [read $report] \n] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $report
}
report_stage [dict create overflow $overflow]

# SHIFT MODE
# The tile chains are timed in shift alone, where a link between tile rows has one phase step. This
# stage repairs func only; the slack of both modes goes into a report of its own for the later stages,
# which repair both.
set_mode func
read_sdc $::env(FLOW_SDC)
set ::SIGNOFF_MODE shift
read_sdc -mode shift $::env(FLOW_SDC)
unset ::SIGNOFF_MODE
define_scene func -mode func -liberty $::env(FLOW_LIBS_SS)
define_scene shift -mode shift -liberty $::env(FLOW_LIBS_SS)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > [file join $flow_reports $flow_output.modes.txt]
