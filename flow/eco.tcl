# ECO stage: the functional patch (scripts/eco_patch.py) made on a copy of
# the routed top. New cells go into free sites with every start cell
# locked, new flops join the clock tree at the leaf of their nearest
# sibling and the scan chain after it, and only the touched nets are routed
# again.
source flow/open.tcl
source flow/corners.tcl

read_kit_corners
read_db $::env(ECO_START)
read_built_constraints func
set_wires
set_dont_use $DONT_USE_CELLS
hook after_constraints
hook before_route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# odb keeps the brackets of a bus bit escaped in instance names
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        stop "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        stop "no net $name"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

remove_fillers
global_route -start_incremental

# edits of the patch
set edits [open $BUILD_DIR/eco.edits]
set added {}
set registers {}
set rewired {}
set old_data {}
foreach line [split [read $edits] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
        net {
            odb::dbNet_create $block [lindex $line 1]
        }
        inst {
            lassign $line - name master
            set cell [$db findMaster $master]
            if {$cell eq "NULL"} {
                stop "no master $master"
            }
            lappend added [odb::dbInst_create $block $cell $name]
        }
        connect {
            lassign $line - name pin net
            [[find_inst $name] findITerm $pin] connect [find_net $net]
        }
        register {
            lassign $line - name master output_pin output data clock siblings
            regexp {^([^_]+)(_.*)$} $master -> kind flavour
            set scan_master [$db findMaster [dict get $SCAN_FLOP_MAP $kind]$flavour]
            set flop [odb::dbInst_create $block $scan_master [db_name $name]]
            [$flop findITerm $output_pin] connect [find_net $output]
            [$flop findITerm D] connect [find_net $data]
            lappend added $flop
            lappend registers [list $flop $siblings]
        }
        rewire {
            lassign $line - name pin data old
            set iterm [[find_inst $name] findITerm $pin]
            $iterm disconnect
            $iterm connect [find_net $data]
            lappend rewired [find_inst $name]
            lappend old_data [find_net $old]
        }
        default {
            stop "unknown edit: $line"
        }
    }
}
close $edits
puts "ECO: [llength $added] cells added, [llength $rewired] register inputs rewired"

# Dead gates: the old cones of the rewired inputs, as far back as their
# cells drive nothing else. Flops, macros and the clock tree stay.
set removed {}
set touched_nets {}
proc sweep {net} {
    global removed touched_nets
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match $::SCAN_FLOP_CELLS [$master getName]]
            || [string match DFF* [$master getName]] || [string match ICG* [$master getName]]} {
            stop "sweep reached [$inst getName] behind an unread net [$net getName]"
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne $net && [$pin getNet] ne "NULL"} return
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [[$pin getNet] getName]
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] {
            set input_net [[ord::get_db_block] findNet $input]
            if {$input_net eq "NULL"} continue
            dict set touched_nets $input 1
            sweep $input_net
        }
    }
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}
foreach net $old_data {
    sweep $net
}
set out [open $REPORTS_DIR/eco.removed.rpt w]
puts $out [join $removed \n]
close $out
puts "ECO: [llength $removed] dead cells removed"

# New cells start at the centre of what they connect to, the cells that
# connect only to other new cells at the centre of those, and the legalizer
# then moves them into free sites, every start cell locked. What a cell
# drives counts three times what drives it, so that a copied read mux stays
# by the registers that it feeds and not amid its sources.
set position {}
foreach inst $added {
    dict set position [$inst getName] {}
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $position [$neighbour getName]]} {
                    set at [dict get $position [$neighbour getName]]
                    if {$at eq ""} continue
                } else {
                    set at [centre $neighbour]
                }
                set weight [expr {[$iterm isOutputSignal] && [$other isInputSignal] ? 3 : 1}]
                for {set copy 0} {$copy < $weight} {incr copy} {
                    lappend xs [lindex $at 0]
                    lappend ys [lindex $at 1]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            dict set position [$inst getName] [list \
                [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
set new_names [dict create]
foreach inst $added {
    set at [dict get $position [$inst getName]]
    if {$at eq ""} {
        stop "no position for [$inst getName]"
    }
    $inst setLocation {*}$at
    $inst setPlacementStatus PLACED
    dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock: each new flop takes the leaf net of its nearest sibling, a
# register of the start on the same clock. Scan: it goes into that
# sibling's chain just before the flop that follows the sibling, so that
# the repair buffers on the sibling's scan hop stay where they are.
proc scan_follower {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match $::SCAN_FLOP_CELLS [[$inst getMaster] getName]]} {
                return $iterm
            }
            set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend next $inst
            }
        }
        if {[llength $next] != 1} {
            return ""
        }
        set net [[[lindex $next 0] findITerm Y] getNet]
    }
    return ""
}

set joined {}
foreach entry $registers {
    lassign $entry flop siblings
    set at [centre $flop]
    set best {}
    foreach name [split $siblings ,] {
        set sibling [$block findInst [db_name $name]]
        if {$sibling eq "NULL" || ![string match $SCAN_FLOP_CELLS [[$sibling getMaster] getName]]} continue
        set follower [scan_follower $sibling]
        if {$follower eq ""} continue
        set gap [distance $at [centre $sibling]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $sibling $follower]
        }
    }
    if {$best eq ""} {
        stop "no sibling with a scan follower for [$flop getName]"
    }
    lassign $best gap sibling follower
    set leaf [[$sibling findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$sibling findITerm SE] getNet]
    set hop [$follower getNet]
    $follower disconnect
    [$flop findITerm SI] connect $hop
    set out_net [[$flop findITerm QN] getNet]
    $follower connect $out_net
    lappend joined [list [$flop getName] [$sibling getName] [$leaf getName] [[$follower getInst] getName] $gap]
    foreach net [list $leaf $hop] {
        dict set touched_nets [$net getName] 1
    }
}
set out [open $REPORTS_DIR/eco.joined.rpt w]
puts $out "flop\tsibling\tclock_leaf\tscan_next\tdistance_dbu"
foreach row $joined {
    puts $out [join $row \t]
}
close $out

# Wires of every net that a new, moved or rewired cell touches are routed
# again; so are the nets whose loads the sweep took.
foreach inst [concat $added $rewired] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: $rerouted nets routed again"
global_route -end_incremental

filler_placement $FILL_CELLS
check_placement -verbose
check_supplies
detailed_route -output_drc $REPORTS_DIR/eco.route_drc.rpt -verbose 1

set out [open $REPORTS_DIR/eco.summary.rpt w]
puts $out "start cells $start_cells"
puts $out "cells added [llength $added]"
puts $out "cells removed [llength $removed]"
puts $out "registers rewired [llength $rewired]"
puts $out "nets routed again $rerouted"
close $out
write_stage route
