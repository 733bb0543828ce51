# Floorplan stage: die, rows, taps, power grid, pins and the scan swap
source flow/open.tcl

read_kit
read_blocks
read_verilog $BUILD_DIR/synth.v
link_design $DESIGN_NAME
read_constraints func
set_wires
set_dont_use $DONT_USE_CELLS
hook after_constraints

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}
set synth_area [cell_area]

source flow/scan_swap.tcl

# A level with an outline of its own (a polygon die, macros, cut rows) names
# its floorplan script in its settings; the others get a near-square core.
if {[info exists FLOORPLAN_TCL]} {
    source $FLOORPLAN_TCL
} else {
    # a fixed core, or a near-square core for the utilization, in whole
    # rows and sites
    set scan_area [cell_area]
    if {[info exists CORE_SIZE]} {
        lassign $CORE_SIZE sites rows
    } else {
        set core_area [expr {$scan_area / $CORE_UTILIZATION}]
        set rows [expr {int(ceil(sqrt($core_area * $CORE_ASPECT_RATIO) / $ROW_HEIGHT))}]
        set sites [expr {int(ceil($core_area / ($rows * $ROW_HEIGHT) / $SITE_WIDTH))}]
    }
    set core_width [expr {$sites * $SITE_WIDTH}]
    set core_height [expr {$rows * $ROW_HEIGHT}]
    set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
    set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
    set size [format "cells %.1f um2 synthesized, %.1f um2 with scan flops (+%.1f)\ncore %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, utilization %.1f%%" \
        $synth_area $scan_area [expr {$scan_area - $synth_area}] \
        $core_width $core_height $rows $sites $die_width $die_height [expr {100 * $scan_area / ($core_width * $core_height)}]]
    puts $size
    set report [open $REPORTS_DIR/floorplan.size.rpt w]
    puts $report $size
    close $report
    initialize_floorplan -site $PLACE_SITE \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
}

source $MAKE_TRACKS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME
# a level's own steps on its rows, taps and tracks, where it has them
if {[info exists AFTER_TAPS_TCL]} {
    foreach script $AFTER_TAPS_TCL {
        source $script
    }
}

source $PDN_TCL
source $IO_PLACEMENT_TCL

check_supplies -floorplanning
report_design_area
write_stage floorplan
