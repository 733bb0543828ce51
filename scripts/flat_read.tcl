# The top and its 16 tiles as one design at one corner: the top's netlist
# with the tile's netlist linked into every instance, the top's parasitics
# and the tile's read into each instance, and the top's functional
# constraints with propagated clocks.
source flow/asap7.tcl
source flow/corners.tcl

set check $::env(CHECK)
set corner $::env(CORNER)

proc fail {message} {
    puts "FAIL $::check $::corner: $message"
    exit 1
}

foreach level {tile top} {
    set netlist($level) $::env([string toupper $level]_NETLIST)
    set spef($level) $::env([string toupper $level]_SPEF)
    set wires($level) $::env([string toupper $level]_WIRES)
    foreach file [list $netlist($level) $spef($level)] {
        if {![file exists $file]} {
            fail "no file $file"
        }
    }
    # parasitics older than their netlist belong to an earlier layout
    if {[file mtime $spef($level)] < [file mtime $netlist($level)]} {
        fail "$spef($level) is older than $netlist($level)"
    }
}
set ::sources "tile $netlist(tile) with $wires(tile) wires, top $netlist(top) with $wires(top) wires"

# kit and SRAM at this corner
read_lef $TECH_LEF
foreach lef $SC_LEF {
    read_lef $lef
}
read_lef $PLATFORM_DIR/lef/fakeram_256x64.lef
set kit [dict get {slow SS typical TT fast FF} $corner]
foreach lib [concat [corner_libs $kit] $LIB_DIR/fakeram_256x64.lib] {
    read_liberty $lib
}

read_verilog $netlist(tile)
read_verilog $netlist(top)
link_design -hier chabahar_cor

# Each instance links its own copy of the tile's module (cor_tile_u_tile_1_2).
read_spef $spef(top)
foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
        set tile u_tile_${row}_$column
        set cell [get_cells -quiet $tile]
        if {[llength $cell] != 1 || ![string match cor_tile* [get_property $cell ref_name]]} {
            fail "no tile instance $tile linked"
        }
        read_spef -path $tile $spef(tile)
    }
}

# The port budgets count from the mean clock arrival only where the caller
# asks for it, because finding that mean walks every register.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
tee -variable sdc_messages {read_sdc constraints/chabahar_cor.func.sdc}
set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_messages]
if {[llength $faults]} {
    fail "constraints: [join $faults {; }]"
}
set_propagated_clock [all_clocks]
