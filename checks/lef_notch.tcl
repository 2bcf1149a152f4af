# Block LEF against the L outline: size, supply pins, obstructions, and cells placed in the notch and in the L

set block_cell $::env(BLOCK_CELL)
set probe_master $::env(PROBE_CELL)
set check_dir $::env(CHECK_DIR)
set receive_pin $::env(RECEIVE_PIN)
file mkdir $check_dir

proc env_list {name} { return [regexp -all -inline {\S+} $::env($name)] }

set faults {}
proc fault {text} { lappend ::faults $text }

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc box_list {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

proc box_um {box} { return [join [lmap value $box { um $value }] " "] }

# views
foreach lef [concat [env_list TECH_LEF] [env_list CELL_LEFS] [env_list BLOCK_LEF]] {
    read_lef $lef
}
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $block_cell]
if {$master eq "NULL"} {
    error "lef_notch: no macro $block_cell in $::env(BLOCK_LEF)"
}

# The outline as the plan gives it: W = 2H, the notch the right half of W and the top 60% of H.
set height [expr {round($::env(DIE_HEIGHT) * $dbu)}]
set width [expr {2 * $height}]
set die [list 0 0 $width $height]
set notch [list [expr {$width / 2}] [expr {2 * $height / 5}] $width $height]
puts "lef_notch: $::env(BLOCK_LEF), die [um $width] x [um $height] um, notch [box_um $notch] um"

# size and class
if {[$master getType] ne "BLOCK"} {
    fault "$block_cell is CLASS [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fault "SIZE is [um [$master getWidth]] BY [um [$master getHeight]], not [um $width] BY [um $height]"
}

# pins
set shapes {}
set signal_shapes [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set count 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr count
            set rect [box_list $box]
            set layer [[$box getTechLayer] getName]
            lappend shapes [list "pin $name" $layer $rect]
            if {$type ni {POWER GROUND}} { dict lappend signal_shapes $layer $rect }
            if {[overlaps $rect $notch]} { fault "pin $name has a shape in the notch on $layer: [box_um $rect]" }
            if {![inside $rect $die]} { fault "pin $name has a shape outside the die on $layer: [box_um $rect]" }
            if {$type in {POWER GROUND} && $layer ne "M9"} { fault "supply pin $name has a shape on $layer, not on M9" }
        }
    }
    if {$count == 0} { fault "pin $name has no shape" }
}
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "no supply pin $name"
    } elseif {[$mterm getSigType] ne $type} {
        fault "$name is USE [$mterm getSigType], not $type"
    }
}

# obstructions: none in the notch, and the L covered on every routing layer up to M9
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set rect [box_list $box]
    lappend shapes [list "OBS" [$layer getName] $rect]
    dict lappend obstructions [$layer getName] $rect
    if {[overlaps $rect $notch]} { fault "OBS on [$layer getName] reaches into the notch: [box_um $rect]" }
}
# Points every 1.08 um, off the rectangle edges by half a step. The access window of a signal
# pin may leave a point open within 0.25 um of that pin.
set step [expr {round(1.08 * $dbu)}]
set near [expr {round(0.25 * $dbu)}]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 9} continue
    set name [$layer getName]
    set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set pins [expr {[dict exists $signal_shapes $name] ? [dict get $signal_shapes $name] : {}}]
    set open 0
    set windows 0
    for {set x [expr {$step / 2}]} {$x < $width} {incr x $step} {
        for {set y [expr {$step / 2}]} {$y < $height} {incr y $step} {
            if {$x > [lindex $notch 0] && $y > [lindex $notch 1]} continue
            set covered 0
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set covered 1; break }
            }
            if {$covered} continue
            foreach rect $pins {
                lassign $rect x0 y0 x1 y1
                if {$x > $x0 - $near && $x < $x1 + $near && $y > $y0 - $near && $y < $y1 + $near} { set covered 1; break }
            }
            if {$covered} {
                incr windows
                continue
            }
            if {$open == 0} { set first "[um $x] [um $y]" }
            incr open
        }
    }
    if {$windows} { puts "lef_notch: OBS on $name open at $windows points beside pins" }
    if {$open} { fault "OBS on $name leaves $open points of the L open, the first at $first um" }
}

# A small top: the block at the origin, one cell, rows over the whole bounding box.
set top $check_dir/lef_notch_top.v
set out [open $top w]
puts $out "module lef_notch_top ();\n  wire probe_out;\n  $block_cell u_block (.$receive_pin\(probe_out));\n  $probe_master u_probe (.Y(probe_out));\nendmodule"
close $out
read_verilog $top
link_design lef_notch_top
set probe_site [[$db findMaster $probe_master] getSite]
initialize_floorplan -die_area [list 0 0 [um $width] [um $height]] -core_area [list 0 0 [um $width] [um $height]] \
    -site [$probe_site getName]
set design [ord::get_db_block]
set block_inst [$design findInst u_block]
$block_inst setOrient R0
$block_inst setLocation 0 0
$block_inst setPlacementStatus FIRM
set probe [$design findInst u_probe]
set rows [$design getRows]
set site_width [$probe_site getWidth]
set row_height [$probe_site getHeight]
puts "lef_notch: [llength $rows] rows of [um $row_height] um, $probe_master as the probe"

# Shapes of the block as placed, and the probe cell's box at a site.
lassign [$block_inst getLocation] block_x block_y
set placed {}
foreach shape $shapes {
    lassign $shape what layer rect
    lassign $rect x0 y0 x1 y1
    lappend placed [list $what $layer [list [expr {$x0 + $block_x}] [expr {$y0 + $block_y}] [expr {$x1 + $block_x}] [expr {$y1 + $block_y}]]]
}

proc place_probe {x y} {
    global probe site_width row_height
    set x [expr {$x / $site_width * $site_width}]
    set y [expr {$y / $row_height * $row_height}]
    $probe setOrient [expr {($y / $row_height) % 2 ? "MX" : "R0"}]
    $probe setLocation $x $y
    $probe setPlacementStatus PLACED
    return [box_list [$probe getBBox]]
}

proc on_row {box} {
    foreach row $::rows {
        if {[inside $box [box_list [$row getBBox]]]} { return 1 }
    }
    return 0
}

proc conflicts {box} {
    set found {}
    foreach shape $::placed {
        lassign $shape what layer rect
        if {[overlaps $box $rect]} { lappend found "$what on $layer" }
    }
    return [lsort -unique $found]
}

# Probes at the notch's corners and centre, beside its edges in the L, and on a grid over the die.
lassign $notch nx0 ny0 nx1 ny1
set probe_width [[$db findMaster $probe_master] getWidth]
set edge_rows [expr {($ny0 + $row_height - 1) / $row_height * $row_height}]
set points [list \
    "notch inner corner" $nx0 $edge_rows \
    "notch centre" [expr {($nx0 + $nx1) / 2}] [expr {($ny0 + $ny1) / 2}] \
    "notch top right" [expr {$nx1 - $probe_width}] [expr {$ny1 - $row_height}] \
    "L left of the notch" [expr {$nx0 - $probe_width}] [expr {$ny1 - $row_height}] \
    "L below the notch" [expr {($nx0 + $nx1) / 2}] [expr {$ny0 / $row_height * $row_height - $row_height}] \
    "L origin" 0 0]
set grid_x [expr {round(6.912 * $dbu)}]
set grid_y [expr {10 * $row_height}]
for {set x 0} {$x < $width} {incr x $grid_x} {
    for {set y 0} {$y < $height} {incr y $grid_y} {
        lappend points "grid" $x $y
    }
}

set notch_legal 0
set l_caught 0
set straddling 0
foreach {label x y} $points {
    set box [place_probe $x $y]
    set where "$label at [um [lindex $box 0]] [um [lindex $box 1]] um"
    if {![on_row $box] || ![inside $box $die]} {
        fault "probe $where is on no row of the top"
        continue
    }
    set hits [conflicts $box]
    if {[inside $box $notch]} {
        if {[llength $hits]} {
            fault "a cell in the notch ($where) overlaps [join [lrange $hits 0 3] {, }]"
        } else {
            incr notch_legal
        }
    } elseif {![overlaps $box $notch]} {
        if {[llength $hits]} {
            incr l_caught
        } else {
            fault "a cell in the L ($where) overlaps no obstruction of the block"
        }
    } else {
        incr straddling
    }
    if {$label ne "grid"} {
        puts "lef_notch: $where: [expr {[llength $hits] ? [join [lrange $hits 0 2] {, }] : {no overlap}}]"
    }
}
puts "lef_notch: $notch_legal probes in the notch legal, $l_caught probes in the L caught, $straddling across the notch edge not judged"
if {$notch_legal == 0 || $l_caught == 0} {
    fault "the probes reached [expr {$notch_legal ? "no position in the L" : "no position in the notch"}]"
}

# A wire from a cell in the notch to a receive pin, which sits 0.1 um inside the L behind the
# obstructions of its layer.
set receive_term [$master findMTerm $receive_pin]
if {$receive_term eq "NULL"} {
    error "lef_notch: $block_cell has no pin $receive_pin"
}
set pin_box [box_list [lindex [[lindex [$receive_term getMPins] 0] getGeometry] 0]]
place_probe [lindex $pin_box 0] $edge_rows
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
set drc_report $check_dir/route_drc.rpt
file delete $drc_report
# The global router counts a pin inside an obstructed gcell as overflow even where the detailed
# router reaches it, so congestion is let through and the detailed route is judged.
if {[catch {
    global_route -allow_congestion
    detailed_route -output_drc $drc_report -droute_end_iter 5
} why]} {
    fault "no route from the notch to $receive_pin: [string trim $why]"
} else {
    # The router leaves its report empty when it finds nothing.
    set violations 1
    if {[file exists $drc_report]} {
        set in [open $drc_report]
        set text [string trim [read $in]]
        close $in
        set violations [expr {$text eq "" ? 0 : max(1, [regexp -all -line {violation type} $text])}]
    }
    set wired [expr {[[$design findNet probe_out] getWire] ne "NULL"}]
    puts "lef_notch: route from the notch to $receive_pin: [expr {$wired ? "routed" : "not routed"}], $violations violations"
    if {!$wired || $violations} {
        fault "the route from the notch to $receive_pin is [expr {$wired ? "routed with $violations violations" : "missing"}]"
    }
}

if {[llength $faults]} {
    puts "lef_notch: FAIL [llength $faults] faults"
    foreach text [lrange $faults 0 29] { puts "lef_notch fault: $text" }
    exit 1
}
puts "lef_notch: PASS"
