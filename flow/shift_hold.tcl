# Hold repair of apolda_sic in scan shift, where scan_clk drives both clock roots.
source [file join [file dirname [info script]] corners.tcl]

read_db $build_dir/7_global_route.odb
set ::clock_tree_built 1

# The shift constraints replace the func ones in this session. In func the pclk and core_clk
# crossings have no hold check, and the two trees are balanced from their own pins, so in shift
# a pclk register could launch 100 ps before the core register that takes its data.
tee -variable said -quiet [list read_sdc $::env(SDC_SHIFT)]
puts -nonewline $said
if {[regexp -line {^.*(?:not found|does nothing|no valid|ignored).*$} $said unmatched]} {
    error "the shift constraints name objects that do not exist: $unmatched"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7

estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_incremental.rpt
global_connect

if {[catch {check_placement -verbose -report_file_name $report_dir/8_shift_hold_legal.rpt} why]} {
    error "the placement is not legal: $why"
}
check_macros
check_supplies placed
estimate_parasitics -global_routing
tee -file $report_dir/8_shift_hold.txt -quiet { report_worst_slack -min -digits 1 }
tee -append -file $report_dir/8_shift_hold.txt -quiet { report_tns -min -digits 1 }
tee -append -file $report_dir/8_shift_hold.txt -quiet { report_worst_slack -max -digits 1 }
save_stage 8_shift_hold
