# A hand-off SDC read alone, at one corner, on the routed level and its extraction: its worst setup and
# hold slack must equal those that the constraints gave when the file was written.

set corner $::env(CHECK_CORNER)
set tolerance_ps $::env(CHECK_TOLERANCE_PS)

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# EXPECTED
set expected {}
set file [open $::env(CHECK_SLACK)]
foreach line [split [read $file] \n] {
    if {[regexp {^(\w+) setup (\S+) hold (\S+)$} $line -> name setup hold]} {
        dict set expected $name [list $setup $hold]
    } elseif {[string trim $line] ne ""} {
        puts "HANDOFF SDC FAIL: unread line in $::env(CHECK_SLACK): $line"
        exit 1
    }
}
close $file
if {![dict exists $expected $corner]} {
    puts "HANDOFF SDC FAIL: no $corner figures in $::env(CHECK_SLACK)"
    exit 1
}
lassign [dict get $expected $corner] expected_setup expected_hold

# COMPARISON
set clocks [llength [all_clocks]]
set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "%s %s: %d clocks, setup %.2f ps (written with %.2f), hold %.2f ps (written with %.2f)" \
    [file tail $::env(CHECK_SDC)] $corner $clocks $setup $expected_setup $hold $expected_hold]
if {!$clocks || abs($setup - $expected_setup) > $tolerance_ps || abs($hold - $expected_hold) > $tolerance_ps} {
    puts "HANDOFF SDC FAIL $line"
    exit 1
}
puts "HANDOFF SDC PASS $line"
