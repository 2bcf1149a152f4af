# Clock targets of a layout with a built tree: insertion, skew, gate latency against the trunk plan, enable slack

set insertion_limit 350.0
set skew_limit 80.0
set plan_tolerance 25.0
set gates {u_gate_lms u_gate_set_a u_gate_set_b u_gate_solver}

proc env_list {name} { return [regexp -all -inline {\S+} $::env($name)] }

proc miss {text} {
    lappend ::misses $text
}

# Nominal rising-edge clock arrival at a pin, in ps. The 5% derates are symmetric, so the nominal
# arrival lies midway between early and late. Insertion, skew and the trunk plan are all stated
# in nominal delays.
proc rise_arrival {pin scene} {
    tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Worst slack of the paths that end at a pin, in ps.
proc pin_slack {pin delay scene} {
    tee -variable text -quiet [list report_checks -to $pin -path_delay $delay -scenes $scene -format end -digits 3]
    if {![regexp -line {^\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "no $delay path ends at [get_full_name $pin] in $scene:\n$text"
    }
    return $slack
}

set misses {}

# views at SS and FF
define_corners ss ff
foreach lef [concat [env_list TECH_LEF] [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [concat [env_list SS_LIBS] [env_list MACRO_LIBS]] {
    read_liberty -corner ss $lib
}
# The fakeram macros have one typical view, which serves both corners.
foreach lib [concat [env_list FF_LIBS] [env_list MACRO_LIBS]] {
    read_liberty -corner ff $lib
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# A SPEF given wins. Without one, a routed layout is extracted, and a layout whose clock tree is
# built but not yet routed is estimated from placement and reported as such. A net whose pins
# abut needs no wire, so up to 1% of nets may have none in a routed layout.
set routed 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted } else { incr routed }
}
set annotated 0
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef -corner ss $::env(SPEF)
    read_spef -corner ff $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
    set annotated 1
} elseif {$routed > 0 && $unrouted <= 0.01 * ($routed + $unrouted)} {
    # A SPEF node is written net:index, which reads as a pin of an instance of the same name, and
    # its wire is then dropped. Such nets are renamed in this session only.
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(CHECK_DIR)/extracted.spef
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    set parasitics "extracted with [file tail $::env(RCX_RULES)], $unrouted of [expr {$routed + $unrouted}] nets\
        without wires, $renamed renamed apart from an instance"
    set annotated 1
} elseif {$routed == 0} {
    # Clock nets are routed on M6 and M7 only, so an unrouted tree is priced at those layers
    # rather than at the platform's average clock wire.
    set_wire_rc -clock -layers {M6 M7}
    estimate_parasitics -placement
    set parasitics "estimated from placement, the layout has no routing"
} else {
    error "$routed nets are routed and $unrouted are not, so the layout is only partly routed"
}

# Every driver must have its whole net annotated, or some wire is missing from the delays.
if {$annotated} {
    tee -variable annotation -quiet {report_parasitic_annotation}
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "cannot read the parasitic annotation report:\n$annotation"
    }
    if {$partial > 0} {
        error "$partial drivers have only part of their net in the parasitics"
    }
}

# core_clk sinks
# Every register and macro clock pin that core_clk reaches, through the gates or not. The gates'
# own clock pins are not sinks, and their latency is held to the trunk plan below.
set sinks {}
set macro_sinks 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell]} continue
    if {[string match fakeram* $cell]} { incr macro_sinks }
    lappend sinks $pin
}
if {[llength $sinks] < 1000 || $macro_sinks != 9} {
    error "found [llength $sinks] core_clk sinks with $macro_sinks macro clock pins, expected thousands and 9"
}

# insertion and skew
set lines {}
lappend lines [format "%-6s %6s %10s %10s %8s" corner sinks earliest latest skew]
foreach scene {ss ff} {
    set earliest 1e9
    set latest -1e9
    foreach pin $sinks {
        set arrival [rise_arrival $pin $scene]
        if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
        if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
    }
    set skew [expr {$latest - $earliest}]
    lappend lines [format "%-6s %6d %10.1f %10.1f %8.1f" $scene [llength $sinks] $earliest $latest $skew]
    lappend lines "       earliest $earliest_pin"
    lappend lines "       latest   $latest_pin"
    if {$latest > $insertion_limit} {
        miss [format "%s: insertion %.1f ps at %s is over %.0f" $scene $latest $latest_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
        miss [format "%s: skew %.1f ps is over %.0f" $scene $skew $skew_limit]
    }
}

# trunk plan
set plan_file [open $::env(TRUNK_PLAN)]
set header [split [gets $plan_file] ,]
set name_column [lsearch $header name]
set kind_column [lsearch $header kind]
set latency_column [lsearch $header latency_ps]
if {$name_column < 0 || $kind_column < 0 || $latency_column < 0} {
    error "$::env(TRUNK_PLAN) has no name, kind and latency_ps columns"
}
set planned {}
while {[gets $plan_file line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields $kind_column] eq "gate"} {
        dict set planned [lindex $fields $name_column] [lindex $fields $latency_column]
    }
}
close $plan_file

# gates
# Latency is at SS, as planned. Enable slack is against the gate's propagated clock, derates included.
lappend lines ""
lappend lines [format "%-20s %8s %8s %7s %9s %9s %9s %9s" gate planned latency offset "setup ss" "hold ss" "setup ff" "hold ff"]
foreach gate $gates {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$gate.*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "expected one clock gate cell for $gate, found [llength $found]"
    }
    set name [lindex $found 0]
    if {![dict exists $planned $name]} {
        error "$name has no row in the trunk plan $::env(TRUNK_PLAN)"
    }
    set plan [dict get $planned $name]
    set routed_latency [rise_arrival [get_pins $name/CLK] ss]
    set offset [expr {$routed_latency - $plan}]
    set slacks {}
    foreach {delay scene} {max ss min ss max ff min ff} {
        set slack [pin_slack [get_pins $name/ENA] $delay $scene]
        lappend slacks $slack
        if {$slack < 0} {
            miss [format "%s: %s enable slack %.1f ps at %s" $name [expr {$delay eq "max" ? "setup" : "hold"}] $slack $scene]
        }
    }
    lappend lines [format "%-20s %8.1f %8.1f %+7.1f %9.1f %9.1f %9.1f %9.1f" $name $plan $routed_latency $offset {*}$slacks]
    if {abs($offset) > $plan_tolerance} {
        miss [format "%s: latency %.1f ps is %+.1f off the planned %.1f" $name $routed_latency $offset $plan]
    }
}

puts ""
puts "clock targets of $::env(LAYOUT_DEF), nominal arrivals and slacks in ps"
puts "parasitics $parasitics"
puts ""
puts [join $lines \n]
puts ""
foreach text $misses {
    puts "miss: $text"
}
if {[llength $misses]} {
    puts "CLOCK TARGETS FAIL: [llength $misses] misses"
    exit 1
}
puts "CLOCK TARGETS PASS"
