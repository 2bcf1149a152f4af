# Worst setup and hold slack at each port, on the routed block (flat) or on its timing model in a wrapper (model)

set_thread_count $::env(THREADS)
set top $::env(VIEW_TOP)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
if {$top eq "flat"} {
    read_db $::env(FLOW_BUILD_DIR)/final.odb
    read_spef $::env(VIEW_SPEF)
} else {
    foreach lef [list $::env(TECH_LEF) $::env(VIEW_LEF)] {
        read_lef $lef
    }
    read_liberty $::env(VIEW_MODEL)
    read_verilog $::env(VIEW_WRAPPER)
    link_design apolda_sic_wrapper
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The flat session under the constraints as written measures the mean clock arrivals, and hands them
# and the constraints as it holds them to the model's constraints (flow/views_ports.py budgets).
if {[info exists ::env(VIEW_MEANS)]} {
    set out [open $::env(VIEW_MEANS) w]
    foreach clock [all_clocks] {
        set mean [mean_clock_arrival [get_name $clock]]
        puts $out "[get_name $clock] [format %.3f $mean]"
        puts "$top: mean arrival of [get_name $clock] at the registers [format %.1f $mean] ps"
    }
    close $out
    write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}

# Inputs start paths and outputs end them. Ports held by case analysis have none and are left out.
proc worst_slack {port delay} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    tee -variable text -quiet [list report_checks $side $port -path_delay $delay -format slack_only \
        -group_path_count 1 -digits 2]
    set worst ""
    # one line a path group, whose name may hold a space (path delay)
    foreach {line slack} [regexp -all -inline -line {^\S.*?\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc time_ports {names checks} {
    foreach name $names {
        foreach {delay check} $checks {
            set ::slacks($name,$check) [worst_slack [get_ports $name] $delay]
        }
    }
}

# Capacitance limit of the cell that drives an output. The timer checks none on a net that case
# analysis holds, which carries no transition and keeps its load.
proc output_limit {name} {
    tee -variable text -quiet [list report_check_types -max_capacitance -net [get_nets $name] -digits 4]
    if {[regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $text -> limit]} {
        return $limit
    }
    if {$::slacks($name,setup) eq "" && $::slacks($name,hold) eq ""} {
        return ""
    }
    error "no capacitance limit at the driver of output $name:\n$text"
}

set inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set outputs [lmap port [all_outputs] { get_full_name $port }]
if {$top eq "flat" && ![info exists ::env(VIEW_MEANS)]} {
    time_ports $outputs {max setup min hold}

    # The model holds every setup check of an input with each output at its driver's capacitance
    # limit, and every hold check with no load, so that it covers any load at the top. Where an
    # output net is also read inside the block, these loads move the input checks, so the flat
    # block is timed at them too. A load set after timing is timed wrongly until the SPEF is read
    # again.
    set loaded {}
    foreach name $outputs {
        set limit [output_limit $name]
        if {$limit ne ""} {
            set_load $limit [get_ports $name]
            lappend loaded $name
        }
    }
    read_spef $::env(VIEW_SPEF)
    time_ports $inputs {max setup}

    set_load 0 [get_ports $loaded]
    read_spef $::env(VIEW_SPEF)
    time_ports $inputs {min hold}
} else {
    time_ports [concat $inputs $outputs] {max setup min hold}
}

set rows {}
foreach name [lsort -dictionary [concat $inputs $outputs]] {
    foreach check {setup hold} {
        if {$slacks($name,$check) ne ""} { lappend rows "$name,$check,$slacks($name,$check)" }
    }
}
set out [open $::env(VIEW_SLACKS) w]
puts $out "port,check,slack_ps"
puts $out [join $rows \n]
close $out
puts "$top: [llength $rows] port slacks written to $::env(VIEW_SLACKS)"
