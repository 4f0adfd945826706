# Holds a placed or routed level to the floorplan and scan targets of the specification.

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set chain_file $::env(CHECK_CHAINS)
set top_layer_name $::env(CHECK_TOP_LAYER)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "pass $message"
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach settings $::env(CHECK_SETTINGS) {
    source $settings
}
read_def $def_file

# The level's own file gives the end of each chain and its other targets.
source [file join [file dirname [info script]] floorplan_$level.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# OUTLINE AND UTILIZATION
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "die %.3f x %.3f um" $width $height]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (%.1f um2 of cells)" [expr {100 * $utilization}] $cell_area]

# PIN SIDES
# Each rule: port pattern and the die edge that must hold it.
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc check_pin_sides {rules} {
    set wrong 0
    set counted 0
    foreach bterm [$::block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set edge [pin_edge $bterm]
        foreach {pattern wanted} $rules {
            if {[string match $pattern $name]} {
                incr counted
                if {$edge ne $wanted} {
                    if {$wrong < 5} {
                        fail "pin $name on the $edge edge, not $wanted"
                    }
                    incr wrong
                }
                break
            }
        }
    }
    if {$wrong} {
        fail "$wrong pins on the wrong edge"
    } else {
        pass "$counted pins on their edges"
    }
}

# ROUTING LAYERS
# The flow's settings route signals no higher than the level's top layer; checks/route_layers.py holds
# the routed wires to it.
set top_layer [$tech findLayer $top_layer_name]
set settings_top [lindex [split $::routing_layers_signal -] end]
if {[[$tech findLayer $settings_top] getRoutingLevel] > [$top_layer getRoutingLevel]} {
    fail "the flow routes signals up to $settings_top, above $top_layer_name"
} else {
    pass "the flow routes signals up to $settings_top"
}

# SCAN CHAINS
# The chain file lists chain, position and instance; each chain must be wired in that order from its
# scan input port, end in a lockup latch that drives its scan output port, and the chains must be within
# 5% of each other in length.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc chain_input_net {inst} {
    foreach pin {SI D} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Follows buffers and inverters from a net to the nets they drive.
proc driven_nets {net} {
    set nets [list $net]
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                set out [output_net $inst]
                if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
                    lappend nets $out
                    lappend next $out
                }
            }
        }
        set frontier $next
    }
    return $nets
}

set chains [dict create]
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [regexp -all -inline {\S+} $line] chain position name
    dict lappend chains $chain $name
}
close $handle

set chain_count [dict size $chains]
if {$chain_count != $::scan_chain_count} {
    fail "$chain_count scan chains, not $::scan_chain_count"
}

set listed [dict create]
set lengths {}
set broken 0
dict for {chain names} $chains {
    set flops 0
    set previous NULL
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "chain $chain: no instance $name"
            incr broken
            continue
        }
        if {[dict exists $listed $name]} {
            fail "chain $chain: $name is listed twice"
        }
        dict set listed $name 1
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr flops
        }
        set input [chain_input_net $inst]
        if {$previous eq "NULL"} {
            set source [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
        } else {
            set source [output_net $previous]
        }
        if {$input eq "NULL" || $source eq "NULL" || [lsearch -exact [driven_nets $source] $input] < 0} {
            if {$broken < 5} {
                fail "chain $chain: $name is not fed by the element before it"
            }
            incr broken
        }
        set previous $inst
    }
    if {![string match DLL* [[$previous getMaster] getName]]} {
        fail "chain $chain ends in [$previous getName], not in a lockup latch"
    }
    if {[lsearch -exact [driven_nets [output_net $previous]] [chain_sink $chain]] < 0} {
        fail "chain $chain: its lockup latch does not drive [chain_sink_name $chain]"
    }
    lappend lengths $flops
}
set unlisted 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
        incr unlisted
    }
}
if {$unlisted} {
    fail "$unlisted scan flops are in no chain"
}
if {$broken} {
    fail "$broken broken chain links"
}
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {double($longest - $shortest) / $longest}]
    if {$spread > 0.05} {
        fail [format "chains of %d to %d flops, %.1f%% apart" $shortest $longest [expr {100 * $spread}]]
    } else {
        pass [format "%d chains of %d to %d flops, wired in order" $chain_count $shortest $longest]
    }
}

# LEVEL TARGETS
level_targets

if {$failures} {
    puts "FLOORPLAN TARGETS FAIL $level: $failures misses"
    exit 1
}
puts "FLOORPLAN TARGETS PASS $level"
