# Fill and detailed routing of apolda_sic.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $build_dir/8_shift_hold.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7

# fill
# Every row is filled before routing, with decap where it fits, since decap cells added to a
# routed design can break spacing to its wires. The placer fills beside each cell with the
# same threshold voltage, so the fill comes in every flavour in use.
set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect

# routing
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/9_route_drc.rpt -verbose 1
global_connect

# The router's checker runs again on the finished wires, and every marker stops the stage.
set drc_count [detailed_route -check_only -output_drc $report_dir/9_route_drc_check.rpt]
if {![string is integer -strict $drc_count]} {
    set file [open $report_dir/9_route_drc_check.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "router checker: $drc_count markers"
if {$drc_count > 0} {
    error "$drc_count design rule markers after detailed routing, see $report_dir/9_route_drc_check.rpt"
}

if {[catch {check_placement -verbose -report_file_name $report_dir/9_detail_route_legal.rpt} why]} {
    error "the placement is not legal: $why"
}
check_macros
check_supplies placed
check_constraints_on_tree
report_stage 9_detail_route 1
save_stage 9_detail_route
