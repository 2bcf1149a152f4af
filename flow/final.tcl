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

# trunk plan with routed latencies, for the hand-off views. The plan is at SS, so only the
# slow latency is set against it.
set plan [open $build_dir/trunk_plan.csv]
gets $plan
set rows [list "item,name,x_um,y_um,planned_ss_ps,ss_ps,ff_ps,ss_offset_ps"]
while {[gets $plan line] >= 0} {
    lassign [split $line ,] name kind cell x y parent wire latency
    if {$kind ne "gate"} continue
    set pin [get_pins $name/CLK]
    set ss [mean_rise_arrival $pin ss]
    set ff [mean_rise_arrival $pin ff]
    lappend rows [format "gate,%s,%s,%s,%.1f,%.1f,%.1f,%+.1f" $name $x $y $latency $ss $ff [expr {$ss - $latency}]]
}
close $plan
# The top level balances its clock to the mean arrival at the registers, macros left out.
foreach scene {ss ff} {
    set arrivals {}
    set register_sum 0.0
    set registers 0
    foreach pin [core_clock_sinks] {
        set arrival [mean_rise_arrival $pin $scene]
        lappend arrivals $arrival
        if {[regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} {
            set register_sum [expr {$register_sum + $arrival}]
            incr registers
        }
    }
    set arrivals [lsort -real $arrivals]
    set spread($scene) [list [lindex $arrivals 0] [lindex $arrivals end]]
    set register_mean($scene) [expr {$register_sum / $registers}]
}
lappend rows [format "insertion_earliest,core_clk,,,300.0,%.1f,%.1f," [lindex $spread(ss) 0] [lindex $spread(ff) 0]]
lappend rows [format "insertion_latest,core_clk,,,300.0,%.1f,%.1f," [lindex $spread(ss) 1] [lindex $spread(ff) 1]]
lappend rows [format "skew,core_clk,,,60.0,%.1f,%.1f," [expr {[lindex $spread(ss) 1] - [lindex $spread(ss) 0]}] \
    [expr {[lindex $spread(ff) 1] - [lindex $spread(ff) 0]}]]
lappend rows [format "mean_at_registers,core_clk,,,,%.1f,%.1f," $register_mean(ss) $register_mean(ff)]
set out [open $build_dir/trunk_routed.csv w]
puts $out [join $rows \n]
close $out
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
