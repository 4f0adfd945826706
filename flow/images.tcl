set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_INPUT)

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def [file join $build $stage.def]

# LAYOUT
# Cells, pins, M6 power and the reserved bands; the rails would hide the cells. The image converter
# makes both pictures small.
save_image -width 500 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    [file join $build $stage.layout.png]

# PLACEMENT DENSITY
# Cell area per square micron, from blue (empty) through green to red (full), written as a plain
# pixel map for the image converter, north row first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {1.0 * $dbu}]
set columns [expr {int(ceil([$core dx] / $bin))}]
set rows [expr {int(ceil([$core dy] / $bin))}]
for {set index 0} {$index < $columns * $rows} {incr index} {
    set filled($index) 0.0
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] - [$core xMin]) / $bin}]
    set x1 [expr {([$box xMax] - [$core xMin]) / $bin}]
    set y0 [expr {([$box yMin] - [$core yMin]) / $bin}]
    set y1 [expr {([$box yMax] - [$core yMin]) / $bin}]
    for {set column [expr {max(0, int($x0))}]} {$column < min($columns, ceil($x1))} {incr column} {
        set width [expr {min($x1, $column + 1) - max($x0, $column)}]
        for {set row [expr {max(0, int($y0))}]} {$row < min($rows, ceil($y1))} {incr row} {
            set height [expr {min($y1, $row + 1) - max($y0, $row)}]
            set index [expr {$row * $columns + $column}]
            set filled($index) [expr {$filled($index) + $width * $height}]
        }
    }
}

set map [open [file join $build $stage.density.ppm] w]
fconfigure $map -translation binary
puts -nonewline $map "P6\n$columns $rows\n255\n"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set pixels {}
    for {set column 0} {$column < $columns} {incr column} {
        set density [expr {min(1.0, $filled([expr {$row * $columns + $column}]))}]
        lappend pixels [expr {int(255 * $density)}] [expr {int(255 * (1 - abs(2 * $density - 1)))}] \
            [expr {int(255 * (1 - $density))}]
    }
    puts -nonewline $map [binary format c* $pixels]
}
close $map
