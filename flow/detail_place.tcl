# Detailed placement of apolda_sic: repair of slew and load, legal sites, then timing-driven annealing.
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/4_global_place.odb
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
global_connect

if {[catch {check_placement -verbose -report_file_name $report_dir/5_detail_place_legal.rpt} why]} {
    error "the placement is not legal: $why"
}
check_macros
check_supplies placed
check_constraints
report_stage 5_detail_place 1
save_stage 5_detail_place
