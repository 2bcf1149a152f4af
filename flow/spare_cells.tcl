# Spare cells for metal-only changes, after the first global placement

# The flow sources its hooks at global level, so this one keeps its names in a
# namespace of its own.
namespace eval spare_cells {

variable block
variable dbu

# kind, master, tie net of the inputs
variable mix {
    flop_core  SDFHx1_ASAP7_75t_L  lo
    flop_local SDFHx1_ASAP7_75t_L  lo
    aoi22_0    AOI22x1_ASAP7_75t_L hi
    aoi22_1    AOI22x1_ASAP7_75t_L hi
    aoi22_2    AOI22x1_ASAP7_75t_L hi
    oai22_0    OAI22x1_ASAP7_75t_L lo
    xor2_0     XOR2x1_ASAP7_75t_L  lo
    nand2_0    NAND2x1_ASAP7_75t_L hi
    nand2_1    NAND2x1_ASAP7_75t_L hi
    nor2_0     NOR2x1_ASAP7_75t_L  lo
    nor2_1     NOR2x1_ASAP7_75t_L  lo
    inv_0      INVx1_ASAP7_75t_L   hi
    inv_1      INVx1_ASAP7_75t_L   hi
    buf_0      BUFx2_ASAP7_75t_L   lo
    tielo      TIELOx1_ASAP7_75t_L -
    tiehi      TIEHIx1_ASAP7_75t_L -
}

proc um {value} {
    variable dbu
    return [expr {$value / double($dbu)}]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]
}

proc clip {box square} {
    lassign $box x0 y0 x1 y1
    lassign $square sx0 sy0 sx1 sy1
    set x0 [expr {max($x0, $sx0)}]
    set y0 [expr {max($y0, $sy0)}]
    set x1 [expr {min($x1, $sx1)}]
    set y1 [expr {min($y1, $sy1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# Leftmost site of a free span of the given width in a row, nearest to a point, or {}
proc free_span {row width target obstacles} {
    set box [$row getBBox]
    set step [$row getSpacing]
    set origin [$box xMin]
    set blocked {}
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy0 < [$box yMax] && $oy1 > [$box yMin]} {
            lappend blocked [list $ox0 $ox1]
        }
    }
    set gaps {}
    set left $origin
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span ox0 ox1
        if {$ox0 > $left} {
            lappend gaps [list $left $ox0]
        }
        set left [expr {max($left, $ox1)}]
    }
    if {[$box xMax] > $left} {
        lappend gaps [list $left [$box xMax]]
    }
    set best {}
    foreach gap $gaps {
        lassign $gap gap_left gap_right
        set lowest [expr {$origin + (($gap_left - $origin + $step - 1) / $step) * $step}]
        set highest [expr {$origin + (($gap_right - $width - $origin) / $step) * $step}]
        if {$highest < $lowest} continue
        set wanted [expr {$origin + round(double($target - $width / 2 - $origin) / $step) * $step}]
        set x [expr {min(max($wanted, $lowest), $highest)}]
        set distance [expr {abs($x + $width / 2 - $target)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $x $distance]
        }
    }
    return $best
}

# Puts a cell on the free site nearest a point, two rows' worth of distance for each row away.
proc place_free {inst x y rows obstacles} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set best {}
    foreach row $rows {
        set box [$row getBBox]
        set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {[llength $best] && 2 * $row_distance >= [lindex $best 0]} continue
        if {[$box xMax] - [$box xMin] < $width} continue
        set span [free_span $row $width $x $obstacles]
        if {![llength $span]} continue
        lassign $span left distance
        set cost [expr {$distance + 2 * $row_distance}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $left [$box yMin] [$row getOrient]]
        }
    }
    if {![llength $best]} {
        error "spare cells: no free site near [format {%.1f %.1f} [um $x] [um $y]] for [$inst getName]"
    }
    lassign $best cost left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    return [list $left $bottom [expr {$left + $width}] [expr {$bottom + [$master getHeight]}]]
}

proc run {} {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable mix
    set db [ord::get_db]
    set flow_build $::env(FLOW_BUILD_DIR)

    # grid over the die
    set columns 14
    set grid_rows 7
    set die [$block getDieArea]
    set pitch_x [expr {double([$die dx]) / $columns}]
    set pitch_y [expr {double([$die dy]) / $grid_rows}]

    # Fixed cells, halos and the notch block the spares, and so do the trunk's buffer, pad and tap
    # sites, which are kept 2 um clear since the tree stage puts its cells there.
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            if {[[$inst getMaster] isBlock]} {
                lappend obstacles [halo_box $inst]
            } else {
                set box [$inst getBBox]
                lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set plan [open $flow_build/trunk_plan.csv]
    gets $plan
    set trunk_sites 0
    set mux_name ""
    while {[gets $plan line] >= 0} {
        lassign [split $line ,] name kind cell x y
        if {$kind eq "mux"} {
            set mux_name $name
        }
        if {$kind ni {buffer pad tap}} continue
        set clear [expr {2.0 * $dbu}]
        set x [expr {$x * $dbu}]
        set y [expr {$y * $dbu}]
        lappend obstacles [list [expr {round($x - $clear)}] [expr {round($y - $clear)}] \
                                [expr {round($x + $clear)}] [expr {round($y + $clear)}]]
        incr trunk_sites
    }
    close $plan

    # ungated core_clk net: the output of the trunk plan's root mux
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        error "spare cells: the trunk plan's root mux '$mux_name' is not in the design"
    }
    set ungated NULL
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            set ungated [$iterm getNet]
        }
    }
    if {$ungated eq "NULL"} {
        error "spare cells: the root mux $mux_name drives no net"
    }

    # registers and their clock nets
    set registers {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || ![$inst isPlaced]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} continue
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
    }

    set scan_en [[$block findBTerm scan_en] getNet]
    if {$scan_en eq "NULL"} {
        error "spare cells: scan_en has no net"
    }

    # cluster sites: the centroid of the rows in each grid square that is at least 10% rows
    set sites {}
    set skipped {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
            set square [list [expr {round([$die xMin] + $column * $pitch_x)}] [expr {round([$die yMin] + $grid_row * $pitch_y)}] \
                             [expr {round([$die xMin] + ($column + 1) * $pitch_x)}] [expr {round([$die yMin] + ($grid_row + 1) * $pitch_y)}]]
            set cluster [format "spare_c%02d_r%02d" $column $grid_row]
            set area 0.0
            set sum_x 0.0
            set sum_y 0.0
            set near_rows {}
            foreach row [$block getRows] {
                set box [$row getBBox]
                set part [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $square]
                if {![llength $part]} continue
                lassign $part x0 y0 x1 y1
                set piece [expr {double($x1 - $x0) * ($y1 - $y0)}]
                set area [expr {$area + $piece}]
                set sum_x [expr {$sum_x + $piece * ($x0 + $x1) / 2.0}]
                set sum_y [expr {$sum_y + $piece * ($y0 + $y1) / 2.0}]
                lappend near_rows $row
            }
            set share [expr {$area / ((double([lindex $square 2]) - [lindex $square 0]) * ([lindex $square 3] - [lindex $square 1]))}]
            if {$share < 0.1} {
                lappend skipped [format "%s (rows %.0f %%)" $cluster [expr {100 * $share}]]
                continue
            }
            lappend sites [list $cluster [expr {round($sum_x / $area)}] [expr {round($sum_y / $area)}] $near_rows]
        }
    }

    # Clock of the second flop. Every cluster already has a flop on the ungated tree, so the
    # second takes the clock most common among the registers that lie nearer to this cluster
    # than to any other, leaving out the ungated tree. A gate's branch or pclk with fewer than
    # eight registers there leaves it on the ungated tree. The pclk registers sit among core
    # registers, and a vote of the eight nearest gave pclk to no cluster by the register file.
    foreach site $sites {
        set counts([lindex $site 0]) [dict create]
    }
    foreach register $registers {
        lassign $register x y clock
        set best {}
        foreach site $sites {
            lassign $site cluster target_x target_y
            set distance [expr {hypot($x - $target_x, $y - $target_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $cluster]
            }
        }
        if {$clock ne $ungated} {
            dict incr counts([lindex $best 1]) [$clock getName]
        }
    }

    set clusters 0
    set cells 0
    set report [open $flow_build/spare_cells.csv w]
    puts $report "cell,cluster,kind,master,x_um,y_um,orient,clock"
    foreach site $sites {
        lassign $site cluster target_x target_y near_rows
        set local {}
        foreach obstacle $obstacles {
            if {[overlaps $obstacle [list [expr {$target_x - 15 * $dbu}] [expr {$target_y - 15 * $dbu}] \
                                          [expr {$target_x + 15 * $dbu}] [expr {$target_y + 15 * $dbu}]]]} {
                lappend local $obstacle
            }
        }
        set local_clock $ungated
        set most 7
        dict for {name count} $counts($cluster) {
            if {$count > $most} {
                set most $count
                set local_clock [$block findNet $name]
            }
        }

        # cells, nets and ties
        set tie(lo) [odb::dbNet_create $block ${cluster}_lo]
        set tie(hi) [odb::dbNet_create $block ${cluster}_hi]
        foreach {kind master_name polarity} $mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare cells: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master ${cluster}_$kind]
            switch -glob $kind {
                flop_* {
                    [$inst findITerm D] connect $tie(lo)
                    [$inst findITerm SE] connect $scan_en
                    set clock [expr {$kind eq "flop_core" ? $ungated : $local_clock}]
                    [$inst findITerm CLK] connect $clock
                }
                tielo { [$inst findITerm L] connect $tie(lo) }
                tiehi { [$inst findITerm H] connect $tie(hi) }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie($polarity)
                        }
                    }
                }
            }
            set taken [place_free $inst $target_x $target_y $near_rows $local]
            lappend local $taken
            lappend obstacles $taken
            # The flops stay free, since the tree stage moves their clock pins.
            $inst setDoNotTouch [expr {![string match flop_* $kind]}]
            set location [$inst getLocation]
            puts $report [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s" [$inst getName] $cluster $kind $master_name \
                [um [lindex $location 0]] [um [lindex $location 1]] [$inst getOrient] \
                [expr {[string match flop_* $kind] ? [[[$inst findITerm CLK] getNet] getName] : ""}]]
            incr cells
        }
        incr clusters
    }
    close $report
    global_connect
    puts "spare cells: $clusters clusters of [expr {$cells / max($clusters, 1)}] cells, $cells in all, $trunk_sites trunk sites kept clear"
    puts "spare cells: no cluster in [join $skipped {, }]"
    puts "spare cells: list written to $flow_build/spare_cells.csv"
}

}

spare_cells::run
