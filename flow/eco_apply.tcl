# Functional ECO on the routed layout of a release: the patch from eco_patch.py is applied to the
# database, the new cells are placed with every other cell locked, and only the nets whose pins
# changed are routed again.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start state: every cell's place and status, and the nets the patch touches
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set touched [dict create]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Instances read from Verilog keep the escapes of their bus brackets, so new ones get them too,
# or the DEF and SPEF would name them differently.
proc db_name {name} {
    regsub -all {([][])} $name {\\\1} escaped
    return $escaped
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc new_inst {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set name [db_name $name]
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    return [odb::dbInst_create $::block $master $name]
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# the patch's commands
proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $::block $name
}

proc eco_port_buffer {port name master_name output} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $port]
        $bterm connect $net
    }
    set inst [new_inst $name $master_name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect [find_net $output]
    touch $net
    touch [find_net $output]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    place_at $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc eco_cell {name master_name} {
    new_inst $name $master_name
}

proc eco_flop {name master_name clock scan_enable output x y} {
    set inst [new_inst $name $master_name]
    [$inst findITerm CLK] connect [find_net $clock]
    [$inst findITerm SE] connect [find_net $scan_enable]
    [$inst findITerm QN] connect [find_net $output]
    foreach net [list $clock $scan_enable $output] {
        touch [find_net $net]
    }
    place_at $inst $x $y
}

proc eco_remove {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            touch $net
        }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
}

proc eco_connect {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

proc eco_place {name x y} {
    place_at [find_inst $name] $x $y
}

# patch
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
global_connect

# Nets left without a driver or a load go, wires and all.
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "eco: [dict size $touched] nets touched, $dropped left empty and removed"

# placement of the new cells, with every start cell locked
proc place_new_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        } else {
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    }
}
place_new_cells

# repair of the new paths
# Every start cell and every net that the patch left alone is held, so the repairs can only
# size the new cells and buffer the touched nets. The release's own ECO stage then times the
# whole layout again.
proc hold_fence {on} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} {
            $inst setDoNotTouch $on
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $::touched [$net getName]]} {
            $net setDoNotTouch $on
        }
    }
}
estimate_parasitics -global_routing
hold_fence 1
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10

set_mode shift
tee -variable said -quiet [list read_sdc $::env(SDC_SHIFT)]
if {[regexp -line {^.*(?:not found|does nothing|no valid|ignored).*$} $said unmatched]} {
    error "the shift constraints name objects that do not exist: $unmatched"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10
hold_fence 0
place_new_cells

# routing of the touched nets only
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/9_eco_route_drc.rpt -verbose 1

set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect

set drc_count [detailed_route -check_only -output_drc $report_dir/9_eco_route_drc_check.rpt]
if {![string is integer -strict $drc_count]} {
    set file [open $report_dir/9_eco_route_drc_check.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "router checker: $drc_count markers"
if {$drc_count > 0} {
    error "$drc_count design rule markers after the functional ECO, see $report_dir/9_eco_route_drc_check.rpt"
}
if {[catch {check_placement -verbose -report_file_name $report_dir/9_eco_legal.rpt} why]} {
    error "the placement is not legal after the functional ECO: $why"
}
check_macros
check_supplies placed
save_stage 9_detail_route
