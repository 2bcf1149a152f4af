# Scan swap: every functional flop becomes its SDFH twin

# The flow sources its hooks at global level, so this one keeps its names in a
# namespace of its own.
namespace eval scan_swap {

proc connect_pin {inst pin net} {
    if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
    }
}

# The SDFH twin has extra pins, so odb refuses swapMaster. A new instance takes the old
# name, place and nets instead. A Q flop gets an inverter on D, so QN carries the old Q
# and the register keeps its polarity.
proc swap_flop {block inst twin invert scan_en} {
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm [expr {$invert ? "Q" : "QN"}]] getNet]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set vt [lindex [split [[$inst getMaster] getName] _] end]

    $inst rename "${name}_unscanned"
    set flop [odb::dbInst_create $block $twin $name]
    set cells [list $flop]
    if {$invert} {
        set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_$vt]
        set inverter [odb::dbInst_create $block $inverter_master "${name}_d_inverter"]
        set inverted [odb::dbNet_create $block "${name}_d_inverted"]
        connect_pin $inverter A $data
        connect_pin $inverter Y $inverted
        set data $inverted
        lappend cells $inverter
    }
    odb::dbInst_destroy $inst

    connect_pin $flop CLK $clock
    connect_pin $flop D $data
    connect_pin $flop QN $output
    connect_pin $flop SE $scan_en
    if {$status ne "NONE"} {
        foreach cell $cells {
            $cell setOrient $orient
            $cell setLocation [lindex $location 0] [lindex $location 1]
            $cell setPlacementStatus $status
        }
    }
}

proc run {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]

    # synchronizer wrappers, by instance name in the RTL
    set channel [open $design_json]
    set found [regexp {"files"\s*:\s*\[([^\]]*)\]} [read $channel] -> file_list]
    close $channel
    if {!$found} {
        error "scan swap: $design_json has no file list"
    }
    set parameters {#\s*\((?:[^()]|\([^()]*\))*\)}
    set pattern {\m(reset_sync|sync_2ff)\s*(?:PARAMETERS\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(}
    set pattern [string map [list PARAMETERS $parameters] $pattern]
    set synchronizers {}
    foreach {quoted file} [regexp -all -inline {"([^"]+)"} $file_list] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        regsub -all {//[^\n]*} $text {} text
        regsub -all {/\*([^*]|\*+[^*/])*\*+/} $text {} text
        foreach {match module name} [regexp -all -inline $pattern $text] {
            dict set synchronizers $name $module
        }
    }
    if {[dict size $synchronizers] == 0} {
        error "scan swap: no reset_sync or sync_2ff instance found in the RTL of $design_json"
    }
    puts "scan swap: synchronizer wrappers [lsort [dict keys $synchronizers]]"

    # scan enable net
    set scan_en_port [$block findBTerm scan_en]
    if {$scan_en_port eq "NULL"} {
        error "scan swap: the design has no scan_en port"
    }
    set scan_en [$scan_en_port getNet]
    if {$scan_en eq "NULL"} {
        set scan_en [odb::dbNet_create $block scan_en]
        $scan_en_port connect $scan_en
    }

    # Flops sort into twins, synchronizers and flops without a twin. A flop belongs to
    # a synchronizer when the instance just above it is a wrapper.
    set direct {}
    set inverted {}
    set kept_synchronizer {}
    set no_twin {}
    set already_scan 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]} {
            continue
        }
        if {[string match SDF* $master_name]} {
            incr already_scan
            continue
        }
        set path [split [string map {\\ ""} [$inst getName]] "./"]
        regsub {\[[^\]]*\]$} [lindex $path end-1] {} parent
        if {[llength $path] > 1 && [dict exists $synchronizers $parent]} {
            lappend kept_synchronizer [list $inst $master_name]
        } elseif {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
            lappend direct [list $inst SDFHx${drive}_ASAP7_75t_$vt]
        } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
            lappend inverted [list $inst SDFHx4_ASAP7_75t_$vt]
        } else {
            lappend no_twin [list $inst $master_name]
        }
    }

    # swap
    foreach entry $direct {
        lassign $entry inst twin
        swap_flop $block $inst [$db findMaster $twin] 0 $scan_en
    }
    foreach entry $inverted {
        lassign $entry inst twin
        swap_flop $block $inst [$db findMaster $twin] 1 $scan_en
    }
    global_connect

    # report
    puts "scan swap: [llength $direct] DFFHQN flops swapped for SDFH"
    puts "scan swap: [llength $inverted] DFFHQx4 flops swapped for SDFHx4 with an inverter on D"
    puts "scan swap: [llength $kept_synchronizer] synchronizer flops left out"
    foreach entry $kept_synchronizer {
        puts "  [[lindex $entry 0] getName] ([lindex $entry 1])"
    }
    puts "scan swap: [llength $no_twin] flops without a scan twin left out"
    foreach entry $no_twin {
        puts "  [[lindex $entry 0] getName] ([lindex $entry 1])"
    }
    puts "scan swap: $already_scan flops were scan flops already"
}

}

scan_swap::run
