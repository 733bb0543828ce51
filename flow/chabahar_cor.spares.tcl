# chabahar_cor spare sets: SPARE_STRIP_SETS through the south strip and
# the band over the notch, where the integration control, the AXI slave,
# the receivers and LTA and the level counters stand, and SPARE_SPINE_SETS
# up the west spine beside the X pipe. Those of SPARE_UNIT_SETS stand at
# their units, the rest where the strip's logic is.

set array {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $TILE_MASTER} continue
    set box [$inst getBBox]
    if {![llength $array]} {
        set array [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $array ax0 ay0 ax1 ay1
    set array [list [expr {min($ax0, [$box xMin])}] [expr {min($ay0, [$box yMin])}] \
        [expr {max($ax1, [$box xMax])}] [expr {max($ay1, [$box yMax])}]]
}
if {![llength $array]} {
    stop "spare cells: no $TILE_MASTER instance"
}
lassign [lmap value $array {expr {$value / double($dbu)}}] ax0 ay0 ax1 ay1

# points on the rows below the array, 2 um apart and 3 um in from a row's
# ends, on rows of at least 8 um; and the spine's rows west of the array
set strip {}
set spine {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x1 <= $ax0 && $y > $ay0} {
        lappend spine [list [expr {($x0 + $x1) / 2}] $y]
    } elseif {$y < $ay0 && $x1 - $x0 >= 8} {
        for {set x [expr {$x0 + 3}]} {$x <= $x1 - 3} {set x [expr {$x + 2}]} {
            lappend strip [list $x $y]
        }
    }
}
if {![llength $strip] || ![llength $spine]} {
    stop "spare cells: [llength $strip] strip points and [llength $spine] spine rows"
}

# The strip's sets go where its logic is: the centres of as many clusters
# of the standard cells below the array, by k-means from the cells in as
# many equal slices from west to east, each moved to the nearest row
# point that no set has yet.
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y < $ay0} {
        lappend cells [list $x $y]
    }
}
set cells [lsort -real -index 0 $cells]
set clusters [expr {$SPARE_STRIP_SETS - [tcl::mathop::+ {*}[lmap item $SPARE_UNIT_SETS {lindex $item 1}]]}]
set centres {}
for {set slice 0} {$slice < $clusters} {incr slice} {
    lappend centres [lindex $cells [expr {int(($slice + 0.5) * [llength $cells] / $clusters)}]]
}
for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $clusters {0 0 0}]
    foreach cell $cells {
        lassign $cell x y
        set best 0
        set best_distance 1e18
        set index 0
        foreach centre $centres {
            set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lassign [lindex $sums $best] sx sy count
        lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
    set centres [lmap sum $sums centre $centres {
        lassign $sum sx sy count
        expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : $centre}
    }]
}
# the strip point nearest a point that no set has yet
proc free_point {point} {
    global strip used
    set best {}
    foreach candidate $strip {
        if {[dict exists $used $candidate]} continue
        set distance [expr {abs([lindex $candidate 0] - [lindex $point 0]) + abs([lindex $candidate 1] - [lindex $point 1])}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $candidate]
        }
    }
    dict set used [lindex $best 1] 1
    lindex $best 1
}

# Sets beside the units whose late changes are likeliest, at the centre of
# each unit's registers, their flops on the unit's clock
set spare_targets {}
set used {}
foreach item $SPARE_UNIT_SETS {
    lassign $item unit count clock_port
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match u_${unit}.* [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend registers [$inst getLocation]
        }
    }
    if {![llength $registers]} {
        stop "spare cells: no registers of u_$unit"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $registers {lindex $point 0}]] / double([llength $registers]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $registers {lindex $point 1}]] / double([llength $registers]) / $dbu}]
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend spare_targets [list ${unit}$copy {*}[free_point [list $x $y]] $clock_port]
    }
}

set index 0
foreach centre [lsort -real -index 0 $centres] {
    lappend spare_targets [list strip$index {*}[free_point $centre]]
    incr index
}

set spine [lsort -real -index 1 $spine]
for {set level 0} {$level < $SPARE_SPINE_SETS} {incr level} {
    set y [expr {$ay0 + ($level + 0.5) * ($ay1 - $ay0) / $SPARE_SPINE_SETS}]
    set row [lindex $spine [lsearch -sorted -real -index 1 -bisect $spine $y]]
    lappend spare_targets [list spine$level {*}$row]
}
foreach target $spare_targets {
    puts [format "spare set %s at %.2f %.2f %s" {*}[lrange $target 0 2] [lindex $target 3]]
}
