# Slow and fast views in one session, for the stages that repair hold.

# The shared setup reads the slow libraries without a corner, so its reads are sent to ss here.
define_corners ss ff
rename read_liberty read_liberty_any_corner
proc read_liberty {lib} {
    read_liberty_any_corner -corner ss $lib
}
source [file join [file dirname [info script]] common.tcl]
rename read_liberty {}
rename read_liberty_any_corner read_liberty

# The fakeram macros have one typical view, which serves both corners.
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}
