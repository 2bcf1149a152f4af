# Power grid of apolda_sic: rails on M1 and M2, M9 straps that are the block's supply pins, M8
# over the macros, and via stacks from M9 down to the rails and the macros' M4 pins. The sizing
# note beside this script derives the widths and pitches.
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_floorplan.odb
read_constraints

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# These are the extraction rules' figures, in kohm/um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M9 straps are 0.8 um wide and 8 um apart per net, so that every macro lies under both supplies.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2

# macro grid
# Stacks from the M9 straps down onto each macro's M4 pins, and M8 straps across the macro that
# join the M9 straps above it. M8 stays off the cell rows: there a horizontal strap covers rails
# of the other supply along their whole length and cuts them off from their stacks (PDN-0179).
define_pdn_grid -macro -name macros -cells {fakeram7_256x32 fakeram_256x64} -voltage_domains CORE \
    -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M8 -width 1.6 -pitch 10.5 -spacing 3.65 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M9}
# Default via arrays between M8 and M9 break the deck's cut spacing.
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

check_macros
check_supplies built
check_constraints
report_stage 3_pdn 0
save_stage 3_pdn
