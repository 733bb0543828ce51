# Floorplan and scan targets of a placed level, read from its DEF and the
# flow's settings. Prints one MISS line for each target missed and exits 1.

set LEVEL $::env(LEVEL)
set def_file $::env(CHECK_DEF)
source flow/asap7.tcl
source flow/$LEVEL.tcl

if {![file exists $def_file]} {
    puts "MISS: no DEF $def_file"
    exit 1
}
read_lef $TECH_LEF
foreach lef $SC_LEF {
    read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $def_file

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set chain_clocks {}

proc miss {message} {
    incr ::misses
    puts "MISS: $message"
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

proc level_of {layer} {
    [$::tech findLayer $layer] getRoutingLevel
}

# bits of a port bus, lowest first
proc bits {bus} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^$bus\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend names [list [$bterm getName] $index]
        }
    }
    lmap name [lsort -integer -index 1 $names] {lindex $name 0}
}

proc buffer {master} {
    regexp {^(BUF|INV|HB[0-9])} [$master getName]
}

proc flop {master} {
    regexp {^(DFF|SDF|DHL|DLL)} [$master getName]
}

# What drives a net, back through buffers and inverters, and through clock
# gates where gates is set: {pin ITERM}, {port NAME}, or nothing
proc origin {net {gates 0}} {
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$gates && [string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list pin $driver]
        }
    }
    return {}
}

# signal pins: name, box in um and layer
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        miss "pin [$bterm getName] has no shape"
        continue
    }
    set shape [lindex [$bpin getBoxes] 0]
    dict set pins [$bterm getName] [list [box_um $shape] [[$shape getTechLayer] getName]]
}

# The outline's edges as {name x0 y0 x1 y1}, and the edge that a pin touches.
proc edge_of {box edges} {
    lassign $box x0 y0 x1 y1
    lassign [centre $box] x y
    set near 0.001
    foreach edge $edges {
        lassign $edge name ex0 ey0 ex1 ey1
        if {$ey0 == $ey1 && (abs($y0 - $ey0) < $near || abs($y1 - $ey0) < $near)
            && $x >= min($ex0, $ex1) && $x <= max($ex0, $ex1)} {
            return $name
        }
        if {$ex0 == $ex1 && (abs($x0 - $ex0) < $near || abs($x1 - $ex0) < $near)
            && $y >= min($ey0, $ey1) && $y <= max($ey0, $ey1)} {
            return $name
        }
    }
    return ""
}

# Every pin on the edge of the first pattern that its name matches, and on
# one of that edge's layers.
proc check_pins {edges plan layers} {
    dict for {name pin} $::pins {
        lassign $pin box layer
        set planned ""
        foreach {pattern edge} $plan {
            if {[regexp $pattern $name]} {
                set planned $edge
                break
            }
        }
        if {$planned eq ""} {
            miss "pin $name has no planned edge"
            continue
        }
        set edge [edge_of $box $edges]
        if {$edge eq ""} {
            miss "pin $name is on no edge of the outline, planned on the $planned edge"
        } elseif {$edge ne $planned} {
            miss "pin $name is on the $edge edge, planned on the $planned edge"
        }
        if {$layer ni [dict get $layers $planned]} {
            miss "pin $name is on $layer, planned [join [dict get $layers $planned] { or }]"
        }
    }
}

# Supply wires and vias, by the highest layer that each reaches
proc supply_layers {} {
    set layers {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                dict incr layers [$layer getName]
            }
        }
    }
    return $layers
}

# The plan's signal layers: the tile's wires on M2 to M5, the top's on M2
# to M7 (both reach the cells' M1 pins by vias alone).
proc check_routing_layers {lowest highest} {
    if {$::MIN_ROUTING_LAYER ne $lowest || $::MAX_ROUTING_LAYER ne $highest} {
        miss "routing layers $::MIN_ROUTING_LAYER to $::MAX_ROUTING_LAYER in the settings, planned $lowest to $highest"
    }
}

# scan chains

# The port that clocks a pin, back through buffers and clock gates
proc clock_port {iterm} {
    lassign [origin [$iterm getNet] 1] kind object
    expr {$kind eq "port" ? $object : "none"}
}

# Where a scan net leads: a scan flop's SI, a block's scan input or a scan-out port,
# each as {kind object buffers}, through up to depth buffers and inverters.
proc stops {net depth {passed {}}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $passed]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match $::SCAN_FLOP_CELLS [$master getName]]} {
            lappend found [list flop $inst $passed]
        } elseif {[$master getType] eq "BLOCK" && [string match scan_in* $pin]} {
            lappend found [list block $iterm $passed]
        } elseif {$depth > 0 && [buffer $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[stops [$output getNet] [expr {$depth - 1}] [concat $passed [list $inst]]]
                }
            }
        }
    }
    return $found
}

# One chain from its scan-in port, as a list of {flop inst} and {block
# iterm} with the buffers before each, up to the scan-out port.
proc walk {scan_in scan_out} {
    set net [[$::block findBTerm $scan_in] getNet]
    set chain {}
    set limit [expr {[llength [$::block getInsts]] + 1}]
    while {[llength $chain] < $limit} {
        if {$net eq "NULL"} {
            miss "chain $scan_in breaks after [llength $chain] stops, at an open pin"
            return $chain
        }
        set found [stops $net 8]
        if {[llength $found] == 0} {
            miss "chain $scan_in breaks after [llength $chain] stops, at net [$net getName]"
            return $chain
        }
        if {[llength $found] > 1} {
            miss "chain $scan_in forks after [llength $chain] stops, at net [$net getName]"
            return $chain
        }
        lassign [lindex $found 0] kind object passed
        if {$kind eq "port"} {
            if {$object ne $scan_out} {
                miss "chain $scan_in ends at $object, not $scan_out"
            }
            return $chain
        }
        lappend chain [list $kind $object $passed]
        if {$kind eq "flop"} {
            set net [[$object findITerm QN] getNet]
        } else {
            set out [[$object getInst] findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
            set net [$out getNet]
        }
    }
    miss "chain $scan_in runs in a loop"
    return $chain
}

proc stop_name {stop} {
    lassign $stop kind object
    if {$kind eq "flop"} {
        return [$object getName]
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Every flop a scan flop but the reset synchronizers', every scan flop once
# on the chains, chain k from scan_in[k] to scan_out[k], one clock a chain.
# Returns the chains by their scan-in port.
proc check_scan {synchronizers} {
    set chains {}
    set seen {}
    foreach scan_in [bits scan_in] {
        set scan_out [string map {scan_in scan_out} $scan_in]
        set chain [walk $scan_in $scan_out]
        dict set chains $scan_in $chain
        set clocks {}
        set flops 0
        foreach stop $chain {
            lassign $stop kind object
            if {$kind eq "flop"} {
                incr flops
                if {[dict exists $seen [$object getName]]} {
                    miss "scan flop [$object getName] is on $scan_in and [dict get $seen [$object getName]]"
                }
                dict set seen [$object getName] $scan_in
                lappend clocks [clock_port [$object findITerm CLK]]
            } else {
                lappend clocks [clock_port [[$object getInst] findITerm clk]]
            }
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] > 1} {
            miss "chain $scan_in mixes the clocks [join $clocks {, }]"
        }
        puts [format "chain %-12s %5d scan flops, %2d block segments, clock %s" \
            $scan_in $flops [expr {[llength $chain] - $flops}] [join $clocks {, }]]

        dict set ::chain_clocks $scan_in $clocks

        # the last stage before the scan-out port
        lassign [origin [[$::block findBTerm $scan_out] getNet]] kind driver
        if {$kind eq "pin" && [dict exists $synchronizers [[$driver getInst] getName]]} {
            set name [[$driver getInst] getName]
            miss "chain $scan_in ends on the [dict get $synchronizers $name] stage of a reset synchronizer, $name"
        }
    }

    # Spare flops are plain flops by design and stay off the chains.
    set unchained 0
    set spares 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![flop $master]} continue
        if {[string match spare_* [$inst getName]]} {
            if {[string match $::SCAN_FLOP_CELLS [$master getName]]} {
                miss "spare flop [$inst getName] is a scan flop"
            }
            incr spares
            continue
        }
        if {![string match $::SCAN_FLOP_CELLS [$master getName]]} {
            if {![dict exists $synchronizers [$inst getName]]} {
                miss "flop [$inst getName] ([$master getName]) is not a scan flop"
            }
        } elseif {![dict exists $seen [$inst getName]]} {
            incr unchained
        }
    }
    if {$unchained} {
        miss "$unchained scan flops are on no chain"
    }
    puts "spare flops    $spares, off the chains"

    return $chains
}

proc check_cor_tile {} {
    lassign [box_um [$::block getDieArea]] - - width height

    # the core as the flow sizes it (1.1: fixed sites and rows; 1.0: a
    # utilization) and the utilization after placement: the plan's figures
    # for each outline
    lassign [dict get {1.1 {{816 165} 0.85} 1.0 {0.60 0.65}} $::env(OUTLINE)] planned bound
    if {[llength $planned] == 2} {
        if {![info exists ::CORE_SIZE] || $::CORE_SIZE ne $planned} {
            miss "the core is not set to the planned [lindex $planned 0] sites and [lindex $planned 1] rows"
        }
        set sized "[lindex $planned 0] sites x [lindex $planned 1] rows"
    } else {
        if {abs($::CORE_UTILIZATION - $planned) > 0.0005} {
            miss [format "floorplan utilization is set to %.0f%%, planned %.0f%%" \
                [expr {100 * $::CORE_UTILIZATION}] [expr {100 * $planned}]]
        }
        set sized [format "%.0f%% set for the floorplan" [expr {100 * $::CORE_UTILIZATION}]]
    }
    set cells 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign [box_um [$::block getCoreArea]] cx0 cy0 cx1 cy1
    set utilization [expr {$cells / (($cx1 - $cx0) * ($cy1 - $cy0))}]
    puts [format "utilization %.1f%% after placement (cells %.1f um2), core of %s" \
        [expr {100 * $utilization}] $cells $sized]
    if {$utilization > $bound} {
        miss [format "utilization after placement is %.1f%%, planned at most %.0f%%" \
            [expr {100 * $utilization}] [expr {100 * $bound}]]
    }

    set aspect [expr {$width / $height}]
    puts [format "die %.3f x %.3f um, aspect %.3f" $width $height $aspect]
    if {$aspect < 0.9 || $aspect > 1.1} {
        miss [format "die aspect %.3f, planned 0.9 to 1.1" $aspect]
    }

    # pins
    set edges [list [list west 0 0 0 $height] [list east $width 0 $width $height] \
        [list south 0 0 $width 0] [list north 0 $height $width $height]]
    set plan {
        {^x_in\[}         west
        {^x_out\[}        east
        {^y_in\[}         south
        {^ctl_in\[}       south
        {^scan_in\[0\]$}  south
        {^scan_en$}       south
        {^clk$}           south
        {^chain_out\[}    south
        {^scan_out\[1\]$} south
        {^y_out\[}        north
        {^ctl_out\[}      north
        {^scan_out\[0\]$} north
        {^chain_in\[}     north
        {^scan_in\[1\]$}  north
    }
    check_pins $edges $plan {west M4 east M4 south M5 north M5}

    set clock_x [lindex [centre [lindex [dict get $::pins clk] 0]] 0]
    if {abs($clock_x - $width / 2) > $width / 10} {
        miss [format "clk at x %.3f um, planned near the middle of the south edge (%.3f um)" $clock_x [expr {$width / 2}]]
    }

    # each pin and its partner across the tile, at exactly the same offset
    set pairs {}
    foreach {first second axis} {x_in x_out 1 y_in y_out 0 ctl_in ctl_out 0 chain_out chain_in 0} {
        foreach a [bits $first] b [bits $second] {
            lappend pairs [list $a $b $axis]
        }
    }
    lappend pairs {scan_in[0] scan_out[0] 0} {scan_out[1] scan_in[1] 0}
    foreach pair $pairs {
        lassign $pair first second axis
        if {$first eq "" || $second eq ""} {
            miss "pin pair $first and $second is incomplete"
            continue
        }
        set a [lindex [centre [lindex [dict get $::pins $first] 0]] $axis]
        set b [lindex [centre [lindex [dict get $::pins $second] 0]] $axis]
        if {abs($a - $b) > 0.0005} {
            miss [format "pins %s and %s are %.3f um apart along their edges" $first $second [expr {abs($a - $b)}]]
        }
    }
    puts "pins [dict size $::pins], pairs [llength $pairs]"

    # layers
    check_routing_layers M2 M5
    dict for {layer count} [supply_layers] {
        if {[level_of $layer] > [level_of M5]} {
            miss "$count supply shapes reach $layer, planned nothing above M5"
        }
    }
    foreach net {VDD VSS} {
        foreach bpin [[$::block findBTerm $net] getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "M5"} {
                    miss "supply pin $net on [[$shape getTechLayer] getName], planned M5"
                }
            }
        }
    }

    set chains [check_scan {}]
    if {[dict size $chains] != 2} {
        miss "[dict size $chains] scan chains, planned 2"
    }
}

# Corners of the outline from the DEF's DIEAREA, which may be a polygon
proc outline {file} {
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^DIEAREA (.*);} $line -> points]} {
            close $in
            return [lmap value [regexp -all -inline {\-?\d+} $points] {um $value}]
        }
    }
    close $in
    return {}
}

# A macro's pin side in its LEF: the side of the master that all its signal
# pins touch
proc pin_side {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set sides {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape xMin] == 0} {
                    dict incr sides west
                } elseif {[$shape xMax] == $width} {
                    dict incr sides east
                } elseif {[$shape yMin] == 0} {
                    dict incr sides south
                } elseif {[$shape yMax] == $height} {
                    dict incr sides north
                } else {
                    dict incr sides inside
                }
            }
        }
    }
    if {[dict size $sides] != 1} {
        return ""
    }
    lindex [dict keys $sides] 0
}

# sides as an orientation turns them
set turned_side {
    R0   {west west east east south south north north}
    MY   {west east east west south south north north}
    MX   {west west east east south north north south}
    R180 {west east east west south north north south}
}

proc check_chabahar_cor {} {
    # outline: a rectangle less a notch at its southwest corner
    set points [outline $::def_file]
    set corners {}
    foreach {x y} $points {
        lappend corners [format "%.3f %.3f" $x $y]
    }
    set xs [lsort -real -unique [lmap corner $corners {lindex $corner 0}]]
    set ys [lsort -real -unique [lmap corner $corners {lindex $corner 1}]]
    lassign $xs west notch_width width
    lassign $ys south notch_height height
    set planned {}
    foreach {x y} [list $notch_width 0 $width 0 $width $height 0 $height 0 $notch_height $notch_width $notch_height] {
        lappend planned [format "%.3f %.3f" $x $y]
    }
    if {[llength $xs] != 3 || [llength $ys] != 3 || $west != 0 || $south != 0
        || [lsort $corners] ne [lsort $planned]} {
        miss "the outline is not a rectangle with its southwest corner cut out: $points"
        return
    }
    set width_share [expr {$notch_width / $width}]
    set height_share [expr {$notch_height / $height}]
    puts [format "die %.3f x %.3f um, notch %.3f x %.3f um (%.3f of the width, %.3f of the height)" \
        $width $height $notch_width $notch_height $width_share $height_share]
    if {$width_share < 0.20 || $width_share > 0.30} {
        miss [format "the notch is %.3f of the die width, planned about a quarter" $width_share]
    }
    if {$height_share < 0.8 / 7 || $height_share > 1.2 / 7} {
        miss [format "the notch is %.3f of the die height, planned about a seventh" $height_share]
    }

    # tiles: a 4 x 4 grid of one orientation, with equal channels of 10 um at most
    set tile_master [$::db findMaster $::TILE_MASTER]
    set tiles {}
    set orients {}
    set count 0
    foreach inst [$::block getInsts] {
        if {[$inst getMaster] ne $tile_master} continue
        if {![regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} {
            miss "tile [$inst getName] does not name its row and column"
            continue
        }
        dict set tiles $row $column [box_um [$inst getBBox]]
        incr count
        dict lappend orients [$inst getOrient] [$inst getName]
    }
    if {[dict size $orients] != 1} {
        miss "tiles in several orientations: $orients"
    }
    set grid [lmap row [lsort [dict keys $tiles]] {lsort [dict keys [dict get $tiles $row]]}]
    if {$count != 16 || [lsort [dict keys $tiles]] ne {0 1 2 3} || [lsort -unique $grid] ne {{0 1 2 3}}} {
        miss "$count tiles, not a 4 x 4 array"
        return
    }
    set channels {}
    for {set index 0} {$index < 4} {incr index} {
        for {set other 0} {$other < 4} {incr other} {
            lassign [dict get $tiles $index $other] x0 y0 x1 y1
            lassign [dict get $tiles 0 $other] column_x
            lassign [dict get $tiles $index 0] - row_y
            if {abs($x0 - $column_x) > 0.0005 || abs($y0 - $row_y) > 0.0005} {
                miss "tile u_tile_${index}_$other is out of its row or column"
            }
        }
        if {$index > 0} {
            lappend channels [expr {[lindex [dict get $tiles 0 $index] 0] - [lindex [dict get $tiles 0 [expr {$index - 1}]] 2]}]
            lappend channels [expr {[lindex [dict get $tiles $index 0] 1] - [lindex [dict get $tiles [expr {$index - 1}] 0] 3]}]
        }
    }
    set channel [lindex $channels 0]
    puts "channels [join [lmap value $channels {format %.3f $value}] { }] um"
    foreach value $channels {
        if {abs($value - $channel) > 0.0005 || $value <= 0 || $value > 10.0005} {
            miss "channels of [join [lmap value $channels {format %.3f $value}] { }] um, planned equal and at most 10 um"
            break
        }
    }

    # Channel boxes: between the tiles, and the ring of one channel along the
    # west and south of the array
    lassign [dict get $tiles 0 0] array_x array_y
    lassign [dict get $tiles 3 3] - - array_east array_north
    set boxes [list \
        [list [expr {$array_x - $channel}] [expr {$array_y - $channel}] $array_x $array_north] \
        [list [expr {$array_x - $channel}] [expr {$array_y - $channel}] $array_east $array_y]]
    set crossings {}
    for {set index 1} {$index < 4} {incr index} {
        set x1 [lindex [dict get $tiles 0 $index] 0]
        set y1 [lindex [dict get $tiles $index 0] 1]
        lappend boxes [list [expr {$x1 - $channel}] $array_y $x1 $array_north]
        lappend boxes [list $array_x [expr {$y1 - $channel}] $array_east $y1]
        # the crossings of the channel, and its mouth on the south ring
        for {set other 0} {$other < 4} {incr other} {
            set y1 [lindex [dict get $tiles $other 0] 1]
            lappend crossings [list [expr {$x1 - $channel}] [expr {$y1 - $channel}] $x1 $y1]
        }
    }

    # Reserved clock buffer sites: exclusive regions one channel square,
    # legal when a row runs through them and no hard blockage covers them
    set sites {}
    foreach region [$::block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach boundary [$region getBoundaries] {
            set box [box_um $boundary]
            lassign $box x0 y0 x1 y1
            if {abs($x1 - $x0 - $channel) > 0.0005 || abs($y1 - $y0 - $channel) > 0.0005} {
                miss [format "clock site %s is %.3f x %.3f um, planned the channel's %.3f um square" \
                    [$region getName] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $channel]
            }
            set rows 0
            foreach row [$::block getRows] {
                lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
                if {$rx0 >= $x0 - 0.0005 && $rx1 <= $x1 + 0.0005 && $ry0 >= $y0 - 0.0005 && $ry1 <= $y1 + 0.0005} {
                    incr rows
                }
            }
            foreach blockage [$::block getBlockages] {
                if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
                if {[inside [centre $box] [box_um [$blockage getBBox]]]} {
                    set rows 0
                }
            }
            if {$rows == 0} {
                miss "clock site [$region getName] has no legal row for a buffer"
                continue
            }
            lappend sites $box
        }
    }
    foreach crossing $crossings {
        set covered 0
        foreach site $sites {
            if {[inside [centre $crossing] $site]} {
                set covered 1
            }
        }
        if {!$covered} {
            miss [format "no clock site at the channel crossing or mouth at %.3f %.3f" {*}[centre $crossing]]
        }
    }

    # Nothing in the channels but taps and the tree's buffers, in the sites
    set strays {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} continue
        set point [centre [box_um [$inst getBBox]]]
        set in_channel 0
        foreach box $boxes {
            if {[inside $point $box]} {
                set in_channel 1
            }
        }
        if {!$in_channel} continue
        set in_site 0
        foreach site $sites {
            if {[inside $point $site]} {
                set in_site 1
            }
        }
        if {!$in_site || !([$master getName] eq $::TAP_CELL_NAME || [buffer $master])} {
            lappend strays [$inst getName]
        }
    }
    if {[llength $strays]} {
        miss "cells in the channels outside the clock sites: [llength $strays], first [lrange $strays 0 4]"
    }
    puts "clock sites [llength $sites], for [llength $crossings] channel crossings and mouths"

    # The top's M5 supply straps stay 0.2 um clear of the tiles' M5 pin
    # fields across the array, where the hops between rows run: a strap
    # there sends the hops round it into the tiles' edges.
    set field {}
    foreach mterm [$tile_master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M5"} {
                    lappend field [um [$box xMin]] [um [$box xMax]]
                }
            }
        }
    }
    set field_low [expr {[tcl::mathfunc::min {*}$field] - 0.2}]
    set field_high [expr {[tcl::mathfunc::max {*}$field] + 0.2}]
    set crossing_straps {}
    foreach name {VDD VSS} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            miss "no $name net to check the M5 straps"
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                lassign [box_um $box] x0 y0 x1 y1
                if {$y1 <= $array_y - $channel || $y0 >= $array_north + $channel} continue
                for {set column 0} {$column < 4} {incr column} {
                    set tile_x [lindex [dict get $tiles 0 $column] 0]
                    if {$x1 > $tile_x + $field_low && $x0 < $tile_x + $field_high} {
                        lappend crossing_straps [format "%s at x %.3f, y %.3f to %.3f (column %d)" $name $x0 $y0 $y1 $column]
                    }
                }
            }
        }
    }
    # Release 1.0's 10 um channels were planned without this rule, and some
    # of its straps cross a pin field.
    if {$::CHANNEL_STRAP_PITCH eq ""} {
        puts "M5 straps across the pin fields: [llength $crossing_straps], no target for outline $::env(OUTLINE)"
    } elseif {[llength $crossing_straps]} {
        miss "M5 supply straps across the tiles' pin fields: [llength $crossing_straps], first [lindex $crossing_straps 0]"
    } else {
        puts [format "M5 straps clear of the pin fields (%.3f to %.3f um in a tile)" $field_low $field_high]
    }

    # A tile clock pin fed from the strip without a buffer in the array would
    # see about 100 ps of slew through 200 um of M7, against the kit's 60 ps.
    # Wire slew grows with the square of the length, so a site within 100 um
    # leaves about 25 ps of wire and room for the buffer's own edge.
    set reach 100.0
    set farthest 0.0
    foreach inst [$::block getInsts] {
        if {[$inst getMaster] ne $tile_master} continue
        lassign [centre [box_um [[$inst findITerm clk] getBBox]]] x y
        set nearest 1e9
        foreach site $sites {
            lassign $site x0 y0 x1 y1
            set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            set nearest [expr {min($nearest, $distance)}]
        }
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest > $reach} {
            miss [format "clock pin of %s is %.1f um from the nearest clock site, planned at most %.0f um" [$inst getName] $nearest $reach]
        }
    }
    puts [format "clock sites within %.1f um of every tile clock pin" $farthest]

    # SRAMs upright, in pairs side by side with their pin sides facing
    set sram_master [$::db findMaster $::SRAM_MASTER]
    set lef_side [pin_side $sram_master]
    if {$lef_side eq ""} {
        miss "$::SRAM_MASTER has signal pins on more than one side in its LEF"
        return
    }
    set srams {}
    foreach inst [$::block getInsts] {
        if {[$inst getMaster] ne $sram_master} continue
        set orient [$inst getOrient]
        if {![dict exists $::turned_side $orient]} {
            miss "SRAM [$inst getName] is turned $orient, planned upright (R0, MY, MX or R180)"
            continue
        }
        set side [dict get [dict get $::turned_side $orient] $lef_side]
        lassign [box_um [$inst getBBox]] x0 y0
        lappend srams [list [$inst getName] $x0 $y0 $orient $side]
    }
    if {[llength $srams] % 2} {
        miss "[llength $srams] upright SRAMs, which do not make pairs"
    }
    set srams [lsort -real -index 1 $srams]
    foreach {west east} $srams {
        if {$east eq ""} break
        lassign $west west_name - west_y west_orient west_side
        lassign $east east_name - east_y east_orient east_side
        puts "SRAM pair $west_name $west_orient pins $west_side, $east_name $east_orient pins $east_side"
        if {abs($west_y - $east_y) > 0.0005 || $west_side ne "east" || $east_side ne "west"} {
            miss "SRAMs $west_name ($west_orient) and $east_name ($east_orient) do not face each other: pins $west_side and $east_side"
        }
    }

    # pins: X on the notch's north edge, Y on its east edge, the rest on the
    # south edge of the east leg
    set edges [list \
        [list "notch's north" 0 $notch_height $notch_width $notch_height] \
        [list "notch's east" $notch_width 0 $notch_width $notch_height] \
        [list "east leg's south" $notch_width 0 $width 0] \
        [list east $width 0 $width $height] [list north 0 $height $width $height] \
        [list west 0 $notch_height 0 $height]]
    set plan [list {^x_(valid|re|im)\[} "notch's north" {^y_(valid|re|im)\[} "notch's east" {.} "east leg's south"]
    check_pins $edges $plan [list "notch's north" {M5 M7} "notch's east" {M4 M6} "east leg's south" {M5 M7}]
    puts "pins [dict size $::pins]"

    # layers: signals up to M7, supply alone above it on M8 and M9
    check_routing_layers M2 M7
    set supply [supply_layers]
    dict for {layer count} $supply {
        if {[level_of $layer] > [level_of M7] && $layer ni {M8 M9}} {
            miss "$count supply shapes on $layer, planned M8 and M9 above M7"
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $supply $layer]} {
            miss "no supply mesh on $layer"
        }
    }

    # Scan: tile chains c = 0 to 3 up column c and back down, joined above row
    # 3; the top's own chains hold no tile; no chain ends on a synchronizer.
    # A reset synchronizer's first stage samples an asynchronous input as
    # data, and its second stage samples the first.
    set synchronizers {}
    set plain {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![flop $master] || [string match $::SCAN_FLOP_CELLS [$master getName]]} continue
        lassign [origin [[$inst findITerm D] getNet]] kind driver
        if {$kind eq "port" && $driver in $::ASYNC_INPUTS} {
            dict set synchronizers [$inst getName] first
        } elseif {$kind eq "pin"} {
            dict set plain [$inst getName] [[$driver getInst] getName]
        }
    }
    dict for {name source} $plain {
        if {[dict exists $synchronizers $source] && [dict get $synchronizers $source] eq "first"} {
            dict set synchronizers $name second
        }
    }
    puts "reset synchronizer flops [dict size $synchronizers]: $synchronizers"

    set chains [check_scan $synchronizers]
    foreach segment $::SCAN_SEGMENTS {
        lassign $segment scan_in - - clock
        if {[dict exists $::chain_clocks $scan_in] && [dict get $::chain_clocks $scan_in] ne $clock} {
            miss "chain $scan_in is clocked by [join [dict get $::chain_clocks $scan_in] {, }], set for $clock"
        }
    }
    dict for {scan_in chain} $chains {
        regexp {\[(\d+)\]} $scan_in -> index
        if {$index < 4} continue
        foreach stop $chain {
            if {[lindex $stop 0] eq "block"} {
                miss "chain $scan_in runs through [stop_name $stop], planned for the top's own flops"
                break
            }
        }
    }
    for {set index 0} {$index < 4} {incr index} {
        set scan_in "scan_in\[$index\]"
        if {![dict exists $chains $scan_in]} {
            miss "no chain $scan_in for column $index"
            continue
        }
        set chain [dict get $chains $scan_in]
        set planned {}
        foreach segment {0 1} rows {{0 1 2 3} {3 2 1 0}} {
            foreach row $rows {
                lappend planned "u_tile_${row}_$index/scan_in\[$segment\]"
            }
        }
        set names [lmap stop $chain {stop_name $stop}]
        if {$names ne $planned} {
            miss "chain $scan_in runs [join $names { }], planned [join $planned { }]"
            continue
        }
        set loop [lindex $chain 4]
        foreach inst [lindex $loop 2] {
            lassign [centre [box_um [$inst getBBox]]] - y
            if {$y < [lindex [dict get $tiles 3 $index] 3]} {
                miss "loop-back buffer [$inst getName] of chain $scan_in is below the top of row 3"
            }
        }
    }
}

puts "floorplan check of $LEVEL, $def_file"
check_$LEVEL
if {$misses} {
    puts "floorplan check of $LEVEL: $misses targets missed"
    exit 1
}
puts "floorplan check of $LEVEL: every target met"
