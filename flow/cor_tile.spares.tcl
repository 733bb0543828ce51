# cor_tile spare sets: a three by three grid over the core, so that every
# lag and the control registers have a set within about 10 um

set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set spare_targets {}
for {set row 0} {$row < 3} {incr row} {
    for {set column 0} {$column < 3} {incr column} {
        lappend spare_targets [list s$row$column \
            [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / 3}] \
            [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / 3}]]
    }
}
