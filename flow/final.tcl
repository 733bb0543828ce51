# Final stage: the routed level timed on extracted wires at both corners, an
# ECO round where setup or hold still misses, the last checks, and the
# abstract for the level above
source flow/open.tcl
source flow/corners.tcl

read_kit_corners
read_db $BUILD_DIR/route.odb
read_built_constraints func
set_wires
set_dont_use $DONT_USE_CELLS
hook after_constraints
hook before_route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

proc extract {} {
    extract_parasitics -ext_model_file $::RCX_RULES
    write_spef $::BUILD_DIR/final.spef
    read_spef $::BUILD_DIR/final.spef
}
extract
report_corners routed

# ECO on the routed database: repair on the extracted wires, new cells
# placed among the old, and only the nets whose pins moved routed again
# A level may lift its case analysis of some ports (ECO_FREE_CASES, port
# and value) for the ECO's design repair, and then always gets an ECO: the
# timer judges no slew on a net held constant, which sign-off does (the
# top's scan_en tree).
set free_cases [expr {[info exists ECO_FREE_CASES] ? $ECO_FREE_CASES : {}}]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set hold_floor [expr {[info exists ECO_HOLD_FLOOR] ? $ECO_HOLD_FLOOR : 0}]
if {$setup < $ECO_SETUP_MARGIN || $hold < $hold_floor || [llength $free_cases]} {
    puts [format "ECO: setup %.1f ps, hold %.1f ps" $setup $hold]
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    foreach {port value} $free_cases {
        unset_case_analysis [get_ports $port]
    }
    repair_design
    foreach {port value} $free_cases {
        set_case_analysis $value [get_ports $port]
    }
    repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
    repair_timing -hold -hold_margin [expr {[info exists ECO_HOLD_MARGIN] ? $ECO_HOLD_MARGIN : $HOLD_MARGIN}]

    # Repair can leave a few scan inputs short of hold (RSZ-0064) where
    # the flop's output also feeds a path with little setup to spare. Each
    # such scan input gets a delay buffer of its own beside it, and a second
    # if one is not enough.
    if {[info exists ECO_SCAN_HOLD_FLOOR]} {
        set delayed 0
        for {set pass 0} {$pass < 2} {incr pass} {
            foreach pin [get_pins -quiet */SI] {
                if {[get_property $pin slack_min] >= $ECO_SCAN_HOLD_FLOOR} continue
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                set name scan_hold_$delayed
                insert_buffer -load_pins $pin -buffer_cell $ECO_SCAN_HOLD_CELL -buffer_name $name -net_name ${name}_net \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                incr delayed
            }
            estimate_parasitics -global_routing
        }
        puts "ECO: $delayed delay buffers on scan inputs short of $ECO_SCAN_HOLD_FLOOR ps of hold"
    }
    detailed_placement
    check_placement -verbose

    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [dict size $touched] nets routed again"
    global_route -end_incremental

    filler_placement $FILL_CELLS
    check_placement -verbose
    check_supplies
    detailed_route -output_drc $REPORTS_DIR/final.route_drc.rpt -verbose 1
    extract
}
report_corners final

# checks
check_placement -verbose
check_supplies
source flow/scan_check.tcl
check_constrained
drt::check_drc -output_file $REPORTS_DIR/final.drc.rpt
set markers [open $REPORTS_DIR/final.drc.rpt]
set text [read $markers]
close $markers
source flow/router_markers.tcl
set counts [count_router_markers $text [ord::get_db_block]]
set violations [dict get $counts violations]
set at_notch [dict get $counts at_notch]
set antennas [check_antennas]
set summary "router violations $violations ($at_notch at the die's notch left out), antenna violations $antennas"
hook final_checks
puts $summary
set out [open $REPORTS_DIR/final.checks.rpt w]
puts $out $summary
close $out
if {$violations || $antennas} {
    stop $summary
}

report_design_area > $REPORTS_DIR/final.area.rpt
report_cell_usage -verbose > $REPORTS_DIR/final.cells.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout -min_pulse_width > $REPORTS_DIR/final.limits.rpt
write_stage final
write_sdc $BUILD_DIR/final.sdc
write_abstract_lef -bloat_occupied_layers $BUILD_DIR/$DESIGN_NAME.lef
