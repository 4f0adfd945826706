set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc to_dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# SITE AND TILE OUTLINE
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set tile_master [[ord::get_db] findMaster ldpc_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# STRIPS AND CHANNELS
# The west and east strips take the framer and line-mapper pipeline stages, the middle channel the
# stages that sit between the columns, and the south strip the AHB slave, counters and test logic.
# Channels are rounded down to whole sites and rows so that they never exceed 12 um.
set west_strip [snap_up 20.0 $site_width]
set east_strip [snap_up 20.0 $site_width]
set middle_channel [snap_down 12.0 $site_width]
set row_channel [snap_down 12.0 $row_height]
set south_strip [snap_up 30.0 $row_height]

# Tiles stand on a grid of 0.192 um, a whole number of M4 to M7 track pitches, so that the tracks and
# pins of a tile are the top's own. Off that grid the pins on M6 lie between the top's tracks and the
# buses over the tiles miss the reserved bands.
set track_grid 0.192
set column_x [snap_up $west_strip $track_grid]
lappend column_x [expr {$column_x + [snap_down [expr {$tile_width + $middle_channel}] $track_grid]}]
set south_strip [snap_up $south_strip $track_grid]
set row_pitch [snap_down [expr {$tile_height + $row_channel}] $track_grid]
set die_width [snap_up [expr {[lindex $column_x 1] + $tile_width + $east_strip}] $site_width]
set die_height [snap_up [expr {$south_strip + 3 * $row_pitch + $tile_height}] $row_height]

# M5 SUPPLY STRAPS
# They run over the whole height of the die, so the south pins on M5 keep off them. The offset is the
# middle of the first VDD strap, on an M5 track. At 0.444 um the M4 pads of its via stacks lie past the
# framer pins' access zones (flow/top/floorplan.tcl, PIN ACCESS), which end 0.38 um in.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.444

# M6 SUPPLY STRAPS
# A VDD and VSS pair every pitch in the strips and channels.
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.5
