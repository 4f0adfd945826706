source [file join [file dirname [info script]] .. common.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
source [file join $::env(FLOW_DIR) hierarchy.tcl]
source [file join $::env(FLOW_DIR) routing.tcl]

# Hold delay cells and hold misses by path class, for the run records. With HOLD_CLASSES_TIMING set,
# the stage is routed globally as the global route stage does before its repair, and the misses at FF
# and their setup slack at SS are written by class, with the clock arrivals of the worst framer bit and
# a density map. HOLD_CLASSES_REREAD reads the port budgets again on the routes' estimates first.
set out_name [file join $flow_reports $flow_output]
set timing [expr {[info exists ::env(HOLD_CLASSES_TIMING)] && $::env(HOLD_CLASSES_TIMING)}]
set hold_cell_pattern {HB[1-4]xp67_ASAP7_75t_*}
set classes {framer tile stage12 rest}
set class_names [dict create framer "framer bits into input stage 1" tile "tile parity into output stage 1" \
  stage12 "input stage 1 into input stage 2" rest "elsewhere (AHB, counters, line mapper, scan)"]

proc pin_class {name} {
  if {![string match */D $name]} {
    return rest
  }
  foreach {pattern class} {*u_input_stage1.* framer *u_output_stage1.* tile *u_input_stage2.* stage12} {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return rest
}

if {$timing} {
  load_modes placement
  set_top_routing
  global_route -allow_congestion
  estimate_parasitics -global_routing
  if {[info exists ::env(HOLD_CLASSES_REREAD)]} {
    foreach mode {func shift} {
      set_mode $mode
      if {$mode eq "shift"} {
        set ::SIGNOFF_MODE shift
      }
      read_sdc -mode $mode $::env(FLOW_SDC)
      unset -nocomplain ::SIGNOFF_MODE
    }
    set_mode func
  }
} else {
  read_platform SS
  read_db [file join $flow_build $flow_input.odb]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DELAY CELLS BY CLASS
# Each delay cell is followed through delay cells and buffers to the pins it feeds. A cell whose pins
# all lie in one class counts there, any other in the rest.
proc sink_classes {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set sink_inst [$sink getInst]
        set master [[$sink_inst getMaster] getName]
        if {[string match HB* $master] || [string match BUFx* $master]} {
          lappend queue $sink_inst
        } else {
          dict set found [pin_class "[$sink_inst getName]/[[$sink getMTerm] getName]"] 1
        }
      }
      if {[llength [$net getBTerms]]} {
        dict set found rest 1
      }
    }
  }
  return [dict keys $found]
}

set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set cell_kinds [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $hold_cell_pattern $master] || [string match spare_* [$inst getName]]} continue
  dict incr cell_kinds $master
  set found [sink_classes $inst]
  dict incr counts [expr {[llength $found] == 1 ? [lindex $found 0] : "rest"}]
}
set report [open $out_name.hold_classes.txt w]
puts $report "# delay cells in $flow_input, spare cells aside"
set total 0
foreach class $classes {
  puts $report [format "%-48s %6d" [dict get $class_names $class] [dict get $counts $class]]
  incr total [dict get $counts $class]
}
puts $report [format "%-48s %6d" all $total]
dict for {master count} $cell_kinds {
  puts $report [format "  %-46s %6d" $master $count]
}

if {!$timing} {
  close $report
  puts "hold classes: $total delay cells in $flow_input"
  exit
}

# HOLD MISSES BY CLASS
# One line an endpoint, its worst hold slack at FF over both modes and its setup slack at SS.
proc endpoint_slacks {delay scene limit} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit -digits 2]
  set dump [open $::out_name.$scene.$delay.end.txt w]
  puts $dump $text
  close $dump
  set slacks [dict create]
  foreach line [split $text \n] {
    set words [regsub -all {\([^)]*\)} $line {}]
    if {[llength $words] == 4 && [string is double -strict [lindex $words 3]]} {
      dict set slacks [lindex $words 0] [lindex $words 3]
    }
  }
  return $slacks
}

set hold [dict create]
foreach {mode scene} {func FF shift shift_FF} {
  set_mode $mode
  dict for {pin slack} [endpoint_slacks min $scene $hold_margin] {
    if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} {
      dict set hold $pin $slack
    }
  }
}
set_mode func
set setup [endpoint_slacks max SS 1e6]
set_mode shift
dict for {pin slack} [endpoint_slacks max shift_SS 1e6] {
  if {![dict exists $setup $pin] || $slack < [dict get $setup $pin]} {
    dict set setup $pin $slack
  }
}
set_mode func

proc median {values} {
  set sorted [lsort -real $values]
  if {![llength $sorted]} {
    return 0.0
  }
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts $report ""
puts $report "# endpoints short of the $hold_margin ps hold margin at FF (either mode), before repair"
puts $report [format "%-48s %6s %9s %9s %12s %12s" class ends worst median "setup, SS" "setup < 105"]
set worst_framer ""
set points [open $out_name.hold_points.csv w]
puts $points "class,x_um,y_um,hold_ff_ps,setup_ss_ps"
foreach class $classes {
  set slacks {}
  set windows {}
  set narrow 0
  dict for {pin slack} $hold {
    if {[pin_class $pin] ne $class} continue
    lappend slacks $slack
    set room [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 1e6}]
    lappend windows $room
    if {$room < 105.0} {
      incr narrow
    }
    if {$class eq "framer" && ($worst_framer eq "" || $slack < [dict get $hold $worst_framer])} {
      set worst_framer $pin
    }
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [string last / $pin]-1]]]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      puts $points [format "%s,%.2f,%.2f,%.1f,%.1f" $class [expr {[$box xCenter] / double($dbu)}] \
        [expr {[$box yCenter] / double($dbu)}] $slack $room]
    }
  }
  puts $report [format "%-48s %6d %9.1f %9.1f %12.1f %12d" [dict get $class_names $class] [llength $slacks] \
    [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}] [median $slacks] [median $windows] $narrow]
}
close $points

# DENSITY AROUND THE MISSES
# Cell area per square micron in 1 um bins, and the mean over the 5 x 5 um around each endpoint short
# of hold, by class. The map marks framer bits white and tile parity bits black.
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / double($dbu)))}]
set rows [expr {int(ceil([$core dy] / double($dbu)))}]
array set filled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] - [$core xMin]) / double($dbu)}]
  set x1 [expr {([$box xMax] - [$core xMin]) / double($dbu)}]
  set y0 [expr {([$box yMin] - [$core yMin]) / double($dbu)}]
  set y1 [expr {([$box yMax] - [$core yMin]) / double($dbu)}]
  for {set column [expr {max(0, int($x0))}]} {$column < min($columns, ceil($x1))} {incr column} {
    set width [expr {min($x1, $column + 1) - max($x0, $column)}]
    for {set row [expr {max(0, int($y0))}]} {$row < min($rows, ceil($y1))} {incr row} {
      set height [expr {min($y1, $row + 1) - max($y0, $row)}]
      set index [expr {$row * $columns + $column}]
      set filled($index) [expr {[info exists filled($index)] ? $filled($index) + $width * $height : $width * $height}]
    }
  }
}
proc bin_density {column row} {
  set index [expr {$row * $::columns + $column}]
  expr {[info exists ::filled($index)] ? min(1.0, $::filled($index)) : 0.0}
}
array set marks {}
set around [dict create]
set points [open $out_name.hold_points.csv]
gets $points
while {[gets $points line] >= 0} {
  lassign [split $line ,] class x y
  set column [expr {int($x - [$core xMin] / double($dbu))}]
  set row [expr {int($y - [$core yMin] / double($dbu))}]
  set sum 0.0
  set count 0
  for {set dx -2} {$dx <= 2} {incr dx} {
    for {set dy -2} {$dy <= 2} {incr dy} {
      if {$column + $dx < 0 || $column + $dx >= $columns || $row + $dy < 0 || $row + $dy >= $rows} continue
      set sum [expr {$sum + [bin_density [expr {$column + $dx}] [expr {$row + $dy}]]}]
      incr count
    }
  }
  if {$count} {
    dict lappend around $class [expr {$sum / $count}]
  }
  if {$class in {framer tile}} {
    set marks([expr {$row * $columns + $column}]) $class
  }
}
close $points
puts $report ""
puts $report "# cell density within 5 x 5 um of the endpoints short of hold, before repair"
foreach class $classes {
  if {[dict exists $around $class]} {
    set values [dict get $around $class]
    puts $report [format "%-48s %6d ends, mean %.3f, median %.3f" [dict get $class_names $class] \
      [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [median $values]]
  }
}
set map [open $out_name.hold_density.ppm w]
fconfigure $map -translation binary
puts -nonewline $map "P6\n$columns $rows\n255\n"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set pixels {}
  for {set column 0} {$column < $columns} {incr column} {
    set index [expr {$row * $columns + $column}]
    if {[info exists marks($index)]} {
      lappend pixels {*}[expr {$marks($index) eq "framer" ? {255 255 255} : {0 0 0}}]
      continue
    }
    set density [bin_density $column $row]
    lappend pixels [expr {int(255 * $density)}] [expr {int(255 * (1 - abs(2 * $density - 1)))}] \
      [expr {int(255 * (1 - $density))}]
  }
  puts -nonewline $map [binary format c* $pixels]
}
close $map

# WORST FRAMER BIT
# Its capture register and the reference register of the port budgets, clock arrival midway between
# early and late at each corner.
if {$worst_framer ne ""} {
  set capture [string range $worst_framer 0 [string last / $worst_framer]-1]/CLK
  with_output_to_variable path [list report_checks -path_delay min -scenes FF -to [get_pins $worst_framer] \
    -format full_clock_expanded -digits 1]
  set path_file [open $out_name.worst_framer.txt w]
  puts $path_file $path
  close $path_file

  # The launch path of a port counts from the reference register's clock pin, the last pin before
  # the input delay.
  set reference ""
  set previous ""
  foreach line [split $path \n] {
    if {[string match "*input external delay*" $line]} {
      set reference $previous
      break
    }
    if {[regexp {\s(\S+/CLK) \(} $line -> pin]} {
      set previous $pin
    }
  }
  puts $report ""
  puts $report "# worst framer bit $worst_framer, hold [dict get $hold $worst_framer] ps at FF"
  foreach {role pin} [list capture $capture reference $reference] {
    if {$pin eq ""} {
      error "no $role register for the worst framer bit"
    }
    set arrivals {}
    foreach corner {SS FF} {
      lappend arrivals $corner [format %.1f [mid_arrival [get_pins $pin] clk $corner]]
    }
    puts $report "$role $pin: $arrivals"
  }

  # Capture arrivals of the framer bits short of hold, against the reference's, at FF.
  set reference_ff [mid_arrival [get_pins $reference] clk FF]
  set offsets {}
  dict for {pin slack} $hold {
    if {[pin_class $pin] ne "framer"} continue
    set clock_pin [get_pins -quiet [string range $pin 0 [string last / $pin]-1]/CLK]
    if {![llength $clock_pin]} continue
    set time [mid_arrival $clock_pin clk FF]
    if {$time ne ""} {
      lappend offsets [expr {$time - $reference_ff}]
    }
  }
  set sorted [lsort -real $offsets]
  set count [llength $sorted]
  if {$count} {
    puts $report [format "framer capture after the reference at FF: %d registers, min %.1f, tenth %.1f, median %.1f, ninetieth %.1f, max %.1f ps" \
      $count [lindex $sorted 0] [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count / 2}]] \
      [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
  }
}

# TREE
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  }
}
puts $report ""
puts $report "# clock tree: $buffers buffers"
foreach corner {SS FF} {
  lassign [hierarchy_line clk $corner $corner] line spread
  puts $report $line
}
close $report
puts "hold classes: [dict size $hold] endpoints short of hold in $flow_input"
