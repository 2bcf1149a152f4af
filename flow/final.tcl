# Final views of apolda_sic: database, DEF and netlist as routed, and the timing on extracted wires.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $build_dir/10_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

check_supplies placed
check_constraints_on_tree
report_stage final 1

# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# routed timing
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_plan final
set lines {}
foreach {kind check} {max setup min hold} {
    tee -variable slack -quiet [list report_worst_slack -$kind -digits 1]
    tee -variable total -quiet [list report_tns -$kind -digits 1]
    lappend lines "$check, worst over both corners: [string trim $slack], [string trim $total]"
}
set out [open $report_dir/final_timing.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
tee -file $report_dir/final_paths.txt -quiet { report_checks -path_delay max -scene ss -group_path_count 10 -format end -digits 1 }
foreach scene {ss ff} {
    tee -append -file $report_dir/final_paths.txt -quiet [list report_checks -path_delay min -scene $scene -group_path_count 10 -format end -digits 1]
}
