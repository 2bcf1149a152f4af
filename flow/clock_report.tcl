# Shared by the stages from the clock tree on: clock figures against the trunk plan, the constraint
# check on propagated clocks and hold repair with the shift paths.

# Rising-edge arrival at a pin, midway between early and late, in one scene.
proc mean_rise_arrival {pin scene {clock core_clk}} {
    tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin] in scene $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Every core_clk sink, register or macro, with its arrival in each scene. Gate cells are left out,
# since their clock pins feed the tree rather than end it.
proc core_clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match ICG* $cell]} continue
        lappend sinks $pin
    }
    return $sinks
}

proc report_clock_plan {stage} {
    set plan_file $::build_dir/trunk_plan.csv
    set plan [open $plan_file]
    gets $plan
    set planned {}
    while {[gets $plan line] >= 0} {
        lassign [split $line ,] name kind cell x y parent wire latency
        if {$kind eq "gate"} {
            dict set planned $name $latency
        }
    }
    close $plan

    set lines [list "stage $stage, core_clk in ps, arrivals midway between early and late"]
    set faults {}
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set insertion_max 0.0
        set insertion_min 1e9
        set worst_pin ""
        set best_pin ""
        set count 0
        foreach pin [core_clock_sinks] {
            set arrival [mean_rise_arrival $pin $scene]
            incr count
            if {$arrival > $insertion_max} {
                set insertion_max $arrival
                set worst_pin [get_full_name $pin]
            }
            if {$arrival < $insertion_min} {
                set insertion_min $arrival
                set best_pin [get_full_name $pin]
            }
        }
        set skew [expr {$insertion_max - $insertion_min}]
        lappend lines [format "%s: %d sinks, insertion %.1f to %.1f, skew %.1f" $scene $count $insertion_min $insertion_max $skew]
        lappend lines "    latest $worst_pin"
        lappend lines "    earliest $best_pin"
        if {$scene eq "ss"} {
            if {$insertion_max > 350.0} {
                lappend faults [format "insertion %.1f ps is over 350" $insertion_max]
            }
            if {$skew > 80.0} {
                lappend faults [format "skew %.1f ps is over 80" $skew]
            }
        }
    }

    lappend lines "gate latency at the clock pin, ss, against the plan"
    dict for {gate latency} $planned {
        set arrival [mean_rise_arrival [get_pins $gate/CLK] ss]
        set gap [expr {$arrival - $latency}]
        lappend lines [format "    %-22s %7.1f planned %7.1f, %+6.1f" $gate $arrival $latency $gap]
        if {abs($gap) > 25.0} {
            lappend faults [format "%s is %+.1f ps off its planned latency" $gate $gap]
        }
    }
    if {[llength $faults]} {
        lappend lines "outside the plan: [join $faults {; }]"
    } else {
        lappend lines "within the plan"
    }
    set out [open $::report_dir/${stage}_clock.txt w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    return $faults
}

# With propagated clocks the timer lists input ports that drive nothing (the unused APB address,
# strobe and data bits) as unconstrained endpoints. Those alone are let through.
proc check_constraints_on_tree {} {
    tee -variable said -quiet { check_setup -verbose -unconstrained_endpoints }
    set block [ord::get_db_block]
    set unloaded 0
    set faults {}
    foreach line [split $said \n] {
        if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
        set port [$block findBTerm $endpoint]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
            incr unloaded
        } else {
            lappend faults $endpoint
        }
    }
    if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $said -> count]} {
        set count 0
    }
    puts "unconstrained endpoints: $count, of which $unloaded are input ports that drive nothing"
    if {$count != $unloaded + [llength $faults]} {
        error "check_setup counted $count unconstrained endpoints but listed [expr {$unloaded + [llength $faults]}]"
    }
    if {[llength $faults]} {
        error "[llength $faults] endpoints are unconstrained in the func constraints, such as:\n[join [lrange $faults 0 19] \n]"
    }
}

# Hold repair at both corners with the scan shift paths in it. scan_en and scan_in are freed, and
# scan_in gets the shift mode's zero minimum delay against the core clock's mean arrival, so the
# chains and their first flops get hold buffers too. The case analysis is put back after.
proc repair_hold {margin} {
    set scan_ports [get_ports {scan_en scan_in[*]}]
    unset_case_analysis $scan_ports
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[*]}]
    repair_timing -hold -hold_margin $margin
    unset_input_delay -min [get_ports {scan_in[*]}]
    set_case_analysis 0 $scan_ports
}
