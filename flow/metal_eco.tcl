# Metal-only change of release 1.4 on release 1.3's routed database: spare gates take the
# buffered pstrb[2] net AND pwdata[23] into the HANGOVER load logic. No cell is added, removed,
# moved or resized, and the fill stays, so only wiring on M1 to M7 and its vias change.
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(METAL_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
proc note {text} {
    lappend ::lines $text
    puts "metal: $text"
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "metal: the layout has no port $name"
    }
    return [$bterm getNet]
}

proc input_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# buffered pstrb[2] net
set strobe_loads [input_loads [port_net {pstrb[2]}]]
if {[llength $strobe_loads] != 1} {
    error "metal: pstrb\[2\] has [llength $strobe_loads] loads, where the cut needs exactly one port buffer"
}
set port_buffer [[lindex $strobe_loads 0] getInst]
if {![regexp {^BUF} [[$port_buffer getMaster] getName]]} {
    error "metal: pstrb\[2\] meets [$port_buffer getName] ([[$port_buffer getMaster] getName]), not a buffer"
}
set strobe_net [[$port_buffer findITerm Y] getNet]
note "buffered pstrb\[2\]: net [$strobe_net getName] from [$port_buffer getName]"

# HANGOVER image registers
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_apb_registers\.image_hangover\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
        dict set registers [$inst getName] $bit
    }
}
if {[lsort -integer [dict values $registers]] ne {0 1 2 3}} {
    error "metal: expected the HANGOVER image registers 0 to 3, found [dict size $registers]: [dict keys $registers]"
}
foreach name [dict keys $registers] {
    if {![[[$block findInst $name] getMaster] isSequential]} {
        error "metal: $name is not a register"
    }
}

# The net must reach the four registers' data inputs and nothing else, through their load
# logic alone, so that ANDing it cannot touch another register or the synchronous reset.
set seen [dict create]
set reached [dict create]
set faults {}
set gates {}
set frontier [list $strobe_net]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
        lappend faults "net [$net getName] reaches a port"
    }
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend faults "[pin_name $iterm] is a macro pin"
        } elseif {[$master isSequential]} {
            if {[dict exists $registers [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
                dict set reached [$inst getName] 1
            } else {
                lappend faults "[pin_name $iterm] is reached"
            }
        } else {
            lappend gates [$inst getName]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend frontier [$out getNet]
                }
            }
        }
    }
}
if {[dict size $reached] != 4} {
    lappend faults "only [dict size $reached] of the 4 HANGOVER registers are reached"
}
if {[llength $faults]} {
    error "metal: the buffered pstrb\[2\] net reaches more than the HANGOVER load logic:\n[join $faults \n]"
}
note "the net reaches the 4 HANGOVER registers' D pins through [llength [lsort -unique $gates]] gates and nothing else"

if {[info exists ::env(METAL_QUERY_ONLY)]} {
    note "query only: the layout is left as it is"
    exit
}

set strobe_users [input_loads $strobe_net]
set data_net [port_net {pwdata[23]}]
if {[llength [input_loads $data_net]]} {
    error "metal: pwdata\[23\] has loads already"
}
if {$data_net eq "NULL"} {
    set data_net [odb::dbNet_create $block {pwdata[23]}]
    [$block findBTerm {pwdata[23]}] connect $data_net
}

# spares by cluster, nearest to the registers first
set x_sum 0.0
set y_sum 0.0
foreach name [dict keys $registers] {
    lassign [center [$block findInst $name]] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
}
set target [list [expr {$x_sum / 4}] [expr {$y_sum / 4}]]
set spares [dict create]
set dont_touch [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c[0-9]+_r[0-9]+)_(.+)$} [$inst getName] -> cluster kind]} {
        dict set spares $cluster $kind $inst
        dict set dont_touch [$inst getName] [$inst isDoNotTouch]
    }
}
set order {}
dict for {cluster cells} $spares {
    lassign [center [lindex [dict values $cells] 0]] x y
    lappend order [list [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}] $cluster]
}
set order [lsort -real -index 0 $order]

# A spare is free while every input sits on its cluster's tie net and its output is open.
proc is_free {inst} {
    regexp {^(spare_c[0-9]+_r[0-9]+)_} [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp "^${cluster}_(lo|hi)\$" [$net getName]])} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

set taken {}
proc take_spare {kind} {
    foreach entry $::order {
        set cluster [lindex $entry 1]
        foreach name [lsort [dict keys [dict get $::spares $cluster]]] {
            set inst [dict get $::spares $cluster $name]
            if {[regexp "^${kind}_\[0-9\]+\$" $name] && [lsearch -exact $::taken $inst] < 0 && [is_free $inst]} {
                lappend ::taken $inst
                note [format "%s taken, %.1f um from the registers' centre" [$inst getName] [lindex $entry 0]]
                return $inst
            }
        }
    }
    error "metal: no free spare $kind is left"
}

# hold buffers named by the caller, put in series ahead of the pwdata[23] inverter
set hold_buffers {}
foreach name [split [string trim [expr {[info exists ::env(METAL_HOLD_BUFFERS)] ? $::env(METAL_HOLD_BUFFERS) : ""}]]] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_.*_buf_[0-9]+$} $name] || ![is_free $inst]} {
        error "metal: $name is not a free spare buffer"
    }
    lappend taken $inst
    lappend hold_buffers $inst
}
set data_inverter [take_spare inv]
set strobe_inverter [take_spare inv]
set gate [take_spare nor2]

# rewiring
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}
set used [dict create]
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    dict lappend ::used [$inst getName] "$pin=[$net getName]"
}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "metal: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

global_route -start_incremental
foreach inst $taken {
    $inst setDoNotTouch 0
}

# pwdata[23] through the hold buffers, if any, into the first inverter
set net $data_net
set index 0
foreach buffer $hold_buffers {
    set next [new_net metal_pwdata23_hold$index]
    wire $buffer A $net
    wire $buffer Y $next
    set net $next
    incr index
}
wire $data_inverter A $net
set data_low [new_net metal_pwdata23_n]
wire $data_inverter Y $data_low

# the strobe's users move to the NOR2 of both inverted inputs
set strobe_low [new_net metal_pstrb2_n]
set write_net [new_net metal_hangover_write]
foreach iterm $strobe_users {
    wire [$iterm getInst] [[$iterm getMTerm] getName] $write_net
}
wire $strobe_inverter A $strobe_net
wire $strobe_inverter Y $strobe_low
wire $gate A $data_low
wire $gate B $strobe_low
wire $gate Y $write_net

foreach inst $taken {
    $inst setDoNotTouch 1
}
set lost {}
dict for {name flag} $dont_touch {
    if {$flag && ![[$block findInst $name] isDoNotTouch]} {
        lappend lost $name
    }
}
if {[llength $lost]} {
    error "metal: [llength $lost] spares lost dont_touch: [lrange $lost 0 9]"
}
note "dont_touch: cleared and set again on [llength $taken] spares, kept by the other [expr {[dict size [dict filter $dont_touch value 1]] - [llength $taken]}]"

# routing of the touched nets only
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $report_dir/10_metal_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/10_metal_route_drc.rpt -verbose 1
global_connect

set drc_count [detailed_route -check_only -output_drc $report_dir/10_metal_drc_check.rpt]
if {![string is integer -strict $drc_count]} {
    set file [open $report_dir/10_metal_drc_check.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
note "router checker: $drc_count markers"
set unrouted {}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "metal: nets left without wires: $unrouted"
}

# changed connections, spares and logic
dict for {name pins} $used {
    note "rewired $name: [join $pins { }]"
}

# used spares and their new connections
set out [open $build_dir/used_spares.txt w]
puts $out "# spare cells used by the metal-only change: instance, cell, and each changed pin with its net"
foreach inst $taken {
    puts $out "[$inst getName] [[$inst getMaster] getName] [join [dict get $used [$inst getName]] { }]"
}
close $out

# Timing of both modes at SS and FF on extracted wires. A miss fails the stage, since a repair
# would add cells; a hold miss on the new path takes spare buffers by METAL_HOLD_BUFFERS.
proc failures {mode} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set failing {}
    foreach scene {ss ff} {
        foreach {kind check} {max setup min hold} {
            tee -variable text -quiet [list report_checks -scene $scene -path_delay $kind -format slack_only -digits 1]
            set groups 0
            foreach {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9]+\.[0-9]+)\s*$} $text] {
                incr groups
                note [format "%s %s %s %s: %+.1f ps" $mode $scene $check $group $slack]
                if {$slack < 0.0} {
                    lappend failing "$mode $scene $check $group"
                }
            }
            if {$groups == 0} {
                error "no $check slack read for $mode at $scene:\n$text"
            }
        }
    }
    foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                               fanout [sta::max_fanout_violation_count]] {
        note "$mode $limit violations: $count"
        if {$count > 0} {
            lappend failing "$mode $limit"
        }
    }
    return $failing
}

# the new path, at both corners
proc new_path_report {mode} {
    foreach scene {ss ff} {
        foreach kind {max min} {
            tee -append -file $::report_dir/10_metal_paths.txt -quiet \
                [list report_checks -scene $scene -path_delay $kind -through [get_nets metal_hangover_write] -digits 1]
            tee -variable text -quiet [list report_checks -scene $scene -path_delay $kind -through [get_nets metal_pwdata23_n] \
                -format slack_only -digits 1]
            tee -append -file $::report_dir/10_metal_paths.txt -quiet \
                [list report_checks -scene $scene -path_delay $kind -through [get_nets metal_pwdata23_n] -digits 1]
            if {[regexp -line {^\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $text -> slack]} {
                note [format "%s %s %s through pwdata\[23\]: %+.1f ps" $mode $scene [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
            }
        }
    }
}

file delete $report_dir/10_metal_paths.txt
set func_failing [failures func]
new_path_report func
set_mode shift
tee -variable said -quiet [list read_sdc $::env(SDC_SHIFT)]
if {[regexp -line {^.*(?:not found|does nothing|no valid|ignored).*$} $said unmatched]} {
    error "the shift constraints name objects that do not exist: $unmatched"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set shift_failing [failures shift]

set out [open $report_dir/10_metal.txt w]
puts $out [join $lines \n]
close $out
if {$drc_count > 0} {
    error "$drc_count design rule markers after the metal-only change, see $report_dir/10_metal_drc_check.rpt"
}
if {[llength $func_failing] || [llength $shift_failing]} {
    error "metal: timing misses, no cell may be added: [join [concat $func_failing $shift_failing] {, }]"
}
check_supplies placed
save_stage 10_eco
