source [file join [file dirname [info script]] .. common.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
source [file join $::env(FLOW_DIR) hierarchy.tcl]
source [file join $::env(FLOW_DIR) routing.tcl]

load_stage $repair_corners placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set_top_routing
reserve_hold_room

# TILE CLOCK CELLS
# Each tile's clock mux and gate go two rows below the tile's clock pin, so that the gate's output net is
# a short stub and the tree builder sees the tile where it is. The gate is then clocked a tile insertion
# earlier than the top's registers, so its enable register and the cells between them follow it.
proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc enable_cone {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return {}
    }
    set cone {}
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        lappend cone $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend cone {*}[enable_cone $input [expr {$depth - 1}]]
            }
        }
    }
    return $cone
}

foreach tile [get_cells slice*.u_tile] {
    set tile_name [get_full_name $tile]
    set slice [string range $tile_name 0 [string last . $tile_name]]
    set inst [$block findInst [odb_name $tile_name]]
    set pin [[$inst findITerm clk] getBBox]
    set y [expr {[[$inst getBBox] yMin] - 2 * $row_height}]
    set gate [$block findInst [odb_name "${slice}u_clock_gate.u_cell"]]
    set mux [$block findInst [odb_name "${slice}u_clock_mux.u_mux"]]
    set inverter [$block findInst [odb_name "${slice}u_clock_mux.u_select_inverter"]]
    if {$gate eq "NULL" || $mux eq "NULL" || $inverter eq "NULL"} {
        error "no clock gate, mux or select inverter for $tile_name"
    }
    set x [expr {[$pin xCenter] - [[$gate getMaster] getWidth] / 2}]
    $gate setLocation $x $y
    set mux_x [expr {$x - [[$mux getMaster] getWidth]}]
    $mux setLocation $mux_x $y
    $inverter setLocation [expr {$mux_x - [[$inverter getMaster] getWidth]}] $y

    set enable_register [get_cells -quiet "${slice}u_control.gate_enable_q*"]
    if {[llength $enable_register] != 1} {
        error "no single gate enable register for $tile_name"
    }
    foreach inst [concat [enable_cone [$gate findITerm ENA] 4] \
            [list [$block findInst [odb_name [get_full_name $enable_register]]]]] {
        $inst setLocation [expr {$x + [[$gate getMaster] getWidth]}] [expr {$y - $row_height}]
    }
}

# TILE ROW BUFFERS
# Each row's two tile muxes take clk from one buffer in the middle channel, 37 um from either, so that
# the last hop to every tile is short and alike and the tree builder sees four sinks, not eight.
# Left to the builder, one buffer drove the muxes of tiles 0 to 3 over up to 128 um, and routing made
# tiles 0 and 1 43 ps later than the top's mean at SS.
set tile_rows [dict create]
foreach tile [get_cells slice*.u_tile] {
    regexp {slice\\?\[(\d+)\\?\]} [get_full_name $tile] -> index
    dict lappend tile_rows [expr {$index / 2}] $index
}
set west_tile [[$block findInst [odb_name "slice\[0\].u_tile"]] getBBox]
set east_tile [[$block findInst [odb_name "slice\[1\].u_tile"]] getBBox]
set channel_x [expr {([$west_tile xMax] + [$east_tile xMin]) / 2}]
dict for {row indices} $tile_rows {
    set mux_pins [lmap index $indices {get_pins "slice\\\[$index\\\].u_clock_mux.u_mux/A1"}]
    set mux_y [[$block findInst [odb_name "slice\[[lindex $indices 0]\].u_clock_mux.u_mux"]] getLocation]
    set location [list [expr {$channel_x / double($dbu)}] [expr {[lindex $mux_y 1] / double($dbu)}]]
    set row_buffer [insert_buffer -buffer_cell $tile_row_buffer -load_pins $mux_pins -location $location \
        -buffer_name tile_row_$row -net_name tile_row_$row]
    set_dont_touch $row_buffer
}

# CLOCK GATE COPIES
# Each of the RTL's large gates drives 256 to 384 registers along a strip up to 124 um long. The tree
# builder copies some gates beside their registers and leaves others whole, with a subtree of their own
# below them, and it then delays every other branch to match that deeper one. Which gates it copies
# follows small moves of the placement: with the top's gates on scan_en in place of test_mode it left
# seven whole, and the tree came 85 ps later at SS with 489 buffers in place of 322 (run 055). Each
# large gate is therefore split here into copies, one for each group of its registers that the builder
# would make a leaf cluster, at the group's centre. The copies take the gate's clock, enable and test
# enable nets.
proc register_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$tall >= $wide ? 1 : 0}] $items]
    set groups [expr {int(ceil([llength $items] / double($limit)))}]
    set cut [expr {int(ceil($groups / 2.0)) * [llength $items] / $groups}]
    return [concat [register_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [register_groups [lrange $sorted $cut end] $limit]]
}

proc group_centre {group} {
    set x 0
    set y 0
    foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    list [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
}

set gate_copies 0
set split_gates 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {[$master getName] ni $clock_gate_cells} continue
    set items {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        set box [[$iterm getInst] getBBox]
        lappend items [list [$box xCenter] [$box yCenter] $iterm]
    }
    if {[llength $items] <= $clock_gate_copy_above} continue
    set groups [register_groups $items $clock_cluster_size]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name "[$gate getName]_copy_$index"
        set copy [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        [$copy findITerm GCLK] connect $net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[group_centre $group]
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
    $gate setLocation {*}[group_centre [lindex $groups 0]]
    incr split_gates
}
puts "clock gate copies: $split_gates gates split into $gate_copies copies besides themselves"

# CORE CLOCK MUX
# The core clock's mux goes to the middle channel at half the die's height, the middle of the strips
# that hold the top's registers, so that the core tree starts at its centre.
set mux [$block findInst u_test_control.u_core_clock_mux.u_mux]
set inverter [$block findInst u_test_control.u_core_clock_mux.u_select_inverter]
set x [expr {$channel_x - [[$mux getMaster] getWidth]}]
set y [expr {[[$block getDieArea] dy] / 2 / $row_height * $row_height}]
$mux setLocation $x $y
$inverter setLocation [expr {$x - [[$inverter getMaster] getWidth]}] $y

detailed_placement

# TREE CONSTRAINTS
# One tree serves func and shift: the clock muxes' selects are left free, so that clk and hclk reach the
# registers together with the shift phases, which are clocks of their own here and exclusive with the
# functional clocks. The phases' trees are then balanced like the core tree.
unset_case_analysis [get_ports {test_mode scan_en shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
foreach phase {0 1 2 3} {
    set rise [expr {$phase * 625.0}]
    create_clock -name shift_clk$phase -period 2500.0 -waveform [list $rise [expr {$rise + 1250.0}]] \
        [get_ports shift_clk$phase]
}
set_clock_groups -name tree_modes -logically_exclusive -group [get_clocks {clk hclk}] \
    -group [get_clocks shift_clk*]

# CLOCK TREE
# The builder may copy the RTL's clock gates next to their registers, which is barred to every other step.
set clock_tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
flow_hook clock_tree
flow_hook clock_gate_copies
unset_dont_use $clock_gate_cells
clock_tree_synthesis {*}$clock_tree_options
set_dont_use $clock_gate_cells

# CLOCK BUFFERS AT THE STACKS
# A large clock buffer draws its current through the rails to the nearest M2-M5 via stack. The builder
# put some at the ends of rows next to the tiles, 2 to 4 um past the last stack, and release 1.3's worst
# static drop was such a rail (run 052). A tree buffer further than the reach past its row's last stack
# goes back onto that stack, and the detailed placement below makes it legal.
set stack_pairs {}
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} continue
        lappend stack_pairs [list [$box xCenter] [$box yMin] [$box yMax]]
    }
}
set stack_xs [lsort -integer -unique [lmap pair $stack_pairs {lindex $pair 0}]]
set pitch [lindex $stack_xs end]
foreach x0 [lrange $stack_xs 0 end-1] x1 [lrange $stack_xs 1 end] {
    set pitch [expr {min($pitch, $x1 - $x0)}]
}
set moved_clock_buffers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $clock_buffers || ![regexp {^(clkbuf_|tile_row_)} [$inst getName]]} continue
    set box [$inst getBBox]
    set west ""
    set east ""
    foreach pair $stack_pairs {
        lassign $pair x bottom top
        if {[$box yCenter] < $bottom || [$box yCenter] > $top} continue
        if {$x <= [$box xCenter] && ($west eq "" || $x > $west)} {
            set west $x
        } elseif {$x > [$box xCenter] && ($east eq "" || $x < $east)} {
            set east $x
        }
    }
    # A row's last stack has none within a strap pitch beyond it.
    if {$west ne "" && $east ne "" && $east - $west <= $pitch + 1} continue
    set best [expr {$west eq "" || ($east ne "" && $east - [$box xCenter] < [$box xCenter] - $west) ? $east : $west}]
    if {$best eq "" || abs($best - [$box xCenter]) <= $clock_buffer_stack_reach * $dbu} continue
    $inst setLocation [expr {int($best - [$box dx] / 2)}] [$box yMin]
    incr moved_clock_buffers
}
puts "clock buffers: $moved_clock_buffers moved from row ends onto their last via stack pair"

# SELECT NETS
# The clock muxes' select is a constant in every mode, so design repair under the modes' case analysis
# never sees its slew. It is repaired here, while the test pins are still free, once the muxes stand at
# their tiles.
estimate_parasitics -placement
repair_design
report_cts -out_file [file join $flow_reports $flow_output.cts.txt]

# PORT BUDGETS
# Both modes are read again behind the tree, so that the port delays count from its mean arrival.
set clock_tree_built 1
read_modes placement

# TILE BALANCE
balance_tiles placement [file join $flow_reports $flow_output.tile_balance.txt]

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin

# PORT REGISTER CLOCKS
# The start and valid registers take no clock gate, so the tree clocks them up to 90 ps ahead of the
# gated registers near the mean, and their ports' half period then holds a wire of up to 250 um. Each
# gets the chain of clock buffers, or none, that leaves the most setup slack at SS once hold at FF is
# padded to its margin, a delay cell costing about three times at SS what it gives at FF (run 052).
# A chain that takes the register more than port_register_skew after the port registers' mean at
# either corner is not offered, since sign-off bounds that skew.
proc end_slack {pin delay scene} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -to $pin -format end -digits 2]
    foreach line [split $text \n] {
        set words [regsub -all {\([^)]*\)} $line {}]
        if {[llength $words] == 4 && [string is double -strict [lindex $words 3]]} {
            return [lindex $words 3]
        }
    }
    error "no $delay path to [get_full_name $pin] in $scene"
}

proc register_score {pin} {
    estimate_parasitics -placement
    set short [expr {max(0.0, $::hold_margin - [end_slack $pin min FF])}]
    expr {[end_slack $pin max SS] - $::hold_cell_ratio * $short}
}

# Mean arrival of clk at the registers on port paths, the framer and line mapper ports', at a corner.
proc port_register_mean {corner} {
    set pins {}
    foreach endpoint [get_fanout -from [get_ports {fr_valid* fr_start* fr_data*}] -flat -endpoints_only] {
        if {[get_property $endpoint direction] ne "input"} continue
        set cell [get_cells -of_objects $endpoint]
        if {![get_property $cell is_sequential]} continue
        lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
    foreach startpoint [get_fanin -to [get_ports {lm_valid* lm_parity*}] -flat -startpoints_only] {
        set cell [get_cells -of_objects $startpoint]
        if {![get_property $cell is_sequential]} continue
        lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
    set times {}
    foreach pin [lsort -unique [lmap pin $pins {get_full_name $pin}]] {
        set time [mid_arrival [get_pins $pin] clk $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "no register on a framer or line mapper port path"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# How far a register's clock lies after the port registers' mean, the larger at the two corners.
proc register_lag {clock_pin means} {
    set lag -1e9
    dict for {corner mean} $means {
        set lag [expr {max($lag, [mid_arrival $clock_pin clk $corner] - $mean)}]
    }
    return $lag
}

set port_registers {}
foreach port [get_ports {fr_valid* fr_start*}] {
    foreach endpoint [get_fanout -from $port -flat -endpoints_only] {
        if {[get_property $endpoint direction] ne "input"} continue
        if {![get_property [get_cells -of_objects $endpoint] is_sequential]} continue
        if {[get_full_name $endpoint] ni [lmap pin $port_registers {get_full_name $pin}]} {
            lappend port_registers $endpoint
        }
    }
}
estimate_parasitics -placement
set port_means [dict create]
foreach corner $repair_corners {
    dict set port_means $corner [port_register_mean $corner]
}
set register_choices {{}}
foreach cell $port_register_clock_cells {
    lappend register_choices [list $cell] [list $cell $cell]
}
set register_report [open [file join $flow_reports $flow_output.port_registers.txt] w]
puts $register_report [format "# port registers' mean of clk: %s" [join [lmap {corner mean} $port_means {format "%s %.1f ps" $corner $mean}] ", "]]
puts $register_report "# register, clock buffers, setup at SS less the padding that hold at FF takes, before and after (ps)"
set index 0
foreach endpoint $port_registers {
    set register [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
    set location [lmap value [[block_inst [get_full_name $register]] getLocation] {expr {$value / double($dbu)}}]
    set best ""
    foreach chain $register_choices {
        set names {}
        foreach cell $chain {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $clock_pin -location $location \
                -buffer_name port_register_clock_${index}_[llength $names] \
                -net_name port_register_clock_${index}_[llength $names]]
            lappend names [get_full_name $buffer]
        }
        set score [register_score $endpoint]
        set lag [register_lag $clock_pin $port_means]
        foreach name [lreverse $names] {
            remove_balance_buffer $name
        }
        if {$best eq ""} {
            set before $score
        } elseif {$lag > $port_register_skew} {
            continue
        }
        if {$best eq "" || $score > $best + 0.5} {
            set best $score
            set choice $chain
        }
    }
    set count 0
    foreach cell $choice {
        set_dont_touch [insert_buffer -buffer_cell $cell -load_pins $clock_pin -location $location \
            -buffer_name port_register_clock_${index}_$count -net_name port_register_clock_${index}_$count]
        incr count
    }
    estimate_parasitics -placement
    puts $register_report [format "%s %s %.1f -> %.1f, %.1f ps after the port registers' mean" \
        [get_full_name $register] [expr {[llength $choice] ? [join $choice +] : "none"}] $before $best \
        [register_lag $clock_pin $port_means]]
    incr index
}
close $register_report

# HOLD
# Hold is left to global route, whose estimates are nearer the routed wires. On placement estimates
# this stage padded paths that held by 7 ps or more once routed, chiefly from the tiles into output
# stage 1: 1,875 delay cells, against 350 fewer in all with global route alone (run 044).
set hold_cells_added 0

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set skew_report [open [file join $flow_reports $flow_output.hierarchy.txt] w]
set spreads {}
foreach corner $flow_corners {
    foreach {clock scene mode} [list clk $corner func hclk $corner func shift_clk0 shift_$corner shift] {
        set_mode $mode
        lassign [hierarchy_line $clock $scene $corner] line spread
        puts $skew_report $line
        if {$clock eq "clk"} {
            dict set spreads hierarchy_skew_${corner}_ps [format %.1f $spread]
        }
    }
}
close $skew_report
set_mode func
report_clock_skew -digits 1 > [file join $flow_reports $flow_output.skew.txt]
report_stage [dict merge [mode_figures] $spreads [dict create hold_cells $hold_cells_added]]
save_stage
