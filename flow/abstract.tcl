# Hand-off abstract of a routed level (HANDOFF_LEF), with every layer in
# use blocked over the die's own outline and the pins kept. The final
# stage's abstract blocks the bounding box, which for the top would take the
# notch where chip integration places the filter bank.
#
# LEF states a rectilinear outline only by an OVERLAP layer, which the kit's
# technology LEF leaves out; read_lef ignores one in a cell library
# (ODB-1471). SIZE therefore stays the bounding box, the notch is kept free
# of every shape, and a comment in the file gives the outline.
source flow/open.tcl

set out $::env(HANDOFF_LEF)
file mkdir [file dirname $out]
read_db $BUILD_DIR/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [$block getDieArea]
set bx0 [$box xMin]
set by0 [$box yMin]
set bx1 [$box xMax]
set by1 [$box yMax]

# The die's polygon as rectangles: one horizontal band between each pair of
# neighbouring vertex ordinates, with the x spans inside the polygon by the
# vertical edges crossing it, and bands with the same spans merged upwards.
set points [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {int($value)} } }]
if {[lindex $points 0] ne [lindex $points end]} {
    lappend points [lindex $points 0]
}
set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
set bands {}
foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings {}
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        if {$ax == $bx && min($ay, $by) < $middle && $middle < max($ay, $by)} {
            lappend crossings $ax
        }
    }
    set crossings [lsort -integer $crossings]
    if {[llength $crossings] % 2} {
        stop "the die's polygon is not rectilinear: [join $points { }]"
    }
    lappend bands [list $y0 $y1 $crossings]
}
set rects {}
set open {}
foreach band $bands {
    lassign $band y0 y1 spans
    if {[llength $open] && [lindex $open 2] eq $spans && [lindex $open 1] == $y0} {
        lset open 1 $y1
    } else {
        if {[llength $open]} {
            lappend rects $open
        }
        set open $band
    }
}
lappend rects $open
set shapes {}
foreach rect $rects {
    lassign $rect y0 y1 spans
    foreach {x0 x1} $spans {
        lappend shapes [list $x0 $y0 $x1 $y1]
    }
}
# and the bounding box less the polygon (the notch), band by band
set holes {}
foreach band $bands {
    lassign $band y0 y1 spans
    foreach {x0 x1} [concat $bx0 $spans $bx1] {
        if {$x0 < $x1} {
            lappend holes [list $x0 $y0 $x1 $y1]
        }
    }
}
set microns [lmap shape $shapes { lmap value $shape { expr {$value / double($dbu)} } }]
set hole_microns [lmap shape $holes { lmap value $shape { expr {$value / double($dbu)} } }]
puts "abstract: die outline [join $points { }] as [llength $shapes] rectangles"

# the final stage's abstract, to a scratch file
set bloated [file rootname $out].bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set in [open $bloated]
set text [read $in]
close $in
file delete $bloated

proc um {value} {
    return [format %.10g [expr {$value / double($::dbu)}]]
}
set full [format {RECT %s %s %s %s ;} [um $bx0] [um $by0] [um $bx1] [um $by1]]

# Each obstruction of the bounding box becomes the polygon's rectangles;
# any other obstruction or a pin shape off the polygon stops the run.
set lines [split $text \n]
set written {}
set in_obs 0
set in_pin ""
set replaced 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $line eq "  END"} {
        set in_obs 0
    } elseif {[lindex $words 0] eq "PIN"} {
        set in_pin [lindex $words 1]
    } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $in_pin} {
        set in_pin ""
    }
    if {[lindex $words 0] eq "RECT"} {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        if {$in_obs} {
            if {[join $words { }] ne $full} {
                stop "abstract: an obstruction other than the die's box: $line"
            }
            incr replaced
            if {[llength $shapes] == 1} {
                # a rectangular die (the tile's) keeps the abstract as written
                lappend written $line
                continue
            }
            regexp {^(\s*)} $line -> indent
            foreach shape $microns {
                lappend written [format "%sRECT %s ;" $indent [join [lmap value $shape { format %.10g $value }] { }]]
            }
            continue
        }
        # a pin shape must lie on the die, up to its outline and no further
        set off [expr {$x0 < [um $bx0] || $y0 < [um $by0] || $x1 > [um $bx1] || $y1 > [um $by1]}]
        foreach hole $hole_microns {
            lassign $hole hx0 hy0 hx1 hy1
            if {$x0 < $hx1 && $hx0 < $x1 && $y0 < $hy1 && $hy0 < $y1} {
                set off 1
            }
        }
        if {$off} {
            stop "abstract: pin $in_pin has a shape off the die's outline: $line"
        }
    }
    lappend written $line
}
if {$replaced == 0} {
    stop "abstract: no obstruction of the die's box in the written abstract"
}

# the outline of a notched die, for the reader, after the writer's own
# first line
if {[llength $shapes] > 1} {
    set note [list "# Die outline (um, LEF has no outline but the bounding box SIZE without an OVERLAP layer):" \
        "#   [join [lmap point [lrange $points 0 end-1] { format {( %s %s )} [um [lindex $point 0]] [um [lindex $point 1]] }] { }]" \
        "# Obstructions cover the outline only, as [llength $shapes] rectangles a layer."]
    set written [linsert $written 1 {*}$note]
}
set file [open $out w]
puts -nonewline $file [join $written \n]
close $file
puts "abstract: $replaced obstructions, each as [llength $shapes] rectangle(s), written to $out"
