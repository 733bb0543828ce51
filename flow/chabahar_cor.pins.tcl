# chabahar_cor pins. X enters on the notch's north edge and Y on its east
# edge, the two inner edges of the outline, next to the filter bank. The
# clocks, resets, strobe, AXI and scan pins sit on the south edge of the
# east leg where the SRAMs leave it free, with AXI towards the east end. On
# each edge the pins take turns between two layers, so that neighbours can
# stand closer than one layer's spacing allows.

set block [ord::get_db_block]
# room kept free of pins at the corners of an edge, um
set PIN_CORNER 2.16

# Spans taken by supply straps across a layer's own direction, in database
# units and widened by STRAP_CLEARANCE: x spans on a vertical layer, y spans
# on a horizontal one. A pin on such a track could only leave by a jog.
set STRAP_CLEARANCE 0.2
proc strap_spans {layer} {
    set block [ord::get_db_block]
    set clearance [expr {round($::STRAP_CLEARANCE * [$block getDbUnitsPerMicron])}]
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$vertical} {
                    lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                } else {
                    lappend spans [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                }
            }
        }
    }
    return $spans
}
set strap_spans {}
foreach layer {M4 M5 M6 M7} {
    dict set strap_spans $layer [strap_spans $layer]
}

# A pin at a point of an edge, on the nearest track of its layer that no
# strap takes, reaching PIN_DEPTH into the die on the side given by inward
# (+x, -x, +y or -y). place_pin's own move to the die boundary would take
# the outline's box, not the notch's inner edges.
set PIN_DEPTH 0.084
proc edge_pin {name layer along at inward} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set axis [string index $inward 1]
    if {$axis eq "y"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set nearest [expr {round(($along * $dbu - $origin) / double($step))}]
    for {set offset 0} {$offset < 20} {incr offset} {
        foreach index [list [expr {$nearest + $offset}] [expr {$nearest - $offset}]] {
            set track [expr {$index * $step + $origin}]
            set free 1
            foreach span [dict get $::strap_spans $layer] {
                if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            if {$free} break
        }
        if {$free} break
    }
    if {!$free} {
        stop "no free $layer track for $name near $along um"
    }
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set sign [expr {[string index $inward 0] eq "-" ? -1 : 1}]
    set centre [expr {$at + $sign * $::PIN_DEPTH / 2}]
    if {$axis eq "y"} {
        place_pin -pin_name $name -layer $layer -location [list [expr {$track / double($dbu)}] $centre] \
            -pin_size [list $width $::PIN_DEPTH]
    } else {
        place_pin -pin_name $name -layer $layer -location [list $centre [expr {$track / double($dbu)}]] \
            -pin_size [list $::PIN_DEPTH $width]
    }
}

# Pins spread evenly along one edge, from one end to the other, taking
# turns between the layers.
proc spread {names from to at inward layers} {
    set count [llength $names]
    set step [expr {($to - $from) / max(1, $count - 1)}]
    set index 0
    foreach name $names {
        edge_pin $name [lindex $layers [expr {$index % [llength $layers]}]] \
            [expr {$from + $index * $step}] $at $inward
        incr index
    }
    return $step
}

# streams in order, each as valid, real bits and imaginary bits
proc sample_pins {prefix} {
    set names {}
    foreach stream {0 1 2 3} {
        lappend names ${prefix}_valid\[$stream\]
        foreach part {re im} {
            for {set bit 0} {$bit < 8} {incr bit} {
                lappend names ${prefix}_$part\[[expr {8 * $stream + $bit}]\]
            }
        }
    }
    return $names
}

# notch: X on the north edge (M5 and M7), Y on the east edge (M4 and M6)
set x_step [spread [sample_pins x] $PIN_CORNER [expr {$notch_width - $PIN_CORNER}] $notch_height +y {M5 M7}]
set y_step [spread [sample_pins y] $PIN_CORNER [expr {$notch_height - $PIN_CORNER}] $notch_width +x {M4 M6}]

# South edge of the east leg, in three stretches that the SRAM pairs and
# their halos leave free. Each tile column's scan pins stand in the stretch
# nearest its row-0 tile, since the core scan ports have half a period
# outside the block; AXI, with a whole core period outside, fills the rest
# of the middle and the east stretch, ending at the east end.
set stretches {}
set west [expr {$notch_width + $PIN_CORNER}]
foreach x $pair_x {
    lappend stretches [list $west [expr {$x - $SRAM_HALO}]]
    set west [expr {$x + 2 * $sram_width + $SRAM_GAP + $SRAM_HALO}]
}
lappend stretches [list $west [expr {$die_width - $PIN_CORNER}]]

set axi {}
foreach channel {aw w b ar r} {
    lappend axi {*}[lsort -dictionary [lmap port [get_ports s_axi_${channel}*] {get_full_name $port}]]
}
set west_pins {scan_in[0] scan_out[0]}
set middle_pins {scan_in[1] scan_out[1] test_mode scan_en integ_strobe rst_n clk}
foreach chain {4 5 6} {
    lappend middle_pins scan_in\[$chain\] scan_out\[$chain\]
}
lappend middle_pins axi_rst_n axi_clk scan_in\[7\] scan_out\[7\]
set middle_end {scan_in[2] scan_out[2]}
set east_end {irq scan_in[3] scan_out[3]}
set count [expr {[llength $west_pins] + [llength $middle_pins] + [llength $axi] + [llength $middle_end] + [llength $east_end]}]

set free 0.0
foreach stretch $stretches {
    set free [expr {$free + [lindex $stretch 1] - [lindex $stretch 0]}]
}
# Pins stand whole pairs of M5 tracks apart, the widest step at which the
# middle stretch holds what the east one leaves of AXI. The stretches round
# their room down each, so the even share of the edge may not fit.
set south_step [expr {floor($free / $count / 0.096) * 0.096}]
while 1 {
    set places [lmap stretch $stretches {
        expr {int(floor(([lindex $stretch 1] - [lindex $stretch 0]) / $south_step))}
    }]
    set east_axi [expr {min([llength $axi], [lindex $places 2] - [llength $east_end])}]
    set middle [expr {[llength $middle_pins] + [llength $axi] - $east_axi + [llength $middle_end]}]
    if {$middle <= [lindex $places 1] || $south_step <= 0.192} break
    set south_step [expr {$south_step - 0.096}]
}
set rows [list $west_pins \
    [concat $middle_pins [lrange $axi 0 end-$east_axi] $middle_end] \
    [concat [lrange $axi end-[expr {$east_axi - 1}] end] $east_end]]
set index 0
foreach names $rows stretch $stretches room $places {
    if {$south_step < 0.192 || [llength $names] > $room} {
        stop "[llength $names] pins for [format {%.1f um} [expr {[lindex $stretch 1] - [lindex $stretch 0]}]] of the south edge"
    }
    set start [expr {([lindex $stretch 0] + [lindex $stretch 1]) / 2 - ([llength $names] - 1) * $south_step / 2}]
    foreach name $names {
        edge_pin $name [lindex {M5 M7} [expr {$index % 2}]] $start 0 +y
        set start [expr {$start + $south_step}]
        incr index
    }
}
puts [format "pins: X %d at %.3f um, Y %d at %.3f um, south %d at %.3f um (%s in the stretches)" \
    [llength [sample_pins x]] $x_step [llength [sample_pins y]] $y_step $index $south_step \
    [join [lmap names $rows {llength $names}] { + }]]

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        stop "pin [$bterm getName] has no place"
    }
}
