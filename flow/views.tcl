# Timing view of a level at one corner of the kit (SS, TT or FF), for the
# level above, named by its role (slow, typical or fast), from its placed or
# its routed database (VIEW_STAGE place or final). Each corner gets a session
# of its own, because with several corners loaded the model takes the slow
# corner's clock-to-output into every view.
source flow/open.tcl
source flow/corners.tcl

set corner $::env(CORNER)
set role $::env(ROLE)
set stage $::env(VIEW_STAGE)
read_lef $TECH_LEF
foreach lef $SC_LEF {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
# the level's macros and hardened blocks, each by its view of this corner
set block_libs [dict get {slow BLOCK_LIBS typical BLOCK_TYPICAL_LIBS fast BLOCK_FAST_LIBS} $role]
foreach lib [concat $::env(MACRO_LIBS) $::env($block_libs)] {
    read_liberty $lib
}
read_db $BUILD_DIR/$stage.odb

set_wires

# parasitics: extracted from the routes, one SPEF a corner, or estimated
# from the placement
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $BUILD_DIR/${DESIGN_NAME}_$role.spef
    read_spef $BUILD_DIR/${DESIGN_NAME}_$role.spef
}

# The model counts the clock port's driving cell into every arc, so the
# functional constraints are read without their set_driving_cell lines.
file mkdir $BUILD_DIR/views
set sdc $BUILD_DIR/views/$LEVEL.func.sdc
set in [open constraints/$LEVEL.func.sdc]
set out [open $sdc w]
set dropped 0
foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $in
close $out
puts "views: $dropped set_driving_cell lines left out of $sdc"

# Behind a built tree the budgets count from the mean clock arrival.
# The design is timed once before, so that what the timer warns of at its
# first look (tied pins into a block's model, at the top) comes outside
# the constraints' read, which stops on any warning.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
sta::worst_slack -max
tee -variable sdc_messages [list read_sdc $sdc]
set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_messages]
if {[llength $faults]} {
    stop "$sdc: [join $faults {; }]"
}
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# Arcs that the mode's constants hold off only through a side input (the
# top's reset selects, A2 to Y under test_mode = 0) are disabled outright.
# The level's own timing has them off already, but the model step carries
# a reset pin's arrival through them because the pin has a false path, and
# that arrival's window on the reset tree slows the paths beside it. The
# top's clk minimum_period came out at 985 ps where its own timing needs
# 933 ps, and some AXI setup arcs up to 48 ps high.
tee -quiet -variable disabled_edges report_disabled_edges
set held {}
foreach line [split $disabled_edges \n] {
    if {![regexp {^(\S+) ([^/\s]+) ([^/\s]+) constant((?: \S+=\S+)*)$} $line -> inst from to values]} {
        continue
    }
    set constants [lmap value $values { lindex [split $value =] 0 }]
    set pin [get_pins -quiet $inst/$to]
    if {$from ni $constants && [llength $pin] == 1 && [get_property $pin direction] eq "output"} {
        set_disable_timing -from $from -to $to [get_cells $inst]
        lappend held "$inst $from->$to"
    }
}
puts "views: arcs held off by constants, now disabled: [expr {[llength $held] ? [join $held {, }] : "none"}]"
# A new arc of this kind may carry a real path in another mode, so each is
# read and listed in the level's settings before it is taken.
set expected [expr {[info exists VIEW_HELD_ARCS] ? $VIEW_HELD_ARCS : {}}]
if {[lsort $held] ne [lsort $expected]} {
    stop "arcs held off by constants are [lsort $held], the settings list [lsort $expected]"
}

write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME \
    $BUILD_DIR/${DESIGN_NAME}_$role.lib
