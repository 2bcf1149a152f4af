# Worst setup path and SLVT cells of each multiplier family, on a placed or routed stage
source [file join [file dirname [info script]] common.tcl]

read_db $::env(FAMILY_DB)
read_constraints
if {[info exists ::env(FAMILY_PROPAGATED)] && $::env(FAMILY_PROPAGATED)} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set block [ord::get_db_block]

# The families by the names of their registers. A register belongs to the first family whose
# pattern its name matches.
set families {
    "filter lanes"        {u_cancel_filter.group_lane*}
    "LMS"                 {u_cancel_filter.u_lms_update.*}
    "filter accumulation" {u_cancel_filter.*}
    "forming MACs"        {u_reacq_solver.u_mac_*}
    "sweep MAC"           {u_reacq_solver.u_sweep_mac.*}
    "rest"                {*}
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF|ASYNC|DFFASR)} [[$inst getMaster] getName]]
}

# registers of each family
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    foreach {family pattern} $families {
        if {[string match $pattern [$inst getName]]} {
            dict lappend members $family $inst
            break
        }
    }
}

# Combinational cells in the fan-in cone of each family's registers, back to registers, macros
# and ports.
proc cone {registers} {
    set seen [dict create]
    set frontier {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
    set nets [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[dict exists $seen [$driver getName]] || [is_register $driver] || [[$driver getMaster] isBlock]} continue
                dict set seen [$driver getName] $driver
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $seen]
}

set out [open $::env(FAMILY_REPORT) w]
puts $out [format "%-20s %9s %9s %9s %7s %6s  %s" family registers cone_cells slvt_cells slvt_% slack_ps "worst path"]
foreach {family pattern} $families {
    if {![dict exists $members $family]} {
        error "family $family has no registers"
    }
    set registers [dict get $members $family]
    set cells [cone $registers]
    set slvt 0
    foreach cell $cells {
        if {[string match *_SL [[$cell getMaster] getName]]} { incr slvt }
    }
    set ends [lmap inst $registers {get_cells [$inst getName]}]
    set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $out [format "%-20s %9d %9d %9d %7.1f %6.1f  %s -> %s" $family [llength $registers] [llength $cells] $slvt \
        [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 0}] $slack $from $to]
}
close $out
puts [read [open $::env(FAMILY_REPORT)]]
