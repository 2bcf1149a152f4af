# Global placement of apolda_sic: a first pass by wire length, the scan stitch by location, then
# a timing-driven pass from those places.
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_pdn.odb
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# The cells fill about 40% of the rows. A target density of 0.65 packs connected logic closer
# than an even spread would and leaves the rest of the rows to repair and the clock tree.
set density 0.65
global_placement -density $density

# With spare cells the timing-driven pass comes first, so that each spare flop takes the clock
# of the registers where they end up. The clusters are then fixed and the stitch takes them in.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1"} {
    global_placement -timing_driven -skip_initial_place -density $density
    run_hook spare_cells
    run_hook scan_stitch
    global_connect
} else {
    run_hook scan_stitch
    global_connect

    global_placement -timing_driven -skip_initial_place -density $density
    global_connect
}

check_macros
check_supplies built
check_constraints
report_stage 4_global_place 1
save_stage 4_global_place
