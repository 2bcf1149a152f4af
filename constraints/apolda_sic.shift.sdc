# Apolda-SIC, scan shift mode. Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Both clock muxes select scan_clk, so it clocks every flop of both domains.
set_case_analysis 1 [get_ports scan_mode]
# Every clock gate is held open through its test enable, and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# The clock muxes' consensus term lets the timer see core_clk and pclk reach the clock tree
# although scan_mode = 1 shuts them out. With scan_mode at 1 the mux outputs do not depend on
# them, so holding them at 0 changes no function.
set_case_analysis 0 [get_ports {core_clk pclk}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# every data port, against the tester's scan_clk
set scan_outside [at_mean_arrival scan_clk]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk pclk scan_clk core_rst_n presetn scan_mode scan_en}} {
        lappend data_inputs $port
    }
}
set_input_delay {*}$scan_outside -max 2000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# core_rst_n is asynchronous and enters through a two-stage reset synchronizer, so it only
# has to reach the synchronizer flops within one scan_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous reset has no hold relation to the clock.
set_false_path -hold -from [get_ports core_rst_n]
# presetn is asynchronous too and is bounded the same way at its synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# No hold relation to scan_clk either.
set_false_path -hold -from [get_ports presetn]
