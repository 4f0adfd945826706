source [file join [file dirname [info script]] common.tcl]

# Static drop of the grid at the planned power, fed at the block's supply pins as the parent feeds them.
# Every cell toggles at one rate, chosen so that the block draws the planned power at the typical corner.
set clock_tree_built 1
load_stage TT [file join $flow_build $flow_input.spef]

# RESISTANCE
# The database has no resistance for the kit's layers. Sheet and cut values come from the platform's
# extraction figures, which give ohms per micron of a minimum-width wire and per cut.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set rc_file [open [file join $flow_platform setRC.tcl]]
set rc_text [read $rc_file]
close $rc_file
foreach {- name kohms} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+)} $rc_text] {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
}
foreach {- name kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
    [$tech findLayer $name] setResistance [expr {$kohms * 1000.0}]
}

# POWER
proc total_power {} {
    with_output_to_variable text {report_power -digits 6}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
        error "no total in the power report"
    }
    return $watts
}

set activity 0.1
for {set round 0} {$round < 8} {incr round} {
    set_power_activity -global -activity $activity
    set power [total_power]
    if {abs($power / $planned_power - 1) < 0.005} break
    set activity [expr {$activity * $planned_power / $power}]
}
if {abs($power / $planned_power - 1) >= 0.005} {
    error "no toggle rate gives the planned power: $power W at $activity"
}

# DROP
set report [open [file join $flow_reports $flow_input.ir.txt] w]
puts $report [format "power %.4f W at a toggle rate of %.3f, supply %.3f V, limit %.2f%%" \
    $power $activity $planned_supply $ir_drop_limit_pct]
set figures [dict create power_mw [format %.1f [expr {$power * 1000}]]]
set failed {}
foreach {net volts} [list VDD $planned_supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach {net volts} [list VDD $planned_supply VSS 0.0] {
    set voltages [file join $flow_reports $flow_input.ir.$net.csv]
    analyze_power_grid -net $net -voltage_file $voltages
    set csv [open $voltages]
    gets $csv
    set worst 0.0
    set where ""
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] instance - - x y voltage
        if {abs($voltage - $volts) > $worst} {
            set worst [expr {abs($voltage - $volts)}]
            set where "$instance ($x, $y)"
        }
    }
    close $csv
    if {$where eq ""} {
        error "no voltages for $net"
    }
    set share [expr {100 * $worst / $planned_supply}]
    puts $report [format "%s: %.2f mV, %.3f%% at %s" $net [expr {$worst * 1000}] $share $where]
    dict set figures ir_${net}_pct [format %.3f $share]
    if {$share > $ir_drop_limit_pct} {
        lappend failed $net
    }
}
close $report
puts "FIGURES $flow_level $flow_input.ir $figures"
if {[llength $failed]} {
    error "static drop over $ir_drop_limit_pct% on [join $failed {, }]"
}
