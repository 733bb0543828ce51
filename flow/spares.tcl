# Spare cells for a later metal-only change
#
# Each set of SPARE_SET cells goes to one of the level's targets (the list
# spare_targets from flow/LEVEL.spares.tcl: name, point in um and, where it
# is not SPARE_CLOCK_PORT, the clock port of its flops). The
# cells stand on free sites next to each other, clear of fixed cells and
# of the clock sites, and are fixed there, so that the legalizer moves the
# placed logic around them. Every spare has TIELO cells of its own beside
# it that tie its inputs low, and its outputs stay open. An input whose
# name ends in 2 takes a second tie cell: those pins wrap around their
# partner (A1 inside A2), and with both on one net the router laid rings
# of wire around them. A flop's clock pin joins the clock net of the level's clk
# port, so that the tree builder gives it a leaf
# like any other register and it is timed without a change to the tree.
# The flops are plain DFFHQN cells, so that scan stitching, which takes
# SDFH cells only, leaves them out of the chains.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/$LEVEL.spares.tcl

# blocked boxes: fixed cells, taps and end caps, the clock sites
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] getType] ne "CORE"} {
        lappend blocked [$inst getBBox]
    }
}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
        lappend blocked $box
    }
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            return 1
        }
    }
    return 0
}

# The free place nearest a point (dbu) for a master, within reach, on a
# row and the site grid. The boxes near the point are taken once a set.
proc spare_place {master x y near taken reach} {
    set width [$master getWidth]
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance_y > $reach} continue
        set step [[$row getSite] getWidth]
        set first [$box xMin]
        set last [expr {[$box xMax] - $width}]
        if {$last < $first} continue
        set start [expr {$first + round(double(min(max($x - $width / 2, $first), $last) - $first) / $step) * $step}]
        for {set offset 0} {$offset * $step <= $reach} {incr offset} {
            set found 0
            foreach left [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
                if {$left < $first || $left > $last} continue
                set right [expr {$left + $width}]
                if {[overlaps $left [$box yMin] $right [$box yMax] $near]} continue
                if {[overlaps $left [$box yMin] $right [$box yMax] $taken]} continue
                set cost [expr {abs($left + $width / 2 - $x) + $distance_y}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $left [$box yMin] [$row getOrient]]
                }
                set found 1
                break
            }
            if {$found} break
        }
    }
    return [lrange $best 1 end]
}

# a fixed cell on the free place nearest the target
proc spare_cell {master name x y near taken_name reach} {
    upvar $taken_name taken
    set place [spare_place $master $x $y $near $taken $reach]
    if {![llength $place]} {
        stop "spare cells: no free place for $name"
    }
    lassign $place left bottom orient
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    lappend taken [$inst getBBox]
    return $inst
}

# inputs tied low, clocks on the clock tree
set tie_master [[ord::get_db] findMaster $SPARE_TIE_CELL]
set tie_short [regsub {_ASAP7_75t_[A-Z]+$} $SPARE_TIE_CELL {}]
if {$tie_master eq "NULL"} {
    stop "spare cells: no $SPARE_TIE_CELL"
}
set reach [expr {round($SPARE_REACH * $dbu)}]
set spare_count 0
foreach target $spare_targets {
    lassign $target set_name x_um y_um clock_port
    if {$clock_port eq ""} {
        set clock_port $SPARE_CLOCK_PORT
    }
    set clock_bterm [$block findBTerm $clock_port]
    if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
        stop "spare cells: no net on $clock_port"
    }
    set clock_net [$clock_bterm getNet]
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set near {}
    foreach box $blocked {
        if {[$box xMax] > $x - 2 * $reach && [$box xMin] < $x + 2 * $reach
                && [$box yMax] > $y - 2 * $reach && [$box yMin] < $y + 2 * $reach} {
            lappend near $box
        }
    }
    set taken {}
    set index 0
    foreach item $SPARE_SET {
        lassign $item master_name count
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            stop "spare cells: no master $master_name"
        }
        set short [regsub {_ASAP7_75t_[A-Z]+$} $master_name {}]
        for {set copy 0} {$copy < $count} {incr copy} {
            # the spare, then its tie cells, each on the next free site
            set cell [spare_cell $master spare_${set_name}_${short}_$index $x $y $near taken $reach]
            set ties {}
            foreach iterm [$cell getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                    continue
                }
                set group [expr {[string match *2 [$mterm getName]] ? 1 : 0}]
                if {![dict exists $ties $group]} {
                    set tie [spare_cell $tie_master spare_${set_name}_${tie_short}_${index}_$group $x $y $near taken $reach]
                    set net [odb::dbNet_create $block spare_${set_name}_${index}_tie$group]
                    [$tie getFirstOutput] connect $net
                    dict set ties $group $net
                }
                $iterm connect [dict get $ties $group]
            }
            incr index
            incr spare_count
        }
    }
    lappend blocked {*}$taken
}
global_connect

# Repair, resizing and buffer removal leave the spares and their ties alone.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
puts "spare cells: $spare_count in [llength $spare_targets] sets, each with its tie cell"
