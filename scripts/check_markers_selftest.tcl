# The final stage's count of the router's markers, on the routed top's own
# report and on damaged copies of it. Only the markers at the notch-edge
# pins may be counted apart: each damaged copy must show one violation.
proc stop {message} {
    puts "FAIL check-markers-selftest: $message"
    exit 1
}

set build $::env(CHECK_BUILD)
read_db $build/final.odb
set block [ord::get_db_block]
source flow/router_markers.tcl

set in [open $build/reports/final.drc.rpt]
set text [read $in]
close $in

# first marker of a type, as its three lines
proc first_marker {text type} {
    if {![regexp "violation type: $type\\n\[^\\n\]*\\n\[^\\n\]*\\n" $text marker]} {
        stop "no $type marker in the report"
    }
    return $marker
}
set short [first_marker $text Short]
regexp {net:(\S+)} $short -> notch_port
regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $short -> marker_x marker_y

set south_port [[lindex [$block getBTerms] 0] getName]
foreach bterm [$block getBTerms] {
    if {[llength [notch_pin_boxes $block [$bterm getName] [notch_edges $block]]] == 0} {
        set south_port [$bterm getName]
        break
    }
}

set cases [list \
    clean $text 0 \
    other_type [string map [list "violation type: Short\n\tsrcs: net:$notch_port " "violation type: MetalSpacing\n\tsrcs: net:$notch_port "] $text] 1 \
    moved_off_edge [string map [list "($marker_x, $marker_y)" "($marker_x, [format %.4f [expr {$marker_y - 1.0}]])"] $text] 1 \
    second_short "$text$short" 1 \
    port_off_notch [string map [list "Short\n\tsrcs: net:$notch_port obstruction" "Short\n\tsrcs: net:$south_port obstruction"] $text] 1 \
]

set failed 0
foreach {name copy expected} $cases {
    set counts [count_router_markers $copy $block]
    set violations [dict get $counts violations]
    set at_notch [dict get $counts at_notch]
    if {$copy eq $text && $name ne "clean"} {
        puts "FAIL $name: the copy was not damaged"
        incr failed
    } elseif {$violations == $expected} {
        puts "  $name: $violations violations, $at_notch at the notch, as expected"
    } else {
        puts "FAIL $name: $violations violations, $at_notch at the notch, expected $expected"
        incr failed
    }
}
if {$failed} {
    puts "FAIL check-markers-selftest: $failed of [expr {[llength $cases] / 3}] cases"
    exit 1
}
puts "PASS check-markers-selftest: [expr {[llength $cases] / 3}] cases of the notch marker count"
