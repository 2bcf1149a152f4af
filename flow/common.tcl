# Shared by the layout stages: views, constraints, the L outline and the checks that end a stage.

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)

# timing views at SS
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

proc read_physical_views {} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# A constraint that names nothing only draws a warning from the timer, so those warnings fail the stage.
proc read_constraints {} {
    tee -variable said -quiet [list read_sdc $::env(SDC_FUNC)]
    puts -nonewline $said
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|no valid|ignored).*$} $said]
    if {[llength $unmatched]} {
        error "the func constraints name objects that do not exist:\n[join $unmatched \n]"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

# The L: the die's bounding box less the notch, the top right 50% of the width by 60% of the height.
proc notch_box {} {
    set die [[ord::get_db_block] getDieArea]
    set x0 [expr {[$die xMin] + [$die dx] / 2}]
    set y0 [expr {[$die yMin] + 2 * [$die dy] / 5}]
    return [list $x0 $y0 [$die xMax] [$die yMax]]
}

proc area_um2 {box} {
    lassign $box x0 y0 x1 y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}

proc l_area_um2 {} {
    set die [[ord::get_db_block] getDieArea]
    set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    return [expr {[area_um2 $box] - [area_um2 [notch_box]]}]
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# A halo is kept as DEF writes it, from the macro's own edges, so a mirrored macro has its left
# and right margins swapped on the die.
proc halo_box {inst} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [list [$halo xMin] [$halo xMax]] left right
    if {[$inst getOrient] in {MY R180}} {
        lassign [list $right $left] left right
    }
    return [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - [$halo yMin]}] \
                 [expr {[$box xMax] + $right}] [expr {[$box yMax] + [$halo yMax]}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# hooks written by the scan and clock owners
proc run_hook {name} {
    set script [file join $::flow_dir $name.tcl]
    if {![file exists $script]} {
        puts "hook $name: flow/$name.tcl is not there yet, so this step is skipped"
        return
    }
    puts "hook $name: running flow/$name.tcl"
    uplevel #0 [list source $script]
}

# stage checks
# Scan inputs of swapped flops have no driver until the chains are stitched after the first
# global placement. Those are the only unconstrained endpoints let through.
proc check_constraints {} {
    tee -variable said -quiet { check_setup -verbose -unconstrained_endpoints }
    set block [ord::get_db_block]
    set unstitched 0
    set faults {}
    foreach line [split $said \n] {
        if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
        if {![regexp {^(.+)/(\w+)$} $endpoint -> name pin]} {
            lappend faults $endpoint
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $pin ne "SI"} {
            lappend faults $endpoint
        } elseif {[[$inst findITerm SI] getNet] eq "NULL"} {
            incr unstitched
        } else {
            lappend faults $endpoint
        }
    }
    if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $said -> count]} {
        set count 0
    }
    puts "unconstrained endpoints: $count, of which $unstitched are scan inputs not stitched yet"
    if {$count != $unstitched + [llength $faults]} {
        error "check_setup counted $count unconstrained endpoints but listed [expr {$unstitched + [llength $faults]}]"
    }
    if {[llength $faults]} {
        error "[llength $faults] endpoints are unconstrained in the func constraints, such as:\n[join [lrange $faults 0 19] \n]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set faults {}
    set placed [macros]
    set tracks [dict create]
    foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
        dict set tracks $y 1
    }
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            if {![dict exists $tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
                break
            }
        }
    }
    foreach inst $placed {
        set name [$inst getName]
        set box [$inst getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is turned to [$inst getOrient], where only R0 and MY keep its pins on a side"
        }
        lassign $outline x0 y0 x1 y1
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        if {[overlaps [halo_box $inst] [notch_box]]} {
            lappend faults "$name or its halo reaches into the notch"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $placed {
            if {$other ne $inst && [overlaps $outline [halo_box $other]]} {
                lappend faults "$name overlaps [$other getName] or its halo"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macro placement:\n[join $faults \n]"
    }
}

# Every supply pin must sit on VDD or VSS. Once the grid is built it must reach the macros' pins,
# and once the cells are legal it must reach theirs too (grid is none, built or placed).
proc check_supplies {grid} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are unconnected, such as:\n[join [lrange $faults 0 19] \n]"
    }
    if {$grid eq "none"} return
    set unplaced [expr {$grid eq "built" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$unplaced -error_file $::report_dir/grid_$net.rpt} why]} {
            error "the $net grid does not reach every supply pin: $why"
        }
    }
}

# stage figures
proc report_stage {stage placed} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set taps 0
    set flops 0
    set slvt 0
    set masters [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            continue
        }
        incr cells
        set name [$master getName]
        if {[string match *_SL $name]} { incr slvt }
        if {[regexp {^(DFF|SDF|ASYNC|DFFASR)} $name]} {
            incr flops
            dict incr masters $name
        }
    }
    set macro_area 0.0
    set footprint 0.0
    foreach inst [macros] {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [area_um2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
        set footprint [expr {$footprint + [area_um2 [halo_box $inst]]}]
    }
    set l_area [l_area_um2]
    set die [$block getDieArea]

    if {$placed} {
        estimate_parasitics -placement
        set wires "estimated from the placement"
    } else {
        set wires "none, cells unplaced"
    }
    tee -variable slack -quiet { report_worst_slack -max -digits 1 }
    tee -variable tns -quiet { report_tns -max -digits 1 }
    regexp {(-?[0-9.]+)\s*$} [string trim $slack] -> wns
    regexp {(-?[0-9.]+)\s*$} [string trim $tns] -> total

    set lines [list \
        "stage $stage" \
        [format "die %.3f x %.3f um, L area %.0f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $l_area] \
        "cells $cells (flops $flops, SLVT $slvt), taps $taps, macros [llength [macros]]" \
        [format "SLVT share %.1f %%" [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
        "flop cells [lsort -stride 2 -index 0 $masters]" \
        [format "cell area %.0f um2, macro area %.0f um2, macro footprint with halos %.0f um2" $cell_area $macro_area $footprint] \
        [format "utilization over the L %.1f %% with halos, %.1f %% without" \
            [expr {100 * ($cell_area + $footprint) / $l_area}] [expr {100 * ($cell_area + $macro_area) / $l_area}]] \
        "worst setup slack at SS, func: $wns ps (TNS $total ps), wires $wires"]
    set out [open $::report_dir/$stage.txt w]
    puts $out [join $lines \n]
    close $out

    # worst paths, for the run records
    set paths $::report_dir/${stage}_paths.txt
    tee -file $paths -quiet { report_checks -path_delay max -group_path_count 10 -format end -digits 1 }
    tee -append -file $paths -quiet { report_checks -path_delay max -fields {slew cap fanout} -digits 1 }
    tee -append -file $paths -quiet { report_worst_slack -min -digits 1 }
    puts [join $lines \n]
    if {$cells && 4 * $slvt >= $cells} {
        error "SLVT cells are [expr {100 * $slvt / $cells}] % of all cells, at or over the 25 % limit"
    }
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}
