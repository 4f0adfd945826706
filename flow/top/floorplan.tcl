source [file join [file dirname [info script]] .. common.tcl]

read_platform SS
read_verilog [file join $flow_build $flow_input.v]
link_design $flow_level
read_constraints

source [file join $::env(FLOW_DIR) outline.tcl]
source [file join $::env(FLOW_DIR) pins.tcl]
source [file join $::env(FLOW_DIR) pdn.tcl]

# PIN ACCESS
# A chip wire can end anywhere on an edge pin, so the top's wire on the pin layer runs past the pin and
# its end-of-line keepout before it changes layer, and must have left the layer within pin_reach of the
# pin. There a square of the pin's track is blocked, so that no other wire ends in line within the
# keepout of the pin wire's end. The pin access search does not see blocked cuts, so the metal beyond
# each cut is blocked too, one wire of that layer wide, up to the spacing of the first track past the
# keepout. Cuts are blocked two pin pitches to either side of a pin, to give a chip via on the pin its
# cut spacing. No block is wider than its layer's wire, as sign-off's routing check holds a wider block
# to the wide-metal spacing. A pin's zone ends one keepout past its track block.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set keepout [to_dbu $pin_keepout]
set reach [to_dbu $pin_reach]
set cut_spacing [to_dbu $pin_cut_spacing]

proc pin_edge {box} {
  global die
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return ""
}

# A rectangle given by its depth from the edge and its place along it
proc edge_rect {edge depth0 depth1 along0 along1} {
  global die
  switch $edge {
    west {list [expr {[$die xMin] + $depth0}] $along0 [expr {[$die xMin] + $depth1}] $along1}
    east {list [expr {[$die xMax] - $depth1}] $along0 [expr {[$die xMax] - $depth0}] $along1}
    south {list $along0 [expr {[$die yMin] + $depth0}] $along1 [expr {[$die yMin] + $depth1}]}
  }
}

proc first_track {edge layer depth} {
  global block die
  set grid [$block findTrackGrid $layer]
  set first ""
  if {$edge eq "south"} {
    set depths [lmap y [$grid getGridY] {expr {$y - [$die yMin]}}]
  } elseif {$edge eq "west"} {
    set depths [lmap x [$grid getGridX] {expr {$x - [$die xMin]}}]
  } else {
    set depths [lmap x [$grid getGridX] {expr {[$die xMax] - $x}}]
  }
  foreach track $depths {
    if {$track > $depth && ($first eq "" || $track < $first)} {
      set first $track
    }
  }
  if {$first eq ""} {
    error "pin access: no [$layer getName] track at [microns $depth] um from the $edge edge"
  }
  return $first
}

proc cut_depth {cut edge} {
  foreach via [[ord::get_db_tech] getVias] {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $cut} {
        return [expr {$edge eq "south" ? [$box yMax] - [$box yMin] : [$box xMax] - [$box xMin]}]
      }
    }
  }
  error "pin access: no via with a [$cut getName] cut"
}

set blocks [dict create]
set cut_spans [dict create]
set tracks [dict create]
set access_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set edge [pin_edge $box]
      if {$edge eq ""} continue
      set layer [$box getTechLayer]
      if {$edge eq "south"} {
        set length [expr {[$box yMax] - [$box yMin]}]
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set length [expr {[$box xMax] - [$box xMin]}]
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set half [expr {[$layer getWidth] / 2}]
      set via_start [expr {$length + $keepout}]
      set track_start [expr {$length + $reach + [$layer getSpacing]}]
      lappend access_pins [list [$bterm getName] $edge $layer $along $half [expr {$track_start + 2 * $half + $keepout}]]

      foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
        set metal [expr {$cut eq [$layer getLowerLayer] ? [$cut getLowerLayer] : [$cut getUpperLayer]}]
        set key [list $edge [$layer getName] [$metal getName] $via_start]
        if {![dict exists $tracks $key]} {
          dict set tracks $key [first_track $edge $metal $via_start]
        }
        set track [dict get $tracks $key]
        set metal_half [expr {[$metal getWidth] / 2}]
        dict lappend blocks [$metal getName] [edge_rect $edge 0 [expr {$track - $metal_half - [$metal getSpacing]}] \
          [expr {$along - $metal_half}] [expr {$along + $metal_half}]]
        set cut_reach [expr {2 * [$layer getPitch]}]
        dict lappend cut_spans [list $edge [$cut getName] [expr {$track - [cut_depth $cut $edge] / 2 - $cut_spacing}]] \
          [list [expr {$along - $cut_reach}] [expr {$along + $cut_reach}]]
      }
      dict lappend blocks [$layer getName] [edge_rect $edge $track_start [expr {$track_start + 2 * $half}] \
        [expr {$along - $half}] [expr {$along + $half}]]
    }
  }
}

# Cut blocks of neighbouring pins overlap, and are merged into one block a run.
dict for {key spans} $cut_spans {
  lassign $key edge cut_name depth
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $runs] && $low <= [lindex $runs end 1]} {
      lset runs end 1 [expr {max([lindex $runs end 1], $high)}]
    } else {
      lappend runs [list $low $high]
    }
  }
  foreach run $runs {
    dict lappend blocks $cut_name [edge_rect $edge 0 $depth {*}$run]
  }
}

set block_count 0
dict for {layer_name rects} $blocks {
  set layer [$tech findLayer $layer_name]
  foreach rect $rects {
    odb::dbObstruction_create $block $layer {*}$rect
    incr block_count
  }
}
dict for {key track} $tracks {
  lassign $key edge layer_name metal_name via_start
  puts [format "pin access: %s pins on the %s edge change to %s from %.3f um in" $layer_name $edge $metal_name \
    [microns $track]]
}
puts "pin access: [llength $access_pins] pin shapes, $block_count blockages"

# No supply shape on a pin's layer may lie within a pin's zone or the layer's spacing beside it. Shapes
# are binned along each edge, a micron a bin.
set pin_layers [lsort -unique [lmap access $access_pins {lindex $access 2}]]
set pin_numbers [lsort -integer [lmap layer $pin_layers {$layer getNumber}]]
set near_edge [to_dbu 2.0]
set bin [to_dbu 1.0]
set supply [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set edges {}
      if {[$box xMin] < [$die xMin] + $near_edge} {
        lappend edges west
      }
      if {[$box xMax] > [$die xMax] - $near_edge} {
        lappend edges east
      }
      if {[$box yMin] < [$die yMin] + $near_edge} {
        lappend edges south
      }
      if {![llength $edges]} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getNumber] < [lindex $pin_numbers 0]
            || [[$via getBottomLayer] getNumber] > [lindex $pin_numbers end]} continue
        set shapes [$box getViaBoxes]
      } elseif {[$box getTechLayer] in $pin_layers} {
        set shapes [list $box]
      } else {
        continue
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ni $pin_layers} continue
        set rect [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach edge $edges {
          set low [expr {$edge eq "south" ? [$shape xMin] : [$shape yMin]}]
          set high [expr {$edge eq "south" ? [$shape xMax] : [$shape yMax]}]
          for {set index [expr {$low / $bin}]} {$index <= $high / $bin} {incr index} {
            dict lappend supply [list $edge $index] $rect
          }
        }
      }
    }
  }
}

set clashes 0
foreach access $access_pins {
  lassign $access name edge layer along half depth
  set side [expr {$half + [$layer getSpacing]}]
  lassign [edge_rect $edge 0 $depth [expr {$along - $side}] [expr {$along + $side}]] x0 y0 x1 y1
  set seen {}
  foreach index [lsort -unique [list [expr {($along - $side) / $bin}] [expr {($along + $side) / $bin}]]] {
    if {![dict exists $supply [list $edge $index]]} continue
    foreach shape [dict get $supply [list $edge $index]] {
      lassign $shape shape_layer sx0 sy0 sx1 sy1
      if {$shape_layer eq $layer && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0 && $shape ni $seen} {
        lappend seen $shape
        puts [format "pin access: supply on %s at %.3f %.3f %.3f %.3f within the zone of %s" [$layer getName] \
          [microns $sx0] [microns $sy0] [microns $sx1] [microns $sy1] $name]
        incr clashes
      }
    }
  }
}
if {$clashes} {
  error "pin access: $clashes supply shapes lie within the zones of edge pins"
}
puts "pin access: no supply shape on [join [lmap layer $pin_layers {$layer getName}]] within a pin's zone"

# SPARE CELLS
# Clusters spread evenly along the middle of each strip and channel, at most spare_pitch apart and
# half of that from a strip's ends: up the west strip, the middle channel and the east strip, along
# the south strip, and along each row channel under each column of tiles.
proc spare_run {x0 y0 x1 y1} {
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set count [expr {int(ceil($length / $::spare_pitch - 1e-6))}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 0.5) / $count}]
    lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  }
  return $points
}

set middle_left [expr {[lindex $column_x 0] + $tile_width}]
set east_left [expr {[lindex $column_x 1] + $tile_width}]
set spare_points {}
foreach {left right} [list 0 $west_strip $middle_left [lindex $column_x 1] $east_left $die_width] {
  set x [expr {($left + $right) / 2}]
  lappend spare_points {*}[spare_run $x $south_strip $x $die_height]
}
lappend spare_points {*}[spare_run 0 [expr {$south_strip / 2}] $die_width [expr {$south_strip / 2}]]
for {set row 1} {$row < 4} {incr row} {
  set y [expr {$south_strip + $row * $row_pitch - $row_channel / 2}]
  foreach left $column_x {
    lappend spare_points {*}[spare_run $left $y [expr {$left + $tile_width}] $y]
  }
}
if {[llength $spare_points] != $spare_cluster_count} {
  error "spare cells: [llength $spare_points] clusters, the settings give $spare_cluster_count"
}
source [file join $flow_script_dir spare_cells.tcl]

save_stage
report_stage
