# Block abstract of apolda_sic from the final database, and the outline figures for its post-processing
source [file join [file dirname [info script]] common.tcl]

set views_work $::env(VIEWS_WORK)
file mkdir $views_work

read_db $build_dir/final.odb

# The notch's routing blockages go in this session only. Left in, they count as shapes of the block,
# so Pad, which the block does not use, would be blocked over the whole L.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# Each layer in use is blocked over the whole die, notch included. flow/views_lef.py then cuts out
# the notch and an access window at every signal pin.
write_abstract_lef -bloat_occupied_layers $views_work/apolda_sic.abstract.lef

# outline
set dbu [$block getDbUnitsPerMicron]
set out [open $views_work/outline.txt w]
puts $out "notch [lmap value [notch_box] { format %.3f [expr {double($value) / $dbu}] }]"
puts $out "l_area [format %.3f [l_area_um2]]"
close $out
