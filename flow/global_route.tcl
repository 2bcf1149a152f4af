# Global routing of apolda_sic, with timing repair on the routed wires.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Signals on M2 to M7, clock nets above the leaves on M6 and M7. M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M6-M7

# capacity
# M2 carries the cell rails' stitching vias and most pin access, and M3 the rest of it.
# The upper layers are left nearly whole for the long datapath and trunk wires.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

global_route -congestion_report_file $report_dir/7_congestion.rpt -verbose

# repair on routed parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
# Detailed routing took up to 8 ps of hold off the SRAM data inputs at FF, against these
# global-route wires, so the margin here is 15 ps.
repair_hold 15

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_incremental.rpt
global_connect

# antennas
# The technology LEF of ASAP7 states no antenna rules, so there is nothing for repair_antennas
# to mend. check_antennas still runs, and any violation stops the stage.
set antenna_count [check_antennas -report_file $report_dir/7_antennas.rpt]
if {$antenna_count > 0} {
    error "check_antennas finds $antenna_count violations, see $report_dir/7_antennas.rpt"
}

if {[catch {check_placement -verbose -report_file_name $report_dir/7_global_route_legal.rpt} why]} {
    error "the placement is not legal: $why"
}
check_macros
check_supplies placed
check_constraints_on_tree
estimate_parasitics -global_routing
report_clock_plan 7_global_route
report_stage 7_global_route 1
save_stage 7_global_route
