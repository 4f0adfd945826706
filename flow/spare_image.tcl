set build $::env(FLOW_BUILD)
set stage $::env(FLOW_INPUT)

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def [file join $build $stage.def]

# SPARE CLUSTERS
# Placed cells in grey, blocks in blue and spare cells in red, each spare drawn a micron larger all
# round so that a cluster shows at this scale. Written as a plain pixel map, north row first, for the
# image converter. With IMAGE_MASTERS the cells of those masters are drawn in red instead, the spares
# among them aside, half a micron larger all round.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {double($::env(SPARE_IMAGE_WIDTH)) / [$die dx]}]
set columns [expr {int(ceil([$die dx] * $scale))}]
set rows [expr {int(ceil([$die dy] * $scale))}]
set background [binary format c3 {16 16 16}]
set canvas [lrepeat $rows [lrepeat $columns $background]]

proc paint {box margin colour} {
    global canvas scale columns rows die dbu
    set x0 [expr {max(0, int(([$box xMin] - [$die xMin] - $margin * $dbu) * $scale))}]
    set x1 [expr {min($columns - 1, int(([$box xMax] - [$die xMin] + $margin * $dbu) * $scale))}]
    set y0 [expr {max(0, int(([$box yMin] - [$die yMin] - $margin * $dbu) * $scale))}]
    set y1 [expr {min($rows - 1, int(([$box yMax] - [$die yMin] + $margin * $dbu) * $scale))}]
    for {set row $y0} {$row <= $y1} {incr row} {
        set line [lindex $canvas $row]
        for {set column $x0} {$column <= $x1} {incr column} {
            lset line $column $colour
        }
        lset canvas $row $line
    }
}

set marked_masters [expr {[info exists ::env(IMAGE_MASTERS)] ? $::env(IMAGE_MASTERS) : {}}]
set margin [expr {[llength $marked_masters] ? 0.5 : 1.0}]
proc marked {name} {
    foreach pattern $::marked_masters {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set spare [string match spare_* [$inst getName]]
    if {[llength $marked_masters] ? !$spare && [marked [$master getName]] : $spare} {
        lappend spares $inst
    } elseif {[$master isBlock]} {
        paint [$inst getBBox] 0 [binary format c3 {40 60 120}]
    } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        paint [$inst getBBox] 0 [binary format c3 {110 110 110}]
    }
}
foreach inst $spares {
    paint [$inst getBBox] $margin [binary format c3 {230 30 30}]
}

set map [open $::env(SPARE_IMAGE) w]
fconfigure $map -translation binary
puts -nonewline $map "P6\n$columns $rows\n255\n"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    puts -nonewline $map [join [lindex $canvas $row] ""]
}
close $map
puts "spare image: [llength $spares] cells marked on $columns x $rows pixels"
