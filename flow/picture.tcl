# Picture of a stage's DEF, drawn by OpenROAD, which cannot read the router's database.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_BUILD_DIR)/$::env(STAGE).def

# The grid hides the cells, so it is drawn only at its own stage.
set options {}
if {$::env(STAGE) ne "3_pdn"} {
    set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -width 1600 {*}$options $::env(FLOW_BUILD_DIR)/$::env(STAGE).png
