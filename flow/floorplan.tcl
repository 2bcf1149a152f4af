# Floorplan of apolda_sic: the L outline, the macro row, rows and taps, and the pins.
source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }

# macro row plan
# The fakeram pins all lie on the macro's left edge (M4). Pairs face each other, the left one
# mirrored (MY), across a 6 um channel. Backs stand 4 um apart, so each macro keeps 2 um of halo.
set halo 2.0
set channel 6.0
set snapshot_master fakeram7_256x32
set matrix_master fakeram_256x64

proc name_tokens {name} {
    return [regexp -all -inline {[a-z0-9]+} [string tolower $name]]
}

# The snapshot macros are told apart by the set (a, b), stream (tx, rx) and half (lo, hi) in their names.
set row_order {}
foreach set_name {a b} {
    foreach stream {tx rx} {
        foreach half {lo hi} {
            set found {}
            foreach inst [macros] {
                if {[[$inst getMaster] getName] ne $snapshot_master} continue
                set tokens [name_tokens [$inst getName]]
                set is_half [expr {$half eq "lo" ? [lsearch -regexp $tokens {^lo(w)?$}] : [lsearch -regexp $tokens {^hi(gh)?$}]}]
                if {($set_name in $tokens || "set$set_name" in $tokens) && $stream in $tokens && $is_half >= 0} {
                    lappend found $inst
                }
            }
            if {[llength $found] != 1} {
                error "expected one $snapshot_master for set $set_name, $stream $half, found [llength $found]: [lmap inst $found {$inst getName}]"
            }
            lappend row_order [lindex $found 0]
        }
    }
}
set matrix [lmap inst [macros] { expr {[[$inst getMaster] getName] eq $matrix_master ? $inst : [continue]} }]
if {[llength $matrix] != 1 || [llength [macros]] != 9} {
    error "expected eight $snapshot_master and one $matrix_master, found [lmap inst [macros] {[$inst getName]}]"
}
lappend row_order [lindex $matrix 0]

# Orientation and the gap to the left neighbour of each macro in the row. The matrix macro faces
# the back of the last snapshot macro, so it gets a pin channel of its own.
set row_orients {MY R0 MY R0 MY R0 MY R0 R0}
set row_gaps [list $halo $channel [expr {2 * $halo}] $channel [expr {2 * $halo}] $channel [expr {2 * $halo}] $channel $channel]
set row_width $halo
foreach inst $row_order gap $row_gaps {
    set row_width [expr {$row_width + $gap + [[$inst getMaster] getWidth] / double($dbu)}]
}
set macro_height [expr {[[[lindex $row_order 0] getMaster] getHeight] / double($dbu)}]

# outline
# The L is sized from the cell area after the scan swap (each DFFHQN grows to its SDFH twin) and the
# macro row with its halos and channels, at 53% utilization. The bounding box is W = 2H, and the
# L keeps 70% of it.
set row_height 0.27
set core_margin 1.08
set utilization 0.53
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr flop_count
    }
}
set footprint [expr {$row_width * ($macro_height + 2 * $halo)}]
set l_area [expr {($cell_area + $scan_growth + $footprint) / $utilization}]
set derived_height [expr {sqrt($l_area / 1.4)}]

# The upper leg must hold the macro row between the core margins, with 1 um for track snapping.
set least_height [expr {$row_width + 2 * $core_margin + 1.0}]
set sized_height [expr {max($derived_height, $least_height)}]
set sized_height [expr {ceil($sized_height / (2 * $row_height)) * 2 * $row_height}]
# The outline was frozen at RTL freeze from this sizing, and the Makefile pins its height
# (DIE_HEIGHT), so a netlist change no longer moves it. Without DIE_HEIGHT the sizing decides.
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
    set height $::env(DIE_HEIGHT)
    set height_source "pinned by DIE_HEIGHT"
} else {
    set height $sized_height
    set height_source "from the sizing"
}
set height [expr {ceil($height / (2 * $row_height) - 1e-9) * 2 * $row_height}]
set width [expr {2 * $height}]
# The L keeps the die less its notch: the right half of the width over the top 60% of the height.
set pinned_l_area [expr {$width * $height - ($width / 2) * (0.6 * $height)}]
set sizing [list \
    [format "cells %.0f um2, %d flops add %.0f um2 as scan flops" $cell_area $flop_count $scan_growth] \
    [format "macro row %.2f um long, footprint with halos and channels %.0f um2" $row_width $footprint] \
    [format "L area at %.0f %%: %.0f um2, so H = %.2f um (the row needs %.2f), %.2f um on the row grid" \
        [expr {100 * $utilization}] $l_area $derived_height $least_height $sized_height] \
    [format "die %.2f x %.2f um, height %s" $width $height $height_source] \
    [format "utilization over the L of %.0f um2: %.1f %%" $pinned_l_area \
        [expr {100 * ($cell_area + $scan_growth + $footprint) / $pinned_l_area}]]]
puts [join $sizing \n]
set out [open $report_dir/sizing.txt w]
puts $out [join $sizing \n]
close $out

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# notch
# No cells and no wires of ours in the notch, so the receive decimation filter can sit there.
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
create_blockage -region [list [expr {$notch_x0 / double($dbu)}] [expr {$notch_y0 / double($dbu)}] $width $height]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $notch_x0 $notch_y0 $notch_x1 $notch_y1
    }
}

# macro row along the top of the upper leg
# Each macro's halo fills its share of the gaps beside it, so the channels hold no rows.
set x $core_margin
set top [expr {$height - $core_margin - $halo}]
set right 0.0
foreach inst $row_order orient $row_orients gap $row_gaps {
    set left [expr {$gap - $right}]
    set right [expr {$orient eq "MY" ? $channel / 2 : $halo}]
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $gap}] [expr {$top - $macro_height}]] -orientation $orient
    $inst setPlacementStatus FIRM
    if {$orient eq "MY"} {
        odb::dbBox_create $inst [to_dbu $right] [to_dbu $halo] [to_dbu $left] [to_dbu $halo]
    } else {
        odb::dbBox_create $inst [to_dbu $left] [to_dbu $halo] [to_dbu $right] [to_dbu $halo]
    }
    set x [expr {[[$inst getBBox] xMax] / double($dbu)}]
}
if {$x + $halo > $notch_x0 / double($dbu) - $core_margin} {
    error [format "the macro row ends at %.2f um and runs into the notch at %.2f um" $x [expr {$notch_x0 / double($dbu)}]]
}

# rows
# Rows stop one core margin short of the notch and at every macro's halo. Pieces under 5 um
# get no tap and are dropped.
proc cut_rows {keepouts least_piece} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set whole [list [list [$box xMin] [$box xMax]]]
        set pieces $whole
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$ky0 >= [$box yMax] || $ky1 <= [$box yMin]} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece px0 px1
                if {$kx0 > $px0} { lappend cut [list $px0 [expr {min($px1, $kx0)}]] }
                if {$kx1 < $px1} { lappend cut [list [expr {max($px0, $kx1)}] $px1] }
            }
            set pieces $cut
        }
        if {$pieces eq $whole} continue
        set name [$row getName]
        set site [$row getSite]
        set step [$site getWidth]
        set orient [$row getOrient]
        set x0 [$box xMin]
        set y0 [$box yMin]
        odb::dbRow_destroy $row
        set count 0
        foreach piece $pieces {
            lassign $piece px0 px1
            set first [expr {($px0 - $x0 + $step - 1) / $step}]
            set sites [expr {($px1 - $x0) / $step - $first}]
            if {$sites * $step < $least_piece} continue
            odb::dbRow_create $block ${name}_[incr count] $site [expr {$x0 + $first * $step}] $y0 $orient HORIZONTAL $sites $step
        }
    }
}
set keepouts [list [list [expr {$notch_x0 - [to_dbu $core_margin]}] [expr {$notch_y0 - [to_dbu $core_margin]}] $notch_x1 $notch_y1]]
foreach inst [macros] {
    lappend keepouts [halo_box $inst]
}
cut_rows $keepouts [to_dbu 5.0]

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# pins
proc ports {patterns} {
    return [lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]]
}
set bottom_leg [expr {0.4 * $height}]
set apb_ports [ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*] pready prdata[*] pslverr pclk presetn}]
set_io_pin_constraint -pin_names [ports {tx_*}] -region left:[expr {$bottom_leg / 2 + 1}]-[expr {$bottom_leg - 1}]
set_io_pin_constraint -pin_names $apb_ports -region left:2-[expr {$bottom_leg / 2 - 1}]
set_io_pin_constraint -pin_names [ports {out_*}] -region bottom:[expr {0.8 * $width}]-[expr {$width - 2}]
set_io_pin_constraint -pin_names [ports {core_clk scan_clk core_rst_n}] -region bottom:[expr {$width / 2 - 3}]-[expr {$width / 2 + 3}]
set_io_pin_constraint -pin_names [ports {scan_mode scan_en scan_in[*] scan_out[*]}] \
    -region bottom:[expr {0.35 * $width}]-[expr {$width / 2 - 5}]

# The receive pins sit on the notch's two inner edges, near the inner corner: I and tvalid below the
# notch, Q left of it. They keep 0.1 um from the notch, since the router's checker wants the
# wide-metal spacing (0.072 um) between a pin and an obstruction.
set clearance 0.1
set pin_length 0.2
set corner_x [expr {$notch_x0 / double($dbu)}]
set corner_y [expr {$notch_y0 / double($dbu)}]
set track_x [expr {0.012 + 0.048 * ceil(($corner_x + 1.0 - 0.012) / 0.048)}]
foreach port [ports {rx_tvalid rx_tdata[0] rx_tdata[1] rx_tdata[2] rx_tdata[3] rx_tdata[4] rx_tdata[5]
                     rx_tdata[6] rx_tdata[7] rx_tdata[8] rx_tdata[9] rx_tdata[10] rx_tdata[11]}] {
    place_pin -pin_name $port -layer M5 -pin_size [list 0.024 $pin_length] \
        -location [list $track_x [expr {$corner_y - $clearance - $pin_length / 2}]]
    set track_x [expr {$track_x + 5 * 0.048}]
}
set track_y [expr {0.012 + 0.048 * ceil(($corner_y + 1.0 - 0.012) / 0.048)}]
foreach port [ports {rx_tdata[12] rx_tdata[13] rx_tdata[14] rx_tdata[15] rx_tdata[16] rx_tdata[17]
                     rx_tdata[18] rx_tdata[19] rx_tdata[20] rx_tdata[21] rx_tdata[22] rx_tdata[23]}] {
    place_pin -pin_name $port -layer M4 -pin_size [list $pin_length 0.024] \
        -location [list [expr {$corner_x - $clearance - $pin_length / 2}] $track_y]
    set track_y [expr {$track_y + 5 * 0.048}]
}
if {[info exists ::env(FLOORPLAN_PINS_LEF)] && $::env(FLOORPLAN_PINS_LEF) ne ""} {
    # A grade keeps the pins of a released layout, so each signal pin is placed where that
    # release's hand-off LEF has it.
    set lef [open $::env(FLOORPLAN_PINS_LEF)]
    set kept 0
    set pin ""
    while {[gets $lef line] >= 0} {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set pin $name
            set use SIGNAL
            set shape {}
        } elseif {$pin ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
        } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {$pin ne "" && ![llength $shape] && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            set shape [list $layer $x1 $y1 $x2 $y2]
        } elseif {$pin ne "" && $line eq "  END $pin"} {
            if {$use eq "SIGNAL"} {
                if {![llength $shape]} {
                    error "the pin $pin has no shape in $::env(FLOORPLAN_PINS_LEF)"
                }
                lassign $shape layer x1 y1 x2 y2
                place_pin -pin_name $pin -layer $layer -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
                    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
                incr kept
            }
            set pin ""
        }
    }
    close $lef
    set signal_ports [llength [lmap port [$block getBTerms] {expr {[$port getSigType] in {POWER GROUND} ? [continue] : $port}}]]
    if {$kept != $signal_ports} {
        error "$::env(FLOORPLAN_PINS_LEF) places $kept signal pins, and the design has $signal_ports"
    }
    puts "pins: $kept placed as in $::env(FLOORPLAN_PINS_LEF)"
} else {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
}

# clock trunk plan and scan flops, by their owners' scripts
run_hook trunk_plan
run_hook scan_swap
global_connect

# port registers
# Each register of a receive, transmit or output port is fixed on the free site nearest its pin,
# since the port budgets leave no time for a wire across the die. This runs after the scan swap,
# which widens every flop.

# The flops that a port reaches through at most three cells of logic, such as a reset gate or
# an output inverter.
proc port_flops {port} {
    set forward [expr {[$port getIoType] eq "INPUT"}]
    set nets [list [$port getNet]]
    set found {}
    for {set depth 0} {$depth < 4 && ![llength $found]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] == $forward} continue
                set inst [$iterm getInst]
                if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                    if {!$forward || [[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] == $forward && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

proc occupied_rows {} {
    set taken [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $taken
}

proc place_near {inst x y taken_name} {
    upvar $taken_name taken
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dy [expr {abs([$box yMin] - $y)}]
        if {$dy > [to_dbu 15]} continue
        set step [[$row getSite] getWidth]
        set slot [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
        set slot [expr {[$box xMin] + ($slot - [$box xMin]) / $step * $step}]
        set used [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
        for {set shift 0} {$shift < 400} {incr shift} {
            foreach side {1 -1} {
                set x0 [expr {$slot + $side * $shift * $step}]
                set x1 [expr {$x0 + $width}]
                if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
                set free 1
                foreach span $used {
                    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { set free 0; break }
                }
                if {!$free} continue
                set cost [expr {abs($x0 + $width / 2 - $x) + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $x0 [$box yMin] [$row getOrient]]
                }
                break
            }
            if {[llength $best] && $shift * $step > [lindex $best 0]} break
        }
    }
    if {![llength $best]} {
        error "no free site within 15 um of [$inst getName]'s pin"
    }
    lassign $best cost x0 y0 orient
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    dict lappend taken $y0 [list $x0 [expr {$x0 + $width}]]
    return $cost
}

set taken [occupied_rows]
set farthest 0
set port_registers 0
foreach port [$block getBTerms] {
    if {![regexp {^(rx_|tx_|out_)} [$port getName]]} continue
    set pin [$port getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set flops [port_flops $port]
    if {![llength $flops]} {
        error "no register found behind port [$port getName]"
    }
    foreach flop $flops {
        if {[$flop getPlacementStatus] eq "FIRM"} continue
        set farthest [expr {max($farthest, [place_near $flop $x $y taken])}]
        incr port_registers
    }
}
puts [format "port registers: %d fixed, the farthest %.1f um from its pin" $port_registers [expr {$farthest / double($dbu)}]]

check_macros
check_supplies none
check_constraints
report_stage 2_floorplan 0
save_stage 2_floorplan
