# Markers of the router's check, counted from its report.
#
# The router's checker takes a notch of the die (the top's) for an
# obstruction, so a port pin that ends on a notch edge shows one short and
# one end-of-line spacing marker against it, of zero width along the edge.
# The outline is no metal, so exactly those two are counted apart, on a
# port whose pin touches a notch edge: on the pin's layer, across the edge
# and no further along it than the pin and the end-of-line spacing (50 nm).
# Every other marker counts as a violation.

set NOTCH_MARKER_TYPES {Short Lef58SpacingEndOfLine}

# edges of the die outline that are not on its bounding box, in microns
proc notch_edges {block} {
    set dbu [$block getDbUnitsPerMicron]
    set points [[$block getDieAreaPolygon] getPoints]
    set box [$block getDieArea]
    set edges {}
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        if {($x0 == $x1 && ($x0 == [$box xMin] || $x0 == [$box xMax]))
            || ($y0 == $y1 && ($y0 == [$box yMin] || $y0 == [$box yMax]))} {
            continue
        }
        lappend edges [list [expr {min($x0, $x1) / double($dbu)}] [expr {min($y0, $y1) / double($dbu)}] \
            [expr {max($x0, $x1) / double($dbu)}] [expr {max($y0, $y1) / double($dbu)}]]
    }
    return $edges
}

# a marker at a pin on a notch edge: it crosses or touches the edge line,
# reaches 1 nm across it at most, and stays within the pin's span along it
# widened by the end-of-line spacing. The 1e-6 um only absorbs rounding:
# 37.8 - 0.001 is a little more than 37.799 in floating point.
proc at_pin_edge {marker pin edge} {
    lassign $marker mx0 my0 mx1 my1
    lassign $pin px0 py0 px1 py1
    lassign $edge ex0 ey0 ex1 ey1
    set nm [expr {0.001 + 1e-6}]
    if {$ex0 == $ex1} {
        expr {$mx0 >= $ex0 - $nm && $mx1 <= $ex0 + $nm
            && $my0 >= $py0 - 0.0505 && $my1 <= $py1 + 0.0505 && $my0 >= $ey0 && $my1 <= $ey1}
    } else {
        expr {$my0 >= $ey0 - $nm && $my1 <= $ey0 + $nm
            && $mx0 >= $px0 - 0.0505 && $mx1 <= $px1 + 0.0505 && $mx0 >= $ex0 && $mx1 <= $ex1}
    }
}

# the pin boxes of a port that touch a notch edge, as {layer x0 y0 x1 y1}
proc notch_pin_boxes {block port edges} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set boxes {}
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set pin [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
            foreach edge $edges {
                lassign $edge ex0 ey0 ex1 ey1
                lassign $pin px0 py0 px1 py1
                if {$ex0 == $ex1 && abs($px0 - $ex0) < 0.001 && $py0 >= $ey0 - 0.001 && $py1 <= $ey1 + 0.001
                    || $ey0 == $ey1 && abs($py0 - $ey0) < 0.001 && $px0 >= $ex0 - 0.001 && $px1 <= $ex1 + 0.001} {
                    lappend boxes [concat [[$box getTechLayer] getName] $pin]
                }
            }
        }
    }
    return $boxes
}

# {violations N at_notch N} from the text of the router's check report
proc count_router_markers {text block} {
    set edges [notch_edges $block]
    set violations 0
    set at_notch 0
    set seen {}
    set pattern {violation type: *([^\n]*?) *\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set markers [regexp -all -inline $pattern $text]
    foreach {- type sources x0 y0 x1 y1 layer} $markers {
        set marker [list $x0 $y0 $x1 $y1]
        set counted_apart 0
        if {$type in $::NOTCH_MARKER_TYPES && [regexp {^\s*net:(\S+) obstruction:\s*$} $sources -> port]
            && ![dict exists $seen $type,$port]} {
            foreach pin [notch_pin_boxes $block $port $edges] {
                foreach edge $edges {
                    if {[lindex $pin 0] eq $layer && [at_pin_edge $marker [lrange $pin 1 4] $edge]} {
                        set counted_apart 1
                    }
                }
            }
        }
        if {$counted_apart} {
            dict set seen $type,$port 1
            incr at_notch
        } else {
            incr violations
        }
    }
    if {[llength $markers] / 8 != [regexp -all -line {^\s*violation type} $text]} {
        stop "the router's check report has markers that were not read"
    }
    return [list violations $violations at_notch $at_notch]
}
