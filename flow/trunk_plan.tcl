# Clock trunk plan, written at floorplan

# The flow sources its hooks at global level, so this one keeps its names in a
# namespace of its own.
namespace eval trunk_plan {

# Delay figures at SS, LVT, 20 ps input slew, from the kit's Liberty tables.
# Trunk buffer BUFx12f driving the next one (2.26 fF): 19.9 ps, and 0.51 ps for each
# further fF. Pad cells driving one BUFx12f: BUFx3 23.9, BUFx8 28.5, BUFx4 31.5 ps.
# ICGx1 from CLK to GCLK driving one BUFx12f: 25.1 ps in LVT, 32.6 ps in RVT. The mux
# stage of the clock_mux wrapper is taken as 30 ps, the AO22x2 delay into one BUFx12f.
# Ungated taps use the pad cell nearest the gate's delay, so that leaves behind gates
# and taps start level.
variable buffer_cell BUFx12f_ASAP7_75t_L
variable buffer_ps 19.9
variable pad_cells {BUFx3_ASAP7_75t_L 23.9 BUFx8_ASAP7_75t_L 28.5 BUFx4_ASAP7_75t_L 31.5}
variable gate_delays {ICGx1_ASAP7_75t_L 25.1 ICGx1_ASAP7_75t_R 32.6}
variable gate_ps
variable tap_cell
variable tap_ps
variable mux_ps 30.0
# A grade can take the root at its measured delay, the north arm from the root rather than
# the hub, and the upper-leg gates without pads (TRUNK_ROOT_PS, TRUNK_NORTH_FROM and
# TRUNK_UPPER_PADS, set by the grade's make include).
if {[info exists ::env(TRUNK_ROOT_PS)] && $::env(TRUNK_ROOT_PS) ne ""} {
    set mux_ps $::env(TRUNK_ROOT_PS)
}
variable north_from [expr {[info exists ::env(TRUNK_NORTH_FROM)] && $::env(TRUNK_NORTH_FROM) ne "" ? $::env(TRUNK_NORTH_FROM) : "hub"}]
variable upper_pads [expr {[info exists ::env(TRUNK_UPPER_PADS)] && $::env(TRUNK_UPPER_PADS) ne "" ? $::env(TRUNK_UPPER_PADS) : 1}]
# With TRUNK_SOLVER_HOP = wire the solver gate, which sits a few um from the top of the north
# arm, hangs on the arm's last buffer instead of a buffer of its own.
variable solver_hop [expr {[info exists ::env(TRUNK_SOLVER_HOP)] && $::env(TRUNK_SOLVER_HOP) ne "" ? $::env(TRUNK_SOLVER_HOP) : "buffer"}]

# The trunk runs on M6 and M7 at twice the width and spacing. Halving the platform's
# 11.9 and 12.5 ohm/um gives 6.1 ohm/um. The extraction rules give 0.61 of the
# minimum-pitch capacitance (0.176 and 0.147 fF/um) at twice the spacing with the
# wider plate, so 0.10 fF/um. With buffers at most 60 um apart, the load term
# (0.051 ps/um) and the distributed RC of the wire and the next input (0.024 ps/um)
# give 0.075 ps/um.
variable wire_ps_per_um 0.075
variable buffer_spacing_um 60.0

variable gate_target_ps 180.0
if {[info exists ::env(TRUNK_GATE_TARGET_PS)] && $::env(TRUNK_GATE_TARGET_PS) ne ""} {
    set gate_target_ps $::env(TRUNK_GATE_TARGET_PS)
}
variable sink_target_ps 300.0
variable skew_target_ps 60.0

variable block
variable dbu
variable obstacles
variable nodes
variable node

proc um {value} {
    variable dbu
    return [expr {$value / double($dbu)}]
}

proc path_parts {name} {
    set parts {}
    foreach part [split [string map {\\ ""} $name] "./"] {
        regsub {\[[^\]]*\]$} $part {} part
        lappend parts $part
    }
    return $parts
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Flops that reach a clock gate's enable through at most five cells of decode.
proc enable_flops {gate} {
    set found {}
    set frontier [list [[$gate findITerm ENA] getNet]]
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            set inst [driver_of $net]
            if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[is_flop $inst]} {
                lappend found $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Flops reserve the width of their scan twin, which the swap puts at the same origin.
proc reserved_width {inst} {
    set master [$inst getMaster]
    set width [$master getWidth]
    if {[regexp {^DFFHQ} [$master getName]]} {
        set twin [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
        set width [expr {max($width, [$twin getWidth])}]
    }
    return $width
}

# Free spot search over the rows near a point, clear of every placed cell, halo and
# placement blockage. The cell is then held FIRM.
proc place_near {inst x y} {
    variable block
    variable dbu
    variable obstacles
    set width [reserved_width $inst]
    set height [[$inst getMaster] getHeight]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_distance [expr {abs([$box yMin] - $target_y)}]
        if {$row_distance > 10 * $dbu} {
            continue
        }
        set step [$row getSpacing]
        for {set offset 0} {$offset < 20 * $dbu} {incr offset $step} {
            foreach sign {1 -1} {
                set left [expr {[$box xMin] + (($target_x - [$box xMin]) / $step) * $step + $sign * $offset}]
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} {
                    continue
                }
                set cost [expr {$offset + $row_distance}]
                if {[llength $best] > 0 && $cost >= [lindex $best 0]} {
                    continue
                }
                set free 1
                foreach obstacle $obstacles {
                    lassign $obstacle ox1 oy1 ox2 oy2
                    if {$left < $ox2 && $right > $ox1 && [$box yMin] < $oy2 && [$box yMax] > $oy1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $cost $left [$box yMin] [$row getOrient]]
                }
            }
        }
    }
    if {[llength $best] == 0} {
        error "trunk plan: no free site within 20 um of [format {%.1f %.1f} $x $y] for [$inst getName]"
    }
    lassign $best cost left bottom orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    lappend obstacles [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
    return [list [um $left] [um $bottom]]
}

# Trunk nodes: each has a position, a parent, and its planned latency at its output
# (at its input for a gate).
proc add_node {name kind cell x y parent} {
    variable nodes
    variable node
    variable buffer_ps
    variable wire_ps_per_um
    variable mux_ps
    variable tap_ps
    set wire 0.0
    set latency 0.0
    if {$parent ne ""} {
        lassign $node($parent) parent_kind parent_cell parent_x parent_y parent_wire parent_latency
        set wire [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
        set latency [expr {$parent_latency + $wire * $wire_ps_per_um}]
    }
    switch $kind {
        mux { set latency [expr {$latency + $mux_ps}] }
        buffer { set latency [expr {$latency + $buffer_ps}] }
        tap { set latency [expr {$latency + $tap_ps}] }
    }
    set node($name) [list $kind $cell $x $y $wire $latency]
    dict set nodes $name $parent
    return $name
}

proc add_pad {name cell delay parent} {
    variable node
    set name [add_node $name pad $cell {*}[lrange $node($parent) 2 3] $parent]
    lset node($name) 5 [expr {[lindex $node($parent) 5] + $delay}]
    return $name
}

# Lays buffers along a path of corner points, never more than the spacing apart.
proc run_arm {prefix parent points} {
    variable node
    variable buffer_spacing_um
    variable buffer_cell
    set count 0
    lassign $node($parent) kind cell x y
    foreach point $points {
        lassign $point to_x to_y
        set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
        set pieces [expr {max(1, int(ceil($length / $buffer_spacing_um)))}]
        for {set piece 1} {$piece <= $pieces} {incr piece} {
            set fraction [expr {double($piece) / $pieces}]
            set next_x [expr {$x + ($to_x - $x) * $fraction}]
            set next_y [expr {$y + ($to_y - $y) * $fraction}]
            set parent [add_node "${prefix}_[incr count]" buffer $buffer_cell $next_x $next_y $parent]
        }
        set x $to_x
        set y $to_y
    }
    return $parent
}

# Pads a branch up to a target latency with BUFx12f cells and at most one trim cell.
proc pad_to {prefix parent target} {
    variable node
    variable buffer_ps
    variable buffer_cell
    variable pad_cells
    set need [expr {$target - [lindex $node($parent) 5]}]
    set best [list [expr {abs($need)}] 0 "" 0.0]
    foreach {trim delay} [concat {"" 0.0} $pad_cells] {
        set count [expr {max(0, int(round(($need - $delay) / $buffer_ps)))}]
        set error [expr {abs($need - $delay - $count * $buffer_ps)}]
        if {$need - $delay >= -$buffer_ps / 2 && $error < [lindex $best 0]} {
            set best [list $error $count $trim $delay]
        }
    }
    lassign $best error count trim delay
    set index 0
    for {set i 0} {$i < $count} {incr i} {
        set parent [add_pad "${prefix}_pad_[incr index]" $buffer_cell $buffer_ps $parent]
    }
    if {$trim ne ""} {
        set parent [add_pad "${prefix}_pad_[incr index]" $trim $delay $parent]
    }
    return $parent
}

proc run {} {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable obstacles {}
    variable nodes {}
    variable node
    array unset node
    foreach figure {buffer_cell buffer_ps pad_cells gate_delays gate_ps tap_cell tap_ps mux_ps wire_ps_per_um
                    buffer_spacing_um gate_target_ps sink_target_ps skew_target_ps north_from upper_pads solver_hop} {
        variable $figure
    }
    set flow_build [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow"}]
    file mkdir $flow_build

    # Outline of the L. A box die carries the notch as a placement blockage at its top
    # right corner, a polygon die as its inner corner, and either one as rows that stop.
    set die [$block getDieArea]
    set die_left [um [$die xMin]]
    set die_bottom [um [$die yMin]]
    set die_right [um [$die xMax]]
    set die_top [um [$die yMax]]
    set notch_x $die_right
    set notch_y $die_top
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch_x [expr {min($notch_x, [um [$box xMin]])}]
            set notch_y [expr {min($notch_y, [um [$box yMin]])}]
        }
    }
    set corners [[$block getDieAreaPolygon] getPoints]
    if {$notch_x == $die_right && [llength $corners] == 6} {
        foreach corner $corners {
            lassign $corner x y
            if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
                set notch_x [um $x]
                set notch_y [um $y]
            }
        }
    }
    if {$notch_x == $die_right} {
        set right_end $die_left
        set lowest $die_top
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[um [$box xMax]] < $die_right - 5.0} {
                set right_end [expr {max($right_end, [um [$box xMax]])}]
                set lowest [expr {min($lowest, [um [$box yMin]])}]
            }
        }
        if {$right_end > $die_left} {
            set notch_x $right_end
            set notch_y $lowest
        }
    }
    if {$notch_x <= $die_left || $notch_x >= $die_right || $notch_y >= $die_top} {
        error "trunk plan: no notch found in the outline"
    }
    puts [format "trunk plan: die %.1f x %.1f um, notch from x %.1f and y %.1f" \
        [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $notch_x $notch_y]

    # clock pin and root cells
    set clock_port [$block findBTerm core_clk]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
        error "trunk plan: core_clk is missing or unconnected"
    }
    set pin_x [expr {($die_left + $die_right) / 2.0}]
    set pin_y $die_bottom
    if {[llength [$clock_port getBPins]] > 0} {
        set pin_box [$clock_port getBBox]
        set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
    set root_cells {}
    foreach iterm [[$clock_port getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_flop $inst] && $inst ni $root_cells} {
            lappend root_cells $inst
        }
    }
    if {[llength $root_cells] == 0} {
        error "trunk plan: core_clk drives no clock mux"
    }

    # the four gates and their enable flops
    set gate_names {u_gate_lms u_gate_set_a u_gate_set_b u_gate_solver}
    foreach name $gate_names {
        set matches {}
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]] && $name in [path_parts [$inst getName]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            error "trunk plan: expected one clock gate cell under $name, found [llength $matches]"
        }
        set gate($name) [lindex $matches 0]
        set flops {}
        foreach flop [enable_flops $gate($name)] {
            if {"u_clock_sequencer" in [path_parts [$flop getName]]} {
                lappend flops $flop
            }
        }
        if {[llength $flops] != 1} {
            error "trunk plan: expected one u_clock_sequencer flop on the enable of $name, found [llength $flops]"
        }
        set enable($name) [lindex $flops 0]
    }
    set gate_master [[[lindex [array get gate] 1] getMaster] getName]
    if {![dict exists $gate_delays $gate_master]} {
        error "trunk plan: no delay figure for the clock gate cell $gate_master"
    }
    set gate_ps [dict get $gate_delays $gate_master]
    set tap_ps 0.0
    foreach {cell delay} $pad_cells {
        if {$tap_ps == 0.0 || abs($delay - $gate_ps) < abs($tap_ps - $gate_ps)} {
            set tap_cell $cell
            set tap_ps $delay
        }
    }
    set tap_target_ps [expr {$gate_target_ps + $gate_ps}]

    # macros of each gated region, by the gate that drives their clock
    foreach name $gate_names {
        set region_macros($name) {}
    }
    foreach inst [$block getInsts] {
        if {![$inst isBlock] || ![$inst isPlaced]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set driver [driver_of [$iterm getNet]]
            foreach name $gate_names {
                if {[$iterm isInputSignal] && $driver eq $gate($name)} {
                    lappend region_macros($name) $inst
                }
            }
        }
    }

    # Gate sites. The set and solver gates sit under their macros, 4 um below the halo;
    # without placed macros they fall back to the quarters of the upper leg.
    set upper_y [expr {($notch_y + $die_top) / 2.0}]
    set site(u_gate_lms) [list [expr {($die_left + $die_right) / 2.0 + 4.0}] [expr {($die_bottom + $notch_y) / 2.0}]]
    set site(u_gate_set_a) [list [expr {$die_left + 0.25 * ($notch_x - $die_left)}] $upper_y]
    set site(u_gate_set_b) [list [expr {$die_left + 0.75 * ($notch_x - $die_left)}] $upper_y]
    set site(u_gate_solver) [list [expr {$notch_x - 15.0}] $upper_y]
    foreach name {u_gate_set_a u_gate_set_b u_gate_solver} {
        if {[llength $region_macros($name)] == 0} {
            puts "trunk plan: no placed macro on $name, so it goes to the default site"
            continue
        }
        set sum 0.0
        set bottom $die_top
        foreach macro $region_macros($name) {
            set box [$macro getBBox]
            set sum [expr {$sum + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            set halo 0.0
            if {[$macro getHalo] ne "NULL"} {
                set halo [um [[$macro getTransformedHalo] yMin]]
            }
            set bottom [expr {min($bottom, [um [$box yMin]] - $halo)}]
        }
        set site($name) [list [expr {$sum / [llength $region_macros($name)]}] [expr {$bottom - 4.0}]]
    }

    # place root cells, gates and enable flops
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && $inst ni $root_cells && $inst ni [array get gate] && $inst ni [array get enable]} {
            set box [$inst getBBox]
            set halo [expr {[$inst getHalo] ne "NULL" ? [$inst getTransformedHalo] : "NULL"}]
            if {$halo ne "NULL"} {
                lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
            } else {
                lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst $root_cells {
        place_near $inst $pin_x [expr {$pin_y + 2.0}]
    }
    foreach name $gate_names {
        lassign $site($name) x y
        set placed($name) [place_near $gate($name) $x $y]
        lassign $placed($name) gate_x gate_y
        set placed_enable($name) [place_near $enable($name) [expr {$gate_x - 3.0}] $gate_y]
        lassign $placed_enable($name) flop_x flop_y
        set distance [expr {abs($flop_x - $gate_x) + abs($flop_y - $gate_y)}]
        if {$distance > 20.0} {
            error "trunk plan: [$enable($name) getName] lands $distance um from $name"
        }
    }

    # root, hub and arms
    set trunk_x [expr {$notch_x - 4.0}]
    set hub_y [expr {($die_bottom + $notch_y) / 2.0}]
    set mux [lindex $root_cells 0]
    add_node core_clk pin "" $pin_x $pin_y ""
    add_node [$mux getName] mux [[$mux getMaster] getName] $pin_x [expr {$pin_y + 2.0}] core_clk
    add_node trunk_root buffer $buffer_cell $pin_x [expr {$pin_y + 4.0}] [$mux getName]
    set hub [run_arm trunk_hub trunk_root [list [list $pin_x $hub_y]]]

    set west [run_arm trunk_west $hub [list [list [expr {$die_left + 0.25 * ($die_right - $die_left)}] $hub_y]]]
    set east [run_arm trunk_east $hub [list [list [expr {$die_left + 0.75 * ($die_right - $die_left)}] $hub_y]]]
    foreach {arm end} [list west $west east $east] {
        set padded [pad_to trunk_$arm $end $gate_target_ps]
        add_node trunk_${arm}_tap tap $tap_cell {*}[lrange $node($padded) 2 3] $padded
    }

    # The long arm climbs the notch's inner edge and turns west under the macro row,
    # passing the solver, set B and set A gates in that order.
    lassign $placed(u_gate_solver) solver_x solver_y
    if {$north_from eq "root"} {
        set previous [run_arm trunk_north trunk_root [list [list $trunk_x $solver_y]]]
    } elseif {$north_from eq "hub"} {
        set previous [run_arm trunk_north $hub [list [list $trunk_x $hub_y] [list $trunk_x $solver_y]]]
    } else {
        error "trunk plan: the north arm starts at the hub or the root, not at $north_from"
    }
    set gate_feed(u_gate_lms) $hub
    foreach name {u_gate_solver u_gate_set_b u_gate_set_a} {
        lassign $placed($name) x y
        if {$name ne "u_gate_solver" || $solver_hop ne "wire"} {
            set previous [run_arm trunk_[string range $name 7 end] $previous [list [list $x $y]]]
        }
        set gate_feed($name) $previous
    }

    # pads, gates and ungated taps at each gate
    foreach name $gate_names {
        lassign $placed($name) x y
        set region [string range $name 7 end]
        lassign $node($gate_feed($name)) kind cell feed_x feed_y
        set wire [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
        if {$upper_pads || $name eq "u_gate_lms"} {
            set padded [pad_to trunk_$region $gate_feed($name) [expr {$gate_target_ps - $wire * $wire_ps_per_um}]]
        } else {
            set padded $gate_feed($name)
        }
        add_node [$gate($name) getName] gate [[$gate($name) getMaster] getName] $x $y $padded
        add_node trunk_${region}_tap tap $tap_cell $x [expr {$y + 0.27}] $padded
    }

    # table
    set csv [open $flow_build/trunk_plan.csv w]
    puts $csv "name,kind,cell,x_um,y_um,parent,wire_um,latency_ps"
    dict for {name parent} $nodes {
        lassign $node($name) kind cell x y wire latency
        puts $csv [format "%s,%s,%s,%.2f,%.2f,%s,%.1f,%.1f" [string map {\\ ""} $name] $kind $cell $x $y \
            [string map {\\ ""} $parent] $wire $latency]
    }
    close $csv

    # readable plan
    set text [open $flow_build/trunk_plan.txt w]
    puts $text "Clock trunk plan for [$block getName]"
    puts $text ""
    puts $text [format "The outline is %.1f x %.1f um, with the notch above y = %.1f and right of x = %.1f." \
        [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $notch_y $notch_x]
    puts $text [format "core_clk enters at (%.1f, %.1f). The trunk climbs to a hub at y = %.1f, runs west and" $pin_x $pin_y $hub_y]
    puts $text [format "east along the bottom leg, and climbs the notch's inner edge at x = %.1f into the upper leg." $trunk_x]
    if {$north_from ne "hub" || !$upper_pads} {
        puts $text "The arm into the upper leg starts at the trunk's $north_from[expr {$upper_pads ? {} : {, and the upper-leg gates have no pads}}]."
    }
    puts $text ""
    puts $text [format "We plan %.0f ps from the pin to each gate input, %.0f ps at every sink and %.0f ps of skew." \
        $gate_target_ps $sink_target_ps $skew_target_ps]
    puts $text [format "A %s stage takes %.1f ps, and the wire on M6 and M7 at double width and spacing" \
        $buffer_cell $buffer_ps]
    puts $text [format "%.3f ps/um with buffers at most %.0f um apart. The mux stage takes %.0f ps and a clock gate %.0f ps." \
        $wire_ps_per_um $buffer_spacing_um $mux_ps $gate_ps]
    puts $text [format "Ungated taps deliver at %.0f ps, as the gate outputs do, which leaves %.0f ps for every leaf tree." \
        $tap_target_ps [expr {$sink_target_ps - $tap_target_ps}]]
    puts $text ""
    puts $text [format "%-28s %-6s %-22s %8s %8s %8s %10s" name kind cell x_um y_um wire_um latency_ps]
    dict for {name parent} $nodes {
        lassign $node($name) kind cell x y wire latency
        puts $text [format "%-28s %-6s %-22s %8.2f %8.2f %8.1f %10.1f" [string map {\\ ""} $name] $kind $cell $x $y $wire $latency]
    }
    puts $text ""
    puts $text "Gates and their enable flops are placed and held FIRM:"
    foreach name $gate_names {
        lassign $placed($name) x y
        lassign $placed_enable($name) flop_x flop_y
        puts $text [format "  %-16s at (%.2f, %.2f), enable flop %s at (%.2f, %.2f), %.1f um apart" \
            $name $x $y [string map {\\ ""} [$enable($name) getName]] $flop_x $flop_y \
            [expr {abs($flop_x - $x) + abs($flop_y - $y)}]]
    }
    close $text

    foreach name $gate_names {
        puts [format "trunk plan: %-14s at (%.1f, %.1f), planned %.1f ps" $name {*}$placed($name) \
            [lindex $node([$gate($name) getName]) 5]]
    }
    puts "trunk plan: written to $flow_build/trunk_plan.csv and $flow_build/trunk_plan.txt"
}

}

trunk_plan::run
