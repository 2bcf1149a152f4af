# Synthesis of apolda_sic by gatesyn: gatesyn tools/synth.tcl, with its inputs in the environment.

proc env_list {name} { return [regexp -all -inline {\S+} $::env($name)] }

# libraries, macros last
foreach lib [concat [env_list SS_LIBS] [env_list MACRO_LIBS]] {
    read_liberty $lib
}
read_lef [concat [list $::env(TECH_LEF)] [env_list CELL_LEFS] [env_list MACRO_LEFS]]
set_dont_use [env_list DONT_USE]

# SLVT is priced by its leakage, so it is taken only where a path needs it.
set_layout_estimate -figures {leak_price 0.5}

read_rtl -top $::env(TOP) -parameter TAPS=$::env(TAPS) [env_list RTL_FILES]

# Registers keep their names and are neither merged nor dropped when constant, so the sign-off
# RTL check and eqcheck pair them one to one. They also store the value of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(THREADS)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)
# The stages guide eqcheck and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(FLOW_BUILD_DIR)/1_synth_stages

set reports $::env(REPORT_DIR)
report_results > $reports/1_synth_results.txt
report_cell_usage -flat > $reports/1_synth_cells.txt
report_estimate > $reports/1_synth_estimate.txt
report_checks -path_count 20 > $reports/1_synth_paths.txt

# flop cells and the SLVT share
set cells 0
set slvt 0
set flops [dict create]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} { dict incr flops $name }
}
set share [expr {100.0 * $slvt / $cells}]
set out [open $reports/1_synth_vt.txt w]
puts $out [format "cells %d, SLVT %d (%.1f %%)" $cells $slvt $share]
dict for {name count} $flops { puts $out "flop $name $count" }
close $out
if {$share >= 25.0} {
    error [format "SLVT is %.1f %% of the cells, at or over the 25 %% limit" $share]
}
foreach name [dict keys $flops] {
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_L$|^DFFASRHQNx1_ASAP7_75t_L$} $name]} {
        error "flop cell $name has no SDFH twin and is no reset synchronizer flop"
    }
}

write_netlist $::env(NETLIST)
