# Clock tree of apolda_sic: the planned core_clk trunk, its leaf trees and the pclk tree.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_db $build_dir/5_detail_place.odb
read_constraints
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trunk plan
set plan [open $build_dir/trunk_plan.csv]
gets $plan
set plan_nodes {}
while {[gets $plan line] >= 0} {
    lassign [split $line ,] name kind cell x y parent wire latency
    dict set plan_nodes $name [list $kind $cell $x $y $parent $latency]
}
close $plan

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {$direction eq "in" && [$iterm isInputSignal]} { return $iterm }
        if {$direction eq "out" && [$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no $direction pin"
}

# Puts a cell on the row site nearest a point. The legalizer later clears overlaps.
proc place_on_row {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} continue
        set step [$row getSpacing]
        set left [expr {[$box xMin] + (($target_x - [$box xMin]) / $step) * $step}]
        set left [expr {min(max($left, [$box xMin]), [$box xMax] - $width)}]
        set cost [expr {abs($left - $target_x) + abs([$box yMin] - $target_y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $left [$box yMin] [$row getOrient]]
        }
    }
    lassign $best cost left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# root mux
set mux_name [lindex [dict keys [dict filter $plan_nodes script {name node} {expr {[lindex $node 0] eq "mux"}}]] 0]
set mux [$block findInst $mux_name]
if {$mux eq "NULL"} {
    error "the trunk plan's root mux $mux_name is not in the design"
}
set on_pin 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[$iterm getInst] eq $mux} { set on_pin 1 }
}
if {!$on_pin} {
    error "$mux_name is not on the core_clk pin"
}
set root_net [[pin_of $mux out] getNet]
set out_net($mux_name) $root_net
set pclk_mux [[lindex [[[$block findBTerm pclk] getNet] getITerms] 0] getInst]
set pclk_net [[pin_of $pclk_mux out] getNet]

# trunk cells
# Each planned buffer, pad and tap becomes a cell with its own net. A gate's clock pin moves to
# the net of its planned feed. The plan puts a buffer at the end of every arm segment, also of
# the 1 um jog from the hub to the notch edge and the last one at the set A gate. Neither drives
# a wire of its own, and each would add a stage to the long arm, so both are left out.
set trunk_cells {}
set tap_nets {}
set gate_nets {}
set ends {}
dict for {name node} $plan_nodes {
    lassign $node kind cell x y parent
    switch $kind {
        pin - mux { continue }
        gate {
            set gate [$block findInst $name]
            if {$gate eq "NULL"} {
                error "the trunk plan's gate $name is not in the design"
            }
            set clock_pin [$gate findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $out_net($parent)
            lappend gate_nets [[$gate findITerm GCLK] getNet]
            lappend ends [list $name $clock_pin $parent]
        }
        default {
            lassign [dict get $plan_nodes $parent] parent_kind parent_cell parent_x parent_y
            set jog [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
            if {$kind eq "buffer" && $parent_kind eq "buffer" && $jog < 2.0} {
                puts [format "trunk: %s is %.1f um from %s and is left out" $name $jog $parent]
                set out_net($name) $out_net($parent)
                continue
            }
            set children [dict filter $plan_nodes script {child node} {expr {[lindex $node 4] eq $name}}]
            set local 1
            dict for {child node} $children {
                lassign $node child_kind child_cell child_x child_y
                if {$child_kind ni {gate tap} || abs($child_x - $x) + abs($child_y - $y) > 2.0} {
                    set local 0
                }
            }
            if {$kind eq "buffer" && $local} {
                puts "trunk: $name drives only the gate and tap beside it and is left out"
                set out_net($name) $out_net($parent)
                continue
            }
            set master [[ord::get_db] findMaster $cell]
            set inst [odb::dbInst_create $block $master clk_$name]
            # The net must not share the buffer's name, or an extracted node such as
            # clk_trunk_hub_1:37 reads back as a pin of the buffer and its wire is lost.
            set net [odb::dbNet_create $block clk_${name}_net]
            $net setSigType CLOCK
            [pin_of $inst in] connect $out_net($parent)
            [pin_of $inst out] connect $net
            place_on_row $inst $x $y
            set out_net($name) $net
            dict set trunk_cells $name $inst
            if {$kind eq "tap"} {
                lappend tap_nets [list $net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
                lappend ends [list $name [pin_of $inst in] $parent]
            }
        }
    }
}

# ungated sinks
# Every sink left on the mux output moves to the nearest ungated tap.
set root_input [pin_of [$block findInst clk_trunk_root] in]
set moved [dict create]
foreach iterm [$root_net getITerms] {
    if {$iterm eq $root_input || [$iterm isOutputSignal]} continue
    lassign [center_of [$iterm getInst]] x y
    set best {}
    foreach tap $tap_nets {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set net [lindex $best 1]
    $iterm disconnect
    $iterm connect $net
    dict incr moved [$net getName]
}
dict for {net count} $moved {
    puts "ungated tap $net takes $count sinks"
}
if {[llength [$root_net getITerms]] != 2} {
    error "the mux output still drives [expr {[llength [$root_net getITerms]] - 1}] pins besides the trunk root"
}

# macro clock pins
# The tree builder would put the SRAMs on one tree of their own, clocked well before the
# registers, so they are taken off their gate's net here and hung on its register tree below.
set macro_pins {}
foreach net $gate_nets {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
            lappend macro_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "[llength $macro_pins] macro clock pins taken off the gate nets"

# Takes a trunk cell out and joins its loads to its input net.
proc remove_trunk_cell {name} {
    global trunk_cells
    set inst [dict get $trunk_cells $name]
    set input [[pin_of $inst in] getNet]
    set output [[pin_of $inst out] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict unset trunk_cells $name
}

# port buffers
# Every port that meets logic gets a buffer of its own at its pin. core_clk gets a BUFx2 ahead
# of its mux, which adds the least to the trunk (17 ps, against 22 for a BUFx12f). Ports that
# reach nothing are left bare.
set clock_ports {core_clk pclk scan_clk}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || ![llength [$net getITerms]]} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [$port getBBox]
    set cell [expr {[$port getName] eq "core_clk" ? "BUFx2_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set buffer [insert_buffer -net [sta::db_to_sta_net $net] -buffer_cell $cell -buffer_name port_buffer -net_name port_net \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
    # Repair would take a buffer out again where the port is held constant in func (scan_in) or
    # is timed by set_max_delay alone (the resets).
    set_dont_touch $buffer
    if {[$port getName] in $clock_ports} {
        [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]] setSigType CLOCK
    }
}

# legal sites for the trunk
detailed_placement
dict for {name inst} $trunk_cells {
    $inst setPlacementStatus FIRM
}
global_connect

# large regions
# The solver's 4,000 registers cover most of the left half of the die, far from its gate under
# the matrix macro, and its tree is the deepest. The gate of a region that large is sized up to
# drive the root of that tree.
set tree_roots [lmap tap $tap_nets {lindex $tap 0}]
foreach net $gate_nets {
    lappend tree_roots $net
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < 2000} continue
    set gate [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    $gate setPlacementStatus PLACED
    replace_cell [$gate getName] ICGx4_ASAP7_75t_L
    detailed_placement
    $gate setPlacementStatus FIRM
    puts "[$gate getName] is sized to ICGx4 for its [llength $loads] registers"
}

# trunk wiring
# The width table of M6 and M7 goes from 0.032 um straight to 0.16 um, so a double-width trunk
# is not legal there, and the router tapered it to the minimum width without the rule's spacing.
# The trunk keeps double spacing at the minimum width. A 0.16 um trunk routed clean but added
# 9 ps at every sink through its capacitance.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
assign_ndr -ndr clock_trunk -net [$root_net getName]
dict for {name inst} $trunk_cells {
    if {![dict exists $plan_nodes $name] || [lindex [dict get $plan_nodes $name] 0] eq "tap"} continue
    assign_ndr -ndr clock_trunk -net [[[pin_of $inst out] getNet] getName]
}

# pad trim
# The pads bring each gate and ungated tap to the plan's latency. Up to the balance below, the
# clock wires on M6 and M7 are priced as the trunk extracts once routed, at about 0.11 fF/um
# (the trunk of c4be48a at double spacing), where the layer table gives the minimum-pitch 0.176
# and 0.147. Priced at those, every trunk end read 7 to 9 ps late, so the gates lost a whole
# pad each, and the solver's wide tree read 17 ps late against 7 to 15 for the others, so the
# balance pulled every other tree after it.
# A tap with no gate beside it loses pads while it is more than 5 ps late. A gate keeps the
# chain of its first pads, the last one of any pad cell, that lands nearest 10 ps ahead of
# its plan. The leaf trees take about 150 ps where the plan allows 95, so gates on the plan
# would put the latest sinks at the insertion limit.
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.11
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.11
set gate_feeds [lmap end $ends {expr {[string match u_gate_* [lindex $end 0]] ? [lindex $end 2] : [continue]}}]
set pad_delays [dict create BUFx12f_ASAP7_75t_L 19.9 BUFx3_ASAP7_75t_L 23.9 BUFx8_ASAP7_75t_L 28.5 BUFx4_ASAP7_75t_L 31.5]
set gate_aim -10.0
set resized {}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach end $ends {
    lassign $end name pin parent
    if {![string match u_gate_* $name] && $parent in $gate_feeds} continue
    set planned [lindex [dict get $plan_nodes $parent] 5]
    if {![string match u_gate_* $name]} {
        while 1 {
            set gap [expr {[mean_rise_arrival [sta::db_to_sta_pin $pin] ss] - $planned}]
            if {$gap <= 5.0 || [lindex [dict get $plan_nodes $parent] 0] ne "pad" || ![dict exists $trunk_cells $parent]} break
            puts [format "trunk: %s is %.1f ps late, so %s is taken out" $name $gap $parent]
            remove_trunk_cell $parent
            set parent [lindex [dict get $plan_nodes $parent] 4]
            estimate_parasitics -placement
        }
        puts [format "trunk: %s at %+.1f ps from the plan" $name $gap]
        continue
    }
    for {set round 0} {$round < 3} {incr round} {
        set gap [expr {[mean_rise_arrival [sta::db_to_sta_pin $pin] ss] - $planned}]
        # pads from the gate back, as built
        set pads {}
        set node $parent
        while {[lindex [dict get $plan_nodes $node] 0] eq "pad"} {
            if {[dict exists $trunk_cells $node]} {
                lappend pads $node
            }
            set node [lindex [dict get $plan_nodes $node] 4]
        }
        set best [list [expr {abs($gap - $gate_aim)}] 0 {}]
        set removed 0.0
        for {set cut 0} {$cut <= [llength $pads]} {incr cut} {
            if {$cut == [llength $pads]} {
                set landing [expr {$gap - $removed}]
                if {abs($landing - $gate_aim) < [lindex $best 0] - 1.0} {
                    set best [list [expr {abs($landing - $gate_aim)}] $cut {}]
                }
                break
            }
            set last [dict get $trunk_cells [lindex $pads $cut]]
            set delay [dict get $pad_delays [[$last getMaster] getName]]
            dict for {cell cell_delay} $pad_delays {
                set landing [expr {$gap - $removed - $delay + $cell_delay}]
                if {abs($landing - $gate_aim) < [lindex $best 0] - 1.0} {
                    set best [list [expr {abs($landing - $gate_aim)}] $cut $cell]
                }
            }
            set removed [expr {$removed + $delay}]
        }
        lassign $best deviation cut cell
        if {$cut == 0 && ($cell eq "" || $cell eq [[[dict get $trunk_cells [lindex $pads 0]] getMaster] getName])} break
        foreach pad [lrange $pads 0 [expr {$cut - 1}]] {
            puts [format "trunk: %s is %+.1f ps from the plan, so %s is taken out" $name $gap $pad]
            set resized [lsearch -all -inline -not -exact $resized [dict get $trunk_cells $pad]]
            remove_trunk_cell $pad
        }
        if {$cell ne "" && $cell ne [[[dict get $trunk_cells [lindex $pads $cut]] getMaster] getName]} {
            set pad [dict get $trunk_cells [lindex $pads $cut]]
            puts [format "trunk: %s is %+.1f ps from the plan, so %s becomes %s" $name $gap [lindex $pads $cut] $cell]
            $pad setPlacementStatus PLACED
            $pad swapMaster [[ord::get_db] findMaster $cell]
            lappend resized $pad
        }
        estimate_parasitics -placement
    }
    set gap [expr {[mean_rise_arrival [sta::db_to_sta_pin $pin] ss] - $planned}]
    puts [format "trunk: %s at %+.1f ps from the plan" $name $gap]
}
if {[llength $resized]} {
    detailed_placement
    foreach pad $resized {
        $pad setPlacementStatus FIRM
    }
}

# leaf trees
# Only the taps, the gate outputs and pclk's mux output are listed, so the trunk is kept as it is.
# The platform prices clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [lmap net [concat $tree_roots $pclk_net] {$net getName}] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_slew 45 -max_skew 20 -apply_ndr none

# sinks below a net, through the tree's buffers
proc tree_nets {root} {
    set found {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            lappend found $net
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend next [[pin_of $inst out] getNet]
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc register_pins {net} {
    set pins {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ([[$load getInst] isBlock] || [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]])} {
            lappend pins $load
        }
    }
    return $pins
}

# macros on their region's tree
# A macro clock pin loads 25 fF, as much as 50 register pins, and the tree builder would put
# all of them on one early tree of their own. Each macro gets a BUFx12f in the rows under it,
# fed by a BUFx4 beside its gate, and is balanced below like a tree of its own. The pins sit
# high on the macro's edge, so the last wire runs about 40 um up the pin channel. With a BUFx2
# feed the set A and B macros were the latest sinks, at the insertion limit.
set macro_roots {}
foreach entry $macro_pins {
    lassign $entry iterm gate_net
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set macro [[$iterm getInst] getName]
    set gate [lindex [lmap load [$gate_net getITerms] {expr {[$load isOutputSignal] ? [$load getInst] : [continue]}}] 0]
    lassign [center_of $gate] gate_x gate_y
    $iterm connect $gate_net
    set driver [insert_buffer -load_pins [list $macro/[[$iterm getMTerm] getName]] -buffer_cell BUFx12f_ASAP7_75t_L \
        -buffer_name clk_macro -net_name clk_macro \
        -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$macro_box yMin] / double($dbu) - 3.0}]]]
    insert_buffer -load_pins [list [get_full_name $driver]/A] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name clk_macro_feed -net_name clk_macro_feed \
        -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
    lappend macro_roots [[[$block findInst [get_full_name $driver]] findITerm A] getNet]
}
estimate_parasitics -placement

# balance
# Each tap and gate has its own tree, and a small one ends far earlier than the solver's 4,000
# registers. Buffers go in at the root of every tree that ends over 10 ps before the latest,
# and at each macro's own feed. They are BUFx2 only: a BUFx4 at a tree's root added up to
# 25 ps, and a tree that overshoots the latest sets the insertion delay.
proc mean_tree_arrival {root {clock core_clk}} {
    set pins {}
    foreach net [tree_nets $root] {
        lappend pins {*}[register_pins $net]
    }
    set step [expr {max(1, [llength $pins] / 40)}]
    set sum 0.0
    set count 0
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        set sum [expr {$sum + [mean_rise_arrival [sta::db_to_sta_pin [lindex $pins $i]] ss $clock]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set latest 0.0
foreach root $tree_roots {
    set arrival([$root getName]) [mean_tree_arrival $root]
    set latest [expr {max($latest, $arrival([$root getName]))}]
}
# pclk's tree is brought to the same latency too. In scan shift scan_clk drives both roots, and
# a pclk tree 190 ps early broke hold into core registers and at the APB outputs.
set clock_of([$pclk_net getName]) pclk
set balance_count 0

# A grade may aim every tree a few ps short of the latest (CTS_BALANCE_SHORT_PS), since routing
# moves the small trees later. Each tree then takes the number of steps that lands nearest that
# aim, and a step that overshoots it by more than the tree fell short is taken out again.
set balance_short [expr {[info exists ::env(CTS_BALANCE_SHORT_PS)] ? $::env(CTS_BALANCE_SHORT_PS) : ""}]
# The tree's root net stays, and the buffer's other net is merged into it.
proc remove_balance_buffer {buffer root} {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set other [[pin_of $inst in] getNet]
    if {$other eq $root} {
        set other [[pin_of $inst out] getNet]
    }
    foreach iterm [$other getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $root
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $other
}
foreach root [concat $tree_roots $macro_roots $pclk_net] {
    set clock [expr {[info exists clock_of([$root getName])] ? $clock_of([$root getName]) : "core_clk"}]
    if {![info exists arrival([$root getName])]} {
        set arrival([$root getName]) [mean_tree_arrival $root $clock]
    }
    set name [$root getName]
    set added 0
    set aim [expr {$balance_short eq "" ? $latest - 10.0 : $latest - $balance_short}]
    while {$arrival($name) < $aim && $added < 16} {
        set driver [lindex [lmap load [$root getITerms] {expr {[$load isOutputSignal] ? [$load getInst] : [continue]}}] 0]
        lassign [center_of $driver] x y
        # The macro feeds on a gate's net stay ahead of its balance buffers, since each macro is
        # balanced at its own feed.
        set loads {}
        set feeds 0
        foreach load [$root getITerms] {
            if {[$load isOutputSignal]} continue
            if {[string match clk_macro_feed* [[$load getInst] getName]]} {
                incr feeds
                continue
            }
            lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
        }
        set where [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {$feeds} {
            set buffer [insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L -buffer_name clk_balance \
                -net_name clk_balance -location $where]
        } else {
            set buffer [insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_L -buffer_name clk_balance \
                -net_name clk_balance -location $where]
        }
        set before $arrival($name)
        estimate_parasitics -placement
        set arrival($name) [mean_tree_arrival $root $clock]
        if {$balance_short ne "" && $arrival($name) - $aim > $aim - $before} {
            remove_balance_buffer $buffer $root
            estimate_parasitics -placement
            set arrival($name) [mean_tree_arrival $root $clock]
            break
        }
        incr added
        incr balance_count
    }
    puts [format "balance: %s ends at %.1f ps, %d buffers added, latest tree %.1f ps" $name $arrival($name) $added $latest]
}

detailed_placement
global_connect
set_dont_touch [lmap inst [dict values $trunk_cells] {get_cells [$inst getName]}]
source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets count from the mean arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_plan 6_cts_tree

# timing repair
# Setup at ss, hold at both corners.
repair_design
repair_timing -setup -setup_margin 10
repair_hold 10
detailed_placement
global_connect

if {[catch {check_placement -verbose -report_file_name $report_dir/6_cts_legal.rpt} why]} {
    error "the placement is not legal: $why"
}
check_macros
check_supplies placed
check_constraints_on_tree
estimate_parasitics -placement
report_clock_plan 6_cts
report_stage 6_cts 1
save_stage 6_cts
