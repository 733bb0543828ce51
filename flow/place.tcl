# Placement stage: global placement, scan stitching, repair and legal places
source flow/open.tcl

read_kit
read_blocks
read_db $BUILD_DIR/floorplan.odb
read_constraints func
set_wires
set_dont_use $DONT_USE_CELLS
hook after_constraints

global_placement -timing_driven -density $PLACE_DENSITY

# A level with steps of its own after global placement, its scan stitching
# among them, names them in its settings.
if {[info exists GLOBAL_PLACED_TCL]} {
    source $GLOBAL_PLACED_TCL
} else {
    source flow/scan_stitch.tcl
}

# spare cells, after the chains are stitched and before repair
if {[info exists SPARE_SET]} {
    source flow/spares.tcl
}

# A buffer at every port. buffer_ports passes over scan_en, which case
# analysis holds, so it gets one of its own; insert_buffer needs both names.
buffer_ports
insert_buffer -net $SCAN_ENABLE -buffer_cell $PORT_BUFFER_CELL \
    -buffer_name ${SCAN_ENABLE}_port -net_name ${SCAN_ENABLE}_buffered

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

check_supplies
source flow/scan_check.tcl
estimate_parasitics -placement
check_constrained

# reports
report_worst_slack -max > $REPORTS_DIR/place.wns.rpt
report_tns > $REPORTS_DIR/place.tns.rpt
report_worst_slack -min > $REPORTS_DIR/place.hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $REPORTS_DIR/place.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $REPORTS_DIR/place.min.rpt
report_design_area > $REPORTS_DIR/place.area.rpt
report_cell_usage -verbose > $REPORTS_DIR/place.cells.rpt
# Pulse width waits for the clock tree: the bare clock net's slew is no measure.
report_check_types -violators -max_slew -max_capacitance -max_fanout > $REPORTS_DIR/place.limits.rpt

# cells by threshold flavour
set flavours {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
set report [open $REPORTS_DIR/place.flavours.rpt w]
dict for {flavour count} $flavours {
    puts $report [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report

write_stage place
# an abstract for the level above, until the routed block gives one
write_abstract_lef -bloat_occupied_layers $BUILD_DIR/$DESIGN_NAME.lef
