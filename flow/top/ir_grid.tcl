source [file join [file dirname [info script]] .. common.tcl]
read_platform TT

# GRID-ONLY NETLIST
set ir_dir [file join $flow_build ir]
file mkdir $ir_dir
set out [open $ir_dir/grid_only.v w]
puts $out "module ldpc_top ();"
for {set index 0} {$index < 8} {incr index} {
  puts $out "  ldpc_tile tile_$index ();"
}
puts $out "endmodule"
close $out
read_verilog $ir_dir/grid_only.v
link_design ldpc_top

source [file join $::env(FLOW_DIR) outline.tcl]
source [file join $::env(FLOW_DIR) pdn.tcl]
source [file join $::env(FLOW_DIR) bumps.tcl]

# SOURCES
# A file a rail with each pad as a 20 um square, and one with the feed points that sign-off takes.
set supply_volts 0.7
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set out [open [file join $ir_dir $net.pads] w]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net eq $net} {
      puts $out [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad_size $volts]
    }
  }
  close $out
  set out [open [file join $ir_dir $net.points] w]
  foreach point [dict get $points $net] {
    puts $out [format "%.3f, %.3f, 0.5, %.3f" {*}$point $volts]
  }
  close $out
}

# PLANNED POWER
# Each tile draws the planned density over its outline at 1.25 times the workload's power. The top's
# own logic (the planned total less eight tiles) is spread evenly over the tap cells, which sit at a
# fixed pitch in every row of the strips and channels.
set density_w_per_mm2 7.3
set tile_power [expr {$density_w_per_mm2 * $tile_width * $tile_height * 1e-6}]
set strip_power [expr {1.25 * (0.42 - 8 * 0.045)}]

set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ldpc_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
  } elseif {[string match TAPCELL* $master]} {
    lappend taps [$inst getName]
  }
}
set tap_power [expr {$strip_power / [llength $taps]}]
foreach tap $taps {
  set_pdnsim_inst_power -inst $tap -power $tap_power
}
puts [format "ir: %.1f mW a tile, %.1f mW over %d taps, %.1f mW in all at %.2f V" \
  [expr {$tile_power * 1e3}] [expr {$strip_power * 1e3}] [llength $taps] \
  [expr {(8 * $tile_power + $strip_power) * 1e3}] $supply_volts]

# RESISTANCE
# The technology LEF has none. Sheet resistances follow from the platform's per-length values at
# each layer's minimum width, and M8 and M9, which it leaves out, are taken as M7.
set sheet_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} [dict merge $sheet_ohms $cut_ohms] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ANALYSIS
# The supply is the typical corner's, at which sign-off judges the drop.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set source_kind [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "points"}]
set results {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc [file join $ir_dir $net.$source_kind] \
    -voltage_file $ir_dir/$net.voltage.csv -error_file $ir_dir/$net.errors.txt
  set worst 0.0
  set in [open $ir_dir/$net.voltage.csv]
  gets $in
  while {[gets $in line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $in
  lappend results $net [expr {100.0 * $worst / $supply_volts}]
  puts [format "ir: %s worst drop %.2f mV, %.3f%% of %.2f V" $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply_volts}] $supply_volts]
}

write_def $ir_dir/grid_only.def

# BUDGET
# The top's share of the static drop is 2.0% of the supply at 1.25 times the workload's power.
set budget_pct 2.0
set out [open $ir_dir/summary.txt w]
foreach {net percent} $results {
  puts $out [format "%s %.3f" $net $percent]
}
close $out
foreach {net percent} $results {
  if {$percent > $budget_pct} {
    file delete $ir_dir/summary.txt
    error [format "ir: %s drops %.3f%%, over the top's share of %.1f%%" $net $percent $budget_pct]
  }
}
