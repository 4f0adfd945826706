source [file join [file dirname [info script]] common.tcl]

# One mode and one corner a session, on the extracted wires of the stage.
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
set out [open [file join $flow_reports $flow_input.$mode.$corner.clock_slew.txt] w]
foreach entry [lrange $slews 0 19] {
    puts $out [format "%8.1f  %s" {*}$entry]
}
close $out
report_clock_skew -digits 1 > [file join $flow_reports $flow_input.$mode.$corner.skew.txt]

report_stage [dict create clock_slew_ps [format %.1f [lindex $slews 0 0]]] $flow_input.$mode.$corner
