# Apolda-SIC 1.2 GHz speed grade, release 1.5, functional mode. Times in ps, capacitance in fF.
# The speed grade's constraints (apolda_sic_fast.func.sdc), with presetn bounded by the core
# period at its core-side synchronizer. The scan shift mode is the same for every grade
# (apolda_sic.shift.sdc).
source /opt/signoff/sdc.tcl

# the grade's core_clk period; the crossings' and the core reset's max delays are one period
set core_period 833

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Both clock muxes select the functional clock, and every clock gate obeys its enable.
set_case_analysis 0 [get_ports scan_mode]
# scan_en drives the test enable of the clock gates and, once stitched, the scan flops.
set_case_analysis 0 [get_ports scan_en]
# Synthesis builds each clock mux with a consensus term, through which the timer still sees
# scan_clk reach the clock tree although scan_mode = 0 shuts it out. With scan_mode at 0 the
# mux output does not depend on scan_clk, so holding it at 0 changes no function.
set_case_analysis 0 [get_ports scan_clk]
# scan_in reaches only the SI pins that scan_en = 0 deselects, so its value changes no function;
# held at 0 it needs no budget in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# receive samples, from the notch
set core_outside [at_mean_arrival core_clk]
set rx_ports [get_ports {rx_tvalid rx_tdata[*]}]
set_input_delay {*}$core_outside -max 375 $rx_ports
set_input_delay {*}$core_outside -min 0 $rx_ports

# transmit reference, left edge
set tx_ports [get_ports {tx_tvalid tx_tdata[*]}]
set_input_delay {*}$core_outside -max 470 $tx_ports
set_input_delay {*}$core_outside -min 0 $tx_ports

# cancelled samples, bottom right
set out_ports [get_ports {out_tvalid out_tdata[*] out_tuser}]
set_output_delay {*}$core_outside -max 425 $out_ports
set_output_delay {*}$core_outside -min 0 $out_ports

# APB completer
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {pready prdata[*] pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Register data crossing from pclk is held stable while its request toggle passes a two-stage
# synchronizer, so it only has to arrive within one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# The same crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Status and acknowledge data crossing back into pclk are held the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# No hold relation between the asynchronous clocks in this direction either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# core_rst_n is asynchronous and enters through a two-stage reset synchronizer, so it only
# has to reach the synchronizer flops within one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous reset has no hold relation to the clock.
set_false_path -hold -from [get_ports core_rst_n]
# presetn is asynchronous too and enters through a two-stage reset synchronizer in each domain.
# Towards pclk it is bounded by one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk]
# Towards core_clk it is bounded by one core_clk period, as core_rst_n is. When presetn falls,
# the pclk side clears the settings request at its next edge, and the core side must be in
# reset before it sees that request fall two core_clk edges later with its acknowledge still at
# 1, or it takes the last settings word, and a SOLVE in it, a second time. The bound is written
# against the clock rather than the synchronizer's pins, so that it stays in the constraints of
# the block's timing model.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn] -to [get_clocks core_clk]
# No hold relation to pclk either.
set_false_path -hold -from [get_ports presetn]
