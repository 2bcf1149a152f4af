# ECO of apolda_sic on the routed layout: both modes at SS and FF on extracted wires, and a
# repair of whatever still fails, with incremental routing.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $build_dir/9_detail_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]
set lines {}
proc note {text} {
    lappend ::lines $text
    puts "eco: $text"
}

# held cells
# Port registers, trunk cells and gates are FIRM from the floorplan and the tree, and the
# macros are blocks. A repair may neither resize nor move any of them.
set held 0
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        $inst setDoNotTouch 1
        incr held
    }
}
note "$held fixed cells and macros held"

proc cell_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set box [$inst getBBox]
        dict set table [$inst getName] [list $master [$box xMin] [$box yMin]]
    }
    return $table
}
set before [cell_table]

# Worst slack of every path group at both corners, and the limit violations, on extracted wires.
# Returns the checks that fail.
proc failures {mode} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set failing {}
    foreach scene {ss ff} {
        foreach {kind check} {max setup min hold} {
            tee -variable text -quiet [list report_checks -scene $scene -path_delay $kind -format slack_only -digits 1]
            set groups 0
            foreach {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9]+\.[0-9]+)\s*$} $text] {
                incr groups
                note [format "%s %s %s %s: %+.1f ps" $mode $scene $check $group $slack]
                if {$slack < 0.0} {
                    lappend failing "$mode $scene $check $group"
                }
            }
            if {$groups == 0} {
                error "no $check slack read for $mode at $scene:\n$text"
            }
        }
    }
    foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                               fanout [sta::max_fanout_violation_count]] {
        note "$mode $limit violations: $count"
        if {$count > 0} {
            lappend failing "$mode $limit"
        }
    }
    return $failing
}

# One repair round. Fill comes out, the changed cells are placed and their nets routed again,
# and the fill goes back. Unchanged cells are LOCKED, so only new and resized cells move.
proc repair_round {mode failing} {
    global fill_cells
    set block [ord::get_db_block]
    note "$mode repair of: [join $failing {, }]"
    set start [cell_table]
    remove_fillers
    set unlocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 5
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }
    set changed [cell_table]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [dict get $start $name] eq [dict get $changed $name]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isDoNotTouch]} {
            $inst setPlacementStatus PLACED
        }
    }
    set after [cell_table]
    set nets {}
    dict for {name entry} $after {
        if {[dict exists $start $name] && [dict get $start $name] eq $entry} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    note "$mode repair: [dict size $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $::report_dir/10_eco_congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::report_dir/10_eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    if {[catch {check_placement -verbose -report_file_name $::report_dir/10_eco_legal.rpt} why]} {
        error "the placement is not legal after the $mode repair: $why"
    }
}

set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# func
set failing [failures func]
if {[llength $failing]} {
    repair_round func $failing
    set failing [failures func]
}
set func_left $failing

# shift
# The shift constraints replace the func ones from here on, as in the shift hold stage.
set_mode shift
tee -variable said -quiet [list read_sdc $::env(SDC_SHIFT)]
if {[regexp -line {^.*(?:not found|does nothing|no valid|ignored).*$} $said unmatched]} {
    error "the shift constraints name objects that do not exist: $unmatched"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set failing [failures shift]
if {[llength $failing]} {
    repair_round shift $failing
    set failing [failures shift]
}
set shift_left $failing

# router markers, again on the whole layout
set drc_count [detailed_route -check_only -output_drc $report_dir/10_eco_drc_check.rpt]
if {![string is integer -strict $drc_count]} {
    set file [open $report_dir/10_eco_drc_check.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
note "router checker: $drc_count markers"

# changes, cell by cell
set after [cell_table]
set changes {}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        lappend changes "added $name [lindex $entry 0]"
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
        lappend changes "resized $name [lindex [dict get $before $name] 0] -> [lindex $entry 0]"
    } elseif {[dict get $before $name] ne $entry} {
        lappend changes "moved $name"
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        lappend changes "removed $name [lindex $entry 0]"
    }
}
if {[llength $changes]} {
    note "[llength $changes] cells changed"
} else {
    note "nothing failed in either mode at SS or FF, so no cell was changed"
}
set out [open $report_dir/10_eco.txt w]
puts $out [join $lines \n]
close $out
set out [open $report_dir/10_eco_changes.txt w]
puts $out [join [concat [list "cells changed by the ECO stage: [llength $changes]"] $changes] \n]
close $out

if {$drc_count > 0} {
    error "$drc_count design rule markers after the ECO, see $report_dir/10_eco_drc_check.rpt"
}
if {[llength $func_left] || [llength $shift_left]} {
    error "still failing after the ECO: [join [concat $func_left $shift_left] {, }]"
}
check_supplies placed
save_stage 10_eco
