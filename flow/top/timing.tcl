source [file join [file dirname [info script]] .. common.tcl]
source [file join $::env(FLOW_DIR) hierarchy.tcl]

# One mode and one corner a session, on the extracted wires of the stage, as sign-off times them.
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set ::SIGNOFF_MODE $mode
set clock_tree_built 1
load_stage $corner [file join $flow_build $flow_input.spef]

# CLOCK PINS
# Slew at the register clock pins, worst first.
set slews {}
foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set base [file join $flow_reports $flow_output]
set out [open $base.clock_slew.txt w]
foreach entry [lrange $slews 0 19] {
    puts $out [format "%8.1f  %s" {*}$entry]
}
close $out

# CLOCK ARRIVAL
# The mode's core clock across the hierarchy, and the AHB clock in the modes that have one.
set core_clock [expr {$mode eq "shift" ? "shift_clk0" : "clk"}]
lassign [hierarchy_line $core_clock "" $corner] line spread
set out [open $base.hierarchy.txt w]
puts $out $line
if {$mode ne "shift"} {
    puts $out [lindex [hierarchy_line hclk "" $corner] 0]
}
close $out

# The per-corner spread of clk in the stage's own figures counts the top's registers alone; the
# hierarchy line above replaces it here, since the shift mode has no clk.
unset ::flow_corners
report_stage [dict create clock_slew_ps [format %.1f [lindex $slews 0 0]] hierarchy_skew_ps [format %.1f $spread]] \
    $flow_output
