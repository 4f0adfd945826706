source [file join [file dirname [info script]] common.tcl]

load_stage

# SCAN FLOPS
# Every DFFHQN flop becomes the SDFH flop of the same drive and flavour. Both have QN only, so the stored
# polarity stays. SE joins the scan enable port; SI stays open until the chains are stitched by place.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] || [excluded [$inst getName]]} {
        if {[[$inst getMaster] isSequential] && ![excluded [$inst getName]]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]

    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}
puts "scan flops: $swapped"

# CHECKS
# Any other register would be left out of the chains: clock gates are the only sequential cells allowed.
set other [lsearch -all -inline -not -glob $kept {*(ICG*}]
if {[llength $other]} {
    error "registers without a scan twin: [lrange $other 0 9]"
}
if {!$swapped} {
    error "no flop was swapped"
}

save_stage
