# Scan stitch by location, after the first global placement

# The flow sources its hooks at global level, so this one keeps its names in a
# namespace of its own.
namespace eval scan_stitch {

variable block
variable db
variable dbu
variable scan_mode
variable core_area
variable sources

proc is_flop {inst} {
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc port_net {name} {
    variable block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: the design has no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Input ports that a net reaches backwards through clock gates (their CLK pin only)
# and combinational cells. Flops end the search.
proc source_ports {net} {
    variable sources
    set key [$net getId]
    if {[info exists sources($key)]} {
        return $sources($key)
    }
    set sources($key) {}
    set ports {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            lappend ports [$port getName]
        }
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend ports {*}[source_ports [[$inst findITerm CLK] getNet]]
        } elseif {![is_flop $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend ports {*}[source_ports [$iterm getNet]]
                }
            }
        }
    }
    set sources($key) [lsort -unique $ports]
    return $sources($key)
}

proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set ports [source_ports $net]
    set core [expr {"core_clk" in $ports}]
    set pclk [expr {"pclk" in $ports}]
    if {$core && !$pclk} {
        return core_clk
    } elseif {$pclk && !$core} {
        return pclk
    }
    return ""
}

# A first stage takes its D from a flop of the other domain through buffers alone.
proc is_first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[is_flop $source]} {
            set other [clock_domain $source]
            return [expr {$other ne "" && $other ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# Serpentine over horizontal bands, left to right in even bands and right to left in
# odd ones. The band height follows the flop density, so a hop is about as long as
# the band is high.
proc serpentine {entries band} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

proc band_height {count} {
    variable core_area
    variable dbu
    set height [expr {sqrt(2.0 * $core_area / $count)}]
    return [expr {int(min(20.0 * $dbu, max(2.0 * $dbu, $height)))}]
}

# Returns the net on a flop's QN, made if the flop drives nothing yet.
proc output_net {inst} {
    variable block
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $qn connect $net
    }
    return [$qn getNet]
}

proc destroy_if_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            destroy_if_unused [$driver getInst]
        }
    }
}

proc traces_to {net target} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {$net eq $target} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The RTL drives each scan_out from scan_mode AND a placeholder. Where synthesis kept
# that AND, the placeholder pin takes the chain's tail. Where a constant placeholder
# folded it away, a new AND2 takes its place beside the port.
proc connect_tail {chain tail} {
    variable block
    variable db
    variable scan_mode
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan stitch: the design has no port scan_out\[$chain\]"
    }
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [driver_of $out_net]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [string match AND2* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        set a [$gate findITerm A]
        set b [$gate findITerm B]
        foreach {mode placeholder} [list $a $b $b $a] {
            if {[traces_to [$mode getNet] $scan_mode]} {
                set old [$placeholder getNet]
                $placeholder connect $tail
                if {$old ne "NULL" && [driver_of $old] ne "NULL" && [llength [$old getITerms]] == 1} {
                    destroy_if_unused [[driver_of $old] getInst]
                }
                return "[$gate getName] (kept)"
            }
        }
    }

    set old_driver [driver_of $out_net]
    if {$old_driver ne "NULL"} {
        $old_driver disconnect
        destroy_if_unused [$old_driver getInst]
    }
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $scan_mode
    [$gate findITerm B] connect $tail
    [$gate findITerm Y] connect $out_net
    set core [$block getCoreArea]
    set pin [$port getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return "[$gate getName] (added)"
}

proc run {} {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable dbu [$block getDbUnitsPerMicron]
    variable scan_mode
    variable core_area
    variable sources
    array unset sources
    set flow_build [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow"}]
    file mkdir $flow_build
    set core_chains 7
    set pclk_chain 7

    # scan flops by domain
    set flops(core_clk) {}
    set flops(pclk) {}
    set scan_en [port_net scan_en]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "scan stitch: [$inst getName] is not placed, so it can't be ordered by location"
        }
        set domain [clock_domain $inst]
        if {$domain eq ""} {
            error "scan stitch: the clock of [$inst getName] traces to neither core_clk nor pclk alone"
        }
        set box [$inst getBBox]
        lappend flops($domain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set se [$inst findITerm SE]
        if {[$se getNet] eq "NULL"} {
            $se connect $scan_en
        }
    }
    if {[llength $flops(core_clk)] < $core_chains || [llength $flops(pclk)] == 0} {
        error "scan stitch: [llength $flops(core_clk)] core_clk and [llength $flops(pclk)] pclk scan flops are too few for the chains"
    }

    # cut into balanced chains
    set core_box [$block getCoreArea]
    set core_area [expr {double([$core_box dx]) * [$core_box dy]}]
    set ordered [serpentine $flops(core_clk) [band_height [llength $flops(core_clk)]]]
    set total [llength $ordered]
    set start 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set length [expr {$total / $core_chains + ($chain < $total % $core_chains ? 1 : 0)}]
        set chains($chain) [lrange $ordered $start [expr {$start + $length - 1}]]
        set domains($chain) core_clk
        incr start $length
    }
    set chains($pclk_chain) [serpentine $flops(pclk) [band_height [llength $flops(pclk)]]]
    set domains($pclk_chain) pclk

    # No chain may end on a synchronizer's first stage: such a flop moves to the front.
    for {set chain 0} {$chain <= $pclk_chain} {incr chain} {
        for {set tries 0} {$tries < [llength $chains($chain)]} {incr tries} {
            set last [lindex $chains($chain) end]
            if {![is_first_stage $last $domains($chain)]} {
                break
            }
            puts "scan stitch: [$last getName] is a first stage, so it opens chain $chain"
            set chains($chain) [linsert [lrange $chains($chain) 0 end-1] 0 $last]
        }
    }

    # stitch
    set scan_mode [port_net scan_mode]
    for {set chain 0} {$chain <= $pclk_chain} {incr chain} {
        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $chains($chain) {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [output_net $inst]
        }
        set gate($chain) [connect_tail $chain $previous]
    }
    global_connect

    # chain description
    set file [open $flow_build/scan_chains.txt w]
    puts $file "# chain position instance parity"
    puts $file "# Every SDFH inverts from SI to QN. parity is the number of inversions, modulo 2,"
    puts $file "# from scan_in\[chain\] to the QN pin of the flop. scan_out\[chain\] is scan_mode AND"
    puts $file "# the QN of the last flop. Instance names are hierarchical names without escapes."
    for {set chain 0} {$chain <= $pclk_chain} {incr chain} {
        set position 0
        foreach inst $chains($chain) {
            puts $file "$chain $position [string map {\\ ""} [$inst getName]] [expr {($position + 1) % 2}]"
            incr position
        }
    }
    close $file

    # report
    for {set chain 0} {$chain <= $pclk_chain} {incr chain} {
        set wire 0
        set previous ""
        foreach inst $chains($chain) {
            set location [$inst getLocation]
            if {$previous ne ""} {
                set wire [expr {$wire + abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
            }
            set previous $location
        }
        puts [format "scan stitch: chain %d %-8s %5d flops, %7.0f um from flop to flop, out through %s" \
            $chain $domains($chain) [llength $chains($chain)] [expr {$wire / double($dbu)}] $gate($chain)]
    }
    write_verilog $flow_build/scan_stitched.v
    puts "scan stitch: chains written to $flow_build/scan_chains.txt, netlist to $flow_build/scan_stitched.v"
}

}

scan_stitch::run
