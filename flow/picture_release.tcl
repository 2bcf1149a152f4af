# Small picture of a release's routed layout for the README, without the supply nets
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_OUT)
