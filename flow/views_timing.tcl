# Timing model of apolda_sic in one mode at one corner, from the final database with extracted wires

set_thread_count $::env(THREADS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)

# One corner's views only. With both corners loaded, a fast model gets the slow clock-to-output
# delays, which hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_BUILD_DIR)/final.odb

# parasitics
# The platform has one set of RC rules, so both corners get the same extraction.
if {$::env(VIEW_EXTRACT)} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            error "net [$net getName] has the name of an instance, which a SPEF reader takes for a pin"
        }
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef
tee -variable annotation -quiet { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    error "drivers with only part of their net in $spef:\n$annotation"
}

# constraints, without the port drivers
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The constraints as the timer holds them, with every budget's reference pin resolved, so that
# they need nothing that the project's constraints source.
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)

write_timing_model -library_name apolda_sic_${mode}_${corner} $::env(VIEW_MODEL)

# Asynchronous inputs bounded by set_max_delay -ignore_clock_latency. The model folds the clock
# latency of their synchronizers into its checks, which would hand a top level that latency as
# margin, so flow/views_liberty.py takes it out again. With no driver and an ideal clock pin here,
# the bound less the slack is what the model's check should be at zero slews.
set written [open $::env(VIEW_SDC_OUT)]
set sdc [string map [list "\\\n" " "] [read $written]]
close $written
# A bound written towards one clock (-to [get_clocks ...]) takes the place of a bound from the same
# port without -to, for that clock.
set ports {}
set bounded [dict create]
set toward [dict create]
foreach {line from bound} [regexp -all -inline -line {^set_max_delay -ignore_clock_latency\s+-from (.*\])\s+([-0-9.]+)$} $sdc] {
    set to_clocks {}
    regexp {^(.*\])\s+-to \[get_clocks \{([^\}]+)\}\]$} $from -> from to_clocks
    if {[regexp {\s-(rise_|fall_)?(to|through)\s} $from]} continue
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
        if {$port ni $ports} {
            lappend ports $port
        }
        if {[llength $to_clocks]} {
            foreach clock_name $to_clocks {
                dict set toward $port $clock_name $bound
            }
        } else {
            dict set bounded $port $bound
        }
    }
}
set checks {}
foreach port $ports {
    foreach clock [all_clocks] {
        if {[dict exists $toward $port [get_full_name $clock]]} {
            set bound [dict get $toward $port [get_full_name $clock]]
        } elseif {[dict exists $bounded $port]} {
            set bound [dict get $bounded $port]
        } else {
            continue
        }
        tee -variable text -quiet [list report_checks -from [get_ports $port] -to $clock -path_delay max \
            -format slack_only -digits 3]
        set slacks [regexp -all -inline -line {^\S.*?\s+(-?[0-9.]+)$} $text]
        if {![llength $slacks]} continue
        set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
        set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
        lappend checks "max_delay_check $port $clock_pin $bound $worst"
    }
}

# leakage of the whole block, for the model
tee -variable power -quiet { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power -> leakage]} {
    error "no total leakage in the power report:\n$power"
}
set out [open $::env(VIEW_FIGURES) w]
puts $out "leakage_w $leakage"
puts $out [join $checks \n]
close $out
puts "$mode $corner: leakage $leakage W"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
